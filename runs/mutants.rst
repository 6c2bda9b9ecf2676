Mutants
=======

The mutant check could not judge any mutant until the class table was written by a constant select per class
(the mutation tool's netlist had turned the variable part-select write into a negative-offset select that
its simulator reads as zero, so the bench's config run failed with no mutant on). With that change the check
runs, and new bench checks answered most of the slice's survivors.

Runs: ``signoff run signoff/shaper_slice.toml --only bench,mutants`` and the same for ``shaper_top``, default
seed, on the RTL of the freeze.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Old bench
     - New bench
     - Bar
   * - slice, whole design
     - 20 of 30
     - 26 of 30
     - 26
   * - slice, control logic
     - 17 of 20
     - 17 of 20
     - 14
   * - top, whole design
     - 19 of 30
     - 20 of 30
     - 26
   * - top, control logic
     - 15 of 20
     - 15 of 20
     - 14

The new checks: every slice counter is cleared and read back after the traffic; session writes land while the
session is granted in every frame (sessions of the upper bank, 256 and above); an idle flow in debt must leave
soon after its debt is repaid, one rate mantissa per slice; a pair of flows with inverse weights 1 and 8 rotates
beside class 6 flows; the 70,000-cycle idle gap is part of the ambr run; and every backlogged slice must send
one descriptor per frame in the dwrr run. The top's numbers were taken with the bench just before its last two
checks; the two top survivors those checks aimed at (6 and 26) were rerun singly and still survive.

Survivors that stay, and why:

* Slice 3, 91 and 115 act only when a context has gone 1,024 time units (about 262,000 cycles) without a
  refill, far beyond the bench's time budget. Mutant 3 otherwise drops only fractions of a token.
* Slice 21 (calendar write data bit 24): calendar bits 21 to 31 are not read by anything.
* Slice 11 and 32 change only which class goes first after an idle period. The fault-free design itself puts
  two classes first in either order depending on history, so no sound check at the ports was found.
* Slice 96 needs a write to the same flow in cycles 5 and 6 of its grant, which the ports can't place.
* Top 3 needs a park clamped at 254 units to be kept for another turn, more than two calendar turns.
* Top 13 needs a remainder of exactly bit 10 in the calendar estimate.
* Top 23 and 25 are lost resets that leave no trace when the reset comes in mid-run.
* Top 1 (a freed entry's session field), 2 (the sweep's session bank select), 15 (the sweep's rate read),
  6, 14 and 26 were not revealed by the targeted checks.

The top's whole-design bar is not met and stays in ``signoff/pending``.
