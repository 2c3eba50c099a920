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

Not checked
-----------

No clock tree, routing or extraction. The placed top is not within 5% of the
period, so the placement goal of the trial netlist is still open.

The picture ``bursa_map_place.png`` shows this run: macros purple, partitions
grey, flops green, logic blue, buffers orange.
