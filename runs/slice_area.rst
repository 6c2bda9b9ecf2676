Slice area after the mended scheduler
=====================================

Release 1.3 placed 47,702 cells in each slice and release 1.4 places 54,941, so the block went from 327,767 to
370,540 cells. The top stayed near 41,000, which leaves the slice to come back to about 47,800 if the block is
to return to release 1.3's count. Of the 7,239 cells that a slice gained, 6,013 come from synthesis and 1,226
from the layout, which adds hold buffers, setup repair and tree buffers in about the same proportion as
before. The slice of release 1.3 was laid out again from commit cd0ddae with the same flow, and its final DEF
gave the released figures exactly (47,702 cells, 1,615 hold buffers). The released layout of 1.4 was likewise
rebuilt byte for byte, which also showed that the layout does not depend on the number of threads.

Synthesis by module
-------------------

The figures below come from synthesis with every module kept, with the cell mapping and constraints of the
flow, at 16 eligible entries. Submodules are counted into the unit that holds them (the refills and context
copies into the dequeue, the enqueue, the releases, the calendar and the background). Kept modules come to
2,400 to 3,000 cells more than the flat netlist, and a module whose RTL did not change moves by up to 270 cells
with its neighbours' timing (``slice_ingress``).

.. list-table::
   :header-rows: 1

   * - Instance (module)
     - Cells 1.3
     - Flops 1.3
     - Cells 1.4
     - Flops 1.4
     - Cells
     - Flops
   * - ``u_eligible`` (``slice_eligible``)
     - 7,750
     - 1,555
     - 11,163
     - 2,293
     - +3,413
     - +738
   * - ``u_dequeue`` (``slice_dequeue``)
     - 6,935
     - 1,116
     - 8,321
     - 1,191
     - +1,386
     - +75
   * - ``u_enqueue`` (``slice_enqueue``)
     - 4,558
     - 794
     - 5,120
     - 850
     - +562
     - +56
   * - ``u_aux`` and ``u_release`` (``slice_release``)
     - 4,674
     - 880
     - 4,943
     - 961
     - +269
     - +81
   * - ``u_waiting`` (``slice_waiting``)
     - 836
     - 182
     - 1,001
     - 214
     - +165
     - +32
   * - ``u_background`` (``slice_background``)
     - 3,787
     - 717
     - 3,770
     - 717
     - -17
     - 0
   * - ``u_calendar`` (``slice_calendar``)
     - 1,891
     - 360
     - 1,901
     - 360
     - +10
     - 0
   * - ``u_dwrr`` (``slice_dwrr``)
     - 4,699
     - 680
     - 4,648
     - 680
     - -51
     - 0
   * - ``u_counters`` (``slice_counters``)
     - 2,276
     - 512
     - 2,218
     - 512
     - -58
     - 0
   * - ``u_ingress`` (``slice_ingress``)
     - 2,110
     - 627
     - 1,844
     - 627
     - -266
     - 0
   * - ``u_egress``, ``u_frame``, ``u_descq``, ``u_init``
     - 1,994
     - 571
     - 1,994
     - 568
     - 0
     - -3
   * - ``shaper_slice`` itself
     - 2,124
     - 384
     - 2,170
     - 384
     - +46
     - 0
   * - slice, modules kept
     - 43,634
     - 8,378
     - 49,093
     - 9,357
     - +5,459
     - +979
   * - slice, flat as built
     - 40,631
     - 8,366
     - 46,644
     - 9,345
     - +6,013
     - +979

Two of the mended faults account for nearly all of it (run record *Scheduling and merge faults*). The visits that
let flows beyond a class's entries take turns gave every eligible entry a 24-bit visit limit (384 registers at 16
entries), written on insert, on a renewed visit and on a raise, and a 4-bit round stamp, a solvent bit and a
senior bit. The set gained a pipeline that raises each limit with its finish time (152 registers, and two 24-bit
three-term adders behind 8:1 muxes of the limits), a 16:1 read of the granted entry's limit, the overrun, balance
and renew arithmetic and the rotation guards of each class. The exact wait estimate widened the mantissa's factor
from 6 to 13 bits, so the three multipliers of the dequeue's park estimate and the one of the enqueue went from 20
x 6 to 20 x 13 bits (synthesis plans each at 70 um2 against 34), and the four wait shifters from 26 to 33 bits.
The wider debts, products and remaining waits add 92 registers to the dequeue's estimate and 56 to the enqueue's.
The releases gained the visit budget and the balance fields, and the waiting stacks a round count for each class.

Layout overhead
---------------

Placed cells by kind, from the final DEFs with the classes of ``make check-figures``. Restructured logic is
counted net, as the cells that the setup repair wrote less the synthesized cells that they replaced.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3
     - Release 1.4
     - Difference
   * - synthesized cells
     - 40,631
     - 46,644
     - +6,013
   * - hold buffers
     - 1,615
     - 1,886
     - +271
   * - setup repair (rebuffer, split, clone)
     - 3,164
     - 3,592
     - +428
   * - restructured logic, net
     - +550 (2,620 for 2,070)
     - +917 (3,388 for 2,471)
     - +367
   * - clock tree
     - 862
     - 1,023
     - +161
   * - port buffers
     - 262
     - 262
     - 0
   * - design repair
     - 57
     - 56
     - -1
   * - spare cells (66 of them ties)
     - 561
     - 561
     - 0
   * - placed cells
     - 47,702
     - 54,941
     - +7,239
   * - placed less synthesized
     - 7,071
     - 8,297
     - +1,226

Each netlist holds one tie cell of its own, counted with the synthesized cells. The hold buffers end at scan
inputs (550 and 698), data inputs (699 and 705), SRAM inputs (105 and 173) and through logic (225 and 279).
The overhead is 17.4% of the synthesized cells in release 1.3 and 17.8% in release 1.4, so the layout grew
with the netlist and no single step went wrong. The tree drives 9,345 registers from 676 leaf buffers, each
sized for the 32.6 ps of slew that the libraries set at a register.

Trials
------

Each trial ran the slice's whole flow on its own build of the 1.4 netlist, with one setting changed. Setup is at
SS and hold at FF in the flow's final report. A trial within about 150 cells of the release is taken as no
change.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed cells
     - Setup
     - Hold
   * - release 1.4 as built
     - 54,941
     - +20.8 ps
     - +11.4 ps
   * - setup margin at placement 0 ps (from 10)
     - 54,812
     - +27.9 ps
     - +10.8 ps
   * - no hold repair on the tree stage
     - 54,921
     - +24.1 ps
     - +11.3 ps
   * - hold margins 5, 4 and 4 ps (from 8, 7 and 7)
     - 54,833
     - +10.5 ps
     - +10.4 ps
   * - tree leaves aimed at 45 ps of slew at the registers
     - 54,499
     - +19.8 ps
     - +9.5 ps
   * - synthesis keeps only the registers that it must
     - 53,875
     - +21.1 ps
     - +11.7 ps
   * - shared refill datapaths (RTL prototype)
     - 52,057
     - +21.5 ps
     - +11.7 ps
   * - shared refills and relative visit limits (RTL prototype)
     - 51,829
     - +5.8 ps
     - +11.4 ps

The margins hardly matter: hold repair overshoots with its delay cells anyway, and a smaller setup margin at
placement is bought back on the tree. The tree's slew aim is the one flow setting that paid. With leaves aimed at
45 ps each drives more registers, and the tree came out with 858 buffers instead of 1,011, a latency about 17 ps
shorter and a skew of 15.3 ps instead of 18.1, which took 438 hold buffers out. Sign-off's slack, electrical and
clocks checks on that layout passed with setup +27.2 ps and hold +8.8 ps (release 1.4: +23.6 and +11.1), a worst
clock slew of 37.4 ps at TT against 60, and a mean register arrival of 286 ps at SS. The flow now takes this
setting (``tree_leaf_slew`` in the slice's settings), and gave the same layout byte for byte.

Synthesis at its highest effort gave the same netlist, and for area alone 230 cells more. Letting synthesis drop
registers that are constant or equal to another from reset on took 1,371 cells and 582 registers out: 341 in the
refills' stages (a constant bucket size, a zero debit, the exponent's second copy), 96 copies of the slot counter,
and 26 copies of the reset and of DWRR's class. The layout gave 1,066 of them back as placed cells. Sign-off's rtl
check has not been run on such a netlist, and the flow keeps every register so that the check can pair them by
name.

RTL restructurings
------------------

Both prototypes below keep the function at the ports, and both were run through the whole bench at 16, 64 and
96 entries. Every test passed and printed the same lines, counts and cycles as the RTL of release 1.4.
Synthesis draws its cells anew with every change of the text, by up to 600 cells either way, so the table gives
the flat netlist at three seeds.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed 0
     - Seed 1
     - Seed 2
     - Mean
     - Against 1.4
   * - release 1.4
     - 46,644
     - 47,214
     - 47,040
     - 46,966
     - 0
   * - relative visit limits
     - 45,762
     - 45,604
     - 45,885
     - 45,750
     - -1,216
   * - shared refill datapaths
     - 43,782
     - 42,557
     - 43,079
     - 43,139
     - -3,827
   * - both
     - 41,906
     - 42,223
     - 41,914
     - 42,014
     - -4,952

Shared refills. The slice holds eight refills (``slice_refill``), each with its own two stages of 130 registers,
multiplier of the elapsed time, shifter and adders. Each one starts on one fixed cycle of the frame, which a
monitor in the bench confirmed: the dequeue's flow and session refills on cycle 5, the enqueue's on 4, the
release's on 7, the pop or second release on 0, the calendar's session release on 6, and the background's flow
and session sweeps on 9 and 2. Two refills therefore serve them all, one for the five flow buckets and one for
the three session buckets, with the operands chosen by the start strobes. Each unit keeps its own result, sign
and stamp, loaded in the cycle in which its own refill would have loaded them, so every unit sees the same
values in the same cycles. The prototype moved each refill into ``shaper_slice`` and gave ``slice_dequeue``,
``slice_enqueue``, ``slice_release``, ``slice_calendar`` and ``slice_background`` its operands as ports, and it
placed 2,884 cells fewer than release 1.4.

Relative visit limits. Each entry holds its limit less its finish time (modulo 2**24) in place of the limit.
A raise moves both by the same amount, so the raise pipeline and its adders go, and an insert writes the budget
less the increment. A grant reads the held value with the entry and rewrites it as that value, or the renewed
quantum and balance, plus the granted finish time less the new one. The visit is spent when the held value is
0 or below, and the overrun is its negative, both with the modular arithmetic of the limit, so every decision is
the same bit for bit. It touches ``slice_eligible`` alone and saves about 1,200 synthesized cells. In layout it
saved only 228 more beside the shared refills, with setup at +5.8 ps, which one layout cannot tell apart from
the draw of synthesis.

Two more are estimated but not built. The enqueue multiplies its park estimate on cycle 4 and shifts it on 5, and
the dequeue its flow estimate on cycles 6 and 7, so one 20 x 13 multiplier and one 33-bit shifter can serve both.
That saves about 600 cells for a 2:1 choice of 33 bits, in a path that keeps about 50 ps by synthesis' estimate.
In ``slice_refill`` alone, the bucket size of an unlimited rate can share the register of the balance without the
refill, and the saturation test can read the product's bits against the exponent instead of a second shifter. That
took 397 cells from the eight refills with modules kept, and would take about 100 from two.

Ranked savings for a slice, measured where a layout was run:

.. list-table::
   :header-rows: 1

   * - Change
     - Saving, placed cells
     - Modules
   * - shared refill datapaths
     - 2,884 (layout)
     - ``slice_dequeue``, ``slice_enqueue``, ``slice_release``, ``slice_background``, ``slice_calendar``,
       ``shaper_slice``
   * - relative visit limits
     - about 1,200 synthesized, 228 measured beside the shared refills
     - ``slice_eligible``
   * - synthesis drops constant and equal registers
     - 1,066 (layout), less once the refills are shared
     - synthesis script, sign-off's rtl check
   * - one park-estimate multiplier for the enqueue and the dequeue
     - about 600 (estimate)
     - ``slice_enqueue``, ``slice_dequeue``, ``shaper_slice``
   * - tree leaves at 45 ps of slew
     - 442 (layout, taken)
     - slice flow settings
   * - refill registers and saturation test
     - about 100 once shared
     - ``slice_refill``
   * - setup and hold margins
     - 130 at most
     - not taken

Together these come to about 4,800 to 5,900 placed cells a slice, which leaves the slice between 49,000 and 50,200
and the block between 335,000 and 342,000, still 7,000 to 14,000 over release 1.3. The rest of the growth is the
entries' visit state and the wider park estimate themselves, which these fixes need.

Not checked
-----------

Neither prototype was proved equal to release 1.4 by the equivalence checker, since the refills move between
modules and the limits are held in another form. The bench shows the same behaviour at the ports, not every
state. The layout with the tree's new slew aim ran sign-off's slack, electrical and clocks checks only, and the
top was not laid out again on it, although the slice's registers now see the clock 14 ps earlier at SS
(286 against 300 ps).

Taken on the main branch
------------------------

The shared refills, the relative limits and the tree's leaf slew are taken on the RTL with the sharing mends
(commits 02e26ee, 02a4cbc and 2646d2a). The bench prints the same lines at 16, 64 and 96 entries with the
shared refills, and the same pass and fail lines with the relative limits, whose raise now moves the limit by the
one unit that a returning flow is raised beyond V as well. The layout of commit 23db371 (run with the flow of
the main branch, the top's hold-buffer work included) gave these figures, from the flow's reports and
``make check-figures``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Main branch
   * - slice synthesis, cells and flops
     - 46,644 and 9,345
     - 44,935 and 8,733
   * - slice placed cells (hold buffers)
     - 54,941 (1,886)
     - 52,238 (1,849)
   * - top placed cells (hold buffers)
     - 40,894 (3,218)
     - 39,237 (1,460)
   * - placed cells in all
     - 370,540
     - 352,665
   * - slice flow setup and hold
     - +20.8 ps and -
     - +19.6 and +11.4 ps
   * - top flow setup and hold, sched_clk and bus_clk
     - +31.2 / +42.8 and +12.3 / +10.9 ps
     - +30.9 / +30.1 and +12.3 / +11.1 ps

The slice's setup repair grew (3,952 rebuffered cells against 3,592), so the layout keeps about a third of the
synthesized saving. The sharing mends themselves add about 1,200 synthesized cells to release 1.4's (47,805).

Whole sign-off runs of both levels on these layouts (``signoff run`` without ``--record``) passed every check
except these: bench, coverage, mutants and gatesim, open on the rows of the two failing runs; record, open,
since ``runs/signoff.csv`` holds release 1.4's figures; the top's levels check, which reads the slice's verdict;
and at first the slice's drc, lvs and rebuilt checks, which failed on a GDS and a pin file left from an earlier
layout. With the GDS written again the slice's drc and lvs passed, and the slice's pin file was written again
from its new layout (commit 10ef434).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Slice
     - Top
   * - setup at SS, hold at FF
     - +24.1 ps, +11.8 ps
     - +12.3 ps, +10.7 ps
   * - IR drop
     - 0.43%
     - 1.16%
   * - sched_clk insertion at SS
     - 0.293 ns
     - 0.556 ns
   * - power
     - 64.1 mW
     - 36.4 mW of its own


Shared estimates, dropped registers and scan order
--------------------------------------------------

The main branch at commit 61668a5 was laid out again as the starting point, since its RTL has changed since the
layout above: 43,551 synthesized and 53,056 placed cells a slice, with flow setup +26.4 ps and hold +11.8 ps.
Each change below was then laid out in full on top of the one before, and its figures come from the flow's final
report and the classes of ``make check-figures``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized cells
     - Registers
     - Placed cells
     - Hold buffers (scan inputs)
     - Setup, hold
   * - main branch
     - 43,551
     - 8,581
     - 53,056
     - 1,355 (595)
     - +26.4 ps, +11.8 ps
   * - one park-estimate multiplier and shifter for the enqueue and the dequeue's flow
     - 43,107
     - 8,515
     - 51,668
     - 2,121 (675)
     - +23.0 ps, +11.8 ps
   * - synthesis drops registers that are constant or equal from reset on
     - 42,330
     - 8,257
     - 50,215
     - 1,481 (528)
     - +13.2 ps, +11.7 ps
   * - scan hops only towards a leaf that the clock reaches no later
     - 42,330
     - 8,257
     - 50,098
     - 1,339 (424)
     - +13.2 ps, +12.0 ps

Shared park estimate. The enqueue multiplies its estimate for an idle flow in cycle 4 and shifts it in cycle 5,
and the dequeue's flow estimate does so in cycles 6 and 7, so one set of debt, factor and product registers, one
20 x 13 multiplier and one 33-bit shifter serve both, with the frame phase choosing the operands. Synthesis lost
444 cells and 66 registers and the layout 1,388 cells, although its hold repair drew 766 more buffers than the
main branch's, which shows how far the layout's repair moves between two netlists.

Dropped registers. Synthesis of the slice still pairs registers with the RTL by name, but now also joins the copies of the slot counter and of the unit resets and drops registers that only ever hold a constant
(the enqueue's reply bits, the refills' constant bucket bits, the visit budgets' low bits), 258 bits in all.
Sign-off's rtl check passed on that layout in 14 minutes (7 of 7 items), with 78 compare points of the shared
product resting on its random cycles, and the equivalence checker proved the synthesized netlist and the final layout's netlist (with the scan order
below) equal to the RTL. The top
keeps every register, since neither its rtl check nor its layout was run on such a netlist.

Scan order. After the tree each chain still goes leaf by leaf, but it now steps only to the nearest leaf whose
driver sees the clock at FF no later than the current one, and jumps to the latest leaf left where none is. On
the placement of the shared estimate it cut the ends that miss hold before the tree stage's repair from 246 to 161
and that repair's buffers from 811 to 700. In the full layout on the dropped registers, 104 hold buffers at scan
inputs went. The chains grow from about 3,300 to 4,500 um of flop-to-flop wire.

With the slice at 50,098 the block comes to 339,825 cells with the top's 39,237, still 12,058 over the 327,767
of release 1.3, or about 2,000 cells a slice.

Tried and dropped
-----------------

The session's estimate from its stamp on the same multiplier, one cycle after the enqueue's, with its debt taken
straight from the context words in cycle 4, brought synthesis to 41,596 cells and 8,204 registers. Its detailed
route ended with 3,040 violations, most of them on M2 and M4 between the flow-context macros and in the north
strip above them, and extraction then refused the layout (674 faults), so it is not taken.

One multiplier of the finish-time increment for the enqueue (cycle 4) and the dequeue (cycle 7) brought synthesis
to 41,361 cells and 8,220 registers on top of the dropped registers. Its global route led long wires round
congested bins, so that setup read -245 ps on the global route and -128 ps on extraction, and the incremental route left
2,735 markers, so the run was stopped. Its placement is the same with the new scan order, and a second run
on it read -507 ps on the global route after the tree. Both RTL changes pass the bench with the same lines as the main branch,
and may route on another draw of synthesis or placement.

Two settings of the router's repair were run from the same placement input as the dropped registers and stopped
once the tree stage showed no gain: slack beyond the target given to area (48,259 placed cells after placement
and 49,298 after the tree, against 48,277 and 49,281), and a lower price of period in area (47,888 after
placement, but 49,681 after the tree and 50,132 after the global-route repair, the same as without it). Both
change cell sizes rather than the number of buffers.

Taken with the class turns
--------------------------

The RTL of run record *Class turns and session waits* (the jumps, the counts of parks and the parker's debt) adds
to the slice, and the layout of commit f0a1246 takes both together. Figures from the flow's reports and
``make check-figures``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice area changes alone
     - With the class turns
   * - slice synthesis, cells and registers
     - 42,330 and 8,257
     - 43,077 and 8,531
   * - slice placed cells (hold buffers)
     - 50,098 (1,339)
     - 51,298 (1,651)
   * - slice setup at SS and hold at FF (flow)
     - +13.2 ps and +12.0 ps
     - +21.0 ps and +11.1 ps
   * - top placed cells (hold buffers)
     - 39,237 (1,460), laid out on the slice before
     - 38,923 (1,673)
   * - placed cells in all
     - about 339,825
     - 346,711

The class turns add 274 registers (the rounds and jumps of each class, 6-bit round stamps and 2-bit counts of
parks in the entries, the pop's jump budget) and about 750 synthesized cells, of which the calendar's release
worker keeps none, since it never pops. Hold buffers move by several hundred between netlists, as above, and the
slice's 1,651 are within the 2,000 allowed.

Not checked on these layouts
----------------------------

No gate-level simulation ran on them. Synthesis notes that one register without a reset was taken to power up at
the only constant that it can load, which a simulation from a random start could show.
