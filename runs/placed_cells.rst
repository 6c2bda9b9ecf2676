Placed cells by kind
====================

Synthesis gives about 40,600 cells per slice and 29,200 at the top, close to the plan's estimates, but the
freeze's layout placed 51,775 and 43,374 (354,024 in all against about 265,000). ``make check-figures`` now
breaks each level's placed cells down by the names that each flow step gives its cells.

Freeze
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice
     - Top
   * - hold buffers
     - 5,455 (10.5%)
     - 5,384 (12.4%)
   * - setup repair (rebuffer, split, clone)
     - 3,837 (7.4%)
     - 6,365 (14.7%)
   * - restructured logic (remap)
     - 3,024 (5.8%)
     - 241
   * - design repair (slew, load, length)
     - small
     - 979
   * - port buffers
     - 268
     - 810
   * - clock tree
     - 959
     - 530
   * - synthesized logic and registers
     - about 38,200
     - 29,063

Closure layout
--------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice
     - Top
   * - hold buffers
     - 5,455 (10.5%)
     - 5,301 (12.3%)
   * - setup repair
     - 3,837 (7.4%)
     - 3,660 (8.5%)
   * - bus repeaters
     - -
     - 2,304 (5.3%)
   * - design repair
     - 67
     - 1,216
   * - scan_en tree
     - -
     - 490
   * - clock tree
     - 970
     - 626
   * - synthesized logic and registers
     - 38,153
     - 29,196
   * - placed cells
     - 51,775
     - 43,223

In all, 353,873 placed cells. SLVT cells are 3.1% of the slice, 9.0% of the top and 4.8% of the whole block
(six slices and the top), against at most 32% (``make check-figures``).

Causes
------

Hold buffers were traced to the pins that they protect:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slice
     - Top
   * - scan input (SI)
     - 4,086
     - 1,065
   * - data input (D)
     - 736
     - 2,560
   * - through logic
     - 377
     - 1,730
   * - SRAM inputs
     - 239
     - -

Three quarters of the slice's hold buffers sat on scan inputs. The chains were stitched by place before the
tree, along a serpentine of 5.4 um strips, so a chain hopped from one clock leaf to another every few flops,
and the slice tree's 60 ps of skew then beat the short QN-to-SI wire at about half the flops. At the top,
most hold buffers sat on data inputs behind the ``desc_in_*`` and link ports, where the tree had put the top's
registers 40 to 70 ps after the slices' (run record *Flat hold at the ports*), and on the bus.

Setup repair at the top buffered the bus: the register columns stand 332 um apart, and repair strung
buffers along each of 576 wires, some 4,000 cells. In the slice it buffers the wires between the pin
channels and the band.

Fixes tried and kept
--------------------

* Bus repeaters by design (run record *Slew closure*) replace the repair's buffers on the bus: 2,304 planned
  cells where repair had put about 4,000.
* The slices' clock pins are balanced to the top registers' mean arrival (run record *Flat hold at the
  ports*), which removes the cause of the port hold buffers at the top.

Fix tried and taken out again: chains in clock-leaf order
---------------------------------------------------------

After the tree, each chain kept its flops but took them leaf by leaf, nearest flop first, and the buffers
left on the old scan paths were removed. At the tree stage this cut the slice's hold buffers from 3,855 to
1,247 (scan inputs 4,086 to 737 in the routed slice) and shortened the scan wires (slice chain 0: 3,227 to
2,771 um). Three things went wrong on the way:

* The first version moved the old tail's way out to the new tail at the first buffer on that way, which in
  some chains also fed the old tail's functional loads. Sign-off's equivalence check then found 17 registers
  whose next state differed (``u_background.session_last_read[3]`` first), and so did our own routed-netlist
  equivalence check (NOT-EQUIVALENT). The fix, which moves only a part of the way out that feeds nothing
  else, was proved EQUIVALENT on the tree-stage netlist.
* The fixed version sent the slice's global route over by 62 (the first version's had passed with 0),
  most likely with the new tails' wires to the scan outputs across the band.
* One routed slice with leaf order ran 90 ps short of setup after the ECO's reroute took a north-strip net
  from 81 to 240 um.

With the landing close, chains stay in the stitch order of the scan stage, and the slice keeps its 5,400 or
so hold buffers. The cause is known and the reorder is the next step, with each chain's tail kept next to its
scan output.

The restructured-logic cells (``remap``) replace synthesized cells one for one or so, and are left alone.
No function was cut and no cell was added to reach a size.
