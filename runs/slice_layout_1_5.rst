Slice layout of release 1.5
===========================

The slice was laid out again on the RTL with the shallower paths into the eligible entries (commit bc74f7c),
whose 16-entry netlist later commits leave unchanged (44,078 cells, 10,117 registers, synthesis estimate of the
layout +1.5 ps). Every trial below ran ``make pnr-slice`` or its stages from a clean build folder, with 8 threads
unless the row says 4.

Floorplan densities
-------------------

With the committed floorplan the detailed route stalled. It left 687 markers after its iterations and 663 after
the mending pass, under the flow-context channels near x = 110 to 130 um and y = 0 to 40 um, and the closure
ECO's extraction refused the layout (``RCX-0577``, 220 faults). The placer had raised its target density in the
logic band to 0.78 to 0.89 (``GPL-0302``), because the channels at 0.35 and the strip above the macros at 0.5
leave it little room at 71% utilization.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Tree
     - Global route, repaired
     - Detailed route
     - Decision
   * - committed (channels 0.35, strip 0.5)
     - +8.0 ps
     - -0.8 ps
     - -91.1 ps, 289 endpoints
     - 663 markers
     - replaced
   * - strip 8.1 um deep
     -
     -
     - -96.9 ps
     - not run
     - not adopted
   * - mux band under the channels at 0.45
     - +2.5 ps
     - -33.9 ps
     - overflow 31 (24 on M4)
     - not run
     - not adopted
   * - placement density 0.5 (for 0.55)
     - +8.0 ps
     - -0.8 ps
     - -91.1 ps
     - same placement as committed
     - no effect
   * - channels 0.45
     - +31.3 ps
     - +9.5 ps
     - -46.7 ps, 415 endpoints
     - 19 markers (shorts at the lower pin ends of flow contexts 0 to 2)
     - not adopted
   * - channels 0.40, strip 0.65
     - -60.7 ps
     - -101.8 ps
     - -132.6 ps, 1,113 endpoints
     - 0 markers
     - adopted in commit f324cb3

The trial with channels at 0.45 times far better, but its 19 markers sit where the flow contexts' read data
leave the macros' lowest pins (y = 36.4 to 37.1 um at x = 64.9, 84.7 and 119.1 um, shorts on M2 to M5). The
extraction of the closure ECO refuses a layout with shorts. Two trials on its routed database did not clear
them (4 threads): routing the marked nets again from fresh global routes raised them to 42 in one round, and two
more passes of the detailed route from its own wires left 18. With channels at 0.40 and the strip at 0.65 the
route closes. The ECO's incremental route left 2 markers after three rounds of routing their nets again, which
the final stage's detailed route cleared.

.. list-table::
   :header-rows: 1

   * - Figure (flow, channels 0.40, strip 0.65)
     - Value
   * - setup at SS
     - -86.3 ps, TNS -21.4 ns, 679 endpoints
   * - hold at FF
     - +4.7 ps
   * - placed cells
     - 54,242 (hold buffers 2,768, setup repair 5,033)
   * - utilization
     - 71.0%
   * - router markers
     - 0
   * - stage times
     - place 46 s, tree 34 s, route 652 s, ECO 1,259 s, final 49 s

The failing paths are spread over many families, all between -50 and -86 ps at the end of the flow:

.. code-block:: text

   endpoints  worst (ps)  from -> to
       4        -86.3     u_eligible.g_entry[].entry_masked -> u_dwrr.skip_shift[]
       1        -85.0     u_aux.u_flow_copy.copy[] -> u_aux.turn_next
      15        -83.3     u_dequeue.estimate_factor[] -> u_dequeue.estimate_scaled[]
       7        -81.2     u_dequeue.active -> u_session_refills.u_refill.product_a[]
       7        -81.1     u_release.flow_weight[] -> u_release.product_low[]
      16        -79.2     u_eligible.g_entry[].entry_masked -> clockgate
      14        -78.3     u_dequeue.flow_weight_read[] -> u_dequeue.finish_low[]

Sign-off of the adopted layout
------------------------------

``signoff run signoff/shaper_slice.toml`` on this layout (8 cores) gave, for the checks that it finished:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.082254 ns (at least 0), u_dequeue.session_remaining[23]$_SDFFE_PP0P_/QN to
         u_waiting.push_segment[0][0]$_SDFFE_PP0P_/D; 559 of 22030 endpoints miss, by 16.14 ns in all
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row shaper_slice:electrical:slew/*: remove the row
   FAIL  rebuilt      0 of 1 items passed
         fail handoff/shaper_slice.pins: differs from build/handoff/shaper_slice/signed/shaper_slice.pins

Setup at TT and FF, hold, slew and the other electrical items, DRC, LVS, IR drop, equivalence, routing,
placement, the bench and coverage passed. No pin is over the slew limit any more, so the pending row for slew
went, and the pin file was written again from this layout, since the pin placer orders the slice's pins by the
netlist. Gate-level simulation first failed on a time-out: the ``ambr`` run on the final netlist from all ones
gave no verdict within 20 minutes, while the sign-off ran at the lowest priority beside the CI run on a machine
with about 14 runnable jobs on 15 cores. Run again alone (``--only gatesim``, 6 cores, with the testbench of
commit 78afe28), all 24 gate-level runs passed in 3,349 s, ``ambr`` taking about 1,000 s of CPU each. The mutant
draw of the first run used the testbench before ``parkdebt``; CI's draw with it passes (run record *Mutants*).

The top and the kit-update ECO
------------------------------

The top laid out on this slice's views (``make top-final``, 8 threads, 5.5 minutes) meets timing in the flow:
setup +29.7 ps at SS and hold +11.2 ps at FF for ``sched_clk``, +47.6 and +10.6 ps for ``bus_clk``, no router
marker, 26,374 placed cells with 2,742 hold buffers (798 on scan inputs). Equivalence of both routed netlists
with the RTL holds (scan_en held low).

The slice's kit-update ECO (``make eco-targets``) reads -106.4 ps on 1,231 endpoints under the updated wire
capacitance, and -104.1 ps after its repairs in place. Its first route round sizes and buffers to -85.0 ps on
1,243 endpoints and removes the detailed wires of about 1,000 nets that it changed. Its incremental global route then gave new guides to 774 nets outside the ECO, and
the ECO's own route check stopped it, as it must: the kit update may route only the ECO's nets. No ECO layout is
made at either level. The ECO needs a frozen layout that meets timing first.

.. code-block:: text

   kit route: 469 nets of the ECO to route again
   kit route: 774 nets outside the ECO got new guides
   Error: kit_eco.tcl, 64 kit route: the incremental global route gave new guides to _00070_ _00133_ ...

Next steps
----------

The run record *Slice: repairs that size the scan flops* takes the same floorplan to -27.3 ps after the ECO by
letting the repairs choose larger and SLVT scan flops, but its ECO route leaves 21 markers under the east edge of
flow context 2, where the read data leave the macro's lowest pins for the copy registers. That mouth needs room
of its own before the change can be taken.

Sign-off of the top
-------------------

``signoff run signoff/shaper_top.toml`` on the top laid out on this slice's views (8 cores, at the lowest
priority beside the CI run) failed two checks that the flow does not see:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail min_period/func/SS: -0.086283 ns (at least 0), u_slice_0/sched_clk; 6 of 6 endpoints miss
   FAIL  clocks       12 of 16 items passed
         fail port_skew/func/SS/sched_clk: 0.064616 ns (at most 0.043475),
              u_merge.g_arrival[2].u_arrival.deq_ready_q$_SDFF_PP0_/CLK at 0.6549, mean 0.5902
         fail slew/func/TT: 84.92 ps (at most 60), spare_c09_reg1/CLK; 24 of 8904 pins over

It also failed its rtl check, whose reader left a ``$mem_v2`` cell for the slice's flow-context bank read data
(``read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2``), its levels check, which reads
the slice's verdict, and its record against release 1.4's figures. Gate-level simulation (24 runs), DRC and the
goals passed, and the mutant draw gave 24 of 30 as in CI.

The minimum period is the slice's own setup miss, carried by its Liberty views. The clock slew is at spare
registers: the tree hung twenty of the top's spare registers on one leaf, ``clkbuf_leaf_52``, 13 to 131 um
away, where release 1.3 kept every spare within 38 um of its leaf. The late port register of the merge is not
yet traced. All three are listed in ``signoff/pending``. Setup and hold of the top's own paths, electrical
checks, LVS, routing, IR drop, equivalence, the bench and coverage passed.
