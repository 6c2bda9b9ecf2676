ECO closure
===========

Release 1.0 left the kit-update ECO open on one slice pin: ``rebuffer4111/A`` read 0.3205 ns of slew at SS
(func and shift) against 0.32 ns, on ``net14305``, which the signed-off route takes 181 um round the north
strip for one load 25 um from its driver (direct length 36.2 um). Three earlier rounds that routed again
had each changed 130 to 500 untouched nets and lost 113 to 140 ps (run record *Kit-update ECO*). This record
finds the cause in the routing step, fixes it there, and closes both ECO levels.

Cause, as read from the logs
----------------------------

The third failed round (the three slow drivers sized from BUFx2 to BUFx4, their six nets routed again) was run
once more on the signed-off slice: commit cffcbe3's slice ECO stage with its slew round on and its in-place
growth left out, with ``scripts/route_probe.tcl`` recording each net's guides and wire before the round, after
the incremental global route and after the detailed route:

::

   eco: 6 nets to route again
   EXP after_round_grt: guides changed 4, wires changed 6
   EXP after_round_grt guides: net1199 net14304 net14305 net14306
   EXP after_drt: guides changed 4, wires changed 165
   repaired               SS   setup    -113.5      91

The session reads a routed database whose guides are stored in it; ``global_route -start_incremental`` keeps
them, and ``-end_incremental`` gave new guides only to the ECO's own nets. The global route was incremental.
The detailed route was where untouched nets changed. The router's detailed route loads every wire in the
design and may move one to make way for the nets it routes (its help, quoted in ``tools/logs/eco_closure.txt``
with its log). In that round the router counted 86 violations at its first pass, shorts and spacing on M2 and M4,
and went through four starts (86 and 12; 7, 118, 90, 81, 73 and 56; 7; 2, 5 and 0) before it ended clean.

Three nets of about 200 um (``net14304``, ``net14305``, ``net14306``), routed direct through the full north strip
at once, began with 86 markers against loaded wires. Clearing them over four starts ripped up loaded nets, and
six left the strip round the macros (``route_diff.py`` against the signed-off DEF, 190 nets changed):

.. list-table::
   :header-rows: 1

   * - Net
     - Signed off (um)
     - After the round (um)
   * - ``net2834``
     - 118.8
     - 263.1
   * - ``net1059``
     - 102.5
     - 257.6
   * - ``net1267``
     - 84.4
     - 248.8
   * - ``_22840_``
     - 80.0
     - 247.3
   * - ``net679``
     - 73.8
     - 240.3
   * - ``_14784_``
     - 78.6
     - 229.5

Those are the setup paths that lost 113.5 ps. The same session with only ``net14305`` stripped of its wire
(no cell changed) gave that net 38.0 um, began the detailed route with 27 markers, and shifted other nets by
2.6 um at most. The fixed round (below) began with 16 and ended clean in its first start. A detailed route
without timing changed 69 nets against 64 with timing, and is not used.

At the top, release 1.0's ECO buffered every net over the frozen flow's own 280 ps margin (47 buffers), routed
96 nets again, and the DEF comparison shows 677 changed nets. Re-run with the new report, that round's router
moved 599 nets, four of them by 16.3 to 21.6 um (``bus_repeater_net412`` 122.8 to 144.3 um).

Fix
---

The ECO stage's round (``kit_round`` in ``flow/common/kit_update.tcl``):

* routes only the ECO's nets: nets of new, resized or moved cells, and nets named by the stage. Only those lose
  their wires, inside one incremental global route;
* checks that no other net got new guides (the stage stops if one did);
* writes ``reports/kit_route_roundN.rpt``: each ECO net with its reason (new, resized, moved, detour) and every
  other net whose wire length changed, marked as moved by the router, with its lengths before and after;
* stops the stage if the detailed route leaves a marker.

Each level names as a detour any net with a cell pin over the ECO's 300 ps target whose wire runs over twice
its pins' half-perimeter plus 20 um, and routes those alone first, before any resize; the slice had one, the
top none. A sizing round follows only
where a miss is left. The top buffers at the ECO's own 300 ps target, as the slice does. The frozen flow's ECO
stage buffers at 280 ps, which leaves 40 ps for sign-off's timer reading some pins slower than the flow's: the
slice's worst pin below reads 270 ps in the flow and 310.5 ps in sign-off, on the same parasitics. At 300 ps
that margin is not assumed but checked by the sign-off run, whose worst top pin is 0.287 ns.
``make eco-targets`` then compares each ECO DEF with the signed-off one (``scripts/route_diff.py``,
``build/LEVEL_eco/route_changes.json``). It fails if a net that the ECO did not route grows by over 10 um, is
added or removed, or if any net loses its wire. ``make check-route-diff-cases`` shows it failing on 11 bad
inputs, each with its own message, and passing on 2 good ones.

Nets changed, before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - Level, round
     - ECO's nets
     - Nets moved by the router
     - Largest growth of a moved net
     - Nets whose wires changed (DEF against signed off)
   * - slice, release 1.0 (in place only)
     - 0
     - 0
     - -
     - 0
   * - slice, third failed round, run again
     - 6
     - 184
     - +167.3 um (``_22840_``)
     - 190
   * - slice, fixed: ``net14305`` alone
     - 1
     - 111 (57 of them change length)
     - +1.4 um
     - 112
   * - top, release 1.0 (47 buffers at 280 ps)
     - 96
     - 599 changed length
     - +21.6 um
     - 677
   * - top, fixed (2 buffers, 1 driver sized, at 300 ps)
     - 6
     - 14 (10 change length)
     - +0.9 um
     - 20

``net14305`` went from 181.1 um to 38.0 um. At the top the two buffers split ``_09375_`` and ``_09391_``
(120 um each) in half, and ``load_slew8829`` went from BUFx3 SLVT to BUFx8 LVT, as in release 1.0.

Slice pin, setup and hold
-------------------------

Sign-off figures (whole runs of ``signoff/shaper_slice_eco.toml``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 ECO
     - ECO closure
   * - ``rebuffer4111/A`` slew, SS
     - 0.3205 ns (over 0.32)
     - 0.059 ns (flow timer on sign-off's SS parasitics)
   * - worst slew, SS, func and shift
     - 0.3205 ns
     - 0.3105 ns (see below)
   * - setup, func: SS / FF
     - +19.081 / +189.87 ps
     - +19.083 / +189.87 ps
   * - hold, func: SS / FF
     - +24.634 / +8.984 ps
     - +25.048 / +8.984 ps
   * - setup and hold, shift: SS / FF
     - +4584.7 ps, hold +24.6 / +9.0 ps
     - +4586.5 ps, hold +25.0 / +9.0 ps
   * - cells resized / added / moved, nets rerouted (sign-off's frozen figures)
     - 9 / 0 / 0, 0
     - 9 / 0 / 0, 112
   * - static IR drop, VDD / VSS
     - 0.47 / 0.42%
     - 0.47 / 0.42%
   * - power (TT, workload)
     - 65.1 mW
     - 65.1 mW
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS, 31 checks

Setup keeps the ECO's 10 ps margin (+19.1 ps at SS), unchanged by the fix.

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS shaper_slice_eco: 31 passed; not applicable: antenna, levels, faults

Two earlier runs of the fixed layout failed for the pending list alone. The first was left with the
``shaper_slice_eco:electrical`` row after it had closed ("nothing fails under the pending row ... remove the
row"). The second, with ``--record``, was meant to come after the row had gone, but an empty grep had kept the
file. The third, with the row gone, passed.

The worst slew left in the slice is 0.3105 ns at SS on ``u_aux.u_refill.negative$_SDFF_PP0_/SE``. It sits on
the scan-enable net ``net71``, driven by a BUFx12f with 66 loads over 179 um of wire. The pins' half-perimeter
is 122 um, so this is no detour. The flow's timer reads it at 270 ps, with its own parasitics or with
sign-off's, so the ECO's 300 ps target did not reach it. In sign-off it read 0.2991 ns in the frozen design and
gained 11 ps from the kit's capacitance.

Top
---

The ECO top was run again with the new ECO slice's views (``make eco-top``): 9 bus repeaters to SLVT, one
driver sized and two buffers, 6 ECO nets routed again. Sign-off (``signoff run signoff/shaper_top_eco.toml
--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 ECO
     - ECO closure
   * - setup, func: SS / FF
     - +29.602 / +176.27 ps
     - +29.998 / +176.29 ps
   * - hold, func: SS / FF
     - +26.957 / +9.328 ps
     - +27.000 / +9.329 ps
   * - worst slew, SS
     - 0.2635 ns
     - 0.2874 ns
   * - static IR drop, VDD / VSS
     - 1.21 / 1.30%
     - 1.21 / 1.32%
   * - power with six slices (TT, workload)
     - 429.9 mW
     - 429.9 mW
   * - cells added / resized / moved, nets rerouted (sign-off's frozen figures)
     - 47 / 10 / 1, 677
     - 2 / 10 / 1, 20
   * - levels
     - OPEN (the ECO slice's run was OPEN)
     - PASS
   * - verdict
     - SIGNOFF OPEN (levels)
     - SIGNOFF PASS, 31 checks

::

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS shaper_top_eco: 31 passed; not applicable: antenna, faults, record

``make eco-targets``: both levels keep every placement but the top's one resized and moved driver (slice
55,329 of 55,329, top 45,734 of 45,735), no banned instance, and no change of outline, pins, macros or clock
roots.

Flat timing of both ECO netlists with the sign-off runs' parasitics (``make check-flat-timing-eco``) passes in
func and shift at SS and FF:

::

   corner  mode   group      check  wns_ps
   SS      func   sched_clk  setup  19.1
   SS      func   sched_clk  hold   25.0
   SS      func   bus_clk    setup  74.5
   FF      func   sched_clk  hold   9.0
   FF      func   bus_clk    hold   10.2
   SS      shift  sched_clk  hold   27.0
   FF      shift  sched_clk  hold   9.3
   flat timing SS func: PASS
   flat timing SS shift: PASS
   flat timing FF func: PASS
   flat timing FF shift: PASS

Failed attempts
---------------

Release 1.0's three attempts are in run record *Kit-update ECO*: a buffering and hold round at -140.2 ps with
about 500 nets moved, then 38 cells changed at -132.3 ps with 536 nets changed, then the three slow drivers
sized at -113.5 ps with 130 nets changed. Run again on the release 1.0 database with the new round's
reports, the third gave 190 changed nets and -113.5 ps. These rounds were then run on the same database:

* the slice's round with only the stuck driver sized (BUFx2 to BUFx4) and its two nets routed again: 64 nets
  changed, setup +10.0 ps in the flow. It passed, but it also changes a cell that a route alone does not need;
* the same with the detailed route run without timing: 69 nets changed, setup +10.0 ps;
* the top's ECO with the new round and the frozen flow's 280 ps buffering margin: 47 buffers, 96 ECO nets and
  599 nets moved, four of them by 16 to 22 um. This is over the 10 um bound of ``make eco-targets``, so the top
  now buffers at the ECO's 300 ps target.
