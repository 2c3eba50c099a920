Lane: second routed run
=======================

Run lane-7 repeated the first routed run with every fix that run called
for: nets named apart from their buffers, a BUFx12f for each tile of
``scan_en``, shift repair with ``scan_en`` free, a 10 ps hold margin, delay
cells centring the receive window, and the lower layers derated further at
global routing (M2 50%, M3 40%, M4 to M6 15%).

Before routing
--------------

Repair after the tree inserted 214 hold buffers in function and 312 in
shift, and 71 more at global routing, with no setup repair needed beyond 10
cells resized. Utilization rose from 56.8% placed to 64.4%. Global routing
moved demand from M2 and M3 to M4 and M5, with no overflow:

::

   Layer         Resource        Demand        Usage (%)
   M2               90951         46460           51.08%
   M3              170506         89460           52.47%
   M4              190590         51756           27.16%
   M5              183170         63116           34.46%
   M6              119036          5905            4.96%

Detailed routing
----------------

Detailed routing took 64 minutes again, so the derating did not shorten
it. The first pass left fewer violations, and the run ended clean:

::

   [INFO DRT-0199]   Number of violations = 7962.
   [INFO DRT-0199]   Number of violations = 1193.
   [INFO DRT-0199]   Number of violations = 778.
   [INFO DRT-0199]   Number of violations = 34.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

From ``build/bursa_lane/reports/final_timing.txt``, extracted, one mode and
corner a session. Insertion is from the clock pin to the register clock pins.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core_clk setup (ps)
     - Worst hold (ps)
     - Receive window, setup and hold (ps)
     - Transmit window, setup and hold (ps)
   * - func, SS
     - +226.3
     - -1.4
     - +101.6, +117.9
     - +93.0, +66.0
   * - func, FF
     - +327.1
     - -11.6
     - +128.8, +144.7
     - +82.0, +104.5
   * - shift, SS
     - +2837
     - -19.3
     -
     -
   * - shift, FF
     - +2904
     - -11.6
     -
     -

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
   * - core_clk
     - 193 to 209
     - 15
     - 107 to 117
     - 10
   * - rx_fclk
     - 194 to 196
     - 3
     - 108 to 115
     - 7
   * - tx_clk
     - 166 to 177
     - 11
     - 96 to 98
     - 1
   * - launch registers
     - 167
     - 0.6
     - 97
     - 0.4

These reports read hold up to 16 ps worse at FF than sign-off does, which
finds none in function. The lane has 20,207 cells (5.3% SLVT) on 64.4% of the core, 148 mm of
wire and no router violation. ``make floorplan-check-final`` passes with 8
chains of 821 and 822 registers.

Sign-off
--------

``signoff run signoff/bursa_lane.toml --out build/signoff/lane_full
--record`` gave SIGNOFF FAIL with 21 checks passed, among them drc, lvs,
routing, equiv, rtl, structure, parasitics, clocks, sdc, constrained, power
(5.97 mW) and ir (0.27%). Function meets setup and hold at every corner
(setup +41 ps, hold +8 ps at FF). Sign-off reads ``core_clk`` at 242 ps of
insertion and 50 ps of skew, against the partition's 320 and 50. The
figures went to ``runs/signoff.csv``.

::

   FAIL  slack       hold/shift/SS: -0.018826 ns, scan_in[0] to
         u_rx_fifo.memory[4][259]$_DFFE_PP_/SI; 4 of 13172 endpoints miss
   FAIL  electrical  slew/func/SS: 101 pins over; worst
         u_tx_fifo.memory[5][147]$_DFFE_PP_/SE 0.3508 ns (at most 0.32)
   FAIL  crossings   unlisted/func: 15184 crossings with no [[crossing]] entry

- Shift hold is 4 endpoints, all chain starts from ``scan_in``, and 19 ps
  at worst: down from 7 and 48 ps. The shift repair runs before routing, and
  routing moved them. A post-route hold step in shift, or chains that start
  on an ungated register, would close them.
- The ``scan_en`` leaves still exceed the slew limit on 101 pins at SS
  (0.35 ns, down from 0.44 ns on 4,093). Tiles of 6 um would bring them under.
- The lane's configuration has no ``[[crossing]]`` entries yet. The drafts
  sign-off wrote list the FIFO pointers and the resets, and two chain ends
  (``u_rx_capture.capture[192]`` and ``u_tx_frame.held[1][18]``) that drive
  ``scan_out`` from another clock than ``scan_out``'s budget.
- gatesim and mutants fail on the top's RTL and bench, as in the first run.

Not run: a shift simulation through the chains, and the views' use at the
top.
