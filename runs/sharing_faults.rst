Sharing faults
==============

Release 1.4 left five faults at the ports: weights beyond a class's entries once a packet's increment exceeds the
visit, frames lost beside a limited session that shares a class with an unlimited flow, fast sessions with small
buckets short of their rate, a limited session starved beside two unlimited flows that fill its class, and one of
a parked session's two flows taking all of its service. The run ``sharing`` checks each of them at the ports and
repeats ``wfq`` with the session writes of its kilobyte turns sent ahead of all their flows. The figures below
come from ``make bench-range`` with ``sharing`` at 16, 64 and 96 entries, on release 1.4 (commit ed535da) and on
commit b3f88f3, and from ``signoff run signoff/shaper_slice.toml --only design,bench`` on b3f88f3.

.. list-table::
   :header-rows: 1

   * - Case (``sharing``)
     - Release 1.4
     - b3f88f3
   * - Session at code 88, bucket 1,024 bytes, 1,500-byte packets
     - 48.9% of its rate
     - 100.0% at all three sizes; 84, 82, 81 at burst code 0 and 8A, 89 at 1 also 99.9 to 100.1%
   * - Unlimited flow beside three flows of a session at code 7E
     - 30 to 37 frames of about 930 lost (16 entries), 2 to 11 (64)
     - a grant in every frame at all three sizes
   * - Session at code 62 beside two unlimited flows that fill its class
     - 1,000 of 19,200 bytes in 60 units (16 entries)
     - 19,000 at all three sizes
   * - Its two flows of equal weight
     - 19,000 and 0 bytes (64 and 96 entries)
     - 10,000 and 9,000, or 9,000 and 10,000
   * - Four flows of 1,500 bytes at inverse weights 1 to 4 (16 entries)
     - 128, 63, 44 and 200 grants against 209, 104, 70 and 52
     - 200, 100, 67 and 51 of 418 against 200.6, 100.3, 66.9 and 50.2
   * - Three flows of 9,000 bytes at 1, 2 and 1 (16 entries)
     - 24, 12 and 200 against 94, 47 and 94
     - 200, 178 and 174 of 552 against 221, 110 and 221 (fails)
   * - Two flows more than entries of 16,384 and 16,383 bytes
     - 64 of 75 grants for one flow against 18.8 (16 entries)
     - 64, 40, 52, 61 of 217 against 54 (16, fails); 4.7 and 4.6 over at 64 and 96 (fails by under a grant)
   * - Forty flows of 512 bytes
     - 12 to 22 grants against 16.8
     - 12 to 22 against 16.8 (16), 14 to 22 against 16.2 (64), within 4.6 (96); all fail by 0.6 to 1.8 grants
   * - The wfq case with the session writes ahead of the flows
     - two flows of slice 0 left out of all 800 grants (64 entries)
     - at most 37 grants of a class in a row without one of its flows, against 8 N

The mends, in the order in which they were made:

* Parks land one slot ahead instead of two, and a session whose debt is repaid within four slot boundaries
  waits in a list of four near parks in the dequeue, which releases it at the boundary itself. The calendar's
  drain releases a session up to two slots after its boundary, which a bucket smaller than two and a half slots
  of its rate cannot absorb. With one-slot parks alone code 88 reached 600,000 of 819,200 bytes.
* The blocked flag of a class, which stopped rotation after a pop found no room and was never cleared in a full
  class, goes. So do the entries' solvency and seniority: a spent flow now rotates beside any other unmasked
  entry, and a flow whose flow and session are unlimited only beside another such entry, judged at that entry's
  last grant or, for a newcomer, by a bit of its flow context written at the flow's last grant (bit 106, taken
  from the flow's refill stamp, now 15 bits). Without that last rule the unlimited flow left its class to
  parking flows again: 271 grants in 300 frames in ``dwrr`` and 894 to 923 in about 960 in ``sharing``.
* A spent entry that cannot rotate keeps what it overran in its limit instead of starting a new visit when its
  balance reaches the floor, which had let one flow keep its entry for good (in a scratch case the flow at inverse
  weight 4 sent 853,500 bytes where its share was 216,000).
* A popped flow in debt sits out only beside two unmasked entries of its class, or one if the flow is open, and
  with at most one free entry left. An entry inserted since its session last parked is raised one unit beyond V,
  so that a parked session's flows keep their turns.

Three other schemes were tried on scratch copies and dropped. Rotating with no guard at all kept every share
exact in eight scratch cases at all three sizes but lost frames beside parking sessions (16.8 descriptors per
1,000 cycles in ``dwrr``). A quantum that grows with the largest increment of the class starved a waiting flow
for over 12,000 cycles at 64 entries. Round positions per class, with a pop in debt moving the class's position
up when nothing else can be served, broke the kilobyte turns until the credit cap went, and then still missed
the visit check by a packet and the 9,000-byte case by 86 grants.

What is left: a class whose grants average several quanta is not served exactly at 16 entries, because every flow
is in debt after each visit, the pop sits one of them out a frame, and a flow left alone in the set runs on with
a debt that is cut at -512 units when it leaves. The forty flows of 512 bytes, and the eight of ``wfq`` in the
sign-off's simulator (152 of 1,171 grants against 146.4 +- 4), stray by a little more than one visit of four
packets, because a visit that spans a swap of the stacks is credited a quantum. Both runs are listed in
``signoff/pending``, and while they fail the sign-off cannot run its coverage and mutant checks.

The layout of the CI run on commit d2faed8 (before the last two mends) closed the slice at +2.8 ps setup and
+11.8 ps hold in the flow, with 55,751 placed cells at 70.2% utilization, against 54,941 in release 1.4.
