Top: first placement
====================

The top was placed on its designed floorplan (708.5 x 177.1 um, four lane
partitions as abstracts along the south edge, deskew columns above them, the
path queues in back-to-back pairs in the east region) from the synthesis of
the RTL as of the second review's fixes. Timing is at SS with 5% derates, the
specification's uncertainties, scan flops in place and parasitics estimated
from placement; clocks are ideal. The figures below come from
``build/bursa_map/reports/timing.txt`` of that run.

::

   clock      setup WNS TNS failing (ps)   hold WNS TNS failing (ps)
   core_clk   -966.3 -6772383.4 18981      20.5 0.0 0
   rx_fclk0   -228.3 -59887.5 264          1546.4 0.0 0
   tx_fclk0   1163.6 0.0 0                 -187.3 -47064.9 264
   cells 257584, flops 38587 (scan 38583), SLVT 12.6%, cell area 42326.8 um2

Diagnosis
---------

- core_clk misses by 966 ps on 18,981 endpoints. The worst paths run from the
  gather's path select (``u_gather.selected``) through the drain select and
  rotation into the filter's class registers, and from the scatter's staged
  entries through the per-position expand into the transmit packer. Both are
  the corner turn's wide one-hot selects over all paths, which synthesis
  built as one stage each. Both need another pipeline stage in the RTL, which
  is the next change.
- rx_fclk and tx_fclk at the top are the lane abstracts' pin arcs against
  ideal clocks; they are judged again once the lane has its tree and its
  views are written per corner.
- The top is 257,584 cells after repair and scan, against the limits' 40,000
  planned (60,000 at most synthesized). The corner turn (gather and scatter,
  about 42,000 and 40,000 cells at PATHS = 8) dominates, see
  ``top_first_synthesis.rst``.

Failing endpoints by start and end
----------------------------------

The core_clk endpoints that fail, grouped by the registers where their worst
path starts and ends (first run, same netlist):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_rx.u_gather.expect_cal``
     - ``u_rx.u_gather.buffer``
     - 5,176
     - -904
   * - ``u_tx.u_queue.stage_path``
     - ``u_tx.u_scatter.u_buffer``
     - 3,919
     - -254
   * - ``u_rx.u_gather.head``
     - ``u_rx.u_gather.buffer``
     - 3,272
     - -832
   * - ``u_rx.u_gather.selected``
     - ``u_rx.u_filter.group_*``
     - 411
     - -833
   * - ``u_tx.u_scatter.stage_*``
     - ``u_tx.u_packer.entry``, ``even_data``
     - 1,584
     - -945
   * - ``u_core_reset.release_n``
     - deskew and gather registers
     - 104
     - -643
   * - ``u_rx.u_filter.oam_path``
     - ``u_rx.u_queue.bank_wdata``
     - 544
     - -399

The worst path has 15 gates of logic (about 700 ps at SS) and spends the rest
in fanout buffers and seven repeaters of one long wire, since the corner turn's
selects fan out over the whole east region. The synchronous core reset leaves
one synchronizer for 38,000 flops across the die, which one cycle cannot
reach either. Repair inserted 50,681 buffers in 15,248 nets before timing
repair, and timing repair took WNS from -1,648 to -940 ps.

The lane abstracts carry the partition's clock tree paths as estimated on its
unbuffered clock nets (``rx_fclk`` min 299 ps, max 1,330 ps). Against the
top's ideal clocks the receive check loses exactly the 299 ps: the partition
alone meets the same capture with +65 ps. The shift hold figure (-356 ps on
1,060 endpoints) is before any hold repair, which waits for the tree.

Not checked
-----------

No clock tree, routing or extraction. The placed top is not within 5% of the
period, so the placement goal of the trial netlist is still open.

The picture ``bursa_map_place.png`` shows this run: macros purple, partitions
grey, flops green, logic blue, buffers orange.
