Top: second and third placement
===============================

After the first placement missed ``core_clk`` by 966 ps, the receive and
transmit paths were pipelined (review table, E3) and the top was placed
twice more on the same floorplan and flow. Both runs time at SS with 5%
derates, the specification's uncertainties, scan flops in place, ideal clocks
and parasitics estimated from placement. The lanes enter as the placed lane's
abstract (lane-4), so the ``rx_fclk`` and ``tx_fclk`` rows are the same
pre-tree artefacts as in ``top_first_placement.rst``.

top-3 ran on the RTL of the first pipelining pass (commit 1d87353 without its
per-macro write masks), top-4 on the RTL of commit 1d87353. Both were run
from copies of the working tree outside ``build/`` with the lane views of
lane-4. Figures come from ``reports/timing.func.txt`` and
``reports/timing.shift.txt`` of each run, and from a grouping of every failing
``core_clk`` endpoint by start and end register (top-4).

::

   top-3  core_clk   -945.1 -1564688.1 10086     (path queue write place to the macro masks)
   top-4  core_clk   -487.8 -1167069.3 7283      hold +19.2
          shift hold -356.1 -263604.0 1060       (before any hold repair)
          cells 260908, flops 46574 (scan 46560), SLVT 14.9%, cell area 43499.0 um2, utilization 34.4%

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Buffers from repair
   * - top-2
     - 202,181
     - 257,584
     - -966
     - -6.77
     - 18,981
     - 50,681
   * - top-3
     - 225,377
     - 252,819
     - -945
     - -1.56
     - 10,086
     - 25,249
   * - top-4
     - 232,174
     - 260,908
     - -488
     - -1.17
     - 7,283
     - 26,363

Diagnosis
---------

- In top-3 the worst paths ran from the path queue's registered write place
  through the mask compare to the mask pins of all eighteen register-file
  macros of a queue, strung along 360 um of the east region with a chain of
  seventeen slew buffers. The masks are now formed from the write being
  taken and registered in a copy at each macro, which removed the group in
  top-4.
- Pipelining halved the buffers that electrical repair inserts and the
  placement stage's run time (70 to 26 minutes), and cut TNS by a factor of
  six. The worst slack halved.
- In top-4 the failing endpoints group as follows (worst slack, endpoints):

  ============================================================  ========  =========
  From, to                                                       Worst     Endpoints
  ============================================================  ========  =========
  ``u_tx.u_packer.held`` to the packer's offer select copies      -488      64
  scatter buffer rows and picks to ``u_tx.u_packer.entry``        -419      4,180
  ``u_rx.u_gather.read_place`` to the drain register              -415      524
  ``u_rx.u_deskew.u_serializer.rx_cal`` to the gather and deskew  -408      about 150
  gather reset leaf to the gather's counts and selects            -323      39
  ``u_tx.u_queue.rd_data_blocks`` to the scatter buffer store     -196      1,892
  ============================================================  ========  =========

  The scatter's output select and the packer entry load still sit in one
  cycle across the east region, as do the gather's drain select and the
  deskew serializer's calendar select into the gather. Each needs either
  its logic split by one more register or its source and sink kept close by
  placement. The gather's reset leaf drives its whole region: a reset tree
  per region, or resets taken off more of the gather's registers, is the
  next change there.

Not checked
-----------

No clock tree, routing or extraction. The placed top is still not within 5%
of the period, so the placement goal of the trial netlist stays open, listed
as ``bursa_map:slack``. The picture ``bursa_map_place.png`` shows top-4:
macros purple, partitions grey, flops green, logic blue, buffers orange.
