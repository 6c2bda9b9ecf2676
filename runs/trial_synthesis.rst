Trial synthesis and the eligible-set size
=========================================

The first full synthesis of the slice, with 64 eligible-set entries as planned, gave 53,446 cells against the estimate of about 40,000.
The eligible set alone was about 18,500 of them, the memory port muxes about 7,800 and the eight bucket refill units about 6,400.
The top gave 27,230 cells with the slices as black boxes, of which 8,138 are flops (1,152 of them on the bus).

We then synthesized the slice at 16, 24 and 32 entries with the same script, constraints and effort.

.. list-table::
   :header-rows: 1

   * - ``ELIGIBLE_ENTRIES``
     - Slice cells
     - Flops
     - Area (um2)
     - Slack, synthesis estimate (ps)
   * - 16
     - 38,797
     - 7,273
     - 15,416
     - +29
   * - 24
     - 40,560
     - 7,637
     - 15,663
     - +4
   * - 32
     - 42,345
     - 7,997
     - 15,974
     - +22
   * - 64
     - 53,457
     - 9,488
     - 17,369
     - +2

Placement adds about 9% to the slice (scan flops, repair buffers): the first placement at 16 entries had 43,503 cells.
With about 27,000 cells at the top, the block comes to about 288,000 placed cells at 16 entries, 299,000 at 24 and 310,000 at 32.
16 entries is therefore the size nearest the planned 265,000, and ``ELIGIBLE_ENTRIES`` was set to 16.
That is two entries per class, and a session may hold one entry of a class.
The decision rate does not depend on the size; fairness among many busy flows of one class does, and the runs at 16 and 96 entries cover that.

Not done in this run: no layout timing; the counts at 24 and 32 entries come from the same RTL as the 16-entry build.
