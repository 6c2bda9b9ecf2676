Order of the turns
==================

The testbench's ``turns`` run fills one class with far more flows than entries while their session is parked
(48, 72 and 88 flows of 512 bytes at inverse weights 1 to 3, at 16, 64 and 96 entries), and holds every flow
to a visit and a half of its weighted share of the grants from the session's return. On commit 7ab71ec it
failed at every size. The figures below come from the project's simulator with seed 1, the slice level,
``make bench-range`` or one run of the same command line for each size; the counts add up the six slices, each
of which starts the park in a different phase.

Causes and mends
----------------

The waiting stacks are last in, first out, so every round ran in the reverse order of the round before. A flow
popped late in one round was pushed near the top and came early in the next, with two visits in a row, while a
flow popped early waited nearly two rounds. Each side of the stacks now holds a stack for each quarter of a
round, by the count of the previous round's pushes, and the pop side empties its quarters in order. A flow's
place in a round moves by a quarter of the round at most. Two parts a side were tried and let flows at 16
entries stray beyond the bound again.

At 64 and 96 entries a parked session's flows come back from the calendar two a frame at most, and each was
pushed for the next round. While they trickled in, the pop side ran empty again and again, so the first rounds
after the return were a few flows long, and the first returners took many visits before the last had one. A
flow that comes back from idle or from the calendar has had no turn in the current round, so it now joins the
end of that round, on the last quarter of the pop side, storing its balance less all the jumps since the
previous round began.

With the order kept, a second fault showed in ``sharing`` at 16 entries: one flow at inverse weight 4 took 24 of
515 grants against 10.3. Its session had been written unlimited while it was parked, and the newcomers beside it
still carried an open bit from before that write, so the unlimited flow found no other open entry, could not
rotate, and overran its visit at every grant. A newcomer whose own bucket is unlimited now counts as open where
an open entry of its session is in the class.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``turns``, seed 1
     - 7ab71ec
     - Ordered stacks
   * - 16 entries
     - 11 flows out of bound in 5 slices, worst 6.0 packets off
     - every flow within its bound
   * - 64 entries
     - 192 of 432 flows out of bound, worst 6.1
     - 48 of 432, worst 2.3 against 1.5
   * - 96 entries
     - 162 of 528 flows out of bound, worst 4.3
     - 48 of 528, worst 1.8 against 1.5

What is left at 64 and 96 entries comes from the jumps. A flow at inverse weight 2 or 3 owes a quantum or more
after most of its visits and sits out rounds, each sit-out taking a frame's pop without filling an entry, so the
class's entries drain until none has visit left, and the class jumps. A jump credits every waiting flow a
quantum for each round jumped, and with 88 flows the class jumped about 13 rounds in 7 (a trace of the 96-entry
case). A weight-1 flow then sends two to four packets in one visit rather than one, and its count over the window
strays by more than a visit and a half of Q = 512. Capping a jump at one round was tried and left as many flows
out of bound. The fault stays open at 64 and 96 entries (README, What is open).

Slice synthesis grew from 45,473 to 48,170 cells with the four stacks a side (8 classes x 2 sides x 4 stacks of
10 bits, and the counts of each round's pushes), before the clock gates that synthesis now infers; with those
gates and the held turns of any number of flows it gives 43,689. In the layout the extra logic left the global
route 18 over on M4 under flow context 2's lowest pins, at the mouth of the flow-context channel, with 73% of
the free area filled; a placement density of 0.4 below the channel mouths, for 0.5, left none.

Layout
------

The slice laid out on the merged RTL (ordered stacks, held turns of any number of flows, inferred clock gates;
``make pnr-slice`` with 6 and then 8 threads) routes with no overflow and no router marker, but misses setup:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps), failing endpoints
     - Hold at FF (ps)
     - Placed cells
   * - placement
     - +6.4, 0
     - -6.9
     - 50,155
   * - clock tree, before its repair
     - -359.2, 1,436
     - -41.4
     - 51,749
   * - clock tree, repaired
     - -61.5, 399
     - +8.0
     - 53,770
   * - global route
     - -343.1, 1,281
     - +4.3
     - 53,770
   * - ECO
     - -114.4, 1,105
     - +9.6
     - 55,377
   * - final
     - -283.3, 1,160
     - +9.3
     - 55,377

The top, laid out on this slice's views (``make top-final``, 8 threads), meets timing in the flow with setup
+32.2 ps at SS and hold +11.2 ps at FF, places 27,701 cells and leaves no router marker. ``make check-figures``
on both layouts counts 2,180 hold buffers in the slice (871 on scan inputs) and 3,853 at the top (1,389 on scan
inputs), and 360,026 placed cells in all. The slice's kit-update ECO on this layout repairs so much that its
route ends with 20 markers after three passes, and ``make eco-targets`` can't run.

Where the slice loses its setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,160 failing endpoints of the final stage fall into a few families (start and end registers, worst slack):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_enqueue.since_last``, ``owed_slots``
     - ``u_eligible.g_entry[].entry_finish``
     - 69
     - -283.3
   * - ``u_dwrr.select_class`` and others
     - enables of inferred clock gates and of the entries' gates
     - 108 (65 from the class select)
     - -231.1
   * - ``u_dequeue.product_low``
     - ``u_eligible.g_entry[].entry_finish``
     - 113
     - -217.5
   * - ``u_aux.u_flow_copy.copy``
     - ``u_waiting.lane_next``, ``lane_known``, ``lane_retry``
     - 164
     - -80.4
   * - ``u_dwrr.select_class``
     - ``u_dwrr.deficit``
     - 131
     - -52.8

Two things make these paths worse in the layout than in placement.

* A clock gate's clock pin sits higher in the tree than the registers behind it. On the path into
  ``clockgate$_509`` the gate's clock arrives at 282.4 ps against 396.3 ps at the launching register, and the
  gate's setup time is 84.6 ps at the 326 ps slew of its enable, so the enable has about 200 ps less than a data
  input would. The 90 inferred gates that fail hold 900 register bits, mostly the entries' finish times (384) and
  rounds (96), the hold lanes' next flows (160), the DWRR deficits (126) and the stacks' tops (80). Before the
  tree the flow times clocks as ideal and sees none of it (placement +6.4 ps, the tree before its repair
  -359.2 ps, with clock gate enables at the top of the list).
* The ECO repairs from -177.8 ps on the extracted route (1,139 endpoints) and changes so many cells that its
  incremental route takes 5,827 nets afresh. That route leaves 495 tracks of overflow above the least the routes
  held, the tightest near (140.2, 119.7) um, and the detailed route detours there. The worst net of the final
  path, from a BUFx3 to ten entry multiplexers within a box of 76 um half-perimeter, came out 274 um long, and
  the AO332 behind it reads 367 ps. So the final stage reads -283.3 ps where the ECO's own estimate read
  -114.4 ps.

Two trials followed, each from a clean build folder with 8 threads, and neither was adopted.

* A placement density of 0.3 over 8 um below the channel mouths (for 0.4 over 6 um) gave far better timing on
  the same netlist (placement +46.0 ps, the tree repaired +20.5 ps, global route -92.4 ps on 614 endpoints,
  repaired -58.6 ps), but the detailed route stalled at 94 violations and left 165 markers after its mending
  pass (1,055 s). They lie at the lower ends of the pin edges of flow contexts 1 and 2, where the flow-context
  read data leave for the five copy registers (``u_*.u_flow_copy``), as shorts and end-of-line faults on M2 to
  M4. Three rounds that routed the marked nets again left 152, 136 and more, and the ECO's extraction refuses a
  layout with shorts.
* A gating-check margin of 150 ps in synthesis (``tools/synth.tcl``), meant to keep the multiplexers of
  registers whose enables come late, gave a netlist equal byte for byte to the one without it, so the inference
  does not read that margin. Naming the 900 bits as exceptions instead would cost about 1,700 cells a slice,
  against a placed-cell figure that is already missed, and was not run.

The slice's timing therefore needs shallower paths into the eligible entries and the gate enables in the RTL.
In the enqueue the worst path is the park decision of cycle 6: the owed slots less the slots since the flow's
last packet (a 25-bit subtraction and a zero test) decide ``insert_valid``, which selects the entry that every
finish-time bit is written to. The slots since the last packet are a register a cycle earlier, and the
dequeue already subtracts its own age from the same estimate in the cycle that the estimate comes out
(``flow_remaining``), so the enqueue's difference could be registered then too. In the dequeue the finish time is the sum of the granted finish and both partial products in cycle 8.
That work is left open (README, What is open).

Not run: seeds beyond 1 to 3 for the whole bench, and the top level's bench at 64 and 96 entries.
