Top-21 and top-22: the shift repair held to function setup
==========================================================

Top-21 and top-22 take top-20's placement, clock tree and function-mode
repair (``runs/top18_route.rst``) and run the shift-mode repair again with
a guard for function setup (review J26). Top-21 guards endpoints alone;
top-22 guards nets as well. Top-21's shift repair and global routing ran at
eight threads (scripts of commit 917c135), top-22's shift repair at four
(the guard of nets, committed with this record). Top-22 has not been
globally routed: its run was stopped to leave memory to top-21's detailed
routing.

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
runs with over 10,000 tracks of overflow). The next run repairs setup and
hold again on the global routes.

.. image:: top21_congestion.png
   :width: 600
