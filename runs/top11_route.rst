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
