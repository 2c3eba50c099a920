Top-21 and top-22: the shift repair held to function setup
==========================================================

Top-21 and top-22 take top-20's placement, clock tree and function-mode
repair (``runs/top18_route.rst``) and run the shift-mode repair again with
a guard for function setup (review J26). Top-21 guards endpoints alone;
top-22 guards nets as well. Top-21's shift repair and global routing ran
at eight threads (scripts of commit 917c135), top-22's shift repair and
global routing at four (the guard of nets, commit 6f83113). Top-22's
global routing ran with the repair on the global routes switched on; its
setup repair finished and its hold repair did not (see below).

Shift repair
------------

The function repair now lists what lies within ``shift_hold_guard``
(300 ps) of a function setup miss, and the shift repair leaves it alone.
Both modes in one session were tried first, with OpenSTA's modes (one scene
for each mode and corner, each mode's SDC read into its own mode): the
session stopped at the first timing update, with a segmentation fault in
``sta::ArrivalVisitor::enqueueRefPinInputDelays``, on the port budgets'
reference pins with the second mode loaded. The port budget helper also
refuses a second input delay with a reference pin on a port that the first
mode's SDC has given one, so its list is emptied when each mode begins.

On top-20's function repair (``cts_func``), listed by a session with the
same query as the function repair's, since that repair was not run again:

.. list-table::
   :header-rows: 1

   * - Figure (SS and FF, placement's parasitics)
     - Top-20
     - Top-21 (endpoints)
     - Top-22 (endpoints and nets)
   * - Endpoints guarded
     - none
     - 20,981 (16,051 flop D pins, 1,811 clock gate enables, memory pins)
     - 20,981
   * - Nets guarded (every load a guarded pin)
     - none
     - none
     - 65,826
   * - Shift hold misses found by the repair
     - 1,585
     - 788
     - 788
   * - Hold buffers of the shift repair
     - 452
     - 322
     - 320
   * - Shift hold after it (timing of the shift SDC)
     - -22.2 ps
     - -22.2 ps at 478 endpoints: 452 receive data ports into lanes 0 and
       1 (as on top-20), 26 framer inputs into the demap up to -7.1 ps
     - not measured

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Figure (SS and FF)
     - Top-20
     - Top-21
   * - Overflow
     - 1,460 (M2 182, M4 721, M6 531)
     - 1,501 (M2 252, M3 16, M4 708, M5 16, M6 506, M7 3)
   * - Wire
     - 5.87 m
     - 5.87 m
   * - core_clk setup
     - -360.9 ps (TNS -9.26 ns)
     - -101.9 ps (TNS -4.14 ns), 180 endpoints
   * - Hold
     - -67.2 ps
     - -95.2 ps, over 3,000 endpoints

Top-21's overflow lies where top-20's did: over lane 3's and lane 2's
deskew columns (x = 200 to 300 um, y = 50 to 100 um: 415 and 276 tracks in
50 um bins, 157 more just above) and in the scatter (x = 500 to 550 um,
328).

The worst setup path is still a framer input into the demap, now at
-101.9 ps (``demap_data[460]`` to ``u_tx.u_demap.error[6]``, which the
guard lists): the shift repair put a 112.7 ps delay cell on the port's own
net, for an unlisted endpoint behind the same port (``in_data[460]``),
and the one net delays every endpoint behind it::

   450.0 1175.1 v input external delay
     3.8 1178.9 v demap_data[460] (in)
   112.7 1291.6 v hold33733/Y (HB4xp67_ASAP7_75t_R)
    43.8 1335.4 v input402/Y (BUFx4_ASAP7_75t_L)

Top-22 therefore guards the nets whose every load is a listed pin as well,
which keeps the port nets; a net that also feeds an unlisted pin, such as a
register output that feeds the next register's scan input, stays open to
the repair, which delays only the loads that need it.

The other setup misses (about 150 endpoints) lie in the gather
(``buffer_class``, ``selected``, ``fetch_same``), the receive queue's
pointers and masks and the filter, up to -91.7 ps, on wires that
placement's estimate made shorter. Hold reads -95.2 ps at over 3,000
endpoints, against -66.8 ps (TNS -0.65 ns) after the function repair on
placement's estimate: the lanes' outputs into the deskew's write registers
(lane 3's the worst) and into the packer's entries. The top has so far been
repaired only on placement's estimate (``global_route_repair`` 0, from the
runs with over 10,000 tracks of overflow).

Top-22 routed globally with the repair on the global routes switched on
(``global_route_repair`` 1 in its own copy of the settings, four threads).
Before the repair its setup is close to top-21's, and its worst endpoint
is a clock gate's enable, not a framer input. The port nets were not read
for hold cells. The setup repair took a few minutes. The hold repair found
5,653 endpoints and then ran for over 80 minutes without finishing its
first iteration (its log last grew at 10:56, and the session stopped at
12:15), so no database was saved:

.. list-table::
   :header-rows: 1

   * - Figure (SS and FF, global routes)
     - Top-21
     - Top-22
   * - Overflow
     - 1,501
     - 1,487 (M2 226, M3 20, M4 739, M5 6, M6 495, M7 1)
   * - Wire
     - 5.87 m
     - 5.86 m
   * - core_clk setup before repair
     - -101.9 ps, 180 endpoints (framer input ``demap_data[460]``)
     - -110.9 ps, 463 endpoints (a clock gate's enable,
       ``_434240__clone_713/ENA``)
   * - Setup after the setup repair
     - not repaired
     - +20.0 ps (711 cells resized, 551 of them to a faster Vt, 20
       buffers added, 11 removed)
   * - Hold found by the hold repair
     - -95.2 ps, over 3,000 endpoints (not repaired)
     - -66.7 ps, 5,653 endpoints (TNS -18.3 ns), the worst
       ``u_rx.u_deskew.g_lane[3].u_buffer.write_payload[0][144]``; the
       repair did not finish

Repair on the global routes can therefore close setup at the top, but its
hold repair did not finish there in 80 minutes. The top now repairs setup
alone on the global routes (``global_route_hold_repair`` 0, commit
e7762ea), and top-22's global routing was run again so (four threads, 28
minutes): the same setup repair, then the router's incremental pass over
the changed nets, left setup at +7.1 ps, hold at -66.7 ps (not repaired)
and 1,484 tracks of overflow (M2 225, M4 738, M6 495). On placement's
estimate, the function repair after the tree found 17,826 hold endpoints
and inserted 1,289 buffers in about 20 minutes (top-20, ending at -66.8 ps
with some left, RSZ-0064), so the count of endpoints alone does not
explain the slowness on the global routes.

.. image:: top21_congestion.png
   :width: 600

Detailed routing of top-21
--------------------------

Top-21 was routed in detail from its global routes (scripts of commit
2934821, one pass, the end iteration 0, at eight threads), taken through
the ECO stage unchanged (``eco_mode`` none) and the final stage, and
streamed to GDS with lane-13's layout. The pass took 1 h 55 min and peaked
at 47.7 GB, which with 48 GB of memory swapped up to 26 GB from its 60%
mark on: the next pass should run at six threads. The ECO stage stopped
after saving, on a ``return`` at the script's top that openroad refuses
with eco_mode none; it now ends the session there (commit d5008d0), and
the port check, final stage and GDS ran after it from the saved database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-11 (one pass)
     - Top-21 (one pass)
   * - Global overflow before
     - 14,701
     - 1,501
   * - Router violations after the pass
     - 165,692
     - 128,338
   * - Shorts
     - 23,561
     - 20,145 (M2 7,217, M4 5,355, M5 2,652, M3 2,230, M6 1,715)
   * - End-of-line keep-out
     - 31,960 on M2 (other layers not read)
     - 42,244 (M2 28,476)
   * - Metal spacing, end-of-line spacing, cut spacing
     - not read
     - 18,826, 7,988, 4,397
   * - Markers to check again
     - not read
     - 34,732
   * - Antenna (check_antennas)
     - not read
     - 0 nets
   * - Nets of two or more pins without a wire
     - 2,120
     - 2,120 (the lanes' ports, joined by abutment)
   * - Wire
     - not read
     - 5.15 m (5.87 m in global routing)

The violations are spread over the gather, scatter, packer and queue rows
(x = 200 to 800 um) with no area standing out: in 100 um by 75 um bins of
the 53,156 markers that the report lists (at most 10,000 a kind), none
holds more than 4,688. One pass is not a finished route; the router's
later passes work on these markers, and the next session resumes from
this database.

.. image:: top21_route.png
   :width: 600

Top-22 was routed in detail from its global routes with setup repaired
(scripts of commit e7762ea, one pass at six threads): 2 h 15 min, peaking
at 45.9 GB and swapping up to 36 GB while the sign-off's routing check
of top-21 shared the machine. It ends where top-21 did:

.. list-table::
   :header-rows: 1

   * - Figure (one pass)
     - Top-21
     - Top-22
   * - Router violations
     - 128,338
     - 127,599
   * - Shorts
     - 20,145 (M2 7,217)
     - 20,028 (M2 7,108)
   * - End-of-line keep-out
     - 42,244 (M2 28,476)
     - 42,162 (M2 28,782)
   * - Metal spacing, end-of-line spacing, cut spacing
     - 18,826, 7,988, 4,397
     - 18,699, 7,846, 4,404
   * - Markers to check again
     - 34,732
     - 34,456
   * - Antenna (check_antennas)
     - 0 nets
     - 0 nets
   * - Wire
     - 5.15 m
     - 5.15 m

The two share top-20's placement and differ in a few hundred cells (the
guard of nets and the setup repair), and their first passes differ by
0.6%. Top-22 was then taken through the ECO stage unchanged, the final
stage and its GDS (648 MB), and timed on its extracted SPEF by the flow's
timing stage with lane-13's views (function mode, one session a corner).
These are the flow's figures, not the sign-off's::

   stage final, mode func, corner SS
   core_clk   -105.9 -6424.9 279           -19.0 -343.7 75
   stage final, mode func, corner FF
   core_clk   180.3 0.0 0                  -84.3 -91686.1 6869

Setup misses at 279 endpoints by up to 105.9 ps at SS, and hold at 6,869
endpoints by up to 84.3 ps at FF, the worst again from lane 3 into its
deskew write registers. The sign-off of top-21 read -127.6 ps and -120.3
ps on the same kind of paths. On top-22 the sign-off (1.6d, scripts of
commit e7762ea) has run rtl, equiv, structure, placement and grid, which
all pass: rtl proves 1,629 of 1,629 outputs, 60,441 of 60,441 registers'
next states and 9,852 of 9,852 macro inputs equal to the RTL (15
minutes), and structure, placement and grid pass 7, 4 and 7 items. Its
equiv check first stopped on a missing synthesized netlist in the run's
folder and passed (6 of 6 items) once the netlist was linked there. Its
other checks have not run.

.. image:: top22_route.png
   :width: 600

A second pass was started on top-21's routed database, with the global
routes' guides that it keeps, at six threads and the end iteration 0. The
router read the routes, rebuilt its pin access and track assignment in
about 30 minutes, and stopped at the start of its pass on two flop inputs
that it reported without an access point, a stop that the ECO round of
the lane meets too (review J18)::

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_tx.u_packer.g_lane\[0\].entry\[7\]\[97\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin u_tx.u_scatter.u_buffer.word\[188\]$_DFF_P_/D does not have access point

The ECO round resumes such a stop by taking the wires off the named nets
in a session of its own. On a database with 128,338 violations, each try
costs the half hour before the pass and names only the pins that it meets
first, so the second pass was left for a session that can give it several
hours. No later pass of the top has run.

Hand-off views of top-21
------------------------

The top's views were written from top-21's final database and its
extracted SPEF with the view scripts of commit 714445b, one session for
each corner and mode at two threads (7 to 10 minutes each, about 4 GB),
and each corner's two models then joined. The lane's views, written again
from lane-13's final database with the same scripts, compare equal to its
earlier ones (LEF and SS function model).

.. list-table::
   :header-rows: 1

   * - View
     - Top-21
   * - LEF abstract
     - 523 kB
   * - Pin order
     - 3,411 signal pins, 3,190 on the south edge (lanes 0 to 3 receive
       then transmit, each forwarded clock at its group's centre, then
       the framer buses from x = 544.6 um) and 221 on the north edge
   * - Liberty, each corner
     - 5.6 MB, 4,938 timing groups from the function model and 5,061 shift
       arcs added by the join; core_clk's clock
       tree path 357.4 to 712.7 ps at SS, 282.4 to 590.0 ps at TT and 242.4
       to 526.3 ps at FF
   * - Forwarded clocks
     - each of tx_fclk0 to tx_fclk3 keeps its one real transition on each
       clock edge, in both modes and every corner

The views rest on a top whose routing is unfinished (128,338 router
violations), so they show the form of the hand-off, not figures that
integration can use.

Sign-off of top-21
------------------

The sign-off (1.6d) judged top-21's final database, netlist and GDS in
groups run beside each other, each with its own output folder, since a
whole run of the top takes longer than a session leaves (scripts of commit
d5008d0, lane-13's views):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - size
     - open
     - 228,980 cells, buffers and ties aside, against 60,000 (259,070
       synthesized); 60,107 registers
   * - equiv
     - pass
     - 1,629 of 1,629 outputs, 60,109 of 60,109 registers' next states,
       60,107 clocks and resets, 9,852 of 9,852 macro inputs (scan_en and
       test_mode at 0)
   * - rtl
     - pass (its pending row removed)
     - 1,629 of 1,629 outputs, 60,441 of 60,441 registers' next states,
       60,061 clocks and resets, 9,852 of 9,852 macro inputs proved equal
       to the RTL, 26 minutes; the run failed only on the pending row that
       no longer covered a miss
   * - structure
     - pass
     - 7 of 7 items
   * - placement, grid, macros
     - pass
     - 4 of 4, 7 of 7 and 19 of 19 items (macros 54 minutes)
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - power
     - pass
     - 9 of 9 items, 39 minutes; activity from a run without cell delays,
       and the lanes and memories at what their Liberty and the limits'
       macro powers state

The first run of the timing group and of routing and ir stopped with the
session that started them. They were run again on the same database
(scripts of commit 73d48a3), the timing group (slack, parasitics, corners,
electrical) at two jobs in 86 minutes, and ir beside routing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - slack
     - open, 30 of 39 items pass
     - setup -127.6 ps at SS (491 of 132,358 endpoints, TNS -15.7 ns), the
       worst from a reset tree leaf to ``u_regs.errors_this_cycle[4]``; met
       at TT and FF (+40.3 and +50.1 ps, set by the transmit output ports;
       registers +100.2 and +143.0 ps); hold -35.3 ps at SS (374 endpoints,
       306 in the packer), -82.4 ps at TT (5,079) and -120.3 ps at FF
       (13,321); shift hold -48.4 ps at SS (826, ``hwdata[6]``), -82.4 ps at
       TT (5,836) and -120.3 ps at FF (14,130), shift output hold -3.0 ps at
       TT and -30.8 ps at FF (265 of 1,675, lane 3's transmit ports);
       function output windows, recovery, pulse widths and periods pass
       everywhere
   * - electrical
     - open, 0 of 13 items pass
     - slew over the limit on 5,447 pins at SS, 413 at TT and 280 at FF,
       the worst 6.78 ns at SS and 6.91 ns at FF on one filter net;
       capacitance on 6 or 7 pins (29.7 fF against 23.04); port_buffers:
       2,116 ports meet the lanes' pins by abutment with no buffer of the
       top between (each lane has its own port buffers behind its pins)
   * - parasitics
     - open (the pending row's reason starts with 'tool:')
     - 2,120 of 317,745 loaded nets without parasitics at SS, TT and FF,
       the lanes' ports joined by abutment, as on top-11
   * - corners
     - pass
     - 11 of 11 items; one set of RC rules serves every corner
   * - ir
     - open, 1 of 2 items pass
     - VDD 1.35% (9.4 mV), within the top's 2.0%; VSS 78.7% (551 mV) at
       the lane 0 clock feed, on the row above the lanes (review J27), and
       at most 9.85 mV (1.41%) off that row
   * - routing
     - not reported
     - stopped after 3 h 20 min, in its 13th group of tiles (each session
       up to 17 GB), to leave memory to top-22's detailed routing

At FF, hold misses lie in the transmit packer (7,484 endpoints, to -82.9
ps), the gather (3,632, to -75.1 ps) and the deskew of lanes 3 and 2 (521
endpoints to -120.3 ps and 392 to -93.8 ps, registers and the deskew
memories' inputs). The sign-off's clock arrivals point to the tree: on the
routed top the 60,009 register clock pins spread over 621.1 to 779.4 ps at
SS (mean 690.8 ps), where the balance stage had its 60,097 register and
memory clock pins at 612.9 to 696.1 ps, and the deskew registers of lanes
1 to 3 are the latest (means 717.0 to 729.0 ps, up to 779.4 ps) while the
lanes' own registers were matched to about 645 ps. The clock nets were
routed without their spacing rule (``clock_rules`` 0) through the same
congestion as the signals, which we take to be one cause. The lanes'
clock feeds differ as well: lane 0 is fed over 262 um of wire from its
tree net and lane 3 over 39 um. Top-20's tree stage put the four pins
within 14 ps of each other at SS. At FF, in top-21's globally routed
database, lane 3's pin comes 83.4 ps before lane 0's on the global routes
(246.5 against 329.9 ps) and 184.4 ps before it on placement's estimate
(269.6 against 454.0 ps); lanes 1 and 2 were not read.

The clock pins' spread grows from stage to stage. On top-21's globally
routed database at SS, with the same session's function SDC, the register
clock pins read 666.1 to 802.5 ps (1% to 99%: 679.8 to 774.7 ps) on
placement's estimate with the platform's clock wire resistance, and 657.6
to 793.7 ps (663.4 to 760.4 ps) on the global routes, against 612.9 to
696.1 ps (621.8 to 686.6 ps) for registers and memories at top-20's
balance stage, which estimates the clock wires as M5. The sign-off reads 621.1 to 779.4 ps (642.4 to
744.7 ps) on the extracted routing. The tree is balanced on an estimate
that the routes do not keep, so its spread grows from 64.8 to 102.3 ps
in the middle 98% and from 83.2 to 158.3 ps in all.

Own checks on top-21
--------------------

Flat timing and the lane table ran on the sign-off's netlists and SPEF of
top-21 and lane-13 (scripts of commit 73d48a3):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func SS
     - setup -127.6 ps (495 endpoints), hold -49.3 ps (421), the worst
       from lane 3's receive entry registers into its deskew write registers
   * - flat timing, func FF
     - setup +55.5 ps, hold -127.8 ps (13,369 endpoints)
   * - flat timing, shift SS and FF
     - hold -63.6 ps (786) and -92.6 ps (1,575), the worst from
       ``rx_data0[8]`` to lane 0's capture register (the sign-off, which
       stops at the lane's pin, reads -30.4 ps there at SS)
   * - lane table
     - pass: receive slack +82.8 ps or more, transmit transitions -95.7 to
       +116.0 ps of the falling tx_fclk, at SS and FF on every lane

Clocks, sdc, constrained and exceptions (the timing audit), drc, lvs,
gatesim and crossings were not run on top-21: the audit and the decks take
longer than a session leaves.
