Top hold buffers
================

The top's hold repair put 3,218 buffers into the released layout of release 1.4, against at most 3,000
(release 1.3 had 2,799 on the same outline). Most of them did nothing on extracted wires. They came from the
global-route stage, whose wire estimates read the top's ``sched_clk`` tree far later than extraction does,
so that the paths out of two slices looked short of hold there. That stage now estimates from the extraction
rules, and the top has 1,339 hold buffers. Two changes in the ECO stage keep setup from falling with them.
The figures come from the flow on the released slice views (commits 68c82f2, 3700b27 and 58dc416).

Where the buffers were
----------------------

We followed each hold buffer to its driver and to the pins that end its chain, and compared the stage
databases to see which stage added it. The tree stage added 308, the global route 2,286 and the ECO stage
624. Of the global route's buffers, 1,683 sit on paths out of slices 1 and 4 into their own arrival buffers:

.. list-table::
   :header-rows: 1

   * - Place
     - Buffers
   * - between an entry's AO32 write mux and its register
     - 1,080
   * - between the slice's ``deq_data`` pins and the write muxes
     - 320
   * - between an entry's output and the inverter ahead of its write mux
     - 224
   * - at the same arrival buffers' rank, hint and pointer registers and scan links
     - 59

Before the global route's last hold repair, 174 endpoints were under its 10 ps margin at FF. 155 of them
were entries' data inputs, each with its worst path from a ``deq_data`` pin of ``u_slice_1`` (67) or
``u_slice_4`` (88), at -4.6 to +10.0 ps. No entry of the other four slices came near the margin, the rank
and turn registers and the enables driven by ``desc_out_ready`` were not among the startpoints, and each
entry's own loop through its write mux kept about 35 ps. The repair then padded some 490 entries, mostly
with two or three buffers each. On the released layout's extraction the entries of slices 1 and 4 kept 66
and 71 ps of hold at FF on average, against 38 to 39 ps in the other slices, whose entries' data inputs have
no buffer.

Cause
-----

The common wire values load the extraction rules and then set the clock wires on M5
(``set_wire_rc -clock -layer M5`` in ``set_wire_values``). The router takes that setting in place of the
rules for every estimate, as each stage's log notes, so estimates on placement and on global routes have come
from the platform's RC table at both levels.

On global routes the table prices the top's clock nets about half again over extraction (the root net's
load reads 47.8 fF against 31.5 fF), and an arrival entry's clock runs through 14 tree buffers, so the tree's
mean register arrival reads about 100 ps late at SS. The slices' clock pins sit behind four tree buffers and
three or four delay buffers, and read only about 40 ps late. At the global route the slices' registers
therefore looked 23 to 40 ps early at FF against the top's, slices 1 and 4 most, as their branches are the
shortest. All rows below are timed on the released tree-stage database, but the last, which is the released
final layout:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Top's mean arrival, SS and FF (ps)
     - Slices' registers against it, SS (ps)
     - Slices' registers against it, FF (ps)
   * - placement, RC table (tree stage)
     - 559.7, 338.7
     - -6.2 to +2.8
     - -7.1 to +6.6
   * - global routes, RC table (released flow)
     - 617.6, 375.8
     - -52.1 to -39.7
     - -40.3 to -22.8
   * - global routes, extraction rules (now)
     - 523.0, 314.6
     - +8.5 to +22.6
     - +2.4 to +13.4
   * - extraction
     - 519.3, 312.2
     - +7.9 to +22.0
     - +4.3 to +13.2

This is also why balancing the slices' clock pins without a lag left the count as it was. The slices moved
about 12 ps later, and the global-route estimate still put them 23 to 40 ps early. The hold margins are not at
fault, since the error is up to four times the stage's 10 ps, and neither is the corner or the mode, as the
paths fell short at FF in function mode only and kept at least 34 ps at SS.

Fix
---

``flow/top/groute.tcl`` brings the extraction rules back before it routes, and its estimates then read the
tree within 4 ps of extraction. The global route added 484 hold buffers instead of 2,286, and the ECO stage
547. The entries of slices 1 and 4 keep at least 31.4 and 32.7 ps of hold at FF on extraction, with 26 buffers
at the entries' data inputs in all.

With fewer buffers the layout moved, and two things in the ECO stage (``flow/top/eco.tcl``) showed. A slew
buffer went onto a bus repeater's wire after power recovery had spent that path's slack, which left bus_clk
at +19.5 ps. A last sizing-only setup repair to the power recovery's 35 ps target now follows the slew
buffers. The global route's pessimism had also upsized the scan inputs into the slices, which the flow reads
30 to 47 ps above sign-off because its extraction leaves out the slices' wiring under them. Without that,
sign-off's slack check read setup at +12.7 ps, from ``scan_in[1]`` into ``u_slice_0``. Power recovery and both
setup repairs now time ``scan_in[0]`` to ``scan_in[39]`` with a budget 45 ps tighter, as the kit-update ECO
does, and the scan inputs' least flow slack went from 46.4 to 84.7 ps.

Results
-------

Flow figures are from ``build/shaper_top/reports/final.rpt`` (extraction) and ``make check-figures``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released layout
     - Now
   * - top hold buffers
     - 3,218
     - 1,339
   * - at the arrival buffers (chains from or to them or the slices' outputs)
     - 1,782
     - 119
   * - ending at the entries' data inputs
     - 1,087
     - 26
   * - added by the tree, global-route and ECO stages
     - 308, 2,286, 624
     - 308, 484, 547
   * - on scan inputs (SI)
     - 176
     - 151
   * - sched_clk setup at SS, hold at SS and FF
     - +31.2, +34.6, +12.3 ps
     - +32.3, +32.4, +11.9 ps
   * - bus_clk setup at SS, hold at SS and FF
     - +42.8, +33.1, +10.9 ps
     - +39.4, +33.1, +11.2 ps
   * - router markers
     - 0
     - 0
   * - top placed cells
     - 40,894
     - 39,020
   * - placed cells in all
     - 370,540
     - 368,666
   * - sign-off slack check, setup at SS and hold at FF
     - +23.2, +10.4 ps
     - +12.7, +10.6 ps, on the layout before the scan-input change

From the final report and the figures::

   clock      corner check      wns_ps     tns_ps  failing
   sched_clk  SS     setup        32.3        0.0        0
   sched_clk  FF     hold         11.9        0.0        0
   bus_clk    SS     setup        39.4        0.0        0
   bus_clk    FF     hold         11.2        0.0        0
   top hold buffers                                 1,339                  <= 3,000          MET
   top hold buffers on scan inputs (SI)             151                    <= 300            MET
   layout figures: PASS

Not checked
-----------

Sign-off's slack check ran once, on the layout of the first two changes. The final layout differs from it
in seven buffers kept at LVT and in the routes of 278 nets, and was not checked at sign-off again. From the
gaps measured on that run, the three scan inputs that it read lowest should now read about +37, +49 and
+69 ps, and the worst other path read +24.1 ps there (``u_steer.last_grant_q[0]`` into
``u_steer.enq_data_q``). Only a sign-off run can confirm these.

The placement and tree stages of both levels still estimate from the RC table. The slices' clock balance is
made on it, so the slices' registers run 8 to 22 ps after the top's mean at SS on extraction, as released.
The slice's flow shares the wire values and is unchanged. The global route's 10 ps hold margin was sized on
RC-table estimates (the plan, section Flow margins), and its excess over sign-off on the extraction rules was
not measured.

bus_clk's worst setup path is now ``u_bus_stage_1.data_out[206]``, at +39.4 ps against +42.8 ps on another
path before, above the 35 ps that power recovery keeps. The final route keeps a 0.2 um ring of wire on one
``scan_en`` net, which the router warns of and which gives no marker. Not run on this layout: the whole
sign-off, flat timing, the kit-update ECO, the GDS and the pictures. The RTL is unchanged.
