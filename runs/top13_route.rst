Top-13: the top with unmerged registers and an SLVT clock tree
==============================================================

Top-13 is the top built with the synthesis of review J17, which keeps every
flip-flop, and the RTL that holds once what it held twice, through global
routing. Its tree uses SLVT buffers and clock gates. The lanes are lane-12's
views with both modes (review J16), because lane-13 was still in its ECO
round when the tree was built. Lane-13 differs from lane-12 only by the
synthesis of J17 (16,587 cells against 16,618) and its routing.
The stages were run one script at a time in a clone of commit 9009efd, at
four threads from the floorplan to the placed timing and at eight from the
tree on. Detailed routing was not run, for the reason given in the top-12
record: with the overflow below it, one pass takes two hours and 60 GB and
gives no more than top-11's did.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-12
     - Top-13
   * - Cells synthesized
     - 260,656
     - 259,126
   * - Cells placed
     - 276,960
     - 275,215
   * - core_clk setup placed (SS)
     - -64.1 ps, 94 endpoints, TNS -2.27 ns
     - -45.1 ps, 143 endpoints, TNS -2.07 ns
   * - The top's flops on its 16 chains
     - 60,062, 2 lockup latches, 18 scan muxes
     - 60,107, 2 lockup latches, 18 scan muxes

The placed miss is now within the 50 ps that placement allows. The worst
path runs from the receive filter's drain readiness to the gather's drain
selection (``u_rx.u_filter.drain_ready[3]`` to
``u_rx.u_gather.selected[12]``), eleven gates and two wire buffers of 81 ps
each::

   -45.1 u_rx.u_filter.drain_ready[3]$_DFF_P_ -> u_rx.u_gather.selected[12]$_DFF_P_
   -43.8 u_rx.u_filter.drain_ready[3]$_DFF_P_ -> u_rx.u_gather.selected[20]$_DFF_P_
   -41.9 u_rx.u_filter.drain_ready[3]$_DFF_P_ -> u_rx.u_gather.selected[52]$_DFF_P_

The handshake chain of top-12 (``ready_copy`` to ``g_handshake[45]``) is
gone. The receive windows read -87.3 ps at placement with ideal clocks, as
on top-12 (-87.0 ps). They are judged with the built tree at the lane and
flat.

Clock tree
----------

The tree builder's buffers and the cloned clock gates were LVT and RVT up to
top-12. With SLVT cells the top's registers arrive about 80 ps earlier.

.. list-table::
   :header-rows: 1

   * - Figure (SS, core_clk at the top's registers)
     - Top-12
     - Top-13
   * - Before the balance stage
     - 686.2 to 855.1 ps, mean 766.2
     - 637.4 to 773.8 ps, mean 685.1
   * - Balance target (90% of the registers)
     - 793.6 ps
     - 709.9 ps
   * - After the balance stage
     - 
     - 674.5 to 773.8 ps, mean 704.1 (1% to 99%: 683.0 to 744.5), 928
       buffers
   * - Lane core_clk pins, lanes' registers
     - 550.9 to 575.8 ps, 762.9 to 787.9 ps
     - 460.9 to 484.1 ps, 673.0 to 696.2 ps
   * - After repair in function (SS and FF)
     - setup -27.9 ps, hold -94.3 ps
     - setup -22.8 ps (TNS -0.09 ns), hold -72.2 ps (199 hold buffers)

The specification's 600 ps of insertion is still missed, by about 100 ps at
the mean. Hold repair stopped with RSZ-0064 at -72.4 ps, the worst at the
demap input registers (``u_tx.u_demap.in_data[213]``).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-12
     - Top-13
   * - Overflow (tracks)
     - 16,617
     - 13,480 (M2 2,609, M3 586, M4 5,865, M5 442, M6 3,646, M7 332)
   * - Wire
     - 6.05 m
     - 6.06 m
   * - Setup (SS), after global routing
     - -301.0 ps, TNS -27.3 ns
     - -187.5 ps, TNS -20.8 ns
   * - Hold (SS and FF)
     - -63.3 ps
     - -85.4 ps

The overflow stays over the corner turn's columns (x = 450 to 650 um), as
on every top since top-7. The map below is from top-13's global routing.

.. image:: top13_congestion.png
   :width: 600

Checks on the netlist after global routing
-------------------------------------------

The sign-off's logic checks ran on top-13's database after global routing,
through a copy of the top's configuration that names it in place of the
final database (three jobs)::

   PASS  structure    7 of 7 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  rtl          6 of 6 items passed, 1449 s

The RTL comparison proves 1,629 of 1,629 outputs, the next states of 60,441
of 60,441 registers, 60,061 registers' clocks and resets and 9,852 of 9,852
macro inputs equal to the RTL, with scan_en and test_mode at 0. On top-11's
final netlist, synthesized before J13 and J17, 16,055 registers' next
states differed. The scan shift simulation of the same netlist with
lane-13's final netlist passes::

   PASS scan_shift/bursa_map: 48 chains of 48, 86451 flops of 86451, lengths 823 to 3757, 0 registers without scan

Not run on top-13: detailed routing, final, GDS and the sign-off of the
routed top.

Top-14: the power grid of J19, through placement
------------------------------------------------

Top-14 is top-13's netlist placed on the power grid of review J19, with
lane-13's views, at four threads in a clone of the commit that brought the
grid. The grid adds M5 straps over the register files and tag memories, M6
straps over the tags and one M7 pair at the east edge. Its placed timing and
a route probe of five rounds on each placement show no cost to the logic:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-13
     - Top-14
   * - Cells placed
     - 275,215
     - 275,418
   * - core_clk setup placed (SS)
     - -45.1 ps, 143 endpoints, TNS -2.07 ns
     - -47.1 ps, 47 endpoints, TNS -0.93 ns
   * - Route probe overflow (tracks)
     - 2,549 (M4 1,031, M6 926, M2 366)
     - 2,351 (M4 984, M6 817, M2 333)

The probe routes the placed cells without the tree and stops after five
rounds, so its overflow is far below a full global route's, and only the
comparison counts. Top-14 went no further than placement. The sign-off's
power and ir checks, run on its placed database through a copy of the
configuration, stop before any figure::

   ERROR power        0 of 1 items passed, 1211 s
           error run: extraction found no routed net; see .../parasitics/SS.log

so the grid's drop is judged by the sign-off only on a routed top.

Top-14 through global routing
-----------------------------

Top-14 went on from its placement through scan, the tree, repair and
global routing with the scripts of commit 9dcfa43 (the same flow as top-13
apart from the grid of J19), at eight threads, run one stage at a time.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Top-13
     - Top-14
   * - Top registers before the balance stage
     - 637.4 to 773.8 ps, mean 685.1
     - 574.7 to 708.5 ps, mean 626.9
   * - After the balance stage
     - 674.5 to 773.8 ps, mean 704.1 (1% to 99%: 683.0 to 744.5)
     - 588.5 to 708.5 ps, mean 645.7 (1% to 99%: 624.4 to 681.2), 870
       buffers
   * - After repair in function (SS and FF)
     - setup -22.8 ps, hold -72.2 ps (199 hold buffers)
     - setup -22.5 ps (TNS -0.07 ns), hold -97.1 ps (1,889 hold buffers)
   * - Global routing overflow (tracks)
     - 13,480 (M2 2,609, M4 5,865, M6 3,646)
     - 14,020 (M2 2,940, M4 6,119, M6 3,732)
   * - Setup and hold after global routing
     - -187.5 ps (TNS -20.8 ns), -85.4 ps
     - -213.0 ps (TNS -16.0 ns), -62.6 ps

The grid of J19 leaves the routing as it was: the overflow stays in the
same places, as the map below shows, and grows by 4%, most of it on M2.
The tree came out 58 ps earlier at every quantile on this placement, for no
reason that we have traced, which brings the mean within 46 ps of the
specification's 600 ps. Hold repair again stops with RSZ-0064, at the
demap input registers. Their clock runs through a cloned clock gate and
arrives 116 ps after the reference register of the framer inputs' budget at
SS, on a branch that parts from it at the root, so the 5% derates count in
full::

   -97.1  demap_data[215] -> input130/Y -> u_tx.u_demap.in_data[215]$_DFFE_PP_/D
          capture clock 677.2 ps, launch reference 561.1 ps (early), setup slack +414.8 ps

The same path has 415 ps of setup slack, so delay on the framer inputs
would mend it, but the repair does not add it. We have not found why.
Detailed routing was not started, since the overflow is as large as
top-13's.

.. image:: top14_congestion.png
   :width: 600

Flip-flops by unit
------------------

``scripts/flops_by_unit.py`` counts the flip-flops and clock gates of the
synthesized top by the first two levels of their instance names. On
top-13's netlist (259,070 cells besides the 52 memories and 4 partitions)::

   60809 flip-flops and clock gates of 259070 cells
      15885  u_rx.u_gather
      13513  u_tx.u_scatter
       9471  u_tx.u_packer
       5390  u_rx.u_deskew
       2829  u_regs

The gather and scatter buffers hold 29,398 of them. The other units hold
31,411, more than half of the 60,000 cells that the size allows before
their logic is counted, so the corner turn is not the only unit that the
size of review J1 turns on.
