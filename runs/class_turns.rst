Class turns and session waits
=============================

The mends of run record *Sharing faults* left weights beyond a class's entries served exactly only where a
packet's increment fits a visit, and they brought in two new faults: the near-park list released sessions far in
debt, and a parked session's third flow was left out. Fast sessions with small buckets also still lost part of
their rate. The figures below come from ``make bench-range`` with the bench's seed at 16, 64 and 96 entries, on
commit 5f62ff4 and on commit 8ae7404, from the same runs with seeds 1 to 6 (``wfq``, ``dwrr``, ``ambr`` and
``sharing``), and from ``signoff run signoff/shaper_slice.toml --only design,bench`` on 8ae7404.

Causes and mends
----------------

Near parks. The dequeue sent a session to the near-park list when its slot offset was four or less, but the
offset folds a wait longer than the calendar into its window, so a wait of 256 or 4,096 slots looked like one.
The list now also needs the wait itself to be four slots or less.

Small buckets. A session's bucket could hold less than three refills of its rate, so the refill grain and a
calendar release up to two refills late capped part of each refill away. The bucket is now sized at least three
refills, up to 32,767 bytes, wherever a session is refilled, and the interface says so under Token buckets.

Weights beyond entries. Every flow of a class whose packets span several quanta is in debt after each visit.
While it waited, a flow was credited one quantum per sit-out at one pop a frame, so the set's spent entries ran
on and their debts were cut at -512 units. A popped flow in debt now takes the rounds it owes at once for the
whole class when no entry of the class has visit left (a jump), and every other flow is credited the same rounds:
the entries through their round stamps, and the waiting flows lazily through two jump counts a class. An entry
that took a jump is stamped with the rounds after it, a pop in flight counts as a waiting flow, a sit-out needs an
entry with visit left beside it, and a pop that finds no room is credited the turn that it lost, up to a quantum.

A parked session's flows. The raise put every entry of a parked session at V, one unit more for an entry inserted
since the last park, so the two flows that waited tied and the lower slot won. Each entry now counts its
session's parks since it was last served, up to 3, and a raise or the session's release puts it that count less
than 3 beyond V. A flow that parks its session comes back owing one quantum more, so that it sits out once and the
session's other flows go first.

.. list-table::
   :header-rows: 1

   * - Case
     - 5f62ff4
     - 8ae7404
   * - Session at code 48, 16,383 bytes in debt (``ambr``)
     - next packet 49 cycles after the first, 131,056 due
     - after the debt is repaid, at all three sizes
   * - Session at code 90, burst code 0, 1,500-byte packets
     - 73.2% of its rate
     - 100.0 to 100.1% (98 and A0 at burst codes 1 and 2 likewise)
   * - Three 9,000-byte flows at inverse weights 1, 2 and 1 (16 entries)
     - 200, 178 and 174 of 552 grants against 221, 110 and 221
     - 200, 101 and 199 of 500 against 200, 100 and 200
   * - The same over the class's first 450 grants (16 entries)
     - 146, 162 and 142 against 180, 90 and 180
     - 180, 91 and 179
   * - Four flows of 16,384 and 16,383 bytes (16 entries)
     - 64, 40, 52 and 61 of 217 against 54
     - 64, 62, 62 and 62 of 250 against 62.5
   * - 24 flows of 1,500 bytes at inverse weights 1 to 4 (64 entries)
     - a weight-1 flow 24 of its 51.6
     - within 4 of every share (39 of 38.9 for the first)
   * - 48 flows of 512 bytes at inverse weights 1 to 3 (16 entries)
     - a weight-1 flow 8 of its 16.0
     - 16, 8 and 6 against 16.5, 8.2 and 5.5
   * - Three flows of a session at code 62 (96 entries)
     - 9,000, 9,000 and 1,000 bytes
     - 6,000, 6,000 and 7,000 (also at 64 entries)
   * - The same at 16 entries
     - 4,000, 9,000 and 6,000 in one slice
     - 5,000 to 8,000 a flow with the bench's seed

What is left
------------

With seeds 1 to 6 every run passes at 64 and 96 entries. At 16 entries two cases still depend on the phase of
the stimulus, and both show in the sign-off's simulator, which fails ``wfq`` and ``sharing``:

.. code-block:: text

   fail run/test=wfq: slice 4 class 6 flow 202 (inverse weight 1) got 152 of 1173 grants,
        its weighted share is 146.6 +- 4.0
   slice 0 session 49 in class 3: its 3 flows sent 8000 7000 4000 bytes in 60 units

The waiting stacks hand out each round in the reverse order of the one before, so a flow can take the last
visit of one round and the first of the next, and a count over a window can lead or lag by more than one visit of
four packets. With two entries a class a parked session's flows wait on the stacks, and the phase of the stacks
picks the one that goes in when the session comes back. The project's simulator shows the same with seeds 4
(``wfq``) and 2 and 3 (``sharing``). Three more schemes were tried on scratch copies and dropped: a quantum of
1,024 at 16 entries (it broke the 24-flow case and the split of two flows), keeping a popped flow that finds no
room at the head of the pop side (it blocked the class's other flows), and a served bit per entry in place of the
count of parks (it favoured the lowest slot at every new turn). The trial with a quantum of 1,024 also showed a
weakness that the bench as built does not reach: a spent flow that can never park stays in its entry while the
flows beside it were never granted, since their open bit is clear until their first grant, and in the 24-flow case
one such flow got 40 grants against 21.4. Setting the open bit from the flow's own rate at configuration cured it
but lost frames in ``ambr`` (93.5 descriptors per 1,000 cycles against 100).

The layout of commit f0a1246 takes these changes together with the area changes of run record *Slice area*. The
slice's whole sign-off passes every check but those tied to the two runs and the record of release 1.4's
figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  gatesim      20 of 24 items passed
   figures: ... power_mw=63.572 ... setup_slack_ns=0.032412 hold_slack_ns=0.010466
   SIGNOFF OPEN shaper_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, record

The four gate-level misses are ``wfq`` and ``sharing`` on the synthesized and the final netlist, with the same
line as the RTL run.
