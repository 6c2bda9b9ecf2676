Kit-update ECO
==============

The kit update arrives after sign-off and is taken by ECO on the signed-off routed databases, with no new
floorplan. ``make kit-update`` derives the updated kit from the installed platform, ``make eco-slice
eco-top eco-targets`` runs one ECO session a level (``flow/slice/kit_eco.tcl``, ``flow/top/kit_eco.tcl``)
and checks the ECO's own targets, and ``signoff/shaper_slice_eco.toml`` and ``signoff/shaper_top_eco.toml``
judge the result with the same locked limits, the updated extraction rules at every corner and a
``[frozen]`` table on the signed-off layout (logic, ports, pins, pin order, outline and clock tree).
The slice was taken first, and the top with the ECO slice's views.

This record gives the ECO of release 1.0. Run record *ECO closure* finds the cause of the failed rounds below
in the routing step, changes that step, and closes both levels; its figures replace the ones here for
release 1.1.

The updated kit
---------------

``scripts/kit_update.py`` reads the Liberty files, the RC table and the extraction rules of the platform
and writes ``build/kit_update``. Its output on the installed platform::

   Liberty files read: 73
   slvt_smallest_drive: 97 cells (SLVT 97)
   aoi_oai_five_inputs: 63 cells (LVT 21, RVT 21, SLVT 21)
   under both rules: 20
   banned cells: 140
   Capacitance rows scaled per layer: Metal 1 160, Metal 2 244, Metal 3 304, Metal 4 340, Metal 5 352, Metal 6 327, Metal 7 278

The script checks its own output: every coupling and fringe value of the rules is 1.12 times the kit's on
Metal 1 to 3 and 1.08 times on Metal 4 to 7, and every resistance and every value of Metal 8 and above is
unchanged. It fails on an unreadable kit file, a Liberty file without cells and a layer it can't find, shown
by ``make check-kit-update-cases`` (eight cases). Extracting the signed-off slice with both rule sets gave
86.01 pF and 94.57 pF of net capacitance (+9.95%) with the same resistance. The flow's own cell list
(``flow/common/kit.tcl``) has 137 of the 140 cells; the other three are SLVT multi-bit flops of a Liberty file
that the flow never reads.

Banned instances
----------------

Neither level holds a banned instance, before or after the ECO (``make eco-targets``)::

   banned     PASS   0 each       aoi_oai_five_inputs 0, slvt_smallest_drive 0

The frozen design kept the same cells out from synthesis on, so the swap step of the ECO sessions found
nothing to do (``kit update: 0 banned instances swapped``).

Slack before and after the capacitance change
---------------------------------------------

The ECO session times the signed-off wires first with the kit's rules and then with the updated ones,
before any change (flow extraction, func mode):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - setup, kit's rules
     - setup, updated rules
     - hold, kit's rules
     - hold, updated rules
   * - slice, SS
     - +18.7 ps
     - +3.5 ps
     - +22.1 ps
     - +25.3 ps
   * - slice, FF
     - +193.2 ps
     - +179.8 ps
     - +9.3 ps
     - +9.0 ps
   * - top, SS
     - +41.2 ps
     - +13.3 ps
     - +26.6 ps
     - +26.7 ps
   * - top, FF
     - +199.5 ps
     - +195.1 ps
     - +9.4 ps
     - +9.6 ps

Shift mode runs at 10 ns and keeps thousands of ps of setup. Sign-off's figures of both modes, before and
after, are in the table at the end.

What the ECO changed
--------------------

Slice. Setup repair by threshold voltage alone (``repair_timing -sequence vt_swap``) took seven cells to
SLVT and SS setup from +3.5 to +10.0 ps. Hold met by 9.0 ps needed nothing. Three cell pins still read over
300 ps (the flow's own margin under 320), all on nets that were already long in the signed-off route (the
north strip was full, and ``net14304`` runs 202 um, down to y = 36 um, for loads 16 um apart). Their drivers
were grown in place, which keeps every wire: a stronger drive of the same function and Vt over free filler
sites, with its input pin drawn alike and its output bars over the old ones, checked by extraction.
``load_slew16875`` became a BUFx3 and ``load_slew16877`` a BUFx5. ``load_slew16876`` could not grow, since
its wire lands on the output's upright bar, which moves with the size, and extraction found the net open at
each of BUFx3, BUFx4 and BUFx5.

Top. Nine bus repeaters took their SLVT twins for slew, one driver was sized from BUFx3 SLVT to BUFx8 and
47 nets got one buffer each halfway to their far loads, in one round with an incremental route of 96 nets
that left no marker. Setup at SS stayed at +13.3 ps after the round, above the 10 ps margin, so no setup
repair ran.

.. list-table::
   :header-rows: 1

   * - Level
     - swapped (banned)
     - resized in place
     - added
     - moved
     - removed
     - placement kept
   * - slice
     - 0
     - 9
     - 0
     - 0
     - 0
     - 55,329 of 55,329 (100%)
   * - top
     - 0
     - 9
     - 47
     - 1
     - 0
     - 45,734 of 45,735 (100%)

Fill and decap cells are counted apart: three filler cells of the slice made way for the grown drivers, and
the top's round removed and placed its fill again. Outline, pins, macros and clock roots are unchanged at both
levels (``make eco-targets``, which is seen to fail on a moved macro, a moved pin, a banned cell, a resized
clock root, a grown outline and three of 25 cells moved in ``make check-eco-targets-cases``).

Failed attempts on the slice
----------------------------

The first form of the slice's ECO repaired as the frozen flow's own ECO stage does: sizing and buffering,
design repair, then an incremental global route and detailed route of the changed nets. Its setup came out at
-140.2 ps on 101 endpoints. The hold repair had padded 269 endpoints that met hold narrowly (112 buffers, 174
nets rerouted), and about 500 untouched nets were rerouted, nine of them about 180 um longer, round the
macros. With the padding left out (hold is now repaired only where it fails) and 38 cells changed, 536 nets
changed length and setup was -132.3 ps. With only the three slow drivers resized (six nets to route), 130 nets
changed and five went round the macros (``net679`` from 74 to 240 um), for -113.5 ps; accepting congestion in
the incremental global route changed nothing. The incremental global route of this session gives new guides
to the nets of the full north strip, and the detailed route follows them wherever it rips a net up. The
slice's ECO therefore makes no change that needs a route for slew alone, and keeps a buffering round only
for setup or hold misses, which it did not meet.

A try with ``-match_cell_footprint`` sized cells of another width in place, which opened and shorted 99 nets
(RCX-0577 at extraction). Growing the stuck driver's own driver instead, for a sharper input edge, gained
0.03 ps and was taken out.

Sign-off
--------

Each ECO layout was run whole with its own configuration, ``signoff run signoff/shaper_slice_eco.toml
--record`` and ``signoff run signoff/shaper_top_eco.toml --record`` (run record *Release 1.0*). The slice::

   PASS  frozen       6 of 6 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst rebuffer4111/A 0.3205 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst rebuffer4111/A 0.3205 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   SIGNOFF OPEN shaper_slice_eco (not signed off): 29 passed; open: electrical

The first run of the top's ECO layout, before its configuration named the ECO slice's run::

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
         fail shaper_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL shaper_top_eco (not signed off): 30 passed; failed: levels

The levels check looked for the frozen slice's run, which judged the other GDS. The configuration now names
the ECO slice's own run (``report`` of the slice's macro), and the release run gives::

   OPEN  levels       0 of 1 items passed
         fail shaper_slice: build/signoff/shaper_slice_eco/report.json says OPEN
   SIGNOFF OPEN shaper_top_eco (not signed off): 30 passed; open: levels

Every other check of the ECO top passes; it stays open only with the ECO slice's one slew pin. Power with
the six slices is 429.9 mW (427.4 mW signed off). Flat timing of both ECO netlists passes in func and shift
at SS and FF (setup +19.1 ps at SS, hold +9.0 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice, signed off
     - slice, ECO
     - top, signed off
     - top, ECO
   * - setup, func SS
     - +23.7 ps
     - +19.1 ps
     - +37.8 ps
     - +29.6 ps
   * - setup, func FF
     - +193.2 ps
     - +189.9 ps
     - +182.2 ps
     - +176.3 ps
   * - hold, func FF
     - +9.2 ps
     - +9.0 ps
     - +9.2 ps
     - +9.3 ps
   * - hold, func SS
     - +21.3 ps
     - +24.6 ps
     - +26.9 ps
     - +27.0 ps
   * - setup, shift SS
     - +4,589 ps
     - +4,584.7 ps
     - +713.3 ps
     - +705.5 ps
   * - hold, shift FF
     - +9.2 ps
     - +9.0 ps
     - +9.2 ps
     - +9.3 ps
   * - worst slew, SS
     - 0.299 ns
     - 0.3205 ns (1 pin over)
     - 0.267 ns
     - 0.264 ns
   * - IR drop, VDD and VSS
     - 0.47%, 0.42%
     - 0.47%, 0.42%
     - 1.14%, 1.24%
     - 1.21%, 1.30%
   * - frozen items (logic, ports, pins, pin order, outline, clock tree)
     - -
     - all unchanged; 9 cells resized, no net rerouted
     - -
     - all unchanged; 47 cells added, 10 resized, 1 moved, 677 nets rerouted
