Slice timing closure of release 1.5
===================================

The slice's layout of commit e439e7b missed setup at SS by 86.3 ps in the flow (679 endpoints) and by 82.25 ps
at sign-off. Five trials below led to the flow of commits 3eb7f86 to 9d6274c, each adding to the one before.
Every trial ran ``make`` from a clean build folder (synthesis, then every layout stage) with 8 threads. Setup is
at SS and hold at FF, on the flow's own reports (``build/shaper_slice/reports``): placement, tree after its
repair, global route after its repair, the ECO's input on extracted wires, and the final stage on extracted
wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Tree
     - Global route
     - ECO input
     - ECO route
     - Final setup, hold
     - Cells
   * - 1: repairs size the scan flops; the ECO routes every wire again where markers stand
     - -17.6 ps
     - -17.2 ps
     - -73.1 ps, 508
     - -64.0 ps, 185
     - 25 markers; 53 after routing their nets again; 0 after routing every wire again
     - -34.5 ps (202), +8.1 ps
     - 53,413
   * - 2: 1 and the SRAMs clocked 90 ps ahead of the mean, for 30
     - -17.6 ps
     - -10.1 ps
     - -69.3 ps, 416
     - -35.9 ps, 109
     - 45 markers after routing their nets again; 0 after routing every wire again
     - -74.6 ps (387), +9.1 ps
     - 54,479
   * - 3: 2 and a late derate of 1.10 in synthesis
     - +45.7 ps
     - +37.7 ps
     - -12.2 ps, 32
     - +13.3 ps
     - 37 markers; 61 after routing their nets again; 1 after routing every wire again
     - -52.4 ps (42), +9.3 ps
     - 53,504
   * - 5: 3 with a keep-out under each column's bottom corner; a full route keeps the clock wires; Vt in place at the end
     - +60.3 ps
     - +28.7 ps
     - +6.2 ps
     - +14.1 ps
     - 9 markers; 0 after the mending pass
     - +9.1 ps, +7.8 ps
     - 53,363
   * - 6: 5 with the keep-out across each channel's whole mouth (adopted)
     - +45.7 ps
     - +1.8 ps
     - +10.4 ps
     - +10.5 ps
     - 0 after the mending pass
     - +7.6 ps, +5.8 ps
     - 53,696

Trial 4 was not run; the numbers follow the order in which the trials were made.

Scan flops
----------

Every register was an ``SDFHx1`` in LVT, because the kit file keeps ``SDF*`` out of every repair (run record
*Slice: repairs that size the scan flops*). Trial 1 applies that record's change: the repairs may choose the four
LVT sizes and the SLVT ones from x2 up. Its placement and tree repeat that record's figures to the digit.

SRAM clock lead
---------------

In trial 1 the SRAMs' clock pins came 19.5 to 52.5 ps ahead of the registers' mean arrival of 359.3 ps at SS
(aim 30 ps), and flow context 1, at 19.5 ps, launched the failing reads into ``u_enqueue.reply_data``. Every SRAM
input comes straight from a port register, with some 700 ps to spare at SS, while the read data come 218 ps
after the clock. At an aim of 90 ps the pins came 62.0 to 102.1 ps ahead, and no SRAM read path is left among the
failing ones on the ECO's input of trial 2. The tree stage of trial 1 put 63 hold buffers on SRAM inputs; the
adopted layout has 3.

Synthesis derate
----------------

On the ECO's input of trial 2 the worst path, ``u_release.product_low[4]`` to ``u_release.increment[21]``
(-37.4 ps), ran through a ripple of twelve ``FAx1`` stages, and the capture register's clock came 59 ps before the
launch register's (328.8 against 388.1 ps). Synthesis keeps no margin for what layout loses, so trial 3 gives the
slice's synthesis a late derate of 1.10 on cells and wires, 5% over the constraints'. The slice then synthesizes
to 44,463 cells for 44,089, and its estimate of the layout reads +5.6 ps. Placement met setup by 45.7 ps where
trial 2 missed by 17.6, and the ECO's input met by 13.3 ps.

The ECO's route
---------------

In trials 1 to 3 the ECO's incremental route left 25 to 37 markers, all under the bottom corners of flow context
2 (pins east, x = 119.0 um) and flow context 1 (pins west), at y = 31 to 37.3 um, on the SRAMs' read data and the
nets of new hold buffers. Routing the nets at the markers again made them more (53 to 61). Routing every wire
again from the global routes closed the route, but in trials 2 and 3 setup fell by 39 and 65 ps: the clock
trees were routed again too, and in trial 3 a capture register's clock came 56 ps ahead of its launch
register's (275.8 against 332.2 ps). In trial 2 the worst path ran through an ``AO32x1`` in RVT that power
recovery had chosen, now driving 15.9 fF.

Trial 5 keeps cells out of a rectangle under each column's bottom corner on its pin edge, 4 um along the channel
side, 1 um under the macro and 6 um deep, made after the taps and end caps and row by row round them. The ECO's
incremental route left 9 markers, at (118.9 to 119.6, 36.1 to 37.0) um, and its mending pass cleared them. Its
sign-off, run in part, passed setup at every corner, but its well check found 18 n-wells without a tap at
x = 74.5, 129.5 and 184.6 um, y = 33.8 to 35.4 um: the pieces of row in the middle of each channel, between the
two corners' keep-outs. It also read one slew over the limit (0.3718 ns at
``u_background.step_session[7]/D``, against 0.32).

Trial 6 spans the keep-out across each channel's whole mouth, from 1 um under one column to 1 um under the
other, 6 um deep, so that no piece of row is left between two keep-outs. The ECO's route closed in its mending
pass. The full route of the ECO now keeps the clock wires and the final stage's Vt repair keeps every cell in
place; neither of the ECO's fallbacks ran on the adopted layout, and the final stage's repair changed no cell.

Sign-off of the adopted layout
------------------------------

The whole sign-off of trial 6 (``signoff run signoff/shaper_slice.toml``, from the trial's folder, so without the
lock comparison) passed slack at every corner and mode, electrical, LVS, parasitics, corners, crossings, the
bench and equivalence before it was stopped. Its ``rebuilt`` check found the committed pin file out of date:
the new netlist moved the slice's pins along the bottom edge, and the pin file was renewed (commit 2560b09).

``make signoff SIGNOFF_FLAGS=--record`` on commit 378aa86 then laid both levels out again, with the same
figures as trials 6 and its top to the digit, and ran the slice's whole sign-off::

   PASS  lock, rebuilt, placement, size, structure, grid, design, lvs, equiv, crossings, parasitics
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners, routing, coverage, macros, exceptions, clocks, constrained, sdc, bench, power, drc, ir
   PASS  gatesim      24 of 24 items passed, 3902 s
   FAIL  rtl          4 of 6 items passed, 4179 s
   PASS  mutants      2 of 2 items passed, 4883 s
   PASS  goals
   N/A   levels, faults, frozen, antenna; record: 17 figures written to runs/signoff.csv
   SIGNOFF FAIL shaper_slice (not signed off): 28 passed; failed: rtl

Its figures: setup +21.59 ps and hold +5.63 ps at sign-off, 61.36 mW, 8,577 um2 of cells, 509,556 um of wire,
44,463 synthesized cells. The rtl check ran out of time on its first reading of the RTL beside the other
checks, and its fallback reader, which merges registers, left 963 of the RTL's registers and 741 of the
netlist's without a partner, so that 9,317 next states and 10 of 1,049 SRAM inputs (each ``ce_in``) could not be shown equal;
the 130 outputs and the clocks and resets of the 9,545 paired registers were proved equal. Run alone with every time-out
three times over (``patience = 3``, now in ``signoff/shaper_slice.toml``), the rtl check passed 7 of 7 items
in 2,121 s (95 of 32,254 compare points rest on 20,000 random cycles). No whole run has been made with
``patience = 3``, so the slice has no single SIGNOFF PASS yet, and the top's levels check, which reads the
slice's verdict, fails in the same ``make signoff``.

The top's whole run in that ``make signoff``::

   PASS  lock, rebuilt, size, structure, crossings, design, equiv, parasitics, electrical, corners, slack
   PASS  placement, grid, bench, macros, power, lvs, routing, exceptions, clocks, constrained, sdc, coverage
   PASS  ir, gatesim (24 of 24), drc (4,373 s), goals
   OPEN  rtl, mutants (24 of 30 caught; both on their tool: rows)
   FAIL  levels       build/signoff/shaper_slice/report.json says FAIL
   SIGNOFF FAIL shaper_top (not signed off): 27 passed; failed: levels; open: mutants, rtl

Its figures: setup +33.8 ps and hold +10.8 ps at sign-off, 395.03 mW, 5,145 um2 of cells, 893,600 um of wire,
15,819 synthesized cells. The ECO layouts' whole runs followed in the same ``make signoff``; they judge the
ECO as it was before the scan-enable mend below, and had not ended when this record was written.

Top on the new slice
--------------------

The top laid out on the views of trial 6 meets setup at SS by 33.1 ps and hold at FF by 11.1 ps in the flow
(26,853 placed cells). Sign-off's slack, clocks and electrical checks of that top pass (run from the trial's
folder): the slices meet the minimum period of their views, no clock pin is over 60 ps of slew at TT, and no port
register is over 43.5 ps from the mean. The two last came from two changes to the top's flow:

* The tree had hung the top's spare registers on their nearest leaves at up to 131 um. A spare register beyond
  20 um of every leaf's pins now gets a ``BUFx4`` of its own halfway to the nearest (32 of 62 at the top). A
  first form that took the nearest net at any level of the tree clocked spares up to 477 ps ahead of the mean,
  and was dropped, since an ECO that uses a spare could not time it.
* The ECO gave a register with slow clock slew far from its leaf a buffer fed from that leaf, and two port
  registers of the merge (``u_merge.g_arrival[2].u_arrival.deq_ready_q``, then ``u_merge.sent_event_q`` on
  the top of trial 1's slice) came 64.6 and 64.8 ps after the mean at SS in sign-off. In the flow's extraction
  ``u_merge.sent_event_q`` read +32.1 ps before the ECO and +67.7 ps after it. The top's ECO now feeds such a
  buffer from the net ahead of the leaf's own buffer, and no port register is then over 25 ps from the mean in
  the flow.

Kit-update ECO
--------------

On trial 6 the slice's kit-update ECO swapped no banned cell (the layout has none), took 176 cells to another
Vt in place, and put 43 hold buffers on scan inputs where hold read 5.4 ps under the new wire capacitance,
against the ECO's margin of 7. Its incremental global route, with an overflow of 17 round them, gave new
guides to 103 nets outside the ECO, and the stage stopped at its own check. Two trials that kept the other
nets' guides by the global route's own options did not: no congestion rounds (``-congestion_iterations 0``)
moved the same 103, and routing as if capacity had no limit (``-infinite_cap``) moved 125. The stage now gives
such nets their old guides back, keeping their wires, and checks that none keeps new ones; the slice's ECO
then routed with no marker, setup +5.0 ps and hold +7.1 ps in the flow. The top's ECO met setup by 24.8 ps and
hold by 11.2 ps. ``make eco-targets`` passed at both levels: no banned cell, 99.97% of the slice's cells and all
of the top's in place, and no net that the ECO did not route over 10 um longer (664 of the slice's and 120 of
the top's moved).

Hold repair by delay cells alone
--------------------------------

The adopted layout places 53,696 cells, 2,976 of them hold buffers (1,330 ``BUFx2`` that power recovery took
to RVT, 793 ``HB3xp67``, 465 ``BUFx2`` in LVT, 182 ``BUFx4`` in RVT, 153 ``HB4xp67`` and others), against the
slice's target of 2,000. A trial (trial 7, 6 threads) kept every buffer out of hold repair, so that it took the
kit's delay cells alone. It placed 53,193 cells with 2,497 hold cells (2,310 of them ``HB3xp67``), setup +11.6 ps
and hold +1.4 ps at FF in the flow: 503 fewer cells, still over the target, and hold 4.4 ps nearer its limit
than the adopted layout, under the ECO's margin of 7 ps. It was not adopted.

The whole sign-off of that slice ECO (``signoff run signoff/shaper_slice_eco.toml`` in the same ``make
signoff``) read two scan-enable pins at 0.3232 and 0.3229 ns at SS, against 0.32, where the ECO's own check,
in function mode with scan_en held by case analysis, saw no slew on that tree at all. A first mend judged every
net at the slice ECO's target of 290 ps: the ECO then routed three rounds, and ``make eco-targets`` found two
nets outside the ECO moved by 10.0 and 14.0 um, over its bound of 10. The adopted mend (commit 1319677) swaps
the slow drivers to SLVT in place once more with scan_en free, at 290 ps, and keeps 300 ps for the rest: the
scan-enable tree's ``BUFx12f`` in RVT became SLVT, the ECO's route and its figures stayed as above, ``make
eco-targets`` passed at both levels, and sign-off's electrical and slack checks of that ECO slice, run alone
from a trial folder, passed every item.
