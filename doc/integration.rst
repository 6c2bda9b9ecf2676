Integration notes
=================

The shaper is one hard block per chip, between the classifier (north), the egress header editor (south) and the packet buffer's read bus (west to east).
It is delivered as a routed layout with its pin file, a LEF, Liberty views per corner, the netlist, SPEF and the SDC of each mode.
The six slices inside it are hardened once and placed six times; the chip sees only the top.
The delivered views are those of release 1.4 (commit e29c1c2), and the figures below are that release's. The main branch's layouts are not signed off yet (README, What is open), the top's pin file is release 1.4's, and the slice's pins keep their names and edges but not all their places.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Edge
     - What it must do
   * - classifier
     - ``desc_in_*``
     - north
     - drive valid and data from flops, hold them until the transfer, and leave 390 ps of the cycle to the block
   * - header editor
     - ``desc_out_*``
     - south
     - drive ``desc_out_ready`` from a flop with 350 ps of the cycle left to the block, and capture within 350 ps
   * - packet buffer read bus
     - ``bus_in_*`` and ``bus_out_*``
     - west and east
     - count on exactly two ``bus_clk`` cycles of latency; there is no back-pressure
   * - clock and reset
     - ``sched_clk``, ``sched_rst_n``, ``bus_clk``
     - north centre, west
     - see below

Reset
-----

``sched_rst_n`` must be held low for at least 16 ``sched_clk`` cycles with the clock running.
The reset empties the scheduler without drop notices, so the buffers that its descriptors point at are not freed.
It must therefore be asserted only together with the packet buffer's reset.
The classifier and the header editor need not be reset with it: the block's handshake outputs change only on clock edges, and ``desc_in_ready`` stays low until the block can take descriptors again.

``bus_clk`` has no reset and must keep running whenever the neighbours expect the bus to move.

Configuration
-------------

All configuration is in-band on ``desc_in``, and every request gets exactly one reply on ``desc_out`` with its tag.
After reset every flow is disabled, so the classifier's traffic is dropped (reason 3) until the control plane has written the flow table.
A typical bring-up writes the class quanta (slice table 2), the sessions (table 1) and then the flows (table 0), and waits for each reply.

Clocks and test
---------------

The two clocks are asynchronous to each other and no signal crosses between them.
The chip's scan controller drives ``scan_en`` and the 41 chains at 100 MHz on both clocks; ``scan_en`` must be low in functional mode.
Chain 40 is clocked by ``bus_clk`` and the others by ``sched_clk``.

Port budgets
------------

The SDC (``constraints/shaper_top.sdc``) gives every port budget against the mean clock arrival of the
block's registers, so the chip's tree must bring the neighbours' flops to that arrival (0.535 ns of
``sched_clk`` and 0.310 ns of ``bus_clk`` insertion at SS in the release run of release 1.4, commit e29c1c2,
for the signed-off top; 0.551 ns and 0.320 ns for its kit-update ECO). Delays below are the outside's
share in ps; minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside's share, func (869.5 / 714.2 ps)
     - Outside's share, shift (10 ns)
   * - ``desc_in_valid``, ``desc_in_data`` (in), ``desc_in_ready`` (out)
     - ``sched_clk``
     - 390
     - 390
   * - ``desc_out_valid``, ``desc_out_data`` (out), ``desc_out_ready`` (in)
     - ``sched_clk``
     - 350
     - 350
   * - ``bus_in_data``, ``bus_in_side`` (in)
     - ``bus_clk``
     - 357
     - 357
   * - ``bus_out_data``, ``bus_out_side`` (out)
     - ``bus_clk``
     - 320
     - 320
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``sched_clk``
     - 173.9
     - 2,000
   * - ``scan_in[40]``, ``scan_out[40]``
     - ``bus_clk``
     - 142.8
     - 2,000
   * - ``sched_rst_n``
     - none
     - 869.5 ps to the synchronizer's first stage, no hold check
     - same

Inputs are timed with a BUFx4 driving them and outputs with a 5 fF load. ``scan_en`` is held low in func
and high in shift by case analysis.

Power
-----

The block's supplies are ``VDD`` and ``VSS``, pins on M9: straps 1.6 um wide at a 10.8 um pitch across the
whole die, 61 shapes each (rows ``VDD`` and ``VSS`` of the pin file). The chip's M9 grid or bumps land on
these straps; the block's own M8 pairs (0.64 um, on each slice row's edges, quarter and centre lines, and
every 8 um in the spine) carry the current down to the slices' M5 straps.
Its static IR drop share is 1.75% for the top's grid and 0.75% inside each slice, out of 2.5% per rail for the
whole path. Sign-off, fed at the 61 M9 pin shapes of each rail, reads 1.15% (VDD) and 1.14% (VSS) at the
top and 0.43% and 0.42% in the slice (release run of release 1.4, commit e29c1c2); after the kit-update ECO
it reads 1.23% and 1.22% at the top and 0.43% and 0.43% in the slice.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL/signed`` from the signed-off layout and
into ``build/handoff/LEVEL/eco`` from the kit-update ECO's layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout; the top's has the slices' and cells' layouts merged in, the SRAMs are abstracts
   * - ``LEVEL.lef``
     - the abstract, with every used layer blocked over the core
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models, each written with its corner alone loaded and without a driving cell on the ports
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the extraction; one set of rules serves every corner, so the three files are the same
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the SDC with the mode set
   * - ``LEVEL.pins``
     - pin, direction, layer, edge and coordinates, from the final DEF (committed as ``handoff/LEVEL.pins``)

The slice's Liberty views are its timing abstract. The top's own sign-off run times the slices through them,
and flat timing of both netlists agrees with that run on the boundary paths within 2.8 ps of setup and
6.2 ps of hold at FF (run record *Flat hold at the ports*). Flat timing of the signed-off design passes in
func and shift at SS and FF (run record *Top sign-off*). The pin files of the signed-off and the ECO layout
are the same, and sign-off compares each with the committed one.

Kit update
----------

The updated kit bans 140 cells (SLVT at the smallest drive of each function, and AND-OR-invert and
OR-AND-invert cells of five or more inputs) and raises wire capacitance by 12% on M1 to M3 and 8% on M4 to M7.
The block used none of the banned cells. The ECO keeps the outline, pins, macros, clock tree and every
placement. In release 1.4 (release run of commit e29c1c2) it changes threshold voltages in place and routes no
net again at either level: 55 cells in the slice and 7 at the top, whose scan inputs into the slices it repairs
against a budget 45 ps tighter than the SDC's. The flow's timing (``make eco-targets``) closes at +10.0 ps of
setup in the slice and +10.1 ps at the top. Sign-off reads +17.5 ps of setup and +11.1 ps of hold in the ECO
slice, and +5.5 ps and +10.5 ps at the ECO top. Run records *Kit-update ECO* and *ECO closure* describe the
method, and *Scheduling and merge faults* the scan inputs.

What was run
------------

The sign-off command's whole runs of both levels, for the signed-off and the ECO layouts, and the project's
own flat timing, scan shift, four-state reset, layout figures and flow report checks. Not run: timing with
on-chip variation beyond the flat 5% derate, any check of the chip's own grid or bumps, power with a
workload other than the bench's, and simulation with SDF delays.
