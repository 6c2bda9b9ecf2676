Area and power recovery
=======================

Release 1.1 placed 354,253 cells against the plan's estimate of about 265,000. Synthesis gives 40,631 a slice
and 29,310 at the top (273,096 in all), so the flow added about 81,000, mostly hold buffers and setup repair
(run record *Placed cells by kind*). For release 1.2 we read the paths that those cells protect, moved each
cause we could find, and then gave the slack that was left back as power. The RTL, the outline, the pins and
the SRAMs are those of release 1.1.

The trials ran each stage on a copy of the release 1.1 databases (commit 2143740), one setting changed at a
time, and are named below by their trial folder. The release figures come from the release 1.2 run (run
record *Release 1.2*).

Results
-------

Placed cells by kind, from ``make check-figures`` on the final DEFs of release 1.1 and of release 1.2
(commit 58f3c92, whose top pads the data inputs' own branches for hold; its slice is that of 7b886c3):

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - hold buffers
     - 5,455
     - 1,717
     - 6,025
     - 2,566
   * - setup repair (rebuffer, split, clone)
     - 3,837
     - 3,161
     - 3,474
     - 3,305
   * - design repair (slew, load, length)
     - 67
     - 60
     - 1,158
     - 977
   * - restructured logic (remap)
     - 3,024
     - 3,135
     - 265
     - 132
   * - port buffers
     - 268
     - 262
     - 226
     - 222
   * - clock tree
     - 970
     - 820
     - 486
     - 560
   * - scan_en tree, bus repeaters, slew buffers
     - -
     - -
     - 2,827
     - 2,848
   * - synthesized logic and registers
     - 38,153
     - 38,231
     - 29,141
     - 29,037
   * - placed cells
     - 51,775
     - 47,387
     - 43,603
     - 39,648

In all, six slices and the top, 354,253 became 323,970, against a target of 310,000 that stays open
(``signoff/pending``). The restructured logic replaces synthesized cells about one for one.

Hold buffers by the endpoint that each protects (``make check-figures``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - scan input (SI)
     - 4,088
     - 588
     - 1,022
     - 187
   * - data input (D)
     - 740
     - 664
     - 3,492
     - 1,860
   * - SRAM inputs
     - 333
     - 182
     - 0
     - 0
   * - through logic
     - 251
     - 223
     - 1,495
     - 519
   * - port, mixed
     - 43
     - 60
     - 16
     - 0
   * - total (target)
     - 5,455
     - 1,717 (2,000)
     - 6,025
     - 2,566 (3,000)

The scan-input target is 800 a slice and 300 at the top, and both are met. What stays: hold buffers on scan
inputs sit on hops within a leaf; those on data inputs guard the slices' port registers and, at the top, the
paths from the slices and the input ports into the top's registers, which the 30 ps lag of the slice clocks
only partly covers; those on SRAM inputs keep the macros' hold, which the 30 ps early macro clock only partly
gives.

Power, utilization and timing, sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - TT workload power, slice (leakage)
     - 64.90 mW (1.507 mW)
     - 64.41 mW (1.468 mW)
   * - TT workload power, top with six slices (top's own leakage)
     - 427.4 mW (0.096 mW)
     - 423.7 mW (0.050 mW)
   * - whole block (six slices counted in the top)
     - 427.4 mW
     - 423.7 mW
   * - utilization, slice (cells and macros)
     - 67.2%
     - 65.4%
   * - utilization, spine (the top's rows)
     - 25.7%
     - 24.5%
   * - setup at SS, slice and top
     - +23.7 ps, +37.8 ps
     - +26.7 ps, +19.0 ps
   * - hold at FF, slice and top
     - +9.2 ps, +9.2 ps
     - +12.4 ps, +10.7 ps
   * - worst slew at SS, slice and top
     - 0.299 ns, 0.267 ns
     - 0.250 ns, 0.247 ns
   * - static IR drop, slice
     - 0.47%, 0.42%
     - 0.55%, 0.54%
   * - setup after the kit-update ECO, slice and top
     - +19.1 ps, +30.0 ps
     - +16.9 ps, +6.6 ps

Power recovery moved about 28,000 cells of each level to a higher Vt, but leakage at TT fell only 2% in the
slice (1.507 to 1.468 mW): most of it is the SRAM macros'. Total power fell by about 1% at both levels. The
top's IR drop was 1.15% and 1.08% (release 1.1: 1.14% and 1.24%). The top's setup slack at sign-off fell from
+37.8 to +10.2 ps on 7b886c3, on the port path from ``desc_in_valid``, where hold buffers at the capture
registers' D pins also delayed the valid path; with the data inputs padded on their own branches (58f3c92) it
is +19.0 ps (run record *Release 1.2*).


Scan chains in clock-leaf order
-------------------------------

After the tree each chain keeps its flops and takes them leaf by leaf, nearest first, and ends on its old last
flop. The way out to ``scan_out`` is then not touched at all, which removes the first fault of the earlier
reorder (17 registers' next states had changed where the old tail's way out also fed functional logic). The
buffers left on the old scan paths are removed.

At the tree stage this took the slice's hold buffers from 3,874 to 1,275 (trial s1). Its global route then
overflowed by 64, the second fault of the earlier try. The congestion report put every short gcell edge in
the north strip (x = 97 to 109 um, y = 120 to 124 um), two horizontal tracks short in each. None of the 40
nets seen most often there was a scan net, so the reorder only tipped a strip that was already full. With the
strip placed at half density (a partial blockage over it for global placement) the route overflowed by 0,
also at 65% (trials n50, n65).

Timing-driven placement without its own buffers (``-keep_resize_below_overflow 0``) also cleared the overflow
(trial s2), but gave no fewer cells after the tree (47,160 against 47,086), and its ECO route then left 45 to
94 shorts beside the SRAM outputs that three more passes did not mend (trials s3, s5, s7, s9). It was taken out.

Chain 4 of the slice passes a ``CKINVDCx16`` of a reset fanout on the new placement. The chain tracers and
the reorder followed buffers and plain inverters only, so the floorplan check lost the chain and the reorder
stopped after 878 of its 1,395 flops. Both now follow clock inverters too.

An order that went on to the nearest leaf clocked no later than the current one changed nothing: only 0 to
3 hops a chain went to a later leaf even before (trial n52). The hold buffers left on scan inputs sit on
hops within a leaf, where the flop's clock-to-QN and a short wire fall short of the SI hold time, the 8 ps
of clock uncertainty and the flow's margin.

Hold repair
-----------

Hold repair may now take the kit's delay cells ``HB3xp67`` and ``HB4xp67``. With every HB cell free it took
HB1xp67 mostly (1,787 of 4,351 at the top, trial t3), so the two slow ones alone are offered. At the top the
hold buffers went from 6,025 to 3,625 with the reorder and the delay cells (trial t4).

Most of the top's remaining hold buffers protected paths from the slices into the top's registers (1,352 on
``u_merge.g_arrival`` alone, trial t6), while the paths into the slices kept over 70 ps of hold and the
paths out of them over 80 ps of setup. The slices' clock pins are now balanced to the top's mean arrival plus
30 ps: 3,145 hold buffers against 3,625. A lag of 45 ps gave 2,693, but took setup to 4.7 ps before the ECO
(trial t7).

The margins come from run record *Flow margins against sign-off*: 8, 7 and 7 ps in the slice and 10, 10
and 7 ps at the top, at the tree, on global routes and on extracted wires.

Setup repair
------------

On global routes the slice read -120 to -146 ps, while extraction of the same netlist read -62 to +19 ps.
The repair there added about 1,400 buffers for paths that extraction did not need. Without it the ECO's
repair on extracted wires took -61.6 ps to +15.1 ps by sizing 207 cells, without a buffer (trial s3). The
global-route step now only sizes, which keeps the ECO's changes small.

Most of the remaining setup repair serves logic that is simply deep. Without buffering or rebuilt logic the
worst path at the tree stage was 17 cells from ``u_waiting.pointer[0]`` to ``fc_port_select[0]`` at -74 ps
(trial p4). Sizing only left 46,421 cells and +8.5 ps (p3), no rebuilt logic 45,962 and +5.6 ps with 10.8%
SLVT (p5), and both together failed by 32 ps (p4). Setup margins of 0 gave 46,366 cells and +2.3 ps (p6).
None of these was kept.

At the top, timing-driven placement without its own buffers cut the setup repair cells from 3,358 to 892
but added 2,140 slew repairs and 750 hold buffers (trial t3), so it was left as it was. The top's setup margin
is now 25 ps, since the ECO's second balance of the slice clocks takes up to 15 ps from the paths out of the
slices.

Power recovery
--------------

After the ECO's extraction, and before its incremental route, every cell with setup slack at SS moves to the
next higher Vt (SLVT to LVT, LVT to RVT). The flavours share one footprint and one set of pin shapes, so no
cell moves and, done outside the incremental route, no wire is lost. Inside the route's session the same
swaps cost 39,200 nets their wires (trial s6). Cells go in batches from 300 ps of slack down to 35 ps, and a
batch's cells on any path left under the target go back. Clock cells and drivers near the slew limit stay.
At a target of 20 ps an SRAM read path of the slice came out of the incremental route at -6.4 ps, so both
levels keep 35 ps. ``repair_timing -recover_power`` changed no cell here.

Constraints on extracted wires
------------------------------

Port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read.
Read on estimates, the pick read 37 ps late once the wires were extracted, and the slice's final report showed
a false -13.6 ps from ``enq_valid`` (trial n50). The ECO rounds, the final stages and the kit-update ECO now
read the SDC again on extracted wires, as sign-off does.

Failed attempts
---------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - s1
     - reorder alone
     - slice global route overflow 64
   * - s2, s3, s5, s7, s9
     - placement without its own buffers
     - no fewer cells; ECO route left 45 to 94 shorts at the SRAM mouths
   * - s6
     - Vt swaps inside the incremental route
     - 39,200 nets lost their wires
   * - n50
     - power recovery target 20 ps
     - SRAM read path -6.4 ps after the ECO route
   * - n52
     - leaf order by clock arrival
     - no change
   * - p3 to p6
     - less setup repair at placement
     - -32 to +8.5 ps for 300 to 2,100 fewer cells
   * - t3
     - top placement without its own buffers
     - 400 more cells
   * - t7
     - slice clocks 45 ps late
     - 4.7 ps of setup before the ECO
