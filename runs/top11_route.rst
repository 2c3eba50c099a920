Top-11: the grid row, scan outputs and write-mask copies
========================================================

Top-11 is the first top built from the RTL with the write-mask copies of
review J10, on a new machine, from a clean build folder. It carries two flow
fixes from top-10's sign-off run: the row above the lanes whose VSS rail
reached no strap (J11), and the scan outputs that were unknown in function
(J12). The lane was rebuilt first with the same scripts.

Lane rebuilt
------------

``make lane`` at eight threads took 64 minutes from synthesis to the views.
The rebuilt lane gives lane-10's figures exactly (16,764 cells synthesized,
20,275 after routing, core_clk setup +86.0 ps and hold +24.1 ps at SS,
FF hold +10.0 ps, tx_fclk setup +42.6 ps, core_clk insertion 240.5 to
270.3 ps at SS), and its LEF is byte for byte the LEF written from the
placed lane. The top synthesizes to 260,761 cells, as the J10 change gave
before.

The row above the lanes (J11)
-----------------------------

The top's rows are cut at the lanes' halo, 1.08 um above their top edge, so
row 278 starts at y = 76.14 um, exactly where the core grid's M5 straps end.
Its lower rail (VSS) touches the straps only at their end and gets no via.
The floorplan stage now removes that row over the lanes, with the taps and
end caps already placed in it, and the power grid stage runs
``check_power_grid`` on both supplies, which stops the flow on a cut-off
pin. On the floorplan before the change the check fails::

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_278_1_11623/VSS at location (325.458um, 76.140um).
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_278_1_Right_0/VSS at location (345.762um, 76.140um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

and after it::

   top: row ROW_278_1 removed over the lanes
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Placement density
-----------------

Top-10's global route overflowed in the corner turn's columns while the
east third of the die stood nearly empty, so a lower density looked like the
cure. Three global placements of the same power grid were routed globally in
five rounds (``scripts/route_probe.tcl`` on the global placement, no tree):

.. list-table::
   :header-rows: 1

   * - Density
     - Wire (m)
     - Overflow
     - M2
     - M4
     - M6
   * - 0.36
     - 5.62
     - 14,999
     - 832
     - 2,164
     - 11,727
   * - 0.45
     - 5.03
     - 9,122
     - 231
     - 625
     - 8,217
   * - 0.55
     - 4.77
     - 8,846
     - 909
     - 1,460
     - 6,166

Spreading the cells lengthened the wire by 12% and raised the overflow by
64%. A denser placement shortened the wire and moved overflow from M6 to M2
and M4, for 3% less in all. In every case the overflow gathers at x = 500 to
600 um, y = 100 um and up, around the transmit queue's middle macros, where
the scatter's registers stand (5,689 of its 13,051 registers lie in that
square at 0.45). The overflow comes from the scatter's wiring, not from the
density, and top-11 keeps 0.45.

Placed timing
-------------

Placed at 0.45, with ideal clocks and the scan flops swapped in, top-11
meets the placed target of 50 ps on core_clk::

   stage place, mode func, corner SS
   core_clk   -39.8 -347.1 32              -50.0 -35246.8 1923
   cells 277253, flops 60071 (scan 60053), SLVT 14.2%, cell area 46157.4 um2, core 199431.1 um2, utilization 23.1%

Top-10's worst path, from a write-mask copy through a chain of slew buffers
along the regfile's mask pins, is gone. The receive ports show -84.5 ps
against the partition models with ideal clocks, as in earlier placed runs;
they are judged on the routed top with the tree built.

The scan stage gated every scan output (J12)::

   scan: 60053 flops on 16 chains, 2 lockup latches
   scan: 48 scan outputs gated by test_mode

The RTL comparison
------------------

The sign-off's ``rtl`` check was run on the synthesized top netlist, from a
scratch configuration outside the repository whose database was top-11's
floorplan. It fails as it did on top-10's final netlist::

   FAIL  rtl          3 of 6 items passed, 2432 s
           fail outputs: 1 of 1629 outputs differ from the RTL: demap_ready
           fail registers: 16059 of 53393 registers' next states differ from the RTL: ...
           note: 13785 registers of the RTL have no partner: u_rx.u_gather.store_held[7], ...
           note: 6944 registers of the final netlist have no partner: _438105_, ...

So the differences come from synthesis, not from the layout. The unpaired
registers are the register arrays: the scatter's ``store[PATHS][16]``
(6,336 bits), the gather's store and buffer (2,196 and 1,056), the
packer's entries (1,320) and many small arrays. Our synthesis names an
array as one word (``store[0][0]`` to ``store[0][8447]``), where the
check's reading of the RTL names it word by word (``store[p][b]``).

Tree, repair and global route
-----------------------------

The tree stage built core_clk's tree as for top-10. Before the balance stage
the top's 60,055 sinks arrived at 687.7 to 864.1 ps at SS (mean 754.9 ps, 1%
to 99%: 698.5 to 821.2 ps), and the balance stage took them to a target of
789.9 ps, so the specification's 600 ps of insertion is still missed. Repair
in function at SS and FF ended at::

   worst slack max -116.72
   worst slack min -65.79
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 881 hold buffers.

Setup after the tree is 112 ps better than top-10's -228.6 ps at the same stage, the
J10 path being gone. Global routing in five rounds of overflow removal (15
minutes at eight threads) left 14,701 tracks of overflow, against top-10's
15,096::

   M2             2587066       1178445           45.55%             4 /  0 / 3373
   M4             4591244       2145834           46.74%             6 /  0 / 5964
   M6             3263182       1362035           41.74%             5 /  1 / 4071
   Total         22539976       9136100           40.53%            18 / 14 / 14701

Counted in 50 um squares from its congestion report, the overflow lies in
the columns at x = 400 to 450 um and 500 to 600 um, the transmit corner turn
between the queue macros::

   y \ x   250  300  350  400  450  500  550
   200       0    0   41   24    6  267 1457
   150       0    4  311 1346   85 1060 1964
   100     131  115  262 2540   56 1247 1529
    50     582  105  113 1012   19  137  191

The memories that the arrays become were widened in synthesis
(``opt_mem_widen`` inside ``memory -nomap``): the scatter's ``store[8][16]``
of 66-bit blocks became two words of 4,224 bits, and its registers were
named ``store[0][k]`` and ``store[1][k]``. A read register merged into a
small memory came back as an unnamed copy of its address register, and FSM
recoding of the AHB slave's state left the old state register unnamed
(review J13). The synthesis script now runs the coarse steps of
``synth -flatten`` itself, with ``memory -nomap -nowiden -nordff`` and no
FSM recoding. The same check on the synthesized netlists that it gives::

   bursa_lane  16,618 cells (16,764 before)
   PASS  rtl          5 of 5 items passed, 27 s

   bursa_map   260,656 cells (260,761 before)
   FAIL  rtl          4 of 6 items passed, 2139 s
           fail outputs: 1 of 1629 outputs differ from the RTL: demap_ready
           fail registers: 16018 of 60255 registers' next states differ from the RTL: u_rx.u_output.head_path[0], ...
           note: 374 registers of the RTL have no partner: u_rx.u_gather.store_held[7], ...
           note: 197 registers of the final netlist have no partner: u_rx.u_gather.read_place[1][0], ...

The macro inputs are now proved, and the unpaired registers fell from
13,785 to 374. The differing registers are the scatter's store (8,448) and
215 others in the queues, the map scheduler and the gather. The pairs left
are registers that synthesis merged, where the netlist keeps one alias (the
queue's ``pw_hit``, the gather's ``read_place``) and the check another
(``write_here``, ``store_held``), and the registers that read them cannot be
compared. Top-11 itself was synthesized before this change, so the lane and
the top must both be built again with it.

Detailed routing
----------------

One pass of detailed routing at ten threads took 1 h 50 min from the start
of the stage (1 h 35 min in the pass), peaked at 47.5 GB and used up to
16 GB of swap. It left about as many violations as top-10's pass, most of
them end-of-line keep-outs, shorts and spacing on M2 and M4::

   [INFO DRT-0199]   Number of violations = 165692.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   9069    341   3115    133   8373    364   4091    223   3635     71    505
   eolKeepOut           0  32275      0   5710      0  14257      0   3760      0   1316      0     84
   [INFO DRT-0267] cpu time = 12:15:03, elapsed time = 01:34:59, memory = 37214.57 (MB), peak = 47464.63 (MB)
   Total wire length = 5322102 um.
   detailed route: 2120 nets without a wire, kept for the first figures

The unwired nets are again the lanes' abutted data ports and forwarded
clocks. The overflow of the global route, which the density did not move,
decides the routing: the top cannot route clean until the transmit corner
turn's wiring shrinks (review J1).

Final stage, GDS and the checks that ran
----------------------------------------

The ECO stage passes the routed database on unchanged at the top
(``eco_mode none``); the final stage filled the rows and wrote the
database, DEF, netlist and SPEF in six minutes, and the GDS was streamed
with the lane's layout in one. There was no time for a whole sign-off run.
The sign-off ran the checks that top-10 failed for want of configuration
or on the grid row, on top-11's final database (checkout of commit
f104764)::

   FAIL  structure    7 of 8 items passed, 158 s
           fail pending/*: nothing fails under the pending row bursa_map:structure: remove the row
   FAIL  grid         7 of 8 items passed, 687 s
           fail pending/*: nothing fails under the pending row bursa_map:grid: remove the row
   OPEN  crossings    5 of 7 items passed, 497 s
           fail reset/core_rst_n: core_rst_n reaches u_lane0.core_rst_n, which is no flip-flop, ...
           fail other/core_rst_n: core_rst_n, u_lane*.core_rst_n: matches no crossing that an earlier entry has not taken

Structure and the grid pass, and their pending rows are gone. The reset
entry took the core reset's path into the lanes before the entry written
for it, since the first entry that matches takes a crossing. With the
lanes' entry first, crossings pass as well::

   FAIL  crossings    7 of 8 items passed, 296 s
           fail pending/*: nothing fails under the pending row bursa_map:crossings: remove the row

The own checks on the flow's final netlists of top-11 and the rebuilt lane
(the sign-off's export of them was not made)::

   PASS reset_x/final: 0 unknown samples (1950 samples of 92 outputs from 50.0 ns to 2000.0 ns)
   PASS slvt_share: bursa_lane 5.2% of 20276, bursa_map 13.1% of 324795, hierarchy 11.5% of 405899 cells (4 partitions), limit 32.0%
   PASS floorplan_targets: partition utilization 55.8% (target 56.0% within 1.5), 32 channels at the top, widest 9.95 um (limit 10.0)

The scan shift script first failed on the top: its chain trace knew
buffers, inverters, scan flops and lockup latches, and stopped at the new
scan output gates, so it found no chain at all. It now passes an AND2
whose other input comes from the test_mode port through buffers only, and
fails on any other gate.

::

   PASS scan_shift/bursa_lane: 8 chains of 8, 6574 flops of 6574, lengths 821 to 822, 8 registers without scan
   PASS scan_shift/bursa_map: 48 chains of 48, 86349 flops of 86349, lengths 821 to 3754, 50 registers without scan

On a copy of the top's netlist whose scan output gates take scan_en in
place of test_mode, the trace fails as it should::

   scan_out[0]  -  -  -  -  -  FAIL   chain passes through scan_out_gate_0 (AND2x2_ASAP7_75t_L), which test_mode does not enable

Not run on top-11: the sign-off's other checks (slack, electrical,
parasitics, drc, lvs, ir, clocks and the rest), flat timing, the per-lane
table, the clock tree script and the IR drop sum. The layout picture of the
GDS is ``runs/bursa_map_route.png``, the congestion map of the global route
``runs/bursa_map_congestion.png``:

.. image:: bursa_map_congestion.png
   :width: 600
