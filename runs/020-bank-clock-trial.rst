Run 020: banks clocked nearer the registers (trial, not adopted)
================================================================

Flat timing was given a skew row over every register and macro clock pin
(commit fe5ed10). On run 019's layout it reads 190.9 ps against 100 ps: the
registers spread over 66.2 ps (462.8 to 529.0 ps), and the banks come from
337.9 to 418.7 ps, ahead of them on purpose. Timing on run 019's sign-off
database (SS and FF, a session of our own in the open timer) showed what the
lead buys:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack
   * - setup from a bank's read data, SS
     - +253.6 ps (``u_bank8`` to ``u_lane.g_group[2].u_level1``)
   * - setup into a bank's write data, SS
     - +23.3 ps (``u_bank12.u_macro/wd_in[126]``)
   * - hold into a bank, FF
     - +76.6 ps (``u_bank10.u_macro/wd_in[213]``)

So the lead costs setup into the banks and spares hold that has room.

Trial
-----

In a build folder of its own, from commit fe5ed10, the banks' lead was set
to 15 ps and a trim step added after the banks are hung: each bank more than
half a step (30 ps) early against its target on placement estimates got
delay buffers ahead of its driver. At the tree stage the banks then lay
between 435.5 and 456.7 ps against a target of 448.1 ps. After routing:

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - trial
   * - banks, flat at SS with derates
     - 337.9 to 418.7 ps
     - 400.1 to 433.5 ps
   * - registers, flat
     - 462.8 to 529.0 ps
     - 443.2 to 505.2 ps
   * - skew over registers
     - 66.2 ps
     - 62.0 ps
   * - skew over every pin (limit 100 ps)
     - 190.9 ps
     - 105.1 ps
   * - setup, func, SS (flat)
     - +18.2 ps
     - +11.5 ps
   * - hold buffers (limit under 10% of cell area)
     - 9.27%
     - 10.05% (17,938 cells, 1,504.6 of 14,978.6 um2)

The trial missed both limits, by 5.1 ps of skew and 0.05 points of hold
area. Routed, the banks came 35 to 70 ps earlier than their placement
estimates (derate-free), against about 22 ps for the registers, so the trim
fell short. The hold buffers added were not at the banks: none drives a bank
pin, and the growth (1,771 cells) lies on scan links in ``u_link2`` and
``u_lane``. With the lower lead the banks were hung on leaf buffers that
also drive partition clock pins, which brought the partitions' pins 12 to
16 ps earlier (clock trunk report) and moved the register tree's arrivals.

A second version keeps run 019's hang at 80 ps, so the tree's load stays
as it was, and trims the banks in the ECO stage on extracted wires. It is
run 021.

Not checked: the trial layout had no sign-off run, no FF flat timing and no
scan or four-state check.
