Top-10 routed, and the lane's timing read from its SPEF
=======================================================

This record covers the first detailed routing of the top to a database, its
GDS and its first sign-off run, and a fault in the flow's own timing of the
routed lane (review J8) found on the way.

Lane-10's timing on its SPEF (review J8)
-----------------------------------------

The flow's timing report and the lane's view sessions extracted the routed
lane in their own sessions. The final stage writes ``final.spef`` from the
same database with the same rules, and the ECO round and the sign-off read
that figure. Reading the SPEF in the report's session (``flow/timing.tcl``,
stage final, lane-10's database, commit of this record) gives the sign-off's
figures exactly::

   extracted in the session              read from final.spef
   func FF  core_clk hold  -11.6 ps      func FF  core_clk hold  +10.0 ps
   func SS  tx_fclk setup  +93.0 ps      func SS  tx_fclk setup  +42.6 ps
   SS core_clk insertion 193.2-208.5     SS core_clk insertion 240.5-270.3
   FF core_clk insertion 107.2-116.9     FF core_clk insertion 134.3-153.5

The sign-off read +10.0 ps of hold and +42.6 ps of setup on the same
database. The lane's timing views were written the same way, so the
clock-to-output of their arcs rose when they were written again from the
SPEF: on the first core_clk output arc, at the smallest load, 309.7 to
355.0 ps at SS and 173.0 to 201.6 ps at FF. The LEF written with them is
byte for byte the one before. Top-10's tree, balance and repair were built
against the earlier views, so the partitions' registers sit about 45 ps
later at SS than the top's balance stage saw them; the top's sign-off run
times it with the new views.

Why one extraction reads differently in the session and through its SPEF
was not traced inside OpenROAD. Both scripts now read the SPEF and stop if
it is missing.

Top-10's first detailed routing, lost
-------------------------------------

Top-10's global route (15,096 tracks of overflow) went into detailed routing
at ten threads with the end iteration at 0, one pass. The pass ran 1 h 51 min
and used all 47 GB of memory and 32 GB of swap; top-9's same pass had taken
1 h 39 min without swap::

   [INFO DRT-0199]   Number of violations = 165081.
   [INFO DRT-0267] cpu time = 13:12:32, elapsed time = 01:50:45, memory = 39860.73 (MB), peak = 47667.87 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Error: detail_route.tcl, 18 detailed route: nets are left unrouted

The stage judged the routing before it saved the database, so the pass was
lost. It now saves first; a level routed with overflow for its first figures
(``route_with_overflow``) writes its unrouted nets to
``reports/route_unrouted.rpt`` and goes on, and any other level stops and
leaves no database. The same pass was started again at once on the same
global route.

Where top-10's global route overflows
-------------------------------------

Top-10's global route used 40.5% of the derated resources and overflowed
by 15,096 tracks, most on M4 (6,786), M6 (3,765) and M2 (2,946). Its
congestion report lists 9,332 overflowing cells; counted in 50 um squares
(x across the die from the west edge, y up from the south edge; the lanes
stand along the south edge west of x = 450 um) they lie in a few columns of
the corner turn and nowhere east of x = 700 um::

   y \ x   200  250  300  350  400  450  500  550  600  650
   200       0    0    0    0   16   14    2    9  973    0
   150       0    0    0    4  129  585   47  443 1282    2
   100      15    1   39  120  105   89  872   22  738 1023
    50      12   13  655  899  561   28  278   10  153  181

The eastern third of the die is nearly empty while the placer packs the
corner turn's logic into the columns between the path-queue macros. A lower
density or padding for those modules, so that the placer spreads them east,
is the next step; it needs a new placement and was not run this session.

Top-10 routed
-------------

The same pass, run again at ten threads on the same global route (commit
2d51f87), gave the same result, so the pass repeats exactly at a fixed
thread count. It took 1 h 38 min, peaked at 47.8 GB with up to 32 GB of swap,
and left 165,081 violations, most of them end-of-line keep-outs and shorts
on M2 and M4::

   [INFO DRT-0199]   Number of violations = 165081.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      1   8730    354   3251    120   7995    336   4352    274   4279    216    895
   eolKeepOut           0      0  31245      0   5395      0  13502      0   4294      0   2035      0    525
   Total wire length = 5316026 um.
   Total number of vias = 4909806.
   detailed route: 2120 nets without a wire, kept for the first figures

The 2,120 nets without a wire are the lanes' 2,112 data ports and eight
forwarded clocks. The floorplan puts each of those ports exactly over the
partition's pin, so they join by abutment and need none
(``reports/route_unrouted.rpt``). The ECO stage passes the database on
unchanged at the top (``eco_mode none``); here the routed database was copied
to it. The final stage filled the rows and wrote the database, DEF, netlist
and SPEF in six minutes, the extraction covering 327,484 nets, and the GDS
was streamed with the lane's layout in a minute.

Top-10's sign-off run
---------------------

The sign-off ran on top-10's final database and GDS from a checkout of commit
814da5d (the RTL of commit 5f13748), with the decks in a run of their own
beside the rest. The decks' run, in 2 h 7 min at four cores::

   FAIL  lvs          5 of 7 items passed, 2112 s
           fail shorts: 6885 shorts: VDD to VSS to _000013_ to _000045_, demap_data[247] to demap_data[255], ...
           fail opens: 1 of 327486 nets open: VSS (_359876_/VSS on M1 at 331.587 76.140 um does not reach port VSS)
   FAIL  drc          3 of 25 items passed, 5736 s
           fail rule/M4.AUX.3: 3247 of 'M4 may not bend' at (563.12, 195.74) in bursa_map, ...
           fail rule/M4.S.1: 2788 of 'Min. vertical spacing between M4 : 24nm' at (568.38, 197.66) in bursa_map, ...
           fail rule/V4.S.1-2-3: 923 of 'Min. spacing between V4 : 33nm' at (563.80, 196.00) ...
           note: the deck ran on 414 of the die's 2070 windows; --seed draws others

The GDS holds every wire of the database (gds/wires and gds/cells pass), and
22 rules fail, all on the router's leftovers in the corner turn's columns
(x = 410 to 610 um). The VSS open is the row right above the lanes (see the
grid below).

The other checks' run, at eight cores, reported so far::

   PASS  lock, design, bench (19 of 19), coverage, mutants, gatesim (20 of 20), equiv (6 of 6), placement (4 of 4)
   OPEN  size         fail cells: 2.2961e+05 cells (at most 60000), buffers and ties aside
   FAIL  structure    2 lockup latches, map_path[3] and [4] constant, 28 unread AHB inputs, none listed
   FAIL  crossings    1151 crossings with no [[crossing]] entry (the top's configuration had none)
   FAIL  rtl          1 of 1629 outputs (demap_ready) and 15832 of 53275 registers' next states differ from the RTL;
                      13831 registers of the RTL have no partner in the netlist
   FAIL  grid         connected/VSS: 430 pins and shapes are cut off: PHY_EDGE_ROW_278_1_Left_7826/VSS, FILLER_278_2/VSS, ...

Row 278 (y = 76.14 um) is the first row above the lanes, from x = 0 to
345.8 um; its VSS rail reaches no strap. The equivalence of the final
netlist with the synthesized one and the bench on both netlists pass, so
the RTL comparison's differences, found where 13,831 of the RTL's registers
found no partner, are not traced to a cause yet. The configuration has had
the missing structure and crossing entries since (each with its reason); no
run has read them.

The rest of the run, and the own checks on it::

   FAIL  electrical   slew/func/SS: 11042 pins over; worst u_rx.u_filter.group_route_late[26]$_SDFFCE_PN0P_/D 11.35 ns (at most 0.32)
   FAIL  parasitics   SS: 2120 of 327256 loaded nets have no or partial parasitics (unrouted or open?): rx_data0[0], ...
   PASS  corners      11 of 11 items passed
   OPEN  slack        setup/func/SS: -0.29634 ns, u_tx.u_queue.g_mask[0].g_macro[0].mask_copy[0]$_DFFE_PP_/QN to
                      u_tx.u_queue.g_bank[0].g_macro[0].u_regfile.u_macro/wmask_in[60]; 882 of 131480 endpoints miss
                      hold/func/FF: -0.06347 ns, u_tx.u_queue.bank_wdata[91]$_DFFE_PP_/QN to ...u_regfile.u_macro/wdata_in[51]
                      output_hold/shift/SS: -0.33466 ns, u_lane0/tx_data[2] to tx_data0[2]; 1060 of 1675 endpoints miss
   PASS  power        9 of 9 items passed

   FAIL flat_timing: func SS: setup -296.3 ps (882 failing), hold -61.8 ps (464 failing); func FF: hold -63.5 ps
        (8946 failing); shift SS: hold -74.3 ps (633 failing); shift FF: hold -90.0 ps (793 failing)
   PASS lane_table: worst receive slack 81.4 ps, transmit transitions within 108.8 ps of falling tx_fclk (limit 150)
   PASS slvt_share: bursa_lane 5.2% of 20276, bursa_map 13.4% of 323721, hierarchy 11.8% of 404825 cells (4 partitions)
   PASS floorplan_targets: partition utilization 55.8% (target 56.0% within 1.5), 32 channels at the top, widest 9.95 um
   PASS scan_shift/bursa_map: 48 chains of 48, 86125 flops of 86125, lengths 821 to 3740, 50 registers without scan
   FAIL reset_x/final: 512 unknown samples of scan_out bits 111111111111111111111111111111110000000000000000

The worst setup path is the write-mask fanout that review J10 changes in the
RTL since; the flat timing of the hierarchy agrees with the sign-off's at SS
and FF in function. The 2,120 nets without parasitics are the abutted lane
ports (pending row, marked as the command's). The slew misses sit on nets of
the unfinished routing. The per-lane table is ``runs/top10_lane_table.rst``.
The layout picture of the GDS is ``runs/bursa_map_route.png``:

.. image:: bursa_map_route.png
   :width: 600

When the session ended, the run had not reported routing, ir, clocks, sdc,
constrained, exceptions, macros, levels, goals, faults or record: a timing
audit of func at SS had run single-threaded for over half an hour and held
them. Those checks are not judged on the top yet.
