Release 1.3
===========

Release 1.3 puts spare cells into the base layers of both levels (run record *Spare cells*), takes the
kit-update ECO again on the new base, and adds the metal-only ECO stage with its trial. The release run of
commit cd0ddae signed off the frozen design and the kit-update ECO at both levels, and built the metal-only
ECO's trial with its targets, in 140 minutes.

Sign-off record
---------------

``runs/signoff.csv`` was renewed on the layouts of cd0ddae by ``signoff run ... --record`` with the size,
placement, routing, power, slack, electrical, lvs, constrained and exceptions checks of each configuration,
two runs side by side at 7 cores each, 11 to 15 minutes a run. The release clone's final DEFs of both levels
are byte for byte those from which the record was renewed.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` was started on a clean clone of commit cd0ddae with ``PNR_THREADS=8``
and 15 sign-off cores (every core of the machine)::

   signoff_all: 8 threads for place and route, 15 cores a sign-off run, sign-off flags '--release', began 2026-12-26 09:49 UTC on commit cd0ddae
   layout                 PASS    815 s
   signoff shaper_slice   SIGNOFF PASS shaper_slice: 30 passed; not applicable: frozen, antenna, levels, faults  (1141 s)
   signoff shaper_top     SIGNOFF PASS shaper_top: 31 passed; not applicable: frozen, antenna, faults  (1848 s)
   eco                    PASS    258 s
   signoff shaper_slice_eco SIGNOFF PASS shaper_slice_eco: 31 passed; not applicable: antenna, levels, faults  (1097 s)
   signoff shaper_top_eco SIGNOFF PASS shaper_top_eco: 32 passed; not applicable: antenna, faults  (2029 s)
   metal-eco              PASS    298 s
   checks                 PASS    496 s
   flat-timing-eco        PASS    409 s
   wall time 140 min with 8 place-and-route threads and 15 sign-off cores on 15 cores; 0 steps failed

The run took 16 minutes more than release 1.2's. The new metal-eco step took 5 of them; the sign-off runs took
the rest, and the top's DRC deck took most of that. The layouts of the clone equal those of the working build
byte for byte, so the record runs and the metal-only ECO's partial sign-off runs (run record *Spare cells*) hold
for the released layouts.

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
     - +26.9 ps, +11.2 ps
     - +23.4 ps, +9.2 ps
     - +17.0 ps, +11.3 ps
     - +1.2 ps, +9.5 ps
   * - worst slew at SS
     - 0.264 ns
     - 0.265 ns
     - 0.286 ns
     - 0.285 ns
   * - static IR drop (VDD, VSS)
     - 0.44%, 0.42%
     - 1.16%, 1.08%
     - 0.44%, 0.42%
     - 1.24%, 1.16%
   * - TT workload power
     - 64.34 mW
     - 423.67 mW
     - 64.52 mW
     - 426.07 mW

Flat timing over both levels gave setup +23.4 ps and hold +9.2 ps on the frozen design, and +1.2 ps and +9.5 ps
after the kit-update ECO, in both modes at SS and FF. ``make checks`` passed scan shift through every chain, the
four-state reset run, the layout figures with the spare cells of both levels, and the flow's reports. The
placed cells in all (327,767 with the spares) stay over the 310,000 asked and listed in ``signoff/pending``.

``make handoff`` on the release clone then wrote all 17 entries into each of its four folders (slice and top,
signed-off and ECO) in 40 seconds, and both signed-off pin files equal the committed ones.
