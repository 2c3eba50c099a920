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
     - 2,665
     - 2,665
     - 100.0
   * - Branches
     - 914
     - 922
     - 99.1

Before the checks for E6, E7 and D1 of the review table were added, the
runs reached 2,661 lines (99.85 %) and 912 branches (98.9 %). Two pieces of
stimulus were added for the rest:

- run ``lock`` places an overhead pattern at a calendar position while lane
  0 searches, so the candidate is not confirmed and the search starts again;
- run ``ahb`` moves the transmit region of a path under traffic, which
  flushes its queue and sets the drop state of the demap input.

The figures are those of the coverage check on the merged tree in which
the fix for E7 is present and all ten runs pass (commit after faa8e98, 77 s
at three jobs). Before the fix the coverage check could not run, because it
needs every run to pass.

Branches not reached
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Place
     - Branch
     - Reason
   * - ``ahb_slave.sv:119``
     - a transfer waits in START for an outstanding request
     - The request must have been cut by ``hresetn`` and still be
       outstanding when the next transfer arrives. At the nominal clocks the
       core answers within about seven ``hclk`` cycles and ``hresetn`` lasts
       at least ten, so only a slowed or stopped ``core_clk`` gets there.
   * - ``clock_mux.sv:9``
     - ``test_mode`` selects the test clock
     - Shift mode. Every functional run holds ``test_mode`` at 0. The scan
       shift simulation, which would reach it, is not written yet.
   * - ``demap_input.sv:383``
     - owed drop count held at 3
     - Needs more cycles with two demap drops than cycles without. Run
       ``ahb`` drops 16 words back to back, alternately refused by a full
       queue and sent to a path without a region, and stays below it.
   * - ``gather.sv:569``
     - flush in the cycle of an accepted word
     - A coincidence of alignment loss and gather timing that no run meets.
   * - ``map_scheduler.sv:499``
     - more than 31 terminates outstanding on a path
     - Needs over 31 short packets held in one receive queue.
   * - ``register_file.sv:272`` and ``:277``
     - ``BLOCK_ERRORS`` and ``DEMAP_DROPS`` saturate
     - Needs 2^32 events between two reads. Out of reach of any run.
   * - ``word_info.sv:59``
     - ``OH_INTERVAL`` below 8
     - The register file already passes values below 8 as 8, so the input
       never holds one. Out of reach from the top.
