Runs
====

Every run is timed at SS with 5% derates, the specification's uncertainties
and ideal clocks, on parasitics estimated from placement. WNS and TNS are
core_clk setup in function. Hold is the worst over all clocks and both modes.
Overflow and DRC are for routed runs only. Cells exclude taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Util.
     - SLVT
     - Record
   * - lane-1
     - bursa_lane
     - placed
     - +218
     - 0
     - +18
     - 
     - 
     - 22,007
     - 57.9%
     - 27.0%
     - `lane_first_placement.rst`_
   * - lane-2
     - bursa_lane
     - placed
     - +239
     - 0
     - +18
     - 
     - 
     - 15,892
     - 56.4%
     - 10.1%
     - `lane_first_placement.rst`_
   * - lane-3
     - bursa_lane
     - placed
     - +244
     - 0
     - +18
     - 
     - 
     - 15,905
     - 56.4%
     - 10.1%
     - `lane_first_placement.rst`_
   * - lane-4
     - bursa_lane
     - placed
     - +234
     - 0
     - +18
     - 
     - 
     - 17,007
     - 56.8%
     - 5.7%
     - `lane_first_placement.rst`_
   * - top-1
     - bursa_map
     - synthesized
     - 
     - 
     - 
     - 
     - 
     - 202,181
     - 
     - 10.8%
     - `top_first_synthesis.rst`_
   * - top-2
     - bursa_map
     - placed
     - -966
     - -6,772,383
     - -356
     - 
     - 
     - 257,584
     - 33.4%
     - 12.6%
     - `top_first_placement.rst`_

.. _lane_first_placement.rst: lane_first_placement.rst
.. _top_first_synthesis.rst: top_first_synthesis.rst
.. _top_first_placement.rst: top_first_placement.rst

The checks of the flow itself were each seen to fail on a bad input, as
`flow_checks.rst`_ records.

.. _flow_checks.rst: flow_checks.rst
