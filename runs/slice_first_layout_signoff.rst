First sign-off of the routed slice
=================================

The slice went through the whole layout flow for the first time (floorplan, grid, scan, placement, clock tree,
global and detailed route, fill) and the full sign-off was run on the result.
The layout, timing, drc and lvs checks came out nearly clean, and the function checks could not run.

Before this run two layout problems were found and fixed at global route, where the estimate fell far below
the placement's (setup -1,110 ps at global route against +22 ps after the tree).
The placer had put the read multiplexers of the flow-context memories at the top of the channels between
the macros, and their wires have to leave each channel at the bottom, because no layer below M5 crosses a
macro horizontally.
A partial placement blockage (35%) over each channel during global placement, and the two flow-context
pairs placed side by side, took the repaired global-route slack to -75 ps on five endpoints.
The macros' origins were also put on the M4 track grid, without which the router found no access to 1,977
macro pins, and the slice's pins were moved from M3 and M5 to M3 alone, since M5 pins at the die edge
clashed with the M5 straps that reach it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack
     - FAIL
     - setup/func/SS -0.010 ns on 4 of 17,217 endpoints, hold met at every corner (FF +0.0077 ns)
   * - electrical
     - FAIL
     - 24 pins over the 0.32 ns slew limit at SS (worst 0.593 ns), 89 ports without a buffer
   * - routing
     - FAIL
     - 3 Metal_Spacing markers on M4 beside macro pins
   * - structure
     - FAIL
     - enq_data[48:50] and enq_data[53:52] unread
   * - bench, coverage, power, ir, gatesim, mutants
     - ERROR
     - the testbench does not build (tb/shaper_tb.sv line 55)
   * - goals, record
     - ERROR
     - no bench figure; no row in runs/signoff.csv (a recorded run is left to the commit)
   * - lvs, drc, placement, grid, clocks, sdc, equiv, macros, corners, parasitics, constrained, exceptions, crossings
     - PASS
     - 17 checks passed in all

The verdict was ``SIGNOFF FAIL`` with 39,068 synthesized cells, a cell area of 7,207 um2 on a core of
26,123 um2, 431,610 um of signal wire, setup slack -0.010 ns and hold slack +0.0077 ns.

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.010008 ns (at least 0), u_eligible.g_entry[14].entry_valid$_SDFFE_PP0P_/QN
                to fc_port_index[8]$_SDFF_PP0_/D; 4 of 17217 endpoints miss, by 0.02566 ns in all
   FAIL  electrical  fail slew/func/SS: 24 pins over; worst rebuffer12968/A 0.5926 ns (at most 0.32)
   FAIL  routing  fail rules/Metal_Spacing/M4: 3 ... _08575_ and inst:u_session_sram_1.u_macro at 17.248 82.200 um

The worst setup path runs from ``u_eligible.g_entry[14].entry_valid`` to ``fc_port_index[8]``, through about
25 gates of eligible-set selection and the flow-context index multiplexer (rtl/shaper_slice.sv, the
``fc_port_index`` assignment near line 222).

Fixes
-----

The unbuffered ports get ``buffer_ports`` at placement, ahead of ``repair_design``.
The slew misses sit on long wires that the detailed route made longer than the global route, and need a
repair on extracted wires.
The three spacing markers are between signal wires and the macros' pin edges at y = 82.2 um, which the
router's repeated passes did not clear.
The unread descriptor bits are the hint and reason fields, which the enqueue logic does not use; whether they
are meant to be read is a question for the RTL, so they are not waived here.
