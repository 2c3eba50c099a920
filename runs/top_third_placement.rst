Top: third placement
====================

Run top-5 placed the top on the RTL of commit 237350e, which carries the
transport stages between the lane columns and the east region on both
sides: credits and a six-word input buffer between the deskew and the
gather, registered status and interval crossings, and the transmit packer
split into lane slices loaded from plain registers, with credits that
return through registers. The floorplan and flow are those of top-4, with
three changes: clock gates whose enable is tied high are removed at
placement (review row F2), the scan ports are false paths in function,
and the partitions' clock pins lead the top's registers by 170 ps until
the tree is built. The lanes enter as the routed lane's views (lane-8).
The run was made from a copy of the tree outside ``build/``
(``reports/timing.func.txt``, ``reports/groups.txt``).

::

   clock: 36 clock gates with a constant enable removed
   core_clk   -210.1 -13893.7 168          -69.5 -120238.0 2255
   cells 275554, flops 59810 (scan 59792), SLVT 14.2%, cell area 46451.2 um2, utilization 36.7%

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
     - top-5
   * - Synthesized cells
     - 232,174
     - 259,557
   * - Placed cells
     - 260,908
     - 275,554
   * - core_clk WNS (ps)
     - -488
     - -210
   * - core_clk TNS (ns)
     - -1.17
     - -0.014
   * - Failing endpoints
     - 7,283
     - 168
   * - SLVT
     - 14.9%
     - 14.2%

Failing endpoints of top-5 by start and end register:

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst (ps)
     - Endpoints
   * - ``u_rx.u_gather.ready_copy`` to the handshake copies' compares
     - -210
     - 142
   * - ``u_tx.u_demap`` to the transmit queue's write masks
     - -47
     - 8
   * - ``u_rx.u_scheduler`` internal
     - -36
     - 4
   * - receive filter and queue, map output, packer, reset leaf
     - -28 to -1
     - 12

Diagnosis
---------

Every group of top-4 that crossed the die is gone. What is left is one
register shared by a quarter of the gather's handshake copies, which must
reach their compares across the whole gather region in a cycle. Commit
5f13748 gives each copy its own readiness register beside it, and run
top-6 placed that RTL on the same floorplan and flow:

::

   core_clk   -41.7 -649.0 43              -70.3 -119075.7 2250
   cells 275300, flops 59847 (scan 59829), SLVT 14.4%, cell area 46535.7 um2, utilization 36.7%

The placed top is now within 5% of the period (-41.7 ps against -50 ps),
with 43 failing endpoints spread over the gather, the filter, the transmit
info stage and the packer's offer copies, none worse than -42 ps. The
picture ``bursa_map_place.png`` shows top-6: macros purple, partitions
grey, flops green, logic blue, buffers orange.

The hold figure is that of ideal clocks with the partitions' 170 ps lead,
before any hold repair. The rx_fclk and tx_fclk rows (-44 ps setup and
-5 ps hold at the lane pins) are the ideal-clock view of the lane windows,
which count the top's port buffer but not the clock's own wire to the pin.
After the tree the same pins read +120 ps of setup and +132 ps of hold
(``top_clock_tree.rst``, trial G).

Not checked
-----------

No clock tree, routing or extraction on this netlist. The transmit wait
rule and the cover threshold changed after this RTL (commits 8a43732 and
later), in control logic that the groups above do not touch.
