Transmit sweep with short packets
=================================

The sweep runs the bench's test ``sweep`` (``tests/sweep/run.sh``): one to
eight paths on random calendars (calendar seeds 1 to 50 for the shortest
packets), OH_INTERVAL 48 to 90, each path's packets handed at its slot
rate for 20 us, and tabulates lane underruns (ALARMS bits 20:17), packet
underruns, queue overflows and the client blocks carried per cycle.

Before the repair of K2A, packets of 2 to 6 blocks ran the lanes dry in
most runs of one to three paths, since the word waited whenever a path's
blocks read ended inside a packet while its queue held more (review K2A).
The runs at commits d4e0523 and c7ca47a were made with a copy of the same
test outside the repository, before the sweep was added to the bench; the
run at commit 6f97b04 (the bound of review K17) is that of
``tests/sweep/run.sh``.

.. list-table::
   :header-rows: 1

   * - Packet blocks, idles
     - Runs
     - d4e0523: lane underruns
     - c7ca47a: lane underruns
     - 6f97b04: runs failed
     - 6f97b04: client blocks per cycle
   * - 2 to 6, 0 to 3
     - 400
     - 276
     - 0
     - 0
     - 4.20 to 4.43
   * - 2 to 6, 1 to 4
     - 80
     - 50
     - 0
     - 0
     - 3.64 to 3.74
   * - 10 to 16, 1 to 4
     - 48
     - 0
     - 0
     - 0
     - 5.00 to 5.09
   * - 40 to 400, 0 to 3
     - 32
     - 0
     - 0
     - 0
     - 6.01 to 6.09

At d4e0523 every run of one to three paths ran the lanes dry, and the
share fell to 20% at eight paths. The rates at 6f97b04 equal those of
c7ca47a to the second decimal, so the wait for a short packet's read above
8 queued blocks (K17) cost no throughput in these runs.

From the sweep's summary at 6f97b04::

  short            1    50     0     0     0     0  4.39 to 4.42
  short            8    50     0     0     0     0  4.20 to 4.42
  short_idles      8    10     0     0     0     0  3.64 to 3.72
  SWEEP PASS
