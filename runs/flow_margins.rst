Flow margins against sign-off
=============================

The layout flow repairs hold and slew with margins on top of what the SDC holds: 10 ps of hold at the tree
and global-route stages, 2 ps on extracted wires, a slew margin of 15 % (slice) and 30 % (top), and an ECO
slew limit of 280 ps against the specification's 320 ps at SS. We measured how far the flow's timer reads
from sign-off's, pin by pin and endpoint by endpoint, to derive these margins from data.

The databases are those of release 1.1 (commit 2143740): ``build/shaper_slice`` and ``build/shaper_top``
(stages cts, route or groute, final), ``build/shaper_slice_eco`` and ``build/shaper_top_eco`` (final),
with sign-off's outputs of the same layouts under ``build/signoff``. The flow scripts were taken from the
same commit. Every figure below names its probe run, whose table and log ``make margin-probe`` writes
under ``build/checks/margins``; they are not committed.

Method
------

``scripts/margin_probe.tcl`` opens one database at one corner in one timer session and writes every pin's
worst slew and every endpoint's hold and setup slack. It sets the timer up in either of two ways:

.. list-table::
   :header-rows: 1

   * - Setup
     - Libraries and constraints
     - Wires
   * - flow
     - the stage scripts' own (kit, settings, read_stage with a built tree, wire values, hooks; kit update
       for the ECO levels)
     - the flow's extraction (``extract``), placement or global-route estimates, or a SPEF
   * - sign-off
     - the Liberty list, SDC and mode variables of sign-off's own script for that corner and mode, with the
       SPEF read before and after the SDC, propagated clocks and on-chip variation
     - sign-off's SPEF

The sign-off setup runs in OpenROAD on sign-off's own database, because that database is in an older
schema than the router reads. It was checked against sign-off's own results. Setup slack of the slice at
SS matches ``sta.tsv`` to 0.01 ps at all 17825 endpoints (``slice_so_SS``), and the SE pin below reads
310.45 ps against 310.454 ps in ``max_slew.rpt``.

``scripts/margin_compare.py`` joins two tables by name. Hold and setup are compared with sign-off's
``sta.tsv`` of the same layout. Hold percentiles are given for the endpoints whose sign-off slack is under
50 ps, since the margin only matters there, and a positive difference means the flow reads more slack than
sign-off. A run is started with ``make margin-probe`` (``PROBE_CONFIG``, ``PROBE_STAGE``, ``PROBE_CORNER``,
``PROBE_LIBS``, ``PROBE_WIRES``, ``PROBE_MODE``, ``MARGIN_WORK``).

Slew gap on scan_en
-------------------

After the kit-update ECO the slice's worst slew at sign-off was 310.5 ps on the SE pin of
``u_aux.u_refill.negative$_SDFF_PP0_``, a 66-load leaf of the scan_en tree. The flow's timer reads
252.3 ps there on its own extraction (``slice_eco_flowext_SS``) and 249.7 ps on sign-off's SPEF with
either setup (``slice_eco_flowso_SS``), so neither extraction nor the Liberty copies, mode or SDC handling
explain it.

The cause is the case analysis on scan_en. Both modes hold it constant (0 in func, 1 in shift), and the
router's timer then gives every driver in the held tree an output slew of 0 ps. Only the wire's own
degradation is left at the loads. Sign-off's timer still times the drivers' arcs with the slew they
receive. A trace of the drive chain shows it:

.. code-block:: text

   flow      rebuffer71/A BUFx12f  slew   2.61   rebuffer71/Y  0.00   SE 249.13
   sign-off  rebuffer71/A BUFx12f  slew 183.99   rebuffer71/Y 131.97   SE 310.45

With scan_en's case analysis lifted (``PROBE_CASE=free``), the flow's timer reads 310.52 ps at that pin
(``slice_eco_flowsofree_SS``), and the held nets agree with sign-off to within 1 ps. Because the flow's
slew checks (``report_check_types -max_slew`` in the ECO's slow-net buffering) never see these slews, the
280 ps limit could not catch the pin. The flow's repair of these nets must run with the case analysis on
scan_en lifted, for example by ``unset_case_analysis [get_ports scan_en]`` before the slew steps.

Slew, sign-off minus flow, at SS
--------------------------------

Timed nets are all nets except those held by case analysis. The ratio counts pins whose sign-off slew is
100 ps or more.

.. list-table::
   :header-rows: 1

   * - Level, wires (run)
     - Pins
     - p99 (ps)
     - p99.9 (ps)
     - Max (ps)
     - Ratio p99.9
     - Ratio max
   * - slice ECO, sign-off SPEF, timed (``slice_eco_flowso_SS``)
     - 203564
     - 0.2
     - 0.4
     - 1.6
     - 1.00
     - 1.00
   * - slice ECO, sign-off SPEF, held (``slice_eco_flowso_SS``)
     - 8876
     - 185.6
     - 239.1
     - 247.3
     - 243.6
     - 365.5
   * - slice ECO, flow extraction, timed (``slice_eco_flowext_SS``)
     - 203564
     - 0.1
     - 2.8
     - 12.5
     - 1.05
     - 1.09
   * - slice, flow extraction, timed (``slice_flowext_SS``)
     - 203564
     - 0.1
     - 2.8
     - 11.5
     - 1.04
     - 1.09
   * - top, flow extraction, timed (``top_flowext_SS``)
     - 151248
     - 6.2
     - 14.4
     - 56.8
     - 1.29
     - 1.43
   * - top, flow extraction, held (``top_flowext_SS``)
     - 9793
     - 107.5
     - 129.8
     - 134.8
     - 77.5
     - 82.4
   * - top ECO, flow extraction, timed (``top_eco_flowext_SS``)
     - 151252
     - 6.7
     - 15.6
     - 61.4
     - 1.27
     - 1.43
   * - top, flow extraction, scan_en lifted (``top_flowext_SS_free``)
     - 161041
     - 6.0
     - 14.1
     - 56.8
     - 1.27
     - 1.43

The sign-off references are ``slice_eco_so_SS``, ``slice_so_SS``, ``top_so_SS`` and ``top_eco_so_SS``. On the top the worst
pins at sign-off are read slower by the flow (``_43356_/A1``, 266.8 ps at sign-off, 278.0 ps in the flow).

Hold, flow minus sign-off, at FF (func)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Level, wires (run)
     - Ends under 50 ps
     - p99 (ps)
     - p99.9 (ps)
     - Max (ps)
   * - slice, placement estimates on final (``slice_flowpl_FF``)
     - 15614
     - 7.9
     - 18.0
     - 51.9
   * - slice, placement estimates on cts (``slice_ctspl_FF``)
     - 15614
     - 8.2
     - 20.2
     - 96.8
   * - slice, global-route estimates on route (``slice_routegr_FF``)
     - 15614
     - 6.4
     - 14.8
     - 51.7
   * - slice, flow extraction of final (``slice_flowext_FF``)
     - 15614
     - 4.7
     - 6.7
     - 9.7
   * - slice ECO, flow extraction (``slice_eco_flowext_FF``)
     - 15426
     - 5.0
     - 7.0
     - 8.2
   * - top, placement estimates on final (``top_flowpl_FF``)
     - 15763
     - 21.9
     - 39.3
     - 54.1
   * - top, placement estimates on cts (``top_ctspl_FF``)
     - 15763
     - 5.0
     - 9.1
     - 36.6
   * - top, global-route estimates on groute (``top_groutegr_FF``)
     - 15763
     - 9.3
     - 17.8
     - 25.2
   * - top, flow extraction of final (``top_flowext_FF``)
     - 15763
     - 3.7
     - 6.5
     - 9.8

The cts and route databases hold an earlier netlist, so their rows compare endpoints whose fan-in was
changed later by hold repair. The rows on the final database are the cleaner ones. The slice's shift mode
at FF gives the same figures as func (``slice_flowext_FF_shift``). At SS the slice reads p99 5.4 ps,
p99.9 9.7 ps and at most 34.2 ps on placement estimates (``slice_flowpl_SS``), less than at FF.

Setup at SS on the flow's extraction is pessimistic on the slice's 222 endpoints under 50 ps (flow minus
sign-off at most -0.9 ps, ``slice_flowext_SS``). On the top's 31 such endpoints the flow is optimistic by
3.3 to 9.8 ps (``top_flowext_SS``), which the top's setup margin of 15 ps covers.

Proposed margins
----------------

Each stage's hold margin covers the 99th percentile of its own estimate's excess over sign-off. The tail
beyond it is left to the ECO, whose margin on extracted wires covers the 99.9th percentile.

.. list-table::
   :header-rows: 1

   * - Setting
     - Now
     - Slice
     - Top
     - Derivation
   * - ``hold_margin`` (tree)
     - 10 ps
     - 8 ps
     - 10 ps
     - p99 on placement estimates (slice 7.9 ps). The top's 21.9 ps on the final database sits on ends that
       global route repairs, and p99 on the cts database is 5.0 ps, so the top keeps 10 ps.
   * - hold margin at global route
     - 10 ps
     - 7 ps
     - 10 ps
     - p99 on global-route estimates (6.4 ps, 9.3 ps)
   * - ``eco_hold_margin``
     - 2 ps
     - 7 ps
     - 7 ps
     - p99.9 on extraction (6.7 ps, 6.5 ps). The largest differences, 9.7 ps and 9.8 ps, are then left to
       sign-off.
   * - ``eco_slew_limit``
     - 280 ps
     - 290 ps
     - 280 ps
     - 320 ps over the largest ratio on timed nets (slice 1.09). The top's ratio reaches 1.29 at p99.9, so
       its limit stays. Both only hold with scan_en's case analysis lifted in the slew steps.

The port hold margin (12 ps) and the slew margins of repair_design at global route were not measured.

Release 1.2 takes these margins, with one change: the top's slew limit went down to 270 ps, since the kit
update raised the bus repeaters' input slews by up to 10% and its ECO otherwise had to size repeaters on the
spine (run record *Area and power recovery*). The plan's section Flow margins lists them.

Unchecked
---------

The ECO levels' hold at SS, the top's shift mode and the ECO top's hold at FF were not run. The top's extraction differs from
sign-off's by up to 56.8 ps of slew on timed nets, which is far more than on the slice, and the cause was
not looked into. The SRAM write-data pins (``wd_in``) read over 1 ns of slew on both timers and are
checked against the macros' own limits, so they were left out of the slew limit.
