Top-11: sign-off runs
=====================

Top-11's routed database (one pass of detailed routing, 165,692 router
violations, ``top11_route.rst``) was judged by the sign-off in two runs
beside each other, since a whole run of the top takes longer than a
session leaves: the layout and timing checks (four jobs) and the logic and
project checks (three jobs). Both ran on the scripts of commit 1196111 with
lane-10's views, signoff 1.6d. Structure, crossings and grid had passed on
the same database before (commit c8e15c8). Drc and lvs were not run on
top-11; top-10's figures for them stand in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - size
     - open
     - 230,566 cells, buffers and ties aside, against 60,000 (260,705
       synthesized)
   * - equiv
     - pass
     - 6 of 6 items, scan_en and test_mode at 0
   * - rtl
     - open
     - demap_ready and the next states of 16,055 of 53,521 registers
       differ, 13,808 RTL registers without a partner, 1,312 of 9,852
       macro inputs differ (old synthesis, before review J13)
   * - gatesim
     - pass
     - 20 of 20 items on the synthesized and the final netlist, 72 minutes
   * - levels
     - pass
     - the lane's GDS and RTL are those of its passing run
   * - placement, grid, corners
     - pass
     - 
   * - slack
     - open
     - setup -373.7 ps at SS (1,527 of 132,039 endpoints), hold -121.1 ps
       at SS and -142.3 ps at FF (15,421 endpoints at FF); shift output
       hold at the transmit ports -379.7 ps at SS
   * - electrical
     - open
     - slew over the limit on 9,556 pins at SS, capacitance on 22
   * - parasitics
     - open (tool)
     - the 2,120 nets that the floorplan joins to the lanes' pins by
       abutment, as on top-10
   * - goals, record
     - error
     - goals asks for the bench's carried rate, which only a run with the
       bench measures; record finds no top row in ``runs/signoff.csv``,
       which only a whole run with ``--record`` writes
   * - routing, macros, power, ir
     - see below
     - run in a later session
   * - clocks, sdc, constrained, exceptions
     - not reported
     - still queued behind the shift-mode timing audit when the runs were
       stopped at the end of the session, and again in the later session

The worst setup path runs inside the gather, from a head register to a
buffer class register (``u_rx.u_gather.head_data[284]`` to
``u_rx.u_gather.buffer_class[0][15]``), on wires of the unfinished routing.
The worst hold paths run from the lanes' receive entry outputs to the
deskew write registers (``u_lane3/rx_entry_data[122]`` to
``u_rx.u_deskew.g_lane[3].u_buffer.write_payload[0][118]``), which the flow
repairs against the lane's model at the tree stage and which the routing
then changed. The shift output hold is the miss of the transmit ports'
budget that ``signoff/pending`` explains.

The parasitics row was retried with signoff 1.6d, as its 'tool:' reason
asks, and gives the same 2,120 nets.

Layout checks of a later session
--------------------------------

Routing, macros, power and ir ran on the same database in a later session
(signoff 1.6d, commit 4eec2e3's configuration). Power and ir read lane-12's
views, so that each lane counts with the 5.92 mW of its own run; macros and
routing read lane-10's, the views that the layout was made with. A first
macros run with lane-12's LEF failed on the lane's height (74.52 um against
75.06 um), which is that mismatch of views and not a fault of the layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - power
     - pass
     - 471.5 mW on the bench's workload (9 of 9 items, 38 minutes)
   * - ir
     - fail
     - 2.50% on VDD and 2.48% on VSS against the top's 2.0%, worst at the
       receive queue's register files at the east end (review J19)
   * - macros
     - pass
     - 19 of 19 items, with lane-10's views
   * - routing
     - fail
     - 0 of 328,589 signal nets open, 23,561 shorts, 126,605 rule markers
       (the most end-of-line keep-out on M2, 31,960), the unfinished
       routing of the corner turn; nothing above M7

::

   FAIL  ir           0 of 2 items passed, 3947 s
           fail drop/VDD: 2.5006 % (at most 2), 17.5 mV at u_rx.u_queue.g_bank[0].g_macro[8].u_regfile.u_macro (839.82, 83.04)
           fail drop/VSS: 2.4849 % (at most 2), 17.4 mV at u_rx.u_queue.g_bank[1].g_macro[8].u_regfile.u_macro (892.372, 83.04)
   FAIL  routing      4 of 45 items passed, 10167 s

The timing checks (clocks, sdc, constrained and exceptions) were started
again with six jobs. The sign-off ran one timing audit at a time, and the
first had run for about a quarter of an hour when the run was stopped to
free memory for the top's next build. The earlier session's shift audit at
SS had run for more than three hours without finishing, so there is still no
figure for those four checks on a top.
