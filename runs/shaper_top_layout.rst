Top layout: first runs on the real netlist
==========================================

The top was taken from the real netlist through placement, clock trees, global and detailed routing.
The slice's own views were placement estimates with an ideal clock while these runs were made, so the top
was timed against views written from the slice's routed database (its ``final.odb``, one corner a session,
clocks propagated) in ``build/shaper_top/trial_views``. All stages are to be run again once the slice's
own routed views are written.

Clock tree against the slice views
----------------------------------

On the placement-estimate view the slice's ``sched_clk`` pin carried 2,047 fF and no insertion delay.
The tree builder then made a sched_clk tree 61 levels deep, with 1,186 to 1,210 ps of latency and a slew
of 2,459 ps at the slice pins, and hold failed at 1,019 endpoints by up to 213 ps::

    [INFO CTS-0102]  Path depth 6 - 61
    [INFO CTS-0901]  Latency 1186.4 - 1210.0 ps, skew 23.6 ps, largest slew at a register 2459.0 ps

The view of the slice with its tree has 2.4 fF on ``sched_clk`` and an insertion delay of 216 to 312 ps
(SS). With it, the top's registers sit at about 530 ps and the slice pins at 210 ps, so the
registers inside the slices meet the top's registers as the views intend::

    [INFO CTS-0901]  Latency 210.3 - 530.5 ps, skew 320.2 ps, largest slew at a register 35.0 ps

Ideal clocks after the tree
---------------------------

The later stages read the database and the SDC without ``clock_tree_built``, so the clocks stayed ideal
and the global-route figures were those of an ideal clock. The stages after the tree now read the SDC with
the tree built, which propagates both clocks and references port budgets to the mean arrival.

Repair on global routes
-----------------------

On global routes, ``repair_design`` buffered 8,476 nets beside or over the slices for sharper edges
(RSZ-9972), which no limit asks for, and the finish of a full setup repair did the same. Each took the top
from about 36,000 to 46,000 to 52,000 cells, over the limit of 50,000. The global-route stage now runs no
``repair_design`` and repairs setup by sizing the cells of failing paths only.

Port buffers and grid vias
--------------------------

Sign-off asks for a buffer at every port that switches, so placement now buffers all ports
(``buffer_ports``), and ``scan_en`` by hand, as case analysis keeps ``buffer_ports`` off it. The via stacks
from M8 down to the M5 straps get a cut pitch of 0.078 um, because pdngen put V6 cuts 34 nm apart.

Routing at the slice edges
--------------------------

The first detailed route left 132 markers, nearly all on M5 and M6 at the slices' spine edges beside their
pins (V6 cut spacing, M6 end of line, M5 spacing to the slices' strap ends). An M5 and M6 keep-out along
those edges made it worse (2,127 markers, 66 of them shorts with the keep-out, as pin access ignores it) and
an M6 keep-out alone left 252, so both were dropped. With the slice's later views the pins moved and the
edges routed clean.

Results
-------

Trial views of the routed slice, SS setup and FF hold in ps, per stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - sched_clk setup
     - sched_clk hold
     - bus_clk setup
     - bus_clk hold
     - Cells
     - Overflow
   * - placement (ideal clocks)
     - -3.0
     - 13.4
     - 107.5
     - 15.4
     - 38,122
     - 0
   * - clock trees and repair
     - 53.7
     - 8.7
     - 59.5
     - 10.3
     - 39,001
     -
   * - global route, before repair
     - -66.9
     - -56.7
     - 11.4
     - 1.5
     - 39,001
     - 0
   * - global route, repaired
     - 24.9
     - 10.1
     - 25.1
     - 10.6
     - 42,749
     - 0
   * - detailed route, extracted
     - -24.0
     - -0.2 (bus_clk -3.7)
     - 32.1
     - -3.7
     - 42,749
     - 8 markers

The detailed route stops at 8 markers on M2 and M4 in the spine at x = 392 to 403 um (three shorts,
end-of-line and corner spacing), which the router's mending pass left.

Open: the step from placement estimates to global routes costs 60 to 70 ps of sched_clk setup and up to
57 ps of hold, which 3,600 hold buffers then mend; the clock wires' estimate at placement should be brought
closer to the routed trees. The full sign-off was not run, because the slice's own run has not yet passed.
