Sign-off of the current slice layout
====================================

``make signoff`` on a clean checkout of commit 0fe76b4 (8 place-and-route threads, 15 sign-off cores) laid the
slice out again and ran its whole sign-off. The figures equal, to the last digit, those reported for the same
commit from two other machines, so the flow repeats across hosts at a pinned thread count. The slice's sign-off
failed on items that ``signoff/pending`` did not name; this record gives each, its cause, and what was tried.

Slice sign-off, current RTL
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack, setup at SS
     - -235.75 ps, 1,040 of 21,965 endpoints, -63.02 ns in all; worst ``u_enqueue.since_last[0]`` to
       ``u_eligible.g_entry[13].entry_finish[20]``
     - deep paths into the entries' finish times and clock gate enables (run record *Order of the turns*,
       section Layout), and wires that detour round the macros (below)
   * - slack, setup at TT and FF
     - -66.96 ps (9 endpoints) and -15.26 ps (2); ``dq_port_data[47]`` to ``u_desc_sram_1`` ``wd_in[47]``
     - the write-data net to the four descriptor SRAMs runs 521 um for a direct 144 um and reaches the SRAM
       pin at 1.59 ns of slew (TT)
   * - electrical, slew (func and shift)
     - 102 pins over 0.32 ns at SS, 73 at TT, 71 at FF; worst ``_76892_/B3`` 0.843 ns at SS
     - nets between the pin channels run two to five times their direct length: ``net1931`` (a BUFx3 to nine
       loads) 350 um for 72 um, ``net12302`` (an INVx1 to one load) 220 um for 54 um
   * - record
     - cell area 8,613.5 um2, power 61.156 mW and setup -0.23575 ns against the figures of the layouts with the
       held turns (7,913.7 um2, 64.29 mW, +0.0257 ns)
     - ``runs/signoff.csv`` had not been renewed since the ordered turns; renewed from this layout
   * - rebuilt, ``handoff/shaper_slice.pins``
     - differs from the pin file of this layout
     - the pin placer orders the slice's pins by the netlist; the committed file was that of the held turns,
       and is now this layout's (``make handoff-pins``)

The flow's own extraction reads the same layout at -283.3 ps (1,160 endpoints) at SS.

Where the wires go
------------------

Over a macro only M5 runs, and M5 is upright, so a wire between two pin channels crosses in the logic band
below the macros or in the 5.4 um strip above them. The global route of the slice asks up to 146% of what
detailed routing can fill at the foot of the third flow-context channel, near (141.4, 36.5) um, over 16% of
the die; after the route stage's repair 17%, up to 141% near (140.2, 118.6) um, the top of the same channel.
The ECO stage's incremental route of 5,827 nets left 495 tracks of overflow near (140.2, 119.7) um. Nets that
the router cannot take through the strip go down the channel, across the band and up again.

In the flow's extraction of the final layout 143 nets have a pin over 300 ps at SS. Of those into SRAMs, the
descriptor SRAMs' write data and addresses run 290 to 521 um for direct lengths of 95 to 160 um (slews of
0.42 to 1.66 ns at the macro pins), and the flow-context SRAMs' write data 220 to 285 um for 134 to 182 um.
The rest run 220 to 350 um for direct lengths of 17 to 90 um, most of them between cells at x = 126 to 136 um
and x = 180 to 202 um, in the strip.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - Routing the 143 nets again alone on the final database (fillers out, their wires destroyed,
       incremental global route, detailed route)
     - the detailed route still had 2,208 markers at its fifth iteration after six minutes
     - stopped; the strip has no room for them
   * - Repairs at a price of 10% of cell area for 1% of the period (the router's default 1.2), from
       placement on
     - after the tree -14.6 ps (32 endpoints) for -61.5 ps; at global route -413.0 ps before repair and
       -465.1 ps after, for -343.1 and -322.7 ps, with 19% of the die over what detailed routing can fill, up
       to 150%
     - not adopted: the added cells crowd the channels further
   * - Routability-driven global placement
     - the same placement to the last digit (HPWL 413,933.64 um): the placer already swells cells where its
       route estimate is over the target, ending with the top 5% of horizontal bins at 1.11 of it
     - not adopted

The kit-update ECO
------------------

The slice's kit-update ECO on this layout swaps 4 drivers to SLVT and grows 10 in place for slew, then finds
150 cell pins over its 300 ps target and routes 41 detoured nets again alone. That round's route leaves 561
router markers after its first pass, 38 after its second and 20 after its third, and the ECO stops, so neither
level's ECO layout, views or netlist is made. The whole sign-off of ``shaper_slice_eco`` and ``shaper_top_eco``
then fails on every check that reads them; ``signoff/pending`` lists each.

An ECO that takes a round back, wires and all, where its route leaves markers, was tried on the same database:
the round of detours was taken back as above, and the next round, which sizes, repairs setup and repairs hold
without detours, gave 5,022 nets to route again and left 2,432 markers after its first pass. It was stopped
there, and the change was not adopted: each failed round costs about 20 minutes of routing, and on a layout
that misses setup by this much the ECO's repairs cannot route through the full channels either.

Other observations
------------------

With the machine also running two layouts and a second sign-off, the gate-level check of the final netlist
ran ``ambr`` (seed 1) past the sign-off command's 20 minutes; the synthesized netlist took 1,117 s for the same
test. The reports of the same commit's runs on the two other machines name no failure of this check.
