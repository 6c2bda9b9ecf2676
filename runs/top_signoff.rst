Top sign-off
============

The closure sign-off left three misses at the top: four ``scan_en`` trunk pins over the slew limit (0.521 ns
at SS), two V0.M1.AUX.3 markers of the kit's deck in the spine, and flat hold at SS short by 2.5 ps at one
port register. Each was traced to its cause and fixed in the top's scripts (commit 6e39c5d). The top was then
laid out again from its floorplan, and run whole alone on the machine (``signoff run
signoff/shaper_top.toml --record`` on commit 9bcf9fb, about 43 minutes, most of it in the deck)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS shaper_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slew on the scan-enable trunk
-----------------------------

The port buffer (BUFx12f) drove the six top-level branch buffers of the planned tree alone. They sat at their
loads' centroids along the spine, from x = 157 um to 458 um, so the port buffer's net spanned the die. The
router took it on M2 to M4, and extraction read 0.48 to 0.52 ns at the two eastern branches. A stronger
driver does not help on a wire that long, so the tree gained two levels (three branches in 150 um squares,
then the die's halves) and a repeater halfway to every trunk load more than 90 um from its driver. The place
stage now reports::

   scan_en_level3: 6 buffers
   scan_en_level4: 2 buffers
   scan_en trunk repeaters: 4

No ``scan_en`` pin is in the flow's slew report after the ECO stage. The new route moved two middle segments
of the bus onto M2 across the spine (93 um of M2 on ``bus_repeater_net466``), which read 367 ps. Their planned
repeaters were dont-touch, so the ECO stage's buffer for slow nets skipped them. The ECO stage now releases
the bus repeaters just before that step, which gave 21 nets one buffer each. Sign-off's worst slew is 0.267 ns
(``_43356_/A1``, SS), against 0.521 ns before.

V0.M1.AUX.3 in the spine
------------------------

Both markers lay inside standard cells (an AOI21x1 mirrored FN and an OR2x2 mirrored FS). At each, a router
wire on M1 of the same net ran 3 nm off the centre of the cell's M1 pin, so the merged M1 beside the cell's V0
was 21 nm wide, and the deck wants V0 exactly as wide as M1. The detailed route of the top started at M1, while
the slice's starts at M2. It now starts at M2 too. The route closed with no marker (85 s), the sign-off routing
check passed, and the deck ran 258 rules with no marker outside the classes that stock blocks break too.

Flat hold at the ports
----------------------

Flat timing read the port register ``u_input.capture_data_q[37]`` 10 ps worse than the top's own run, because
the slices' registers may sit up to half a clock-buffer step off the top's mean and port budgets count from the
mean of all registers. The ECO stage now repairs hold with 12 ps more at the data inputs (``desc_in_*``,
``desc_out_ready``, ``bus_in_*``), as a lower minimum input delay in the flow's session only.
``make check-flat-timing`` on the sign-off run's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - sched_clk setup
     - sched_clk hold
     - bus_clk setup
     - bus_clk hold
   * - SS func
     - +25.0 ps
     - +21.3 ps (was -2.5)
     - +82.3 ps
     - +32.8 ps
   * - FF func
     - +226.5 ps
     - +9.2 ps (was +6.6)
     - +182.2 ps
     - +10.1 ps
   * - SS shift
     - +7,416.7 ps
     - +26.9 ps
     - +7,688.3 ps
     - +32.8 ps
   * - FF shift
     - +7,642.5 ps
     - +9.2 ps
     - +7,805.6 ps
     - +10.1 ps

Shift mode had not been run flat before.

Figures of the whole run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure layout (4777d6f)
     - This layout (6e39c5d)
   * - setup, SS
     - +38.7 ps
     - +37.8 ps
   * - hold, FF
     - +7.3 ps
     - +9.2 ps
   * - worst slew, SS
     - 0.521 ns (4 pins over)
     - 0.267 ns
   * - IR drop, VDD and VSS
     - 1.13%, 1.15%
     - 1.14%, 1.24%
   * - kit DRC markers outside stock classes
     - 2
     - 0
   * - placed cells
     - 43,223
     - 43,603
   * - power (with the slices' Liberty power)
     - 427 mW
     - 427.4 mW
   * - mutants
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20

The deck ran on 402 of the die's 2,010 windows, as the sign-off command draws them. The levels check read the
slice's whole run of the last session, whose layout is unchanged.
