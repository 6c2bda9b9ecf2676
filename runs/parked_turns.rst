Parked turns at two entries a class
===================================

After the class turns (run record *Class turns and session waits*) two bench runs still failed at 16 entries,
in the sign-off's simulator and with some seeds in ours. Both come from the waiting stacks, which are the only
way in for a flow when its class holds two entries. The figures below come from the project's simulator at 16,
64 and 96 entries with seeds 1 to 6 (``sharing``, ``wfq``, ``dwrr`` and ``ambr``), from ``make bench-range`` at
the three sizes for both levels, and from ``signoff run signoff/shaper_slice.toml --only design,bench``.

Causes and mends
----------------

Visits of eight equal flows. The stacks hand out each round in the reverse order of the one before, so the flow
that ends one round also starts the next, and a flow that spans a swap takes the missed round as a second visit.
Either way a flow can get two visits in a row. With a quantum of 2,048 units a visit is four packets of 512
bytes, and a model of one class (two entries, eight flows, one grant and one pop a frame) shows window counts
straying by up to 5.75 packets, against 4 allowed, whether the stacks hand out rounds in the same order or in
turn. The quantum at two entries a class is now 1,536 units: it still covers a full-size packet at inverse
weight 1, 512-byte packets at inverse weights 2 and 3 carry no debt from visit to visit, and the model strays by
3.75. A quantum of 1,024 keeps the model within 2.25 but puts every 512-byte flow at inverse weight 3 and every
1,500-byte flow into debt, and the jumps that repay those debts credit the waiting flows in lumps: the 48-flow
case then left one flow 9 grants short of its 13.9.

A parked session's flows. With two entries a class a parked session's flow gets no entry, so while the session
was parked its flows went round the stacks, each pop finding no room, and at its return the pop took whichever
came first. The session's period locked to the stacks' phase, and one flow got up to two thirds of its bytes.
The stacks now remember, for each class, the last two flows that parked a session, and hold aside one popped
flow of a parked session that is neither of them; it counts as waiting and is offered after any session
release, ahead of the stacks. The last parker sits out once, and either parker sits out while a held flow is
offered. Two races needed care: a pop that started before the release takes the stacks' top, so the sit-out
also applies for four cycles after any release, and a release between a pop's query and its hold marks the held
flow for offering at once.

.. list-table::
   :header-rows: 1

   * - Case (16 entries)
     - 1b51738
     - This mend
   * - Eight equal flows of 512 bytes, grants of 1,173 (``wfq``, sign-off's simulator)
     - 152 against 146.6 +- 4
     - passes; 141 to 145 against 142.9 to 144.2 with seeds 1 to 6
   * - Three flows of a parked session, bytes of 19,000 in 60 units (``sharing``)
     - 8,000, 7,000 and 4,000 (sign-off's simulator); misses with seeds 2 and 3
     - 6,000, 6,000 and 7,000 (in some order) in every slice, seeds 1 to 6
   * - Three flows of a parked session, unlimited packets of 1,500 - 100 s bytes in slice s (bench's seed)
     - 4,000 for one flow in slices 4 and 5; at 64 entries 0 or 19,000 for one flow in slices 0, 1 and 5
     - 6,000, 6,000 and 7,000 (in some order) in every slice at 16, 64 and 96 entries, seeds 1 to 6
   * - Two flows of a parked session, seeds 1 to 6
     - 9,000 and 10,000, in 3 of 36 slices 8,000 and 11,000
     - 9,000 and 10,000
   * - 48 flows of 512 bytes at inverse weights 1 to 3
     - passes
     - passes

Tried and dropped
-----------------

Each was run on a scratch copy with the same seeds.

* A quantum of 1,024 at two entries a class: ``wfq`` passes, but the 24-flow case fails through the open-bit
  guard (a weight-2 flow got 40 of 536 grants against 21.4), and with the hold the 48-flow case fails as above.
  Setting the open bit at configuration from the flow's rate cures the first and loses frames in ``ambr``
  (91.9 per 1,000 cycles against 99).
* No credit for a pop that finds its session parked: the three-flow split stayed at 8,000, 4,000 and 7,000, and
  the 24-, 40- and 48-flow cases failed.
* The last parker's sit-out alone: two flows alternate, but three stay phase-bound (seeds 1, 3, 5 and 6 failed).
  A hold without the second parker would take the first of the two other flows that it finds, which is again the
  stacks' phase; that variant was reasoned out, not run.

Cost and limits
---------------

The hold and the history hold three flow numbers and a few bits for each class. Synthesis gave 44,421 cells and
8,793 registers against 43,066 and 8,531 for commit 1b51738; a division by 24 written as a multiply by 683 /
2**14 had cost about 1,500 cells more than the shift and the multiply by 43 taken. The order is exact for a parked session with up to three flows in a class of two entries; with
more flows, or two parked sessions in one class, the hold takes the first eligible flow that it finds. The hold
acts only with two entries a class, where a parked session's flow can take no entry; from 32 entries the masked
entries and their park counts order the flows as before.

Layout and sign-off
-------------------

Both levels were laid out on the RTL of commit ac827d7 (the flow and its settings unchanged), and the kit-update
ECO taken on the result. Figures from the flow's final reports and ``make check-figures``, and from sign-off:
the slice's whole run, and for all four layouts ``signoff run ... --record`` with the size, placement, routing,
power, slack, electrical, lvs, constrained and exceptions checks, which renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Slice ECO
     - Top ECO
   * - setup at SS, hold at FF (flow)
     - +13.4 ps, +12.0 ps
     - +20.5 ps, +11.0 ps
     - -
     - +13.3 ps, +10.6 ps
   * - setup at SS, hold at FF (sign-off)
     - +25.7 ps, +11.5 ps
     - +20.2 ps, +9.9 ps
     - +17.2 ps, +11.6 ps
     - +12.6 ps, +10.0 ps
   * - TT workload power
     - 64.3 mW
     - 422.3 mW
     - 64.5 mW
     - 424.8 mW
   * - placed cells (hold buffers, of them on scan inputs)
     - 54,581 (1,855, 471)
     - 39,082 (1,337, 159)
     - -
     - -

The slice's whole run passed 26 checks, DRC, LVS, IR drop (0.46%) and rtl among them. It failed three for reasons
of the run, not of the layout: its gate-level simulation and mutant draw had read the testbench while the new
mfbr checks were being written, and its pin file had not been written yet. Run again on the committed testbench,
the gate-level runs pass 24 of 24 and the mutant draws meet their bars (run record *Mutants*, section Held
turns), and the built pin file equals the committed one.

The top's kit-update ECO first repaired its paths to 10 ps in the flow, which left a path from slice 5's
``deq_data[48]`` into the merge's arrival buffer at +10.9 ps in the flow and -4.0 ps at sign-off. The ECO now
repairs every path to 25 ps; its Vt swaps reach +13.3 ps in the flow and +12.6 ps at sign-off, and the ECO
targets (outline, pins, macros, clocks, placement kept, banned cells, route changes) pass at both levels.

The top's whole sign-off (``signoff run signoff/shaper_top.toml``) then passed 25 checks: design, bench,
coverage, gatesim (24 of 24), equiv, rtl, structure, crossings, placement, macros, grid, routing, power, IR drop,
LVS, corners, parasitics, slack, clocks, electrical, SDC, constrained, exceptions, size and rebuilt. Its DRC and
mutant checks and the record, levels and goals checks had not finished when the work landed; the top's mutant
draw passed in a run of its own (run record *Mutants*). A clean clone of commit 233cb85 passed CI, 22 of 22 steps
in 44 minutes with an empty HOME.

Not run here: the release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout), and the whole
sign-off of the two ECO layouts beyond the checks listed above.
