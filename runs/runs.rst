Runs
====

One row for each run that decided something; the records beside this file give the detail.
Setup is at SS and hold at FF, with 5% OCV, on the flow's own extraction unless the row says sign-off.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial_synthesis
     - slice
     - synthesis, 16 to 64 entries
     - +2 to +29 (estimate)
     -
     -
     -
     -
     - 15,416 at 16 entries
   * - slice_first_layout_signoff
     - slice
     - sign-off, whole run
     - -10.0 (sign-off)
     - -25.7
     - +7.7
     - 0
     - 3
     - 7,146
   * - slice_port_buffers
     - slice
     - sign-off, slack, electrical, routing
     - -0.46 (sign-off)
     - -0.46
     - +9.8
     - 0
     - 3
     - about 7,300
   * - shaper_top_layout
     - top
     - detailed route, GDS
     - -24.0
     -
     - -0.2
     - 0
     - 8
     -
   * - shaper_top_timing_trial
     - top
     - sign-off, slack, electrical, clocks
     - -4.5 (sign-off)
     -
     - -4.6
     - 0
     - 8
     -
   * - slice_north_strip
     - slice
     - global route trials, then detailed route and ECO
     - +18.7
     - 0
     - +9.3
     - 0
     - 0
     - 7,638
   * - freeze_signoff
     - slice
     - sign-off, whole run
     - +21.6 (sign-off)
     - 0
     - +9.2
     - 0
     - 0
     - 7,534
   * - freeze_signoff
     - top
     - sign-off, whole run
     - +32.2 (sign-off)
     - 0
     - +4.6
     - 0
     - 956 (kit deck)
     - 6,412

   * - top_power_grid
     - top
     - sign-off drop analysis, slices' power alone, then whole run
     - -
     - -
     - -
     - 0
     - -
     - -
   * - flat_hold
     - both
     - flat timing against the top's own views (freeze layout)
     - +21.6 (flat)
     - 0
     - -18.3 (flat, FF)
     - -
     - -
     - -
   * - slew_closure
     - top
     - detailed route, ECO, final
     - +41.0
     - 0
     - +6.1
     - 0
     - 0
     - -
   * - placed_cells
     - slice
     - tree stage with leaf-ordered chains, then routed (taken out)
     - +12.3
     - 0
     - +9.3
     - 62 (second form)
     - 0
     - 7,453
   * - closure_signoff
     - slice
     - sign-off, whole run
     - +21.6 (sign-off)
     - 0
     - +9.2
     - 0
     - 0
     - 7,534
   * - closure_signoff
     - top
     - sign-off, whole run to the ir check, then the deck checks alone
     - +38.7 (sign-off)
     - 0
     - +7.3
     - 0
     - 2 (kit deck, V0.M1.AUX.3)
     - -
   * - top_signoff
     - top
     - sign-off, whole run (SIGNOFF PASS)
     - +37.8 (sign-off)
     - 0
     - +9.2
     - 0
     - 0
     - 6,391
   * - top_signoff
     - both
     - flat timing, func and shift, SS and FF
     - +25.0 (flat)
     - 0
     - +9.2 (flat, FF)
     - -
     - -
     - -
   * - bench_range
     - both
     - testbench on the RTL at 16, 64 and 96 entries
     - -
     - -
     - -
     - -
     - -
     - -
   * - kit_eco
     - slice
     - ECO on the signed-off layout, sign-off whole run (OPEN, one slew pin)
     - +19.1 (sign-off)
     - 0
     - +9.0
     - 0
     - 0
     - 7,535
   * - kit_eco
     - top
     - ECO on the signed-off layout, sign-off whole run
     - +29.6 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 6,396
   * - release
     - both
     - make signoff from a clean clone, ECOs included
     - +23.7 slice, +37.8 top (sign-off)
     - 0
     - +9.2, +9.2
     - 0
     - 0
     - -
   * - eco_closure
     - slice
     - release 1.0's third failed round run again with guides and wires recorded (diagnostic; 91 endpoints fail)
     - -113.5
     - -
     - +9.0
     - 0
     - 0
     - -
   * - eco_closure
     - top
     - new round with the frozen flow's 280 ps buffering margin: 599 nets moved, four over 10 um (rejected)
     - +13.9
     - 0
     - +9.6
     - 0
     - 0
     - -
   * - eco_closure
     - slice
     - ECO with the one detoured net routed alone, sign-off whole run (SIGNOFF PASS)
     - +19.1 (sign-off)
     - 0
     - +9.0
     - 0
     - 0
     - 7,535
   * - eco_closure
     - top
     - ECO with 2 buffers at the ECO's 300 ps target, sign-off whole run (SIGNOFF PASS)
     - +30.0 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 6,392
   * - release_1_1
     - both
     - make signoff SIGNOFF_FLAGS=--release from a clean clone: four whole runs SIGNOFF PASS, 123 minutes
     - +23.7 slice, +37.8 top, +19.1 slice ECO, +30.0 top ECO (sign-off)
     - 0
     - +9.2, +9.2, +9.0, +9.3
     - 0
     - 0
     - -
   * - area_power (s1)
     - slice
     - tree stage, chains in leaf order; global route
     - -
     - -
     - +10.0
     - 64
     - -
     - -
   * - area_power (s3, s7)
     - slice
     - placement without its own buffers, no setup repair on global routes; ECO
     - -61.6 on extraction before the ECO, +15.1 after its sizing
     - -
     - +8.0
     - 0
     - 45 to 77 shorts after the ECO route
     - 7,377
   * - area_power (n50)
     - slice
     - north strip at half density, every release 1.2 change, power recovery at 20 ps
     - -13.6 (false, port budget picked on estimates); -6.4 with the SDC read again
     - -
     - +9.0
     - 0
     - 0
     - 7,293
   * - area_power (n51)
     - slice
     - as n50, power recovery at 35 ps
     - +14.5
     - 0
     - +11.6
     - 0
     - 0
     - 7,293
   * - area_power (t6)
     - top
     - leaf order, delay cells, slices 30 ps late, on release 1.1 slice views
     - +32.1
     - 0
     - +11.4
     - 0
     - 0
     - -
   * - area_power (t7)
     - top
     - as t6 with slices 45 ps late
     - +11.4 (4.7 before the ECO)
     - 0
     - +12.0
     - 0
     - 0
     - -
   * - area_power (main)
     - slice, top
     - release 1.2 settings, sign-off slack and electrical checks only
     - +24.2 slice, +15.1 top (sign-off, top setup margin 15 ps)
     - 0
     - +11.5, +10.2
     - 0
     - 0
     - 7,293
   * - release_1_2 (f0cf199)
     - slice
     - make signoff SIGNOFF_FLAGS=--release from a clean clone, stopped after the slice: every check but rebuilt (pin file)
     - +25.9 (sign-off)
     - 0
     - +11.3
     - 0
     - 0
     - 7,160
   * - release_1_2 (7b886c3)
     - slice, top, both ECOs
     - pins restored; sign-off slack, electrical and rebuilt checks only
     - +26.7 slice, +10.2 top, +16.9 slice ECO, +3.9 top ECO (sign-off)
     - 0
     - +12.4, +10.6, +12.6, +10.8
     - 0
     - 0
     - -
   * - release_1_2 (58f3c92)
     - top, top ECO
     - data inputs padded on their own branches; sign-off record runs (size, placement, routing, power, slack, constrained, exceptions)
     - +19.0 top, +6.6 top ECO (sign-off)
     - 0
     - +10.7, +11.0
     - 0
     - 0
     - 6,093
   * - release_1_2 (5517b80)
     - slice, top, both ECOs
     - make signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF PASS at all four, our checks pass, 124 min
     - +26.7 slice, +19.0 top, +16.9 slice ECO, +6.6 top ECO (sign-off); flat +22.6, ECO flat +14.4
     - 0
     - +12.4, +10.7, +12.6, +11.0
     - 0
     - 0
     - 7,161 slice, 6,093 top
   * - spare_cells (spares before the first placement)
     - slice
     - sign-off, slack, lvs, power, placement, routing
     - +21.0 (sign-off)
     - 0
     - +11.4
     - 0
     - 0; 2,080 hold buffers (limit 2,000)
     - 7,279
   * - spare_cells (spare registers off the tree)
     - slice
     - flow ECO stage, stopped
     - -
     - -
     - -
     - 25 at the second incremental route
     - 52 markers after three reroutes
     - -
   * - spare_cells (spares after global placement)
     - slice, slice ECO
     - sign-off, slack, electrical, lvs, power, placement, routing
     - +26.9, +17.0 (sign-off)
     - 0
     - +11.2, +11.3
     - 0
     - 0; 1,615 hold buffers
     - 7,215
   * - spare_cells (spares after global placement)
     - top, top ECO
     - sign-off, slack, electrical, lvs, power, placement, routing
     - +23.4, +1.2 (sign-off)
     - 0
     - +9.2, +9.5
     - 0
     - 0; 2,799 hold buffers
     - 6,264
   * - spare_cells (top ECO margin 20 ps)
     - top ECO
     - flow ECO stage, taken back
     - +6.4 (flow; +6.6 at 10 ps)
     - 0
     - +10.9
     - -
     - -
     - -
   * - spare_cells (metal-only ECO trial)
     - slice, top
     - sign-off frozen, equiv, routing, lvs, drc, slack
     - +17.0, -1.8 (sign-off)
     - 0
     - +11.3, +9.5
     - 0
     - 0
     - unchanged
   * - scheduling_faults (outline held at 125.55 um)
     - slice, slice ECO
     - flow final; kit-update ECO stopped
     - +0.4 (flow); -4.1 after the ECO's in-place repair
     - 0
     - +11.7
     - 0
     - 0; the ECO's buffering rerouted 830 nets
     - 64.1% of the core at the floorplan (RTL without the visit limits)
   * - scheduling_faults (outline from the netlist at 63%)
     - slice
     - flow final
     - +26.9 (flow)
     - 0
     - +11.6
     - 0
     - 0
     - 8,382 (54,954 cells) in a core 132.570 um tall
   * - scheduling_faults (outline held, visit limits in)
     - slice, slice ECO
     - flow final; kit-update ECO
     - +20.8 (flow); +10.0 after the ECO's in-place repair
     - 0
     - +11.4, +11.5
     - 0
     - 0
     - 66.4% of the core at the floorplan
   * - scheduling_faults (top with the old pin positions)
     - top
     - detailed route
     - +27.9 (global route)
     - 0
     - +10.1
     - 0
     - 638 markers; the floorplan kept the pins of the 298.890 um die
     - -
   * - scheduling_faults (bus pins moved with the spine, 7.02 um)
     - top
     - detailed route
     - -
     - -
     - -
     - 0
     - over 5,000 markers at both side edges, pins between M4 and M6 tracks
     - -
   * - scheduling_faults (top ECO, scan inputs repaired against a tighter budget)
     - top ECO
     - sign-off timing group
     - +6.1 (sign-off); scan_in[20] path -10.1 before, +18.6 after
     - 0
     - +10.7
     - 0
     - -
     - 25 Vt swaps
   * - scheduling_faults (slices' clock pins balanced against sched_clk alone)
     - top, top ECO
     - whole sign-off (mutants on the earlier bench)
     - +23.2 and +5.5 (sign-off)
     - 0
     - +10.4, +10.5
     - 0
     - 0
     - 3,218 hold buffers at the top
   * - release_1_4
     - slice, top, both ECOs
     - release run, whole sign-off with the release bars
     - +23.6, +23.2, +17.5, +5.5 (sign-off)
     - 0
     - +11.1, +10.4, +11.1, +10.5
     - 0
     - 0
     - 370,540 placed cells in all
   * - sharing_faults (bench, release 1.4 against the mended RTL)
     - slice
     - simulation, 16, 64 and 96 entries
     - -
     - -
     - -
     - -
     - -
     - sharing fails on weights of packets of several quanta and by about a grant on visits of four packets
   * - sharing_faults (CI run on the mended RTL, before the last two mends)
     - slice, top
     - detailed routing and the CI checks
     - +2.8 (slice, flow)
     - 0
     - +11.8 (slice)
     - 0
     - 0
     - 55,751 placed cells in the slice
   * - top_hold_buffers
     - top
     - final, and sign-off slack check before the scan-input change
     - +32.3, and +12.7 (sign-off) before the scan-input change
     - 0
     - +11.2
     - 0
     - 0
     - 1,339 hold buffers, 39,020 placed cells at the top
   * - slice_area (main branch, shared refills and relative limits)
     - slice, top
     - whole sign-off, open on the failing bench runs
     - +24.1 and +12.3 (sign-off)
     - 0
     - +11.8, +10.7
     - 0
     - 0
     - 352,665 placed cells in all (slice 52,238, top 39,237)
   * - class_turns (bench, 5f62ff4 against 8ae7404, seeds 1 to 6, and the sign-off's simulator)
     - slice
     - simulation, 16, 64 and 96 entries
     - -
     - -
     - -
     - -
     - -
     - every run passes at 64 and 96 entries; at 16 entries wfq and sharing miss in some phases and in the sign-off's simulator
   * - class_turns and slice_area (main branch, commit f0a1246)
     - slice, top
     - whole sign-off, open on the failing bench runs and the record
     - +32.4 and +22.0 (sign-off)
     - 0
     - +10.5, +11.5
     - 0
     - 0
     - 346,711 placed cells in all (slice 51,298, top 38,923)
   * - parked_turns (bench, 1b51738 against e989f0a, seeds 1 to 6, and the sign-off's simulator)
     - slice, top
     - simulation, 16, 64 and 96 entries
     - -
     - -
     - -
     - -
     - -
     - every run passes at all three sizes in both simulators; slice synthesis 44,421 cells
   * - parked_turns (layouts of commit ac827d7 and their kit-update ECO)
     - slice, top
     - slice whole sign-off; record checks of all four layouts
     - +25.7 and +20.2 (sign-off); ECO +17.2 and +12.6
     - 0
     - +11.5, +9.9
     - 0
     - 0
     - 366,568 placed cells in all (slice 54,581, top 39,082); slice cell area 7,914
   * - top_area (clock-gated top storage, bus complement, placement without repair)
     - top
     - final and kit-update ECO
     - +30.8; ECO +23.8
     - 0
     - +11.6; ECO +11.8
     - 0
     - 0
     - 26,462 placed cells at the top (from 39,082), 3,002 hold buffers
   * - slice_gates (clock gates inferred in the slice's synthesis, commit bda0851)
     - slice
     - layout to the final stage and its kit-update ECO
     - +18.3; ECO +10.1
     - 0
     - +11.4; ECO +11.5
     - 0
     - 0
     - 50,067 placed cells (54,581 on the main branch); synthesis 38,565 (45,473); cell area 7,857
   * - turn_order (bench, order of the turns and the held turns of any number of flows, seeds 1 to 3)
     - slice
     - simulation, 16, 64 and 96 entries
     - -
     - -
     - -
     - -
     - -
     - every run passes at 16 entries; turns misses at 64 and 96 (48 of 432 and 48 of 528 flows, up to 2.3 packets); slice synthesis 43,689 cells with clock gates
   * - turn_order (layout of the current RTL, slice then top)
     - slice, top
     - final stage of both; no kit-update ECO
     - slice -283.3 (1,160 endpoints); top +32.2
     - slice -76,130
     - slice +9.3; top +11.2
     - 0
     - 0
     - 359,963 placed cells in all (slice 55,377, top 27,701); slice cell area 8,717
   * - turn_order (slice layout trial, placement density 0.3 for 8 um below the channel mouths)
     - slice
     - detailed route; the ECO's extraction refused the layout
     - global route -92.4 (614 endpoints), repaired -58.6
     - -9,795
     - +6.5
     - 0
     - 165
     - not adopted; 56,157 placed cells after the global route's repair
   * - slice_signoff_misses (make signoff on commit 0fe76b4; slice whole sign-off)
     - slice
     - sign-off, whole run
     - sign-off -235.75 (1,040 endpoints); TT -66.96, FF -15.26
     - sign-off -63,020
     - sign-off +8.2
     - 0
     - 0
     - 8,613.5; 102 pins over the slew limit at SS
   * - slice_signoff_misses (repairs at 10% of area for 1% of the period, slice layout trial)
     - slice
     - global route
     - -465.1 after the route stage's repair (1,066 endpoints)
     - -98,167
     - -
     - 19% of the die over detailed routing's room
     - -
     - not adopted
   * - slice_signoff_misses (routability-driven global placement, slice layout trial)
     - slice
     - placement
     - placement identical to the flow's
     - -
     - -
     - -
     - -
     - not adopted
   * - slice_signoff_misses (kit-update ECO taking back a round that leaves markers)
     - slice
     - ECO, second route round
     - -
     - -
     - -
     - -
     - 20 (round taken back), then 2,432 after a first pass
     - not adopted
   * - slice_layout_1_5 (committed floorplan, channels 0.35 and strip 0.5, on the RTL of commit bc74f7c)
     - slice
     - detailed route; the ECO's extraction refused the layout
     - global route, repaired -91.1 (289 endpoints)
     - -5,651
     - +1.0
     - 0
     - 663
     - 8,734; 55,436 placed cells
   * - slice_layout_1_5 (channels 0.45)
     - slice
     - detailed route; the ECO's extraction refused the layout
     - global route, repaired -46.7 (415 endpoints)
     - -5,992
     - +1.5
     - 0
     - 19
     - 8,733; not adopted
   * - slice_layout_1_5 (mux band at 0.45)
     - slice
     - global route
     - -
     - -
     - -
     - 31
     - -
     - not adopted
   * - slice_layout_1_5 (channels 0.40, strip 0.65; adopted in commit f324cb3)
     - slice
     - final
     - -86.3 (679 endpoints)
     - -21,417
     - +4.7
     - 0
     - 0
     - 8,638; 54,242 placed cells
   * - slice_layout_1_5 (top on the slice's views)
     - top
     - final
     - +29.7
     - 0
     - +11.2
     - 0
     - 0
     - 26,374 placed cells
   * - slice_layout_1_5 (kit-update ECO of the slice)
     - slice
     - ECO route round; stopped by its own route check
     - -85.0 after its setup repair
     - -35,086
     - +6.7
     - -
     - -
     - 774 nets outside the ECO given new guides
   * - turns_beyond_16 (bench, no layout)
     - both
     - ``make bench-range`` at 16 to 96 entries
     - -
     - -
     - -
     - -
     - -
     - 138 of 144 runs pass
   * - slice_flop_sizing (trial, 4 threads; not adopted)
     - slice
     - ECO (its route left 21 markers)
     - -27.3 (ECO database, extracted with faults allowed)
     - -1,229
     - +8.1
     - 0
     - 21
     - 8,588
   * - slice_layout_1_5 (top whole sign-off on the current slice's views)
     - top
     - sign-off, whole run
     - sign-off: the slice instances' minimum period -86.28; the top's own paths pass
     - -518
     - pass
     - 0
     - 0
     - 26,374 placed cells; clock slew and one port register's skew over their limits
   * - slice_timing_1_5 (trial 1: repairs size the scan flops; the ECO routes every wire again)
     - slice
     - final
     - -34.5 (202 endpoints)
     - -1,505
     - +8.1
     - 0
     - 0
     - 8,588; 53,413 placed cells; not adopted
   * - slice_timing_1_5 (trial 2: 1 and the SRAMs clocked 90 ps ahead)
     - slice
     - final
     - -74.6 (387 endpoints)
     - -6,706
     - +9.1
     - 0
     - 0
     - 8,684; the full route of the ECO moved the clock wires; not adopted
   * - slice_timing_1_5 (trial 3: 2 and a late derate of 1.10 in synthesis)
     - slice
     - final
     - -52.4 (42 endpoints; the ECO's input +13.3)
     - -969
     - +9.3
     - 0
     - 0
     - 8,672; the full route of the ECO moved the clock wires; not adopted
   * - slice_timing_1_5 (trial 5: 3 and a keep-out under each column's corner)
     - slice
     - final; sign-off in part
     - +9.1
     - 0
     - +7.8
     - 0
     - 0
     - 8,625; 18 n-wells without a tap at sign-off; not adopted
   * - slice_timing_1_5 (trial 6: keep-out across each channel's mouth; adopted in commits 3eb7f86 to 9d6274c)
     - slice
     - final; sign-off without DRC, IR, gate-level runs and mutants
     - +7.6; sign-off passes setup at every corner
     - 0
     - +5.8; sign-off +5.6
     - 0
     - 0
     - 8,680; 53,696 placed cells
   * - slice_timing_1_5 (top on trial 6's views)
     - top
     - final; sign-off of slack, clocks and electrical
     - +33.1; sign-off passes
     - 0
     - +11.1
     - 0
     - 0
     - 26,853 placed cells; no clock pin over 60 ps of slew, no port register over 43.5 ps of skew
   * - slice_timing_1_5 (kit-update ECO of trial 6 and its top)
     - both
     - ECO final; make eco-targets
     - slice +5.0, top +24.8
     - -
     - slice +7.1, top +11.2
     - -
     - 0
     - 103 nets outside the slice's ECO given their old guides back; targets and route changes pass
   * - slice_timing_1_5 (make signoff on commit 378aa86: the slice's whole sign-off)
     - slice
     - sign-off, whole run
     - +21.59 (sign-off)
     - 0
     - +5.63
     - 0
     - 0
     - 8,577; 28 checks pass, rtl fails on a time-out (passes alone with patience 3)
   * - slice_timing_1_5 (make signoff on commit 378aa86: the top's whole sign-off)
     - top
     - sign-off, whole run
     - +33.8 (sign-off)
     - 0
     - +10.8
     - 0
     - 0
     - 5,145; 27 checks pass, levels fails on the slice's verdict, rtl and mutants open on tool: rows
