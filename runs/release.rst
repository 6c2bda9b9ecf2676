Release 1.0
===========

``make signoff`` was run from a clean clone of commit 55d40b2, with ``PNR_THREADS=8`` and nothing else
heavy beside it for most of its run. It synthesized both levels, laid out the slice and the top, ran the
whole sign-off of both, the kit-update ECO of both with its targets, and the whole sign-off of the slice's
ECO, in 106 minutes. Its layouts equal those of the working build (the synthesized netlists, the top's DEFs from floorplan to
global route, and the final DEFs of both ECOs compared byte for byte), and its pin files equal the committed
ones.

Verdicts
--------

::

   SIGNOFF PASS shaper_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS shaper_top: 31 passed; not applicable: frozen, antenna, faults
   ECO targets: PASS   (both levels)
   SIGNOFF FAIL shaper_slice_eco (not signed off): 29 passed; failed: record; open: electrical

The frozen design's record checks passed (its figures lie within 2% of ``runs/signoff.csv``). The slice ECO's
record check failed because ``runs/signoff.csv`` had no row for it yet, which stopped ``make signoff`` before
the top's ECO run and the project's own checks. The rest was then run by hand in the same clone, after its
pending list and the top ECO's configuration were brought up to commit 60534e1 (the ECO top's levels check
names the ECO slice's run, and its row in ``signoff/pending``; no flow file changed):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/shaper_slice_eco.toml --record``
     - SIGNOFF OPEN shaper_slice_eco: 29 passed; open: electrical (``rebuffer4111/A`` 0.3205 ns)
   * - ``signoff run signoff/shaper_top_eco.toml --record``
     - SIGNOFF OPEN shaper_top_eco: 30 passed; open: levels (the ECO slice's run is OPEN)
   * - ``make checks``
     - scan shift PASS at both levels, four-state reset PASS, flat timing PASS (func and shift, SS and FF),
       layout figures PASS, flow reports pass
   * - ``make check-flat-timing-eco``
     - PASS in func and shift at SS and FF: setup +19.1 ps (SS), hold +9.0 ps (FF)
   * - ``make handoff``
     - every view of both levels from the signed-off and the ECO layouts, 43 s

Two earlier attempts at the ECO runs beside continuous integration were stopped by the machine's memory
(out-of-memory kills of the sign-off process), so each ECO run was then made with nothing heavy beside it.

The project's own checks on the release layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing, frozen design
     - setup +25.0 ps (SS), hold +9.2 ps (FF), +21.3 ps (SS); shift setup over 7.4 ns, hold +9.2 ps (FF)
   * - flat timing, ECO
     - setup +19.1 ps (SS), hold +9.0 ps (FF), +24.6 ps (SS)
   * - placed cells
     - slice 51,775 (hold buffers 5,455, setup repair 3,837); top 43,603 (hold 6,025, setup repair 3,474);
       354,253 in all
   * - SLVT share
     - slice 3.1%, top 10.7%, whole block 5.3%
   * - flow reports
     - slice setup +18.7 ps (SS), hold +9.3 ps (FF); top setup +41.2 ps, hold +9.4 ps; no router marker

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 60534e1 with an empty ``HOME``, beside the release run's ECO phase:
21 steps passed, none failed or listed, in 35.6 minutes.
