Bursa-MAP models
================

We keep three models beside the RTL. A Python reference model gives the
block order, the calendars, the stream rules and the rates of the gather and
scatter corner turn. Two Murphi models, checked with Rumur, cover the
protocols where requests meet: the calendar switch carried in the overhead,
and the path pipeline from gather to map output and from the transmit queue
to the lanes. Each model was run against the plan as first written. The
faults it found, the rules that remove them (which the plan must take up),
and the bench test that each one needs are listed below.

``make -C model`` runs everything outside CI. The Murphi runs use two
threads and take about 20 minutes together, every run under five minutes.
Outputs and counterexample traces go to ``build/model``.

Reference model
---------------

The reference model (``model/bursa_model.py``) reads the block codes and
sizes from the RTL package, so the two cannot drift apart. It contains:

- position numbering (slot times four plus lane) and the deskew word order,
  in which block 4s+L of word c is slot 2c+s on lane L;
- calendar generators: lane-confined, round-robin, contiguous and random at
  8, 16 and 24 paths, one path on all 80 positions, and two paths of 40;
- the gather, with sixteen-block buffers, the fullest buffer draining up to
  eight blocks a cycle, and the stall decided on the counts at the start of
  the cycle, before that cycle's drain;
- the scatter refill loop, with sixteen-block buffers, full reads of eight
  chosen one cycle ahead, reads in flight counted, most urgent path first
  (the path whose supply runs out soonest), and a read latency that is a
  parameter;
- the map read rate, with reads of one path pipelined or serialised;
- the stream rules: START_LEVEL, idles only at packet boundaries, the
  underrun sequence (error block, TERM0, idles, drop until a start), the end
  of a packet at a start found inside it, and OAM
  insertion at packet boundaries;
- an end-to-end run through a one-slot resize, in which packets and OAM
  blocks go out through scatter and come back through gather, filter and
  map, and the receive side switches at the period that C announces.

``python3 model/test_model.py`` is its self-test (13 checks). The test of a
receive switch one period late must find misrouted blocks, so the resize
check is seen to fail on bad input.

Rates
~~~~~

The table gives cycles per round (ten words, 80 positions) with input always
available, the resulting rate in positions per cycle, and, for the receive
side at line rate, the deepest backlog of words waiting in the deskew
buffers. The transmit side is given for two rules of the take decision: the
word takes only blocks that have landed in the scatter buffer, or the word
is decided on blocks read (landed or in flight) and built when they have
landed. The read latency is 3 cycles, the path queue's ``RD_LATENCY``. Line
rate is 6.25 positions per cycle.

.. list-table::
   :header-rows: 1

   * - Calendar
     - Receive cycles per round
     - Receive stalls per round
     - Receive rate
     - Backlog (words)
     - Transmit, landed blocks
     - Transmit, blocks read
   * - lane-confined, 8 paths
     - 10.00
     - 0
     - 8.00
     - 1
     - 8.00
     - 8.00
   * - round-robin, 8 paths
     - 10.00
     - 0
     - 8.00
     - 1
     - 7.11
     - 8.00
   * - lane-confined, 16 paths
     - 10.00
     - 0
     - 8.00
     - 1
     - 7.98
     - 7.99
   * - round-robin, 16 paths
     - 10.00
     - 0
     - 8.00
     - 1
     - 7.98
     - 7.99
   * - random, 16 paths
     - 10.00
     - 0
     - 8.00
     - 1
     - 7.99
     - 7.99
   * - lane-confined, 24 paths
     - 10.00
     - 0
     - 8.00
     - 1
     - 7.97
     - 7.98
   * - round-robin, 24 paths
     - 10.00
     - 0
     - 8.00
     - 1
     - 7.97
     - 7.97
   * - random, 24 paths
     - 10.00
     - 0
     - 8.00
     - 1
     - 7.98
     - 7.99
   * - one path, 80 slots
     - 10.00
     - 0
     - 8.00
     - 1
     - **4.00**
     - 8.00
   * - two paths of 40, contiguous
     - 10.00
     - 0
     - 8.00
     - 1
     - **4.44**
     - 8.00
   * - two paths of 40, interleaved
     - 10.00
     - 0
     - 8.00
     - 1
     - **5.34**
     - 8.00

Contiguous and random calendars at 8 paths give the same figures as
lane-confined, and the full list is printed by
``python3 model/bursa_model.py rates``.

- The gather never stalls. Every calendar runs at 8.00 positions per cycle,
  28% above line rate, and at line rate no word waits more than one cycle,
  so the ten spare deskew entries are not touched. The design-review cases
  of 17.5 and 18.75 cycles per round are gone.
- The transmit side cannot work on landed blocks alone. A path's blocks spend
  at least the read latency plus one cycle in flight, so a sixteen-block
  buffer carries at most 16 / (latency + 1) blocks per cycle for one path.
  One path on all 80 positions then gets 4.00 blocks per cycle at a latency
  of 3 (5.33 at 2), and two contiguous paths of 40 get 4.44. Both fail line
  rate by far.
- Deciding the word on blocks read, and building it when the read latency has
  passed, removes the latency from the loop. Every calendar then runs at
  7.97 positions per cycle or better (27% margin), limited only by one read
  of eight per cycle. This is the rule of the plan's transmit design, whose
  word decision works on accounts of blocks read.

Transmit rate of one path on 80 positions against read latency and buffer
size, on landed blocks (``bursa_model.py scatter``):

.. list-table::
   :header-rows: 1

   * - Read latency
     - 16 blocks
     - 24 blocks
     - 32 blocks
   * - 1
     - 8.00
     - 8.00
     - 8.00
   * - 2
     - 5.33
     - 8.00
     - 8.00
   * - 3
     - 4.00
     - 6.00
     - 8.00
   * - 4
     - 3.20
     - 4.80
     - 6.40

Map reads at a read latency of 3, with the paths' ODUflex rates 1.005 times
their slot rates (``bursa_model.py map``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Needed
     - Reads of a path pipelined
     - One read of a path at a time
   * - one of 80 slots
     - 6.28
     - 6.28
     - **2.00**
   * - two of 40 slots
     - 6.28
     - 6.28
     - **4.00**
   * - sixteen of 5 slots
     - 6.28
     - 6.28
     - 6.28

A path whose next read waits for the give-back of the previous one is read
at most once every latency plus one cycles, so reads of one path must be
pipelined, and a give-back must then squash the younger reads of the path.

Test cases
~~~~~~~~~~

``make -C model cases`` writes the calendars above to ``tests/cases`` as
``calendar_NAME.hex``, 80 lines of one byte each in position order, in the
byte format of the calendar registers (bit 7 enable, bits 4:0 path). The
files ``calendar_random-16_resized.hex`` and
``calendar_two-path-40_resized.hex`` move one slot from the last path to
path 0, for the resize run.

Calendar switch model
---------------------

``model/calendar_switch.m`` has two ends, each with a transmit side, a
receive side and the software of both. Each direction is a channel of up to
two periods in flight, and each period carries C, CR and CA on four lanes,
the number of lanes whose overhead fails its check, and the version of the
calendar the period was built with. Software writes the spare transmit
calendar with a new version and sets TX_SWITCH; the far end's software writes
the same version into its spare receive calendar and sets RX_ACCEPT. The
model checks that:

- every period is received with a calendar of the version it was built with
  (no misrouted period);
- no unexpected-switch alarm is raised in a legal exchange;
- CA = 1 never arrives at a transmit side that has no request outstanding
  and has seen CA fall since its last switch;
- every request completes (a Rumur liveness property: from every state a
  state without TX_SWITCH is reachable).

Both ends may request at once and repeat without end. Versions are counted
modulo 3, which is enough with at most one switch outstanding per direction.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - as specified, one bad lane a period
     - 1,678,897
     - 22 s
     - no error, liveness holds
   * - up to three bad lanes a period
     - 18,024,129
     - 294 s
     - no error (run by hand)
   * - three periods in flight each way
     - 13,210,993
     - 277 s
     - no error (run by hand)
   * - CR raised again before CA has fallen
     - 6,172
     - 0 s
     - unexpected-switch alarm, 20 steps
   * - RX_ACCEPT left to software
     - 33,812
     - 0 s
     - misrouted period, 23 steps
   * - all four overheads failing in the switch period
     - 50,675
     - 0 s
     - misrouted period, 12 steps

What the model decided:

- After a switch the transmit side holds CR at 0 until it has received CA = 0
  (by majority). The far end keeps sending CA = 1 until it sees our CR = 0,
  and without the hold a second request, made as soon as TX_SWITCH clears,
  completes on a CA that answered the first one.
- RX_ACCEPT clears itself when the received C changes. Left to software, it
  is still set when the next CR = 1 arrives, and CA goes out for a calendar
  that was never written.
- Software writes the spare receive calendar only once STATUS shows its
  receive calendar equal to the far end's transmit calendar, that is, once
  the previous switch has arrived. The model takes this as a precondition.
- One lane's overhead failing in the switch period does no harm, since the
  valid lanes always agree and any one of them is a majority. With all four
  failing the old calendar stays and that period is misrouted, which the plan
  accepts.

It leaves out the period timing itself (a period is one message), the
overhead check byte (a failed check is given, not computed), an undetected
corrupt overhead, lane resets and loss of alignment, and software that
withdraws RX_ACCEPT before the switch.

Path pipeline model
-------------------

``model/path_pipeline.m`` steps the pipeline one clock at a time, every
stage computed from the registers as they stand at the start of the cycle.
It runs at two paths, words of two blocks, gather and scatter buffers of four
blocks (two words), a calendar of two words, and a read latency of two
cycles. The second path carries anonymous data blocks only. It still takes
part in every choice between paths (the fullest drain, the queue writer and
its pointer bypass, the round-robin scheduler and the refill choice), but its
own stream is not checked. The model follows the plan's rules, and each rule
that guards against a hazard is a constant that ``make`` turns off once to
show the fault it prevents. It is checked in three parts, because their
product is far past five minutes:

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - Sizes
   * - receive front end
     - deskew words (nondeterministic valid), gather append, stall and
       fullest drain (stopping after an OAM block), filter with idle and OAM
       removal and drop until start, queue writer with its pointer table
       read a cycle early, the bypass and the overflow drop (including the
       path's next write), queue places, flush; a due path frees its oldest
       places
     - region of 6 places; four calendars with flush and no OAM (sequence
       numbers modulo 2 for calendars 0 and 1, one run each, and order by
       block kind only for calendars 2 and 3 in one run), and calendar 0
       with OAM and no flush, order by block kind only
   * - receive queue and map
     - queue writer and bypass, queue places, held count updated the cycle
       after, owed words (at most 2), round-robin issue, read pipeline,
       START_LEVEL and the rule that a packet starting in a word fills it or
       ends in it, give-back with squash of the younger read, a start inside
       a packet, underrun sequence
     - region of 6 places, START_LEVEL 3, sequence numbers modulo 2;
       writes come in as the front end makes them, including a start that
       follows lost input directly
   * - transmit
     - demap input with idle deletion, overflow and end marker, queue
       writer and bypass, queue places with the release count, refill
       decided one cycle ahead and issued the next, read pipeline, scatter
       buffers, the transmit word with its underrun sequence, lanes that may
       refuse a word
     - four calendars, region of 4 places, START_LEVEL 2, order checked by
       block kind only

Every run checks ownership (a place is written only when free and read only
when written, a give-back returns only places that no one has touched since)
and the scatter buffers against overflow. At the output of each path it
checks that no idle, OAM, error or data block stands outside its place in a
packet, that no start comes inside a packet (two packets joined), that every
error block is followed by TERM0, and that kept blocks come in order with
none lost or repeated until the first loss of input (an overflow, a flush or
an underrun). In the front-end runs the queued stream is checked instead, and
there a start inside a packet is allowed only after lost input, since the map
ends that packet. OAM blocks are checked for order at the receive filter.
Deadlock is checked by Rumur's stuttering rule. The liveness property (every
queued block is eventually sent) is in the model, but at these sizes Rumur's
liveness pass runs far past five minutes, so ``make`` leaves it off.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - receive front end, flush, calendar 0
     - 1,544,076
     - 215 s
     - no error
   * - receive front end, flush, calendar 1
     - 401,536
     - 53 s
     - no error
   * - receive front end, flush, calendars 2 and 3
     - 1,217,877
     - 208 s
     - no error
   * - receive front end, OAM, calendar 0
     - 1,808,240
     - 163 s
     - no error
   * - receive queue and map
     - 1,689,828
     - 240 s
     - no error
   * - transmit
     - 2,173,390
     - 164 s
     - no error

Counterexamples, each from a run with one rule taken away and each ending on
its own assertion within ten seconds. The search is threaded, so the trace
found can differ from run to run; ``build/model/NAME.log`` keeps the last
one.

.. list-table::
   :header-rows: 1

   * - Rule taken away
     - Found
   * - give-back squashes the younger reads
     - a start held below START_LEVEL is given back while the path's next
       read is in flight, and the give-back returns that read's places
       (5 cycles)
   * - places free only when the read is retired
     - the writer fills a place in the same cycle as its read
   * - the map ends a packet at a start inside it
     - after lost input the queue holds a packet without its end followed by
       the next start, and both go to the framer as one (6 cycles)
   * - a start about to be replaced by the error block goes as an idle
     - a packet cut after its start block, with the next start in the last
       slot of the word: the error block replaces the start, and the framer
       gets an error block and TERM0 outside any packet (6 cycles)
   * - the writer also drops the path's next write after an overflow
     - the write after the dropped one was filtered before the overflow was
       known, and its data blocks continue a packet whose start was dropped
       (9 cycles)
   * - a flush empties the gather buffers and the group handed on
     - a start gathered before the flush passes drop until start, and the
       data after the flush continue its packet (5 cycles)
   * - the pointer bypass
     - two writes of one path in consecutive cycles: the second overwrites
       the first (5 cycles)
   * - a refill credited with the word being built is cancelled if the word
       is not built (the model gives no credit)
     - the lanes refuse the word, the refill lands anyway, and the scatter
       buffer overflows
   * - the decided refill counts as in flight
     - two refills of one path in consecutive cycles overflow the scatter
       buffer

What the model decided:

- A give-back returns the places after the cut and squashes every younger
  read of the path still in the read pipeline, and each squashed read hands
  its owed word back. Reads of one path are pipelined.
- A place read from the queue is free for the writer only once the read is
  retired (given back or not), never at issue.
- A write of a path whose previous write did not fit is dropped as well,
  because the filter formed it before the overflow was known.
- A flush empties the gather buffers, and the group handed on in the cycle
  of the flush is dropped whole.
- A start found inside a packet ends that packet with the error block and
  TERM0 and is read again. When only the last slot of the word is free, the
  error block replaces the last block read, except when that block is the
  start of the broken packet: that start goes out as an idle and no error
  block or TERM0 follows, so the packet is dropped whole. The plan as first
  revised let the error block replace the start.
- A packet that starts in a word must fill the word or end in it, so that an
  underrun never falls in the word of its own start.
- The decided refill counts as in flight, and a refill that relies on the
  room of the word being built is cancelled if that word is not built.
- The transmit word is decided on blocks read, landed or not (see the rates
  above).

We first checked a different receive design, in which the filter decides
overflow against the free places less the write in flight and queues the
error block and TERM0 itself. It also removes the joins, but the plan took
the writer-side drop and the map-side end instead; the constants
``OVERFLOW_IN_FILTER`` and ``END_MARKER`` still select it.

It leaves out the map output's output queue and framer ready, the start
rule's count of the younger read, OAM on the transmit side, region changes,
calendar switches inside the pipeline, the data of the second path, the
refill credit itself (the model gives none), and liveness in the ``make``
runs. The sizes are far below the design's: eight-block words,
sixteen-block buffers, a 48-place minimum region and START_LEVEL 24 are
scaled to two, four, six (four on transmit) and three (two on transmit).

Bench tests
-----------

Each counterexample is a test in the top-level testbench, in the run given
in the last column (the plan, section Verification). Two stimuli differ from
the model's, because the bench drives only the pins:

- The lanes' ``tx_entry_ready`` cannot be reached, so the bench stops
  ``tx_clk`` for two to four periods at a time. The lane FIFOs then fill and
  the lanes refuse entries, and the framer makes up for each stop before its
  next packet start so that it stays within its burst allowance.
- With all four overheads failing in the switch period, the moved position
  carries an idle in that period. Its blocks would go to the path of the old
  calendar, which the plan accepts, and the bench checks the alarm and the
  switch one period late instead.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
     - Run
   * - Back-to-back switches
     - As far end, keep sending CA = 1 for four periods after our switch.
       Write the next TX_SWITCH as soon as STATUS shows the first one done.
     - CR stays 0 until CA = 0 has been sent; the second switch waits for a
       CA = 1 sent after that; no unexpected-switch alarm at the far end.
     - ``resize``
   * - RX_ACCEPT after a switch
     - Set RX_ACCEPT once; as far end, switch, then raise CR again.
     - RX_ACCEPT reads 0 after the received C changed; CA stays 0 for the
       second request.
     - ``resize`` (every switch after the first)
   * - Errored overhead in the switch period
     - In a one-slot resize, fail the overhead check of each lane in turn in
       the switch period, then of all four.
     - No block misrouted or lost; with all four failing, the no-majority
       alarm and the calendar changed one period late.
     - ``resize``
   * - Start below START_LEVEL, path read back to back
     - One path at twice its slot rate, all its packets shorter than
       START_LEVEL, so that each start waits for its terminate.
     - Idles until the level or the terminate is reached, then the packet
       intact: no block repeated or skipped.
     - ``idle_start`` (path 1)
   * - Receive queue full
     - A region of six rows and half the map rate on a path of ten
       positions in two consecutive words, packets of 300 to 600 blocks.
     - The packet cut by the overflow ends with the error block and TERM0;
       no data of the cut packet after it; no start inside a packet at the
       framer; the alarm.
     - ``backpressure``
   * - Start right after a cut start
     - With the map rate at 0, queue 46 blocks and a start in place 46 of a
       six-row region, overflow the rest of its packet, then send short
       packets and restore the rate, so that the next start lands in place
       47 behind the cut one (place 7 of the word that has the cut start in
       place 6).
     - No error block or TERM0 outside a packet at the framer; the cut packet
       is either ended by the error block and TERM0 or not sent at all.
     - ``backpressure``
   * - Flush in a packet
     - Lose alignment (three missing overheads on lane 0) in the middle of
       packets on all paths, then realign.
     - Every path's open packet ends with the error block and TERM0; no
       joined packet; later packets intact.
     - ``lock``, and ``resets`` (nine receive lane resets in traffic)
   * - Same path written on consecutive cycles
     - One path on all 80 positions, and two paths of 40 (in halves and
       interleaved), at line rate.
     - No loss or reordering.
     - ``calendars``
   * - Transmit lanes refusing words
     - One path on all 80 positions, ``tx_clk`` stopped at random as above.
     - No scatter overflow or reordering; line rate and no transmit FIFO
       underrun when the lanes run again.
     - ``calendars`` (single-path phase)
   * - Transmit rate
     - One path on all 80 positions and two paths of 40 at line rate.
     - No transmit FIFO underrun.
     - ``calendars``
