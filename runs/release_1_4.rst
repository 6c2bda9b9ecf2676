Release 1.4
===========

Release 1.4 mends six scheduling and merge faults of release 1.3 (run record *Scheduling and merge faults*),
lays both levels out again on the same outlines and pins, and takes the kit-update ECO again. The release run of
commit e29c1c2 signed off the frozen design and the kit-update ECO at both levels in 149 minutes.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` was started on a clean clone of commit e29c1c2 with ``PNR_THREADS=8``
and 15 sign-off cores, with an empty HOME. The top's sign-off ran beside the slice's ECO and its sign-off, at
7 cores each::

   signoff_all: 8 threads for place and route, 15 cores a sign-off run, sign-off flags '--release', began 2026-12-27 05:16 UTC on commit e29c1c2
   layout                 PASS    815 s
   eco                    PASS    280 s
   signoff shaper_slice   SIGNOFF PASS shaper_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults  (1950 s)
   signoff shaper_slice_eco SIGNOFF PASS shaper_slice_eco: 30 passed; not applicable: lock, antenna, levels, faults  (1988 s)
   signoff shaper_top     SIGNOFF PASS shaper_top: 30 passed; not applicable: lock, frozen, antenna, faults  (3534 s)
   signoff shaper_top_eco SIGNOFF PASS shaper_top_eco: 31 passed; not applicable: lock, antenna, faults  (3349 s)
   metal-eco-cases        PASS      4 s
   checks                 PASS    438 s
   flat-timing-eco        PASS    406 s
   wall time 149 min with 8 place-and-route threads and 15 sign-off cores (7 a run side by side) on 15 cores; 0 of 9 steps failed or gave no verdict

The lock check had nothing to compare in the clone, which sits outside the project's folder; in the working
tree, on the same limits files, it passed. The clone's final DEFs of all four layouts equal
those of the working build byte for byte, so the whole runs of the top on those layouts (all checks passed but
the mutants, which ran there on the bench before the new tests, and the levels check) and the record runs below
hold for the released layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Slice ECO
     - Top ECO
   * - setup at SS, hold at FF
     - +23.6 ps, +11.1 ps
     - +23.2 ps, +10.4 ps
     - +17.5 ps, +11.1 ps
     - +5.5 ps, +10.5 ps
   * - static IR drop (VDD, VSS)
     - 0.43%, 0.42%
     - 1.15%, 1.14%
     - 0.43%, 0.43%
     - 1.23%, 1.22%
   * - TT workload power
     - 65.8 mW
     - 431.6 mW
     - 66.0 mW
     - 434.0 mW
   * - sched_clk insertion at SS
     - 0.300 ns
     - 0.535 ns
     - 0.306 ns
     - 0.551 ns
   * - mutants caught (all, control)
     - 27 of 30, 15 of 20
     - 26 of 30, 14 of 20
     - 27 of 30, 15 of 20
     - 26 of 30, 14 of 20
   * - placed cells
     - 54,941
     - 40,894
     - 54,941 (55 resized)
     - 40,894 (7 resized)

Flat timing over both netlists passed in func and shift at SS and FF: setup +10.4 ps and hold +10.4 ps on the
frozen design, +5.0 ps and +10.5 ps after the kit-update ECO. Its worst setup path is the input
``desc_in_data[71]``, at +23.2 ps in the top's own sign-off. Flat timing takes the mean clock arrival over every
register, the slices' included, and these now run about 12 ps later than before, so the port budgets count from
a later edge there. ``make checks`` passed scan shift through all 6 chains of the slice and all 41 of the top,
the four-state reset run, the flow's reports and the layout figures, whose targets show the two that stay open
(top hold buffers 3,218 and placed cells 370,540, rows of ``signoff/pending``).

Sign-off record
---------------

``runs/signoff.csv`` holds the figures of the released layouts: the slice's and the slice ECO's rows from the
record runs on the same slice layout (commit cdfc01a's, which the clone rebuilt byte for byte), and the top's
and the top ECO's from ``signoff run ... --record`` with the size, placement, routing, power, slack,
electrical, lvs, constrained and exceptions checks on the working build's layouts, which equal the clone's.
