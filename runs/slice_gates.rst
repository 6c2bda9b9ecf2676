Slice clock gates
=================

The block is to place at most 327,767 cells. On the main branch (commit 7ab71ec) the slice placed 54,581 cells
from 45,473 synthesized, so six slices and the top came to 366,568. This run takes the hold multiplexers out of
the slice's registers by gating their clocks in synthesis.

Cause
-----

Of the slice's 8,793 registers, 6,203 had a synchronous reset and an enable (``$_SDFFE_PP0P_`` in their names)
and only 55 clock gates, those of the ``clock_gate`` wrapper, stood in the netlist. Every register that holds its
value therefore fed its own QN back through a hold multiplexer. As the ASAP7 flop has only QN, that is an
``AO32x1`` and an inverter for most bits: 5,461 ``AO32x1`` and 6,818 ``INVx1`` in the synthesized netlist, a
quarter of its cells. The wrapper's gates sit on whole banks, but the word or entry that one cycle writes still
had its multiplexers behind them.

The layout then added 9,108 cells to the 45,473 (final DEF, classes of ``scripts/layout_figures.py``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - setup repair (rebuffer, split, clone)
     - 5,378
   * - restructured logic (remap)
     - 2,439
   * - hold buffers
     - 1,855
   * - clock tree
     - 815
   * - port buffers
     - 262
   * - design repair
     - 67

Fix
---

Synthesis of the slice now infers clock gates (``set_clock_gating`` with the LVT ICG, ``tools/synth.tcl``). A
register's gate opens on its enable or its synchronous reset, so gated banks still see the clear, and the
inferred gates may stand behind a wrapper's gate. Keeping them out from behind the wrapper's gates gave 43,215
cells against 38,565 with them, so they stay. The top's synthesis is unchanged.

Synthesis writes the inferred gates with SE tied low. The scan swap of the floorplan stage now connects the SE
pin of every clock gate to ``scan_en``, as the wrapper does, and removes the tie that is left without a load:

::

   scan swap: 8827 flops swapped, 0 left as they are
   scan swap: 551 clock gates take their test enable from scan_en

From the synthesis log:

::

   Note: [SEQ-011] module shaper_slice: 551 clock gates for 6552 bits, of which 0 keep a multiplexer;
   no gate for 727 bits in small sets and 0 with a late or untimed enable

Most gate outputs reach 9 to 16 clock pins (519 of the 606). The netlist has 2,949 ``AO32x1`` and 3,860 ``INVx1`` left.

Results
-------

Both layouts ran the whole slice flow with 4 threads on the same machine, ``make pnr-slice PNR_THREADS=4``.
Figures come from the flow's final report and from the classes of ``scripts/layout_figures.py`` on the final
DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main branch (7ab71ec)
     - Clock gates (bda0851)
   * - synthesized cells
     - 45,473
     - 38,565
   * - registers, clock gates
     - 8,793, 55
     - 8,827, 606
   * - synthesized cells in the final DEF
     - 43,698
     - 36,096
   * - setup repair (rebuffer, split, clone)
     - 5,378
     - 3,904
   * - restructured logic (remap)
     - 2,439
     - 4,696
   * - hold buffers
     - 1,855
     - 3,266
   * - clock tree
     - 815
     - 1,693
   * - port buffers, design repair, ties
     - 262, 67, 67
     - 262, 64, 86
   * - placed cells
     - 54,581
     - 50,067
   * - setup at SS, hold at FF (flow, final)
     - +13.4 ps, +12.0 ps
     - +18.3 ps, +11.4 ps
   * - cell area, utilization
     - 8,017 um2, 68.6%
     - 7,857 um2, 68.0%
   * - router markers, global route overflow
     - 0, 0
     - 0, 0

Stage times in seconds (wall, 4 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Main branch
     - Clock gates
   * - floorplan, grid, scan
     - 2, 0, 3
     - 1, 1, 7
   * - placement
     - 24
     - 24
   * - clock tree and repair
     - 26
     - 27
   * - global and detailed route
     - 323
     - 116
   * - repair on extracted wires and its route
     - 475
     - 179
   * - final
     - 7
     - 9

The block comes to 339,484 cells with the top's 39,082, or about 324,900 with the top at 24,500.

The gates cost the layout about 2,300 of the 6,900 synthesized cells that they saved. The tree builder puts a
root buffer (``BUFx12f``) behind every gate, 498 of them with a single buffer as the gate's only load, even where
the gate drives two registers. The tree's latency is 351 to 370 ps at SS, with 15 levels. Hold
buffers grew by 1,411, most of them in the repair on global-route wires (1,503 after the tree stage, 2,898 after
the route stage), and they end at scan inputs (1,006 against 471), data inputs (1,565 against 1,096), ports
(243 against 11), SRAM inputs (87) and through logic (344).

The kit-update ECO of the new slice (``make eco-slice``) ends with setup +10.1 ps and hold +11.5 ps, no banned
cell and no antenna fault. Its targets and the route comparison pass (``ECO targets: PASS``,
``route changes: PASS``; the ECO routed no net again).

Checks
------

* Equivalence of the synthesized netlist (``make equiv-slice``) and of the layout's netlist
  (``make equiv-slice-final``) with the RTL: EQUIVALENT.
* The bench (``signoff run signoff/shaper_slice.toml --only lock,design,bench``): 15 of 15 items passed. The
  RTL is unchanged, so this and the reset check (``make check-reset``, RTL only) say nothing of the gates.
* Scan shift on the placed netlist (``make check-scan-slice``): 6 of 6 chains shift, 8,893 stages. On a copy of
  that netlist with the inferred gates' SE tied low it fails, with every chain unknown at its output. With SE
  low and ENA also tied low the check's cell models still pass the clock when the bench holds the reset high,
  so the check sees the test enable only through the gates' X enables from power-up.

* The metal-only ECO cases (``make check-metal-eco-cases``) on the new slice ECO: the gated register
  (``u_ingress.buffer_data[0][9]``, now behind an inferred gate too), the spent XOR spares and the moved net fail
  as expected.

Tried and not taken
-------------------

Marking gates as leaves of the tree (``set_cts_config -leaf_gates``), so that a gate drives its registers with
no buffer, was run on the tree stage alone from the same placement:

.. list-table::
   :header-rows: 1

   * - Gates marked as leaves
     - Cells after the tree stage
     - Tree buffers
     - Hold buffers
     - Setup
     - Worst register clock slew (SS)
   * - none (as taken)
     - 48,268
     - 1,680
     - 1,503
     - +6.8 ps
     - 44.7 ps
   * - all 606
     - 47,591
     - 276
     - 3,486
     - -64.9 ps
     - 734.7 ps
   * - 551 inferred gates with 16 registers or fewer
     - 46,125
     - 770
     - 1,244
     - +6.7 ps
     - 348.3 ps
   * - 466 of those within 20 um of their registers
     - 46,672
     - 1,161
     - 1,180
     - +12.1 ps
     - 205.7 ps

After the tree stage, leaf gates that had stood within 20 um of their registers drove spans of 55 to 80 um at a
slew of 130 to 200 ps, against sign-off's 60 ps at TT, so the builder or the repair after it moves them. None is
taken.

What is open
------------

* The slice places 50,067 cells against the aim of about 45,500. The next steps are the buffer that the tree
  builder puts behind each gate, the hold buffers that the route stage's margin adds, and gates placed beside
  their registers so that they can drive them directly.
* No sign-off check beyond the bench ran on this layout. The clocks check (slew at the gated registers) and the
  slack check in particular are still to be run. The top was synthesized on the new slice's views and laid out
  up to its global route, but its detailed route, final stage and kit-update ECO did not run, so the top's half of
  ``make eco-targets`` is unchecked.
* The scan shift check's bench holds the reset low, which opens every gate, and its cell models pass an unknown
  clock, so it does not prove on its own that a gate's test enable works.
