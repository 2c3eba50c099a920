Lane: scan chains and clock tree
================================

The stages after placement were brought up on the placed lane of run lane-4
(17,007 cells, core_clk WNS +234 ps before the tree). Every figure here is at
SS with parasitics estimated from placement and clock wires on M5, unless it
says FF. The trials below each changed one thing and were read at the clock
tree stage, before any routing.

Stock tree
----------

``clock_tree_synthesis`` with BUFx4, BUFx8 and BUFx12f (LVT) built every tree
below ``core_clk``, through the test input of both clock muxes:

::

   Clock rx_fclk    138.66 .. 246.04 latency   107.38 skew
   Clock tx_clk     170.44 .. 244.47 latency    74.03 skew
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 23 delay buffers

``rx_fclk`` missed its 80 ps. The builder had put a chain of fifteen delay
buffers in front of the muxes' test inputs, to bring them to the mean arrival
of the ``core_clk`` registers, and balanced the gated subtrees of the lane
clocks against ``core_clk`` instead of against their own register branch.
``-balance_levels`` changed nothing, and ``-clk_nets`` left the gated nets
without a tree (1,600 ps of skew). In shift the lane trees then came a whole
tree late: hold repair in shift found 564 endpoints and inserted 1,712
buffers, the worst 209 ps short at FF on the Gray pointers into the
synchronizers.

Fix: the muxes' test inputs are taken off ``core_clk`` before the tree is
built and hung on the port afterwards. The builder then balances each clock
on its own (4 delay buffers for ``rx_fclk``, 2 for ``tx_clk``, 8 for
``core_clk``), and shift repair needed 288 buffers.

Scan hops
---------

Hold repair at SS and FF with a 15 ps margin found 5,699 endpoints, almost
all scan inputs, and stopped at its buffer limit:

::

   [INFO RSZ-0046] Found 5699 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3957 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The chains had been ordered by location within each tree, and the FIFO
memories interleave the bits of eight entries, each entry behind its own
clock gate. Nearly every hop went from one gated subtree to another, with up
to 50 ps between them. The chains now keep the registers behind one gate
together. At FF no scan hop then missed at all, and repair at a 5 ps margin
needed 265 buffers, 264 of them on the receive inputs.

Transmit window
---------------

With the chains keeping gated registers together, the launch registers' scan
hops grew long, and their clock-to-output spread from 55 to 106 ps with the
load (8.3 fF on ``tx_data[13]``). The window's setup and hold slack added up
to 71 ps where they had added up to 128. Each launch register now drives its
chain through a BUFx2 of its own. The delay cells in front of the forwarded
clock's port buffer then centre the window:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - Before the cells, chains by location
     - -37.7
     - +181.7
   * - HB4 and HB2, chains by location
     - +67.4
     - +60.8
   * - HB4 and HB3, chains by gate, no scan buffers
     - +30.5
     - +41.0
   * - HB4 and HB2, chains by gate, scan buffers
     - +49.4
     - +63.4

Receive window
--------------

The balanced tree moved the capture registers 70 ps later, and ``rx_data``
missed hold by 21 ps with 266 ps of setup to spare. The same greedy search
now puts delay cells in front of every capture register. Placed unlegalized
they read 106 and 93 ps, but 72 and 98 ps once legalized, so each step is now
legalized before the window is read: HB4 and HB3 give 91 ps of setup and 84
ps of hold.

Result
------

.. list-table::
   :header-rows: 1

   * - Trial
     - rx_fclk skew
     - Hold buffers, function
     - Hold buffers, shift
     - Utilization
   * - Stock tree, chains by location, 15 ps margin
     - 107 ps
     - 3,957 (stopped)
     - not run
     - 68%
   * - Test inputs off the tree, chains by gate, 5 ps margin
     - 16 ps
     - 265
     - 288
     - 63%
   * - Receive delay cells, 10 ps margin (run lane-7)
     - 16 ps
     - 214
     - 312
     - 64%

Not checked here: the windows at FF and after routing, which the routed runs
record.
