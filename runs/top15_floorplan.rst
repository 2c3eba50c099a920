Top-15 and top-16: the queue rows against the corner turn's wiring
==================================================================

Top-13 and top-14 overflow global routing by 13,480 and 14,020 tracks,
nearly all of it horizontal (M4, M6 and M2). We read top-13's routes guide
by guide to find the cause before changing the floorplan. The guides
reproduce the router's usage in every congested cell that we compared.

- 81.7% of the horizontal overflow is on nets local to one unit, and by
  driver the scatter has 39.6%, the gather 34.3% and the transmit queue's
  own read logic 16.0%. The buses between the lane columns and the east
  region have about 3%, the framer side nearly none. About 200,000 cells
  have no unit in their name, and each was given the unit of the cells
  that it drives, so these shares are an inference.
- 78% lies within 10 um of a back-to-back pair of register files, and 40%
  directly over the transmit queue's row (y = 131.8 to 159.8 um). A
  register file blocks M1 to M4, so a horizontal wire crosses a pair on M6
  alone, 7 tracks in a routing cell instead of 23.
- The pairs that overflow are those inside a unit's body: x = 399.6 to
  416.3 um inside the gather (4,517 tracks), and 521.9 to 538.6 and 582.8
  to 599.5 um inside the scatter (1,426 and 2,291). Cell density does not
  follow the overflow: bins holding a pair average 41% density and 107
  tracks of overflow, the others 49% and 47 tracks.
- Neither cut through the hot columns is short of tracks as a whole (76%
  and 77% of the derated horizontal tracks at x = 410 and 575 um). The
  shortage is the detour of about 500 wires a pair into bands that were
  already at 88 to 95%.

Each change below was judged by the route probe (five rounds of global
routing on the placed database, no tree) against top-14's 2,351 tracks.
Top-15 ran in a clone of commit 84b7d47 and top-16 in one of commit
4aeccbc, which carry the same flow, at eight threads, with top-14's netlist
and lane-13's views. Only ``flow/bursa_map/floorplan.tcl`` was changed, as
shown in each section.

Top-15: the transmit row near the south edge
--------------------------------------------

The transmit row moved from 58% of the die height to 5% (y = 12.96 to
40.96 um after snapping), below the height at which the bus strip enters
the east region, with the receive row left at 30%::

   set rows {u_rx.u_queue 0.30 u_tx.u_queue 0.05}

The probe overflowed by
6,487 tracks (M4 2,941, M6 2,063, M2 1,264), 2.8 times top-14's.

The scatter followed the transmit queue south. Its links to the queue, the
OAM transmit buffer and the packer pulled its body across both rows: 87% of
its flip-flops stood north of y = 98 um on top-14 and 43% on top-15, and the
overflow came back at pairs of both rows (2,021 tracks at the transmit
row's pair 2, 849 at the receive row's). The new row also stood in the
framer-side logic, with 262 of the 1,070 framer pins under a pair. The
drop estimate of the grid was unchanged (1.35% and 1.37%). We kept the
rows as they were.

.. image:: top15_probe.png
   :width: 600

Top-14's probe, for comparison:

.. image:: top14_probe.png
   :width: 600

Top-16: the queue rows moved east
---------------------------------

Both rows kept their heights and started at x = 520 um instead of 345.6 um,
so that the corner turn's span east of the lanes held no macro. The strips
between the pairs shrank from 44.3 to 25.0 um. The framer and AHB pins
stayed where they were. In the row loop, ``queue_x`` and ``queue_width_all``
took the place of ``region_x`` and ``region_width``::

   set queue_x 520.0
   set queue_width_all [expr {$die_width - $core_margin - $queue_x}]

The busiest strip needs about 1,917 wire exits
against 2,882 derated tracks (67%, against 62% on top-14; review R11's
failing case was 124%).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Top-14
     - Top-16
   * - Route probe overflow (tracks)
     - 2,351
     - 1,641 (M4 609, M6 692, M2 271)
   * - Overflow on gather, scatter and transmit-queue nets (probe)
     - 13%, 57%, 25%
     - 0%, 84%, 10%
   * - core_clk setup placed (ideal clocks)
     - -47.1 ps, 47 endpoints, TNS -0.93 ns
     - -110.8 ps, 136 endpoints, TNS -3.69 ns
   * - Top registers after the balance stage
     - 588.5 to 708.5 ps, mean 645.7
     - 703.2 to 829.0 ps, mean 766.1
   * - After repair in function (SS and FF)
     - setup -22.5 ps, hold -97.1 ps
     - setup -99.4 ps (TNS -6.74 ns), hold -53.7 ps (3,941 hold buffers)
   * - Global routing overflow (tracks)
     - 14,020 (M4 6,119, M6 3,732, M2 2,940)
     - 8,324 (M4 3,021, M6 2,874, M2 1,560)
   * - Setup and hold after global routing
     - -213.0 ps (TNS -16.0 ns), -62.6 ps
     - -417.7 ps (TNS -31.2 ns), -80.2 ps

The gather's overflow is gone, but the scatter still spans macro (0,0) and
the first pair of the transmit row: 94% of the probe's horizontal overflow
lies within 10 um of those two columns, about as much scatter overflow as
before. The gain comes from the gather and the transmit queue. Timing got
worse. The gather moved west while its calendar registers stayed by the AHB
slave at x = 695 to 749 um, so its calendar lookup runs about 200 um each
way (``u_rx.u_gather.fill_cal[0]`` to ``fetch_same[41]``, -110.8 ps placed,
-86.5 ps after repair), and slice 0 of the transmit queue's write masks now
stands about 210 um from the demap that drives it. The tree's mean came out
120 ps later, which we have not traced.

The 520 um was chosen to clear the gather, not derived. The corner turn's
units and the filter need about 56,600 um2 at the placement density, which
would put the rows near x = 600 um with 16 um strips, and the scatter would
then be clear too. The AHB pins, with 1.57 ns of slack on hclk, could move
west with the calendars. Neither was built. The floorplan of main is
unchanged: top-16 is a candidate, with the faults above, for the next
floorplan.

Global routing confirms the probe: 41% less overflow than top-14, at the
west end of the rows (x = 500 to 600 um, about 4,800 tracks) and, new, over
the deskew columns' channels (x = 100 to 300 um, y = 50 to 100 um, about
2,700 tracks), where the gather's west end now reaches. The probe and the
global routing maps follow.

.. image:: top16_probe.png
   :width: 600

.. image:: top16_congestion.png
   :width: 600

Top-17: the queue rows from x = 600 um, AHB pins moved west
-----------------------------------------------------------

Top-17 takes top-16's floorplan with the rows starting at x = 600 um, where
the area that the corner turn's units and the filter need at the placement
density ends, and centres the AHB pins at x = 520 um instead of 621.5, so
that the calendars beside the AHB slave come nearer the gather. The strips
shrink to 16.1 um. Its clone is of commit 1259a53::

   set queue_x 600.0
   ... hwdata* hready hreadyout hrdata* hresp}] 520.0 \

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Top-14
     - Top-16
     - Top-17
   * - Route probe overflow (tracks)
     - 2,351
     - 1,641
     - 506 (M4 238, M6 138, M2 125)
   * - Route probe wire
     - 
     - 5.15 m
     - 5.00 m
   * - core_clk setup placed
     - -47.1 ps, 47 endpoints, TNS -0.93 ns
     - -110.8 ps, 136 endpoints, TNS -3.69 ns
     - -153.6 ps, 19 endpoints, TNS -0.57 ns

The probe's overflow falls to a fifth of top-14's, and what is left lies at
x = 500 to 550 um in the north half, west of the rows. The 16 um strips
show no vertical overflow in the probe (M3 none, M5 4 tracks, M7 1). The
three worst placed paths run from a leaf of the core reset synchronizer
at x = 739 um to the packer's lane resets (``u_core_reset.g_tree.leaf_n[11]``
to ``u_tx.u_packer.g_lane[0].reset_near`` at x = 97 um, -153.6 ps), on a
buffered net whose buffers run west, east and west again; the other 16 are
logic paths in the scatter, the transmit word information and the map
scheduler, up to -29.3 ps. The gather's calendar path is no longer among
the failing ones. Its tree, repair and global routing are in the record of
top-18 (``top18_route.rst``).

.. image:: top17_probe.png
   :width: 600

Not run
-------

None of top-15 to top-17 went to detailed routing, and none of their
floorplans is in main. A global route of top-13 with 40 rounds of overflow removal in
place of five was stopped after 19 rounds and 3 h 11 min, each round taking
5 to 10 minutes, without a figure: the router reports its overflow only at
the end.
