Top area
========

The top placed 39,082 cells on the layouts of the held turns (commit 7ab71ec), of which 29,939 were
synthesized logic and registers, against about 24,500 that the block's count of 327,767 leaves it. These
runs find where the top's cells go and bring it to 26,462 placed cells. The slice was laid out from main's RTL
in this build folder and gave its released figures exactly (54,581 placed cells, setup +13.4 ps, hold
+12.0 ps), so its views serve every top run below.

Cause
-----

Synthesis of each spine module alone, with the flow's libraries, register policy and polarity rule, showed
that an arrival buffer took 2,101 cells for 572 registers, and the steering 8,354 for 2,501. Every enabled
register came out as a flop, an inverter and a hold multiplexer:

.. code-block:: text

   2101  306.384 cells             (top_arrival_buffer)
    682   79.548   AO32x1_ASAP7_75t_L
    579   25.325   INVx1_ASAP7_75t_L
    570  166.212   DFFHQNx1_ASAP7_75t_L

The kit's flops give only QN, and since every register has to store the true value of the RTL (equivalence
pairs them by name), the inverter behind QN serves the feedback of the enable and the readers. Of the top's
8,833 flops, 6,079 had an AO32 in front and 8,803 an inverter behind. The two bus stages, which have no
enable, still took an inverter behind each of their 1,152 flops.

In the layout, timing-driven global placement kept its own repair: 2,957 setup buffers were in the placed
database before the tree was built, on ideal clocks and early wire estimates.

Fix
---

* Every FIFO entry (input FIFO, skid buffers, top queue), every arrival entry and the capture, steering,
  request, output and enqueue bus registers load through a clock gate of their own (54 new gates). The gates
  are not opened by the reset, so each register holds exactly the values that it held with its enable. An
  arrival buffer alone synthesizes to 1,158 cells, and the top to 16,882 cells against 29,501.
* The second bus stage stores the complement: the first stage's QN loads it and its QN drives the output
  repeaters, so no inverter stands behind either stage (top synthesis 15,726 cells, inverters 2,111).
* The top's global placement times nets but keeps no repair (``-keep_resize_below_overflow 0``); the repair
  after the tree then added 314 setup buffers. Design repair buffers the slice outputs and the bus flops'
  weak QN for slew instead (2,864 cells against 976).
* The top has 31 spare clusters, 34 um apart, in place of 35: with 595 spares the smaller top was at 2.22%
  of placed cells, over the 2% that ``make check-figures`` and ``make eco-targets`` allow.

Results
-------

Flow figures from ``build/shaper_top/reports/final.rpt`` and ``make check-figures``; the kit-update ECO from
``make eco``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Before (7ab71ec)
     - Clock gates (aa825a4)
     - Now
   * - synthesized logic and registers (with spares)
     - 29,939
     - 17,342
     - 16,150
   * - hold buffers
     - 1,337
     - 2,674
     - 3,002
   * - of them on scan inputs (SI)
     - 159
     - 788
     - 801
   * - setup repair
     - 3,169
     - 2,858
     - 330
   * - design repair
     - 976
     - 1,043
     - 2,864
   * - clock tree
     - 423
     - 742
     - 808
   * - bus repeaters, scan_en tree, port buffers
     - 2,304, 504, 219
     - 2,304, 500, 244
     - 2,304, 502, 342
   * - top placed cells
     - 39,082
     - 27,935
     - 26,462
   * - sched_clk setup at SS, hold at FF (ps)
     - +20.5, +11.0
     - +32.5, +11.7
     - +30.8, +11.6
   * - bus_clk setup at SS, hold at FF (ps)
     - +36.1, +10.5
     - +51.0, +9.7
     - +67.7, +12.1
   * - after the kit-update ECO, setup and hold, sched_clk and bus_clk (ps)
     - -
     - -
     - +23.8, +11.8 and +34.8, +12.3

The routed top has no router marker and no global-route overflow (busiest bin at 95%). ``make eco`` passed
every ECO target and route check at both levels, with the spares of both in place. ``make equiv-top`` and
``make equiv-top-final`` gave EQUIVALENT, and the bench at both levels passed (``signoff run
signoff/shaper_top.toml --only lock,design,bench``: lock, design and bench, 16 of 16 items). Wall time on 4
threads: the slice layout 11 minutes (place 20 s, tree 27 s, route 208 s, ECO 382 s, final 7 s, views
10 s); the top 7 minutes (place 38 s, tree 15 s, global route 14 s, detailed route 249 s, ECO 96 s, final
12 s), and the kit-update ECO under a minute at each level.

Open
----

The top misses two of its targets::

   top placed cells                                 26,462                 about 25,000      x1.06
   top hold buffers                                 3,002                  <= 3,000          MISSED
   top hold buffers on scan inputs (SI)             801                    <= 300            MISSED

The gated storage lies on many short clock branches. The chains, stitched by place and put in leaf order
after the tree, now hop between branches whose clocks differ by 10 to 15 ps at FF, and the data inputs lost the
multiplexer's delay, so hold repair pads the scan inputs of the arrival and skid entries and the direct paths
into the queue, the input FIFO and the capture register. A trial with the slice's arrival-ordered chains
(``reorder_chain`` with FF and no tolerance) made it worse at the tree stage (1,226 hold buffers against 856)
and was dropped. The bus inputs still take about 560 hold buffers, as before. Design repair now buffers the
slice outputs into four arrival entries and the enqueue bus copies. These, and the slew buffers that a larger
flop could replace, are the next places to look; 24,500 has not been reached.

With the top gated, its spare registers hang on the few free-running leaves left, up to 184 um away (the
figures print it; no limit binds it). Sign-off's slack, clock, electrical and crossing checks were not run on
these layouts, and the flat timing across the slices was not checked.
