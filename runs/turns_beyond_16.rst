Turns from 24 entries
=====================

The testbench's ``turns`` run holds every flow of a class with far more flows than entries to a visit and a half
of its weighted share, from its parked session's return. On commit 0fe76b4 it failed at 32, 64 and 96 entries, at
64 and 96 with 48 of 432 and 48 of 528 flows off by up to 2.3 and 1.8 packets. The figures below are from the project's simulator,
seed 1, ``make bench-range`` at both levels (the levels give the same counts), and add up the six slices.

Causes
------

At 64 and 96 entries the flows of inverse weight 2 and 3 owe a quantum or more after most visits (Q = 512 and
packets of 512 bytes). Each of them sat out its round, each sit-out took the frame's one pop, the class's
entries drained, and the next pop that found no entry with visit left jumped. A jump credits every waiting flow
of the class, so a weight-1 flow sent two to four packets in one visit.

Mends in commit 8b6709d
-----------------------

All of these apply from 24 entries only, so the 16-entry netlist is the same byte for byte and its layout
stands.

* The release's read and write slots of the flow context serve a second pop (the early pop) in any frame in which
  the calendar has no flow to release, so the class is refilled twice as fast.
* A popped flow in debt sits out while its class holds two or more unmasked entries, whether or not they have
  visit left, since each of them is granted at least once more.
* A flow whose visit spanned the end of a round joins the current round at its end, instead of waiting out the
  round and then sending two visits' worth.
* A flow that finds its own session parked is credited only up to a balance of zero.

.. list-table::
   :header-rows: 1

   * - Entries
     - 0fe76b4
     - 8b6709d
   * - 16
     - pass
     - pass
   * - 24
     - not run (Q = 1,536)
     - 1 flow: inverse weight 3, 6 grants where 4.7 +- 1.3 are due (Q = 1,344)
   * - 32
     - flows outside the bound in 5 of 6 slices
     - pass
   * - 40
     - not run
     - 3 flows in one slice: 9 grants where 11.8 +- 2.2 are due, and 5 where 3.9 +- 1.0
   * - 64
     - 48 of 432 flows, up to 2.3 packets
     - 2 flows: inverse weight 2, 6 grants where 4.9 and 5.0 +- 1.0 are due
   * - 96
     - 48 of 528 flows, up to 1.8 packets
     - pass

Commit 8013208 had made the quantum at 24 entries an exact 1,344 (4,096 / 3 rounded down to 64), where it had
been 1,536. Every other run of the bench passes at 16, 24, 32,
40, 64 and 96 entries at both levels (138 of 144 runs pass; the six that fail are ``turns`` at 24, 40 and 64).

A trial not adopted
-------------------

At 64 entries the two flows that still miss had been popped while their session was parked. Such a flow loses
its turn in that round and comes back with the session one round late, while the rest of the round's flows had
their turns. The trial put a flow that finds its session parked on a stack of its own for each class, and after
the release let the round go on with that stack before the next swap, so that every flow has its turn in the
release's round. It costs 193 registers, from 24 entries only.

.. list-table::
   :header-rows: 1

   * - Variant
     - Flows failing at 24 / 40 / 64 / 96 entries
   * - 8b6709d
     - 1 / 3 / 2 / 0
   * - parked stack and the round's extension
     - 0 / 8 / 0 / 3
   * - the same, parked flows not counted in the round's push count
     - 0 / 9 / 2 / 1
   * - the same, push count cleared at the extension
     - 0 / 11 / 7 / 4
   * - parked stack alone, no extension
     - 5 / 6 / 8 / 2, and 2 at 32
   * - the parked flows at the head of the round
     - 0 / 8 / 1 / 5
   * - jumps credited from the next round only
     - 28 / 51 / 80 at 40 / 64 / 96
   * - jumps capped at one round
     - 0 / 8 / 1 / 0
   * - debtors sit out beside a single unmasked entry
     - 0 / 3 / 19 / 7

With every flow starting in the release's round, all flows of inverse weight 2 and 3 owe a quantum together in
the next round, their sit-outs take the pops, the class drains and jumps again. A jump credits the flows popped
after it at once and the others only at their next turn, so a window that ends in such a round finds flows half
a packet or more off their share, on top of the half packet that a visit starts with. The one-round offset
between the two groups of flows in 8b6709d keeps 96 entries inside the bound. None of the variants passes
every size, and 8b6709d stays. The misses at 24, 40 and 64 entries are listed (README, What is open).

Not run: seeds beyond 1 and 2 for ``turns`` (the trial gave the same result for the bench's seeds 1 to 8 at
every size), and the trial's variants at the top level.
