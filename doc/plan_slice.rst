Slice micro-architecture
========================

A slice works in frames of 10 cycles of ``sched_clk``.
In every frame it takes one descriptor or configuration request from its ingress buffer, makes one grant, releases up to two parked flows and one parked session from the calendar, pops one waiting flow (two from 24 entries) or moves one masked entry out, and sweeps one flow and one session context.
Each of the eleven macros has a fixed schedule in the frame, with one named slot for every access and no arbitration.
A unit puts its request on the memory's port in the cycle before its slot; the requests are merged and registered in front of the macros, and the read data is captured in the cycle after the slot, the only cycle in which the macro holds it.

The frame counter is a one-hot phase register, and every unit starts its work on a fixed phase.
Below, cycle *n* of a frame is written c\ *n*; a unit that runs past c9 continues into the next frame (c10 is c0 of the next frame).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``slice_frame``
     - phase of the frame, time unit counter and one copy of it for each unit with a refill
   * - ``slice_init``
     - reset sweep of the flow, session and calendar memories (256 cycles, all banks at once)
   * - ``slice_ingress``
     - port register, buffer of four, credit return
   * - ``slice_enqueue``
     - enqueue pipeline and configuration requests
   * - ``slice_eligible``
     - eligible set, two-stage minimum tree, V per class, parked sessions
   * - ``slice_dwrr``
     - class choice, quantum and deficit per class
   * - ``slice_dequeue``
     - the dequeue loop
   * - ``slice_calendar``
     - drain of the calendar and session release
   * - ``slice_release``
     - release of a flow from the calendar or from a waiting stack (two instances, ``u_release`` and ``u_aux``; ``u_release`` pops only from 24 entries)
   * - ``slice_waiting``
     - waiting flows per class, a pop side and a push side of four stacks each
   * - ``slice_background``
     - sweep of old contexts, move-out of masked entries
   * - ``slice_descq``
     - free descriptor slots
   * - ``slice_egress``
     - egress buffer, credits, rank hint
   * - ``slice_counters``
     - class table and counters (tables 2 and 3)
   * - ``slice_context_copy``
     - held copy of a memory word, kept current by watching the port's writes
   * - ``slice_refill``
     - bucket refill and debit in two stages: elapsed time times the mantissa with the balance terms, then shift, cap and debit
   * - ``slice_refill_share``
     - one refill shared by the units whose refills start in different cycles of the frame: five for the flows' buckets (dequeue, enqueue, release, second release, sweep) and three for the sessions' (dequeue, calendar, sweep)

Units and widths
----------------

Rates are given per time unit of 256 cycles (222.6 ns at 1.15 GHz), but the slice keeps time in slots of 32 cycles, an eighth of a unit.
Refill stamps count slots, and the calendar has one slot of ``SLOT_CYCLES`` (32) per word, so it spans 8,192 cycles (7.1 us, 32 units).
Tokens are sixteenths of a byte.
A rate code adds ``(8 + m) * 2**e / 8`` tokens per unit, so a refill adds ``(8 + m) * 2**e / 64`` tokens per slot, with the fraction dropped.
The slowest code (0x01, 1.125 tokens per unit) is 2.53 Mb/s, code 0x08 is 4.49 Mb/s, and the fastest limited code (``e`` = 20, ``m`` = 7, 1,966,080 tokens per unit) is 4.4 Tb/s; codes with ``e`` of 21 and above, and code 0, are not limited.

The fields are sized from these ranges as follows.

* Tokens: a bucket holds at most 32,767 bytes (524,272 tokens) and goes negative by at most one packet of 16,384 bytes (262,144 tokens), so a signed 20-bit field is enough.
* Refill stamp: 15 bits in the flow context and 14 bits in the session context, which the background sweep keeps far from wrapping (section Sizes and units below).
* Finish time: the largest increment is 16,384 bytes at inverse weight 255, which is 4,177,920 and below 2**22, so one unit of virtual time is one byte times the inverse weight and no scaling is needed. Finish times are 24 bits and compared modulo 2**24; every entry lies within [V, V + 2**22] of its class.
* Rounds: each class counts its rounds in 6 bits and the jumps of its current and previous round in 6 bits each, saturating, and an entry holds a 6-bit round stamp and a count of its session's parks (2 bits up to three entries a class, 3 bits at four to seven and 4 bits at eight to twelve), so a visit is credited correctly while it spans up to 63 rounds.
* Lag: a flow that leaves the set comes back at V + head length x inverse weight. For a flow that is parked or handed to the waiting stacks this is exactly its F - V when it left, since V is then its own finish time; an idle flow left at F = V, so its lag is 0. No lag field is stored. What a flow is owed or owes across its visits to the set is its balance instead, a signed count of units of 64 of virtual time in the 10 spare bits (-512 to +511 units, that is -16 to almost +16 quanta of the rotation below at 16 entries). Larger debts are cut at -512 units when the flow leaves, while a flow kept in its entry holds its debt in the entry's limit, and an idle flow's balance is 0. A masked flow that is moved out may lose up to one packet of credit.

Flow context (256x128, bank = flow bits 9:8, word = bits 7:0)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35:0
     - configuration as in table 0 (inverse weight, MFBR rate, QFI, RQI, class, session, enable)
   * - 36
     - backlogged
   * - 46:37
     - head descriptor
   * - 56:47
     - tail descriptor
   * - 70:57
     - head length (length field, 0 for 16,384)
   * - 90:71
     - MFBR tokens, signed
   * - 105:91
     - last refill, slots modulo 2**15
   * - 106
     - open: flow and session were both unlimited at the flow's last grant
   * - 116:107
     - link in a calendar list or waiting stack
   * - 117
     - link valid
   * - 127:118
     - balance of the flow's visits, signed, units of 64 (on the waiting stacks, less the jumps of the round that the flow joined)

Session context (256x64, bank = session bit 8)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - AMBR rate and burst code as in table 1
   * - 31:12
     - AMBR tokens, signed
   * - 45:32
     - last refill, slots modulo 2**14
   * - 53:46
     - due slot while parked
   * - 62:54
     - link in a calendar list
   * - 63
     - link valid

Whether a session is parked is held in a 512-bit register beside the eligible set, so that an entry is inserted with the right mask in one cycle and no release or pop needs a session read.

Descriptor (256x64, bank = descriptor bits 9:8)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - buffer handle
   * - 23:18
     - DSCP
   * - 25:24
     - reflective-QoS state
   * - 37:26
     - session field as received (12 bits)
   * - 47:38
     - next descriptor; also the link of the free stack
   * - 61:48
     - length of the next descriptor
   * - 63:62
     - spare

The head's own length is kept in the flow context, which leaves room for the received session.
Slots are handed out first from a count of never-used slots and then from the free stack, so the descriptor memory needs no reset sweep.

Calendar (256x32, one word per slot): flow list head (9:0), its valid bit (10), session list head (19:11), its valid bit (20), spare (31:21).

Dequeue loop
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work as built
   * - c0
     - DWRR chooses the class from the present classes and the deficits
   * - c1
     - class mux of the chosen class's entries, minimum of each group of four
   * - c2
     - minimum over the groups, grant registered, V of the class set to its F, context read addresses, grant compared with the enqueue's flow
   * - c3
     - flow and session context reads; entries of the class compared with the new V; the grant's visit (its limit and round) taken from registers
   * - c4
     - contexts captured; entries of the class that lay behind the new V raised to it; head descriptor address; finish time compared with the visit's limit; the raised entries' new limits worked out
   * - c5
     - descriptor read; refill stage 1 for both buckets; deficit debited by the head's length; park estimate stage 1; waiting stacks swapped at the end of a round
   * - c6
     - descriptor captured; refill stage 2 (cap and debit); free-list push of the head; park estimate stage 2; the class's round count read for the balance
   * - c7
     - retire, flow short and session short decided; next length x inverse weight, stage 1, with F added to the low half; park estimate stage 3; balance and rotation decided; pop counts the entry that the grant gives up
   * - c8
     - multiply stage 2 (the high half added); entry rewritten, handed to the waiting stacks, or freed; due slot; calendar read requested; descriptor to the egress buffer
   * - c9
     - calendar read; the session's entries masked if it parks
   * - c10 (c0)
     - calendar word captured; flow, session and calendar write-backs requested
   * - c11 (c1)
     - the three writes

The loop closes in 10 cycles: the entry written at the end of c8 is seen by DWRR in the next c0, so one flow can win every frame.
The next grant reads the contexts in its c3, after the write-back in c1, so back-to-back grants of one flow or session see each other's writes.

Loop budget: the longest stages are c1 (an 8:1 class mux and a four-way modulo compare of 24-bit finish times, about 20 gate levels), c2 (three-way compare and the port address, about 20), c8 (the due slot from the registered wait estimate, about 20) and the bucket stage 2 in c6 (shift, saturate, cap and debit, about 20).
The park estimate runs from the context words in parallel with the refill: a bucket grows along a line from its stamp, so the debt is repaid at the stamp plus (debit + 2 - tokens) over the rate, or, for a session bucket that is capped now, at now plus (debit + 1 - size) over the rate.
Its stage 1 registers the debts and the mantissa's factor, stage 2 multiplies, and stage 3 registers three waits in slots (the flow's, and the session's from its stamp and from now).
The flow's multiplier and shifter also serve the enqueue's estimate for an idle flow, which registers its debt in c3, multiplies in c4 and takes its wait in c5, cycles that the dequeue's flow estimate leaves free, so the frame phase alone chooses the operands.
The enqueue subtracts the slots since the flow's last packet from that wait in c5, as the dequeue does with its own in c7, and registers the park decision there, so its insert in c6 starts at flops.
The factor is 8 / (8 + m) in 2**-12, rounded up, and the product is shifted down by 9 + e and rounded up to whole slots, so a wait is never short and at most one slot long (plus 0.022% of the wait, which is under a unit for any wait below 4,000 units).
A wait that fits between one slot ahead of real time and 254 ahead of the drain lands on its own slot.
A longer wait lands on the slot that it reaches modulo the calendar, where the item is kept turn by turn until it is repaid, and only when that slot lies outside the window does it take the slot one ahead, which brings it back at most the drain's lag plus two slots late.
The offset of each of the three waits is taken beside the compares that choose among them, so c8 holds one compare, a three-way select and the 8-bit add of the slot.
As an example, a flow at code 0x4E (56 bytes a unit) that owes 16,382 bytes waits 2,341 slots; it lands 37 slots ahead (2,341 modulo 256), is kept there on 9 turns and leaves on the 10th visit, within a slot of its bucket turning positive.
The latest of the waits that apply is taken in c8, from three compares side by side, so c7 carries no compare.

The drain loads a slot once real time has reached it and then releases its sessions one a frame, so a session comes back up to two slots after its boundary.
A session's bucket is therefore sized at least three slots of its rate where it is refilled (``session_bucket_size``), so that it never overflows meanwhile.
A session that parks alone (its flow's bucket is fine) with a wait of at most four slots goes to a list of four near parks in the dequeue instead of the calendar, and so comes back at the boundary itself.
The wait itself must be four slots or less, not only its offset in the calendar, which folds a longer wait.
The list holds the session and its due slot, and releases one session a cycle from the boundary of that slot on, through the same mask operation as the calendar, in cycles when neither the calendar's release nor a park uses it.
The granted flow keeps its entry under the session's mask, and the session context still gets the due slot, so that the enqueue and the move-out park the session's other flows on that slot.
When the list is full the session parks in the calendar as before.

The refill's first stage takes the balance without the refill (tokens - debit), the capped balance (size - debit) and the room under the cap, so its second stage is one shift and one add.
The units' refills start on fixed cycles of the frame that never coincide, so one refill serves the five flow refills and one the three session refills, and each unit keeps its own result, sign and stamp from the cycle its result lands. Units that read the time unit counter for other work have their own copies of it, and all copies load on the same edge.
DWRR registers each class's deficit plus quantum and the signs of both every cycle, since the deficits change only at a choice (c0) and a debit (c5); the choice in c0 then starts at flops.
The chosen class's deficit is registered the same way, so the debit in c5 starts at a flop too.
The chosen class is held in four more copies for the eligible set's muxes.

DWRR makes a choice in every frame in which some class is present, because a flow that is always backlogged must be served in every frame even with packets longer than its quantum.
When no present class would go positive with one more quantum, all present classes take the same number of empty rounds at once, and the first class in turn order that is then positive is chosen in the same frame.
The number of rounds is a power of two, 2 to the power (msb(-deficit) - msb(quantum) + 1), taken at its smallest over the present classes, which is enough for at least that class and less than four times what it needs.
It is set in c7 from the deficits after the debit of c5, the quanta times the rounds are registered in c8 and the deficits after the empty rounds in c9, so the choice in c0 again starts at flops.
Only the classes that were present in c7 take the rounds (the set does not change between c7 and c8).
If the class that set the number leaves the set in c8 or c9 (it retires, parks or is masked), the first present class in turn order is chosen anyway and its deficit keeps the debt, which is repaid in later rounds.
As an example, a lone class with a quantum of 2,048 bytes and 9,000-byte packets is at -6,952 after a grant, takes 4 rounds (msb 12 - msb 11 + 1 = 2) and goes on at +1,240.

Reset
-----

The slice registers ``rst_n`` once more, in one copy per unit, and every copy loads on the same edge.
The units therefore leave reset together, one cycle after ``rst_n`` rises at the slice's pin, and the reset sweep and the first credit returns come one cycle later than the pin alone would give.

Frame schedules
---------------

Each memory has one access per cycle at most; the tables give the slot of each access in the frame and the unit that makes it.

.. list-table:: Flow context (all four banks share the schedule)
   :header-rows: 1

   * - Slot
     - Access
   * - 0
     - flow release or early pop: write (previous frame)
   * - 1
     - dequeue: write (previous frame's grant)
   * - 2
     - enqueue or configuration: read
   * - 3
     - dequeue: read
   * - 4
     - pop or second release: write (previous frame)
   * - 5
     - flow release or early pop: read
   * - 6
     - background: write (previous frame)
   * - 7
     - background: read
   * - 8
     - pop or second release: read
   * - 9
     - enqueue or configuration: write

.. list-table:: Session context
   :header-rows: 1

   * - Slot
     - Access
   * - 0
     - background: read (sweep, or the due slot for a move-out)
   * - 1
     - dequeue: write
   * - 2
     - configuration: read
   * - 3
     - dequeue: read
   * - 4
     - session release: read
   * - 5
     - background: write
   * - 7
     - configuration: write
   * - 9
     - session release: write

.. list-table:: Descriptor queue
   :header-rows: 1

   * - Slot
     - Access
   * - 4
     - free stack pop: read of the next free slot
   * - 5
     - dequeue: head descriptor read
   * - 6
     - enqueue: tail descriptor read
   * - 7
     - free stack push: write of the freed head
   * - 8
     - enqueue: new descriptor write
   * - 9
     - enqueue: tail link write

.. list-table:: Calendar
   :header-rows: 1

   * - Slot
     - Access
   * - 0
     - enqueue park: write
   * - 1
     - dequeue park: write
   * - 2
     - drain: load of the next slot
   * - 4
     - background move-out: read
   * - 6
     - background move-out: write
   * - 7
     - enqueue park: read
   * - 8
     - drain: write-back of the finished slot with the items it keeps
   * - 9
     - dequeue park: read

.. list-table:: Worst frame
   :header-rows: 1

   * - Memory
     - Accesses
     - Free slots
   * - flow context
     - 10
     - none
   * - session context
     - 8
     - 6, 8
   * - descriptor queue
     - 6
     - 0 to 3
   * - calendar
     - 8
     - 3, 5

In the worst frame every busy flow sits in one flow-context bank and every access above is made.
A release is one flow per frame with its own read and write, and the read and write of the pop slot serve a second release in any frame without a pop, so the drain takes up to two flows and one session a frame against at most one new park per grant.
From 24 entries the release's slots serve a second pop (the early pop) in any frame in which the calendar has no flow to release, so the slots are shared the other way round too and no frame has more accesses than the table shows.
A flow that is released and still in debt is kept in the slot being drained and written back with it, so it costs no calendar access; a session that is still in debt is kept the same way.
This is also how a wait longer than the calendar is served, one turn at a time, on the slot that its wait reaches modulo the calendar.

The eligible set and the waiting stacks change in fixed cycles too.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Eligible set
     - Waiting stacks
   * - c1
     - query for the pop's insert; session unmasked (session release)
     -
   * - c2
     - insert (pop or second release)
     - push (pop or second release)
   * - c3
     - entries of the granted class compared with V
     -
   * - c4
     - entries that lay behind V raised to it
     - early pop chosen (from 24 entries), counting free entries only
   * - c5
     - query for the enqueue's insert
     - stacks swap where the pop side is empty
   * - c6
     - insert (enqueue); masked entry taken by the background
     - push (enqueue); next flow of the early pop's stack
   * - c7
     -
     - pop chosen, counting the entry that the grant gives up in c8 but not the free entry that the early pop takes
   * - c8
     - granted entry rewritten or freed; query for the release's or early pop's insert
     - push (rotation by the dequeue, from 24 entries on the pop side after a visit that spanned a round)
   * - c9
     - insert (release or early pop); session masked (dequeue park)
     - push (release or early pop); next flow of the popped stack

An insert is checked one cycle ahead (a free slot, and for a flow whose session is parked the session's share of the class, a quarter of the class's entries rounded down); nothing that happens in the query's cycle can take that room away.
The share limits masked entries only, since they hold room that no grant frees.
With 16 entries (two per class) the share is 0, so a flow whose session is parked goes back to the waiting stacks and is inserted after its session is released; entries are masked only when a session parks while its flows hold them.
The flows of a busy session may fill their class, so that two flows of one session and class both have an entry and are served in the ratio of their weights.

When a class has more backlogged flows than entries, its flows take turns in the set in visits of one quantum Q of virtual time.
An entry holds a limit beside its finish time, set on insert to V + Q + the flow's balance.
Each grant compares its finish time with its entry's limit in c4, from registers, and a grant at or past the limit has spent the visit.
At such a grant the flow gives up its entry to the waiting flows of its class in c8 (rotation) and writes its balance back with its context.
What it overran the limit by is debited, and a quantum is credited for every round of its class while it held the entry, since it missed that round's list.
From 24 entries a flow whose visit spanned the end of a round joins the current round at its end instead, on the last quarter of the pop side as a newcomer does, and is credited the rounds it missed less that one.
Otherwise it would wait out the whole of the current round and only then send the credited quantum, as a double visit, and until then a weight-1 flow is a visit (two packets at Q = 1,024) behind its share.
The visit counts as spanning a swap when it missed more rounds than its class jumped since the previous round began, so a flow inserted after a jump in its round goes to the push side as before.
A pop of the last quarter in flight in c8 would overwrite the newcomer, and such a flow goes to the push side as well.
The stacks give every waiting flow one turn a round, so each flow gets one quantum a round and its bytes follow its weight.

The order of the turns matters as much as their number.
A waiting flow's link goes out in its own context write-back, so every list is a stack, and a single stack a side would run each round in the reverse order of the round before: a flow popped late in one round would come early in the next, with two visits in a row, and one popped early would wait nearly two rounds.
Each side therefore holds four stacks, one for each quarter of a round.
A class counts the pushes of the current round, and a push goes to the quarter that its count reaches against the previous round's count; the swap hands all four stacks to the pop side, which empties them in order.
A flow's place in the round then moves by a quarter of the round at most, since only the order within a quarter is reversed.
A flow that comes back from idle or from the calendar has had no turn in the current round, so it is pushed on the last quarter of the pop side and takes its turn at the end of the round it joins.
Otherwise the flows of a parked session that return from the calendar one after another, two a frame at most, would each start a round of their own, a few flows long, and the first of them would take many visits before the last had one.
Such a flow stores its balance less the jumps since the previous round began, which is what its pop adds back.
A newcomer pushed on the quarter that is being popped takes, as its link, the next flow that the pop returns in the same cycle.
For example, at 16 entries (Q = 1,536) with 512-byte packets a flow at inverse weight 1 sends three packets a visit and one at inverse weight 3 sends one, while one at inverse weight 2 sends three packets in two visits (two, one) as its overrun is carried.

Q depends on the entries a class, C: it is 1,536 at two entries a class (16 entries), and otherwise 4,096 / C rounded down to a multiple of 64 but not below 512, that is 1,344 at 24, 1,024 at 32 and 512 from 64 entries on, since the balances are kept in units of 64.
With two entries a class, Q covers a full-size packet of a weight-1 flow, so such a flow never owes a whole quantum after a visit and needs no sit-out or jump.
It is no larger because a visit can come up to a quarter of a round early or late, and a flow's grants in a window can include one visit more or less than its share, so a flow's count over a window strays by up to about a visit and a half.
With 48 flows of 512 bytes at inverse weights 1 to 3 in one class, that is 4.5 packets for a weight-1 flow, and the bench keeps every flow within it.
From 24 entries the same case, with 48 + 4 (C - 2) flows, keeps every flow within the visit and a half at 32 and 96 entries; at 24, 40 and 64 entries one to three flows are just outside it (at 24, one flow at inverse weight 3 with 6 grants where 4.7 are due and a bound of 1.3 packets; at 64, two flows at inverse weight 2 with 6 where 4.9 and 5.0 are due and a bound of one packet; README, What is open).
Both were credited by jumps in the first rounds after the session's release, where the flows of inverse weight 2 and 3 all owe a quantum or more at once and even two pops a frame cannot refill the class.
A quantum of 1,536 is 24 units of 64, so the whole quanta of a debt are found by a shift of 3 and a multiply by 43 / 2**7, which divides by 3 exactly below 128.
With C entries and L waiting flows a round is L pops long, so a visit spans about C / L rounds, collects a quantum for each and lasts about Q (C + L) / L.
At 64 entries with eleven flows of inverse weights 1 to 3 in a class and Q = 2,048, a weight-1 flow sent about 15 packets of 512 bytes a visit, and its grants over 1,250 frames strayed from its share by up to 8 packets, where Q = 512 keeps them within 2.
From 64 entries a weight-1 flow of full-size packets overruns its visit about threefold and repays it in sit-outs or jumps (below).

A popped flow that is a quantum or more in debt sits out the round instead of taking an entry, beside any unmasked entry of its class that has visit left, and goes back on the stacks one quantum less in debt.
From 24 entries it also sits out while its class holds two or more unmasked entries, whether or not they have visit left, because each of them is granted at least once more and the two pops a frame refill the entries that they give up.
Without that, a class of flows whose packets cost a quantum or more (inverse weight 1 to 3 with 512-byte packets at Q = 512) rarely holds an entry with visit left, and nearly every pop in debt would jump.
A popped flow that finds no room has lost its turn in the round too, and is credited a quantum, though not beyond a quantum in all.
Both use the pop's read and write slots.
From 24 entries a flow that finds its own session parked is credited only up to a balance of zero, as a parked flow keeps only a debt.
Without that, every flow of a session that was parked for a few rounds comes back with a quantum in hand, and at Q = 512 or 1,024 the flows whose packets cost more than a quantum start a packet ahead of their share.
A flow that comes back from the calendar or from idle is not held back, and a parked flow keeps only a debt, since it returns without waiting for a round.
A flow that parks its session comes back owing one quantum more, so that it sits out once and the session's other flows go first, and the sit-out gives the quantum back.

A parked session's flows that find its share of the class taken can get no entry, and with fewer than four entries a class (16 and 24 entries) the share is 0, so none of them can.
While the session is parked they are popped, find no room and go back on the stacks, and the stacks alone would decide which of them goes in when the session comes back.
The waiting stacks therefore keep two lanes for each class, and each lane follows one parked session: the flow that last parked it (the parker), and the flow that is to go next.
That is the session's flow that comes after the parker in flow-number order, counting on from 1,023 to 0, so the flows take their turns by number however many there are.
For example, with flows 100 to 104 of one session in the class, the hold takes 103 after 102 has parked the session, and 100 after 104.
A popped flow of a parked session that is nearer to the parker than any found before is held aside at once, so that a flow is ready even when the session comes back before the stacks have gone round.
A nearer flow that is found later cannot simply take the held flow's place, because the pop writes back only the popped flow's context.
The held flow is then offered to the next pop instead, finds its session parked and goes back on the stacks, and the nearer flow is held when the pop reaches it again.
The held flow counts as waiting, is offered to the next pop of its class after its session's release, ahead of the stacks, and is held again if its session is still parked.
The parker sits out once when a pop finds it (at every size), and every flow of a session whose held flow is being offered sits out, so the held flow goes in first.
A lane is taken at the first park of a session in the class, and it passes to another session only while it holds no flow, the less recently parked lane first.
A third parked session in a class finds no free lane while the other two hold flows, and its flows then go in in the stacks' order.
A held flow keeps its balance as it was at the hold, without the jumps of its class meanwhile, since its session could not have used them.

When the popped flow still owes a quantum or more and no entry of its class has visit left (from 24 entries, and the class holds at most one unmasked entry), nothing in the class could repay its debt meanwhile.
The class then takes the rounds that the flow owes at once (a jump): its round count moves on by that many, so every entry in the set is credited them through its round stamp, and the flow goes in with what is left of its debt, less than a quantum.
The waiting flows are credited lazily.
A flow on the pop side was pushed in the previous round, so its pusher stores its balance less the jumps of that round so far, and the pop adds the jumps since that round began, from two counts a class (the jumps of the current round and of the previous one).
A pop in flight counts as a waiting flow, so that a spent flow does not renew its visit only because the one waiting flow is being popped.
The early pop jumps in c9, only a cycle before the pop of c7 reads the jumps in c0, so from 24 entries the register of the jumps since the round began takes a jump or a swap in its own cycle.
As an example, three flows of 9,000-byte packets at inverse weights 1, 2 and 1 at 16 entries owe about 109, 249 and 109 units after each grant; each pop in debt finds no entry with visit left, jumps the rounds that it still owes (up to three or seven) and credits the others, and the grants split 2:1:2.

A flow that can never park (flow and session unlimited) is the only entry sure of a grant in every frame, so it rotates only beside another open entry, as judged at that entry's last grant or, for a newcomer, at its flow's last grant (the open bit of the flow context).
That bit dates from the flow's last grant, which may be from before its session was written unlimited, so a newcomer whose own bucket is unlimited also counts as open where an open entry of its own session is in the class at its insert; otherwise an unlimited flow beside such newcomers could not rotate and would overrun its visit at every grant.
Any other spent flow rotates beside any other unmasked entry of its class.
A flow that cannot rotate stays spent, and its limit keeps what it overran, so that its extra grants are debited when it goes; only an overrun of 2**21 moves the limit up to the grant's finish time, which keeps the limit in the window of V.
It starts a new visit at once (the limit is set to its finish time + Q + its balance) only when no flow of its class waits.
An entry holds its limit as what remains of its visit beyond its finish time, so raising the entry to V in c4 moves its limit with it and takes nothing from its visit.
The flows of a parked session all fall behind V while it is parked and would tie at V, and the lowest slot would then win every time.
Each entry therefore counts the parks of its session since it was last served, and a raise, or the release of its session, puts it that count less than the count's largest value beyond V.
The count is wide enough to reach the class's entries, so it does not saturate while a session holds all of them, and a session with four or more flows in the set still serves them in turn.
A flow that came back from the calendar counts 0 and one popped from the waiting stacks 1, so the session's flows that waited longest go first.
A waiting flow otherwise gets an entry when one is freed by a retire, a park or a move-out.
The pop in c7 already counts the entry that the frame's grant gives up in c8 (it retires, parks or rotates), so a class with waiting flows gets a flow back in the next frame, and a grant that parks the last unmasked entry's session does not leave the class empty.

Words that two units touch
--------------------------

A unit that reads a context word keeps a copy of it until its write-back, and the copy takes every write that lands on the same word meanwhile, including one in the cycle of the read data.
The write-back is that copy with only the unit's own fields replaced, so the word in memory is always the latest one.
Which fields a unit owns follows from where the flow is: the dequeue loop owns a flow in the set, the releases own flows in the calendar, the pop owns a waiting flow, the move-out owns a masked entry, and the enqueue owns a flow that is idle.
For the buckets, a refill alone can be dropped in favour of a newer word, since refilling is idempotent given the stamp; the dequeue's debit is kept unless a configuration write (which refills to full) landed in between, which then counts as the later request.

.. list-table::
   :header-rows: 1

   * - Units and word
     - Overlap
     - Resolution
   * - enqueue and dequeue of one flow in the same frame
     - enqueue reads in c2 and writes in c9; dequeue reads in c3 and writes in c11
     - the enqueue's flow is compared with the grant in c2 and the append counts first; the dequeue takes the new tail from its copy, and a one-descriptor flow takes the new head and its length from the enqueue's registers and stays backlogged; the enqueue then leaves the tail link alone, because that descriptor is freed
   * - enqueue and dequeue, frames n and n + 1
     - none
     - the dequeue's write in c11 lands before the next enqueue's read in c12
   * - enqueue and release, pop or move-out of one flow
     - windows overlap by up to six cycles
     - the later writer takes the earlier's word; the enqueue owns head, tail and length, the list units own the link
   * - background sweep and any other unit
     - sweep reads in c7 and writes in c16
     - the sweep drops its write when another write landed on the word; others take the sweep's word
   * - configuration write and dequeue
     - configuration writes flow in c9 and session in c7, inside the dequeue's window
     - the dequeue keeps the configuration's bucket and fields and writes only its queue and list fields
   * - session release and dequeue or configuration
     - release reads in c4 and writes in c9
     - a released session is not granted until it is unmasked in c11; the release's refill gives way to a newer word
   * - enqueue and dequeue parks into one calendar word
     - enqueue reads in c7 and writes in c10; dequeue reads in c9 and writes in c11
     - the dequeue's copy takes the enqueue's write in the cycle of its read data
   * - background move-out and the parks
     - move-out reads in c14 and writes in c16
     - the same rule; the windows do not overlap in practice
   * - drain and the parks
     - none
     - a park lands at least one slot after real time and at most 254 after the drain, while the drain never passes real time; a park's word is written at most three cycles after its slot is chosen, and the drain loads the next slot no sooner than nine cycles after real time reaches it, so no park touches the slot loaded or the slot written back
   * - tail link and free-list push of one descriptor
     - c9 and c7
     - the tail link is suppressed when the tail is the granted head (see the first row)
   * - free-list pop and push
     - pop reads in c4 and updates the stack in c5; push computes its link in c6
     - the push always links to the stack after the pop
   * - entry insert and mask of one session
     - mask in c9, unmask in c1, inserts in c2, c6 and c9
     - an insert takes a park or release of its own session in the same cycle into its mask bit

Parked sessions and masked entries
----------------------------------

When the dequeue drives a session's AMBR bucket negative, the session is parked at its due slot together with the granted flow (at the later of the two due slots when the flow is short too), and every entry of the session is masked by a match on all entries.
A flow whose session is parked is inserted masked while the session holds less than its share of the class (see above), and otherwise waits.
At each grant every entry of the granted class that lies behind the new V is raised to it, masked or not, so a masked entry's finish time never leaves the window while its session waits.
When its session is released, the entry is unmasked and competes at once.
While a class has waiting flows, no free entry and fewer than two unmasked entries, the background moves one masked entry of that class to its session's due slot every other frame.
It takes the entry that has missed the fewest parks, whose flow was served most recently.
Each class remembers the last flow that it moved out with the parks that its entry had missed, and the flow gets them back when it is inserted again, so it does not come back ranked as if it had just been served.
A class with a free entry gives up no masked entry, since a flow that waits there is kept out by its own session's share, and moving out one of that session's entries would only trade one masked flow for another.
Nor does a class with two or more unmasked entries, because at least one of them can rotate when it is spent, and the waiting flows get their turns that way.
A move-out there mostly hands the entry to a flow of a parked session once more.
For example, at 32 entries a class may hold two unlimited flows and one masked entry for each of two parked sessions, with the other flow of each session waiting.
The parker of one session comes back from the calendar about a frame ahead of its session, finds no room and waits, and a move-out would then take that session's masked entry, whose flow is the one due to go next.
The moved-out flow lands one slot after its session's release, since its due slot is too close, so the parker takes its turn again and the session's two flows send about 14,000 and 24,000 bytes where 19,000 each are due.

Review cases
------------

Masked entries going stale are fixed by the raise in c4 of every grant, and an assertion checks that every valid entry lies within [V, V + 2**22] of its class outside c3 and c4.
The memory schedule was recounted above: the flow context has exactly ten accesses in the worst frame, the session context eight, the calendar eight; releases need no session read because the parked state is in registers, and a second release uses the pop's slots only in a frame without a pop, and an early pop uses the release's slots only in a frame without a release.
