Spare cells
===========

Release 1.3 puts spare cells into the base layers of the slice and the spine, takes the kit-update ECO again
on the new base, and tries the metal-only ECO stage at both levels. The RTL, the outline, the SRAMs, the top's
pins and every limit are those of release 1.2.

Mix, count and reach
--------------------

The mix and its reasons are in the plan, section Spare cells. One cluster is two INVx1, a BUFx2, two NAND2x1,
two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an OAI22x1, an XOR2x1, an XNOR2x1, two SDFHx1 and a TIELOx1
and a TIEHIx1, all LVT: 17 cells and 2.2 um2. None of them is banned by the kit update.

Figures from ``make check-figures`` on the layouts of commit cd0ddae, the reach on the placed result:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of placed cells
     - Spare area
     - Largest distance to a full cluster
     - Spare register to its leaf driver
   * - slice
     - 33
     - 561 (66 registers)
     - 1.18% of 47,702
     - 72.7 um2 (0.27% of the core)
     - 25.5 um
     - 1.1 to 33.9 um
   * - top
     - 35
     - 595 (70 registers)
     - 1.43% of 41,555
     - 77.1 um2
     - 25.4 um
     - 1.3 to 38.0 um

The spares' leakage, from the LVT Liberty's state-independent values, is 0.70 uW a slice and 0.75 uW at the
top at TT, and 6.8 and 7.2 uW at SS, 48 uW in all at SS. Against a slice's 1.47 mW of leakage that is 0.05%.

Placement
---------

The first attempt created the clusters in the scan stage, before the first global placement, fixed them, and
stitched the chains through them there. The slice's clock tree then came out a level deeper (path depth 12 to
14 against 10 to 13, mean register arrival 322 ps at SS against 282 ps in release 1.2), the slice took 2,080
hold buffers (limit 2,000; 1,717 in release 1.2), and the flow's incremental route after its last repair ended
with 52 markers at the corners of two macros. Taking the spare registers off the clock while the tree was built
changed nothing: the tree was the same depth, so the registers were not its cause. Global placement had moved,
and the tree builder followed it.

The clusters now go in after global placement and before detailed placement, and each spare register joins the
chain of the nearest register on the free-running clock, ahead of it. Global placement then sees the netlist of
release 1.2, and the slice's tree came out at a mean register arrival of 293 ps at SS (path depth 10 to 12).
The registers still come off the clock for the tree and hang on the nearest leaf afterwards.

.. list-table::
   :header-rows: 1

   * - Slice, flow
     - Release 1.2
     - Spares before global placement
     - Spares after global placement
   * - mean register arrival at the tree, SS
     - 282 ps
     - 322 ps
     - 293 ps
   * - hold buffers (scan inputs)
     - 1,717 (588)
     - 2,080 (630)
     - 1,615 (550)
   * - markers after the last incremental route
     - 0
     - 52
     - 0

Sign-off before and after
-------------------------

The record runs of sign-off (``--record``, with the size, placement, routing, power, slack, electrical, lvs,
constrained and exceptions checks) on the layouts of commit cd0ddae, against the release run of release 1.2.
Setup is at SS and hold at FF, both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
     - Slice ECO 1.2
     - Slice ECO 1.3
     - Top ECO 1.2
     - Top ECO 1.3
   * - setup (ps)
     - +26.7
     - +26.9
     - +19.0
     - +23.4
     - +16.9
     - +17.0
     - +6.6
     - +1.2
   * - hold (ps)
     - +12.4
     - +11.2
     - +10.7
     - +9.2
     - +12.6
     - +11.3
     - +11.0
     - +9.5
   * - slew at SS (ns)
     - 0.250
     - 0.264
     - 0.247
     - 0.265
     - 0.273
     - 0.286
     - 0.268
     - 0.285
   * - TT workload power (mW)
     - 64.41
     - 64.34
     - 423.67
     - 423.67
     - 64.60
     - 64.52
     - 426.06
     - 426.07
   * - placed cells
     - 47,387
     - 47,702 (47,141 without spares)
     - 39,648
     - 41,555 (40,960)
     - same
     - same
     - same
     - same
   * - hold buffers (scan inputs)
     - 1,717 (588)
     - 1,615 (550)
     - 2,566 (187)
     - 2,799 (211)
     - same
     - same
     - same
     - same

Placed cells in all are 327,767 with the spares and 323,806 without, against 323,970 in release 1.2 and the
310,000 asked, which stays open. The kit-update ECO kept every spare where it was, at both levels
(``make eco-targets``), and kept 100% of the placement, as before.

The top's kit-update ECO now takes 22.2 ps of setup (+23.4 to +1.2 ps), against the 10 ps that the plan leaves
it. Its worst paths run from ``u_steer.g_skid[1].u_skid.count[1]`` into ``u_steer.enq_data_q[2][12]`` and
its neighbours; the valid path into ``u_input.capture_data_q`` is no longer among them (+21.8 ps after the ECO
in the flow's timer, against +6.6 ps on the worst). Its capture registers keep hold buffers at D on 58 bits,
which we leave, because they no longer bind. A second ECO with a setup margin of 20 ps in place of 10 gave
+6.4 ps in the flow's timer, no better: the in-place Vt swaps have nothing left on those paths, and a round
that sizes and buffers would route again. The ECO's +1.2 ps stands as a weakness.


Metal-only ECO trial
--------------------

The trial at each level rebuilds the next state of the two low bits of a count from spares of every kind
in the mix and moves the upper bit onto a spare register (change files ``flow/slice/metal_eco_trial.tcl`` and
``flow/top/metal_eco_trial.tcl``). The cells that they replace stay in place, disconnected, with their inputs
tied low.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - function
     - ``u_frame.unit_cycle[5:6]``, increment with synchronous reset
     - ``u_config.used_q[0:1]``, up and down count with reset
   * - spares used
     - 10 gates (inv, buf, nand2, nor2, xor2, aoi21, oai22) and ``spare_c20_reg0``, from clusters 19 and 20
     - 9 gates (nor2, xnor2, buf, nand2, inv, aoi22, xor2, aoi21) and ``spare_c24_reg0``, from clusters 7 and 24
   * - cells replaced
     - 4 gates and ``u_frame.unit_cycle[6]``
     - 7 gates and ``u_config.used_q[1]``
   * - nets routed again
     - 19
     - 19
   * - longest new wire
     - 50.1 um (the spare register's scan link)
     - 102.0 um (the reset, ``net5535``, taken to a spare buffer)
   * - other nets and supplies (``make metal-eco-targets``)
     - unchanged, 0 moved
     - unchanged, 0 moved
   * - sign-off frozen, ``keep = ["base_layers"]``
     - pass, 0 cells added, removed, resized or moved
     - pass, 0 cells added, removed, resized or moved
   * - sign-off equiv
     - pass (8,966 registers' next states)
     - pass (9,469 registers' next states)
   * - sign-off routing
     - pass, 0 violations
     - pass
   * - sign-off lvs
     - pass
     - pass
   * - sign-off drc
     - pass
     - pass
   * - sign-off slack
     - pass, setup +17.0 ps, hold +11.3 ps
     - fail, setup -1.8 ps at SS on ``u_steer.g_skid[1].u_skid.count[1]`` to ``u_steer.enq_data_q[2][12]``
   * - scan shift (``make check-scan`` on the trial's netlists)
     - 6 of 6 chains
     - 41 of 41 chains

The top's slack miss is not on the change: the path is the one on which the kit-update ECO left +1.2 ps, and
the trial's new wires beside it add about 3 ps. A real fix at the top would need more margin on that path
first. On the layouts of the first attempt, the top's change first took ``spare_c07_xnor20``, whose output pin the
held bus wires shut in. The route stopped, the stage noted the spare and took ``spare_c25_xnor20`` in a second
pass. On the final layouts the change maps to clusters 7 and 24 and needs one pass. No spare kind ran out and the router
moved no held wire at either level. The top's sign-off run took 47 minutes beside other runs, most of it in
the DRC deck. Both sign-off runs were partial (``--only frozen,equiv,routing,lvs,drc,slack``).


What was not done
-----------------

- The trial's sign-off runs were partial, so no power, electrical, IR or whole-run verdict stands for them.
- The top trial misses setup by 1.8 ps, as above, and stays a listed miss of the trial.
- Spare registers sit up to 33.9 um (slice) and 38.0 um (top) from their leaf driver. A fix that takes one
  adds that wire's delay to its clock; we did not time a register taken from the farthest cluster.
- The spares' distance figure counts from each cell's origin, not its pins; at 25.5 um against 30 it leaves
  the difference well inside the bound.
- Placed cells in all stay over the 310,000 asked, with and without the spares.
