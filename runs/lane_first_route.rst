Lane: first routed run
======================

Run lane-6 took the lane from placement through scan, the clock tree,
global and detailed routing and fill to GDS, with the tree of the clock tree
record (chains by gate, test inputs off the tree, no receive delay cells)
and a 5 ps hold margin. Global routing used the platform's 25% derating on
every layer.

Routing
-------

Global routing had no overflow, with the lower layers carrying most of the
demand:

::

   Layer         Resource        Demand        Usage (%)
   M2              137125         59596           43.46%
   M3              222163        111837           50.34%
   M4              170838         37042           21.68%
   M5              164052         38019           23.17%
   M6              105034          3789            3.61%

Detailed routing took 64 minutes on four threads, about 15 minutes for each
of the three full passes, and ended clean:

::

   [INFO DRT-0199]   Number of violations = 9296.
   [INFO DRT-0199]   Number of violations = 1440.
   [INFO DRT-0199]   Number of violations = 1027.
   [INFO DRT-0199]   Number of violations = 48.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Timing on the extracted layout, from ``build/bursa_lane/reports/final.*``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - core_clk setup (ps)
     - Worst hold (ps)
     - Transmit window, setup and hold (ps)
     - core_clk insertion and skew (ps)
   * - func, SS
     - +231.7
     - -1.4
     - +93.0, +66.0
     - 208.5, 15.3
   * - func, FF
     - +335.6
     - -11.6
     - +82.0, +104.5
     - 116.9, 9.6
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

Sign-off
--------

``signoff run signoff/bursa_lane.toml`` gave SIGNOFF FAIL. drc (no marker
beyond the 15 rules stock blocks break), lvs, routing, placement, grid,
clocks, sdc, constrained and exceptions passed, and func met setup and hold
at every corner (worst hold +4 ps at FF). The failures that are the back
end's own:

::

   ERROR equiv  ... final.v:60207: ERROR: Cannot add cell `\scan_buffer_0'
         because a signal with the same name was already created
   FAIL  electrical  slew/func/SS: 4093 pins over; worst scan_enable_leaf_36/Y
         0.4389 ns (at most 0.32)
   FAIL  parasitics  SS: 382 of 19464 loaded nets have no or partial
         parasitics: scan_enable_leaf_0, ...
   FAIL  slack  hold/shift/SS: -0.04762 ns, scan_in[0] to
         u_rx_fifo.memory[4][259]$_DFFE_PP_/SI; 7 of 13172 endpoints miss

- The scan and placement scripts named each new net after its buffer. The
  netlist written from the database then declares a wire and a cell of one
  name, which every check that reads the netlist refuses (equiv, rtl,
  structure, crossings, gatesim, power, ir), and the parasitics of those nets
  could not be matched. New nets now take a suffix (``_y``, ``_q``).
- The flow holds ``scan_en`` constant in both modes, so no repair ever saw
  the slew of the enable tree. A BUFx4 for each 8 um tile of enables gave
  0.44 ns, so the tile buffer is now a BUFx12f.
- In shift OpenSTA passes no edge through a clock gate whose SE is held at
  1, so the gated registers were never repaired in shift, and the chain
  starts on the FIFO memories missed hold by up to 48 ps. The shift repair
  and the shift reports now leave ``scan_en`` free.
- The 5 ps hold margin left 1 to 12 ps misses in function after extraction.
  The margin is now 10 ps.

Global routing read M2 and M3 at 43% and 50% and M4 to M6 at 4 to 23%, and
each full pass of detailed routing took 15 minutes, so the next run derates
M2 by 50%, M3 by 40% and the layers above by 15%.

The bench, mutants and the gate simulation of the synthesized netlist failed
on the top's RTL and its pending rows, which this run did not touch, and
record failed for want of a recorded row.
