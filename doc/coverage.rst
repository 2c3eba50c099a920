Bench coverage
==============

The ten runs of the top-level testbench are measured together for line and
branch coverage of the RTL with
``signoff run signoff/bursa_map.toml --only coverage -j 3``. The
requirement is 90 % of lines and of branches.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Total
     - Percent
   * - Lines
     - 2,858
     - 2,858
     - 100.0
   * - Branches
     - 967
     - 974
     - 99.3

The figures are those of the coverage check in the clean-clone CI run of
commit c71cfc8, whose bench carries the checks for the review's covers (C1,
C4, D3 to D10, D12, D18, D19 and E2). The lane's own bench figures are 318 of
318 lines and 112 of 113 branches; its one branch not reached is the clock
mux's test side.

Branches not reached
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Place
     - Branch
     - Reason
   * - ``ahb_slave.sv:120``
     - a transfer waits in START for an outstanding request
     - The request must have been cut by ``hresetn`` and still be
       outstanding when the next transfer arrives. At the nominal clocks the
       core answers within about seven ``hclk`` cycles and ``hresetn`` lasts
       at least ten, so only a slowed or stopped ``core_clk`` gets there.
   * - ``clock_mux.sv:9``
     - ``test_mode`` selects the test clock
     - Shift mode. Every functional run holds ``test_mode`` at 0. The scan
       shift simulation, which would reach it, is not written yet.
   * - ``demap_input.sv:427``
     - owed drop count held at 3
     - Needs more cycles with two demap drops than cycles without. Run
       ``ahb`` drops 16 words back to back, alternately refused by a full
       queue and sent to a path without a region, and stays below it.
   * - ``map_scheduler.sv:500``
     - more than 31 terminates outstanding on a path
     - Needs over 31 short packets held in one receive queue.
   * - ``register_file.sv:281`` and ``:286``
     - ``BLOCK_ERRORS`` and ``DEMAP_DROPS`` saturate
     - Needs 2^32 events between two reads. Out of reach of any run.
   * - ``word_info.sv:59``
     - ``OH_INTERVAL`` below 8
     - The register file already passes values below 8 as 8, so the input
       never holds one. Out of reach from the top.
