Release 1.2
===========

Release 1.2 is the area and power recovery of run record *Area and power recovery*, with the kit-update ECO
taken again on the new database. The release run of commit 5517b80 signed off the frozen design and the ECO
at both levels. An earlier release run, of f0cf199, failed the slice's pin file and was stopped.

Sign-off record
---------------

The record check compares each run's figures with ``runs/signoff.csv``, and a release run refuses
``--record``. The layouts' figures had moved, so the file was renewed first by ``signoff run ... --record``
with only the checks whose figures it keeps (size, placement, routing, power, slack, constrained,
exceptions), on a clone of commit 3c6c47f whose final DEFs are byte for byte those of commit f0cf199. The top
counts its slices' power from the slices' own runs only where these traced the slice's GDS, so the slices'
power was recorded in runs that also ran the lvs check. The renewed file is in commit f0cf199. It was
renewed the same way on the layouts of 58f3c92 (commit 5517b80), each run taking 9 to 12 minutes.

The release run of f0cf199
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` was started on a clean clone of commit f0cf199 with ``PNR_THREADS=8``
and 15 sign-off cores::

   signoff_all: 8 threads for place and route, 15 cores a sign-off run, sign-off flags '--release', began 2026-12-25 23:36 UTC on commit f0cf199
   layout                 PASS    721 s
   signoff shaper_slice   SIGNOFF FAIL shaper_slice (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults  (808 s)

Every check of the slice passed but ``rebuilt``, record included (the slice's figures below). The committed
``handoff/shaper_slice.pins`` differed from the one built: the north strip's partial blockage was made before
the pins, and the pin placer then assigned 264 of the slice's pins anew. Through the slice's views the top's
pin placer moved 1,434 of the top's pins as well, which the issue's terms forbid. The run was stopped during
the top's sign-off.

Two commits mend this. 5eb44cb makes the blockage after the pins, which gives the slice its committed pins
again. The top's pins still moved (its netlist changed, 29,013 cells against 29,310), so 7b886c3 gives every
top signal pin its shape from ``handoff/shaper_top.pins`` after the pin placer. Both pin files of the layout
built from 7b886c3 equal the committed ones.

Figures
-------

The whole slice run of f0cf199:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (f0cf199)
   * - setup at SS, hold at FF
     - +23.7 ps, +9.2 ps
     - +25.9 ps, +11.3 ps
   * - worst slew at SS
     - 0.299 ns
     - 0.254 ns
   * - static IR drop (VDD, VSS)
     - 0.47%, 0.42%
     - 0.46%, 0.46%
   * - TT workload power, leakage
     - 64.90 mW, 1.507 mW
     - 64.33 mW, 1.475 mW
   * - clock skew, port skew at SS
     - 66 ps, 17 ps
     - 43 ps, 19 ps
   * - kit DRC, LVS, router DRC
     - clean, pass, 0
     - clean, pass, 0

The record runs on the same layouts (sign-off, partial):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (SS)
     - Hold (FF)
     - TT workload power
   * - shaper_slice_eco
     - +15.3 ps
     - +11.4 ps
     - 64.51 mW
   * - shaper_top
     - +23.7 ps
     - +10.3 ps
     - 423.1 mW with the six slices
   * - shaper_top_eco
     - +3.5 ps
     - +10.3 ps
     - 425.5 mW

The layout of 7b886c3
---------------------

The layout built from 7b886c3 in the working tree (``make synth pnr-slice layout-top pin-files-signed``, then
the ECOs with ``make eco-slice eco-top eco-targets pin-files``) was checked by sign-off's slack, electrical and
rebuilt checks at all four configurations (``signoff run ... --only slack,electrical,rebuilt``), by
``make eco-targets``, ``make check-scan``, ``make check-figures``, ``make check-flow-reports`` and ``make
check-floorplan``. All of these passed::

   shaper_slice      setup +26.7 ps  hold +12.4 ps  slew 0.250 ns  pin file equal
   shaper_top        setup +10.2 ps  hold +10.6 ps  slew 0.251 ns  pin file equal
   shaper_slice_eco  setup +16.9 ps  hold +12.6 ps  slew 0.273 ns  pin file equal
   shaper_top_eco    setup  +3.9 ps  hold +10.8 ps  slew 0.273 ns  pin file equal
   ECO targets: PASS at both levels; no net routed again, none moved; banned cells 0
   scan shift: PASS at both levels; layout figures: PASS (4 of 5 targets met); flow reports: pass

The top's setup slack at sign-off, +10.2 ps on ``desc_in_valid`` into ``u_input.capture_data_q``, is under
the 15 ps that was asked for the frozen design, so that the ECO keeps its own 10 ps; the ECO top keeps
+3.9 ps. The flow read that path at +19.4 ps. Whole runs, flat timing, IR drop, DRC and LVS were not run on
this layout, and ``runs/signoff.csv`` holds the f0cf199 figures, against which this layout's top setup slack
lies 13.5 ps lower (within the record check's 17.4 ps).

The top's setup margin
----------------------

On the 7b886c3 top, sign-off's twelve worst setup paths ran from ``desc_in_valid`` into
``u_input.capture_data_q``. Each data bit meets the valid and enable paths in one AO32 ahead of its register,
and hold repair had put its buffers between that gate and the D pin (three or four a register, about 110 ps
at SS), where they protect the data bit's hold but also delay the valid path::

   desc_in_valid (in)          1.0096
   rebuffer4437/Y  (fanout 36) 1.1580
   _47576_/Y       AO32x1      1.2132
   hold9409, hold12049, hold9410, hold9411
   capture_data_q[39]/D        1.3263   slack 0.0102 ns

The data bits need that delay: their minimum input delay counts from the tree's mean arrival, and with 5%
OCV on both clock paths a port path needs about 40 ps at FF. The data ports' own branches have hundreds of ps
of setup. Commit 58f3c92 therefore pads them first. Ahead of each hold repair at the tree, on global routes
and on extracted wires, every ``desc_in_data`` bit whose worst hold path at FF is under the stage's margin
(10 + 12 ps, then 7 ps) gets an HB4xp67 delay cell before the first changeable pin on that path, up to three
in a row. Hold repair then has less to pad at those registers. An earlier try, passing the setup margin to hold
repair, changed nothing: the repair gave the same 83 and 1,474 buffers at the two stages.

.. list-table::
   :header-rows: 1

   * - Top (sign-off, slack check)
     - 7b886c3
     - 58f3c92
   * - setup at SS
     - +10.2 ps (desc_in_valid)
     - +19.0 ps (desc_in_valid)
   * - hold at FF
     - +10.6 ps
     - +10.7 ps
   * - flow's setup at SS, final
     - +19.4 ps
     - +20.3 ps
   * - hold buffers, of them on scan inputs
     - 2,489, 190
     - 2,566, 187 (88 of them the data bits' delay cells)
   * - placed cells in all
     - 323,884
     - 323,970

Some registers still have hold buffers at the D pin, and their valid paths are now the worst at +19.0 ps
(``capture_data_q[111]``). The slices, their ECO and their pins did not change.

The release run of 5517b80
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 5517b80 (the flow of 58f3c92, with the
renewed sign-off record) with ``PNR_THREADS=8``::

   signoff_all: 8 threads for place and route, 15 cores a sign-off run, sign-off flags '--release', began 2026-12-26 02:45 UTC on commit 5517b80
   layout                 PASS    703 s
   signoff shaper_slice   SIGNOFF PASS shaper_slice: 30 passed; not applicable: frozen, antenna, levels, faults  (851 s)
   signoff shaper_top     SIGNOFF PASS shaper_top: 31 passed; not applicable: frozen, antenna, faults  (1836 s)
   eco                    PASS    228 s
   signoff shaper_slice_eco SIGNOFF PASS shaper_slice_eco: 31 passed; not applicable: antenna, levels, faults  (967 s)
   signoff shaper_top_eco SIGNOFF PASS shaper_top_eco: 32 passed; not applicable: antenna, faults  (1943 s)
   checks                 PASS    455 s
   flat-timing-eco        PASS    431 s
   wall time 124 min with 8 place-and-route threads and 15 sign-off cores on 15 cores; 0 steps failed

The clone's final DEFs of both levels are byte for byte those from which the record was renewed, so the
record check compared equal figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - shaper_slice
     - shaper_top
     - shaper_slice_eco
     - shaper_top_eco
   * - setup at SS
     - +26.7 ps
     - +19.0 ps
     - +16.9 ps
     - +6.6 ps
   * - hold at FF
     - +12.4 ps
     - +10.7 ps
     - +12.6 ps
     - +11.0 ps
   * - worst slew at SS
     - 0.250 ns
     - 0.247 ns
     - 0.273 ns
     - 0.268 ns
   * - static IR drop (VDD, VSS)
     - 0.55%, 0.54%
     - 1.15%, 1.08%
     - 0.58%, 0.56%
     - 1.22%, 1.16%
   * - TT workload power
     - 64.41 mW
     - 423.67 mW
     - 64.60 mW
     - 426.06 mW
   * - leakage
     - 1.468 mW
     - 0.050 mW (top cells)
     - 1.468 mW
     - 0.050 mW (top cells)
   * - clock skew, port skew at SS
     - 37 ps, 20 ps
     - 33 ps, 12 ps
     - 39 ps, 22 ps
     - 36 ps, 13 ps
   * - kit DRC, LVS, router DRC
     - clean, pass, 0
     - clean, pass, 0
     - clean, pass, 0
     - clean, pass, 0

Flat timing of both levels (our own check, on sign-off's netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - Netlists
     - sched_clk setup (SS)
     - bus_clk setup (SS)
     - hold (FF)
   * - frozen design
     - +22.6 ps
     - +74.0 ps
     - +10.7 ps (bus_clk)
   * - after the kit-update ECO
     - +14.4 ps
     - +41.6 ps
     - +11.0 ps (bus_clk)

The slice's IR drop rose from 0.46% (f0cf199) to 0.55%, at the same clock buffer; the limit is 0.75%. The
kit-update ECO took 12.5 ps of the top's setup at sign-off, on the same valid paths into
``u_input.capture_data_q``, which is more than the 10 ps planned for it. Flat timing reads the ECO top 7.8 ps
better than the top's own run on the slices' views.

CI
--

``.ci/run`` on a clean clone of commit 6d3b152 (the flow and record of the release run; later commits change
run records only) with an empty ``HOME`` passed 21 of 21 steps in about 37 minutes (04:55 to 05:32 UTC), the
longest being the top's mutants at 1,269 s. The earlier rehearsal of 3df78dd had passed 21 of 21 as well.

Hand-off views
--------------

``make handoff`` on the clone of 5517b80, after its release run, wrote every view of both levels and both
halves (signed-off and ECO): GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF for each corner, SDC for func
and shift, and the pin file, 17 entries in each of the four folders, in about a minute on the run's databases.
Both signed-off pin files equal ``handoff/shaper_slice.pins`` and ``handoff/shaper_top.pins``. The clone of
3c6c47f (the f0cf199 layouts) had written the same set in about 12 minutes.

Wall time
---------

The release run of 5517b80 took 124 minutes with 8 layout threads and 15 sign-off cores: layout 12 minutes,
the four whole sign-off runs 14, 31, 16 and 32 minutes, the ECOs 4 and our checks 15. The run of f0cf199
took 721 s for its layout and 808 s for the slice's whole run before it was stopped.
