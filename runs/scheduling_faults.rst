Scheduling and merge faults
===========================

Release 1.3 broke the specification at the ports in six ways: four in the slice's scheduling and two in the
top's egress merge. Each now has a test in the bench that fails on the RTL of release 1.3 (commit cd0ddae) and
passes on the mended RTL, at 16, 64 and 96 eligible entries. The figures below come from the bench on
cd0ddae with the new tests, and from ``signoff run signoff/shaper_top.toml --only lock,design,bench`` and
``make bench-range`` on commit 12576bd.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Release 1.3
     - Mended
   * - 1. A parked flow or session comes back late
     - ``ambr``
     - 137.6 units late at code 4B, 217 at 4E, 4.0 to 7.9 at 4F; sessions 235.5 and 3.6 units late
     - every one of the eleven packets leaves 0.06 to 0.26 units after its bucket allows it
   * - 2. A small bucket loses refill to the minimum park
     - ``ambr``
     - 75,000 bytes in 100 units at code 70 (102,400 due), 75,000 at 78 (204,800), 2,473,833 at 97 (3,072,000)
     - 103,500, 205,500 and 3,080,004 bytes
   * - 3. Weights are lost beyond the class's entries
     - ``wfq``
     - 45, 452, 90, 46, 90 of 723 grants against 217, 108, 72, 217, 108 (16 entries)
     - 217, 110, 71, 215, 108 at 16; every flow within its bound at 64 and 96
   * - 4. Frames are lost beside parking sessions
     - ``dwrr``
     - 291 and 223 grants in 300 frames (slices 0 and 1, 16 entries)
     - 300 and 300
   * - 5. Equal ranks lose their turn to a higher rank
     - ``merge``
     - slices 1 1 1 1 1 2 3 1 1 2: slice 2 goes twice while slice 5 waits
     - equal ranks alternate within one turn
   * - 6. The merge misses a cycle after the top's queue
     - ``merge``
     - six items leave in cycles 2, 3, 4, 5, 6 and 8
     - one every cycle

Causes and mends
----------------

Faults 1 and 2 came from the time base. Buckets were refilled and stamped in units of 256 cycles and the
calendar had one slot a unit, so a park of two units could refill a small bucket far beyond its size, and a
wait was estimated with the mantissa's factor in 32nds and saturated at 255 units, after which the item was
kept a whole turn of the calendar. The slice now keeps time in slots of 32 cycles, the calendar's 256 slots
span 32 units, the wait is estimated with the factor in 2**-12 and rounded up to whole slots, and a wait longer
than the calendar lands on the slot that it reaches modulo 256, where it is kept turn by turn until it is
repaid. Fault 4 came from the waiting stacks refilling a freed entry only in the frame after the pop had seen
it free; the pop of cycle 7 now counts the entry that the grant gives up in cycle 8.

Fault 3 needed a memory of what a flow was owed while it waited. Each entry now holds a visit limit in virtual
time, and a flow yields its entry at the grant that spends its visit, 4,096 / (entries a class) units of
virtual time and at least 512. What it took beyond the visit, or the rounds it missed while it held its entry,
is kept signed in units of 64 in the flow context's ten spare bits and settled at its next visit. A rotation
waits for another unmasked entry of the class whose buckets can pay for its next packet, so a class is not left
to flows that park at once, which fault 4 also needed. A single quantum of 2,048 held the shares at 16 entries
but left them 5 to 8 packets off at 64 and 96, where a visit spans several rounds of the stacks.

Faults 5 and 6 were in ``top_merge``: one last winner for all ranks, and a count behind the top queue's head
that left out a push in the same cycle. The merge now keeps a turn for each rank, and the push counts.

Cost in the layout
------------------

The park estimate's four multipliers and the visit limits take the slice's netlist from 40,631 to 46,655
cells. The outline is held as handed off, because both levels' die areas are goals of the specification
(26,890 and 198,460 um2), so the netlist now fills 66.4% of the slice's core where it filled 63%.

The way there went through three layouts. With the new estimate alone and the core held (64.1% full), the
slice closed at only +0.4 ps, on the DWRR's quantum paths with 61 ps of launch skew, and its kit-update ECO
stopped at -4.1 ps after the in-place repair and rerouted 830 nets when it buffered. Letting the outline follow
the netlist at 63% made the slice 7.02 um taller, closed it at +26.9 ps and the top at +33.1 ps, but broke the
die goals, moved the top's north and bus pins, and took one spare cluster out of reach (30.9 um). With the visit
limits added and the core held again (66.4%), the slice closed at +20.8 ps and its kit-update ECO at +10.0 ps
by swapping cells in place, and the outline, the die and both pin files are those of release 1.3.

The top's first layout on the taller slice ended with 638 router markers: its floorplan had kept the old pin
positions, because the stage did not count the committed pin file among its inputs. It now does. A second,
with the bus pins moved by the spine's 7.02 um, left over 5,000 markers at both side edges, since 7.02 um is
not a whole number of M4 and M6 tracks.

Sign-off on the mended RTL
--------------------------

``signoff run signoff/shaper_slice.toml --record`` and then the top's, on the layouts of commit cdfc01a with 15
cores, renewed both levels' rows of ``runs/signoff.csv``::

   SIGNOFF FAIL shaper_slice (not signed off): 27 passed; failed: mutants, rebuilt; not applicable: frozen, antenna, levels, faults, record
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL shaper_top (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, faults, record
     fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
     fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The slice's rebuilt check found no pin file in ``build/`` because ``make pin-files-signed`` had not yet run, and
the top's levels check reads the slice's verdict. The top's mutants ran on the bench before the checks of
commit d78b71c (turns of a low rank, kilobyte turns in every slice, a parked session among parking
neighbours), with which the top's check gave 25 of 30 and control 14 of 20 in a separate run; the slice's ran
with the late phase of ``ambr`` already in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup at SS
     - +23.6 ps
     - +22.5 ps
   * - hold at FF
     - +11.1 ps
     - +10.6 ps
   * - IR drop, VDD and VSS
     - 0.43%, 0.42%
     - 1.16%, 1.14%
   * - power (TT, workload run)
     - 65.8 mW
     - 431.8 mW
   * - sched_clk insertion at SS
     - 0.300 ns
     - 0.538 ns
   * - coverage, lines and branches
     - 99.9%, 99.2%
     - 99.8%, 98.9%
   * - placed cells
     - 54,941
     - 41,051

Flat timing of both netlists (``make check-flat-timing``) passes in func and shift at SS and FF, with setup
+23.7 ps at SS and hold +10.6 ps at FF.

The kit-update ECO's whole runs followed, with ``--record``. The slice's passed every check but the mutant
check (25 of 30) and the rebuilt check, which found no ECO pin file in ``build/`` because ``make pin-files``
had not run; setup +17.5 ps, hold +11.1 ps, IR drop 0.43%, 66.0 mW. The top's fails setup in func mode at SS
by 10.1 ps on one endpoint, from port ``scan_in[20]`` to ``u_slice_3/scan_in[2]``, timed through the ECO
slice's views; the flow's own timing of the ECO had it at +10.5 ps over all paths.
The top's whole ECO run also fails its mutants (25 of 30 on the same bench), rebuilt (no ECO pin file in
``build/``) and levels (the slice's verdict), and passes the other 27 checks::

   SIGNOFF FAIL shaper_top_eco (not signed off): 27 passed; failed: mutants, slack, rebuilt, levels; not applicable: antenna, faults, record

Scan inputs into the slices
---------------------------

The failing path runs from the north edge, through five repair buffers, into slice 3 in the south row. The flow
timed it at +29.2 ps on its own extraction and at -3.8 ps on sign-off's SPEF of the same layout (margin probe,
``make margin-probe PROBE_CONFIG=shaper_top_eco``). The nets' totals agree within 1.3 fF, but the wire delays
of the chain read 28 ps longer on sign-off's SPEF, most likely because sign-off extracts the flat layout with
the slices' own wiring under the top's, and the register that sign-off takes for the mean clock arrival reads
13 ps later. The
other scan inputs into the slices differ by 31 to 40 ps the same way, and no other path of the top comes near.

The kit-update ECO now repairs the scan inputs of sched_clk against a budget 45 ps tighter than the SDC's, and
reads the SDC again before it reports. On the base layout of the time the in-place repair took 25 Vt swaps on
those paths, and sign-off's timing group on that ECO layout passed, with the path at +18.6 ps and setup +6.1 ps
over all. On the released base (below) it takes 7.

The same look at the clock trees showed that the slices' registers ran about 28 ps ahead of the mean of the
top's sched_clk registers at sign-off, where the settings meant them 30 ps behind. The balance of the slices'
clock pins took the mean over the registers of both clocks, and bus_clk's sit some 31 ps earlier. It now takes
sched_clk's alone, with no lag, since the paths out of the slices (into the merge's rank logic) and the scan
paths into them keep similar setup. The top was laid out again (commit 6fac680):

.. list-table::
   :header-rows: 1

   * - Sign-off timing group, func mode
     - Base, before
     - Base, after
     - ECO, before
     - ECO, after
   * - setup at SS, all paths
     - +22.5 ps
     - +23.2 ps
     - -10.1 ps
     - +5.5 ps
   * - setup at SS, out of the slices
     - +33.9 ps
     - +31.4 ps
     - +14.5 ps
     - +13.8 ps
   * - setup at SS, into the slices
     - +22.5 ps
     - +30.2 ps
     - -10.1 ps
     - +23.1 ps
   * - hold at FF, all paths
     - +10.6 ps
     - +10.4 ps
     - +10.7 ps
     - +10.5 ps
   * - hold at FF, out of the slices
     - +43.0 ps
     - +60.6 ps
     - +43.4 ps
     - +60.4 ps
   * - hold at FF, into the slices
     - +54.8 ps
     - +43.4 ps
     - +57.7 ps
     - +45.0 ps

The top's hold buffers went from 3,203 to 3,218, although the paths out of the slices gained 17 ps of hold.
Of the 1,087 that end at the arrival buffers' data inputs, most sit between each entry's AO32 write mux and its
register; which of the mux's paths needs them was not traced.

A rehearsal of CI on a clean clone of commit 9053fdc, with an empty HOME, passed 22 of 22 steps in about 43
minutes beside other runs. Its mutant steps, on the bench of that commit, caught 25 of 30 at each level (control
15 and 14 of 20, both over the bar), and both stand open under the rows ``shaper_slice:mutants`` and
``shaper_top:mutants`` of ``signoff/pending``.

Not checked
-----------

A session whose rate refills more than four times its bucket in a unit (above code 0x80 with the smallest
bucket) still loses refill to the two-slot minimum park; the interface says so. Shares with more flows than
entries were measured at 16, 64 and 96 entries only, not at the sizes between.
