Top timing on the first routed layout
=====================================

The routed top (``build/shaper_top/final.def``) was timed by sign-off's slack, electrical and clocks checks
against the trial views of the routed slice (``-D slice_views=build/shaper_top/trial_views``), with
``--only slack,electrical,clocks``. Electrical (13 items) and clocks (16 items) passed. Slack missed by a
few picoseconds at the top's input ports::

    setup/func/SS | -0.004477 ns, desc_in_data[39] to u_input.capture_data_q[39]$_DFFE_PP_/D; 3 of 18352 endpoints miss
    hold/func/FF  | -0.004572 ns, bus_in_data[312] to u_bus_stage_1.data_out[312]$_DFF_P_/D; 10 of 18351 endpoints miss
    hold/func/SS  | -0.002188 ns, bus_in_side[15] to u_bus_stage_1.side_out[15]$_DFF_P_/D; 3 of 18351 endpoints miss

The shift mode shows the same hold misses. The ports' hold budget (an input delay of 0 from the mean clock
arrival) is met by the flow with its 10 ps hold margin on global routes, and the routed wires took up to
15 ps of it, so the hold margin after global routing is too small for the bus inputs. The setup misses are
on north inputs to the capture registers, where the flow's extracted figure (-24 ps) was more pessimistic
than sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - setup slack, SS
     - -24.0 ps
     - -4.5 ps
   * - hold slack, FF
     - -3.7 ps
     - -4.6 ps
   * - clock latency, sched_clk SS
     - about 530 ps
     - 504 ps
   * - clock skew
     -
     - 19.9 ps
   * - port skew
     -
     - 10.0 ps

Not checked: everything else, since the slice's own sign-off had not passed. The slice views used here were
written by the flow's view script from a copy of the slice's routed database with estimated wires, not the
slice's final views.
