Lane: third routed run
======================

Run lane-8 rebuilt the lane from the floorplan to GDS with three changes
to close the sign-off misses of lane-7: chains that start and end on the
scan clock's own tree, a repair of the ``scan_en`` tree in shift, and an
ECO round on the routed database. Synthesis and placement did not change,
and the placement stages ran again only because the settings file that
they read did.

Shift hold at the chain starts
------------------------------

In lane-7 the four misses were all ``scan_in`` to the first flop of a
chain, and those flops were receive FIFO and capture registers. In shift
their tree runs through the receive clock mux and reaches them about 60 ps
after the mean ``core_clk`` arrival that the ``scan_in`` input delay is
referenced to:

::

   FAIL  slack  hold/shift/SS: -0.018826 ns, scan_in[0] to
         u_rx_fifo.memory[4][259]$_DFFE_PP_/SI; 4 of 13172 endpoints miss

The repair before routing had met these paths with 10 ps to spare on
estimated wires, so a larger margin there would have had to cover about
30 ps on every shift endpoint. We fixed the cause instead. The scan stage
now takes, for each chain, the ungated ``core_clk`` flop nearest its
``scan_in`` pin as the first flop and the one nearest its ``scan_out`` pin
as the last (``scan_clock`` in the settings). A chain that runs on the
receive or transmit tree reaches these ends through lockup latches, so the
lane now has 10 latches instead of 2. The chains stay at 821 and 822 flops.

Hold is then repaired once more on the routed database, in a new ECO stage
(``flow/extract.tcl`` and ``flow/eco.tcl``). It reads parasitics extracted
from the routed wires at SS and FF, repairs design rules and hold with
``scan_en`` free (``eco_mode`` in the settings), lets only new cells move,
and routes the changed nets again. Before it, the worst shift hold was
already positive, and it brought 51 endpoints up to the 10 ps margin:

::

   worst slack min 7.72
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   eco: 53 cells added, 52 nets to reroute
   [INFO GRT-0009] rerouting 105 nets.
   [INFO DRT-0199]   Number of violations = 225.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 0.

The 10 ps margin also covers the 4 to 6 ps by which flat timing at the
top reads hold inside a block worse than the block alone.

Slew of scan_en
---------------

Function holds ``scan_en`` at 0, so neither repair ever saw the slew of
its leaf nets. The repair in shift, where ``scan_en`` is free, now runs
``repair_design`` with a 20% slew margin (``slew_margin``). Before routing
it found one net over (3 buffers, 1 resize), and the ECO round one more on
the extracted wires (1 buffer). The 8 um leaf tiles of the placement stage
are unchanged.

Crossings
---------

``signoff/bursa_lane.toml`` now lists every crossing with its reason: the
FIFO pointers and the overflow and underrun toggles as synchronizers, the
FIFO entries as qualified data, and the three resets in function. Shift is
not searched, and an entry for it alone failed as matching nothing, since
``test_mode`` holds every reset synchronizer released. With the new chain
ends, no chain drives ``scan_out`` from the receive or transmit clock.

Results
-------

``signoff run signoff/bursa_lane.toml -j 4`` on the new layout passed every
check except two kinds of bookkeeping: the four pending rows, which no
longer had anything failing under them, and the record of figures, which
still held lane-7's hold. We removed the rows and repeated the run with
``--record``, which wrote the new figures to ``runs/signoff.csv``:

::

   PASS  crossings    6 of 6 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 358 s
   PASS  slack        33 of 33 items passed, 358 s
   PASS  gatesim      20 of 20 items passed, 1016 s
   SIGNOFF PASS bursa_lane: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-7
     - lane-8
   * - Hold, shift at SS (ps)
     - -18.8 (4 endpoints)
     - +25.0
   * - Hold, shift at FF (ps)
     - -12.3
     - +9.8
   * - Hold, function at FF (ps)
     - +8.1
     - +9.8
   * - Setup, function at SS (ps)
     - +41.1
     - +44.4
   * - Worst ``scan_en`` slew at SS (ns)
     - 0.351 (101 pins over 0.32)
     - 0.270
   * - Crossings without an entry
     - 15,184
     - 0
   * - Gate-level runs
     - all failed at time 0
     - all pass, synthesized and final
   * - Cells, utilization
     - 20,207, 64.4%
     - 20,270, 64.5%
   * - Lockup latches
     - 2
     - 10
   * - Power, static drop
     - 5.97 mW, 0.27%
     - 5.99 mW, 0.28%

The worst hold at FF is now a scan hop inside the transmit frame
(``u_tx_frame.held[1][37]`` to ``u_tx_frame.held[1][15]``) in both modes,
and the runs table gives this sign-off figure.
``make floorplan-check-final`` passes with the eight chains.

Before routing, repair added 214 hold buffers in function, 312 in shift and
64 at global routing, as in lane-7, and global routing had no overflow.
Detailed routing ended clean after five passes (7,756, 1,095, 829, 41 and
0 violations).

Run times on four threads: floorplan to global routing 5 minutes, detailed
routing 55 minutes, the ECO round 30 minutes, final, GDS, timing and views
3 minutes, and each sign-off run about 20 minutes. The ECO's detailed
routing took 25 of its minutes because the router walks the whole die
twice even though only 105 nets changed.

Not checked
-----------

- The flow's own FF reports (``build/bursa_lane/reports/final.*.FF.txt``)
  still read hold at -11.6 ps on scan hops in both modes, where sign-off
  and the ECO session both read at least +9.8 ps. That session reads one
  corner and extracts in place, and the difference was not traced.
- No shift simulation through the chains was run.
