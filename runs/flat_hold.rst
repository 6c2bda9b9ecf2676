Flat hold at the ports
======================

The freeze's own flat timing (both levels' final netlists with sign-off's parasitics on every slice copy)
failed hold on ``sched_clk`` by 18.3 ps at FF (88 endpoints) and 19.8 ps at SS (14), while the top's own
sign-off run through the slice's timing views passed hold with 4.6 ps. A first reading was that the views
misstated the clock arrival at the slices' boundary registers; the run below compared them pin by pin.

Boundary paths, view against flat
---------------------------------

Thirty boundary pins (both link directions, three slices) were timed in the top's own session with the
slice's views and in the flat session, on the freeze's layout and sign-off's parasitics. The worst path
through each pin agrees:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest setup difference
     - Largest hold difference
     - Worst boundary hold, view / flat
   * - FF
     - 2.8 ps
     - 6.2 ps (``enq_data[109]``, the view pessimistic)
     - +21.0 / +19.3 ps
   * - SS
     - 6.3 ps
     - 11.4 ps (``enq_data[109]``, the view pessimistic)
     - +61.0 / +57.1 ps

Some of the rows, FF, slack in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, view
     - Setup, flat
     - Hold, view
     - Hold, flat
   * - ``u_slice_0/deq_data[7]``
     - 691.2
     - 692.6
     - 35.3
     - 34.5
   * - ``u_slice_0/deq_valid``
     - 483.3
     - 485.5
     - 92.5
     - 94.6
   * - ``u_slice_0/enq_ready``
     - 651.1
     - 653.4
     - 79.4
     - 77.3
   * - ``u_slice_0/enq_data[3]``
     - 627.6
     - 627.2
     - 104.6
     - 105.2
   * - ``u_slice_0/deq_ready``
     - 576.4
     - 576.3
     - 157.8
     - 158.0

So the views hold. Every failing flat endpoint was instead an input port into the top's own registers,
``desc_in_*`` to ``u_input.capture_*``::

   desc_in_data[16] -> u_input.capture_data_q[16]$_DFFE_PP_/D     FF  -18.3 ps
     291.1  clock network delay (propagated)      <- input delay counts from here
     368.6  clock network delay (propagated)      <- capture register

Port budgets count from the mean clock arrival of every register. In the top's own run that mean is over
the top's registers; flat, it is over all 58,000, of which 50,500 sit in the slices. The slices' registers
arrived well ahead of the top's (early arrivals, mean):

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice registers
     - Top registers
     - Gap
   * - FF
     - 286.2 ps
     - 324.6 ps
     - 38.4 ps
   * - SS
     - 465.9 ps
     - 533.7 ps
     - 67.8 ps

The tree builder balances a slice's clock pin by the view's latest insertion (``max_clock_tree_path``,
345 ps at SS), while the slice's registers arrive on average some 60 ps earlier than that, so the whole top
ran late against the slices by the difference.

Fix
---

The views stage now writes the slice registers' mean clock arrival (midway between early and late, one
file per corner beside each view). After the tree, and again on extracted wires in the ECO stage, the top
adds buffers at each slice's clock pin until the slice's registers come within 15 ps of the top registers'
mean at SS. The top's own run and flat timing then count their port budgets from nearly the same arrival.

After
-----

The closure layout, with the top's whole-run parasitics and the slice's, timed flat (``make
check-flat-timing`` sessions, func mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - sched_clk hold, freeze
     - sched_clk hold, now
     - sched_clk setup, now
     - bus_clk hold, now
   * - FF
     - -18.3 ps (88 endpoints)
     - +6.6 ps
     - +217.4 ps
     - +7.3 ps
   * - SS
     - -19.8 ps (14 endpoints)
     - -2.5 ps (1 endpoint)
     - +25.0 ps
     - +19.3 ps

The one endpoint left is again a port register, ``desc_in_data[37]`` to ``u_input.capture_data_q[37]``,
where flat timing reads 10 ps less than the top's own run (+7.3 ps): the top's eco stage measured the slices'
registers 10 to 19 ps behind the top's mean, within the half step of one delay buffer that it allows. A
hold margin on the port inputs in the top's ECO stage is the next step; the shift mode was not run flat this
time.
