Lane-13: unmerged registers, and an ECO round that resumes after DRT-0206
=========================================================================

Lane-13 is the lane built with the synthesis of review J17, which keeps
every flip-flop unmerged. The lane's RTL is unchanged. ``make lane`` ran at
eight threads in a clean folder, first with the scripts of commit 7c79ddf,
whose ECO round stopped, and then with the fix of J18 (commit 7d8c780),
which reran the ECO round alone from the routed database.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane-12
     - Lane-13
   * - Cells synthesized
     - 16,618
     - 16,587
   * - Cells placed
     - 16,877, utilization 57.3%
     - 16,866, utilization 57.3%
   * - core_clk setup, placed (SS)
     - +241.7 ps
     - +246.3 ps
   * - Registers on chains
     - 6,582 of 6,582, 10 lockup latches
     - 6,586 on 8 chains (8 through scan muxes), 10 lockup latches
   * - Global route overflow
     - 0 (191,471 um)
     - 0 (190,751 um)
   * - Detailed route violations
     - 0, and 0 after the ECO
     - 0, and 0 after the ECO
   * - ECO buffers
     - 56 hold, 1 slew
     - 80 hold, 1 slew
   * - Cells routed
     - 20,081, utilization 64.2%
     - 20,171, utilization 64.4%
   * - core_clk setup / hold at SS
     - +94.6 / +27.4 ps
     - +59.8 / +21.9 ps
   * - Hold at FF
     - +9.8 ps
     - +9.7 ps
   * - tx_fclk setup at SS
     - +47.6 ps
     - +33.8 ps
   * - core_clk insertion at SS
     - 252.5 to 281.1 ps
     - 240.8 to 274.7 ps (33.9 ps of skew)
   * - SLVT share
     - 5.2%
     - 7.0%

The figures come from ``reports/timing.txt`` (placed) and
``reports/final_timing.txt`` (extracted SPEF) of each build.

The ECO round (J18)
-------------------

The ECO round was resumed three times, as J14 allows: twice on a pin
without an access point and once on test_mode's port. The third resumed
routing then ended in a connectivity error, which the round had no case
for::

   Error: rx_entry_data[180] 1 pin not visited #guides = 34
   Error: checkConnectivity break, net rx_entry_data[180]
   [ERROR DRT-0206] checkConnectivity error.

Make deleted the ECO database and the build stopped. The router names such a
net only on its standard output. The round now saves its database on
DRT-0206 and resumes, and the Makefile passes the nets named in the last
log to the next session, which takes off their wires first. The rerun went
through the same three resumes and then::

   eco: nets left apart (DRT-0206); resume in a new session
   eco: resumed, attempt 4
   eco: rx_entry_data[180] routed again

It routed with no violation, and the port check then passed::

   eco: every routed port net reaches its port

Sign-off
--------

The first whole run (four jobs) failed crossings and record::

   fail synchroniser/u_rx_fifo.write_gray: u_rx_fifo.write_pointer[4], u_rx_fifo.read_pointer[4], u_tx_fifo.read_pointer[11]: matches no crossing that an earlier entry has not taken

With the synthesis of J17 the top bit of each FIFO pointer keeps a binary
and a Gray register, so only the Gray registers cross, and the three names
that the crossing entry carried for the merged top bits match nothing. The
entry now names the Gray pointers alone. Record failed because
``runs/signoff.csv`` still held lane-10's figures. The second whole run,
with ``--record``, gives::

   SIGNOFF PASS bursa_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Record wrote the lane's row of ``runs/signoff.csv`` and was not compared in
that run. Lock is not applicable because the run was made in a second
checkout outside the project folder. Worst setup is +33.8 ps (transmit
group, SS) and worst hold +9.7 ps (FF). The drop is 0.28% on VDD and 0.24%
on VSS, the power 5.98 mW on the bench's workload, and the sign-off's DRC
deck ran on 36 of the 72 windows with no violation.
