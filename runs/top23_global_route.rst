Top-23: the repaired RTL up to global routing
=============================================

Top-23 is the first top of the RTL after the repair of review rows K1 to
K16 and K2A (commit 3ab5739, whose RTL is that of commit 73b470e), with
lane-13's partition rebuilt from the scripts of commit 7d8c780 (the
rebuild came out equal to lane-13). It ran at eight threads from synthesis
through the clock tree, the balance stage and both modes' repair, and at
twelve threads through global routing with the setup repair on the global
routes (scripts of commit 3ab5739). Detailed routing was not started: the
global routes overflow by 2,636 tracks, more than top-21's 1,501, whose one
pass of detailed routing left 128,338 violations.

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

From the function repair after the tree (``build/bursa_map/logs/repair.func.log``)::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 22305 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 778 hold buffers.
  worst slack max -70.04
  worst slack min -86.12
  tns max -441.58

Global routing
--------------

The setup repair on the global routes took setup from -121.9 ps (500
endpoints, the worst into ``u_tx.u_demap.error[7]``) to +10.8 ps with 46
buffers and 672 cells resized (399 of them to a faster threshold). Hold
is not repaired there (``global_route_hold_repair`` 0) and stays at -85.5
ps. The router's incremental pass then left 2,636 tracks of overflow,
most on M4 (1,223) and M6 (1,055), at 2,036 places.

.. image:: top23_overflow.png
   :width: 600

The places where a layer overflows (``flow/congestion_picture.py`` on the
router's report) are red for horizontal and blue for vertical congestion.
The usage of the global routes summed over the layers
(``flow/picture.py``, white up to 40%, yellow at 70%, red at full):

.. image:: top23_congestion.png
   :width: 600

Of the 2,578 tracks that the markers carry, 1,244 are on places whose named nets are lane 3's
deskew buffer (payload read data and entry data, x = 269 to 313 um, y = 71
to 133 um), and most of the rest lie in the same columns (x = 200 to 400
um, 1,971 in all) on nets that the repair named. A second group, 524 tracks
at x = 600 to 700 um, runs north and south through the scatter's buffer
columns. Lane 3's deskew column was also the worst on top-21, and has
grown with the repaired RTL. The horizontal band at y = 75 um lies on the
row above the lanes that the floorplan keeps free of cells (review J27).

A count of the standard cells placed above the lanes (y = 75 to 224 um) on
the globally routed database, by instance name, finds the gather's cells
spread west over the deskew columns: in lane 3's column (x = 259 to 346
um) 2,934 cells are named in the gather, 1,246 in the transmit packer and
1,039 in lane 3's deskew, beside 18,408 that synthesis or the repair
named without a unit. In lane 2's column the gather has 1,980 and the
packer 2,550. Lane 3's column is the one next to the gather's own region
(x = 346 to 432 um, 5,491 gather cells), so its channels carry the
deskew's traffic and the gather's spill-over together. Keeping the gather
out of the deskew columns is the change to judge first at global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-21 (RTL of 5ac2994)
     - Top-23 (repaired RTL)
   * - Setup after the repair on the global routes
     - -102 ps (no repair on the global routes)
     - +10.8 ps
   * - Hold (not repaired there)
     - -95 ps
     - -85.5 ps
   * - Overflow
     - 1,501
     - 2,636 (M2 216, M3 78, M4 1,223, M5 48, M6 1,055, M7 16)

Not run on top-23: detailed routing, the post-route ECO, the final
stages, GDS and sign-off. The next step is the placement of lane 3's
deskew buffer and the scatter's columns, not detailed routing.

From the global routing log (``build/bursa_map/logs/global_route.log``)::

      final |     120 |     672 |       46 |      0 |    47 |    -0.0% |   20.078 |   -61895.2 |        0.0 |      0 | u_tx.u_scatter.rd_path\[0\]$_SDFF_PP1_/D
  Total         22554798       9571256           42.44%            14 /  6 / 2636
  worst slack max 10.80
  worst slack min -85.49
  global route: 2036 congested places kept for detailed routing, see reports/congestion.rpt
