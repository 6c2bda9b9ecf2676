Verification
============

The top-level testbench ``shaper_tb`` drives ``shaper_top`` the way the classifier and the header editor do, and
checks everything that leaves the block against a reference model written from the interface specification.
It never looks inside the design, overrides no parameter and reads no file, so the same bench runs on the RTL and
on netlists, and the hardened slice is tested where it stands, six times over.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/shaper_model_pkg.sv``
     - The reference model ``shaper_model``: configuration tables, counters, steering and drop decisions,
       stamping, per-flow queues and the bounds on rates
   * - ``tb/shaper_stimulus_pkg.sv``
     - Descriptor and request builders, flow set-up, and the feeder that keeps chosen flows topped up
   * - ``tb/shaper_tb.sv``
     - Clocks, reset, the port monitor, the bus checker and the tests
   * - ``tb/files.f``
     - The bench's files, to be read after the RTL

The monitor samples the ports at the falling edge of ``sched_clk``, where every output has settled, and decides
which transfers happen at the next rising edge. Each transfer on ``desc_in`` is handed to the model, which decides
at once what must come out. Each transfer on ``desc_out`` is looked up by its buffer handle (data and drop notices)
or by its target and request order (replies). The bench gives every descriptor a handle that is unique among those
inside the block, so a lost, duplicated or corrupted descriptor is found at the port where it shows.

What the model predicts exactly, and what it bounds
----------------------------------------------------

The model predicts exactly what the specification fixes. That covers every field of every output, the drop
decisions and their reasons, the order of each flow's descriptors, the order of replies of one target, the order
of the top's own drop notices, the table contents, and the counters once the block is empty. The order across flows
and slices is free, so the model accepts any interleaving that keeps those orders, and the scheduling runs check
shares and rates within the bounds below.

A few outcomes depend on timing that the ports do not show. The model then accepts a range and is exact where the
test makes the state certain.

* A drop for no free slot needs 1,024 descriptors inside the slice. A descriptor that arrives when fewer than 1,024
  earlier ones of its slice are still to leave must be queued. When a test declares that the slice holds only
  descriptors that cannot leave, the model also requires the drop.
* The backlogged bit of a flow must read 0 when none of its descriptors is inside, and 1 when a test declares the
  flow held. A write that changes the class or session of a flow is refused exactly when the flow is backlogged,
  so tests make such writes only where this is certain.
* A counter read while traffic moves must lie between the count of what has surely happened and what may have.
  Counters read in an empty block must match exactly, apart from the two under Limits of the bench, and every run
  ends with such a read of all 77 counters.
  Each slice counter is then cleared and read again, and must read 0.
* QFI and RQI are stamped when the slice sends a descriptor (Descriptor format). A descriptor that arrived before
  a write of either may already have been sent, so it may leave with the old or the new value. One that arrives
  after the write must carry the new one.
* A session with limited traffic may be parked at any read, and stays parked after a write until its calendar
  slot comes due (Slice table 0), so its parked bit is checked only for sessions that carried no limited traffic.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Every descriptor that enters leaves exactly once, as data or as a drop notice, with every field as the model
       says; every request gets exactly one reply
     - Descriptor format, Steering and drops, Order
   * - ``desc_out_valid`` never falls without a transfer, and ``desc_out_data`` holds while it waits
     - Descriptor streams
   * - Outputs of the ``sched_clk`` domain change only at its rising edges, and the bus outputs only at rising edges
       of ``bus_clk``
     - Clocks and resets
   * - ``desc_in_ready`` and ``desc_out_valid`` are low from the third rising edge after ``sched_rst_n`` falls until
       release, and ``desc_in_ready`` rises between the 4th and the 10th edge after release
     - Reset assertion, Reset release
   * - No unknown value on a control output once reset has acted, nor in ``desc_out_data`` while it is valid
       (``scan_out`` is not judged, since a netlist shows the last flop of each chain there)
     - Top ports
   * - Each word on ``bus_in`` during cycle n is on ``bus_out`` during cycle n+2, random data every cycle
     - Pass-through bus
   * - In the runs with ``desc_out_ready`` always high, the bytes of every limited flow and session over any
       interval stay within its bucket, its rate and one packet
     - Token buckets

Runs
----

Each test is selected by ``+test=NAME`` and takes ``+seed=N`` (default 1). Tests joined by a plus sign run one
after the other in one simulation, each from its own reset, because the sign-off allows twelve runs of a bench. The
design descriptions therefore run ``appendgrant``, ``bus`` and ``merge`` together as
``+test=appendgrant+bus+merge``, and ``turns``, ``parkflows``, ``parknumbers`` and ``parkdebt`` as
``+test=turns+parkflows+parknumbers+parkdebt``. Every test has a
watchdog in cycles, and every run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Rule or finding
     - Cycles
   * - ``workload``
     - Six slices of 32 unlimited flows in 8 sessions and all 8 classes, mixed packet sizes, slices offered in turn.
       Measures data descriptors per 1,000 cycles over 16,000 cycles of steady state and prints
       ``FIGURE egress_per_kcycle`` and ``FIGURE dequeue_per_kcycle`` (slowest slice), and the window as
       ``FIGURE steady_start_ns`` and ``steady_end_ns`` for power. Fails below 100 per slice.
     - Scheduling in a slice (one every 10 cycles, 600 per 1,000 cycles)
     - 27,500
   * - ``config``
     - Reset values of every table; latency of single descriptors into an empty block; random writes and
       read-back of every table; invalid target, table and index (and that an index beyond the table does not alias
       onto a valid entry); refused writes (block identifier, class and session of a backlogged flow); disables and
       QFI writes between descriptors of one flow, in order; counter clears; all under random ``desc_out_ready``.
       Then session writes every 60 cycles while the session (index 256 and above) is granted in every frame,
       which must keep refilling its bucket (at least 47 packets of 64 bytes where one bucket gives 17) and then
       hold the parked session to its rate (at most 2 packets in the next 600 cycles), and an
       idle flow in debt at each mantissa of the rate code, whose next descriptor must leave once the debt is
       repaid (within the debt of 9,000 bytes over the rate, plus 3 time units and 100 cycles). Then parked
       sessions in both session banks: a new flow of a parked session waits for the session, a flow moved out of
       a full class while its session is parked comes back with the session after each debt of one unit, and a
       flow of inverse weight 255 back from the calendar waits for 1,500 x 255 bytes of a weight-1 flow. Last,
       session 393 parks for 30 units while sessions 390 to 397 around it park and come due every few units,
       and neither its queued packets nor four flows of it that become backlogged meanwhile may leave in the
       next 16 units.
     - Configuration tables, Where requests meet, Latency, Token buckets, Sessions, Virtual finish time
     - 45,000
   * - ``drops``
     - Invalid sessions, reserved kinds, disabled flows, under random ready; the top's queue of notices filled with
       the egress held; 1,024 descriptors held in slice 1 by a flow at the slowest rate, then 24 more dropped for no
       slot, with reads while the slice is full; a reset empties it
     - Steering and drops, Where requests meet (no free slot, full queue)
     - 16,000
   * - ``reset``
     - Resets of the minimum 16 cycles falling at random points: in mid-traffic, in each cycle from 4 before to 4
       after a transfer on ``desc_in`` and on ``desc_out``, released in each of 13 cycles before a descriptor is
       offered, and again while the slices clear their memories. An access follows in the first cycle after
       release. The bus is checked throughout. A last reset leaves session 96 (code 6C, 96 bytes a slot) of every
       slice 1,000 bytes in debt after its first packet, and its next 64-byte packet must leave within 14 slots,
       where the debt is repaid in 11, so that a slot time base that starts ahead of the calendar's drain shows.
     - Clocks and resets; Token buckets; design review R6 and R7
     - 12,700
   * - ``dwrr``
     - Always-backlogged classes with quanta from 256 to 65,536 (0) and packets from 1 to 16,384 (0) bytes; shares
       compared by quantum; a lone class with packets longer than its quantum must keep every frame, and every
       slice must send one descriptor per frame. Then an unlimited flow with a backlog of 256-byte descriptors in
       one class with flows of sessions that park at their first or second grant (1,024-byte buckets, 600-byte
       packets): in slice 0, four sessions for each entry of the class and eight more at code 50, in slice 1, 56
       sessions at code 58. The slice must grant in each of the 300 frames from the unlimited flow's first
       departure. Last, in slices 2 to 5, an unlimited flow whose every grant ends its visit shares class 0 with a
       flow of a limited session, which a 6,000-byte packet of that session's class 6 flow masks three times while
       a new flow of class 0 waits. Handing the class to the masked entry would empty it, so the slice must again
       grant in every frame from the unlimited flow's first departure.
     - Deficit-weighted round robin; Latency (every frame); Scheduling in a slice; Slice micro-architecture
       (Frame schedules, rotation)
     - 44,500
   * - ``wfq``
     - Pairs of always-backlogged flows in one class with inverse weights 1/4, 0/1, 255/16, 7/100, and a pair in one
       session, and a pair with inverse weights 1/8 beside three flows of another class, which take turns through
       the waiting stacks; a light flow (inverse weight 4) that idles while a heavy one (255) moves the class's
       virtual time past 2**24 twice. Classes with more backlogged flows than entries, each flow held to its
       weighted share of the class's grants: three flows more than the entries with inverse weights 1, 2 and 3 in
       turn (slice 2), and twice the entries and four more of equal weight (slice 4). Then, in every slice, two
       flows more than the entries of class 3, with packets of 1,024 and 1,000 bytes in turn, each of which
       must get an equal share of the class's bytes. Slice 3 holds a second such class (class 5) beside class 1,
       which has one flow more than its entries at inverse weights 1, 2 and 3 in turn (512-byte packets) and is
       held to the weighted shares of its grants, so that three classes swap their waiting stacks at once, each
       at its own pace. Last, in every slice, a class 4 flow comes back from the calendar with no balance, its
       rate written to no limit while it waited, and flows of inverse weight 8 fill the class's other entries
       behind it while one more waits. It must send exactly one visit of Q before the waiting flow's first packet
       (32 packets of Q / 32 bytes at inverse weight 1, 128 of Q / 128 bytes from 8 entries a class).
     - Virtual finish time; design review R3; Slice micro-architecture (Frame schedules, visits)
     - 44,500
   * - ``mfbr``
     - MFBR accuracy at a slow (code 50) and a fast (code 90) rate, the mantissa step (7B against 7C), a rate change
       while backlogged, the full first bucket (exactly 33 packets of 1,000 bytes at codes 08 and 01), codes A8 and
       FF as no limit, fractional codes under the bound; after a reset, a flow at code 88 left 16,382 bytes in
       debt and idle for 264 slots, whose refill saturates (its low 21 bits alone would give 8 slots) and must
       send its next two packets at once; in every slice, flows at codes 08 and 09 whose debts take exactly 520
       and 519.1 slots, with their next packets sent 22 to 27 slots later, one offset a slice, where the first
       may leave no later than 60 cycles after the second in any slice and no later than it over the six slices
       together; in every slice, a session at code 4F whose refill 620 slots after its release is wide enough to set
       bit 13 of the refill's product, and which must then send two packets of 1,024 bytes at once and the third
       within 145 slots (its debt of 1,024 bytes takes 137); and two classes of 9,000-byte packets with quantum
       256 beside an on-and-off class 0 flow, each of which must get at least 40% of its bytes
     - Token buckets, Deficit-weighted round robin; design review R4 (rates)
     - 75,000
   * - ``ambr``
     - AMBR accuracy of two sessions beside unlimited ones; 48 flows of one session over its AMBR in class 1 while
       another session waits; class 7 arrivals beside the saturated class; a flow masked by its session while the
       class's virtual time wraps, which must resume when the session comes due and not before; a burst after an
       idle gap of over 20,000 cycles and again after 70,000 more (beyond one turn of the calendar, so every slot
       has been drained and written back once); a packet for a flow idle 1,070 units while 1,090 units in debt must
       wait for the rest of its debt (the background sweep's refill). Packets that wait for the debt of their bucket
       must leave soon after it is repaid: flows at codes 4B, 4D, 4E and 4F with waits of 68 to 372 units, queued behind
       the packets that made the debt or sent after 20 or 30 idle units, and sessions with 1,024-byte buckets at
       codes 4E and 4F (274 and 68 units). Three sessions with buckets of 32,767 bytes are left 16,382 or 15,480
       bytes in debt by three packets, with waits that the calendar folds onto an offset of four slots or less:
       4,096 slots at code 48 with a fourth packet queued, 256 at code 68 with a packet of another flow and class
       sent 15 units after the third, and 258 at code 67. A session's next packet, of any of its flows, must not
       leave before its rate has repaid the debt. During the second idle gap, the bytes of 100 units through small
       buckets: sessions of 1,024 bytes at codes 70 and 78 with 1,500-byte packets, and a flow at code 97 with
       16,383-byte packets. Last, the bucket waits are repeated across 2,048 units after reset (where the count of
       units carries into bit 11) for a flow and a session at code 57 in every slice, with waits of 20 to 42 units
       that begin 8 units before that point and must end within the same bound.
     - Token buckets, Sessions, Scheduling in a slice, Where requests meet (background sweep); design review R2,
       R3, R4
     - 535,000
   * - ``samebank``
     - Every busy flow of each slice in one flow-context bank (flow bits 9:8), 100 flows a slice with rate-limited
       flows and a limited session parking and releasing, writes of rate and weight to backlogged flows; each slice
       must send and accept one per 10 cycles
     - Scheduling in a slice; design review R1 and R11
     - 29,500
   * - ``appendgrant``
     - A flow with one descriptor gets a second one 0 to 95 cycles later, in every cycle around the first one's
       grant, in all six slices at once, then random trains; no loss, no duplicate, order kept, prompt departure
     - Where requests meet (enqueue against a grant); design review R5
     - 6,000
   * - ``merge``
     - All sources busy under random ready; then one transfer every 35 cycles with class 5 busy in slices 1 to 3
       and, in slice 0, a class 0 descriptor followed by a class 7 one; replies and drop notices of the top. Then
       ``desc_out_ready`` is held low until the top holds four descriptors of each slice (class 2 in slices 2, 3
       and 5, class 0 in slices 0 and 4, class 4 in slice 1, whose flow keeps sending), and slices 2, 3 and 5
       must take turns after the release, beside slice 1 and again beside replies of the top. Four to eight
       drop notices and replies of the top are taken in while ``desc_out_ready`` is low, and must leave in
       consecutive cycles. Last, the same turns for class 1 heads of slices 0, 2, 3 and 5, released with
       ``desc_out_ready`` high in every fourth cycle, so that each choice waits at the output.
     - Egress merge: a low-class head does not hold back a class 7 descriptor behind it; round robin among equal
       ranks; one descriptor per cycle
     - 23,500
   * - ``bus``
     - Random words with every mix of TVALID through four resets of ``sched_rst_n``
     - Pass-through bus; Clocks and resets
     - 3,500
   * - ``sharing``
     - First ``wfq`` again, with the session writes of its kilobyte turns sent ahead of all their flows and a
       further check that no flow of a full class misses more than 8 N grants of its class in a row. Then class 2 of
       every slice is filled while its session is parked for about 60 units, with one case a slice: four flows of
       1,500 bytes at inverse weights 1 to 4, three of 9,000 bytes at 1, 2 and 1, one flow more than the entries
       with 512 bytes at inverse weight 4, one more with 1,500 bytes at 1, 2 and 2 in turn, two more with 16,384 and
       16,383 bytes in turn, and forty flows of 512 bytes. Each flow is held to its weighted share of the class's
       grants up to the grant that empties the first of them. A second pass takes 24 flows of 1,500 bytes at inverse
       weights 1 to 4 in turn, the three flows of 9,000 bytes again over the class's first 450 grants, three flows
       more than the entries with 512 and 1,500 bytes in turn at equal weights, two more at inverse weights 0 and 1
       in turn, two more with 64 to 1,500 bytes at inverse weights 1 and 2 in turn, and 48 flows of 512 bytes at
       inverse weights 1, 2 and 3 in turn. Where the lengths differ, the shares are of the class's bytes. Next, in
       every slice, an unlimited flow with 700 queued descriptors of 64 to 1,463 bytes shares its class with three
       flows (inverse weights 2, 2 and 8) of a session at code 7E with a bucket of 32,767 bytes, and the slice must
       grant in every frame until the flow has sent them all. Then a session at code 62 with a bucket of 1,024
       bytes, in both session banks, has two flows with 1,000-byte packets, which two unlimited flows with
       1,500-byte packets join in their class 10 units later. Over the next 60 units the session must get its rate
       and each of its flows half of it. A session alone in its slice is held to its rate over 100 units at codes
       88, 84, 82, 81, 60 and 7C with burst code 0, 8A and 89 with burst code 1, and 94, 9C, A2 and A7 with burst
       codes 2, 3, 4 and 15. A third round takes codes whose three refills exceed the burst code's bucket: 90 with
       burst code 0 and packets of 1,500 and 9,000 bytes, 98 with 1 and 3,000 bytes, A0 with 2 and 9,000 bytes, and
       80 and A0 with 0 and 16,383 bytes. Last, the session beside the full class has three flows, and each must get
       a third of its bytes, once with the unlimited flows' packets at 1,500 bytes and once at 1,500 - 100 s bytes
       in slice s, so that the session's returns meet the waiting stacks in six phases.
     - Virtual finish time, Latency, Sessions, Token buckets, Scheduling in a slice
     - 267,000
   * - ``turns``
     - In every slice, one 16,383 - 100 s byte packet of flow 1001 in slice s parks session 1 (code 62, burst
       code 0) for about 48 units, which moves the session's return by 8 frames from slice to slice. While it is
       parked, its unlimited flows 300 onwards are written to class 0 at inverse weights 1, 2 and 3 in turn, and
       512-byte descriptors are queued in passes, one for each flow in flow order. The class holds 48 flows and
       16 passes at 16 entries, 72 and 11 at 64, 88 and 9 at 96 (48 + 4 (C - 2) flows for C entries a class, and
       as many passes as fit in 792 descriptors). The session is then written to no limit. From its first grant
       after the return up to the grant that would empty the first flow, every flow is held to its weighted share
       of the class's grants, and the run prints each flow's grants, its share and the bound.
     - Virtual finish time (turns at a class's entries)
     - 22,000
   * - ``parkflows``
     - In every slice, session A at code 62 with burst code 0 has flows of inverse weight 1 in one class (3, 4 or
       5 by pairs of slices, A in the first session bank in even slices and the second in odd ones), kept
       supplied with 1,000-byte packets, at least six queued. After 10 units two unlimited flows of session 48
       join the class with 1,500-byte packets, and 10 units later the bytes of 120 units are counted. Three
       phases: two such sessions with two flows each, then A with four flows and with five. Each session must
       send its rate, and each of its flows an equal part of the session's bytes.
     - Sessions (a parked session's flows return when it comes due), Virtual finish time
     - 112,000
   * - ``parknumbers``
     - The three cases of ``parkflows`` with other flow numbers, each from its own reset: one session with four
       flows (100 to 103), one with five (100 to 104), and two sessions with flows 100 and 101 and 110 and 111,
       with session 48's unlimited flows at 200 and 201. Which flow parks the session and which flow a pop reaches
       at its release follow the flow numbers, so these cases meet the held turns and the move-out in other orders.
       The same checks as ``parkflows``.
     - Sessions, Virtual finish time
     - 112,000
   * - ``parkdebt``
     - In every slice, session 1 fills class 2 with C + 2 flows of 512 bytes (C entries a class) while a
       16,383-byte packet holds it parked, and the last flow has a 9,000-byte packet at its head. Soon after that
       packet leaves, the session is parked again for about 6 units. From its return up to the grant that would
       empty the first flow, every flow must get an equal part of the class's grants within four packets, where
       the flow of the long packet may still owe any part of its overrun beyond a visit.
     - Virtual finish time (what a flow took beyond its visit or missed is carried), Sessions
     - 9,000

With ``+long`` the ``ambr`` run adds an idle gap of 16.9 million cycles, beyond the wrap of the 15-bit flow
timestamps (slots of 32 cycles, 1.05 million cycles). This takes most of an hour and is outside the twelve.

Tolerances
----------

The specification fixes the scheduling rules but not the cycle of each decision, so the runs compare shares and
rates with bounds derived from those rules. L is the largest packet of the flows compared, R a rate in bytes per
time unit of 256 cycles.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Allowed
     - Reason
   * - Bytes of a limited flow or session over a window of T units
     - R T plus or minus (L + 4 R)
     - The bucket is between -L and the refill of its release delay (at most 2 units) at each end, and time is
       counted in whole units at both ends
   * - Bytes over any interval t, checked on every departure
     - Bucket + R (t + 2 units + 64 cycles), a packet leaving only while that is not negative
     - The specification's bound, with unit counting and the egress path's jitter
   * - Class shares, as rounds S/Q of two always-backlogged classes
     - 4 + 3 (L_i/Q_i + L_j/Q_j) rounds apart
     - A partial turn at each end of the window, the carried deficit, and one round of order
   * - Bytes times inverse weight of two always-backlogged flows in one class
     - 2 (L_a w_a + L_b w_b) apart
     - The fairness bound of self-clocked fair queueing, doubled
   * - Wait of a flow coming back after an idle gap
     - 80 + 10 x 18 + 40 cycles
     - At most 2**22 of owed virtual time, which is 16 grants of the heavy flow
   * - Class 5 descriptors leaving between a class 7 arrival (plus 150 cycles) and its departure
     - 2
     - The slice ranks 7 as soon as the descriptor is eligible
   * - Difference in turns between slices of equal rank
     - 2 + the departures of higher rank in the window
     - Each out-of-turn departure may move the rotation by one
   * - Descriptors per 1,000 cycles of a backlogged slice
     - At least 99.5 (``workload``) or 99 (other runs)
     - One every 10 cycles, less the ends of the window
   * - Departure of a packet that waits for a debt D of its flow's or session's bucket (``ambr``)
     - No earlier than D / R less one unit after the write that filled the bucket, and no later than D / R plus
       1.5 units and 100 cycles after the first departure
     - The rate is given per unit, so the bucket stops being negative within one unit of D / R after the first
       grant. Half a unit and 100 cycles are left for the release, the grant and the egress path.
   * - Departure of a session's next packet, of any of its flows, after a debt D of its bucket (``ambr``)
     - No earlier than D / R less 32 cycles after the first packet of the debt
     - The bucket is full at that packet's grant, and the refill that repays the debt counts from the start of
       the grant's slot, at most one refill (32 cycles) before it
   * - Bytes of one backlogged flow or session through a bucket of B bytes over T units (100 in ``ambr`` and
       ``sharing``, 60 for the session beside a full class in ``sharing``, 120 in ``parkflows``)
     - T R plus or minus (B + L + R / 4)
     - The bucket lies between -L and B at both ends of the window, and the refill and the release come in
       slots, two of which (a quarter of a unit) may fall on either side of the window
   * - Grants of each of N backlogged flows of one class against its share, G w / W of the class's G grants
       (weight w, the weights' sum W, equal packets), or its bytes against the same share of the class's bytes
       where the lengths differ (``sharing``)
     - 2 (1 + N w / W) packets, 4 for equal weights, counted in the class's longest packet where the lengths
       differ
     - The fairness bound of self-clocked fair queueing taken against every other flow of the class, doubled as
       for pairs. It also holds for the turns at a class's entries, where a visit is one quantum of virtual time,
       three packets of 512 bytes at inverse weight 1 and 16 entries, and at most two visits come in a row.
   * - Grants of its class in a row without one of N backlogged flows of equal weight (``sharing``)
     - At most 8 N
     - Such a flow falls G / N packets behind its share, and four packets are allowed at each end of the stretch
   * - Bytes of each of the two or three flows of equal weight of a session over 60 units (``sharing``), and of
       its two, four or five flows over 120 units (``parkflows``)
     - An equal part of the session's bytes, plus or minus 2 packets
     - The session's flows take turns at its returns, one packet each, so each stays within a packet of an equal
       part, and a turn may fall on either side of the window
   * - Grants of each flow of a class with far more flows than entries, from a parked session's return
       (``turns``), against G w / W of the class's G grants
     - 1.5 visits or 1 packet, whichever is more, where a visit is Q / (512 w) packets of 512 bytes at inverse
       weight w. That is 4.5, 2.25 and 1.5 packets at inverse weights 1, 2 and 3 with 16 entries (Q = 1,536),
       and 1.5, 1 and 1 from 64 entries on (Q = 512)
     - The stacks give every waiting flow one visit a round, so a window that ends inside a round finds each flow
       up to about a visit ahead of its share or behind it, and the visit's overrun carried to the next adds half
       a visit. A packet is the least that a count can stray by
   * - Grants of a slice in N frames while an unlimited flow holds descriptors (``dwrr``, N is 300 beside
       parking sessions and about 275 beside a masked entry; ``sharing``, about 900 beside a limited session)
     - At least N - 1
     - One every frame, less the ends of the window
   * - Departures of three or four slices of equal rank, each with a head at the merge (``merge``)
     - Counts differ by at most 1
     - Round robin among heads that are always present
   * - Bytes of each of N backlogged flows of equal weight in a class with more flows than entries, packets of
       1,024 and 1,000 bytes (``wfq``)
     - The class's bytes over N, plus or minus 2 N x 1,024
     - The bound for equal packets above, in bytes
   * - Last of 24 packets of 64 bytes of a session at 64 bytes a unit with a bucket of 1,024 bytes, from the
       arrival of the first (``config``)
     - 8 (256 + 32) + 1,000 cycles
     - Eight debts of one unit, each repaid at the next refill, after which the flows return within 32 cycles.
       1,000 cycles cover the first 16 packets, the turns in a full class and the egress path.
   * - Packets of a session parked for 30 units, in the next 16 units (``config``)
     - None
     - A parked session's flows are not served
   * - Departures of the top's notices and replies held at the release of ``desc_out_ready`` (``merge``)
     - One every cycle
     - One descriptor per cycle while ``desc_out_ready`` is high

Shares are counted in departure order within one slice, which is the slice's grant order, so the egress path adds
no error. Tests that rely on always-backlogged flows fail as inconclusive when a flow had fewer than 20 descriptors
inside during the window, because up to 18 of a slice's descriptors can sit in the buffers in front of and
behind its queues (Scheduling in a slice).

Filling the slices
------------------

A slice takes descriptors and sends them at the same rate, one per frame, so backlog does not build up by itself.
Holding ``desc_out_ready`` low does not help either, because the slices stop taking descriptors once their egress
is full. Runs that need backlogged flows therefore hold each unlimited session of the fed flows to a low AMBR rate
while the feeder runs, set so that about two packets a unit get through and the longest packet is repaid within
about six units. The sessions are then set back to no limit, and the window starts once they are due. Each slice
takes one descriptor a frame, so ``wfq`` fills for 12 cycles per descriptor of its fullest slice, and at least
3,000 cycles.

Where the window must start at a known point, as for the unlimited flow beside parking sessions in ``dwrr``, one
packet of 16,383 bytes of another flow parks the flow's session for 20 units instead. The flow's descriptors are
queued meanwhile, the session is written to no limit before it comes due, and the window starts at the flow's
first departure. In ``dwrr`` the flow holds 350 descriptors in each of slices 0 and 1 at that point. That is more
than the window's 300 frames can take, so the flow stays backlogged to the end of the window whatever share the
parking sessions get, and the order in which the waiting flows take their turns does not matter. ``sharing`` fills
whole classes this way, up to 900 descriptors a slice, and parks the session for about 60 units.

Assumptions
-----------

Where the specification leaves room, the bench assumes the following.

* Bits 53:52 of a data descriptor are zero on ``desc_in`` and on ``desc_out``.
* The weight rule for two always-eligible flows of one class holds for flows of one session too.
* The top's arrival buffer holds four descriptors of each slice (the slice starts with four dequeue credits), so
  with ``desc_out_ready`` held low each slice has a head at the merge until its fourth departure.

Limits of the bench
-------------------

* Verilator starts the design from zeros unless it is built with ``--x-initial unique`` and run with
  ``+verilator+rand+reset+2`` (or ``+1`` for all ones). The monitor judges nothing, and hands no transfer to the
  model, until reset has reached the port flops at the third rising edge, so the runs pass from any start state.
  The unknown-value checks only bite in a four-state simulator.
* A few RTL assertions are enabled by a register that is itself random before reset, so an RTL run from a random
  start needs ``+verilator+noassert``. Netlists carry no assertions.
* The deficit a class keeps while it has no eligible flow, and the order in which a session's flows return when
  it comes due, are not visible at the ports, so decisions of the round robin are not checked one by one.
* A refill by the background sweep (once every 1,024 time units) cannot be told from the refill at the next grant,
  apart from dropped fractions of a token.
* Whether a flow past its visit keeps its entry while the other entries of its class are masked shows at the
  ports only where handing it on empties the class, which ``dwrr`` sets up with two entries a class. Whether a
  class that becomes eligible just before a choice takes the empty rounds of the others is not visible at the
  ports, since either way keeps shares and frames within the bounds above.
* The wrap of the 15-bit flow timestamps needs ``+long``, which is too slow for the regular runs.
* The regular runs use the built size of 16 eligible entries. ``make bench-range`` runs every test at 24, 32, 40,
  64 and 96 entries (run record *Testbench at 64 and 96 eligible entries*). ``wfq``, ``samebank``, the parking sessions
  of slice 0 in ``dwrr``, six of the weighted classes of ``sharing`` and the classes of ``turns`` and
  ``parkdebt`` are sized from the set size, while ``workload`` and the class shares of ``dwrr`` fill no class beyond its entries above 16. The
  classes of four flows of 1,500 bytes and of three flows of 9,000 bytes in ``sharing`` have more flows than
  entries only at 16 entries.
* A counter clear and a count in the same cycle cannot be placed from the ports. The bench only checks that
  cleared counters read back as the model expects.
* The calendar's lag (R11) is not measured directly, only through the rates of parked flows and the throughput of
  the slice beside them.
* Priority at the merge is checked over windows, not decision by decision.
* The unlimited flows that join the limited session's class in ``sharing`` are kept supplied but not held
  backlogged, since the slice takes their descriptors no faster than it sends them. A frame in which one of them
  is empty lets the session's flows in, so the test only bites while they hold the class.
* The session rates of ``sharing`` count B at the burst code's size. In their third round the session's bucket
  holds three refills of its rate, which is more, so a window that starts just after a release two refills late
  could hold up to two refills beyond the bound. A session alone in its slice is released with little lag, and
  the measured bytes stay within a sixth of the tolerance.
* Two counters are checked more loosely than Top table 1 and Slice table 3 give them, even in an empty block.
  The count of accepted descriptors may include the reading request and later transfers up to its reply, and the
  class mismatch count may include dropped descriptors.

Seeds
-----

Every run passes at 16 entries in the project's simulator with the bench's seed, and with seeds 2 and 3 at the slice level. With the
bench's seed every run passes at 24, 32, 40, 64 and 96 entries at both levels, except ``turns`` at 24, 40 and 64
entries (below).

Runs that fail
--------------

``turns`` fails at 24, 40 and 64 entries at both levels and stays in as a listed miss (``signoff/pending``, row
``bench-range-turns``); the sign-off's bench runs at 16 entries, where it passes, and it passes at 32 and 96
entries too. With the bench's seed one flow of the six slices is outside the bound at 24 entries (inverse weight
3, 6 grants where 4.7 +- 1.3 are due), three at 40 and two at 64 (inverse weight 2, 6 grants where 4.9 and
5.0 +- 1.0 are due). The flows that miss were credited by jumps in the first rounds after their session's
release, when every flow of inverse weight 2 and 3 owes a quantum at once (run record *Turns from 24 entries*).
``parkflows``, ``parknumbers`` and ``parkdebt`` pass at every size.

Simulator notes
---------------

In Verilator 5.046, ``push_back`` inside a function onto an element of a fixed array of queues, indexed by a
variable, can keep only one entry. The model and the stimulus therefore use associative arrays of queues, or fixed
arrays with counts. Stimulus helpers are class methods, because Verilator inlines module tasks at every call and
the test tasks then compile for over twenty minutes.
