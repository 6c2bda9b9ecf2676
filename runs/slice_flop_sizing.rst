Slice: repairs that size the scan flops
=======================================

This trial was not adopted at first, because the ECO's route did not close on it. Its change to the flow was
adopted in commit 04b815a, together with the changes of run record *Slice timing closure of release 1.5*, which
let the ECO's route close; the patch that this record kept is therefore gone from ``runs/``.

The slice missed setup at SS by 86.3 ps on 679 endpoints in the flow's final timing (commit f324cb3). Every
register of the layout was an ``SDFHx1`` in LVT, because the kit file keeps ``SDF*`` out of every repair, and
the scan swap only maps each flop to its twin. On the final database the failing registers spent 57 to 128 ps
(71.5 on average) from clock to QN, and the worst path launched from an ``SDFHx1`` that took 93.8 ps into
6.5 fF. At SS the library gives, into 5.76 fF:

.. list-table::
   :header-rows: 1

   * - Cell
     - Clock to QN, rise (ps)
     - Area (um2)
   * - ``SDFHx1_ASAP7_75t_L``
     - 86.9
     - 0.365
   * - ``SDFHx2_ASAP7_75t_SL``
     - 64.2
     - 0.379
   * - ``SDFHx4_ASAP7_75t_SL``
     - 47.8
     - 0.452

Trial
-----

The trial's slice settings name the scan flops that repairs may choose (``sized_flops``), and the kit file frees
them after its dont-use list. They are the four LVT sizes and the SLVT ones from x2 up, as ``SDFHx1`` in SLVT
is a kit-update cell. Timing-driven global placement still sees the flops as synthesized. With the flops free
there as well, placement met setup by 34.5 ps and the tree by 8.8 ps, but global placement spread the logic
otherwise (HPWL 406,756 um against 397,867 um), and the detailed route stalled at 195 markers under the lowest
pins of flow context 2, at (118.8, 36.0) um.

Results
-------

Both columns come from the same netlist. The first is the layout of commit f324cb3 at 8 threads, whose
placement and tree repeat to the digit at 4 threads, and the second ran at 4 threads. Its last three rows are the
ECO database extracted with connection faults allowed, because the ECO's route left markers (below), so they
come close to what the final stage would read.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flops as synthesized
     - Sized flops
   * - placement: WNS, TNS, failing
     - -60.7 ps, -3.70 ns, 182
     - -17.6 ps, -0.26 ns, 41
   * - tree, repaired
     - -101.8 ps, -16.38 ns, 483
     - -17.2 ps, -0.22 ns, 53
   * - global route, repaired
     - -132.6 ps, -38.54 ns, 1,113
     - -73.1 ps, -10.87 ns, 508
   * - ECO input, extracted
     - -115.1 ps, -21.08 ns, 660
     - -64.0 ps, -1.81 ns, 185
   * - final (extracted after the ECO)
     - -86.3 ps, -21.42 ns, 679
     - -27.3 ps, -1.23 ns, 183
   * - hold at FF after the ECO
     - +4.7 ps
     - +8.1 ps
   * - placed cells after the ECO
     - 54,242 (8,638 um2)
     - 53,413 (8,588 um2)

The repairs took 651 flops out of ``SDFHx1``. After the ECO there are 258 ``SDFHx4`` and 165 ``SDFHx2`` in
SLVT, and 191 ``SDFHx2`` in LVT, for 24 before. The worst family left is ``u_dequeue.rewrite_unlimited`` to
``fc_port_select`` (-27.3 ps), then the read data of flow context 1 into ``u_enqueue.reply_data`` (29 ends,
-24.6 ps). On the failing paths the skew is now the largest term after logic (57 ps on average).

What failed
-----------

The route stage closed with no marker, but the ECO's incremental route left 21 markers after three rounds,
at (118.4 to 120.9, 33.6 to 37.3) um, on the read data of flow context 2 (``rd_out[119]`` and others). The
final stage's first two passes kept all 21, and the run was stopped in its third, so the flow did not reach
its figures. The ECO added 690 hold buffers for 402 before and routed 1,882 nets again for 980. Routing the
nets with a pin within 3 um of a marker again (429 nets) was stopped at 82 markers, where the count no longer
fell. Letting the ECO's power recovery take SLVT flops back to LVT where they had the slack moved 32 more
cells and left the 690 hold buffers as they were, so it was stopped before its route and not kept.

With LVT sizes alone, placement read -36.2 ps and the tree -8.7 ps on 2 endpoints, but the route stage's
repair grew the netlist to 54,470 cells and the detailed route left 56 markers along x = 119.7 um in the
logic band. The east edge of flow context 2 (x = 119.0 um) stopped all three routes, so the channel mouth there still
needs room of its own before this change can be taken. Sign-off, the bench and the equivalence of the final
netlist were not run.
