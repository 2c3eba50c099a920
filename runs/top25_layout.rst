Top-25: the current RTL, lane 3's entry corner and the clock feeds
===================================================================

Top-25 is the first layout of the current RTL (commit 08b9ad5, the same
RTL as commit f131fa6), with the repairs of review K1 to K20 and K2A. It
was synthesized again (267,684 cells, as in CI) and laid out on lane-13's
partition, which ``make lane`` rebuilt on a new machine at eight threads
with the same figures as lane-13 (core_clk setup +59.8 ps at SS on the
final SPEF, 20,171 cells, the ECO resumed four times). The top's stages
ran at twelve threads up to placement, and top-25's at eight from the clock
tree on (scripts of commit 89302cf). Top-26 repeats top-25's tree stage
and the stages after it with the feeds of review J35, at six threads.

Entry corner
------------

Top-24's global routes overflowed by 784 tracks at lane 3's north-east
corner, where lane 3's transmit entry bus and its payload read data
turned east along the lane's edge towards the packer, and only M6 runs
east over the bank 1 macro. The floorplan now has no rows for 40 um east
of lane 3 up to the column top (review J30), except the rows between the
lanes' and the macros' keep-outs, whose rails reach the grid only east of
the lanes (review J31). Of the 264 loads of lane 3's ``tx_entry_data``
pins, none stands east of the lane below the column top after global
placement, against 132 on a trial placement without the corner.

A five-round global route of the placement (``make route-probe-top``'s
script) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-24
     - Top-25
   * - Overflow of the placement's global route
     - 182 tracks
     - 171 tracks (M2 32, M4 70, M6 56)
   * - Of the report's markers, x = 250 to 400 um
     - not counted
     - 56
   * - Of the report's markers, x = 600 to 700 um
     - not counted
     - 88

.. image:: top25_probe.png
   :width: 600

The corner takes 5,137 um2 of rows off the span west of the queue rows,
and on a trial placement the scatter's cells east of x = 600 um grew by
half (review J32).

Clock feeds
-----------

The tree stage first stopped on lane 0's clock pin (review J34)::

   clock: round 1, u_lane0/core_clk fed from clknet_3_0_0_core_clk, 264.2 um away, by 340.0 ps
   clock: round 2, u_lane0/core_clk fed from clknet_1_0_1_core_clk, 382.9 um away, by 204.1 ps
   Error: cts.tcl, 480 clock: no tree net of core_clk reaches u_lane0/core_clk by 91.85061533400199 ps

A feed longer than 80 um now gets repeaters along its line. With them::

   clock: round 3, u_lane0/core_clk fed from delaynet_710_core_clk, 434.4 um away with 5 repeaters, by 159.1 ps
   clock: u_lane0/core_clk at 419.5 ps, its registers at 624.5 ps
   clock: u_lane1/core_clk at 392.0 ps, its registers at 597.0 ps
   clock: u_lane2/core_clk at 389.6 ps, its registers at 594.5 ps
   clock: u_lane3/core_clk at 388.4 ps, its registers at 593.4 ps

against the top's mean register arrival of 596.8 ps. A trial with
repeaters every 50 um stopped as the first run did (89.6 ps), since the
repeaters' own delay outweighed the shorter wires.

Those repeaters were the LVT delay cell, and lane 0 stayed 27.7 ps late
with nothing to stop it (review J35). Top-26 runs the tree stage again on
top-25's placement with the tree's SLVT root buffer as the repeater, the
mean measured again each round, and a stop on a partition pin more than
10 ps late::

   clock: round 3, u_lane0/core_clk fed from clknet_1_0_1_core_clk, 382.9 um away with 4 repeaters, by 218.1 ps
   clock: u_lane0/core_clk at 400.3 ps, its registers at 605.3 ps
   clock: u_lane1/core_clk at 387.9 ps, its registers at 592.9 ps
   clock: u_lane2/core_clk at 396.9 ps, its registers at 601.9 ps
   clock: u_lane3/core_clk at 386.1 ps, its registers at 591.0 ps

against a mean of 596.6 ps.

The balance stage then brought the early sinks up to its target (from the
balance log, SS, placement's parasitics):

.. list-table::
   :header-rows: 1

   * - Register and memory clock pins after balancing
     - Top-24
     - Top-25
   * - Range
     - 617.9 to 696.0 ps
     - 589.0 to 655.2 ps
   * - Mean
     - 645.1 ps
     - 611.2 ps (832 buffers)

Repair after the tree
---------------------

The function repair now runs one corner a session and ends with a hold
pass at both corners (review J33). On top-25 (SS and FF figures of each
session's own corners, placement's parasitics):

.. list-table::
   :header-rows: 1

   * - Session
     - Found
     - Done
     - Worst after it
   * - Setup and design rules, SS
     - setup -485.9 ps, 1,882 endpoints
     - 1,702 buffers on 592 nets, 1,134 cells resized
     - setup -149.9 ps at 4 endpoints (TNS -0.36 ns),
       ``u_rx.u_gather.drain_columns[180]``
   * - Hold, FF
     - -68.6 ps at 16,870 endpoints (TNS -156.2 ns), the worst a receive
       queue register file's write mask
     - 13,695 hold buffers
     - hold -1.5 ps (RSZ-0064)
   * - Setup and hold, SS
     - hold -37.8 ps at 24 endpoints (demap input)
     - 23 hold buffers, 229 cells resized
     - setup -149.0 ps, hold +11.6 ps
   * - Hold, SS and FF
     - -11.3 ps at 272 endpoints
     - 251 hold buffers
     - hold +10.0 ps
   * - Shift, SS and FF
     - 20,922 endpoints and 82,663 nets guarded; hold at 589 endpoints
     - 5,027 buffers on 2,485 nets (design rules), 163 hold buffers
     - hold +9.6 ps

The FF hold misses are real: top-24's single session of both corners took
14,664 buffers, and FF alone takes 13,695 here. The last pass with both
corners found 272 endpoints that the SS session had left short of the
margin at either corner. The
setup misses left are four gather registers, against top-24's one
endpoint at -126.3 ps.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Figure (SS and FF, global routes)
     - Top-24
     - Top-25
   * - Overflow before the repair on the global routes
     - 1,806
     - 2,877
   * - Setup after the setup repair and rerouting
     - -96.5 ps
     - -69.7 ps (TNS -0.11 ns), ``u_rx.u_gather.drain_columns[183]``
   * - Hold there (not repaired)
     - -73.5 ps
     - -46.0 ps
   * - Overflow after it
     - 1,789 (M2 321, M4 773, M6 585)
     - 2,842 (M2 723, M4 1,347, M6 633)
   * - Wire
     - not read
     - 6.81 m
   * - Utilization
     - not read
     - 51%

From the global routing log::

      final |       3 |     541 |       11 |      0 |    44 |    +0.0% |  -69.611 |   -61900.2 |     -100.6 |      3 | u_rx.u_gather.drain_columns\[183\]$_DFFE_PP_/D
  Total         22595796       10377148           45.93%            12 /  7 / 2842
  worst slack max -69.70
  worst slack min -46.01

.. image:: top25_overflow.png
   :width: 600

Red marks horizontal and blue vertical overflow
(``flow/congestion_picture.py`` on the router's report). The usage of the
global routes summed over the layers (``flow/picture.py``):

.. image:: top25_congestion.png
   :width: 600

Of the 2,773 tracks that the report's markers carry, 1,292 lie at x = 250
to 450 um, almost all horizontal and at y = 120 to 220 um, above the
corner. Their named nets are mostly the gather's column write data
(``column_data``, 2,058 mentions), then lane 3's deskew entry data (545),
its transmit entry bus (387) and the packer's words (200). Another 1,386
lie at x = 600 to 750 um, spread over the whole height, on the scatter
buffer's columns, the demap input and the transmit queue's read data.

The entry corner therefore did not lower the overflow near lane 3 on the
global routes: top-24 had 784 tracks at x = 300 to 400 um, top-25 has
1,292 over a wider span, now in the bus strip above the corner rather than
at the lane's edge. The comparison is not a clean one, since top-24 is of
an older RTL (the scatter and transmit queue changed since) and of the
earlier tree and repair, and no global route of the current RTL without
the corner has been run (review J30, J32). The overflow in the scatter's
columns grew from 839 to 1,386 tracks.

Top-26 (the feeds of review J35, the same placement and repair
sequence) ends its global routing at 2,795 tracks of overflow, setup
-54.5 ps (TNS -0.09 ns) and hold -30.7 ps, with the overflow in the same
two places (1,219 of the report's tracks at x = 250 to 450 um, 1,189 at x
= 600 to 700 um). Its FF hold session inserted 13,762 buffers.

Not run on top-25: the placed timing report, detailed routing, the
post-route ECO, the final stages, GDS and sign-off. Top-25's stages from
the tree on ran in a build folder of their own, by the Makefile's
commands in turn, since ``make`` would have run the tree stage again.
