Slew closure
============

The freeze's whole runs left 36 pins of the top over the 0.32 ns slew limit at SS (worst 0.441 ns) and 6
pins of one slice net (0.346 ns). Each failing net was read in the layout with its driver and loads.

Causes
------

.. list-table::
   :header-rows: 1

   * - Net
     - What the layout showed
   * - bus middle segment, ``u_bus_stage_2.data_out[*]/D`` (most of the top's pins)
     - The register columns stand 332 um apart. Setup repair had put one buffer about half way, which then
       drove 150 to 160 um of wire alone (``rebuffer4306`` at x = 338 um to the register at x = 495 um,
       0.444 ns at the flow's own extraction).
   * - ``scan_en`` (``u_steer.enq_data_q[3][109]/SE``, 0.441 ns)
     - A BUFx12f from setup repair drove 32 scan-enable pins, 31 of them within 30 um and one register
       placed 217 um away.
   * - merge and steering data (``_39111_/B1`` and the like)
     - Setup-repair buffers in the spine drove loads 100 to 130 um away.
   * - slice ``net1059`` (``_73163_/B3``, 0.346 ns)
     - A repair inverter in the third pin channel drove four loads in the north strip 60 um across and 33 um
       up, and a scan input on the way.

The top had no slew repair on routed wires, since the router's own repair there buffered 1,900 to 2,800
nets and cost 15 to 35 ps of setup.

Fixes
-----

* Bus repeaters by design: two columns of BUFx4 between the register columns, at a third and two thirds
  of their distance, and one column halfway between each register column and its pins. Each column is a
  region 5.4 um wide as tall as the register columns, found by query; every bus bit gets its repeaters at
  its own height before the timing-driven placement, and timing repair may not remove them (2,304 cells).
  A segment is then about 110 um of M4, some 80 ps of slew at SS.
* A planned ``scan_en`` tree: after placement, leaf buffers take at most 24 scan-enable pins in 12 um
  squares, branch buffers 16 leaves in 60 um squares, trunk buffers (BUFx8) 8 branches in 200 um squares,
  under a BUFx12f port buffer. Case analysis holds ``scan_en`` constant, so neither design repair nor the
  placement's own buffering may touch it.
* In the ECO stage of both levels, any net still over 280 ps at a cell's pin on extracted wires gets one
  BUFx4 halfway between its driver and its loads beyond 20 um. Sign-off's extraction read some nets 5 to
  10% slower than the flow's, hence the margin. SRAM pins keep their own limits, so nets whose only slow
  pins are on a macro are left alone: counting them, a first try buffered 57 SRAM write-data nets in the
  pin channels, and the reroute around them cost the slice 90 ps of setup.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Freeze (whole run)
     - Now (whole run)
   * - slice
     - 6 pins of one net, 0.346 ns
     - no pin over the limit (worst 0.299 ns)
   * - top
     - 36 pins, 0.441 ns
     - 4 pins, 0.521 ns

The four top pins left are the inputs of the ``scan_en`` tree's trunk buffers, which the port buffer drives
alone across the die::

   fail slew/func/SS: 4 pins over; worst scan_en_level27768/A 0.5212 ns (at most 0.32)

One more level at the trunk (two buffers, one for each half of the die) is the next step; it was not tried
before the landing. Setup at the top stayed met (+38.7 ps at SS in the whole run, +32.2 at the freeze).
