Top-10 routed, and the lane's timing read from its SPEF
======================================================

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
