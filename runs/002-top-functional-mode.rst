Top placement: scan controls at the functional period
=====================================================

The first placements of the top loaded the functional constraints with
``flow_scan_free`` set, as the constraints invite, so that scan_en and
scan_mode were left open. The worst paths then started at input ports:

::

  Startpoint: rst_core_n (input port)
  Endpoint: u_lane.bank_write[12]$_SDFF_PP0_
     1    2.3   13.6   24.3  378.5 ^ rebuffer49593/Y (BUFx3_ASAP7_75t_SL)
     2    1.9   18.7   21.5  400.0 ^ _46060_/Y (AO21x2_ASAP7_75t_SL)
                            -100.6   slack (VIOLATED)

  u_part3/scan_en (idg_part)            509.10  725.86 -216.77 (VIOLATED)

With scan_mode open, the reset synchronizers' test bypass carries
rst_core_n straight into every synchronous reset, and the path is timed
against the 937 ps clock from the southwest corner. With scan_en open, the
enable is timed at the functional period into every SE pin, the partitions'
included. Neither path exists in functional use, and in shift both pins are
static or run at 10 ns. Timing repair spent buffers on them, and 45 of the 55
worst endpoints started at scan_mode.

Placement now times the functional mode alone: the flow reads the
constraints without ``flow_scan_free``, so their own case analysis holds both
pins low. The steps after the clock tree, which repair hold on the shift
paths, set it.

.. list-table::
   :header-rows: 1

   * - figure
     - scan pins open
     - functional mode
   * - worst setup slack, top
     - -307 ps
     - -417 ps (a real path, see the next record)
   * - endpoints starting at scan_mode among the worst 55
     - 45
     - 0

The partition's timing view is written in the same mode, so it carries no
arcs from scan_en or scan_in. Shift-mode views are left to the later steps.
