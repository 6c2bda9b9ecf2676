Testbench at 64 and 96 eligible entries
=======================================

The eligible set is built with 16 entries, while the specification allows 16 to 96 and plans 64. We ran the
whole testbench on the RTL at 64 and 96 entries, with 16 beside them as the reference. The RTL is that of
commit 9bcf9fb (last changed at 08b8634) and was not changed. The size reaches the RTL as the define
``SHAPER_ELIGIBLE_ENTRIES`` on the simulator's command line, and the bench now prints it in its first line
(``shaper_tb: test wfq seed 1 eligible entries 96 ...``), which the verdict compares with the size asked for.

Every run passed. The command was::

   taskset -c 0-2 make bench-range RANGE_SIZES="16 64 96"

It runs the twelve tests of the bench sections of both design descriptions at seed 1, three runs at a time,
and took 192 s. The slice is tested where it stands in the top, so the two levels' file lists hold the same
modules and each test ran twice at each size. Run times below are wall clock on three shared cores, slice list
first, then top list. They vary by up to a factor of four between the two identical runs. The verdict was
seen to fail once on each bad input of ``make bench-range-cases``: a run whose define named another macro
(``the RTL was built with 16 eligible entries, not 64``), a test that fails, and a run that never took place.

.. list-table::
   :header-rows: 1

   * - Test
     - 16 entries
     - 64 entries
     - 96 entries
   * - ``workload``
     - pass, 7.8 / 5.8 s
     - pass, 8.7 / 7.9 s
     - pass, 10.0 / 10.9 s
   * - ``config``
     - pass, 9.2 / 5.3 s
     - pass, 12.7 / 8.0 s
     - pass, 10.0 / 10.3 s
   * - ``drops``
     - pass, 5.8 / 3.5 s
     - pass, 5.6 / 5.1 s
     - pass, 4.1 / 6.5 s
   * - ``reset``
     - pass, 3.8 / 3.9 s
     - pass, 2.2 / 4.7 s
     - pass, 3.4 / 4.3 s
   * - ``dwrr``
     - pass, 7.4 / 5.5 s
     - pass, 8.3 / 8.0 s
     - pass, 13.2 / 9.3 s
   * - ``wfq``
     - pass, 5.5 / 4.6 s
     - pass, 5.2 / 6.7 s
     - pass, 10.4 / 11.8 s
   * - ``mfbr``
     - pass, 7.8 / 4.6 s
     - pass, 9.6 / 8.9 s
     - pass, 10.8 / 9.1 s
   * - ``ambr``
     - pass, 13.6 / 10.9 s
     - pass, 16.3 / 21.7 s
     - pass, 19.4 / 16.9 s
   * - ``samebank``
     - pass, 8.4 / 5.8 s
     - pass, 6.5 / 8.2 s
     - pass, 14.5 / 11.7 s
   * - ``appendgrant``
     - pass, 2.1 / 1.5 s
     - pass, 3.7 / 3.9 s
     - pass, 4.6 / 1.1 s
   * - ``merge``
     - pass, 6.3 / 5.3 s
     - pass, 3.5 / 5.5 s
     - pass, 8.6 / 6.6 s
   * - ``bus``
     - pass, 2.4 / 2.6 s
     - pass, 3.7 / 4.2 s
     - pass, 2.7 / 3.1 s

A few lines of the top list's logs at 96 entries::

   slice 1 session 20 code 60: 20992 bytes in 21000 cycles, expected 21000 +- 1280 (-0.04%)
   slice 1: 100.00 data descriptors per 1,000 cycles with limited sessions parked, at least 274 inside
   slice 5 flows 70/71 inverse weights 1/8: 147000 and 18000 bytes, normalized difference 3000, allowed 27000
   slice 0: 101.00 sent and 100.00 accepted per 1,000 cycles, at least 196 descriptors inside

Tests sized for 16 entries
--------------------------

A class holds an eighth of the set, so 2 entries at 16 and 12 at 96. Its flows wait in the waiting stacks only
when it has more busy flows than entries. Two tests had chosen their flow counts for 2 entries a class, and at
64 or 96 they still passed but no longer reached the case they were written for:

* ``wfq`` put three class-6 flows beside the class-2 pair on slice 5, so that they take turns through the
  waiting stacks. At 96 all three had entries and the stacks stayed empty.
* ``samebank`` set up 100 flows a slice, about 12 a class, to keep the set full. At 96 two classes never had a
  flow waiting, and the others only now and then.

Both now follow the define through ``CLASS_ENTRIES`` (the size over 8) in the bench, and give the same numbers
as before at 16:

* ``wfq`` sets up ``CLASS_ENTRIES + 1`` class-6 flows on slice 5, and each queues ``120 / (CLASS_ENTRIES + 1)``
  descriptors, so the slice holds as many as before. With 40 each at 96 the pair on slice 5 dropped below the
  bench's own backlog precondition (14 and 15 descriptors inside, where 20 are needed).
* ``samebank`` sets up ``12 * CLASS_ENTRIES`` flows a slice, and 100 at least, so 100 at 16 and 64 and 144 at
  96. Its wait for the set-up writes grows with them (``flows_per_slice * SLICES * 10`` cycles, which is 6,000 at
  100 flows as before), because the writes pass the input one slice after another. With the old wait and 192
  flows it stopped with ``557 descriptors still not accepted after 6000 cycles``. At 192 flows the classes were
  full, but a slice held only about 160 descriptors, so a granted flow was always emptied and never went back
  to the stacks, which is why 144 was kept.

At 16 entries every test gives the same log as the bench of commit 9bcf9fb, line for line, apart from the new
first line. The bench's checks are unchanged, and the model has no constant tied to the set size.

With a probe kept outside the repository we counted the cycles in which a class had waiting flows (the
busiest class of any slice) and the flows that the dequeue sent back to the stacks after a grant (all six
slices):

.. list-table::
   :header-rows: 1

   * - Test
     - 16 entries
     - 96 entries, before
     - 96 entries, now
   * - ``wfq``, waiting cycles / rotations
     - 17,924 / 129
     - 0 / 0
     - 15,263 / 153
   * - ``samebank``, waiting cycles / rotations
     - 17,764 / 779
     - 2,925 / 52
     - 15,746 / 451
   * - ``ambr``, waiting cycles / rotations
     - 30,943 / 229
     - 29,943 / 309
     - 29,943 / 309
   * - ``workload``, waiting cycles / rotations
     - 23,385 / 4,144
     - 0 / 0
     - 0 / 0
   * - ``dwrr``, waiting cycles / rotations
     - 2,080 / 0
     - 0 / 0
     - 0 / 0

In ``samebank`` at 96 every class of every slice now has waiting flows for at least 6,440 cycles of the run,
against 16,320 at 16 entries. In ``ambr`` the 48 class-1 flows of slice 1 fill the class at every size, so the
case of one session filling a class and being parked, with a class-7 flow arriving, is covered at 96 as it
stands.

Open points
-----------

* ``workload`` keeps its 32 flows a slice, 4 a class, so at 64 and 96 its throughput is measured with no
  waiting flows. A trial with 18 flows a class at 96 stopped on its set-up wait
  (``469 descriptors still not accepted after 4000 cycles``). It was left as it is, because its figure is the
  slice's goal figure at 16 entries.
* ``dwrr`` has one or two flows a class. Its flows wait only at 16 entries, while the set-up holds their
  sessions parked, because a parked session may hold a quarter of its class's entries, which is none of 2. Its
  checks are of shares between classes and do not rest on waiting flows, so it was left as it is.
* Only seed 1 was run. Coverage and mutants were not run at these sizes, and sign-off's simulator was used
  only to lint the bench at 16 and 96, with no new warnings.
* The limit in the verification plan ("the eligible-set size cannot be varied from the bench") and the design
  review's row R2 ("runs at 96 entries are not set up yet") are out of date and still to be revised.
