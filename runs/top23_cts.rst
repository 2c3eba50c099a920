Top-23: the repaired RTL up to the clock tree
=============================================

Top-23 is the first top of the RTL after the repair of review rows K1 to
K16 and K2A (commit 3ab5739), with lane-13's partition rebuilt from the
scripts of commit 7d8c780 (the rebuild came out equal to lane-13). It ran
at eight threads from synthesis through the clock tree, the balance stage
and both modes' repair. Global routing was stopped in its extra
iterations, before it reported an overflow, because the scatter changed
for the demap rate bound (review K17, commit 6f97b04) and the top is laid
out again on that RTL as top-24.

.. image:: top23_cts.png

Synthesis gave 265,142 cells against 259,070 for the RTL of top-21
(commit 5ac2994).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-23
   * - Cells after placement (taps and fill aside)
     - 281,358
   * - Flip-flops (scan)
     - 60,463 (60,445)
   * - Core utilization, SLVT share
     - 23.6%, 14.7%
   * - Placed core_clk setup at SS (ideal clocks)
     - -65.2 ps, TNS -2.65 ns, 162 endpoints
   * - Placed rx_fclk setup at SS (ideal clocks)
     - -85.5 ps, 264 endpoints in each lane's receive clock
   * - Register and memory clock pins before balancing (SS)
     - 440.8 to 719.6 ps, mean 613.8 ps (1% to 99%: 537.5 to 701.9)
   * - Function repair after the tree (SS and FF)
     - setup -70.0 ps (TNS -0.44 ns), hold -86.1 ps with 778 hold
       buffers, the hold repair stopping short of its margin
   * - Shift repair (SS and FF)
     - 416 hold buffers, hold +9.5 ps

The worst placed setup paths are in the receive side: the filter's group
data into its write count (-65.2 ps), the queue's path enables into the
map scheduler's record valid (-64.8 ps) and the filter's OAM path into the
queue's bank mask (-54.5 ps). The function repair
brought setup to -70 ps but could not meet hold, which the routed tops
before it also missed at FF (top-21: -120.3 ps at sign-off).

Not run on top-23: global and detailed routing, the final stages, GDS and
sign-off.

From the reports (``build/bursa_map/logs/repair.func.log``)::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 22305 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 778 hold buffers.
  worst slack max -70.04
  worst slack min -86.12
  tns max -441.58
