Interface
=========

The shaper sits between the classifier and the egress header editor and sees every N3 downlink descriptor of the chip.
A descriptor that enters on ``desc_in`` leaves on ``desc_out`` exactly once: as a data descriptor when its session and
QoS flow are within their rates and its turn has come, or at once as a drop notice when it cannot be queued.
Configuration requests travel in-band on the same stream, and each gets exactly one reply on ``desc_out``.
The 512-bit pass-through bus crosses the block on its own clock with a fixed latency of two cycles.

This page gives everything that can be seen at the ports of ``shaper_top`` and of the hardened ``shaper_slice``.
Internal structure, memory schedules and the floorplan are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Used by
   * - ``sched_clk``
     - 1.15 GHz
     - 0.8695 ns
     - everything except the pass-through bus
   * - ``bus_clk``
     - 1.4 GHz
     - 0.7142 ns
     - the two pass-through bus stages

The clocks are asynchronous to each other and no signal crosses between them.
In scan shift mode both clocks run at 100 MHz with ``scan_en`` high.

``sched_rst_n`` is active low and asynchronous to ``sched_clk`` at the pin.
Both its edges are taken through a two-flop synchronizer, so every output of the block changes only on a rising edge of ``sched_clk``.
The reset must be held low for at least 16 cycles of ``sched_clk``, with ``sched_clk`` running.
That covers the synchronizer (2 cycles), the reset pipeline to the slices (3 cycles), the clock gates' latches (1 cycle) and the synchronous clear of every register, with margin.
There is no reset on ``bus_clk``; the bus keeps running and keeps its two-cycle latency through a reset of ``sched_rst_n``.

Reset assertion
   ``desc_in_ready`` and ``desc_out_valid`` are cleared at the third rising edge of ``sched_clk`` after ``sched_rst_n`` falls (two edges in the synchronizer, one in the port flop), and stay low until the reset has been released.
   A transfer on either port at that edge or before it is complete on the wire.
   Descriptors that had entered the block, including one taken at that edge, are discarded by the reset without drop notices, and so is all configuration (tables return to their reset values).
   The reset must therefore be asserted only together with the packet buffer's reset (see the integration notes).

Reset release
   After ``sched_rst_n`` rises, ``desc_in_ready`` rises between the 4th and the 10th rising edge of ``sched_clk``.
   Each slice then clears its memories in about 260 cycles, and descriptors for a slice wait in the top until it is ready.
   A descriptor offered in the first cycle after the reset ends is held by the classifier until ``desc_in_ready`` is high and is then accepted and handled normally.
   The top's own configuration registers answer as soon as the input is ready.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Budget outside the block
   * - ``desc_in_valid``
     - 1
     - in
     - north
     - ``sched_clk``
     - 390 ps
   * - ``desc_in_data``
     - 128
     - in
     - north
     - ``sched_clk``
     - 390 ps
   * - ``desc_in_ready``
     - 1
     - out
     - north
     - ``sched_clk``
     - 390 ps
   * - ``desc_out_valid``
     - 1
     - out
     - south
     - ``sched_clk``
     - 350 ps
   * - ``desc_out_data``
     - 128
     - out
     - south
     - ``sched_clk``
     - 350 ps
   * - ``desc_out_ready``
     - 1
     - in
     - south
     - ``sched_clk``
     - 350 ps
   * - ``bus_in_data``
     - 512
     - in
     - west
     - ``bus_clk``
     - input delay 357 ps
   * - ``bus_in_side``
     - 64
     - in
     - west
     - ``bus_clk``
     - input delay 357 ps
   * - ``bus_out_data``
     - 512
     - out
     - east
     - ``bus_clk``
     - output delay 320 ps
   * - ``bus_out_side``
     - 64
     - out
     - east
     - ``bus_clk``
     - output delay 320 ps
   * - ``sched_clk``
     - 1
     - in
     - north, centre
     -
     -
   * - ``sched_rst_n``
     - 1
     - in
     - north, centre
     - asynchronous
     -
   * - ``bus_clk``
     - 1
     - in
     - west
     -
     -
   * - ``scan_en``
     - 1
     - in
     - north, centre
     -
     - held low in functional mode
   * - ``scan_in``
     - 41
     - in
     - north, centre
     -
     -
   * - ``scan_out``
     - 41
     - out
     - north, centre
     -
     - low in functional mode

Port budgets count from the mean clock arrival at the block's registers.

Descriptor streams
   ``desc_in`` and ``desc_out`` follow the usual valid/ready rule.
   A transfer happens on a rising edge of ``sched_clk`` at which both valid and ready are high.
   Valid never waits for ready, and once valid is high the data must not change until the transfer.
   The block never lowers ``desc_out_valid`` without a transfer, and never changes ``desc_out_data`` while it waits.
   ``desc_in_ready`` may go low at any edge; the classifier must not assume that ready stays high.

Pass-through bus
   The bus passes through two register stages on ``bus_clk``, so a word on ``bus_in_data`` and ``bus_in_side`` during cycle n is on ``bus_out_data`` and ``bus_out_side`` during cycle n + 2, unchanged.
   There is no TREADY.
   Bit 0 of the side-band is TVALID; the block does not look at any bit.

Scan
   Chains 0 to 35 belong to the slices (chains ``6*s`` to ``6*s+5`` run through slice ``s``), chains 36 to 39 through the top's ``sched_clk`` flops, and chain 40 through the bus flops on ``bus_clk``.
   No chain is longer than 2,000 flops.
   In the RTL, ``scan_out`` is driven low; the chains are stitched in the layout.

Descriptor format
-----------------

Every descriptor is 128 bits.
Bits that no table below names are reserved: they must be zero on ``desc_in`` and are zero on ``desc_out``.

.. list-table:: Data descriptor and drop notice
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 127:126
     - kind
     - 0 data, 1 configuration (request in, reply out), 2 drop notice (out only), 3 reserved
   * - 125:108
     - buffer handle
     - opaque, carried unchanged
   * - 107:94
     - length
     - bytes, 1 to 16,383; 0 is treated as 16,384 by the shapers
   * - 93:82
     - session
     - bits 93:91 (session 11:9) pick the slice, 0 to 5. The flow's configured session, not bits 90:82, decides the AMBR bucket, and the field is carried unchanged
   * - 81:72
     - QoS flow
     - slice-local flow index, 0 to 1,023
   * - 71:66
     - DSCP
     - carried unchanged
   * - 65:63
     - class
     - out: the flow's configured class; class 7 is the highest priority at the merge
   * - 62:61
     - reflective-QoS state
     - carried unchanged; decides the RQI bit below
   * - 60:55
     - QFI
     - out only: the flow's configured QFI
   * - 54
     - RQI
     - out only, see below
   * - 53:52
     - drop reason
     - drop notices only: 0 invalid session, 1 reserved kind, 2 no free descriptor slot, 3 flow disabled

Stamping of a data descriptor on the way out:

* QFI is the flow's configured QFI.
  QFI and RQI come from the flow's configuration when the slice sends the descriptor, so a write of either also applies to descriptors that the flow already holds.
* The class field becomes the flow's configured class, which is the class the slice scheduled it in.
* DSCP, buffer handle, length, session, flow and the reflective-QoS state are carried unchanged.
* RQI follows the reflective-QoS state: state 0 gives 0, state 1 gives the flow's configured RQI bit, state 2 gives 1, state 3 gives 0.

A drop notice is the received descriptor with kind set to 2 and the reason in bits 53:52.
Every other bit is as it was received, including the QFI and RQI fields.

.. list-table:: Configuration request and reply
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 127:126
     - kind
     - 1
   * - 125:118
     - tag
     - opaque to the block
   * - 117:115
     - target
     - 0 to 5 a slice, 7 the top, 6 invalid
   * - 114:112
     - table
     - see the tables below
   * - 111
     - write
     - 1 write, 0 read
   * - 110:99
     - index
     - entry in the table
   * - 98:97
     - status
     - reply only: 0 done, 1 invalid target, 2 invalid table or index, 3 refused
   * - 63:0
     - data
     - write data in a request; in a reply, the entry's value after the request

Bits 96:64 are reserved in both.
A reply carries its request's tag, target, table, write bit and index unchanged.
At the merge a reply ranks as class 7 wherever it waits, since the top recognizes it by its kind.

Steering and drops
------------------

The top decodes each accepted descriptor in arrival order.

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Goes to
   * - data, session bits 11:9 in 0 to 5
     - that slice
   * - data, session bits 11:9 equal to 6 or 7
     - drop notice, reason 0
   * - kind 2 or 3
     - drop notice, reason 1
   * - configuration, target 0 to 5
     - that slice, in order with its data
   * - configuration, target 7
     - the top's own registers
   * - configuration, target 6
     - reply from the top with status 1 and data 0

A slice makes its own drop notices: reason 3 whenever the flow is disabled, whether or not a slot is free, and otherwise reason 2 when all 1,024 descriptor slots of the slice are in use.
A drop notice, like a reply, leaves the block on ``desc_out`` and is never lost.

Egress merge
------------

The merge chooses among seven heads: the six slices and the top's own queue of drop notices and replies.
Each slice is ranked by the highest class among the descriptors that the top holds from it and the highest class that the slice reports as eligible or buffered behind them.
The top's own queue ranks as class 7, and a reply held from a slice counts as class 7 in that slice's rank.
The highest rank wins, and heads of equal rank take turns (round robin).
One descriptor leaves per cycle while ``desc_out_ready`` is high.
Descriptors of one slice leave in the order that the slice sent them.

A low-class descriptor at the head of a slice therefore does not hold back a class 7 descriptor of the same slice behind it: the slice is ranked by the class 7 descriptor and its head goes first.

Order
-----

* Data descriptors of one QoS flow leave in arrival order.
* A configuration request to a slice takes effect in arrival order with that slice's descriptors: a descriptor that arrived before it is queued under the old configuration, one that arrived after it under the new.
* Replies from one target leave in request order. Replies from different targets, and replies against data, may leave in any order.
* Drop notices made by the top leave in arrival order among themselves.
* Nothing else about the order across flows, sessions or slices is fixed beyond the scheduling rules below.

Scheduling in a slice
---------------------

Each slice owns 512 sessions and 1,024 QoS flows, holds up to 1,024 queued descriptors, and can accept one descriptor or configuration request and send one descriptor every 10 cycles of ``sched_clk``.
Six slices give 600 descriptors per 1,000 cycles, 690 M descriptors/s.

A slice takes a descriptor or request only while its egress path has room for what that may send, a drop notice or a reply included.
That path holds seven descriptors (two in the slice's egress buffer, four in the top's arrival buffer for the slice, and the output register).
So while ``desc_out`` is stalled, a slice with descriptors to send takes at most seven more, and a slice whose flows all wait for their rates keeps queuing.
The descriptors behind a full path fill the slice's ingress buffer (four), its skid buffer in the top (two), the steering register and the input FIFO (four), and ``desc_in_ready`` then stays low.
Everything behind them in arrival order waits too, the top's own requests included.
With one busy slice and its egress path empty at the stall, the block takes at most 18 more descriptors before ``desc_in_ready`` stays low.

A flow is eligible when it is enabled or still holds descriptors, holds at least one descriptor, its MFBR bucket is not negative, and its session's AMBR bucket is not negative.
At each decision the slice first picks a class by deficit-weighted round robin and then, within that class, the eligible flow with the smallest virtual finish time.
The flow's head descriptor is sent, and its length is taken from the flow's MFBR bucket, the session's AMBR bucket and the class's deficit.

Token buckets
   Tokens are counted in sixteenths of a byte, and time in units of 256 ``sched_clk`` cycles (222.6 ns).
   A rate code of 8 bits gives exponent ``e`` = code bits 7:3 and mantissa ``m`` = code bits 2:0.
   Code 0 means no limit.
   Any other code adds ``((8 + m) * 2**e) / 8`` tokens per time unit, with the fraction of a token dropped at each refill.
   So code 0x01, the slowest, adds 1.125 tokens per unit (2.53 Mb/s), code 0x08 adds 2 tokens per unit (4.49 Mb/s), and code 0x88 (``e`` = 17) adds 131,072 tokens per unit (294 Gb/s).
   Each step of the mantissa adds one eighth, and each step of the exponent doubles the rate.
   Codes with ``e`` of 21 and above are above 400 Gb/s and behave as no limit.
   A packet may be sent whenever the bucket is not negative, so a bucket goes negative by at most one packet, and that debt is repaid before the flow or session is eligible again.
   Buckets are refilled every 32 cycles, an eighth of a unit.
   A flow or session that goes negative comes back at the first refill that leaves its bucket not negative: a session whose debt is repaid within four refills is released at that refill itself, and any other wait ends within two refills of it, plus 0.022% of the wait.
   The long-term rate is therefore exact, to within the dropped fractions.
   Over any interval ``t``, the bytes a flow sends are at most its burst plus its rate times ``t`` plus one packet.
   A flow's MFBR bucket holds at most 32,767 bytes.
   A session's AMBR bucket holds at most ``1024 * 2**b`` bytes for burst code ``b`` from 0 to 4, and 32,767 bytes for codes 5 and above, or three refills of its rate where that is more, up to 32,767 bytes.
   A smaller bucket would lose part of each refill to the refill grain and to a release up to two refills late, so code 0x90 (16,384 bytes a unit), for example, holds 6,144 bytes at burst codes 0 to 2.
   A bucket starts full when its flow or session is configured.

Virtual finish time
   Within a class, flows share the class's service in inverse proportion to their inverse weights (1 to 255).
   Two flows of one class that are both always eligible receive bytes in the ratio of their weights, where weight is one over the inverse weight.
   An inverse weight of 0 behaves as 1.
   A flow that goes idle keeps what it was owed, up to 2**22 units of virtual time, when it comes back.
   A slice holds an eighth of its eligible entries (2 of 16 to 12 of 96) for each class.
   Where a class has more backlogged flows than entries, they take turns: a flow yields its entry after a visit of 1,536 units of virtual time with two entries a class, and otherwise of 4,096 / (entries a class) units rounded down to a multiple of 64, at least 512, and what it took beyond its visit or missed is carried to its next one. The turns keep their order from round to round, to within a quarter of a round, and a flow that comes back from idle or from its wait in the calendar takes its turn at the end of the current round, so shares hold within a few packets over a few hundred grants.

Deficit-weighted round robin
   Each class has a quantum in bytes (table 2).
   A class keeps its turn while its deficit is positive; each descriptor sent takes its length from the deficit; a class that gets the turn adds its quantum.
   A class with no eligible flow loses its deficit.
   When every class is always eligible, each receives bytes in proportion to its quantum, within one largest packet per class per round.

Sessions
   A session whose AMBR bucket goes negative is parked in the calendar until its rate has repaid the debt.
   None of its flows are served while it is parked, and they return when it comes due.

Latency
   With the block otherwise empty and no rate limit, a data descriptor leaves ``desc_out`` within 80 cycles of ``sched_clk`` after it was accepted.
   A flow that is always backlogged and unlimited can be served in every frame of 10 cycles.

Configuration tables
--------------------

Each slice holds tables 0 to 3; the top holds tables 0 and 1 under target 7.
An index beyond a table's size, or a table that does not exist, gives status 2 with data 0 and changes nothing.
Every request is answered after it has taken effect.

.. list-table:: Slice table 0: QoS flow (index 0 to 1,023)
   :header-rows: 1

   * - Data bits
     - Field
     - Reset
   * - 7:0
     - inverse weight
     - 0
   * - 15:8
     - MFBR rate code
     - 0 (no limit)
   * - 21:16
     - QFI
     - 0
   * - 22
     - RQI
     - 0
   * - 25:23
     - class
     - 0
   * - 34:26
     - session (slice-local)
     - 0
   * - 35
     - enable
     - 0
   * - 36
     - backlogged (read only): 1 while the flow holds a descriptor that the slice has not yet sent
     - 0

A write sets bits 35:0; bit 36 and bits 63:37 are ignored, and read as 0 except bit 36.
A write that would change the class or the session of a flow that is backlogged is refused with status 3 and changes nothing.
A write refills the flow's MFBR bucket to full.
A parked flow or session stays parked, and a session reads as parked, until the calendar slot at which it was parked comes due, even after a write has refilled its bucket.
A disabled flow accepts no descriptors (they are dropped with reason 3), and the descriptors that it still holds are sent as usual.

.. list-table:: Slice table 1: session (index 0 to 511)
   :header-rows: 1

   * - Data bits
     - Field
     - Reset
   * - 7:0
     - AMBR rate code
     - 0 (no limit)
   * - 11:8
     - AMBR burst code
     - 0
   * - 12
     - parked (read only)
     - 0

A write sets bits 11:0 and refills the session's AMBR bucket to full, but does not release a parked session (see table 0).
Bits 63:12 are ignored and read as 0, except bit 12.

.. list-table:: Slice table 2: class (index 0 to 7)
   :header-rows: 1

   * - Data bits
     - Field
     - Reset
   * - 15:0
     - DWRR quantum, bytes; 0 behaves as 65,536
     - 2,048

Bits 63:16 are ignored and read as 0.

.. list-table:: Slice table 3: counters (read; a write clears the counter to 0)
   :header-rows: 1

   * - Index
     - Counts
   * - 0 to 7
     - data descriptors sent in class 0 to 7
   * - 8
     - descriptors queued (accepted into the descriptor memory)
   * - 9
     - drops for no free slot
   * - 10
     - drops for a disabled flow
   * - 11
     - descriptors queued whose class field differed from their flow's class (dropped ones are not counted)

Counters are 32 bits in data bits 31:0 and wrap.
A clear and a count in the same cycle leave the counter at 0.

.. list-table:: Top table 0: registers
   :header-rows: 1

   * - Index
     - Register
     - Reset
   * - 0
     - block identifier, read only (writes are refused with status 3)
     - ``0x0000_0000_5348_5052``
   * - 1
     - scratch, 64 bits, read and write
     - 0

.. list-table:: Top table 1: counters (read; a write clears the counter to 0)
   :header-rows: 1

   * - Index
     - Counts
   * - 0
     - descriptors accepted on ``desc_in`` before the reading request
   * - 1
     - descriptors sent on ``desc_out``
   * - 2
     - drops for an invalid session
   * - 3
     - drops for a reserved kind
   * - 4
     - configuration requests with an invalid target

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - enqueue to a flow that is granted in the same frame
     - the append counts first; the granted descriptor is the old head, the new one stays queued, and the flow stays backlogged
   * - enqueue to a flow with one descriptor that is granted in the same frame
     - as above: no descriptor is lost or sent twice, and order is kept
   * - configuration write against data of the same flow
     - in arrival order at the slice
   * - configuration read against traffic
     - returns the state after every request that arrived before it
   * - configuration write of rate or weight to a backlogged flow
     - takes effect from the next refill or finish time computed for that flow
   * - configuration write of class or session to a backlogged flow
     - refused, status 3
   * - two configuration requests to one entry
     - in arrival order
   * - background sweep against enqueue, dequeue or configuration of one context
     - the sweep leaves a context alone in a frame in which another pipeline writes it; the outcome is the same in either order
   * - two items parked into one calendar slot
     - both are kept; the order in which they come back is free
   * - session parked while one of its flows is enqueued
     - the flow waits for the session and is served after it comes due
   * - heads of equal rank at the merge
     - round robin
   * - counter clear and count in one cycle
     - the counter reads 0 afterwards
   * - no free descriptor slot
     - drop notice, reason 2
   * - the top's queue of notices and replies is full
     - ``desc_in_ready`` goes low until it has room

Slice ports
-----------

The slice is placed six times.
All its ports are on its spine-facing edge and are registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``sched_clk``
     - 1
     - in
     - scheduler clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, low, from the top's reset pipeline
   * - ``enq_valid``
     - 1
     - in
     - a descriptor or configuration request on ``enq_data``, sent only against a credit
   * - ``enq_data``
     - 128
     - in
     - shared by all six slices
   * - ``enq_ready``
     - 1
     - out
     - one-cycle credit return: one ingress slot freed
   * - ``deq_valid``
     - 1
     - out
     - a descriptor, drop notice or reply on ``deq_data``, sent only against a credit
   * - ``deq_data``
     - 128
     - out
     - as on ``desc_out``, with bits 50:48 holding the slice's rank hint
   * - ``deq_ready``
     - 1
     - in
     - one-cycle credit return from the top's arrival buffer
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``
     - 6
     - in
     - scan chain inputs
   * - ``scan_out``
     - 6
     - out
     - scan chain outputs, low in the RTL

The links are credit based, so neither side needs the other's ready in the same cycle.
The top starts with no enqueue credits; the slice returns four ``enq_ready`` pulses once its reset sweep is done, and one more for each ingress slot it frees.
The slice starts with four dequeue credits, one for each entry of the top's arrival buffer, and gets one back on ``deq_ready`` for each entry that the merge sends on.
The rank hint in ``deq_data`` bits 50:48 is the highest class among the descriptors in the slice's egress buffer behind this one and the classes in which the slice has an eligible flow; the top clears bits 50:48 of every descriptor from a slice before ``desc_out``. No slice table uses data bits 50:48, so a slice reply can carry the hint too.
