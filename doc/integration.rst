Integration notes
=================

The shaper is one hard block per chip, between the classifier (north), the egress header editor (south) and the packet buffer's read bus (west to east).
It is delivered as a routed layout with its pin file, a LEF, Liberty views per corner, the netlist, SPEF and the SDC of each mode.
The six slices inside it are hardened once and placed six times; the chip sees only the top.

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

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on the M9 and M8 grid.
Its static IR drop share is 1.75% for the top's grid and 0.75% inside each slice, out of 2.5% per rail for the whole path.
