Mutants
=======

The mutant check could not judge any mutant until the class table was written by a constant select per class
(the mutation tool's netlist had turned the variable part-select write into a negative-offset select that
its simulator reads as zero, so the bench's config run failed with no mutant on). With that change the check
runs, and new bench checks answered most of the slice's survivors and then six of the top's.

Runs: ``signoff run signoff/shaper_slice.toml --only bench,mutants`` and the same for ``shaper_top``, default
seed, on the RTL of the freeze. The last column is the bench with the checks described below.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - First bench
     - Slice checks
     - Top checks
     - Bar
   * - slice, whole design
     - 20 of 30
     - 26 of 30
     - 26 of 30
     - 26
   * - slice, control logic
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 14
   * - top, whole design
     - 19 of 30
     - 20 of 30
     - 26 of 30
     - 26
   * - top, control logic
     - 15 of 20
     - 15 of 20
     - 15 of 20
     - 14

All twelve runs pass with no mutant on. Their simulation time together (``rtl_simulation_s``) was 30.2 s and
30.8 s in runs on a lightly loaded machine, and 33.2 s (top) and 38.8 s (slice) in the last runs, which shared
the machine with each other and with layout jobs. The budget is 40 s, so the margin is thin under load; the
ambr run alone took 17.1 s and 19.5 s there.

Checks for the top's survivors
------------------------------

Each of these ends in a ``BENCH ERROR`` under its mutant. The lines quoted are from the mutant runs.

* Top 26 (slice 3 never records a park for sessions 192 to 255): a flow that gets its first descriptor while its
  session is parked was inserted unmasked and served at once. The config run parks session 200 + s in every
  slice and then offers a new flow of it, which must wait for the session to come due.
  ``slice 3 flow 981 left 372 cycles after its session parked, 7244 before the session came due``
* Top 2 (slice 4's sweep selects no session bank): the sweep reads the session when it moves a masked flow out
  of a full class to the session's calendar slot, and with no bank selected it reads an unknown word and parks
  the flow in the wrong slot. In the config run, session 486 + s parks with one of its two flows masked, then
  two flows of another session fill the class, and every packet of the session must leave as it repays
  64 bytes a unit. The other flows start only after the park, so that the move-out comes some frames after the
  session's last write, which the sweep would otherwise take in place of its read. The drawn term is the second
  bank's select, and the same check on a session of the first bank let the mutant through.
  ``slice 4 session 490: 20 of 24 packets left within 12240 cycles, a flow moved out while the session was parked came back late``
* Top 14 (slice 4's release drops bit 10 of the head length): a flow that returns from the calendar enters its
  class with a finish time one packet times its inverse weight ahead. In the config run, a flow of inverse
  weight 255 with 1,500-byte packets is left in debt and then gets a packet beside a backlogged flow of weight 1,
  which must send 1,500 * 255 bytes first.
  ``slice 4 flow 1000 came back from the calendar after only 284000 bytes of flow 994, its weight allows it after 382500``
* Top 6 (slice 4's DWRR search reports a ready class when it found none): this shows only when no present class
  can go positive within one round. After the mfbr run's reset, slice 4 runs two classes of 9,000-byte packets
  with quanta of 256 beside a class 0 flow at code 78, and each class must get 40% of their bytes. The bound
  of one packet per class per round does not apply, because class 0 comes and goes and moves the turn (the
  fault-free split is 2,430,000 to 2,538,000 bytes).
  ``slice 4 classes 3 and 5 of equal quanta sent 495000 and 585000 bytes in 6,000 cycles``
* Top 3 (slice 0's calendar loses a kept flow when another item of its slot follows): four flows of slice 0 at
  code 4B go 16,380 bytes into debt at the start of the ambr run. Their parks are clamped at 254 units, at
  least two of them share a slot, and each must be kept in debt and leave on the next turn, 372 to 514 units
  after its third packet (the fault-free design takes 509).
  ``slice 0 flow 122: its fourth packet, kept in the calendar in debt, never left``
* Top 15 (slice 0's sweep reads the flow's rate with bit 7 set): the sweep refills only a context whose stamp
  is 1,024 units old, and the mutant then fills the bucket. Flow 130 of slice 0 is left idle in the ambr run
  with a debt of 1,090 units at code 3F, and a packet sent 1,070 units later must wait for the rest.
  ``slice 0 flow 130 left 1070 units after a debt of 1,090 units began, allowed 1,088 to 1,100``

The last check makes the ambr run 283,000 cycles long, which is most of the bench's time. The kept flows and
the idle gap of slice 3 fall inside it and cost nothing more.

A first version ran the DWRR check inside the mfbr run's measuring window. The extra traffic of slice 4 moved
the timing of slice 0 through the shared ports, and slice mutant 12 (``u_aux.tokens_read[11]`` stuck at 0),
which the code 50 rate check of slice 0 had caught, survived (25 of 30 at the slice level). The check now runs
after the reset, and that part of the mfbr run is as before.

Survivors that stay, and why
----------------------------

* Slice 3, 91 and 115 act only when a context has gone 1,024 time units (about 262,000 cycles) without a
  refill. Mutant 3 otherwise drops only fractions of a token. The idle flow of the ambr run reaches that age in
  slice 0 but shows none of them: 91 concerns sessions, and 3 and 115 change nothing for a bucket deep in debt
  at a rate without fractions.
* Slice 21 (calendar write data bit 24): calendar bits 21 to 31 are not read by anything.
* Slice 11 and 32 change only which class goes first after an idle period. The fault-free design itself puts
  two classes first in either order depending on history, so no sound check at the ports was found.
* Slice 96 needs a write to the same flow in cycles 5 and 6 of its grant, which the ports can't place.
* Top 1 (slice 4, session field of eligible entry 14 set on a move-out): an entry's session field is read only
  while the entry is valid, and a freed entry becomes valid again only by an insert, which writes the field.
  The rewrite of a granted entry can't follow a move-out, because a granted entry is unmasked and no park
  reaches the set between the grant and the rewrite.
* Top 13 (slice 1, bit 10 of the remainder in the enqueue's wait estimate): the remainder has bit 10 only for
  exponents of 6 and above, where every refill adds a multiple of 8 tokens. Debits are whole bytes (16
  tokens), and the bucket's size and the value that a write or a reset gives it are multiples of 16. A debt
  plus the 2 tokens of margin is then 2 modulo 8, and the factor of the mantissa holds at most 2**3, so the
  remainder always has a bit below bit 5 and is never exactly bit 10.
* Top 23 (slice 5, egress turn without reset): the first enqueue reservation after reset rewrites it, and until
  then the slice holds no descriptor that its old value could hold back.
* Top 25 (slice 0, descriptor slot pop capture without reset): it follows a register that is reset, so it is 0
  from the second cycle of any reset, and a reset lasts at least 16 cycles.
* Top control survivors 91, 92, 101, 102 and 104 were not looked at, since that draw meets its bar.

With the top's whole-design bar met, the sign-off reports that nothing fails under the row
``shaper_top:mutants`` in ``signoff/pending`` any more, so that row is to be removed. The run table of the
Verification page does not list the new checks yet.

Held turns
----------

The RTL of the held turns (run record *Parked turns at two entries a class*) was the first to reach the mutant
check since the class turns, because wfq and sharing had failed until then. Its first draw over the slice caught
24 of 30 (bar 26) and 13 of 20 in control (bar 14), and the top's 24 of 30 and 16 of 20. Four new checks answer
survivors, each seen to fail with its mutant put into a scratch copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check (testbench description, mfbr and ambr)
     - With the mutant
   * - slice 13: the flow refill's saturation stuck at 0
     - a flow at code 88 idle 264 slots after a debt of 16,382 bytes sends two packets at once
     - the second waits 298 cycles against 48
   * - slice 97: the park factor for mantissa 5 never taken
     - a bucket wait at code 4D
     - the flow comes back 22.1 units late
   * - slice 4: the wait rounding's remainder test stuck at 1
     - flows at codes 08 and 09 with waits of exactly 520 and 519.1 slots, in six phases
     - the exact flow falls a slot behind in four phases, +80 cycles in all against -131
   * - top 16: bit 13 of the session refill's product stuck at 0
     - a session refilled over 620 slots at code 4F sends its third packet 137 slots after the second
     - 197 or 198 slots in every slice
   * - top 14: the enqueue's refill result taken a cycle off (landing inverted)
     - the idle flows of the exact waits in every slice
     - mfbr fails with 12 errors

With these, ``signoff run signoff/shaper_slice.toml --only lock,design,mutants`` caught 26 of 30 and 14 of 20,
and the same for the top 26 of 30 and 16 of 20; both bars are met, the slice's exactly. The slice's survivors
over all modules are 3 (sweep refills every flow), 11 (slot counter reset to 2), 15 and 22 as before; in control
92 (the pop's offered-class hint read for another class), 95 and 100 (an entry's free and rewrite strobes for
one entry), 98 and 99 (estimate registers loaded on other frame cycles) and 110 (a renewed entry's round
stamp). By reasoning only, not by a run: 11 lasts until the first slot's end, when the counter's copies load
the counter's next value, so that time moves on by three slots once and then as before; 92 acts only when a
pop races a session release while another class holds a flow aside. The top's are 1, 23 and 25 as above and 27 (slot counter reset value), and in
control 92, 94, 100 and 109, which were not looked at since the draw meets its bar.

Top draw of commit 8a2a3e2
--------------------------

The top's draw on the RTL of commit 8a2a3e2 caught 25 of 30 over all modules (bar 26) and 15 of 20 in control
logic (bar 14), as on commit 6b9da69. The check took 1,491 s with four jobs on a machine shared with layout and
simulation jobs. We found that none of the five survivors over all modules changes an output that the ports can
show, so the all-module bar can't be met on this draw by the testbench alone:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test reaches it
   * - 1
     - slice 4, bit 3 of eligible entry 14's session set when the entry is moved out
     - as above: the field is read only while the entry is valid, and an insert writes it first
   * - 23
     - slice 5, the egress's ``turn_enqueue`` without reset
     - the first enqueue reservation after reset rewrites it, and until then the egress is empty, so the
       dequeue's reservation always finds both places free
   * - 25
     - slice 0, the descriptor stack's ``pop_capture`` without reset
     - it copies a register that is reset, so it is 0 from the second cycle of a reset of at least 16
   * - 27
     - slice 4, bit 6 of the slot counter's next value inverted
     - see below
   * - 28
     - slice 2, bit 4 of the calendar SRAM's address inverted at the macro pin
     - every read and write takes the same pin, so words only trade places, and the reset sweep writes all 256

The report names the reset of 23 and 25 after ``u_aux.u_flow_copy.u_gate.rst_n`` because the flattened netlist
names the units' shared reset net after that pin. Neither mutant touches a clock gate.

Mutant 27 inverts the output of the counter's reset multiplexer, not only its reset value. Bit 6 of
``now_slot`` then toggles in every cycle and loads its inverse at each slot end. A slot is 32 cycles, an even
number, so the bit is back at its right value at every slot end, where the copies load the counter's next
value. The copies, which are all that the units read, never see the fault. Only the counter itself is wrong, and
it feeds nothing but the copies and an assertion, which the mutant tool drops.

The sign-off tried none of the survivors for equivalence. Its prover could not read the design, because the
flattened RTL keeps a memory cell (``$mem_v2``, four words of 128 bits with one write port each, which looks
like the flow context's bank read data ``fc_bank_data``) that ABC does not model
(``mutants/proofs/proof_model.log``). With that analysis running, 27 would be a candidate for a proof and 28
for the rule on RAM address bits, and both would be redrawn. Reaching the bar on this draw depends on that, not
on the bench.

A park right after reset
^^^^^^^^^^^^^^^^^^^^^^^^

The fault that the pending row had in mind, a slot counter that resets to 64, was not seen by the bench
either. Put into a scratch copy of the RTL (with the counter's assertion taken out, as the mutant tool does), all
twelve runs passed. It puts real time 64 slots ahead of the calendar's drain, which starts behind anyway by the
slots that pass during the reset sweep and catches up at one slot a frame. A park in the first few hundred
cycles after the sweep is then held until the drain has caught up.

The reset run now ends with one more reset. In every slice, session 96 at code 6C (96 bytes a slot, a bucket
of 1,024 bytes) is left 1,000 bytes in debt by the first packet after it, and the next packet of 64 bytes must
leave within 14 slots of the first. The debt is repaid in 11 slots, and the design takes 380 cycles in every
slice and for seeds 1 to 5. This adds about 720 cycles to the reset run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check (reset run)
     - With the fault
     - Run
   * - top 27, bit 6 of the slot counter's next value inverted
     - session 96 in debt after reset, next packet within 14 slots
     - 380 cycles in every slice, as without it
     - the draw's mutant bench, ``+signoff_mutant=27``
   * - slot counter reset to 64 (not drawn)
     - the same
     - 830 cycles (25 slots) in every slice, ``BENCH FAIL reset: 6 errors``
     - scratch RTL, all six slices

With the check the top's draw gave the same figures again, 25 of 30 and 15 of 20 (1,508 s). The bench's runs
took 85.0 s together (``rtl_simulation_s``), and 91.9 s in the run before the change, against the budget of
40 s. This overrun is older than the new check. The runs take 1.26 million cycles, 535,000 of them in ambr
(283,000 in the first section of this record) and 267,000 in sharing, at about 14,000 cycles a second.

The slice's draw with the check still meets its bars exactly, 26 of 30 and 14 of 20 (1,705 s, runs 86.4 s
together). Its survivor 12 is a true reset value of the slot counter, 2 in place of 0. The new check does not
catch it, because a lag of two more slots is made up before the first park after the sweep.

Draws on the RTL of commit 8b6709d
----------------------------------

The RTL changes since commit 8a2a3e2 moved both draws. The slice's caught 25 of 30 (4 proved equivalent) and
14 of 20 in control, so the all-module bar of 26 was missed. Its new survivor 31 is bit 7 of
``balance_kept + BALANCE_QUANTUM`` stuck at 0 in ``u_aux.balance_turned``, the balance of a popped flow that
neither sits out nor finds room. At 16 entries the bit matters only for a flow that owes between 25 and 152
units before its credit, and the mutant then adds 128 units to its debt. Such a flow is popped with no room while
its session is parked, since a parked session's share of a two-entry class is 0. ``sharing`` reaches the arm too,
109 times, but only within its tolerances.

The new test ``parkdebt`` builds that case on purpose. In every slice a session's class holds C + 2 flows of
512 bytes while the session is parked, the last flow sends a 9,000-byte packet, and the session is parked again
for about 6 units. From its return every flow must get an equal part of the grants within four packets. The flow
of the long packet may still owe any part of its overrun beyond a visit, which the interface carries.

.. list-table::
   :header-rows: 1

   * - Slices
     - Grants of flows 300 to 303, without the mutant
     - With mutant 31
   * - 0 to 2
     - 40, 39, 37, 36 of 152 (due 38.5 +- 4)
     - 40, 15, 39, 2 of 96 (due 27.5 +- 4), ``BENCH ERROR``
   * - 3 to 5
     - 40, 42, 40, 42 of 164 (due 41.0 +- 4)
     - 40, 39, 26, 9 of 114 (due 32.1 +- 4), ``BENCH ERROR``

With it the slice's draw catches 26 of 30 and 14 of 20 and passes (2,637 s with three jobs). The test passes at
16, 24, 32, 64 and 96 entries. It adds about 8,850 cycles to the joined run ``turns+parkflows+parknumbers+parkdebt``.

The top's draw on the same RTL caught 24 of 30 and 15 of 20. Its survivors over all modules are 0 (a freed
entry's session field), 8 (the reset value of ``session_tokens_read`` in the dequeue, which loads the session
context in every frame before any use), 23 and 25 (the registers without reset above), 27 (the slot counter's
bit above) and 28 (the calendar address bit above). None of them changes an output that the ports can show, by
the reasoning of this record, and the proof step could not read the flattened RTL (``$mem_v2``) to try them.
By that reasoning ``parkdebt`` reaches none of these six either.
