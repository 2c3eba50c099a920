Top-27 and top-28: the 120 um bus strip and the memory clock advance
=====================================================================

Top-27 and top-28 lay out the current RTL (the RTL of commit f5210c5) on a
die with a 120 um bus strip (review J36), so 1019.52 x 254.88 um, with the
queue rows from x = 590 um, and with the memory clock pins fed and balanced
85 ps at SS before the registers (review J37). Top-27 keeps lane 3's entry
corner without rows (review J30), top-28 has rows there
(``entry_corner_width`` 0); nothing else differs. Both used the synthesis
of the current RTL (267,684 cells, as in CI) and lane-13's partition, which
``make lane`` rebuilt on a new machine at eight threads with lane-13's
figures (core_clk setup +59.8 ps and hold +21.9 ps at SS on the final
SPEF).

Both ran in build folders of their own, by the Makefile's commands in turn,
at six threads to placement and seven from the scan stage on:

- Floorplan to placement on the scripts of commit 6b07d5f, with the lane's
  views written from its placed database. Their LEF is the final one byte
  for byte. The AHB pins then stood at 520 um, interleaved with the test
  and clock pins at the die's centre (review J39), which commit 3aef19b
  moved to 530 um after these placements had started.
- The scan stage and everything after it on the scripts of commit 3aef19b,
  with the lane's final views (the Liberty files hold the same lines as
  ``make lane``'s, with one pin's rising and falling arcs in the other
  order).

Placement
---------

A five-round global route of each placement (``make route-probe-top``'s
script):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-25 (90 um strip, corner)
     - Top-27 (120 um, corner)
     - Top-28 (120 um, no corner)
   * - Overflow of the placement's global route
     - 171 tracks (M2 32, M4 70, M6 56)
     - 362 tracks (M2 32, M4 122, M6 195)
     - 172 tracks (M2 5, M4 19, M6 124)
   * - The report's markers
     - not counted
     - 185
     - 45
   * - Usage summed over the layers
     - not read
     - 34.1%
     - 30.6%
   * - Scatter cells (names under ``u_tx.u_scatter``) east of x = 600 um
     - 2,827 um2 (review J32)
     - 2,389 um2
     - 2,113 um2
   * - core_clk setup at placement (ideal clocks, lane's placed views)
     - not read
     - -229.5 ps (TNS -264.2 ns)
     - -229.5 ps (TNS -263.4 ns)

Top-27's markers lie at x = 400 to 720 um in the top half of the die, over
the gather's and scatter's dense blocks north of the transmit row, and at x
= 700 to 730 um between the rows. Top-28's lie mostly at x = 480 to 500 um
near the die's north edge, with a few along the lanes' north edge.

.. image:: top27_probe.png
   :width: 600

Top-27's placement (usage of the probe's global routes, ``flow/picture.py``).
The strip above the lanes' columns holds few cells, and the rows east of
x = 850 um stay almost empty.

.. image:: top27_probe_overflow.png
   :width: 600

Top-27's probe markers, red horizontal and blue vertical
(``flow/congestion_picture.py``).

On the wider die, then, the entry corner doubles the placement's overflow,
where on top-25's die the trial without it had stopped on an edge past the
router's limit (review J30).

Clock tree
----------

From the tree stage's logs (SS, placement's parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-26
     - Top-27
     - Top-28
   * - Mean register arrival before the balance stage
     - 596.6 ps
     - 659.3 ps
     - 742.5 ps
   * - Lanes' registers
     - 591.0 to 605.3 ps
     - 656.7 to 660.7 ps
     - 734.2 to 750.9 ps
   * - Memory clock pins, latest against its aim (mean less 85 ps)
     - no advance
     - 12.6 ps late
     - 20.8 ps late
   * - Sinks after the balance stage
     - 589.0 to 655.2 ps, mean 611.2 (top-25)
     - 574.6 to 740.7 ps, mean 679.5 (722 buffers)
     - 660.2 to 809.6 ps, mean 765.7 (1,022 buffers)

The wider die costs top-27 about 63 ps of insertion at the mean, against
the specification's 600 ps. Top-28's tree, on the same die and a placement
that differs only by the corner, came out 83 ps later still; the cause was
not found.

The memory pins end 85 ps before the registers' target by design, so they
are the earliest sinks (574.6 ps on top-27); the own clock tree check would
count that as skew (review J38).

Repair after the tree
---------------------

The same sessions as top-25 (setup at SS, hold at FF, setup and hold at
SS, hold at both, shift at both). From the first two (``repair.func.setup`` and ``repair.func.hold_ff``
logs):

.. list-table::
   :header-rows: 1

   * - Session
     - Top-25
     - Top-27
     - Top-28
   * - Setup and design rules, SS: found
     - -485.9 ps, 1,882 endpoints
     - -304.4 ps, 1,803 endpoints (TNS -126.9 ns)
     - -345.9 ps, 2,196 endpoints (TNS -121.8 ns)
   * - Setup and design rules, SS: worst after it
     - -149.9 ps (``u_rx.u_gather.drain_columns[180]``)
     - +20.1 ps (the margin, 1,685 buffers, 1,824 cells resized)
     - +20.0 ps (1,778 buffers, 1,285 cells resized)
   * - Hold, FF: found
     - -68.6 ps at 16,870 endpoints (TNS -156.2 ns)
     - -69.4 ps at 11,252 endpoints (TNS -105.3 ns), the worst
       ``u_tx.u_demap.in_data[521]``
     - -77.5 ps at 13,887 endpoints (TNS -167.7 ns), the worst
       ``u_tx.u_scatter.stage_entry[0][35]``
   * - Hold, FF: done
     - 13,695 hold buffers, hold -1.5 ps after it
     - 9,863 hold buffers, hold -6.2 ps after it (RSZ-0064)
     - 13,037 hold buffers, hold -12.4 ps after it (RSZ-0064)

Both met their setup margin after the tree, where top-25 stopped at
-149.9 ps in the gather. Top-27's FF hold session finds a third fewer
endpoints than top-25's and inserts 28% fewer buffers, and top-28's, on its
later tree, a sixth fewer endpoints and 5% fewer buffers.
How many of them are memory inputs was not counted, so the memory clock
advance is not judged apart from the die.

Decision
--------

Neither layout of the wider die reached global routing in this session, so
the 120 um strip was judged at placement: its placement overflows more
with the corner and as much without it, and its clock comes 63 ps later at
the mean (146 ps on top-28). The floorplan went back to the 90 um strip
(commit 5a4019c). The memory clock advance stays, on the FF hold count
above, though those counts are of the wider die and no count of memory
endpoints was made.

Not run on top-27 or top-28 in this session: global routing after the
tree, detailed routing, the post-route ECO, the final stages, GDS and
sign-off. The repair sessions after the FF hold session were still running
when this record was written.
