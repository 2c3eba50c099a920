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
   * - routing, macros, power, ir, clocks, sdc, constrained, exceptions
     - not reported
     - still queued behind the shift-mode timing audit when the runs were
       stopped at the end of the session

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
