Slice: a routing strip above the macros
=======================================

After the class-table and refill changes the slice was synthesized again (40,642 cells, 8,366 registers).
Laid out with the flow of the first sign-off, it missed setup by about 200 ps after detailed routing.
The miss was real: OpenROAD's own extraction of the routed slice gave -192.6 ps, and the flow's
extraction -208.5 ps.

Cause
-----

The kit's SRAMs have their read data at the bottom of the pin edge and their address and control pins at the
top. The placer therefore puts the memories' address and select logic at the top of each pin channel, next to
those pins. Over a macro only M5 can run, and M5 is upright, so a wire from the top of one channel to the top
of the next has to go down to the logic band, across and up again. At placement, where wires are estimated
as straight, timing met (+5.7 ps); the global route then showed the detours::

   u_dequeue.park_slot_q[1] -> fc_port_data[107]: rebuffer7591/Y drives 60.3 fF, 271 ps on one stage
   _60785_ at (134.6, 121.5) um, top of the third channel, drives dq_port_select[0] at (178.6, 125.6) um

Trials at global route (placement, tree and repair on the same netlist, ``PNR_GLOBAL_ONLY``) ruled out the
other changes of the same day:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at global route, repaired (ps)
     - Failing endpoints
   * - as before (column gap, no mouth blockage)
     - -228.2
     - 21
   * - lighter density below the channel mouths
     - -206.2
     - 39
   * - padding on the read multiplexer cells
     - -191.0
     - 13
   * - the RTL before the refill change
     - -327.1
     - 18
   * - channel density 0.15 instead of 0.35
     - -331.4
     - 112
   * - channel density 0.25
     - -245.5
     - 107
   * - north strip of 5.4 um
     - -7.9
     - 2
   * - north strip of 8.1 um
     - -11.3
     - 5

Fix
---

The macro row now stands 5.4 um below the core's north edge. The strip holds rows and free M2 and M4
tracks, so the control logic of neighbouring channels meets there. The core height is still set by the
utilization (the band under the macros gives up the 5.4 um), so the slice outline did not change.

Two smaller changes from the same runs stay in: stacked macros stand 0.96 um apart, which cleared the three
M4 spacing markers at the lower macros' top edges, and a placement density of 50% below each channel mouth,
where the read multiplexers had piled up and left 39 router markers that no mending pass cleared.

Also found: the flow's own final report had shown setup on placement estimates, because the router's
extraction does not hand its result to the timer unless asked. The flow now writes the SPEF and reads it
back for each corner, with the cut layers' resistance taken from the platform's RC table.
