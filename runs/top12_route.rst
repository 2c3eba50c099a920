Top-12: the top on lane-12, through global routing
===================================================

Top-12 is the top built on lane-12's views with the scripts of commit
f78a8aa: the synthesis of review J13 and the scan muxes of J2, on the RTL of
the freeze. ``make top`` built synthesis, floorplan, power grid, placement
and the placed timing in a clean folder. The tree, balance, repair and
global routing stages were then run one script at a time, because the lane's
views had been written again after the ECO port fix (J14) and make would
have rebuilt the top from its floorplan. The views of the two writes differ
only by the rerouted test_mode wire. Detailed routing was not run: one pass
takes two hours and 60 GB here, and with the overflow below it gives no
more than top-11's did.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-11
     - Top-12
   * - Cells synthesized
     - 260,761
     - 260,656
   * - Cells placed
     - 277,253
     - 276,960
   * - core_clk setup placed (SS)
     - -39.8 ps, 32 endpoints
     - -64.1 ps, 94 endpoints, TNS -2.27 ns
   * - Registers on chains
     - 86,349 of 86,399
     - 86,390 of 86,390 (18 at the top through scan muxes)
   * - Tree, before the balance stage
     - 687.7 to 864.1 ps, mean 754.9
     - 686.2 to 855.1 ps, mean 766.2
   * - Balance target
     - 789.9 ps
     - 793.6 ps
   * - After the tree and repair in function (SS and FF)
     - setup -116.7 ps, hold -65.8 ps
     - setup -27.9 ps (TNS -0.12 ns), hold -94.3 ps

The placed miss exceeds the 50 ps that placement allows. The worst path
runs from a gather ready copy through a chain of seven wire buffers to a
handshake valid register (``u_rx.u_gather.ready_copy[1]`` to
``u_rx.u_gather.g_handshake[45].valid``, 1,011 ps), and the next from the
transmit word information's word register to its entry registers; both are
placement of the corner turn across the die rather than logic depth.
The synthesis of J13 keeps registers that the earlier synthesis merged or
recoded, so the netlists are not the same and these paths are new.

The scan shift simulation on top-12's scan stage, with lane-12's final
netlist, passes::

   PASS scan_shift/bursa_map: 48 chains of 48, 86390 flops of 86390, lengths 822 to 3754, 0 registers without scan

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-11
     - Top-12
   * - Overflow (tracks)
     - 14,701
     - 16,617 (M2 3,547, M3 904, M4 6,656, M5 584, M6 4,559, M7 367)
   * - Wire
     - 6.09 m
     - 6.05 m
   * - Setup (SS), after global routing
     - -246.8 ps, TNS -42.3 ns
     - -301.0 ps, TNS -27.3 ns
   * - Hold (SS and FF)
     - -105.5 ps
     - -63.3 ps

The overflow lies where top-11's did, over the corner turn's columns
(x = 450 to 650 um), and the router keeps 10,091 congested places for
detailed routing. The map below is from top-12's global routing. The
synthesis, the scan muxes and the new lane change none of that: the corner
turn's wiring (review J1) remains the cause.

.. image:: top12_congestion.png
   :width: 600

Not run on top-12: detailed routing, final, GDS and the sign-off.
