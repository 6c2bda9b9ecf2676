Whole sign-off of the freeze
============================

Both levels were laid out again from the frozen RTL, with the north strip in the slice (run record
*Slice: a routing strip above the macros*) and an ECO stage on extracted wires at both levels, and each was run whole:
``signoff run signoff/shaper_slice.toml --record`` and then ``signoff run signoff/shaper_top.toml --record``.

Slice
-----

Every check passed except electrical, which stays open on one net::

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.021587 ns, u_flow_ctx_sram_0.u_macro/rd_out[37] to dq_port_index[0]$_SDFF_PP0_/D
         hold/func/FF   0.009245 ns, u_egress.buffer_data[0][17] to u_ingress.port_data[15]/SI
   PASS  ir           drop/VDD 0.47186 % (at most 0.75), drop/VSS 0.42171 %
   PASS  gatesim, power, drc, lvs, routing, equiv, rtl, coverage, mutants, crossings, clocks, sdc
   OPEN  electrical   slew/func/SS: 6 pins over; worst _73163_/B3 0.3464 ns (at most 0.32)

The six pins are the loads of one net: an inverter in the third pin channel drives four cells in the north
strip, about 90 um away. Its slew comes from the wire. Swapping the driver to SLVT in place took it from 0.358
to 0.346 ns; a second ECO round that buffered it rerouted other nets and lost 35 to 80 ps of setup, so it was
dropped.

The first try of this run failed gatesim, power and ir on the bench, not on the layout: the RTL's
assertions at the top fired from a random start before the reset had reached their enables, and the bench
required ``scan_out`` to be low, which a stitched netlist does not give. Both were fixed in the bench.

Top
---

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +32.2 ps (desc_in_valid to u_input.capture_data_q, SS), hold +4.6 ps (bus_in_data to
       u_bus_stage_1, FF), both clocks and modes at SS, TT and FF
   * - routing, lvs, gatesim, grid, macros, equiv, rtl, crossings, clocks, sdc, coverage, bench, goals
     - pass
   * - power
     - pass, 427.7 mW at TT in the workload run, of which 389.5 mW are the six slices by their own run
       (rerun with ``--only power,ir`` once the top's configuration stopped naming the SRAMs, which sit inside
       the slices)
   * - ir
     - fail: 3.2174% on VDD and 3.2829% on VSS (at most 1.75), worst inside u_slice_1 and u_slice_2
   * - electrical
     - fail: 36 pins over the slew limit at SS, worst 0.4406 ns (``u_steer.enq_data_q[3][109]`` scan enable);
       by the flow's extraction the worst are ``u_bus_stage_2`` data inputs at the end of the bus's middle
       segment (0.444 ns)
   * - drc
     - fail: 794 markers of M6.W.2 and 162 of V7.M7.EN.1, at the via stacks from the M8 and M9 grid down to
       M5 in the spine
   * - mutants
     - 20 of 30 in the whole-design draw (run record *Mutants*)
   * - levels
     - fail, since the slice's run is not a PASS

Excerpts::

   FAIL  electrical   slew/func/SS: 36 pins over; worst u_steer.enq_data_q[3][109]$_DFFE_PP_/SE 0.4406 ns
   OPEN  drc          rule/M6.W.2: 794 of 'Max. vertical width of M6 : 640nm' at (251.40, 155.90) ...
                      rule/V7.M7.EN.1: 162 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   OPEN  ir           drop/VDD: 3.2174 % (at most 1.75), 22.5 mV at u_slice_1 (332.16, 232.645)

The top's flow has no slew repair on routed wires: the router's design repair, at any margin tried (30% and
5%), buffered 1,900 to 2,800 nets on extracted wires, and the reroute cost 15 to 35 ps of setup. Moving the
design repair after the tree to the hook that also buffers nets under case analysis changed nothing, so the
scan-enable miss comes from routed wire length too. A repair limited to the failing nets is the next step.

Flat timing
-----------

``make check-flat-timing`` times both levels' final netlists together, with sign-off's parasitics on the top
and on each copy of the slice. Setup passes (sched_clk +21.6 ps at SS, bus_clk +99.7 ps), but sched_clk hold
fails at both corners: -18.3 ps on 88 endpoints at FF and -19.8 ps on 14 at SS in func mode, and -14.4 ps in
shift mode. The top's own run, which times the slices by their Liberty views, gives +4.6 ps, so these paths
cross the slice boundary, where the views hide the spread of the slices' clock arrivals. The paths were not
yet read one by one.
