Closure sign-off
================

The slice's flow kept the freeze's layout steps and gained ECO steps that found nothing to do on it; the top
was laid out again with the new grid, bus repeaters, ``scan_en`` tree and slice clock balance (commit
4777d6f). Each level was then run whole: ``signoff run signoff/shaper_slice.toml --record`` and
``signoff run signoff/shaper_top.toml --record``.

Slice
-----

::

   SIGNOFF PASS shaper_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +23.7 ps at SS, hold +9.2 ps at FF, worst slew 0.299 ns, IR drop 0.47% and 0.42%, 64.9 mW, mutants
26 of 30 and 17 of 20.

Top
---

The whole run was stopped by the machine's memory (out-of-memory kill of the run's own process, while
continuous integration ran beside it) after its ir check. Up to there::

   PASS  slack        36 of 36 items passed
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst scan_en_level27768/A 0.5212 ns (at most 0.32)
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row shaper_top:ir: remove the row

(the ir check's only failure was the row of the freeze's miss, since removed). Setup +38.7 ps at SS and hold
+7.3 ps at FF; IR drop 1.13% (VDD) and 1.15% (VSS). The remaining layout checks were then run alone,
``signoff run signoff/shaper_top.toml --only drc,lvs,clocks,sdc,constrained,exceptions,antenna``, with the
results below, and the mutants by ``--only bench,mutants`` (26 of 30 and 15 of 20, run record *Mutants*).
The levels and record checks have not run for this top.

The deck checks run alone::

   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (293.41, 142.15) in shaper_top, (269.79, 135.40) in shaper_top;
         stock blocks have none

The freeze's 794 markers of M6.W.2 and 162 of V7.M7.EN.1 at the grid's stacks are gone. The two V0 markers
sit among the spine's cells; their cause has not been read. The top's rows in ``runs/signoff.csv`` are still
the freeze's, since this top's whole run did not reach its record check.
