FFT width
=========

FFT_W was set at the first synthesis of the partition, by the plan's rule:
among the widths from 16 to 20 that keep the specification's accuracy bound
(every bit of a 16-bit pixel kept at unity taper, with at least one guard bit
over the worst-case growth), take the one whose partition comes nearest the
planned 26,000 cells.

The accuracy figures come from ``python3 model/fft_width.py`` on the reference
model (96 random and 32 worst-case planes, output errors in LSB at SCALE 0
against a double-precision 2-D DFT)::

    FFT_W  lost  out_growth  growth  guard@1.0  guard@2.0  overflow  rand_rms  worst_rms  bound
       16     2       1.269   1.414          1          0        no      1954       1918     no
       17     1       1.269   1.414          1          0        no      1022       1046     no
       18     0       1.269   1.414          1          0        no       508        434    yes
       19     0       1.269   1.414          1          0        no       300        197    yes
       20     0       1.269   1.414          1          0        no       232        117    yes

The sizes come from synthesis of the partition RTL of commit 86e4f91 at
937 ps with the approved cell list, the parameter set on the command line:

.. list-table::
   :header-rows: 1

   * - FFT_W
     - cells
     - keeps the bound
   * - 16
     - 17,404
     - no
   * - 17
     - 18,007
     - no
   * - 18
     - 18,630
     - yes
   * - 19
     - 19,366
     - yes
   * - 20
     - 19,942
     - yes

No width reaches 26,000, so FFT_W is 20, the nearest. The partition was
neither padded nor cut to come closer. The later synthesis that keeps every
register for the equivalence checks gives 21,141 cells at FFT_W 20 (*First
synthesis of both levels*). Note that 18 would have met the bound with 1,300
fewer cells; the extra width buys about 5 dB of signal-to-error at full scale
(63.1 against 68.6 dB on random planes).
