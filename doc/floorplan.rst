Bursa-MAP floorplan
===================

The die is a row of four lane partitions along the south edge, a column of
deskew macros above each partition, a bus strip across the top of the
columns and an east region that holds the two path queues and the rest of
the top's logic. The scripts in ``flow/`` build it from the synthesized
netlists and find every macro, partition and port by query. The sizes below
are those of the current netlists and follow them when the RTL changes.

Lane partition
--------------

Size
~~~~

The width is set by the deskew column above the partition. Each column holds
the lane's two fakeram7_64x256 macros (33.25 um wide) side by side, and each
macro's pin edge faces a channel of its own of at most 10 um. Two macros and
two channels give 2 x (33.25 + 9.95) = 86.4 um, which is also 200 steps of
0.432 um, the common step of the 0.054 um sites and the 0.048 um M5 tracks.
The lane pins need far less (530 pins at 0.144 um take 76.3 um).

The height comes from the area. The core holds the synthesized cells at 56%
utilization, with every DFFHQN already counted as the SDFH that replaces it
after placement:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 16,764 (2,947 um2), 6,574 plain flops, 8 reset flops, 20 clock gates
   * - Scan flops in place of the plain ones
     - + 479 um2
   * - Core at 56%
     - 84.24 x 72.90 um (270 rows)
   * - Die, with a 1.08 um margin
     - 86.40 x 75.06 um

The plan's estimate was 96 x 60 um at 26,000 cells. The lane has fewer cells
than planned but more area, since a third of its cells are flops.

Pins
~~~~

Every signal pin is on M5, 0.024 um wide and 0.4 um long, on an M5 track.

- South edge: the receive group (``rx_data[0]`` to ``rx_data[263]`` from west
  to east, ``rx_fclk`` between bits 131 and 132) is centred on the west half,
  the transmit group (``tx_data``, ``tx_fclk`` likewise) on the east half. The
  pitch is three tracks (0.144 um), so each group spans 38.2 um.
- North edge, west to east at two tracks (0.096 um): receive entries and
  lane status, then clocks, resets, test and scan ports, then transmit
  entries and the lane configuration. The receive logic sits to the west, as
  its pins do.

The capture flops end up along the west half of the south edge and the launch
flops along the east half, drawn there by their pins.

Power grid
~~~~~~~~~~

M1 and M2 rails under every row, M5 straps (0.12 um) and M6 straps (0.288 um)
every 5.4 um. The M6 straps are the partition's supply pins, so the top meets
them from M7 anywhere along their length. The drop budget in a partition is
1.0%. With the straps as feed points, the current of a rail segment flows at
most 2.7 um to an M5 strap and at most 2.7 um along M5 to an M6 strap, so
the drop stays far below the budget at the partition's power. The pitch is
the platform's and leaves M5 and M6 over 85% free for signals.

Top level
---------

Stack and outline
~~~~~~~~~~~~~~~~~

Macros sit on a grid of 0.432 um across and 2.16 um up. Up is the common step
of the 0.27 um rows and the 0.048 um M4 tracks, so the macros' M4 pins land on
tracks. Each macro and partition keeps a halo of 1.08 um, where rows are cut.
The core grid's straps end on the partitions' halo, so the row that starts
exactly there would have its lower rail cut off from the grid. That row is
removed over the partitions, and the power grid stage checks that every
placed supply pin reaches the grid.

.. list-table::
   :header-rows: 1

   * - Band
     - From (um)
     - To (um)
   * - Lane partitions
     - 0
     - 74.52
   * - Deskew payload macros (fakeram7_64x256)
     - 77.76
     - 124.56
   * - Deskew tag macros (fakeram7_64x28)
     - 127.44
     - 133.44
   * - Column head and bus strip
     - 133.44
     - 224.64

The east-west buses need a bus strip of 45 um after the lane logic has cut
them to two blocks a cycle, which gave a height of 179.28 um and a die of
717.12 um at the 4:1 outline. The top then synthesized to 259,737 cells
against the 40,000 planned, and its wiring overflowed global routing on that
die by 402,670 tracks (review J1). The bus strip is therefore 90 um. The
height is 224.64 um and the 4:1 outline makes the die 898.56 um wide. The
four partitions take 345.6 um and the east region the remaining 552.96 um.

Deskew columns
~~~~~~~~~~~~~~

Above lane L (x from 86.4 L) stand, west to east, a 9.95 um channel, the bank
0 payload macro, a 9.95 um channel and the bank 1 payload macro. Both face
west (R0), so each channel carries the pins of exactly one payload macro, and
the channel west of lane L+1's bank 0 macro is bounded by lane L's bank 1
macro, whose pin edge faces the other way. The two tag macros (14.63 um
wide) stand together over the bank 0 payload macro, again facing west with a
9.95 um channel each, so the head keeps one region of 47 um for the deskew
logic instead of two gaps of 28 um that would be too wide for channels. The
partition's entry buses run north over the macros on M5 and M7, where the
macros block nothing.

The payload macros' pin channels have no rows, so they carry only the
macros' pin wiring. Each macro's read and write cells then stand at the
column head with the rest of the deskew logic, and its pin nets rise over
the macro on M5 and M7. With rows in the channels the placer put about 230
of lane 3's read and write cells in the channel of the other bank, next to
the gather, so their nets crossed a payload macro, where only M6 runs east
and west, and global routing overflowed there (review J29).

The east region has no rows for 40 um east of lane 3, up to the top of the
column (``entry_corner_width``). Lanes 0 to 2 reach the east region through
their column heads, but lane 3's transmit entry bus and its payload read
data turned east at the lane's north-east corner, where the bank 1 macro
leaves only M6 for east-west wiring, and 784 tracks of top-24's overflow
lay there (review J30). Without rows in the corner, the cells on those nets
stand at the column head or further east, so their wiring rises over the
macros on M5 and M7 first. The rows between the lanes' and the macros'
keep-outs run on west over the columns, where their rails meet the grid
only in the pin channels, so they keep their span in the corner and the
grid stack east of lane 3 (review J31).

Path queues
~~~~~~~~~~~

The two path queues stand at the east end of the die, each as one row of
18 fakeregfile_64x64 from x = 600 um to the core's east edge, the receive
queue at 30% of the height and the transmit queue at 58%. Macro m of both
banks shares the write data of slice m, so both face strip m:

``(0,0) | strip 0 | (1,0) (0,1) | strip 1 | ... | strip 8 | (1,8)``

Bank 0 is mirrored (pins east) and bank 1 is not (pins west), so the macros
in the middle stand in back-to-back pairs.

The die between the lanes' east edge (345.6 um) and the rows holds no macro.
A register file blocks M1 to M4, so a unit whose own east-west wiring
crosses a back-to-back pair has only M6 there, and global routing
overflowed wherever the gather or the scatter spanned a pair (review J20).
The rows therefore start east of the gather, the scatter and the receive
filter. These place 25,391 um2 of cells (top-17), which at the placement
density of 0.45 need 56,424 um2, or 253.6 um of the 222.48 um core height:
the rows start at 345.6 + 253.6 = 599.2 um, taken as 600 um (``queue_x``
in the top's settings). The entry corner east of lane 3 takes 5,137 um2 of
rows off that span, which at the same density would move the start to about
623 um. The rows stay at 600 um, and more of the scatter stands among the
first pairs (review J32). The sum leaves out the map output and both OAM
buffers (about 1,440 um2, which would give 614 um); the placer also puts
about 3,100 um2 of framer-side and register logic in that span, and about a
quarter of the scatter's cells stand north of the transmit row's first
pairs (top-17).

The eighteen macros take 150.48 um and the outer halos 2.16 um, so the
144.84 um left gives nine strips of 16.1 um between macro edges (15.8 um
for strip 0 after snapping to the grid) and 13.95 um of rows inside the
halos. A strip faces the pin edges of its slice's two macros (416 pins on
about 337 nets) and holds that slice's writer and reader. It is a
placement region and not a channel, because the logic of the slice needs
the rows; its wiring leaves north and south on M3, M5 and M7 and over the
pairs on M6. On top-17's placement the fullest strip needs 53% of its
derated tracks, against the 124% of review R11's failing case. The
floorplan check lays both rows out again from the settings and holds every
register file to its place and orientation and every strip to its width.

Pins
~~~~

- Each lane's ports lie exactly over the partition's own pins, on M5 at the
  die edge, so that they join by abutment and keep the partition's order.
- The framer buses follow on the south edge, centred on the region east of
  the lanes (x = 621.5 um, the west end of the queue rows), at 0.144 um:
  ``map_data``, ``map_path``, ``map_valid``, ``map_ready``, then the demap
  ports. The map output and the demap stand at their pins, between the
  gather and filter to the west and the queues to the east.
- North edge: ``tx_clk`` and the lane resets between lanes 1 and 2, the scan
  ports, ``core_clk``, ``core_rst_n``, ``test_mode`` and ``scan_en`` at the
  centre of the die, and ``hclk``, ``hresetn`` and the AHB ports centred at
  x = 520 um (``ahb_pin_centre``), over the seam between the gather and the
  scatter, so that the calendar registers settle between their two readers.

The pin order of each level is written with its views from the final
database (``build/NAME/views/NAME_pins.csv``, one line a pin with its edge,
position along the edge, layer and centre), and goes into the hand-off.

Power grid
~~~~~~~~~~

The top repeats the partition's rails and M5 and M6 straps, and adds M7 straps
(0.544 um) every 10.8 um over the whole die. That pitch would leave the last
9 um of the core bare, so one more pair stands at its east edge. M7 carries
the supply pins and is the only layer that crosses a partition, where it
meets the partition's M6 straps. Each crossing of M6 and M7 has 21 cuts at a
pitch of 0.08 um, since the default array breaks the deck's V6 spacing. The
top's share of the drop is 2.0%.

With the M7 straps as the supply pins, nearly all of the top's drop lies
between an M7 strap and a memory. The sign-off's drop analysis draws a memory's
current from the middle of each of its M4 supply pins, and counts the
memory at its Liberty power in the workload plus the specification's figure. The two clock
pins of a register file alone take 5.4 mW at 1 GHz.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power (mW)
     - Current (mA)
   * - fakeregfile_64x64
     - 36
     - 6.5
     - 9.3
   * - fakeram7_64x256
     - 8
     - 6.9
     - 9.8
   * - fakeram7_64x28
     - 8
     - 3.8
     - 5.5
   * - bursa_lane
     - 4
     - 5.9
     - 8.5

On the first grid a register file (8.36 um wide) was crossed by one or two
core M5 straps, often more than 1 um from its middle, and its current ran
along M6 for up to 6.6 um to an M7 strap. Top-11 dropped 17.5 mV (2.50%) at
a register file, while the payload macros, under six straps a net, dropped
3.5 mV. The register files and the tag memories therefore have grids of their
own, which replace the core's M5 straps over them:

- A register file carries three pairs of M5 straps (0.12 um) 2.7 um apart,
  the middle pair on its centre.
- A tag memory carries three such pairs 5.4 um apart, centred likewise, and
  two pairs of M6 straps (0.288 um) 2.7 um apart, cut down to M7. At 6 um
  high it would otherwise reach only one core M6 strap a net.

We estimate the drop with ``analyze_power_grid`` on the power grid stage's
database, with the M7 straps as sources and the figures above on the
macros, and the standard cells left out. On top-11's grid the estimate gave
every memory within 3% of the sign-off's figure on both rails (17.48 mV
against 17.50 mV at the worst), since the standard cells' 127 mW adds little
next to the memories.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - Top-11, sign-off
     - 17.50 mV (2.50%)
     - 17.39 mV (2.48%)
     - receive queue, macro 8
   * - Top-11, estimate
     - 17.48 mV
     - 17.43 mV
     - the same
   * - 21 cuts at each M6 and M7 crossing
     - 16.28 mV
     - 16.32 mV
     - the same
   * - Current grid, estimate
     - 9.42 mV (1.35%)
     - 9.59 mV (1.37%)
     - tag memories of bank 1

Register files then drop at most 8.5 mV. With the partition's own 0.28%, a
rail drops about 1.7% against the specification's 3%. The macro grids take
only M5 tracks, and only over the memories themselves; M2, M4, M6 and M7
lose none. These figures are of the grid with the queue rows across the
whole east region (top-14); the rows from x = 600 um keep their heights and
the same grids, and their drop has not been estimated.

Clocks
------

Each clock mux is built from named cells at synthesis (``test_invert``, an
inverter on ``test_mode``, and ``select``, an AO22), and the forwarded clock
from one inverter (``u_tx_forward.invert``). The constraints name those cells,
and synthesis cannot merge them into other logic. In function the test input
of each ``select`` is disabled, because case analysis on ``test_mode`` alone
leaves ``core_clk`` in the clock network of the lane domains.

Before the clock tree is built, ``tx_fclk`` is given 80 ps of latency: the
forwarding inverter and its delay cell are to match the launch flop's
clock-to-output and the shared output buffer. Without that, the transmit
window is judged against an ideal edge and placement repair spends itself on
it (see the run record of the first lane placement).

Scan
----

Synthesis maps every flop without an asynchronous reset to DFFHQN (DFFHQx4 is
barred). After global placement each DFFHQN is replaced by the SDFH of its
size at the same place, with its data, clock and output, its SE on
``scan_en`` and, until the chains are stitched, its SI on its own output. The
clock gates (ICGx1, inferred at synthesis) get their SE on ``scan_en`` at the
same step, so that they pass the clock while the chains shift. The reset
synchronizer flops keep their asynchronous reset, since no scan flop has
one, and join the chains at the scan stage through a scan mux in front of
their D input (an AO22 with an inverter on ``scan_en``).

``scan_en`` then reaches every scan flop and clock gate, about 38,600 pins at
the top. Repair did not finish buffering that as one net in 20 minutes, so
the placement script builds its lower levels by location: a BUFx12f for the
enables in each 8 um tile, at their centre, and another for the tile buffers
in each 64 um tile. Repair builds the levels above. The timer holds
``scan_en`` constant in both modes, so repair never sees these nets' slew,
and a BUFx4 left 0.44 ns at SS against the 0.32 ns limit.

The chains are stitched on the placed database, in the order the plan
gives (Modes and scan). Each lockup latch is placed at the register before
it, and the launch registers' scan buffers at their registers.

Clock tree
----------

The tree is built at SS with the clock wires estimated on M5 and
BUFx4, BUFx8 and BUFx12f buffers (LVT). Two steps around the builder are our
own:

- The test inputs of the clock muxes are taken off ``core_clk`` before the
  tree is built and hung on the port afterwards. Left on, the builder
  delays them to the mean arrival of the ``core_clk`` registers, and in
  shift the ``rx_fclk`` and ``tx_clk`` trees then come a whole tree late,
  which cost 1,700 hold buffers in the first run.
- The forwarded clock gets delay cells between its inverter and its port
  buffer, and every ``rx_data`` input gets the same cells between its port
  buffer and its capture register, until setup and hold slack at the pins
  agree within 8 ps at SS. The cells are the kit's delay cells (HB1 to HB4),
  largest first.

Repair then loads SS and FF together: setup and hold in function, then hold
in shift, with margins of 20 ps and 5 ps. The lane groups' registers, port
buffers and delay cells are left as matched, and ``tx_data`` is left out of
that repair, since with two corners loaded the generated clock's latency
mixes them. Both windows are judged one corner a session.

Routing uses M2 to M6 for signals and M4 to M6 for the clock, with the
platform's 25% derating of every layer.

Port budgets at the partition
-----------------------------

Every core-side port of the partition is registered on both sides of the
boundary, so the budget split only has to leave each side room for one flop
and its wire. The partition's SDC gives 550 ps of the 1 ns cycle to the top
(input and output delay of 550 ps, against the mean ``core_clk`` arrival).
The partition keeps 420 ps after the 30 ps uncertainty for a clock-to-output
and an output buffer, or an input buffer and a setup time, and the top keeps
the same for its flop and the route across the column. Minimum delays are
50 ps on inputs and 0 on outputs.

What has been run
-----------------

Both levels have been synthesized at full size and placed on this floorplan,
with scan flops in place, and timed at SS with the sign-off derates and
uncertainties. The run records in ``runs/`` give the figures.

The partition has been taken on to GDS: chains stitched, tree built, routed
on M2 to M6 with no overflow and no router violation, filled, and timed on
extracted parasitics at SS and FF in both modes. Its views (LEF, and Liberty
at SS, TT and FF) are written from that routed database, one corner a
session. The sign-off run on it is recorded in ``runs/``.

The top misses core_clk by about 0.97 ns in the corner-turn logic and the
core reset, as its record explains. Its figures rest on the partition
abstracts written from the placed partition and on the memories'
typical-only views, so they are estimates. The top has no clock tree,
routing or extraction yet, and its chains are not stitched.
