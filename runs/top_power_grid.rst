Top power grid
==============

The freeze's whole run left the top at 3.22% static drop on VDD and 3.28% on VSS against 1.75%, and the
kit's deck found 794 markers of M6.W.2 and 162 of V7.M7.EN.1 at the grid's via stacks.

Where the drop was lost
-----------------------

Sign-off's own drop analysis was run again from its saved script, on the saved database, with one
layer's resistance at a time set near zero, and with the slices' power alone (the top's cells draw about
a tenth of the total and sat at 1.3%). The analysis feeds each rail along its M9 straps and draws a
slice's current at three nodes of every M5 supply strap: both ends and the middle.

.. list-table::
   :header-rows: 1

   * - Analysis (VDD, freeze grid)
     - Worst drop
   * - as signed off
     - 22.5 mV (3.22%)
   * - V5, V6 and V7 near zero
     - 21.1 mV (3.02%)
   * - M8 near zero
     - 21.5 mV (3.07%)
   * - V8 near zero
     - 22.4 mV (3.20%)
   * - M5 near zero
     - 4.1 mV (0.59%)

The currents show why. On every slice strap the last 6.7 to 10.6 um of 0.12 um M5, from the nearest stack
to an end or to the middle node, carried 0.5 to 1.1 mA through 26 to 41 ohm::

   M5,243.0600,289.2070,M5,243.0600,295.9480,7.685e-04     (top end, 6.7 um from the stack at y=288.7)
   M5,243.0600,224.4070,M5,243.0600,232.6450,6.419e-04     (middle node, 8.2 um from y=223.9)
   M5,243.0600,169.3420,M5,243.0600,179.9590,5.087e-04     (bottom end, 10.6 um from y=180.7)

The markers came from the stacks too: under 1.6 um M8 straps every M6 pad stood 1.536 um tall, over the
0.64 um that the deck allows upright, and V7 had 21 rows against V6's 20, so the last V7 row lacked its
M7 enclosure.

Fix
---

M8 now runs in 0.64 um pairs on each slice row's edges, centre line and quarter lines, found from the
slices' placement, and every 8 um in the spine; M9 straps stand every 10.8 um instead of 21.6. The
derivation is in the plan, section Top power grid. The stacks have eight cuts on each of V5, V6 and V7, their
M6 pads are 0.600 um tall, and V6 and V7 rows match.

.. list-table::
   :header-rows: 1

   * - Grid (slices' power alone, same analysis)
     - VDD
     - VSS
   * - freeze: 1.6 um M8 every 21.6 um, M9 every 21.6 um
     - 3.22%
     - 3.28% (whole run)
   * - feed lines: 0.64 um M8 pairs on edges, centre and quarters, M9 every 10.8 um
     - 1.02%
     - 0.79%

The top's whole run of the new grid (all cells, the slices at their own sign-off power) gave::

   VDD  Worstcase IR drop: 7.94e-03 V   Percentage drop: 1.13 %
   VSS  Worstcase IR drop: 8.08e-03 V   Percentage drop: 1.15 %

Together with the slice's own 0.47% and 0.42%, each rail stays within 2.5%. The deck's result on the new
stacks is in the run record *Closure sign-off*.
