Plan
====

The shaper releases every N3 downlink descriptor of the chip when its session and QoS flow are within their rates and its turn has come.
It carries 400 Gb/s, which at the smallest frames is 690 M descriptors/s.
The top steers descriptors by session to six identical slices, and merges their output by DSCP class priority.
Each slice owns 512 sessions and 1,024 QoS flows and makes one enqueue and one dequeue every 10 cycles of the 1.15 GHz scheduler clock, so six slices give exactly the 690 M/s that line rate needs.
The port-level behaviour is specified in the interface document; this page explains how the block is built and derives its main sizes.

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``shaper_top``
     - input stage, steering with one skid buffer per slice, the shared ``enq_data`` bus, configuration decoder with the top's registers and counters, the queue of drop notices and replies, the egress merge with one arrival buffer per slice, the output stage, the reset synchronizer and reset pipeline, and the two 576-bit pass-through bus stages on ``bus_clk``
   * - ``shaper_slice`` (six copies)
     - ingress, enqueue pipeline, eligible set, DWRR, dequeue loop, calendar, waiting stacks, background sweep, descriptor queues with free list, egress, and eleven SRAMs

A descriptor takes this path: input stage, steering decode, the slice's skid buffer in the top, the shared ``enq_data`` bus (against a credit), the slice's ingress, the enqueue pipeline (which appends it to its flow's queue in the descriptor memory), the eligible set when its flow wins, the dequeue loop (which reads it back and stamps it), the slice's egress buffer, the link back to the top (against a credit), the arrival buffer, the merge and the output stage.

Clocking
--------

``sched_clk`` (0.8695 ns) enters at the north edge centre and runs along the spine to the six slice clock pins and the top's flops.
The tree builder balances each slice's clock pin by the latest insertion that the slice's view gives, which leaves the slices' registers ahead of the top's.
Buffers at each slice's clock pin then bring the slice registers' mean arrival, which the views stage writes beside each view, to the top registers' mean, after the tree and again on extracted wires (run record *Flat hold at the ports*).
Inside a slice the SRAM clock pins are tapped about 90 ps ahead of the flops' mean arrival, which buys hold margin at the SRAM inputs and time for the read data, and costs only the registered address and data paths into the SRAMs, which have some 700 ps to spare (run record *Slice timing closure of release 1.5*).
``bus_clk`` (0.7142 ns) enters at the west edge and runs along the spine to the two bus register columns only.
The clocks are asynchronous, and no signal crosses between them.

Every context and eligible-set register bank, the DWRR and calendar registers and the configuration registers have a clock gate.
At the top, every FIFO and arrival entry and every wide data register loads through a gate of its own, which the reset leaves shut, so that these registers need no hold multiplexer.
The gates are held open while the reset is asserted, so that gated banks see their synchronous clear, and in scan shift.

Timing budget at the slow corner (SS, 0.63 V, 100 C):

.. list-table::
   :header-rows: 1

   * - Item
     - ``sched_clk``
     - ``bus_clk``
   * - period
     - 869.5 ps
     - 714.2 ps
   * - setup uncertainty
     - 25 ps
     - 20 ps
   * - OCV, 5% of a path's cell and wire delay
     - about 35 ps
     - about 30 ps
   * - flop clock-to-output and setup
     - about 80 ps
     - about 80 ps
   * - left for logic and wire
     - about 730 ps
     - about 585 ps

A pipeline stage therefore holds about 20 to 24 gate levels: a 24-bit compare with a 2:1 select, or a radix-4 minimum, but never a 64-way search.

Reset
-----

``sched_rst_n`` is taken through a two-flop synchronizer on both edges, so every output changes only on a rising edge of ``sched_clk``.
The edge that sees the synchronized reset clears ``desc_in_ready`` and ``desc_out_valid``; the rest of the top is reset one cycle later, and three pipeline registers carry the reset to the slices.
All flops except the two synchronizer stages are scan flops with synchronous reset, because the kit's scan flops have no reset pin.
After release each slice clears its memories (free list, idle flows and sessions, empty calendar) in about 260 cycles with its enqueue credits withheld.

The minimum reset length of 16 cycles counts 2 synchronizer cycles, 3 cycles of the reset pipeline, 1 cycle for the clock gates' latches, and the clearing edge, with 9 cycles of margin.

Memories
--------

Each slice has eleven single-port SRAMs, each with a fixed 10-cycle schedule and one named slot per access.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Word
     - Contents
   * - flow context
     - 4 x 256x128
     - 128
     - queue pointers, finish lag, MFBR bucket, weight, QFI, RQI, class, session, list link
   * - descriptor queue
     - 4 x 256x64
     - 64
     - buffer handle, length, DSCP, reflective-QoS state, next pointer, next length
   * - session context
     - 2 x 256x64
     - 64
     - AMBR bucket, rate, burst, last refill, parked, due slot, list link
   * - calendar
     - 1 x 256x32
     - 32
     - flow list head, session list head, two non-empty flags

Flow context bank is flow index bits 9:8, and session context bank is session bit 8.
The slice's micro-architecture, with the frame tables, word layouts and forwarding rules, follows.

.. include:: plan_slice.rst

Sizes and units
---------------

Rates
   Token buckets count sixteenths of a byte, and rates are given per time unit of 256 cycles (222.6 ns).
   A rate code adds ``(8 + m) * 2**e / 8`` tokens per unit, which spans 2.53 Mb/s (code 0x01) to beyond 400 Gb/s in steps of one eighth of an octave.
   The slice keeps time in slots of 32 cycles, an eighth of a unit, so a bucket is refilled and released at that grain and a 15-bit flow timestamp wraps after 0.9 ms.
   Tokens are 20 bits with sign, so a bucket holds up to 32,767 bytes and can carry the debt of one 16,383-byte packet.
   The background sweep visits every flow context at least once in 2,048 frames (80 units) and every session context once in 1,024 frames, and refills any context whose stamp is 1,024 units (8,192 slots) old or more.
   A stamp is therefore never more than about 1,100 units old, inside the 15-bit flow stamp (4,096 units) and the 14-bit session stamp (2,048 units, 0.46 ms), so elapsed time never aliases.

Finish times
   The increment of a finish time is length times inverse weight: at most 16,383 x 255 = 4,177,665, just under 2**22, so no scaling is needed.
   Finish times are 24 bits and compared modulo 2**24, which orders any two values correctly that lie within 2**23 of each other.
   Every live finish time lies within [V, V + 2**22] of its class's virtual time V, because a flow enters the set at V plus its own increment (at most 2**22), keeps no finish time while it is out, and because masked entries that fall behind V are raised to it at each grant.

Calendar
   256 slots of 32 cycles span 8,192 cycles (7.1 us, 32 units).
   A parked item's due slot is computed from its debt and rate, rounded up to whole slots, so it comes back within a slot of the time its bucket stops being negative.
   A wait longer than the calendar lands on the slot that it reaches modulo 256 and is kept there, one visit per turn, until it is repaid.
   Buckets refill at slot boundaries, so a park lands at least one slot ahead, on the first slot whose refill repays the debt.
   The drain reaches a slot up to two slots after it begins, so a session's bucket holds at least three slots of its rate, which absorbs the grain and the lag; a session whose debt is repaid within four slots waits in a list of four beside the dequeue instead and is released at the boundary itself.
   A flow's bucket holds 32,767 bytes, more than two slots of the fastest limited code (15,360 bytes a slot).

Throughput
   One enqueue and one dequeue per 10-cycle frame per slice give 115 M/s per slice and 690 M/s for six.
   The dequeue loop closes in one frame, so one flow can win in back-to-back frames.

Floorplan
---------

The outline was set from the trial synthesis at a slice utilization of 63% (cells and macros over the core at the floorplan), and it is held as handed off.
The slice's floorplan keeps its core height and stops if the netlist fills more than 67% of it; the present netlist fills 66.8% and closes with room for the kit-update ECO.


.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - ``shaper_slice``
     - 212.328
     - 126.630
     - 0.0269
   * - ``shaper_top`` (die)
     - 663.984
     - 298.890
     - 0.1985

The slice's core is 211.248 x 125.550 um inside a 0.54 um margin, and the top's width is three slices, two 10.8 um channels and a 2.7 um margin on each side.
The height is two slices, the 40 um spine and the margins.

The die is 2.22 wide to 1 tall.
The slices stand in two rows of three with the south row mirrored about the x axis, so every slice's ports face the 40 um horizontal spine between the rows.
Plain channels between slices are at most 12 um.

Inside a slice, the eleven macros stand along the outer edge in four facing pairs.
Each pair shares a logic channel of about 20 um into which both macros' pins face (the kit's SRAMs have every pin on one edge, so one macro of each pair is mirrored).
The pairs are flow context 0 and 1, descriptor queue 0-1 and 2-3 (stacked), flow context 2 and 3, and session context 0-1 (stacked) with the calendar.
The flow-context and descriptor pairs stand at the middle of the row, next to the eligible set.
A logic band of about 35 um runs the full width along the spine edge, with the ports at its centre.
A 5.4 um strip of rows also runs along the slice's outer edge, above the macros, because the memories' address and control pins sit at the top of each pin channel and only upright M5 crosses a macro; without it, wires between neighbouring channels went round through the band (run record *Slice: a routing strip above the macros*).
Stacked macros stand 0.96 um apart.
Each channel's mouth is kept free of cells for 6 um under the columns' bottom corners, where the lowest pins' wires turn into the band; with cells there the ECO's route left markers (run record *Slice timing closure of release 1.5*).

Slices route on M1 to M5 and bring their power out on M5 straps.
The top routes on M1 to M7 and crosses the slices on M6 and M7.
M8 and M9 carry the top's power grid, which reaches the slices' M5 straps through via stacks with small M6 and M7 pads.
The 576 bus wires run on M6 in the spine, and the slice links on M4 along the spine.
The two bus register columns stand at about a quarter and three quarters of the die width, which splits the bus into three segments: 357 ps in, a full cycle in the middle, and 320 ps out.

Static IR drop is shared out as 0.75% for a slice and 1.75% for the top, out of 2.5% per rail.

Top power grid
--------------

The grid is sized from the slices' own sign-off power, 64.9 mW each, which is 93 mA per rail at 0.7 V, so six slices draw 556 mA and the top's own cells about 56 mA more.
Sign-off feeds each rail along the whole length of its M9 straps and draws a slice's current at the nodes of the slice's M5 supply pins: both ends and the middle of each strap.
With 40 straps per rail in a slice, that is 120 nodes of about 0.8 mA each.
The resistances that sign-off uses are 0.463 ohm a square on M5 (3.86 ohm/um on a 0.12 um strap), 0.401 ohm a square on M8 and M9, and 11.8, 8.2, 8.2 and 6.3 ohm a cut on V5 to V8.

The freeze's grid had 1.6 um M8 straps every 21.6 um, so a strap's end or middle node sat 6.7 to 10.6 um of M5 away from the nearest stack: 26 to 41 ohm, and about 20 mV at those currents (3.2%).
Setting the M5 resistance to zero in the same analysis took the drop to 0.59%, while zeroing V5 to V7, M8 or V8 left it above 3.0% (run record *Top power grid*).

So M8 now runs in pairs (VDD and VSS, 0.64 um wide, 0.5 um apart) on each slice row's two edges and centre line, and on its quarter lines for the current in between, found from the slices' placement by query; the spine gets pairs every 8 um.
Every node then has a stack of its own rail within 0.3 to 1.5 um, at most 5.6 ohm or about 4.5 mV.
A stack has eight cuts on each of V5, V6 and V7 (1.5, 1.0 and 1.0 ohm), about 2.8 mV at 0.8 mA.
A feed-line strap carries some 32 mA across a slice, fed from M9 every 10.8 um (1.6 um straps), which costs about 1.3 mV.
That sums to about 9 mV, or 1.3%, within the top's 1.75%.
The 0.64 um width also keeps the stacks inside the deck: their M6 pads stand 0.600 um tall (the deck allows 0.64 um upright, and no even multiple of 64 nm), and V6 and V7 have the same number of rows, so every V7 cut keeps its 11 nm M7 enclosure.

Flow margins
------------

The layout flow repairs each stage to a margin on top of what the SDC already holds (8 ps of hold and 25 ps
of setup uncertainty). The margins come from a pin-by-pin comparison of the flow's timer with sign-off's on
release 1.1 (run record *Flow margins against sign-off*), so each covers what that stage's estimate reads
above sign-off.

.. list-table::
   :header-rows: 1

   * - Margin
     - Slice
     - Top
     - Basis
   * - hold at the tree (placement estimates)
     - 8 ps
     - 10 ps
     - 99th percentile of the estimate's excess over sign-off (slice 7.9 ps)
   * - hold on global routes
     - 7 ps
     - 10 ps
     - 99th percentile (6.4 ps, 9.3 ps)
   * - hold on extracted wires
     - 7 ps
     - 7 ps
     - 99.9th percentile (6.7 ps, 6.5 ps); the largest, 9.8 ps, is left to sign-off
   * - slew on extracted wires
     - 290 ps
     - 270 ps
     - sign-off read slews at most 1.09 times the slice's extraction (320 / 1.09); at the top the kit update
       raised the bus repeaters' input slews by up to 10% (300 / 1.1)
   * - setup on extracted wires
     - 20 ps
     - 25 ps
     - the top's near-critical paths read up to 10 ps better in the flow than at sign-off
   * - setup kept by power recovery
     - 35 ps
     - 35 ps
     - an SRAM read path lost 26 ps in the ECO's incremental route at a 20 ps target

The flow's timer gives the driver of a net under case analysis no output slew, so the slew steps run with
``scan_en`` free. Sign-off's setup slack is kept at 15 ps or more at SS at each level, which leaves the
kit-update ECO its own 10 ps.

At the top, each ``desc_in_data`` bit meets ``desc_in_valid`` in one gate ahead of its capture register.
The data bits take their hold delay (an HB4xp67 each, up to three) on their own branch before each hold
repair, since padding at the D pin would slow the valid path, the top's worst setup path (run record
*Release 1.2*, section The top's setup margin).

RTL freeze
----------

The RTL is frozen at the commit that wrote the class table by a constant select per class and started the flow refill only for appends.
Coverage then stood at 99.3% of lines and 97.8% of branches, and the outline above holds.
A later RTL change needs a reason from a sign-off report, a review finding or a failing test, and is recorded in runs/ with that reason.
The testbench is not frozen: new stimulus that answers a surviving mutant changes no RTL.

Kit update
----------

The kit update bans the smallest SLVT drive of each function and AND-OR-invert and OR-AND-invert cells of five or more inputs, and raises wire capacitance by 12% on M1 to M3 and 8% on M4 to M7.
We keep the banned cells out of synthesis and repair from the start, keep about 37% whitespace in the slices, and close setup with margin at the slow corner, so the ECO is a re-extraction and a small repair on the routed database.

Spare cells
-----------

A functional fix found after the masks are made should need new metal only, so both levels carry spare cells in their base layers.
They come in clusters of 17 cells, each with the mix below, and stand where the logic sits, so that a fix never reaches far for a gate.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - What a fix uses it for
   * - Inverter
     - INVx1
     - 2
     - the polarity of a new term or enable
   * - Buffer
     - BUFx2
     - 1
     - a longer new wire, or hold delay on a new path
   * - NAND, NOR
     - NAND2x1, NOR2x1
     - 2 each
     - a new enable or qualifier, an added term in a condition
   * - AND-OR-invert, OR-AND-invert
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - a changed priority (AOI21, OAI21) or a new select between two values (AOI22, OAI22)
   * - XOR, XNOR
     - XOR2x1, XNOR2x1
     - 1 each
     - one bit each of a compare against a field or a constant
   * - Register
     - SDFHx1
     - 2
     - a new state bit or pipeline stage, of the scan type that every register of the design uses
   * - Ties
     - TIELOx1, TIEHIx1
     - 1 each
     - TIELO holds every spare input low; TIEHI is free as a constant one

Every cell is LVT at x1 drive.
The kit update bans only the smallest SLVT drive of each function and five-input AND-OR-invert cells, so none of these, and LVT is the Vt that repair uses, so a fix on a path with 20 ps of slack still has a chance of meeting timing.
One cluster builds a two-bit compare of a field against a register or a constant, qualified by an enable and registered (an XOR and an XNOR, a NOR, a NAND and an inverter, and a register), with a two-way select and a changed priority left over.
A change of about 20 gates and 4 registers takes two clusters when its gates match the mix, and three when it needs more of one kind, such as a four-bit compare.

Each cluster stands on a site that the level's settings give.
In the slice there are 33 sites: two staggered rows of seven and eight over the logic band, three or four down each of the four channels between the macro columns, and five in the north strip, one over each group of macros that no channel cluster reaches.
The strip overflowed at full density, so it takes only those five.
The top has 31 sites in two staggered rows 34 um apart along the spine, over the 510 um that its logic takes, since its clock-gated storage leaves it about 26,500 placed cells and 35 clusters would pass 2% of them.
On the placement of release 1.2, every logic cell had a cluster centre within 24.4 um in the slice and 24.3 um at the top, which leaves about 5 um for the new placement and the spread of a cluster's own cells against the 30 um that a fix may reach.
That gives 561 spare cells in a slice and 527 at the top, 1.2% and 2.0% of the placed cells; on the top's present placement every logic cell has a full cluster within 27.4 um.

Spare inputs are tied low through the cluster's TIELO and spare outputs stay open.
The clusters go in after global placement and before detailed placement: each spare takes the nearest free sites to its cluster's site and is fixed, and detailed placement moves the other cells out of its way.
Global placement, and with it the clock tree, then comes out as without spares.
Created before the first global placement, as fixed obstacles with their chain links, the spares changed the placement enough that the slice's tree grew a level (mean insertion at SS 322 ps against 282 ps), the slice needed about 360 more hold buffers (2,080, over the 2,000 allowed), and its incremental route after the last repair ended with 52 markers.

Each spare register joins the chain of the nearest register on the free-running ``sched_clk``, just ahead of it, and takes that register's scan enable.
The chains grow by at most a dozen flops (about 1,410 a chain in the slice and 1,925 at the top, against 2,000).
The registers come off the clock while the tree is built, which would otherwise stretch branches out to the clusters in the channels and the north strip, and then hang on the nearest leaf net of the free-running tree, reached from the port through buffers alone, never a gated leaf or a ``bus_clk`` leaf.
A fix then needs no new clock wire and adds no crossing.

Gates, ties and tie nets are dont_touch from the start, so no repair, sizing, Vt recovery or scan reorder changes them.
The registers become dont_touch once they hang on the tree, because their clock pins have to be connected first.
The kit-update ECO bans none of the spare cells and moves only cells that it changed, so it leaves them too.
``make check-figures`` counts the spares at the end of each level's flow and after the kit-update ECO, and fails on one that is missing, moved, resized or connected beyond its ties, clock and scan pins.
