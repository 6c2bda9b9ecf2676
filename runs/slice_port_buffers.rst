Slice with buffered ports
=========================

The first sign-off of the routed slice failed electrical on 89 ports that met logic with no buffer between.
Placement now runs ``buffer_ports`` on inputs and outputs ahead of ``repair_design``, and the slice was laid
out again from the same netlist (39,068 cells).
Only slack, electrical and routing were run on the result.

.. code-block:: text

   FAIL  electrical  fail slew/func/SS: 38 pins over; worst load_slew12276/A 0.4668 ns (at most 0.32)
   FAIL  slack       fail setup/func/SS: -0.000464 ns (at least 0), fc_port_index[7]$_SDFF_PP0_/QN to
                     u_dequeue.head_is_tail$_SDFFE_PP0P_/D; 1 of 17217 endpoints miss
   FAIL  routing     fail rules/Metal_Spacing/M4: 3 ... _08575_ and inst:u_session_sram_1.u_macro at 17.248 82.200 um

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Buffered ports
   * - Setup slack, func SS (ns)
     - -0.0100 (4 endpoints)
     - -0.0005 (1 endpoint)
   * - Hold slack (ns)
     - +0.0077
     - +0.0098
   * - Ports without a buffer
     - 89
     - 0
   * - Pins over the slew limit at SS
     - 24
     - 38
   * - Router markers
     - 3
     - 3
   * - Signal wire (um)
     - 431,610
     - 431,440

The port buffers cleared their item and left timing a little better.
The slew misses are on long wires that were buffered on global-route estimates, and still need a repair on
extracted wires followed by an incremental route, which was not done.
The three spacing markers stand between signal wires and macro pins at the same places in both layouts, so
they come from the macro pin access rather than from this change.
The function checks, power, ir, drc and lvs were not rerun on this layout.
