Design review
=============

The plan was reviewed against the requirements before design work started, and again later by reading alone.
Each row gives the failing case that was shown, how serious it was, what changed, and the test or run that covers it.
Test names are runs of the top-level testbench (``+test=NAME``) unless the row says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the set full, a waiting-list rotation, an idle-flow enqueue, a calendar release and a configuration request all in one frame, one flow-context bank needed 12 accesses in 10 cycles, the calendar 10 to 12 and the descriptor memory 6 where 2 were planned.
     - high
     - Configuration uses the enqueue's slots; calendar and waiting lists are pushed at the head so a link goes out in its owner's write-back; two stacks per class for waiting flows; a worst-frame table for each memory.
     - ``samebank``: every busy flow in one flow-context bank at full load, one dequeue and one enqueue per 10 cycles
   * - R2
     - 64 busy class-1 flows fill the set and a class-7 flow waits for ever; or one session fills the set and all its entries go masked when its AMBR runs out.
     - high
     - An eighth of the entries for each class; DWRR only over classes with an unmasked entry; one session holds at most a quarter of a class's entries; masked entries move out when their class has waiting flows.
     - ``ambr`` (a session over its AMBR while others wait) and ``dwrr`` (one class saturated, another arriving); every test at 64 and 96 entries by ``make bench-range`` (the build uses 16)
   * - R3
     - Idle, parked or rotating flows keep an old finish time while the class's virtual time moves on, and after about 2**23 units the modulo compare orders them wrongly.
     - high
     - A flow keeps no finish time while it is out of the set. It comes back at V of its class plus its own increment, so no stale finish time is ever compared. The price is that a flow moved out while ahead of V loses that credit, at most one packet's worth; the lag field that would keep it does not fit in the flow word and was left out.
     - an assertion in the eligible set that every live finish time lies within 2**22 of V; ``wfq`` with mixed weights and idle gaps
   * - R4
     - With 8-bit refill times a flow idle for 256k+1 units is refilled for one unit and parked, though its debt was repaid long ago.
     - high
     - The descriptor word carries its own length; refill times of 16 bits and tokens of 20; a background sweep restamps every context well inside the wrap; field widths derived from the stated rate range.
     - ``mfbr`` and ``ambr``: idle gaps beyond the timestamp wrap, rate accuracy at the slowest and fastest tested rates
   * - R5
     - A flow holds one descriptor and is granted while a new descriptor arrives for it; the append's link write and the retire's free-list push hit one word.
     - high
     - The enqueue's flow is compared with the grant at cycle 2, the append counts first, and the dequeue takes the tail and links from the enqueue's registers.
     - ``appendgrant``: the arrival swept over every cycle of the grant's frame
   * - R6
     - After a reset in mid-traffic, gated register banks missed the synchronous clear and kept old valid bits.
     - high
     - Every clock gate is held open while its domain's reset is asserted; the reset's minimum length counts the gate's latch.
     - ``reset``: mid-traffic reset at the minimum length, from a random start state; the four-state simulation after reset
   * - R7
     - A bus beat sent just after a bus reset was cleared; ``desc_in_ready`` stayed high for a cycle after reset and a descriptor was lost.
     - high
     - The bus has no reset; the handshake outputs are cleared on a clock edge; the integration notes tie the scheduler reset to the packet buffer's.
     - ``reset`` (reset asserted and released in every cycle around a transfer, an access in the first cycle after release) and ``bus``
   * - R8
     - The two west slices' links on M4 used 83% of a 30 um spine before any top logic; the bus alone needs 37 um of M6.
     - medium
     - One ``enq_data`` bus shared by all slices, a 40 um spine, and links also on M6 over the slice rows.
     - the top's global-route congestion map at the first placement
   * - R9
     - A 666 x 278 um die gives 26,500 um2 slices at 59%, not 63%.
     - low
     - Numbers corrected; the outline is set from the trial synthesis.
     - the floorplan check's utilization figure
   * - R10
     - The kit's SRAM models OR each write into the old word, so the reset sweep cannot clear a word in simulation.
     - medium
     - Behavioural models of our own for the three SRAMs.
     - ``make test-sram``: write a word, clear it, read it back
   * - R11
     - 500 flows offered twice their MFBR park once per grant while the calendar released one item every two frames.
     - medium
     - At least one flow release in every frame and a second in free slots; the lag is bounded by the number of parked items.
     - ``mfbr``: many over-rate flows, each flow's delivered rate checked

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A masked entry keeps its finish time while other flows of its class move V on by more than 2**23, so when it is unmasked it looks far ahead or pulls V back.
     - high
     - At each grant the finish time of every masked entry of that class that lies behind the new V is raised to V.
     - the eligible-set assertion of R3, and ``ambr`` with a parked session whose class stays busy
   * - S2
     - Two parked flows of one bank come due in one frame while their class is full; each needs a context write for its waiting-list link, and the schedule had one.
     - high
     - One flow release per frame in slots of its own, with its context write; a second only in the waiting-pop slots when no pop is due. The parked state of every session is held in a 512-bit register, so releases and pops need no session read. Worst frames recounted: flow context 10, session context 8, calendar 8, descriptor memory 6.
     - ``samebank`` and ``mfbr``
   * - S3
     - An asynchronously cleared ``desc_in_ready`` or ``desc_out_valid`` changes inside the neighbour's setup window when the reset falls.
     - high
     - Both edges of the reset are synchronized; the two port flops are ordinary scan flops cleared on a clock edge, and the logic behind them is reset one cycle later.
     - ``reset``: the outputs are checked to change only at rising edges of ``sched_clk``
   * - S4
     - With ready reaching only a flop, the output stage cannot know whether to hold or advance; the slice links had the same fault with a longer round trip.
     - high
     - ``desc_out_ready`` drives the output registers' load enable directly; the slice links are credit based.
     - ``merge`` with random ``desc_out_ready``; link credit assertions in the RTL
   * - S5
     - A class 0 head of one slice hides a class 7 descriptor behind it while another slice's class 5 traffic keeps winning.
     - medium
     - Each slice is ranked by the highest class it holds at the top or reports in its rank hint.
     - ``merge``: class 7 behind class 0 with a slow ``desc_out_ready``

Closure review
--------------

Findings from reading the freeze's layout and sign-off reports, each with the run record that decided it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Flat timing missed hold at the ``desc_in_*`` capture registers by 18.3 ps at FF while the top's own run passed. The views were not at fault (boundary paths agree within 2.8 ps of setup and 6.2 ps of hold at FF); the slices' registers ran 38 ps (FF) to 68 ps (SS) ahead of the top's, and port budgets count from the mean arrival of every register.
     - high
     - The views stage writes the slice registers' mean clock arrival; buffers at each slice's clock pin bring it to the top registers' mean after the tree and again on extracted wires.
     - run record *Flat hold at the ports*; the own flat-timing check
   * - C2
     - The top's static drop was 3.22% against 1.75%: sign-off draws a slice's current at the ends and middle of its M5 supply straps, which sat 6.7 to 10.6 um of thin M5 from the nearest stack. The 1.6 um M8 straps also gave M6 pads taller than the deck allows, and one V7 row too many.
     - high
     - M8 pairs of 0.64 um on every slice row's edges, centre and quarter lines, M9 every 10.8 um, stacks with matching rows.
     - run record *Top power grid*; sign-off ir and drc checks
   * - C3
     - Slew over 0.32 ns on 36 top pins (bus wires driven 150 um by one repair buffer, a scan-enable buffer with one load 217 um away) and on one slice net (a repair inverter 90 um from its loads).
     - medium
     - Two repeater columns between the bus registers and one at each pin-side half, placed as regions; a planned scan-enable tree of leaf and branch buffers; in both ECO stages one buffer halfway to the far loads of any net still over 280 ps at a cell's pin.
     - run record *Slew closure*; sign-off electrical check
   * - C4
     - About 4,100 of a slice's 5,455 hold buffers sat on scan inputs: chains stitched by place before the tree hop between leaf buffers every few flops, and the tree's skew beats the short scan wires.
     - low
     - After the tree each chain takes its flops leaf by leaf, nearest first, and ends on its old last flop. The buffers left on the old scan paths are removed. See C10 for the two faults of the first tries.
     - run record *Area and power recovery*; ``make check-figures`` (hold buffers by endpoint); ``make check-scan``
   * - C5
     - Four ``scan_en`` trunk pins read 0.52 ns of slew at SS: the port buffer drove the tree's six branch buffers, spread along the spine from x = 157 um to 458 um, on one net.
     - medium
     - Two more tree levels (150 um squares, then the die's halves) and a repeater halfway to any trunk load beyond 90 um.
     - run record *Top sign-off*; sign-off electrical check (worst 0.267 ns)
   * - C6
     - Two V0.M1.AUX.3 markers of the kit's deck in the spine: router wires on M1 ran 3 nm off two cells' pin centres and widened their M1 beside a V0.
     - medium
     - The top's detailed route starts at M2, as the slice's does.
     - run record *Top sign-off*; sign-off drc and routing checks
   * - C7
     - Flat hold at SS missed by 2.5 ps at one port register, which the top's own run passed by 7.3 ps, since the slices' registers may sit half a clock-buffer step off the top's mean.
     - low
     - The top's ECO stage repairs hold with 12 ps more at the data inputs.
     - run record *Top sign-off*; ``make check-flat-timing`` in func and shift
   * - C8
     - The kit update's extra wire capacitance took 15 ps of setup from the slice and 28 ps from the top. An ECO round with an incremental route rerouted 130 to 500 untouched slice nets round the macros and lost 113 to 140 ps.
     - high
     - The ECO repairs by threshold voltage in place and grows slow drivers over free filler sites with their pins in place; only timing misses would call for a round that routes again.
     - run record *Kit-update ECO*; whole runs of ``signoff/shaper_slice_eco.toml`` and ``signoff/shaper_top_eco.toml``
   * - C9
     - The kit ECO's routing step was not incremental in effect. Its global route gave new guides only to the ECO's own nets (4 in the slice), but when three nets of about 200 um were routed direct through the full north strip at once, the detailed route began with 86 markers and ripped up loaded nets over three restarts: 190 nets changed and six went round the macros (+145 to +167 um, setup -113.5 ps). At the top the ECO buffered to the frozen flow's 280 ps margin: 47 buffers, 96 nets routed again and 599 moved, four by 16 to 22 um.
     - high
     - The ECO routes only nets it changed or names: in the slice, the one detoured net over the slew target, alone, and at the top, buffers at the ECO's own 300 ps target. Where the incremental global route gives another net new guides to make room, the stage gives it its old ones back, checks that no other net keeps new guides, and lists every net that the router moved. ``make eco-targets`` compares each ECO DEF with the signed-off one and fails if a net that the ECO did not route grows by over 10 um or loses its wire.
     - run record *ECO closure*; ``make eco-targets``; ``make check-route-diff-cases``; whole runs of ``signoff/shaper_slice_eco.toml`` and ``signoff/shaper_top_eco.toml``
   * - C10
     - The first leaf-order reorder moved each chain's way out to its new last flop at the first buffer on the old way, which in some chains also fed the old last flop's functional loads: 17 registers' next states changed. Its second form overflowed the slice's global route by 62 in the north strip.
     - high
     - Each chain now ends on its old last flop, so the way out to scan_out is not touched, and the reorder only reconnects scan inputs. The north strip is placed at half density, which leaves its horizontal tracks the room that they lacked by two in places.
     - our equivalence check of the routed netlist with scan_en held low (CI) and sign-off's equiv check (whole runs); the route stage stops on any global-route overflow; ``make check-scan``
   * - C11
     - The router's timer gives the drivers of a net under case analysis no output slew, so the flow never saw the slew on the scan_en tree, which sign-off reads in full (310.5 ps at one SE pin against the flow's 252 ps).
     - medium
     - The flow's slew steps run with scan_en free and hold it low again afterwards.
     - run record *Flow margins against sign-off*; sign-off electrical check in whole runs
   * - C12
     - Port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. Picked on estimates, it read 37 ps late on the slice's extracted wires, and the flow's final report showed a false -13.6 ps at ``enq_valid``.
     - medium
     - The ECO rounds and the final stages read the SDC again on extracted wires, as sign-off does.
     - ``make check-flow-reports``; run record *Area and power recovery*

Spare-cell review
-----------------

Failing cases for the spare cells of release 1.3 and the metal-only ECO stage, each with the run or check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A late fix lands in logic with no spare near it, so its new wires run far and miss timing.
     - high
     - Clusters stand on a grid over the slice's band, down each channel, in the north strip over macros that no channel cluster reaches, and in two rows along the spine. Every placed logic cell has a full cluster within 25.5 um.
     - ``make check-figures`` (spare cells, reach, 30 um bound); ``make check-spare-cells-cases`` (a cell 40.6 um away fails); run record *Spare cells*
   * - S2
     - A fix takes a spare register on a gated or ``bus_clk`` leaf, which needs a new clock wire or adds a crossing.
     - medium
     - Spare registers hang on the nearest leaf net reached from ``sched_clk`` through buffers alone. The stage maps a new register only to a spare whose leaf traces to the replaced register's clock.
     - ``make check-figures`` (spare cells, connections, which fails on a clock through an ICG or from another port); ``make check-metal-eco-cases`` (a register behind a clock gate fails)
   * - S3
     - A spare register on no scan chain leaves a register that a fix takes unscanned.
     - medium
     - Each spare register joins the chain of its nearest register on the same clock, ahead of it.
     - ``make check-floorplan`` (a scan flop on no chain fails); ``make check-scan`` (every chain flushed); ``make check-figures`` (spare SI and QN on scan paths only)
   * - S4
     - A trial that proves nothing: two inverters in a row are an inverter pair that equivalence accepts without a mapping.
     - medium
     - Each trial rebuilds a count's next state with XOR or XNOR, AND-OR-invert, NAND and NOR cells and moves a bit onto a spare register, so equivalence has to prove a new cone against the synthesized netlist.
     - sign-off's equiv check on ``signoff/shaper_slice_metal_eco.toml`` and ``signoff/shaper_top_metal_eco.toml`` (run record *Spare cells*)
   * - S5
     - An ECO step places, fills or reroutes beyond the touched nets, which changes the base layers or other wires.
     - high
     - The stage only connects pins. It routes the touched nets in a scratch session in which every other net is held as special wires, and checks that the held shapes and the cell count did not change.
     - ``make metal-eco-targets`` (every other net and the supplies against the kit-update ECO, 0 um); ``make check-metal-eco-cases`` (a moved net of the same length fails); sign-off's frozen check with ``keep = ["base_layers"]``
