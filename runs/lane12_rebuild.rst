Lane-12: synthesis with RTL names, scan of the reset synchronizers
==================================================================

Lane-12 is the lane built with the synthesis of review J13 (coarse steps
without memory widening, read-register merging or FSM recoding) and the scan
stage of review J2, which puts the reset synchronizers' registers on the
chains through an AO22 in front of D. The RTL is that of the freeze (commit
4ed7161). ``make lane`` ran at eight threads in a clean folder.

Build
-----

Synthesis gives 16,618 cells (16,764 on lane-10). Placement, the tree,
routing and the ECO round then run as on lane-10:

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane-10
     - Lane-12
   * - Cells placed
     - 17,007, utilization 57.0%
     - 16,877, utilization 57.3%
   * - core_clk setup, placed (SS)
     - +233.6 ps
     - +241.7 ps
   * - Registers on chains
     - 6,574 of 6,582
     - 6,582 of 6,582 (8 through scan muxes), 10 lockup latches
   * - Global route overflow
     - 0 (192,361 um)
     - 0 (191,471 um)
   * - Detailed route violations
     - 0
     - 0, and 0 after the ECO
   * - ECO buffers
     - 58 hold
     - 56 hold, 1 slew
   * - Cells routed
     - 20,275
     - 20,081, utilization 64.2%
   * - core_clk setup / hold at SS
     - +86.0 / +24.1 ps
     - +94.6 / +27.4 ps
   * - Hold at FF
     - +10.0 ps
     - +9.8 ps (tx_clk +10.0)
   * - tx_fclk setup at SS
     - +42.6 ps
     - +47.6 ps
   * - core_clk insertion at SS
     - 240.5 to 270.3 ps
     - 252.5 to 281.1 ps
   * - SLVT share
     - 5.2%
     - 5.2%

The figures come from the flow's timing reports (``reports/timing.txt``
placed, ``reports/final_timing.txt`` on the extracted SPEF) of the rebuilt
lane-10 (scripts of commit 1196111) and of lane-12.

The ECO round's open port (J14)
-------------------------------

The first sign-off run of lane-12 failed routing, lvs and parasitics on one
net::

   fail opens: 1 of 19930 nets open: test_mode (port test_mode on M5 at 43.116 74.320 um does not reach _20310_/A)

The routed database before the ECO reached the port through M6 at y =
74.384 um. The ECO round inserted 57 cells and routed 114 nets again, and
its detailed routing, which also rips up neighbouring nets, left test_mode
with wires that end at y = 71.361 um, short of the port. The router reported
no violation, and the extraction of the final stage only warned::

   [WARNING RCX-0114] Net 15690 test_mode does not start from an iterm or a bterm.

The ECO round now checks, after its routing, that each routed net with a
port has a shape on the pin's layer over the pin (``flow/eco_ports.py``),
takes the wires off a net that has none and resumes the routing in a new
session. On lane-12's ECO database it finds test_mode, on its routed
database and on top-11's ECO database nothing. The resumed routing took 34
minutes at six threads and ended with no violation, and the check then
passes::

   eco: test_mode no longer reaches its port; its wires are taken off for a new route
   eco: every routed port net reaches its port

The same run also stopped the old Makefile, whose ECO recipe ended in an
exit status of 1 after a first attempt that succeeded, so that make deleted
the ECO database (J15). The database was kept by a hard link and the build
went on with the fixed Makefile. Make also reran the floorplan and power grid
stages once, because the settings file had gained the two scan-mux settings
after those stages ran; both came out byte for byte the same, and the later
stages were marked current by date rather than run again.

Crossing entry
--------------

The synthesis of J13 keeps one register for the top bit of the transmit
FIFO's read pointer, which is the same in binary and Gray. The crossings
check named it as unlisted::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tx_fifo.read_pointer[11] (tx_clk) to u_tx_fifo.u_read_sync.stage[11] (core_clk)

It joins the Gray pointer entry of the lane's configuration, as the receive
pointers' top bits did before.

Sign-off
--------

The second sign-off run (all checks, four jobs, 19 minutes) gives::

   SIGNOFF PASS bursa_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

It ran in a second checkout of the same commit outside the project folder,
where lock finds no copy of the locked files to compare and is not
applicable; in the project folder lock passes in CI. The RTL comparison,
which needed the J13 synthesis, now passes on the routed lane. Worst setup
is +47.6 ps (tx_fclk, SS) and worst hold +9.8 ps (FF), power 5.92 mW, static
drop 0.23%, and the record check finds every figure within 2% of the
committed row. The scan shift simulation of the final netlist passes with
6,582 of 6,582 registers on eight chains of 822 and 823.

With the views of review J16 (commit 0a70447), ``make abstract-lane``
rewrote lane-12's views from its final database and reran nothing else. Each
corner's view takes 1,675 shift arcs beside its function arcs::

   view_modes: build/bursa_lane/views/bursa_lane_ss.lib takes 1675 shift arcs beside the function arcs

.. image:: bursa_lane_route.png
   :width: 400
