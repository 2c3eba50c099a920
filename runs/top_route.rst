Top: first pass past placement
==============================

The top was taken past placement for the first time on the top-6 netlist
(RTL of commit 5f13748, PATHS = 8), with the routed lane's views of lane-8.
Each stage ran as the Makefile runs it, at eight threads, from the stage
before it.

Global routing of the planned die
---------------------------------

A global route of five rounds on the top-6 placement (``make
route-probe-top``, 17 minutes) overflowed by 402,670 tracks. The top's
259,737 cells need 5.63 m of wire, and on the planned die of 717.12 x
179.28 um that fills 67.7% of every layer from M2 to M7. The map shows the
worst overflow over the lane columns of lanes 2 and 3, where the deskew
macros leave 10 um channels, and among the path-queue regfiles. Cells
already filled 59.3% of the free core at global placement, so spreading
them further had no room.

.. image:: top6_congestion.png
   :width: 700

The bus strip above the lane columns was doubled to 90 um, which keeps the
4:1 outline and makes the die 898.56 x 224.64 um (top-7). Cells then fill
30.0% of the free core, and the same route overflows by 15,812 tracks. The
lane columns are clear. What remains lies in the logic north of the first
regfile pairs, where the placer packs the corner turn to its density target
of 0.60 and leaves the east end nearly empty.

.. image:: top7_congestion.png
   :width: 700

::

   top-6  M2 80.82%  M4 81.17%  M6 75.15%  Total 67.68%  overflow 402670
   top-7  M2 35.75%  M4 38.79%  M6 36.53%  Total 33.22%  overflow  15812

.. list-table:: Global route probe, five rounds
   :header-rows: 1

   * - Run
     - Die (um)
     - Cells of free core
     - Wire (m)
     - Usage
     - Overflow
   * - top-6
     - 717.12 x 179.28
     - 59.3%
     - 5.63
     - 67.7%
     - 402,670
   * - top-7
     - 898.56 x 224.64
     - 30.0%
     - 5.02
     - 33.2%
     - 15,812
   * - top-8 (density 0.45)
     - 898.56 x 224.64
     - 30.0%
     - 5.32
     - 35.6%
     - 3,098

A third placement of the same netlist on the top-7 die at a placement
density of 0.45 in place of 0.60 (top-8) spread the corner turn further and
left 3,098 tracks of overflow, in one column of the logic between the
second and third regfile pairs. The first pass below was already past its
tree on top-7, so it stayed there, and top-8's settings are the next
placement's.

.. image:: top8_congestion.png
   :width: 700

The size is the cause: the plan counts 40,000 cells at the top, and the
corner turn alone takes several times that. A larger die treats the wiring,
and the corner turn in memory is the change that would treat the size.

Scan
----

The stage found each register's clock root by walking the clock net's loads
in Tcl for every register, which at 59,829 registers took more than an hour.
It now asks the database for the driver and takes 44 s::

   scan: 59829 flops on 16 chains, 2 lockup latches

Clock tree
----------

The partitions' core_clk pins now come off before the tree and are fed
after it from a tree net that reaches them early enough (review J3). The
first feeds were chosen by arrival alone, and the wire from a distant net
made two pins late, so a late pin is fed again from an earlier level::

   clock: round 1, u_lane0/core_clk fed from clknet_4_0_0_core_clk, 154.7 um away, by 467.9 ps
   clock: round 3, u_lane0/core_clk fed from clknet_1_0_3_core_clk, 272.4 um away, by 390.8 ps
   clock: u_lane0/core_clk gets 3 delay buffers, for 694.6 ps at its registers
   clock: u_lane0/core_clk at 521.1 ps, its registers at 691.6 ps
   clock: u_lane2/core_clk at 529.2 ps, its registers at 699.8 ps

The partitions' registers now arrive within 5 ps of the top's mean of
694.6 ps, against 65 to 95 ps after it in the trials. The top's own
registers spread from 171 to 871 ps, so the specification's 600 ps of
insertion and 100 ps of skew are missed by the top alone.

.. list-table:: Timing after the tree, before repair (SS, function)
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - TNS (ns)
     - Failing
     - Hold WNS (ps)
     - Failing
   * - core_clk
     - -742.3
     - -47.2
     - 523
     - -104.6
     - 5,473
   * - tx_fclk0 to 3
     - -1,146
     - -302
     - 264 each
     - +64.6
     - 0
   * - hclk
     - +1,536.8
     - 0
     - 0
     - -23.1
     - 43

The transmit groups read -1,146 ps after the tree, where they met setup at
placement with the ideal latency that the SDC gives tx_fclk before the tree
(required time -697 ps at ``tx_data0[103]`` against an arrival of 449 ps).
A first repair chased them and left core_clk alone, so the top's repair now
leaves the transmit outputs to the partitions' flow, as the lane does.

The cause is in the lane's view. ``write_timing_model`` gives the output
``tx_fclk`` two arcs from ``tx_clk``, one per edge, since the clock passes
straight through. The setup check's capture path takes the falling-edge arc
for the falling ``tx_fclk`` edge, and that arc's fall delay is the rising
edge's less half a period::

   46.8  151.0 v u_lane0/tx_clk (bursa_lane)
 -942.8 -791.8 v u_lane0/tx_fclk (bursa_lane)

The hold check takes the rising-edge arc (323.6 ps) and reads +65.5 ps. The
view must give ``tx_fclk`` only the arcs that the real clock path has,
which is open.

The worst core_clk endpoints after the tree were the enables of one clock
gate's 14 clones, whose unbuffered enable net spans the clones' tiles
(-742 ps at ``_436502__clone_1600/ENA``). Repair buffers it, and setup
then starts from -137.9 ps on 379 endpoints.

Repair after the tree
---------------------

Repair in function at SS and FF took 14 minutes. Setup closed to +20.2 ps
at its margin, and hold repair stopped after 530 buffers with endpoints
left::

   [INFO RSZ-0046] Found 15678 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 530 hold buffers.
   worst slack max -42.05
   worst slack min -55.07

The worst hold endpoints, before and after, are the path-queue regfiles'
write-mask pins (-154 ps before repair).

Shift repair took 7 minutes: 2,760 buffers on the slew of the scan enable
tree and 1,803 hold buffers, with hold left at -373.9 ps. At FF the worst
shift endpoints are the transmit ports, whose shift budget counts from the
mean core_clk arrival of 348 ps, while ``tx_fclk3`` leaves at 109 ps
(-239.6 ps) and ``tx_data3[66]`` at 244 ps (-104.6 ps).

Global route
------------

The first global route of the repaired top ran into a loop of the router's:
where the tree's double-spacing rule met overflow, it dropped the rule on
some clock nets and began its rounds again, three sets in 27 minutes. The
run was stopped, and a level routed with overflow now has the rules taken
off first (4,404 clock nets) and five rounds::

   global route: 4404 clock nets without their spacing rule
   Total         22596276       8649070           38.28%            23 / 21 / 61055
   [INFO GRT-0018] Total wirelength: 5824689 um
   global route: 15025 congested places kept for detailed routing, see reports/congestion.rpt

The tree, the repair buffers and the hold buffers raised the overflow from
the placed probe's 15,812 tracks to 61,055 (38.3% of every layer in use).
The lane columns stay nearly clear, with one spot at the east edge of
lane 3's pins. The rest lies in the logic north of the first regfile
pairs, as in the probe.

.. image:: bursa_map_congestion.png
   :width: 700

Timing at global route
----------------------

With global-routing parasitics, core_clk setup reads -1,148 ps (TNS -86 ns
with the transmit outputs left out). The worst paths run from the framer's
``demap_data`` inputs and from the AHB registers into core_clk registers,
and half of each path is hold buffers (HB4xp67) that the repair in shift put
there::

   Startpoint: demap_data[215] (input port clocked by core_clk)
   Endpoint: u_tx.u_demap.idle[3]$_DFFE_PP_
        740.4  740.4   clock network delay (propagated)
   1    7.4  139.2  171.9 1370.3 v hold28700/Y (HB4xp67_ASAP7_75t_R)
   1    2.1   28.9   55.1 1633.6 v _360147_/Y (OR4x1_ASAP7_75t_SL)
   1    1.6   48.9  122.2 1755.8 v hold28755/Y (HB4xp67_ASAP7_75t_R)

In shift every input is budgeted from the mean core_clk arrival with a
minimum delay of 0, and the top's registers arrive up to 175 ps after that
mean, so shift asks for hold delay on every input path. Repair in shift
sees only the 10 ns shift period and spends setup that function needs.
The cure is a tree within the specification's 100 ps of skew, and hold
repair in shift that keeps function's setup margin. Neither is in this
pass, so its routed timing is dominated by these buffers.
