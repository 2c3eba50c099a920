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

Not run on top-25 as recorded here: the placed timing report, the
balance and repair stages after the tree (now split over sessions, review
J33), global and detailed routing, the post-route ECO, the final stages,
GDS and sign-off.
