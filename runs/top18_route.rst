Top-17 to top-20: global routing with the queue rows from x = 600 um
=====================================================================

Top-17 (``top15_floorplan.rst``) moved both queue rows to start at x = 600
um, so that no register-file pair stands inside the gather's or the
scatter's body (review J20). Its route probe fell to 506 tracks. Here it
goes through the tree, repair and global routing, and top-18 and top-19 fix
what that showed. All three ran on top-14's netlist and lane-13's views at
eight threads, each in a clone of commit cad0237 with the changes named
below.

Top-17: the full global route
-----------------------------

Global routing overflows by 4,575 tracks against top-14's 14,020 and
top-16's 8,324::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2589968       1120044           43.25%             3 /  0 / 863
   M4             4600364       2039945           44.34%             5 /  0 / 1641
   M6             3266290       1300451           39.81%             6 /  0 / 1705
   Total         22555233       8532911           37.83%            17 /  8 / 4575
   [INFO GRT-0018] Total wirelength: 5687281 um

By 50 um bin the overflow lies in three places: 1,660 tracks at x = 250 to
300 um over lane 3's deskew column, about 1,300 at x = 500 to 550 um in the
north half, and about 550 at the rows' west end (x = 600 to 650 um). The
deskew column holds lane 3's write logic in both of its channels, and the
nets between them cross the bank 0 payload macro on M6 alone. The west
channel was 64% full, half of it hold buffers: repair put 19,768 hold
buffers into the function mode and 2,185 into shift, 2,245 of them in lane
3's column. Their cause was the memory clocks (review J22). Lane 3's bank 0
payload macro took the nearest free register leaf, 63 um away, and its
clock came at 846.6 ps, 100 ps after the registers' mean, so its write data
missed hold by up to 168.8 ps at FF.

The bin at x = 500 to 550 um is the scatter buffer's column select, a
crossbar from 64 heads of 66 bits to 32 part registers, placed between its
``part`` and ``store`` register columns (review J24). No macro stands there.

Top-18: relay registers, memory clock feeds, the rows' start in the settings
-----------------------------------------------------------------------------

- The packer's first slice reset registers are placed midway between the
  transmit reset leaf and their slices before repair (review J21)::

     place: relay u_tx.u_packer.g_lane\[0\].reset_near$_DFF_P_ at (419.2, 161.8) um, between _235817_ and 1 loads

- Every memory clock pin is fed after the tree by a buffer of its own from
  the nearest tree net that reaches the registers' mean in time, as the
  partitions' pins are (review J22).
- The rows' start (600 um) and the AHB pins' centre (520 um) are settings,
  derived in the floorplan notes. The floorplan is the same as top-17's
  (every macro, tap and pin compared equal), so top-18 took top-17's power
  grid and global placement.

Top-19 takes top-18's tree and adds one step to the balance stage: the
balance moves the registers' mean from 710.1 to 755.7 ps, so each lane's
``core_clk`` pin gets three more delay buffers (52.5 ps) for the move
(review J23).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Top-17
     - Top-18
     - Top-19
   * - core_clk setup placed
     - -153.6 ps, 19 endpoints
     - -29.3 ps, 16 endpoints (TNS -0.15 ns)
     - (top-18's)
   * - Route probe
     - 506 tracks
     - 534 tracks, 5.00 m
     - (top-18's)
   * - Tree after balance, core_clk sinks
     - 684.7 to 846.6 ps, mean 753.5
     - 726.7 to 823.3 ps, mean 755.7
     - the same, lanes 52.5 ps later
   * - Hold before repair, SS and FF (repair log)
     - -168.8 ps, TNS -527.6 ns
     - -119.9 ps, TNS -352.2 ns
     - -119.9 ps, TNS -336.3 ns
   * - Cells of hold repair (function, both modes)
     - 19,768, 21,953
     - 18,366, 18,999
     - 17,535, 18,103
   * - After repair in function: setup, hold
     - -95.8 ps (TNS -2.75 ns), -83.4 ps
     - -40.4 ps (TNS -0.12 ns), -83.7 ps
     - -40.4 ps (TNS -0.12 ns), -83.7 ps
   * - Global routing overflow
     - 4,575
     - 4,725
     - 3,194 (M2 771, M4 1,287, M6 1,037)
   * - Wire
     - 5.69 m
     - 5.69 m
     - 5.65 m
   * - Setup, hold after global routing (SS and FF)
     - -199.3 ps (TNS -13.6 ns), -51.3 ps
     - -212.3 ps (TNS -11.4 ns), -65.0 ps
     - -198.2 ps (TNS -9.82 ns), -65.5 ps

Top-18's placed setup meets the 50 ps that placement allows, and its repair
ends at -40.4 ps against top-17's -95.8. The memory feeds bring the spread
of the tree from 161.9 to 96.6 ps, within the specification's 100 ps, but
the mean stays at 755.7 ps against its 600 ps. The overflow did not fall:
lane 3's column shed hold buffers (2,245 to 1,535) and 777 tracks, but lane
2's took them up (1,010 to 1,264 hold buffers, 966 tracks), and the
scatter's crossbar kept its 1,280.

A deskew payload macro needs 50 ps of hold at its inputs (its library), and
its write registers drive it through one inverter, so with any skew between
them every input needs hold delay. Lane 2's registers stand on a gated
branch 70 ps ahead of the macro at FF::

   u_rx.u_deskew.g_lane[2].u_buffer.write_payload[0][24]$_DFFE_PP_/CLK  425.9
   .../u_macro/wd_in[24]                                                  473.7   data arrival time
   u_rx_u_deskew_g_lane_2_u_buffer_g_bank_0_u_payload_u_macro_clk_feed/Y  463.3
   .../u_macro/clk                                                        496.0
      50.0  556.0   library hold time
     -82.3   slack (VIOLATED)

The worst hold that repair leaves, -83.7 ps, is the demap's input registers
(``demap_data[402]`` to ``u_tx.u_demap.in_data[402]``, setup slack +369.8
ps). The framer budget's reference register arrives 651.5 ps early-derated
and the input register 760.7 ps late-derated at SS, and repair inserts no
delay on the port buffer's net. Its cause in the repair is not found.

Top-19's overflow falls to 3,194 tracks. Lane 2's deskew column drops from
966 to 50 tracks and lane 3's from 883 to 669, while the scatter's crossbar
(1,371 at x = 500 to 550 um) and the rows' west end (about 500 at x = 600
to 650 um) stay. The shift-mode repair now ends at -17.5 ps of hold
against top-18's +9.2 ps; we have not read those paths.

.. image:: top19_congestion.png
   :width: 600

Top-20: placement on the router's congestion, compact gate clusters
--------------------------------------------------------------------

Top-20 takes top-18's floorplan and power grid with two more changes:

- Global placement takes its congestion from the global router
  (``-routability_use_grt``, with the same layer derating as global
  routing), since its own estimate inflated only 56 um2 of cells on top-17
  and did not see the scatter's crossbar (review J24).
- The tree builder clusters the clock gates four to a leaf within 20 um
  instead of 177 um, and a clone tile of more than 64 registers is split in
  four (review J25).

Global placement and placement ran at three threads and the rest at eight,
so a rebuild at eight threads will not repeat its placement exactly.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Top-19
     - Top-20
   * - core_clk setup placed
     - -29.3 ps, 16 endpoints (top-18)
     - -65.8 ps, 14 endpoints, TNS -0.10 ns (missed)
   * - Route probe
     - 534 tracks, 5.00 m (top-18)
     - 143 tracks, 5.22 m
   * - Tree after balance, core_clk sinks
     - 726.7 to 823.3 ps, mean 755.7
     - 612.9 to 696.1 ps, mean 643.7 (83.2 ps)
   * - Hold before repair, SS and FF (repair log)
     - -119.9 ps, TNS -336.3 ns
     - -104.3 ps, TNS -218.8 ns
   * - Cells of hold repair (function, both modes)
     - 17,535, 18,103
     - 15,039, 15,491
   * - After repair in function: setup, hold
     - -40.4 ps (TNS -0.12 ns), -83.7 ps
     - -21.1 ps (TNS -0.05 ns), -65.4 ps
   * - Hold after repair in shift
     - -17.5 ps
     - -22.2 ps
   * - Global routing overflow
     - 3,194 (M2 771, M4 1,287, M6 1,037)
     - 1,460 (M2 182, M4 721, M6 531)
   * - Wire
     - 5.65 m
     - 5.87 m
   * - Setup, hold after global routing (SS and FF)
     - -198.2 ps (TNS -9.82 ns), -65.5 ps
     - -360.9 ps (TNS -9.26 ns), -67.2 ps

The probe's overflow in the scatter's crossbar fell from 318 tracks to 21,
and global routing's at x = 500 to 550 um from 1,371 to 344. The gate
clusters take the builder's delay buffers from 735 to 639 and the mean
arrival from 755.7 to 643.7 ps, 43.7 ps over the specification's 600 ps,
with 83.2 ps between the earliest and the latest sink. The earlier tree
also takes a third of the hold violations away before repair. What is
left of the overflow lies over lane 2's and lane 3's deskew columns (376
and 277 tracks) and in the scatter (344).

Two things got worse. The placed setup misses placement's 50 ps on a path
in the packer (``u_tx.u_packer.returned[0]`` to ``line_ahead``, -65.8 ps),
whose buffered wire the router-driven placement stretched, and the setup
after global routing reads -360.9 ps against top-19's -198.2 ps. Repair
after the tree had closed setup to -21.1 ps, so the loss is in the routed
wires. The worst paths run from the framer inputs into the demap
(``demap_data[336]`` to ``u_tx.u_demap.terminate[5]``, -371.7 ps with
global routing's parasitics) through three HB4 hold buffers of 105 to
117 ps that are not in the function-mode repair's database, so the
shift-mode repair put them there. That repair fixes hold in shift alone
and does not see function setup::

   450.0 1185.3 v input external delay
   106.4 1295.0 v hold33794/Y (HB4xp67_ASAP7_75t_R)
    44.1 1339.1 v input264/Y (BUFx4_ASAP7_75t_L)
   131.3 1470.3 v hold15747/Y (HB4xp67_ASAP7_75t_R)
   ...
   104.9 1741.2 v hold33796/Y (HB4xp67_ASAP7_75t_R)
    47.7 1788.9 v _423884_/Y (AND5x1_ASAP7_75t_R)
   116.7 1905.7 v hold33797/Y (HB4xp67_ASAP7_75t_R)
         1905.9   data arrival time
  -371.74 slack (VIOLATED)

Top-19's -198.2 ps is likely the same; we have not read its paths.

.. image:: top20_congestion.png
   :width: 600

Not run
-------

No top here was routed in detail, since the overflow is still above zero.
The demap's input hold and top-20's setup after global routing are open.
