Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--release`` was run on a clean clone of commit 2143740, with ``PNR_THREADS=8``
for place and route and each sign-off run on all 15 cores of the machine (sign-off's default, ``-j 15``), and
nothing else heavy beside it. It synthesized both levels, laid out the slice and the top, ran the whole
sign-off of both, the kit-update ECO of both with its targets and wire comparison, the whole sign-off of both
ECO layouts, our own checks and flat timing of the ECO netlists. Every sign-off run carried ``--release``,
which applies the release bars: any open item fails, and so would a pending row (``signoff/pending`` is
empty). The record check compared each run's figures with ``runs/signoff.csv`` of that commit.

Verdicts
--------

``scripts/signoff_all.sh`` prints each step's verdict and wall time (``build/signoff_all/verdicts.txt``)::

   signoff_all: 8 threads for place and route, 15 cores a sign-off run, sign-off flags '--release', began 2026-12-25 15:42 UTC on commit 2143740
   layout                 PASS    958 s
   signoff shaper_slice   SIGNOFF PASS shaper_slice: 30 passed; not applicable: frozen, antenna, levels, faults  (883 s)
   signoff shaper_top     SIGNOFF PASS shaper_top: 31 passed; not applicable: frozen, antenna, faults  (1860 s)
   eco                    PASS    255 s
   signoff shaper_slice_eco SIGNOFF PASS shaper_slice_eco: 31 passed; not applicable: antenna, levels, faults  (896 s)
   signoff shaper_top_eco SIGNOFF PASS shaper_top_eco: 32 passed; not applicable: antenna, faults  (1783 s)
   checks                 PASS    388 s
   flat-timing-eco        PASS    362 s
   wall time 123 min with 8 place-and-route threads and 15 sign-off cores on 15 cores; 0 steps failed

Its synthesized netlists and the final DEFs of all four layouts are byte for byte those of the working build
from which the ECO closure's runs were made (run record *ECO closure*).

Wall time
---------

``make signoff`` took 123 minutes from a clean clone: 16 for synthesis and layout of both levels, 15 and
31 for the frozen slice's and top's sign-off runs, 4 for both ECOs with their targets, 15 and 30 for the ECO
runs, and 12 for our own checks and the ECO's flat timing. The top's DRC check took 30 of its 31 minutes (1,776
of 1,783 s in the ECO run).

The top ECO run's groups, in the order they ended::

   PASS  frozen       6 of 6 items passed, 215 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 819 s
   PASS  mutants      2 of 2 items passed, 950 s
   PASS  drc          3 of 3 items passed, 1776 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS shaper_top_eco: 32 passed; not applicable: antenna, faults

Release 1.0's record gave 106 minutes, but that run had stopped after the slice ECO's sign-off; its top ECO
run and our own checks were run by hand afterwards. The 285 minutes that a later clean run of release 1.0 took
with 8 threads were not measured here. Each whole sign-off run here takes 15 to 31 minutes on 15 cores, and
the DRC check is most of a top run. With 8 cores for sign-off (``SIGNOFF_JOBS=8``) that part would take longer,
by an amount not measured.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - slice 6 of 6 chains shift (8,366 stages); top 41 of 41 (58,972 stages)
   * - four-state reset
     - ``RESET X PASS: 14 control outputs known for 4000 cycles after reset``
   * - flat timing, frozen design
     - PASS in func and shift at SS and FF: setup +25.0 ps (SS), hold +9.2 ps (FF), +21.3 ps (SS)
   * - flat timing, ECO
     - PASS in func and shift at SS and FF: setup +19.1 ps (SS), hold +9.0 ps (FF), +25.0 ps (SS)
   * - layout figures and flow reports
     - PASS; flow slack slice +18.7 ps, top +41.2 ps (SS), no router marker
   * - ECO targets and wire comparison
     - PASS at both levels; slice 1 ECO net, 111 nets shifted by the router; top 6 and 14

Hand-off views
--------------

``make handoff`` on the same clone then wrote GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC
per mode and pin file of both levels from the signed-off and the ECO layouts. Its first call stopped when the
machine's disk filled up (other builds on it). The copy of ``shaper_slice_FF.spef`` it was writing stayed behind
cut off, and the next call took it as built. That file was removed, and the next call wrote it whole, the same
size as its source (88,911,384 bytes). The Makefile now declares ``.DELETE_ON_ERROR``, so a failed recipe takes
its target with it.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 96f9a16 with an empty ``HOME``, with nothing else heavy beside it:
21 steps passed, none failed or listed, in about 34 minutes (17:49 to 18:23 UTC). The ECO step's wire
comparison gave the same counts as the release run (slice 1 ECO net and 111 shifted, top 6 and 14).
