Own sign-off checks
===================

The signoff command leaves some of the targets unmeasured, and we cover them
with the scripts in ``scripts/signoff/``. Their make fragment,
``scripts/signoff/signoff.mk``, has a target for each and ``signoff-own``,
which runs them all after both levels have been signed off (their outputs
under ``build/signoff/``) and fails if any of them misses. Each prints one PASS or
FAIL line with its figures and writes its figures to ``build/own/``. A script
whose input is missing fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Tool
   * - SLVT share, per level and for the whole hierarchy
     - ``slvt_share.tcl``
     - OpenROAD (database only)
   * - Partition utilization and channel widths at the top
     - ``floorplan_targets.tcl``
     - OpenROAD (database only)
   * - No control output unknown after reset, RTL and final netlists
     - ``reset_x.sh``, ``reset_x_tb.sv``
     - Icarus Verilog, Yosys for four modules
   * - Every chain shifts a pattern end to end, final netlists
     - ``scan_shift.sh``, ``scan_shift.py``, ``scan_shift_tb.sv``,
       ``scan_shift_icg.v``
     - Yosys (cell models), Verilator
   * - Clock insertion and skew through the hierarchy, launch registers
     - ``clock_tree.tcl``, ``clock_tree.py``
     - OpenSTA in OpenROAD, SS and FF
   * - Static drop of both levels added per rail
     - ``ir_drop.py``
     - the command's reports
   * - Flat timing across the hierarchy, both modes, SS and FF
     - ``flat_timing.sh``, ``flat_timing.tcl``, ``flat_design.tcl``, ``flat_lanes.tcl``
     - OpenSTA
   * - Per-lane receive margin and transmit skew (``build/own/lane_table.rst``)
     - ``lane_table.tcl``, ``lane_table.py``
     - OpenSTA

No script measures the slew on the clock paths, since no SDC in
``constraints/`` sets ``set_max_transition -clock_path``. The command already
judges the slew at the registers' clock pins.

Definitions
-----------

- Cells are the logic cells of a level's database. Well taps, fillers and
  decaps are left out, and so are the partitions and macros, which count at
  their own level. The hierarchy adds the top's cells to four times the lane's.
- Partition utilization is taken as the floorplan sizes the partition: the
  synthesized cells of ``floorplan.odb``, each DFFHQN counted as its SDFH,
  over the core of the judged database. The floorplan note states no
  tolerance, so the script allows 1.5 points, as the CI floorplan check does.
  The judged database's own utilization is printed beside it.
- A channel is the gap between two facing partitions or macros with nothing
  hard between them. The path-queue strips and bands and the column heads,
  which the floorplan makes placement regions, are listed apart and not
  judged.
- Clock insertion is the latest rising arrival at a sink from the top's clock
  pin, with no derate, at SS and at FF. Sinks are the register clock pins and
  the memories' clock pins at the top, and each partition pin's arrival plus
  the earliest and latest sink behind it in the lane. Skew is the spread of
  all of them. The launch registers are those that start the paths to
  ``tx_data``.
- The flat runs read the routed netlists and SPEF files that the command
  writes (``layout/final.v`` and ``parasitics/CORNER.spef`` of each level),
  and repeat the lane SDC's inner constraints (clock mux arcs, FIFO crossings)
  for each copy, since the top's SDC leaves them to the lane.
- Icarus 13 cannot read four RTL modules as written, and none of its
  language flags changes that. ``gather``, ``deskew_buffer`` and
  ``path_queue`` index an outer dimension of a packed array with a loop
  variable, and ``deskew_control`` uses ``go_pointer`` before its
  declaration. Those four are simulated as Yosys elaborates them, once for
  each parameter set that their parents pass, behind a wrapper under the
  module's own name. The processes are kept (no ``proc``), so an ``if`` or
  ``case`` on an unknown value still takes its ``else`` or default branch as
  in the RTL. The rest of the RTL is simulated as written.

Results on the present databases
--------------------------------

The lane was placed and had a first clock tree, the top was placed on the
lane's placed abstract, and neither level had been routed or signed off.

.. list-table::
   :header-rows: 1

   * - Script
     - Run on
     - Result
   * - slvt_share
     - ``place.odb`` of both levels
     - PASS: lane 5.7% of 17,009, top 12.6% of 257,586, hierarchy 11.2% of 325,622
   * - floorplan_targets
     - ``place.odb`` of both levels
     - PASS: utilization 55.8% as sized (56.8% placed), 33 channels, widest 9.95 um
   * - reset_x rtl
     - the RTL, four modules through Yosys
     - PASS: 1,950 samples of 92 outputs from 50 ns to 2,000 ns, none unknown
   * - reset_x synth
     - both ``synth.v``
     - PASS: 1,950 samples of 92 outputs from 50 ns to 2,000 ns, none unknown
       (top-6 netlist, commit 5f13748)
   * - clock_tree
     - ``place.odb`` of both levels, ideal clocks
     - FAIL as a dry run (no tree measured), every figure 0
   * - clock_tree, lane level
     - lane ``clock_tree.odb``
     - core_clk 270 ps insertion and 24 ps skew at SS (147 and 11 at FF),
       rx_fclk 236 and 15, tx_clk 231 and 11, launch registers within 6 ps
   * - ir_drop
     - no sign-off report
     - FAIL: cannot run
   * - flat_timing
     - no routed netlist
     - FAIL: cannot run
   * - lane_table
     - top ``place.odb`` with the lane views (estimate)
     - FAIL: receive setup -228 ps at SS, transmit outside the window

An earlier synthesized netlist failed because the AHB slave's state register
was not forced by its reset in gates. Its reset value depended on the state
itself (ERROR1 moved to ERROR2 during reset), so one bit of the one-hot state
stayed unknown through reset, and the first transfer spread it to
``hreadyout``. The RTL passed, because an ``if`` on an unknown condition takes
its ``else`` branch. The reset branch now decides from signals that are known
in reset (review F1), and the top-6 netlist passes.

Before the four modules went through Yosys, the RTL run stopped in Icarus
(``rtl/rx_path.sv:124: error: parameter `CREDITS' not found``, since the
elaborated ``gather`` had lost its parameters, and behind it
``Array index expressions must be constant here`` in ``deskew_buffer``,
``path_queue`` and ``gather``, ``Unable to bind wire/reg/memory `go_pointer'``
in ``deskew_control``). It now passes. An unknown written into the map
output's ``head_valid`` after reset reaches ``map_valid`` within one cycle
and fails the run (table below). Icarus reads three of the modules as written
after these edits, which we have not made because the netlist is being built
from the present RTL:

- ``deskew_buffer.sv`` line 186, ``pick`` as ``logic [3:0] pick [2]``
  (read at line 222)
- ``path_queue.sv`` line 313, ``read_bank`` as ``logic [7:0] read_bank [2]``
  (read at line 743)
- ``deskew_control.sv``, the declaration of ``go_pointer`` (line 243) moved
  ahead of the read pointers (line 152)

``gather`` has no such small edit. Its arrays are also assigned whole (line
217) and its decode struct has array members indexed in loops (line 422,
which stops Icarus with an internal assertion), so it stays with Yosys.

The lane table estimate before routing does not hold: the lane's views carry
its own clock tree (``macro clock tree delay`` of -299 ps at the receive
pins), while the top's clocks are still ideal. It is printed only to show the
script at work.

The top has 33 clock gates (ICGx1) whose enable is tied high, ahead of 387
registers. OpenSTA passes no edge through them, so their registers have no
clock arrival (and are unconstrained endpoints in the flat dry run). The clock
script cuts those ties in its own session, which changes no delay.

Each check seen to fail
-----------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Failing line
   * - slvt_share
     - limit lowered to 10% (``SLVT_LIMIT=10``)
     - ``FAIL slvt_share: over the limit: bursa_map, hierarchy; bursa_lane 5.7% of 17009, bursa_map 12.6% of 257586, hierarchy 11.2% of 325622 cells (4 partitions), limit 10.0%``
   * - floorplan_targets
     - copy of the top's database with lane 1's bank 1 payload macro moved 3.024 um east
     - ``FAIL floorplan_targets: channels over the limit: 1; partition utilization 55.8% (target 56.0% within 1.5), 33 channels at the top, widest 12.97 um (limit 10.0)``
   * - floorplan_targets
     - tolerance lowered to 0.1 points
     - ``FAIL floorplan_targets: utilization off its target; partition utilization 55.8% (target 56.0% within 0.1), ...``
   * - reset_x
     - copy of the testbench that writes an unknown into ``head_valid`` of the map output 300 ns after the resets end
     - ``FAIL reset_x/rtl: 1649 unknown samples of map_valid, first at 351.0 ns: map_valid is x``
   * - clock_tree
     - both levels' ``place.odb`` timed as if their trees were built
     - ``FAIL clock_tree: core_clk at SS, rx_fclk0 at SS, ... launch registers at FF; worst insertion/skew core_clk 46139/39083 ps, launch spread 97 ps, rx_fclk0 2115/1722 ps, ..., tx_clk 1909/1231 ps``
   * - ir_drop
     - reports written by ``tests/cases/ir_reports.py``, the top's VDD drop raised to 2.47%
     - ``FAIL ir_drop: over 3% on VDD: VDD 0.61 + 2.47 = 3.08%, VSS 0.58 + 1.77 = 2.35%``
   * - flat_timing
     - no routed netlists
     - ``FAIL flat_timing: cannot run, no build/signoff/bursa_lane/layout/final.v``
   * - flat_timing
     - dry run on the placed netlists without parasitics (``NO_SPEF=1``)
     - ``FAIL flat_timing: func SS: setup -117.6 ps (691 failing, TNS -21098.0), hold 17.2 ps (0 failing, TNS 0.0), dry run without parasitics; func FF: ... hold -17.8 ps (3939 failing, ...)``
   * - lane_table
     - no routed netlists
     - ``FAIL lane_table: cannot run, no build/signoff/bursa_lane/layout/final.v``

The same reports with the top's VDD drop at 1.84% pass
(``PASS ir_drop: VDD 0.61 + 1.84 = 2.45%, VSS 0.58 + 1.77 = 2.35% (limit 3%)``).

Not run yet
-----------

Flat timing, the flat lane table, the four-state run on the final netlists and
the sum of the drops need the command's full runs of both levels, and fail
until those exist. The clock check runs on the tree databases
(``clock_tree.odb``) of both levels, and the top has none yet.

Scan shift
----------

``scan_shift.sh`` flushes every chain of both final netlists in shift mode,
the lane alone and the top with the four lanes in it. It traces each chain
from its ``scan_out`` bit back to a ``scan_in`` bit through buffers,
inverters, lockup latches and the scan flops' SI pins, and through a
partition from its ``scan_out`` pin to its ``scan_in`` pin. The trace gives
the length (the scan flops passed) and the polarity, since each SDFH and
each inverter inverts. The testbench holds ``test_mode`` and ``scan_en`` at
1, clocks ``core_clk`` alone and holds every other input inactive. Each
chain gets 0011 repeated for the longest chain's length plus eight cycles,
then a single 1, both at a phase of its own so that two crossed chains
differ. Every ``scan_out`` bit must repeat its input exactly its length
later, with the traced polarity, on every cycle from then on.

- The cell models come from the kit's typical Liberty through Yosys
  ``read_liberty``. Yosys leaves out the clock gates (a statetable), so
  their model is written from ``scan_shift_icg.v``, and the taps, fillers and
  decaps get empty modules.
- Verilator settles every derived clock before the flops update, so the
  zero-delay cells shift exactly one stage an edge across the clock muxes,
  the clock gates and the lockup latches. Timing is left to the command's
  shift mode.
- Verilator builds only the fan-in of the scan outputs, without the scan
  flops' D inputs. ``scan_en`` selects SI, so the functional logic cannot
  reach a chain, and a flop whose SE is not held high captures an open input
  and fails. Verilator took five minutes over the whole top before it was
  stitched, and takes three and a half over the stitched top's cone.
- A chain that cannot be traced, a chain count other than the settings'
  (8 in a lane, 16 at the top plus 8 for each of the four lanes), a scan flop
  on no chain, or a missing netlist or simulation result fails the check.
- Registers without a scan flop are counted and printed, not judged. They
  are the reset synchronizers' DFFASRHQN: 8 in a lane, and 18 at the top
  (the core reset's two stages and fourteen leaves, the AHB reset's two).

The tables go to ``build/own/scan_shift/LEVEL.txt``:

.. code-block:: text

   chain        scan_in     through flops lockups polarity  result note
   scan_out[0]  scan_in[0]  -       3740  0       true      PASS
   scan_out[1]  scan_in[1]  -       3739  0       inverting PASS
   ...
   scan_out[15] scan_in[15] -       3739  2       inverting PASS
   scan_out[16] scan_in[16] u_lane0 822   2       true      PASS
   ...
   scan_out[47] scan_in[47] u_lane3 821   2       inverting PASS

No routed top and no signoff run of both levels existed yet, so the check ran
on the lane's routed netlist and on the top's scanned placement (written
from ``scan.odb`` with ``write_verilog``, the lane as a block).

.. list-table::
   :header-rows: 1

   * - Level
     - Run on
     - Result
   * - bursa_lane
     - routed ``final.v`` of the flow
     - PASS: 8 chains of 821 or 822 flops, 6,574 flops of 6,574, 10 lockup latches
   * - bursa_lane
     - ``layout/final.v`` of an earlier signoff run of the lane
     - PASS, the same figures
   * - bursa_map
     - top ``scan.odb`` netlist with the routed lane
     - PASS: 48 chains, 16 of 3,739 or 3,740 flops, 86,125 flops of 86,125,
       4 minutes for both levels

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing line
   * - lane copy with one link cut (a flop's SI on the tie-high net)
     - ``FAIL scan_shift: bursa_lane: 822 scan flops on no chain, first \lane_status_tx_reset$_DFF_P_; 1 chains failed, first scan_out[2]; ...``
       (table: ``chain passes through _24855_ (TIEHIx1_ASAP7_75t_L) at _14666_``)
   * - lane copy with one flop's SE tied low
     - ``FAIL scan_shift: bursa_lane: 1 chains failed, first scan_out[5]; ...``
       (table: ``416 wrong bits, first at cycle 823``)
   * - top copy with one flop's SE tied low
     - ``FAIL scan_shift: bursa_map: 1 chains failed, first scan_out[9]; ...``
       (table: ``1875 wrong bits, first at cycle 3741``)
   * - no netlists
     - ``FAIL scan_shift: bursa_lane: no .../build/signoff/bursa_lane/layout/final.v, bursa_map: no ...``

The trace follows the netlist, so a chain that is stitched in another order
than the scan report lists still passes, as long as it shifts. Only the
lane's flow netlist and the top's placement were simulated. The routed top
and the command's final netlists of both levels are still to come, and the
script reads them unchanged.
