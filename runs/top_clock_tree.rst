Top: first clock tree trials
============================

The top's clock tree was built for the first time on the top-4 placement
(RTL of commit 1d87353), scanned with 16 chains by ``flow/scan.tcl``, to
find how the tree builder treats the top's clock gates, memories and
partitions before the current netlist is placed. Each trial ran
``flow/cts.tcl`` at SS and then ``flow/timing.tcl`` on the tree database
(propagated clocks, parasitics estimated from placement, M5 for clock
wires). Trials A to F ran from copies of the working tree outside
``build/``. Trial A used the lane's placed views (lane-4), the others the
routed lane's views (lane-7), whose clock pins carry 151 to 191 ps of
insertion.

::

   scan: 46560 flops on 16 chains, 1 lockup latches
   [INFO CTS-0011]  Clock net "core_clk" for macros has 2672 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 5526 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 1775 delay buffers

Diagnosis
---------

- The builder puts the clock gates and the partitions on one tree and the
  ungated registers on another, and balances the two with a chain of delay
  buffers at the register tree's root (2,280 in trial A, 29 in a row on
  every path, 512 ps in trial C).
- 273 of the 626 gates clock registers spread over more than 100 um (half
  perimeter), up to 505 um for one gate of 1,116 registers. Their subtrees
  are many levels deep, which is what the chain is matched to.
- The memories' clock pins, left to the builder, would go on the gate tree.
  They are taken off before the tree and each hangs on the leaf net of its
  nearest ungated register after it, one memory pin to a leaf.
- The test clock mux rule of the lane's tree took the memories' and
  partitions' clock pins for mux inputs. Block masters are now left on the
  tree.
- The clock port's driving cell (BUFx4, as for every input) cost about
  90 ps before the root buffer. The clock ports now take a BUFx16f.

Changes that followed, now in ``flow/cts.tcl`` and the top's settings:
every gate is cloned once for each 40 um tile that holds some of its
registers and sized to ICGx3, the tree is built without the builder's
insertion-delay balancing, and the partitions' clock pins get a chain of
delay buffers so that pin plus the view's insertion meets the mean arrival
of the top's registers on that clock.

.. list-table:: core_clk arrival at register and memory clock pins (ps, SS)
   :header-rows: 1

   * - Trial
     - Change
     - Delay buffers
     - Registers, min to max
     - Memories
   * - A
     - stock options, lane-4 views
     - 2,280
     - 2,966 to 3,535
     - 3,285 to 3,539
   * - B
     - lane-7 views, memories on register leaves
     - 954
     - up to 1,045
     - 
   * - C
     - gates cloned per 40 um tile
     - 1,775
     - 765 to 1,081
     - 911 to 1,078
   * - D
     - C without insertion-delay balancing
     - 0
     - 501 to 763
     - 542 to 626
   * - E
     - D with ICGx3 and a BUFx16f clock driver
     - 0
     - 418 to 640
     - 459 to 543
   * - F
     - E with balancing
     - 1,586
     - up to 960
     - 
   * - G
     - E with the specification's BUFx4 clock driver and partition pin
       chains (``flow/cts.tcl`` as committed)
     - 0
     - up to 724, mean 603
     - 

In trial E the worst register sits behind a gate clone: 479 ps to the
gate's clock pin (ten levels of the gate tree, 74 ps of it from the port to
the root buffer), 58 ps in the gate, and 103 ps in the two levels below it.
Ungated registers arrive from 418 ps on.

Trial G ran the committed stage. The clock ports keep the specification's
BUFx4 driver, which trial E had replaced. The chains found the partitions'
core_clk pins already later than they should be, so none was inserted:

::

   clock: u_lane0/core_clk gets 0 delay buffers, for 603.4 ps at its registers
   clock: u_lane0/core_clk at 515.3 ps, its registers at 685.8 ps
   clock: u_lane3/core_clk at 496.1 ps, its registers at 666.6 ps
   clock: u_lane1/tx_clk gets 1 delay buffers, for 300.1 ps at its registers

The builder puts the partitions' pins on the gate tree, which reaches them
about as late as the gates, so the partitions' registers come 65 to 95 ps
after the top's mean. A chain can only delay a pin. The pins must be taken
off the tree like the memories and fed from an earlier level of it, which
is the next change to the stage.

What failed or is open
----------------------

- The specification's 600 ps of insertion and 100 ps of skew through the
  hierarchy are not met by any trial. Trial E spreads the top's registers
  over 222 ps, and the plan's share of 280 ps for the top is exceeded by
  the top's registers themselves, before the partitions' 151 to 191 ps are
  added.
- The partition pin chains were first run with a regular expression over
  the lane's Liberty file that backtracked for more than half an hour. The
  view is now read line by line (trial G).
- Setup and hold repair after the tree was started once (trial A): it
  found 33,066 violating endpoints and was stopped. A global route of the
  trial A tree ran 30 minutes into its overflow iterations and was stopped,
  so there is no congestion map of the top yet.
- The rx_fclk, tx_fclk and scan port rows of these trials come from the
  lane views and the former scan port constraints, and say nothing about
  the tree.
