Lane: first placements
======================

The lane went from synthesis through placement three times while its RTL and
the flow settled. Timing is at SS (0.63 V, 100 C) with 5% derates, the
specification's uncertainties, scan flops in place and parasitics estimated
from placement. Clocks are ideal.

Transmit window repaired against an ideal edge
-----------------------------------------------

The first placement ended with ``tx_data`` outside its window and a repair
that ran for ten minutes:

::

   [INFO RSZ-0094] Found 264 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1550 instances: 731 up, 0 up match, 0 down, 819 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tx_fclk    -10.0 -311.4 136

Before the tree, the generated ``tx_fclk`` has no latency, so the launch
flop's clock-to-output (57 ps) and the port buffer are judged against an ideal
falling edge with 75 ps of the 150 ps window already taken by uncertainty.
The design matches that delay with the forwarding inverter and a delay cell,
which do not exist yet. Repair answered with 819 Vt swaps, and SLVT rose from
22% to 27% of the cells. The SDC now gives ``tx_fclk`` 80 ps of latency until
the tree is built. The real matching is the clock tree stage's work.

Both lane clock muxes passed core_clk
-------------------------------------

``check_setup`` reported 2,878 registers with more than one clock in function.
Synthesis had built both clock muxes from one AND of ``test_mode`` and
``core_clk`` feeding two AO21 gates, and OpenSTA keeps a clock in its clock
network through a gate whose output case analysis holds constant. The clock
mux and the forwarding inverter are now built from named cells at synthesis
(``u_rx_clock_mux.select`` and so on), and the function SDC disables the test
input of each ``select``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Cells
     - SLVT
     - Util.
     - core_clk WNS (ps)
     - tx_fclk WNS (ps)
     - Hold WNS (ps)
   * - 1, first RTL
     - 95.9 x 69.7
     - 22,007
     - 27.0%
     - 57.9%
     - +218
     - -10.0
     - +18
   * - 2, clock cells, latency before the tree
     - 95.9 x 64.8
     - 15,892
     - 10.1%
     - 56.4%
     - +239
     - +18.0
     - +18
   * - 3, width of the deskew column
     - 86.4 x 71.8
     - 15,905
     - 10.1%
     - 56.4%
     - +244
     - +15.6
     - +18
   * - 4, later RTL
     - 86.4 x 75.1
     - 17,007
     - 5.7%
     - 56.8%
     - +234
     - +19.9
     - +18

Runs 2 to 4 have no failing endpoint in either mode. The RTL changed between
runs 1 and 2 (20,694 cells synthesized against 15,727), so only the transmit
window and the Vt share compare directly. The hold figure is the worst over
all clocks and modes, before the tree.

Not checked
-----------

No clock tree, routing or extraction yet. In shift, OpenSTA finds the
registers behind clock gates unclocked once the gates' SE is on ``scan_en``,
so the shift figures leave them out; sign-off times them.

The picture ``bursa_lane_place.png`` shows run 3: flops green, logic blue,
buffers orange, clock cells red, pins black along the edges.
