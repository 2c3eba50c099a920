Transmit sweep with short packets
=================================

The sweep runs the bench's test ``sweep`` (``tests/sweep/run.sh``): one to
eight paths on random calendars (calendar seeds 1 to 50 for the shortest
packets), OH_INTERVAL 48 to 90, each path's packets handed at its slot
rate for 20 us, and tabulates lane underruns (ALARMS bits 20:17), packet
underruns, queue overflows and the client blocks carried per cycle. A run
fails on any of these alarms or a bench error, and the sweep fails on any
failed run or a run without a result line.

Before the repair of K2A, packets of 2 to 6 blocks ran the lanes dry in
most runs, since the word waited whenever a path's blocks read ended inside
a packet while its queue held more (review K2A). The RTL of commit 6f97b04
carried the wait of review K18, since removed. The RTL of commit 73b470e is
that of c7ca47a. Commit caefb55 carries the RTL of f131fa6, in which the
transmit queue frees a place as its read is issued (review K19) and a
flush drops every block of a packet whose start has not gone out (review
K13, with the start mark repair of K20). The runs at c7ca47a were made
with a copy of the same test outside the repository, before the sweep was
added to the bench. The others are runs of ``tests/sweep/run.sh``, with
``RTL_DIR`` pointing at the older RTL where it differs from the checkout.

.. list-table::
   :header-rows: 1

   * - Packet blocks, idles
     - Runs
     - Failed at d4e0523
     - at c7ca47a
     - at 6f97b04
     - at 73b470e
     - at caefb55
     - Client blocks per cycle at 73b470e and caefb55
   * - 2 to 6, 0 to 3
     - 400
     - 276
     - 0
     - 0
     - 0
     - 0
     - 4.20 to 4.43
   * - 2 to 6, 1 to 4
     - 80
     - 50
     - 0
     - 0
     - 0
     - 0
     - 3.64 to 3.74
   * - 10 to 16, 1 to 4
     - 48
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5.00 to 5.09
   * - 40 to 400, 0 to 3
     - 32
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6.01 to 6.09

Every failure at d4e0523 was a lane underrun. The sweep's summary then ends
``SWEEP FAIL (326 runs failed or gave no result)``, which is the script seen
to fail on a bad input. The rates at 6f97b04, 73b470e and caefb55 agree to
the second decimal. The wait of K18 did not show in these rates. The review
that removed it counted its stalls with packets of 9 to 16 blocks, which
the sweep does not run.

At caefb55 every one of the 560 runs passes with no lane underrun, packet
underrun or queue overflow. The Verilator build took 19 minutes and the
runs 11 minutes at three jobs. These lines of its summary are the same as
at 73b470e::

  short            1    50     0     0     0     0  4.39 to 4.42
  short            8    50     0     0     0     0  4.20 to 4.42
  short_idles      8    10     0     0     0     0  3.64 to 3.72
  SWEEP PASS
