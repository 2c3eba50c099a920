Bursa-MAP plan
==============

Bursa-MAP maps up to 400 Gb/s of MTN paths from four 100G PCS lanes into
ODUflex streams for the framer, and demaps the framer's streams back onto the
lanes. It is one block of a metro transport chip, built in ASAP7 at a 1.0 GHz
core clock as a top level (``bursa_map``) and four hardened lane partitions
(``bursa_lane``, instances ``u_lane0`` to ``u_lane3``). Ports, registers and
block codes are in ``doc/interface.rst``.

Sizes and rates
---------------

- A lane delivers four 66-bit blocks per ``rx_fclk`` cycle (2.56 ns), which is
  1.5625 blocks per core cycle, and the four lanes 6.25.
- Each lane repeats one overhead block and ``OH_INTERVAL`` rounds of 20 calendar
  slots. At the default of 1023 rounds a period is 20,461 blocks. Because that
  is not a multiple of four, the overhead block moves one place in the
  four-block word every period.
- The 80 positions of a round are numbered slot times four plus lane, which is
  their order in time. A path's blocks fill its positions in that order, round
  after round.
- The datapath word is eight blocks, positions 8c to 8c+7 (slots 2c and 2c+1
  on lanes 0 to 3). A round is ten words (c = 0 to 9). The datapath moves one
  word per cycle, 8 blocks against the 6.25 needed, so it is busy 78% of the
  time.
- PATHS is a parameter from 8 to 24. Path numbers are five bits at every size.
  The default, set from the first synthesis counts, is given in the README.
- A path queue has 128 rows of eight places, and every enabled path owns a
  region of at least six rows sized by the rule in Path queues. With that
  rule any calendar of up to 16 paths fits, so at PATHS 8 and 16 every path
  can be enabled. Above 16 paths the regions of a full calendar need more
  than 128 rows. At most 21 paths can be enabled at once (six rows each,
  so at most four positions each), and in general the rows of the rule must
  add up to 128 or less.

Block stream rules
------------------

A path carries a stream of 66-bit blocks. A packet is a start block, data and
control blocks, and a terminate block. Between packets there are idles and
ordered sets.

- Idles are removed on receive and on demap, and inserted only outside a
  packet (after a terminate and before the next start).
- OAM blocks are taken out of the receive stream and inserted into the
  transmit stream only between packets. Their order is kept per path only:
  blocks of two paths can reach the OAM receive buffer in the other order
  than they arrived, because the gather hands paths on fullest first. The OAM
  blocks of one path must be at least eight blocks apart.
- START_LEVEL is 24 blocks. A start block is sent only when the path's blocks
  held from that start block on number at least START_LEVEL, or include a
  terminate block. Until then the path sends idles.
- When a path runs out of blocks inside a packet (an underrun, which the rates
  below exclude except after a loss of input), it sends an error block, then a
  terminate block with no data (type 0x87), then idles, and it drops its input
  until the next start block. The underrun alarm is raised.
- After reset, after a queue overflow and after the receive side loses
  alignment, a path drops its input until the next start block, so that a
  packet is never joined to part of another. A start block that the map finds
  inside a packet (whose end was lost) is preceded by an error block and a
  terminate block with no data, which end the broken packet.

The specified rates: a path's ODUflex rate (RATE_A or RATE_B) lies from 1.000
to 1.010 times the rate of its slots, packets are at most 1,200 blocks, and
the framer takes every word offered. Under these rates no packet underruns
and no region of the size given in Path queues overflows:

- Inside a packet the map reads a path only when it holds eight places
  beyond the reads already chosen, so the words in flight are never owed by
  the reserve. What the reserve must cover is the map's excess over the
  client, at most 1 % of 1,200 blocks or 12 blocks a packet, and the gaps
  between the path's positions in a round.
- A packet starts with 24 places held from its start, so 12 remain after the
  excess, which still cover one word. Within a round the level can fall
  below eight while the path's positions are absent from the words, for less
  than 12.8 cycles at line rate. The path then keeps its credit (at most
  seven words) instead of reading short, and only a path that has owed two
  words for 15 cycles reads what it holds.
- The framer pays for every word it holds off. A path's credit is capped at
  seven words, which hold the words given back from the pipeline when the
  hold-off is seen as well as the words held off. The hold-off that is
  repaid in full is given in the interface, section Framer link. A longer
  one is lost from the map rate, and only the 1 % margin and the client's
  idles win it back. The region sizes below
  hold with ``map_ready`` high; a framer that holds off for long on a busy
  path overflows its queue.

Lane partition
--------------

Receive
~~~~~~~

- ``rx_fclk0`` to ``rx_fclk3`` are forwarded from one transmit clock at the
  far end, so they have one frequency and differ only in phase. The lanes
  are verified with equal periods.
- ``rx_data`` is captured by 264 registers at the pins on ``rx_fclk`` and
  written every cycle into an eight-entry asynchronous FIFO with Gray-coded
  pointers through two-register synchronizers. A write to a full FIFO is
  dropped and pulses ``lane_status_rx_overflow``. It cannot happen while the
  core side runs, since the core reads up to one entry per cycle.
- The blocks are classified on the ``rx_fclk`` side, between the capture
  registers and the FIFO, because that clock has time to spare and the
  ``core_clk`` read cycle has not. Blocks with a bad sync header are replaced
  by the error block there, and the FIFO entry carries 20 tag bits beside the
  264 data bits: per block errored, idle, OAM, overhead pattern and overhead
  check. The lane number in D2 is compared on the core side.
- On ``core_clk`` the read side takes one entry per cycle while the FIFO holds
  one.
- Search: while unlocked, every block of every entry is compared with the
  overhead pattern (sync 10, type 0x4B, O code 0x5). The first match in an
  entry starts a block count. If the block ``1 + 20 * OH_INTERVAL`` blocks
  later matches too, the lane is locked from that block on. A candidate that
  is not confirmed is dropped and search starts again from the next entry.
  A confirming block that fails its check still locks the lane, and its
  period is marked as below.
- An overhead block passes its check only when D2 bits 1:0 also equal
  ``lane_config_lane``.
- Locked: each expected overhead place is checked. A block there that matches
  the pattern but fails its check sets ``rx_entry_cal_ok`` to 0 for that period
  and pulses ``lane_status_oh_bad``; the period is still delimited. A block
  there that does not match the pattern pulses ``lane_status_oh_miss``, and
  the period is delimited in the same way with ``rx_entry_cal_ok`` at 0.
  Three misses in a row unlock the lane. A block that matches the pattern,
  with or without a good check, ends the run of misses.
- The realigner drops the overhead block and repacks the calendar blocks of a
  period into entries of four slots (4k to 4k+3 of one round, five entries a
  round). The first entry of each period carries ``rx_entry_start`` and the
  C, CR, CA and check result of the overhead before it. No entry leaves while
  the lane is unlocked, and the last entry of the period that ends with the
  third miss is not sent. The entry's idle, OAM and error bits are registered
  classifications of its four blocks.
- ``rx_entry_cal``, ``rx_entry_cr``, ``rx_entry_ca`` and ``rx_entry_cal_ok``
  keep their values for every entry of the period. C, CR and CA are taken from
  whatever block sits at the overhead place, so they mean something only
  where ``rx_entry_cal_ok`` is 1.
- ``lane_status_blk_err`` counts the errored blocks of each entry read from
  the FIFO, locked or not and at the overhead place too, so that
  ``BLOCK_ERRORS`` also counts the errors of a lane that cannot lock.
- The period count is precomputed: the flag that the next entry ends the
  period is registered one entry ahead, and ``OH_INTERVAL`` below 8 is taken
  as 8.

Transmit
~~~~~~~~

- The top offers entries of four slots on ``tx_entry_*``. An entry moves at a
  rising ``core_clk`` edge at which ``tx_entry_valid`` and ``tx_entry_ready``
  are both 1. An entry offered while ready is 0 is not taken, and valid need
  not be held until it is. ``tx_entry_ready`` comes from a register and the
  entry inputs go straight into input registers. Ready is 1 only while the
  FIFO has room for the entry in the input register, the entry that may move
  at the next edge and one more, so no credit is kept on either side.
- An entry marked ``tx_entry_start`` is the first of a period, and the
  overhead block (C, CR, CA from the entry, the lane number, the check byte)
  goes out just before it.
- Taken entries go into an eight-entry asynchronous FIFO to ``tx_clk``, one
  entry per place with its start bit, C, CR, CA, the lane number and
  ``OH_INTERVAL`` (280 bits). The overhead is inserted after the FIFO, so no
  entry ever needs two places.
- The ``tx_clk`` side starts once the FIFO holds four entries, the first of
  them a period start, and from then on sends one four-block word every
  cycle until the next reset. Error blocks are sent before the start.
- The ``tx_clk`` side counts the entry positions of the line itself, 5 x
  ``OH_INTERVAL`` a period (taken from each start entry sent, below 8 as 8),
  and puts the overhead before position 0. The overhead therefore appears
  every 1 + 20 x ``OH_INTERVAL`` blocks whatever the FIFO delivers, and the
  far end keeps lock through any fault on our side.
- Words are packed from the block stream (overhead, then the entries) with up
  to three blocks of the previous entry held back. Once every four periods
  the overhead fills a word with the three held blocks, and the entry
  position moves to the next cycle.

After a transmit FIFO underrun the lane keeps its line positions:

- A position whose entry is missing is sent as four error blocks, and the FIFO
  read pointer still moves past it. The late entry is written behind the read
  pointer and never read, so every later entry goes out at its own position.
- The read side may thus run ahead of the write side. The write side then
  counts the FIFO as empty and keeps ``tx_entry_ready`` at 1, so the top
  catches up at its full rate. At two blocks a cycle per lane the top gains
  0.11 entries a nanosecond, so a gap of D entries costs about 4.6 D positions
  of error blocks.
- If the missing entry is a period start, the overhead still goes out at its
  place, with the last C, CR and CA sent and a failed check. The far end
  keeps lock and leaves this lane out of its majority for that period.
- Each run of positions sent as error blocks pulses
  ``lane_status_tx_underrun`` once.

Entries that do not fit their positions are not sent:

- A start entry that reaches the FIFO head before position 0 waits there,
  with error blocks sent meanwhile, and any other entry found at position 0 is
  dropped. A period of the wrong length (after an ``OH_INTERVAL`` change, for
  example) is thus realigned at the next period start. Note that a waiting
  start can hold ``tx_entry_ready`` low for up to a period.
- The read side runs at most 1,024 entries (2.6 us) ahead. At that limit it
  stops moving past missing entries, so that the writer catches up at its
  own rate, and it sends no entry until a start entry meets position 0.
- After a transmit reset the lane drops offered entries until one carries
  ``tx_entry_start``. The dropped entries are still taken with
  ``tx_entry_ready``.

Launch:

- The launch registers sit at the pins on their own leaf of the ``tx_clk``
  tree. ``tx_fclk`` is ``tx_clk`` through an inverter and a delay cell that
  matches the launch registers' clock-to-output, placed at the centre of the
  pin group, and every ``tx_data`` pin has the same output buffer. In shift
  mode ``tx_fclk`` follows ``core_clk`` with the launch registers.

Resets and status
~~~~~~~~~~~~~~~~~

- Each FIFO side is reset when the reset of either of its domains is
  asserted. The two resets are combined before each side's synchronizer, so
  the lane has four: receive write side (``rx_rst_n`` or ``core_rst_n``, on
  ``rx_fclk``), receive read side with lock and realigner (the same pair, on
  ``core_clk``), transmit write side with the input registers and
  ``tx_entry_ready`` (``tx_rst_n`` or ``core_rst_n``, on ``core_clk``) and
  transmit read side with the launch registers (the same pair, on
  ``tx_clk``). The launch registers send zeros during either reset.
- The capture registers take no reset. They sample the pins in every cycle,
  during a reset too, and nothing is written into the FIFO until two cycles
  after the write side's reset ends.
- The FIFO sides take synchronous resets, so each side's clock must run
  during at least the minimum reset length. A side whose clock has stopped
  keeps its pointer through a reset, and when the clock returns the other
  side sees stale entries and a pointer that jumps by several bits. A lane
  whose ``rx_fclk`` has stopped must therefore get ``rx_rst_n`` again once
  ``rx_fclk`` runs, and the same holds for ``tx_clk`` and ``tx_rst_n``.
- ``lane_status_rx_reset`` and ``lane_status_tx_reset`` are 1 while the
  receive read side or the transmit write side is in reset. They are
  registered from those synchronizers' outputs, one ``core_clk`` cycle late.
- The receive overflow and transmit underrun reach ``core_clk`` as toggles
  through two-register synchronizers and leave as one-cycle pulses.

Top level
---------

Deskew
~~~~~~

- Each lane's entries are written into its deskew buffer of 128 entries in two
  banks, even entries in bank 0 and odd ones in bank 1, at row address/2. A
  bank is one fakeram7_64x256 for block bits 65:2 of the four blocks and one
  fakeram7_64x28 for the tag word: the four sync headers in bits 7:0, then
  start, C, check passed, CR and CA in bits 12:8, the idle, OAM and error
  bits of the four blocks in bits 16:13, 20:17 and 24:21, and zeros in 27:25.
- The banks are single-port. An arriving entry is registered in its bank's
  one-entry write buffer and written from there in the next cycle. If that
  bank is read in that cycle, the write waits one more cycle, which never has
  a read of that bank because a lane is read at most every other cycle. A
  bank receives at most every other entry, so the buffer is always free in
  time. An entry may be read only once it is in its bank. A commit pointer
  per lane counts each entry one cycle after its bank write, from a
  register, which delays a read but never the read rate.
- The controller keeps the address of the newest period start of each lane
  and its age, the number of entries the lane has written since. When all
  four lanes hold one, the four read pointers are set to those addresses and
  the controller is aligned. A start is forgotten when its lane writes entry
  L + 1 after it, where L is the skew limit below. While not aligned, this
  raises the deskew range alarm, but only once every lane has delivered a
  start since the last exit from alignment and since it came up, because a
  lane that has just come back is late without any skew. With all lanes
  written in the same cycles, a skew of L entries aligns on one period and a
  skew of L + 1 never does.
- A period is P = ``5 * OH_INTERVAL`` entries on each lane. When the others
  deliver their starts, a lane that is late by s entries still holds its
  previous start, which is P - s entries old. The right starts are paired
  only if s is at most L and P - s is more than L, so L must stay below half
  a period. We take L as the smaller of 118 entries (302 ns, which covers the
  300 ns of the requirements) and P / 2 - 2 rounded down, which keeps the
  full 300 ns from 48 rounds on and leaves three entries of skew around half
  a period that raise the range alarm, one more than the crossing's
  uncertainty of one entry either way. L is registered from a copy of
  ``OH_INTERVAL`` at the controller, so the age compare reads a register and
  no arithmetic, and a start already older than a newly lowered limit is
  forgotten at its lane's next entry.

  .. list-table::
     :header-rows: 1

     * - ``OH_INTERVAL``
       - P (entries)
       - L (entries)
       - L (ns)
       - range alarm (entries of skew)
     * - 8
       - 40
       - 18
       - 46.1
       - 19 to 21
     * - 16
       - 80
       - 38
       - 97.3
       - 39 to 41
     * - 32
       - 160
       - 78
       - 199.7
       - 79 to 81
     * - 47
       - 235
       - 115
       - 294.4
       - 116 to 119
     * - 48
       - 240
       - 118
       - 302.1
       - 119 to 121
     * - 64
       - 320
       - 118
       - 302.1
       - 119 to 201

- A skew from L + 1 to P - L - 1 entries never finds four starts held
  together, so the range alarm is raised and no alignment is made. A skew
  of P - L entries or more looks the same as the skew a period shorter the
  other way, because the overhead carries no period number, and it is
  aligned on starts a period apart. From 48 rounds on that begins beyond
  300 ns. Below 48 rounds the lanes' skew must therefore be at most L.
- Aligned, the four buffers are read in lockstep when every lane holds an
  entry in its bank that has not been read, a read slot is free, and there
  was no read in the previous cycle. A read of entry k (slots 4k to 4k+3 of
  each lane) lands in one of two read slots per lane, which give word 2k
  (slots 4k and 4k+1) and word 2k+1 (slots 4k+2 and 4k+3). Block 4s+L of
  word c is slot 2c+s of lane L, and the word index runs 0 to 9 from each
  period start. The words leave from a registered word stage, one for each
  credit from the gather (see Crossing to the gather). The deskew can give
  one word per cycle, and a read's first word leaves the word stage four
  cycles after the read is decided.
- The controller leaves alignment when a period start is read on some lanes
  but not all (misaligned alarm), when an entry arrives at a buffer that holds
  128 entries not yet read (overflow alarm), or when a lane loses lock or is
  in reset (no deskew alarm, since the lane status reports it). A misaligned
  entry is caught before its first word is loaded into the word stage. The
  exit takes effect one cycle after its cause. It drops every word not yet
  taken, including those in the gather's input buffer, pulses flush with no
  word sent, and forgets every period start held, because those entries may
  already have been read. The paths then drop their input until the next
  start block.
- At each period start read, the receive calendar for the period is taken as
  the majority C of the lanes whose overhead passed its check. With no
  majority (a tie, or no lane valid) the calendar in use stays and the alarm
  is raised. CR and CA received are taken by the same majority, and a tie
  keeps their old values without an alarm. The results, ``oh_strobe`` and
  the alarm change in the cycle in which the period's first word leaves
  the word stage, and that word already carries the new calendar.
- Each buffer keeps its own copies of the controller's head slot and half,
  one for each block of the head, and of the bank being landed, one for
  each quarter of the entry, so that no select fans out over the lanes.
  The word register keeps one more copy for each lane's blocks, and the
  read pointers one of their own. Every copy moves on with a load that it
  forms from itself with the same terms as the controller's, so that no
  load or read decision drives the whole word or crosses the lanes. C,
  CR and CA land in the slot as a vote for one and a vote for zero, both
  clear where the overhead failed its check. The calendar votes and the
  misaligned check are formed for both read slots from the slot registers,
  and the head slot only picks one.

Crossing to the gather
~~~~~~~~~~~~~~~~~~~~~~

The deskew logic sits at the head of the lane columns and the gather further
east, up to 600 um away, which a repeated wire covers in 300 to 450 ps. Every
signal between them therefore leaves a register and enters a register with
no logic on the way, and the word handshake is replaced by credits.

- The gather has an input buffer of six words: the head, which the word
  handshake below reads, and a store of five. A word enters through an
  arrival register and goes to the head, or to the store while the head is
  held.
- The deskew holds six credits and loads a word into the word stage only
  with a credit. The gather returns one for every word it takes, through a
  register at each end. A credit goes round in six cycles (load, word
  stage, arrival register, head, return register at the gather, return
  register at the deskew), so six credits allow a word every cycle.
- ``flush`` crosses through a register of its own beside the arrival
  register. The buffer drops everything it holds when the flush arrives and
  returns the credits of those words, so the count needs no reset on an
  exit. The word stage is cleared by the exit, so every word sent before it
  is in the buffer or already taken by then.
- A word reaches the head two cycles after it leaves the word stage, so a
  read's first word can be taken six cycles after the read is decided, two
  more than before the crossing was registered.
- The gather and the filter see ``flush`` one cycle after the deskew's exit,
  both in the same cycle.
- ``oh_strobe``, ``rx_cal``, ``rx_cr`` and ``rx_ca`` reach the transmit side,
  and the same with ``aligned`` and the deskew alarms reach the register
  file, through two registers each. Both see a change in the same cycle,
  two cycles after the deskew, so ``RX_ACCEPT`` still clears in the cycle
  in which the transmit side first sees the new calendar. The lane status
  outputs reach the register file through two registers as well, and each
  partition takes ``lane_config_interval`` from a register of its own.

Gather and receive filter
~~~~~~~~~~~~~~~~~~~~~~~~~

- Each word's eight blocks are looked up in the calendar in use and appended in
  order to their paths' gather buffers of sixteen blocks. Positions that the
  calendar leaves unused, or that name a path of PATHS or more, are dropped.
- The read of the deskew buffers stalls only when some path's buffer cannot
  take that path's blocks of the next word.
- Every cycle the fullest buffer hands up to eight blocks on. At most one
  OAM block leaves per cycle, so a group that holds several keeps the
  hand-over waiting for one cycle per further OAM block.
- The filter copies the OAM block to the OAM receive buffer (16 entries; a
  block that finds it full is dropped with an alarm), removes OAM and idle
  blocks, and compacts the rest. A path that is dropping its input until a
  start block also removes every kept block before the first start.

We build it as follows.

- The decode of the coming words is prepared in three registered steps from
  the expected word index and calendar select: the word's calendar entries
  with their paths compared, the rank of each block among its path's blocks,
  and each path's write plan (the block that each column takes, and its row)
  against the write places that the words before it leave. Two prepared
  words are kept. ``word_ready`` is a register ANDed with a compare of
  ``word_index`` and ``word_cal``, taken from the head of the input buffer.
  The compare is kept in copies, one for each path's buffers, counts,
  places and prepared words, four for the fetch select, one for each group
  of shared control and nine for the input buffer, so that no copy drives
  more than a few dozen loads. Each copy registers its compare, formed
  from the next index and select of the head and of its own copy, so the
  handshake starts from registers. The readiness register and the head's
  valid flag are kept in four copies, each shared by a group of compares.
  The flags that tell which prepared words are held have copies for each
  path's words and counts. A word with another index or select restarts
  the preparation, which holds ``word_ready`` low for four cycles. This
  happens after alignment and at a calendar switch.
- The head's data is kept in two copies, one for each half of the paths,
  each loaded in four parts by handshake copies of its own, so that the
  copies stand among the buffers that they feed.
- A gather buffer is eight columns (place mod 8) of two rows of 66-bit
  blocks. Each place also keeps four class bits: idle and OAM from the
  lane's tags, start and terminate found at the gather input. An accepted
  word is written through one select per column, taken from the head's
  write plan.
- The hand-over reads eight places from the read place, with a row select
  per column and the path select, into a drain register. The row selects
  are registered beside the read place, formed for both outcomes of the
  cycle's drain, so that the read place is not decoded on the way to the
  drain register. The filter rotates the oldest place to block 0. The fullest path is chosen one cycle ahead
  from the counts that the append and hand-over of that cycle leave, none
  when every buffer is empty, the lowest path number winning a tie. Every
  count that the cycle can leave is formed from registers, and the
  handshake and the drain only choose among them. The choice is registered
  in one copy per column and one for the counts.
- The filter passes the blocks it keeps from a group in the first cycle,
  together with the group's first OAM block, and each further OAM block in
  one more cycle, holding the gather meanwhile. The hold comes from a
  register, formed from the group's OAM count. The kept blocks and the OAM
  blocks leave in the order of a hand-over that stops after each OAM block,
  and the amount taken out of the buffer does not depend on the blocks'
  types.
- The filter rotates the drained places into order as it registers the
  group, and prepares the compaction routes for both outcomes of the drop
  until start (every kept block, or those from the first start on). The
  next stage only chooses one, and the blocks are compacted on the way to
  the queue writer. A path drops its input until a start block after reset,
  after ``flush``, after a queue overflow of its own and after every change
  of its own region, also one taken at once on an empty queue. The calendar
  select of a path's latest append goes with its blocks as ``wr_cal``.
  Receive writes no error tags.
- ``flush`` empties every gather buffer and the drain register, and the
  group handed on in the cycle of the flush is dropped whole in the filter.
  Those blocks came before the flush, and a start among them would
  otherwise open a packet that the blocks after the flush continue.
- An overflow is found by the queue one cycle after the write is offered,
  and the filter's next write was formed before it knew. The queue drops
  that write too, so the drop until start takes effect at the queue writer
  with no gap. The partial packet left in the queue is ended by the map when
  it meets the next start inside the packet (see Map scheduler and framer
  output). The same holds after ``flush``, whose hole is also always followed
  by a start.
- The first synthesis counts the gather at 42,400 cells at PATHS = 8 with
  clock gates in place of the write enables, 8,775 of them flops and most of
  the rest the per-path column selects. It is by far the largest unit of the
  receive path.

Path queues
~~~~~~~~~~~

- Each direction has a path queue of 128 rows of eight 72-bit block places
  (a block and six tag bits: start, terminate, error, three zeros), 1,024
  blocks. It is built from two banks of nine fakeregfile_64x64, even rows in
  bank 0 and odd rows in bank 1; a row is 576 bits across the nine macros.
- A path owns the rows from its base for its size, both even. Its write
  pointer advances each cycle by the number of blocks written, up to eight,
  which touch at most two consecutive rows and so one row in each bank. The
  kept count comes from registered classification bits, the wrapped and
  unwrapped sums are formed side by side, and a path written in consecutive
  cycles takes the pointer from the previous write's result.
- Blocks that do not fit are dropped, with the overflow alarm, and the path
  drops its input until the next start block.

The queue is shared by both directions. Its decisions:

- Pointers are absolute, a row and a place. An advance of up to eight places
  moves to the next row when the place overflows, and the next row is the
  base after the last row of the region, so no wide add is needed. Region
  bits 0 of base and rows are ignored.
- A path is enabled when its region has six rows or more and ends at row
  127 or before. A region of six rows or more that ends past row 127 leaves
  the path disabled and pulses ``region_fault`` once, which the direction
  reports as its queue overflow alarm.
- The queue compares the region asked for with the one in use and
  registers the result, so it acts on a change one cycle later, and
  ``flushing`` is 1 from that cycle. The changed region is taken in that
  cycle when the path holds nothing and no write or read of it is under
  way, and ``flushing`` then falls after one cycle. Otherwise the path is
  flushed: ``flushing`` stays 1, from the next cycle ``held`` is 0 and
  every write of the path is dropped (``wr_dropped``), and once the reads
  in flight have left, the new region is taken with empty pointers. A flush
  takes at most ten cycles, far less than one AHB transfer. The writer
  treats ``flushing`` like an overflow and drops its input until a start
  block, so every change of region starts that drop, and the map ends a
  packet that the change cut with an error block and a terminate. A region
  write therefore never waits on traffic, and a path can be resized or
  moved while it carries traffic at the cost of the packets in its queue.
- The queue does not check that regions are disjoint. Two enabled paths
  whose regions overlap write over each other's places, so both carry
  broken packets, while every other path is unaffected. To give rows of path
  P to path Q, software writes P's region first and Q's after it, which is
  safe because P's flush is over before the next AHB write arrives.
- A write is checked against a free count per path, with the write of the
  previous cycle taken from the stage register. The register file inputs are
  registered, so a write reaches the macros one cycle after it is offered and
  ``held`` counts it from the cycle after that.
- A write of a path whose previous write, in the cycle before, did not fit is
  dropped too, since its writer learns of the overflow only then. It is not
  reported on ``wr_overflow``. The added outputs ``wr_dropped`` and
  ``wr_dropped_path`` pulse for every dropped write of an enabled path.
- A read returns after ``RD_LATENCY`` = 3 cycles with place 0 the oldest.
  ``GIVE_BACK`` cycles after ``rd_data_valid`` the reader may give back the
  last ``ret_count`` places of that read. ``GIVE_BACK`` is 2 on receive,
  where the map walks a read in two stages. Every younger read
  of the path still in flight, and one issued in the same cycle, is given
  back with it and marked by ``rd_data_squashed``. Places read become free for the writer only when
  they leave that window, so a give-back never finds them overwritten.
- The transmit queue gives nothing back (``HOLD_READ`` = 0). There a place
  is free from the cycle after its read is issued, because the macro reads
  it at the next edge and a write that takes it reaches the macro one edge
  later.
- The writer and the reader may use one row in the same cycle, but never the
  same place: the places read were written at an earlier edge.

For the cycle time we build it as follows.

- The blocks of a write are registered as offered and rotated to the write
  place between that register and the macros, the rotation select coming
  from a register. The write step thus ends at the register inputs.
- Each path keeps the row after its write row and after its read row beside
  the pointers, and each read stage the rows after and before its end row,
  so that neither a pointer step nor a give-back needs the region bounds.
  The pointer from the stage register and the one looked up by path are
  advanced side by side, and the bypass picks one.
- The held and free counts are formed for every outcome of the cycle's
  write, read, give-back and retirement in parallel, and the late events
  only choose. The places of the reads younger than the one in the last
  stage are summed a cycle ahead, which holds because a read that reaches
  the last stage unsquashed saw no give-back of its path in the cycle
  before.

Region size. The places of a path in use (held, and read but not yet freed)
peak just after a start has waited for the start level. With n the path's
positions in the calendar, the peak is at most:

- START_LEVEL (24) places from the start on, and up to 7 more from the write
  that crossed the level, because a write brings at most eight;
- the arrivals while the start waits for its credit, which it had spent on
  idles: one word time, in which at most 8 blocks arrive because the map rate
  is at least the slot rate (a higher map rate only shortens the wait),
  together 39 places, which we round to 40;
- the arrivals over the twelve cycles from the level being reached to the
  freeing of the first places read (the level register, the level test a
  cycle ahead, arbitration, count, issue, the queue's three read stages, the
  tag stage and the give-back window), at n / 12.8 blocks a cycle, so
  0.94 n;
- the backlog of a stall of the deskew read (a gather stall, or the four
  cycles of a decode restart, taken as ten cycles in all), which the deskew
  makes up at a word a cycle, again 0.8 n.

We round 40 + 1.74 n up to 40 + 7n/4 places and give the path that many rows,
rounded up to an even number, and never fewer than six:

.. list-table::
   :header-rows: 1

   * - Positions
     - Rows
   * - 1 to 4
     - 6
   * - 5 to 13
     - 8
   * - 14 to 22
     - 10
   * - 23 to 32
     - 12
   * - 33 to 41
     - 14
   * - 42 to 50
     - 16
   * - 51 to 59
     - 18
   * - 60 to 68
     - 20
   * - 69 to 77
     - 22
   * - 78 to 80
     - 24

The unit testbench measured these peaks with 1,200-block packets back to
back, ten-cycle deskew stalls every 300 cycles and the regions of the
earlier rule (40 + 13n/8 places), giving the larger figure of its runs at
PATHS 8 and 16. They were taken with the map pipeline two cycles shorter
than now. The two cycles add at most n / 6.4 places (13 at 80 positions),
which the regions of the table above still cover.

.. list-table::
   :header-rows: 1

   * - Positions
     - Region places
     - Peak at 1.000
     - Peak at 1.010
   * - 1
     - 48
     - 30
     - 33
   * - 4
     - 48
     - 39
     - 39
   * - 24
     - 80
     - 69
     - 63
   * - 40
     - 112
     - 79
     - 94
   * - 80
     - 176
     - 103
     - 112

Map scheduler and framer output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each path has a 16-bit rate accumulator. Every cycle it adds RATE_A or
  RATE_B, chosen by the calendar of the last blocks written into the path's
  queue, so the rate follows a resize when the first blocks of the new
  calendar reach the queue. A carry gives the path one more word of credit
  (at most seven owed, words given back included, and further carries are
  lost).
- A path is due when it has credit, its region is enabled, and its word can
  go at once. The level is taken from the cycle before: the path then held
  at least eight places beyond the reads already chosen for it (eight for a
  read granted in that cycle or in the count stage, and the count of a read
  being issued), or it held nothing, had no read with places on its way and
  no packet open, or its start waits for the start level, or it has owed
  two words for 15 cycles in a row and no read of it was granted in that
  cycle, is in the count stage or is on its way with places. Otherwise a
  path inside a packet with fewer than eight places is not due and keeps
  its credit.
- One due path a cycle, in round-robin order, reads its next eight places.
  The word sent holds the path's blocks up to the first start block that may
  not yet be sent, then idles; or, after an underrun, the error block, the
  terminate block and idles.
- ``map_ready`` is registered at the pin. The output register holds the word
  offered; a holding register keeps the next word from the pipeline when the
  offered one was not taken. One select over the 528-bit word picks between
  them.
- A word offered while ``map_ready`` is low moves at the first edge at which
  it is high, and the words stored behind it (one more in the output queue
  and one in the word register) follow at the next edges while ``map_ready``
  stays high. This is the three-cycle rule: after ready rises, the words
  already stored move at the first three edges, since ready is registered at
  our pin and reaches the output through one select. A path that becomes due with nothing in the
  pipeline has its word offered eight cycles later (arbitration, count,
  issue, two more read stages, tag stage, walk and word register, output
  queue). So with ``map_ready`` high, ``map_valid`` is never low for more
  than eight consecutive rising edges while some path is due. That is the rule the
  testbench checks.

The scheduler is a pipeline of arbitration, count, the queue's three read
stages, a tag stage, the walk over the places read, and a word register in
front of the output.

- Due paths that owe three words or more are served first, round robin
  among them, then the others round robin. A word that is given back, or a
  read squashed with it, returns its credit.
- The count is the places held, at most eight. The due rule keeps short
  reads out of the arbitration, and the count stage still puts off a read
  of fewer than eight places (keeping the credit) when its estimate at the
  grant was wrong, so that blocks arriving in bursts and the small excess of
  the map rate do not underrun a packet. A path with nothing held and no
  packet open sends idles at once, one word for each grant. A path that has
  owed two words for 15 cycles reads what it holds once no read of it is on
  its way.
- Reads are speculative. The start rule is taken one cycle before the read
  is walked, as the places held (``held``) plus those of the read and of the
  younger reads of the path in flight, and as ``terms_written`` less the
  terminates consumed, both never more than the truth. A packet starting in a
  word must also fill the word or end in it.
- A start that may not go yet ends the word: the blocks before it go out,
  then idles, and the rest of the read is given back. The path then sends
  idles without reading until it holds START_LEVEL places or a terminate, and
  tries again.
- A start found inside a packet, which follows an overflow or a flush, ends
  that packet with an error block and a terminate, and is read again.
- A word of fewer than eight places that ends inside a packet is an
  underrun only when the path holds nothing beyond it and no younger read
  of the path has places. Otherwise the rest of the packet is still held or
  being read, so the word is given back with its credit, the younger reads
  of the path are squashed with it, and the places are read again.
- At an underrun the error block goes in the first free slot and the
  terminate after it; with only the last slot free, the error block replaces
  the last block read, which is dropped.
- A packet can be cut right after its start, with the next start in the
  last slot of the word (a start in slot 6 and the start that cuts it in
  slot 7). The error block would then replace the start, and the framer
  would get an error block and a terminate outside any packet. Instead the
  start in slot 6 goes out as an idle, no error block or terminate follows,
  and the broken packet is dropped whole. The start in slot 7 is read
  again.
- The output queue holds two words. The word offered in a cycle is known to
  have moved only a cycle later through the ready register, so the output
  shows the holding register instead of the output register once the offered
  word is seen taken. A word finished while the queue and the word register
  are full is given back.
- While the framer holds off, paths are still chosen as long as the words
  in the pipeline, the word register and the output queue number fewer than
  three, so a word that becomes due during a hold-off is waiting when
  ``map_ready`` rises. The words already in the pipeline when the hold-off is
  seen are given back and keep their credit. Covering
  the eight cycles of the pipeline after a long hold-off as well would take
  six more words of output queue, about 3,200 registers, which we did not
  build.
- While a path's queue is flushed for a region change, its terminates
  consumed are set to its terminates written, since the flushed ones are
  never read. The packet open on the path's map output then ends with an
  error block and a terminate before the path's next start, or when the path
  has owed two words for 15 cycles with nothing held.

For the cycle time we build it as follows.

- The tag stage forms everything of the walk that depends on the read data
  alone: for each place the starts and terminates before it, whether a
  terminate follows, and the places left from it. The walk then meets only
  the path state and the start rule.
- The path's packet and drop state for the next walk is registered, taken
  from the walk of the same cycle when both reads are of one path.
- The terminates consumed are added a cycle after the walk, and the start
  rule subtracts those of that cycle meanwhile. The terminates outstanding
  per path are formed a cycle ahead.
- The count stage takes the places free from per-path registers formed a
  cycle earlier, once alone and once after a read of eight issued just
  before. A shorter read issued just before is taken as eight, so the count
  never exceeds the truth. A path that begins a flush in that cycle reads
  nothing.
- Credit given back by the walk or the count stage returns a cycle later.
  The accumulator adds in two halves, and its carry is registered before it
  counts, so a credit comes at most two cycles late and the rate is
  unchanged.
- The hold-off check only gates the round-robin choice, and the records
  past the arbitration are counted for it a cycle ahead.

Transmit
~~~~~~~~

The transmit path runs in four steps: the demap input writes each framer word
into the transmit queue, a refill choice moves blocks from the queue into the
scatter buffers, a word decision fixes what every position of the next word
carries, and five cycles later the word is read out of the buffers. It is
registered twice at the buffers and then sent to the packer, which has a
slice at each lane column.

- Demap input: the framer word is registered at the pins, its idles are
  removed and the rest is compacted, place 0 first, for the queue writer.
  The compaction takes two stages: the first forms, from the block kinds
  alone, the selects of the three ways a word can be compacted (every client
  block, the blocks from the first start on, and these behind an error block
  and a terminate), and the second picks one for the word's path. A word for
  a path without an enabled region, a word that the queue refuses, and a
  word whose client blocks all fall in a drop up to a start block are
  dropped whole and pulse ``demap_drop`` once (a second drop in the same
  cycle is pulsed in the next one). After a reset, an overflow or a change of
  its transmit region the path drops its input up to a start block.
- Closing the queued stream: if the stream already queued for the path ends
  inside a packet when a start arrives, whether or not the path drops, the
  packet is ended with an error block and a terminate (type 0x87) at that
  start, so a packet is never joined to part of another. A terminate ahead
  of the start in its own word ends the packet instead, unless the path drops
  it.
  The two go just ahead of the start when its word holds six client blocks
  or fewer (idles removed) from the start on. Otherwise the word and the two
  blocks do not fit in one write of eight, so the two are written alone and
  the word is dropped. The next start of the path then finds the stream
  closed and is taken whole. A path whose packets start at place 0 of a full
  word thus loses the packet cut by the overflow and the next one, once the
  queue has room for the two closing blocks, and not all its later traffic.
  The stream also counts as closed once the scatter has ended the packet at
  an underrun, and after a flush, which empties the queue. The exact rule
  seen at the pins is in the interface note, section Framer link.
- Stale open flag: every write of a path, not only a closing one, shows in
  the scatter's open flag three cycles after it is decided. A start that
  would end a drop is therefore dropped, and counted, while its path has a
  write in the decision, write or update stage. Writes that the queue will
  refuse count as well, because the refusal is known only in the update
  stage. Checked against the old flag, such a start would be joined to a
  packet that a write in flight had opened, or would put an error block and
  a terminate behind a packet that a write in flight had ended. While a path
  drops, only a taken start writes, so the next start after the writes in
  flight have passed reads the flag up to date.
- Accounts: for each path we keep the blocks read from the queue and not yet
  given to a word (at most 16), counting a read issued in the same cycle, and,
  from the tags of every accepted write, the blocks written after the last
  start, the start's place behind the reads issued and whether the written
  stream ends inside a packet. These counts alone decide START_LEVEL: a start
  fails while fewer than 24 blocks from it on have been written and no
  terminate follows it. Reads go on past a failing start, and the blocks
  read from it on are held back from the words until it may go. A start
  whose packet is written whole with fewer than 16 blocks after it is held
  back in the same way until the reads reach the end of the write that
  closed it, so that a short packet goes out only once it is read whole. We
  keep the usable blocks, those read in front of the held start, beside the
  blocks read. We also keep the last packet boundary written (the end of a
  write that leaves the stream outside a packet, or else its last start)
  behind the reads issued, and whether the blocks read end exactly there.
  A read that reaches or passes that boundary records its place in the
  buffer, as the blocks in front of it, and every word decided moves the
  place forward by the blocks it takes. The record is lost when a word takes
  the boundary's place, and at a flush. After reset it stands at place 0.
  The decision never waits for block data.
- Scatter buffer: sixteen places per path, place n holding the block of read
  sequence n mod 16, so column n mod 8 and row (n / 8) mod 2. A refill is
  rotated once to the path's write place and written with per-place enables.
  The write place is taken when the read is issued, and the enables and
  column selects are registered in the cycle before the blocks arrive. The
  queue's read data passes a register at the buffer's input before it is
  rotated and written, so a read reaches the store four cycles after it is
  issued. Its start tags are decoded a cycle earlier, while the read is in
  the queue's output register, so that the write only chooses between each
  block and the idle block. A block dropped after an underrun is stored as
  the idle block.
- Refill choice: every cycle we choose the read of the next cycle from the room
  that the blocks read now leave in the buffer, whether or not this cycle's word
  is built. A path reads up to min(8, held, room) blocks, also past a failing
  start, so a packet shorter than START_LEVEL is mostly read when its terminate
  arrives. Paths that cannot cover this word and the next come first (not a path
  whose failing start is read, but a path whose short packet waits to be read
  whole), then full reads of eight, then shorter ones,
  lowest path first. A path reads only while it has had a position in the last
  ten words decided (or has one in the two words ahead), so the queue of a path
  outside the calendar in use keeps its blocks and fills to its region. Because
  short reads are allowed, a packet of fewer than eight blocks left alone in the
  queue is read and sent at the path's next positions without waiting for more
  traffic, and a buffer left part full (after a start wait, say) is topped up to
  sixteen, so one path on all 80 positions keeps eight blocks a cycle.
- Word decision: every path takes min(positions in the word, usable blocks), the
  read issued in the same cycle included. A path that comes short fills its
  remaining positions with idles at a boundary (also when a held start is read
  or next in the queue), or after an underrun inside a packet with an error
  block, a terminate (carried to the path's next position if the word has none
  left) and idles. The word waits while a path is short of blocks that are in
  the queue but not yet read, unless the line is not covered (below), the
  queue holds fewer than 16 blocks and the blocks read end at a packet
  boundary or hold the recorded one. The path then sends idles, in the second
  case after the blocks in front of the recorded boundary, and the rest of
  the blocks read wait for its next positions. With packets shorter than a
  word the path would otherwise wait for the framer to bring the rest of a
  packet whose start is already read, and its positions would be decided at
  the rate of its client blocks, not of its slots. It
  also waits while a path inside a packet is short of blocks for this word, has
  an empty queue, and every lane has at least ten words decided and not yet
  popped (its credit count, below), or is in transmit reset. The line is then
  covered for several entries, so a framer that is only late (while ``tx_clk``
  stalls, for example) causes no underrun.
- After a flush the path reads nothing, and its first word that comes short
  waits while a read or an underrun of the path is less than five cycles
  old, because the open flag and the start marks of the blocks read show
  them only then, and in the cycle after the flush begins. The wait lasts
  five cycles at most, and only that one cycle when the path has read
  nothing in the four cycles before.
- The cover threshold of ten words is the words of one credit loop at line
  rate (0.78 a cycle over about 12 cycles). A lane's count includes the
  words still in the nine cycles between the decision and the offer, so
  with a threshold of eight the flag returned as soon as decisions resumed,
  and several paths waiting in turn after a framer stop let a lane's FIFO
  run dry. A lane in transmit reset counts as covered, since its slice
  drops its entries at once, and its reset is registered at the decision.
- While the lanes take their entries at once, the credits keep the counts
  at 13 to 16 words, never more than 16 (the slice's eight entries), so a
  path may wait about six cycles for a late framer word. The credits also
  keep only three or four complete entries in a slice. A flag taken from
  the entries held in the slices would therefore need a threshold of one
  entry to be set most of the time, and with one entry the lanes run dry
  after a path has waited.
- After an underrun, reads issued from the next cycle on are dropped up to the
  next start block: their blocks still take their positions, as idles.
- Output: the blocks a word takes are in the buffers five cycles after its
  decision, the queue's read latency, the input register and one more,
  counted from a read issued with the decision. Each position is an AND-OR
  over paths and columns of the buffer heads, one row per path and column.
  Its selects are decoded a cycle ahead into registers that drive one 66-bit
  block each, and the row of each path and column is decoded a cycle before
  that. The AND-OR is cut into two registered steps. Each pair of columns
  forms its part of every position, and the four parts and the inserted
  blocks are then joined into the word register, from which the word leaves
  for the lane columns seven cycles after its decision.
- Packer: the packer is four slices, one at each lane column, and nothing in
  one cycle combines the readies of two lanes. Lane L's slice takes blocks L
  and 4 + L of each word, the even word first, from the word register into a
  register of its own, with the word's slot one cycle ahead. Eight entries
  are kept in the slice's ring, each filled by its even and its odd word
  through write enables set a cycle ahead, one register for every block. The
  head entry is offered through a select that is one-hot and registered, one
  copy for every block, and leaves at an edge where the lane's
  ``tx_entry_ready`` is 1. An entry not taken stays offered, and no entry is
  handed over while ready is 0. A slice whose lane is in transmit reset
  offers nothing and drops its head entry in every cycle.
- A slice takes the transmit reset through two registers of its own,
  because one reset leaf cannot reach all four lane columns in a cycle. It
  enters and leaves reset two cycles after the rest of the path, which no
  word can reach in that time.
- Credits: each lane has a count of the words decided and not yet given
  back. A word is counted a cycle after its decision, and a word is decided
  only while every count is below fifteen, which leaves room for the word
  not yet counted and keeps the decision away from the counts. A
  slice's pops return through a register at the slice and one at the
  decision, so no lane's ready reaches the decision. From decision to
  offer a word takes nine cycles, and a pop is counted at the decision
  three cycles after it. The loop therefore takes about twelve cycles when
  the lanes take their entries at once, and fifteen credits cover it at one
  word a cycle. The lanes need 0.78 words a cycle.
- The word sequence runs three words ahead of the decision. A period begins
  when the sequence reaches round 0, word 0; its calendar, C, CR and CA are
  fixed then and the first entry of the period carries them.
- ``OH_INTERVAL`` is sampled when the sequence begins a period, and that
  value sets the length of the whole period. A value written mid-period
  takes effect at the next period start on transmit, so every period has
  either the old or the new length. The lanes check received periods
  against the register at once, so the receive side loses lock until the far
  end changes too.

Positions that carry no block of a path get the idle block. These are
positions whose calendar entry is disabled, positions naming a path of
PATHS or more, and positions of a path whose transmit region is disabled,
once the blocks that the path read before the change have gone. No OAM
block is ever placed there.

When the queue is flushed or the region disabled, the path keeps only the
blocks read in front of the first start that no word has taken yet. These
are the rest of the packet that is already on the lanes, and they go out at
the path's next positions. If they end inside that packet, it is ended once
with an error block and a terminate 0x87 at the first position that they
leave empty. Every block from that start on is dropped at that word, so a
packet whose start never went out leaves nothing behind, whether its start
was still held or already free to go, and whether or not the path has
positions at the time. The scatter buffer marks each place whose read is on
its way or which holds a start, and the flushed path's usable count is the
blocks in front of the first mark. A place on its way counts as a start
until it arrives, so the count never passes a start. A place can be read
again before its older read arrives, and that arrival then leaves the
younger read's mark in place. It is taken again in
every cycle while the path is flushed, and in the cycle in which the flush
begins the path keeps nothing, because that cycle's word may pass a mark.

OAM insertion
^^^^^^^^^^^^^

The first idle that a path puts at a boundary becomes the block at the head
of the OAM transmit buffer when it belongs to that path, at most one per word.
The head is popped when the word is built, and no word is decided with it in
between. A head that cannot be placed soon is discarded instead, so that it
never holds back the blocks of other paths behind it. The discard pops the
head with the word decided next and pulses ``alarm_oam_discard`` when that
word is built. A head is discarded when:

- its path number is PATHS or more, or its path has no enabled transmit
  region (at the next word decided);
- ten words in a row, a whole round, have been decided with no position of
  its path, which covers a path that has no position in the calendar in use;
- its path has passed 2,048 of its positions while the head waited. Packets
  are at most 1,200 blocks, so a path that has not reached a boundary by then
  is sending packets back to back and may never reach one.

The counts start when a block becomes the head. The longest wait is thus
2,048 positions of the head's path, or ten words for a path without
positions. Order is kept among the blocks placed, since a discard removes
only the head.

Demap ready at reset
^^^^^^^^^^^^^^^^^^^^

``demap_ready`` is a register that the core reset clears, ANDed with a reset
leaf of its own. The leaves are cleared asynchronously as soon as
``core_rst_n`` falls, so the pin falls with it and no word is taken while the
path is in reset. After ``core_rst_n`` rises, the reset leaves release at the
third edge (the fourth when the rise meets an edge) and ``demap_ready`` rises
at the fifth edge (the sixth), so the first word moves at the edge after
that.

Demap rate
^^^^^^^^^^

The transmit queue absorbs only bursts, so the framer must keep each path's
non-idle content (the blocks left after idle removal) within the path's
positions in the transmit calendar in use:

- Over any interval, the non-idle blocks demapped for a path may exceed the
  path's positions decided in the same interval by at most
  B = 8 x rows - START_LEVEL - 8 blocks, where rows is the path's transmit
  region. That is 16 blocks at the smallest region of 6 rows and 64 blocks at
  12 rows.
- The bound follows from the region. On transmit the places in use are
  only the queued blocks, since a place is freed as its read is issued
  (Path queues). The blocks read wait in the scatter buffer, outside the
  region. A path sends an idle while it holds blocks in three cases only,
  and each leaves it holding at most START_LEVEL - 1 blocks (queued and
  read together):

  - a start waits for START_LEVEL blocks or its terminate, so fewer than
    START_LEVEL blocks are held, all from that start on;
  - a short packet's start waits to be read whole. The held start is the
    last start written, every block in front of it has been read and
    taken, and fewer than 16 blocks follow it, so at most 16 are held;
  - the line is not covered and the blocks read end at a packet boundary or
    hold one, which sends idles only while fewer than 16 blocks are queued,
    and the path is short, so at most 7 more are read and 22 are held.

  After the last such idle every position takes a held block. A word that
  moves at the pins reaches the held count five cycles later (input
  register, compaction, queue write, write stage), so at that idle up to
  five words already taken from the framer are not yet counted. We
  therefore take the bound over an interval that begins five cycles before
  the idle. The path then holds at most START_LEVEL - 1 + B blocks plus its
  positions decided in those five cycles. With the
  region at START_LEVEL + B + 8 places, the blocks in the queue stay within
  it when those positions number at most 9 more than the blocks read ahead
  into the scatter buffer (up to 16).
- For a path with more positions than that in five consecutive words the
  bound is not proven, and it is missed. Two paths of 40 positions, one in
  each half of the round, with six-row regions overflow at B = 16 (bench
  case demap_bound_40, review K19). The first overflow comes in the middle
  of a packet, at a stop of the path's positions 116 cycles after its last
  start wait, on a write that one more freed place would have let through.
  One path on all 80 positions ran 3 us at B = 16 without an overflow (case
  demap_bound_80), which is a measurement and not covered by the
  derivation.
- OAM blocks placed for the path take positions too. A path that also
  carries OAM must leave room for them, or its packets will run back to back
  and its OAM heads will be discarded as above.
- Inside a packet the framer must keep pace with the positions. A packet
  handed over at no less than the slot rate never underruns, since its start
  waits for START_LEVEL blocks or its terminate.

Measured with the block test at PATHS = 8, lanes draining at 390.625 MHz:
one path on 80 positions, two paths on 40 (interleaved or in halves) and
lane-confined and round-robin calendars of eight paths all carry 6.25 client
blocks per cycle with no lane underrun, and with the lanes always ready the
word builder reaches 8 blocks per cycle. With packets of 10 to 16 blocks and
1 to 4 idles handed at the slot rate, one to eight paths on even calendars
fill every position with no lane underrun (5.25 client blocks per cycle).
The transmit sweep (``tests/sweep/run.sh``) hands packets at each path's
slot rate on random calendars of one to eight paths, OH_INTERVAL 48 to 90,
for 20 us of traffic in each run. Every run carries all the traffic offered
with no lane underrun, no packet underrun and no queue overflow:

.. list-table::
   :header-rows: 1

   * - Packet blocks
     - Idles between packets
     - Runs
     - Client blocks per cycle
   * - 2 to 6
     - 0 to 3
     - 400
     - 4.20 to 4.43
   * - 2 to 6
     - 1 to 4
     - 80
     - 3.64 to 3.74
   * - 10 to 16
     - 1 to 4
     - 48
     - 5.00 to 5.09
   * - 40 to 400
     - 0 to 3
     - 32
     - 6.01 to 6.09

Calendars and hitless resize
----------------------------

Each direction has calendars A and B of 80 positions. The receive side uses
the calendar that the far end announces in C, so it switches exactly at the
period where the far end switched. The transmit side switches as follows:

1. Software writes the transmit calendar not in use, then TX_SWITCH.
2. The transmit overhead carries CR = 1 from the next period on.
3. The far end answers with CA = 1 once its receive side has the new calendar.
4. On receiving CA = 1 (by majority), our next transmit period carries the new
   C and is built with the new calendar; CR returns to 0 and TX_SWITCH clears.

We send CA = 1 while CR = 1 is received and RX_ACCEPT is set. A change of the
received C without CA having been sent raises the unexpected-switch alarm; the
receive side still follows C. A one-slot resize moves a slot between two paths
of calendars A and B; with RATE_A and RATE_B set for both calendars, it loses
no block.

The transmit side keeps two flags, as the calendar switch model does: CA = 0
received since our last switch, and CA = 1 received that may complete the
request. It decides at the start of each of its periods:

- CR = 1 is sent while TX_SWITCH is pending and CA = 0 has been received
  since the last switch (or since reset). After a switch the far end keeps
  sending CA = 1 for the periods in flight, and without this rule that
  acknowledge would complete the next request at once.
- A CA = 1 received completes the request only while TX_SWITCH is pending
  and CA = 0 has been received since the last switch, which is the state in
  which CR = 1 goes out. The switch is then made at the next period start,
  and both flags clear.
- C, CR and CA of the new period are fixed at the same moment, CA as CR
  received and RX_ACCEPT at that time.
- The unexpected-switch alarm is raised when the received C changes and no
  period has been sent with CA = 1 since the last change.
- When a period start and a received overhead meet in one cycle, the period
  start is taken first.
- CA and CR received without a majority keep their last values, which repeat
  information already taken.

The receive side needs two rules of its own, without which the model finds
periods misrouted:

- ``RX_ACCEPT`` clears itself when the received C changes, so that CA = 1 is
  never sent for a calendar that software has not written again.
- Software writes the spare receive calendar, and sets ``RX_ACCEPT``, only
  once STATUS shows the receive calendar in use equal to the far end's
  transmit calendar in use, that is once the previous switch has arrived.

A hitless transmit resize also needs the framer's content to follow the
demap rate above through the switch:

- When a path grows, the calendar is switched first. The framer raises the
  path's content only after STATUS bit 6 shows the new calendar in use.
- When a path shrinks, the framer lowers the path's content first and the
  calendar is switched after that.

Either way the content never exceeds the positions of the calendar in use,
and the difference around the switch period stays within the burst
allowance B.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``core_clk``
     - 1.0 ns (10 ns in shift)
     - 30 ps
     - top and partitions
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - 2.56 ns
     - 75 ps
     - capture and receive FIFO write side
   * - ``tx_clk``
     - 2.56 ns
     - 75 ps
     - transmit FIFO read side and launch
   * - ``tx_fclk0`` .. ``tx_fclk3``
     - 2.56 ns
     - 75 ps
     - generated on each output port, ``tx_clk`` inverted
   * - ``hclk``
     - 4.0 ns
     - 120 ps
     - AHB-Lite slave

Hold uncertainty is 10 ps on every clock. All clocks are asynchronous to each
other. The crossings are:

- the receive and transmit FIFOs of each lane (Gray pointers through two
  registers; the data is read only once its pointer has crossed);
- the AHB request and acknowledge, each a toggle through two registers, with
  the address, data and direction held in ``hclk`` registers that take no reset
  and load only when no request is outstanding;
- the read data returned to ``hclk``, held in ``core_clk`` registers until the
  acknowledge has crossed;
- the resets, through reset synchronizers;
- the lane status bits that report another domain's reset, through
  two-register synchronizers.

Clock tree targets: ``core_clk`` 600 ps insertion and 100 ps skew through the
hierarchy, ``rx_fclk`` 350 ps and 80 ps, ``tx_clk`` 600 ps and 100 ps, the
launch registers within 40 ps of each other.

``core_clk`` and ``tx_clk`` pass through a tree at the top before they reach
a partition's pin, so their budgets are split between the levels. Both are
measured at SS from the clock pin of the level to each register's clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Partition, insertion and skew
     - Top, to the partition pins
   * - ``core_clk``
     - 320 ps, 50 ps
     - 280 ps, 50 ps
   * - ``tx_clk``
     - 320 ps, 50 ps
     - 280 ps, 50 ps
   * - ``rx_fclk``
     - 350 ps, 80 ps
     - none, the pin is the partition's

The top's skew counts its own registers and, for each partition pin, both
the pin's arrival plus the partition's earliest register and the pin's
arrival plus its latest. Counting the mean instead would let two partitions
that each meet 50 ps, with means 46 ps apart and pins placed to match them,
spread their registers by 146 ps. With every partition register counted so,
the registers arrive at most 600 ps after the die pin and within 100 ps of
every other register of the clock.

Resets
------

Every domain has an active-low reset that is asserted asynchronously and
released through a reset synchronizer of two registers. Inside a domain the
registers take a synchronous reset from that synchronizer, because ASAP7 has
no scan register with an asynchronous reset. Every reset must be held low for
at least 40 ns, which is ten ``hclk`` cycles and more than four cycles of every
other clock, enough for each synchronizer, pipeline and handshake below.

The core reset of the top reaches registers across the whole die, farther
than one cycle reaches from a single register. Its synchronizer therefore
drives fourteen leaf registers, one per region:

- the deskew buffers of each lane column (four);
- the deskew control and word register;
- the gather (four): the registers of paths 0 to PATHS/2 - 1, those of the
  other paths, the preparation, and the input buffer with the drain choice;
- the receive filter with the receive path queue;
- the map scheduler and output;
- the transmit path;
- the register file;
- the gate of ``demap_ready``, so that the pin falls with ``core_rst_n``.

The leaves are a third stage with the same asynchronous clear, so every
region enters reset as ``core_rst_n`` falls and leaves it at the same edge,
the third after ``core_rst_n`` rises (the fourth when the rise meets an
edge), one later than the synchronizer alone. The minimum length is
unchanged by the leaves, which delay only the release. Every pipeline of the
core is cleared by the first ``core_clk`` edge of the reset, except the
packer's four lane slices: their reset passes two registers of their own at
the lane columns, so they clear at the third edge and leave reset two edges
after the rest of the transmit path. The slowest
handshake is the AHB slave's view of the core: the ready level falls at
that edge and must be seen through two ``hclk`` registers, which takes at
most 16 ns with a synchronizer one edge late.

Registers that only hold data (the gather buffers, the prepared and staged
words, the queue's pointers and free counts before their region is loaded)
take no reset. The lanes keep their own synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Left running
   * - ``core_rst_n``
     - every core register: lock, deskew, paths, queues' pointers, scheduler,
       scatter, configuration and alarms; both sides of every lane FIFO; the
       core side of the AHB handshake. AHB transfers get ERROR meanwhile.
       A packet open on ``map_data`` when ``core_rst_n`` falls is not
       closed, and each path's first word after the reset begins with a
       start block, so the framer takes the core reset as the end of every
       packet.
     - the capture registers; the AHB slave's own state
   * - ``rx_rst_nL``
     - both sides of lane L's receive FIFO, its lock and realigner. The
       capture registers take no reset, since they sample the pins every
       cycle and nothing reaches the FIFO until two cycles after its reset
       ends. The deskew controller sees the lane in reset and leaves
       alignment.
     - everything else
   * - ``tx_rst_n``
     - both sides of every lane's transmit FIFO and the launch registers (which
       send zeros). The lanes report transmit reset, and each lane's packer
       slice drops its entries until its lane is out of reset. Packets open
       on the paths during the reset can be cut (error block, terminate
       0x87, ALARMS bit 7), and every packet that the framer begins after
       the reset ends goes out whole.
     - the core's transmit path
   * - ``hresetn``
     - the AHB slave's state and its side of the handshake. A request already
       raised completes in the core; its response is lost.
     - every core register, including all configuration

Modes and scan
--------------

There are two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, ``core_clk`` runs at 100 MHz, and the clock muxes feed
the ``rx_fclk``, ``tx_clk`` and ``hclk`` domains from the ``core_clk`` pin, so
every register shifts on one clock. The reset synchronizers hold their outputs
released while ``test_mode`` is 1.

- Every register is on a chain: 8 chains in each partition and 16 at the top,
  so the die has ``scan_in[47:0]`` and ``scan_out[47:0]``. Lane L's chains are
  bits 16 + 8L to 23 + 8L.
- ASAP7's only scan register, SDFH, has no asynchronous reset and the flow
  maps registers to DFFHQN, so the RTL uses synchronous resets throughout.
  The registers of each reset synchronizer, the core reset's leaves among
  them, keep their asynchronous clear and get a scan mux in front of D.
- A lockup latch (DLLx1) goes where a chain passes from one clock tree to
  another, and no chain ends on a synchronizer's first stage.
- The scan ports stand in the RTL, with ``scan_out`` driven low, and the flow
  stitches the chains after placement. The registers at the chains' ends
  have no reset, so each ``scan_out`` leaves the top through an AND with
  ``test_mode`` and is low in function. The registers are taken tree by tree
  from west to east (``rx_fclk``, ``core_clk``, ``tx_clk`` in a lane), within
  a tree gate by gate, and within a gate's registers in bands by location.
  The list is cut into chains of equal length, 822 or 821 registers in a
  lane, so a lane has two lockup latches. Registers behind one clock gate
  stay together because neighbours behind different gates sit on different
  subtrees, and every hop between them would need a hold buffer.
- SDFH has only an inverted output, so every register on a chain inverts
  what it passes on. A lockup latch does not invert.
- Each synchronizer's first stage is followed on its chain by its own second
  stage, so that it feeds nothing else in function.
- The launch registers of ``tx_data`` drive their chain through a buffer of
  their own, which keeps their clock-to-output equal across the group.

Size
----

The requirements plan 26,000 cells per partition and 20,000 at the top, about
124,000 in all. A partition is mostly its two FIFOs (8 entries of 284 and
280 bits with their selects) and synthesizes to about 15,700 cells. The top
is dominated by the corner turn: each path's sixteen-block gather and scatter
buffers need a one-hot select of eight inputs on every column, and at
PATHS = 8 the gather is about 42,000 cells and the transmit path about
83,000. The first synthesis counts 202,181 cells at the top, so PATHS is set
to its minimum of 8, which comes nearest the planned total. The pipeline
stages and register copies added for the cycle time brought the top to
232,174 cells, and the transport stages between the lane columns and the
east region (credits to the gather, lane slices of the packer) to 259,557
cells. The planned top size cannot be met with per-path register buffers.
Of the 60,809 flip-flops and clock gates of the top (synthesis of review
J17), the gather and scatter hold 29,398, the transmit packer 9,471 and the
deskew 5,390. A corner turn in memory would therefore not meet the size on
its own, and the word registers of the packer and deskew would have to
shrink with it.

Verification
------------

The self-checking top-level testbench is written from this plan and the
interface note, independently of the RTL, and acts as the far end of the lanes
and as the framer. It has twelve runs (``+test=NAME``) that together take 20
to 30 seconds, and it builds in about two minutes with two compile jobs:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - all 80 slots on every path both ways at line rate with OH_INTERVAL 1023;
       prints ``FIGURE carried_gbps``, the smaller direction's non-idle client
       blocks per ns times 64; gives the activity for power
   * - ``resize``
     - hitless one-slot resize with an errored overhead on each lane in turn in
       the switch period; RATE_A and RATE_B; all four overheads errored in the
       switch period (no-majority alarm, calendar one period late); two
       transmit switches back to back while the far end holds CA = 1 for four
       periods
   * - ``oam``
     - OAM order both ways, insertion only between packets
   * - ``idle_start``
     - idle rules and START_LEVEL with a sparse path; idle words at RATE_A
       before any block arrives; packets shorter than START_LEVEL on a path
       mapped at twice its slot rate; OH_INTERVAL 11
   * - ``deskew``
     - skew of exactly 300 ns and beyond
   * - ``lock``
     - lock, loss of lock (the open packet of each path ends with the error
       block and TERM0), errored overheads and blocks; ``core_clk`` stopped
       for 60 ns and for 3 us (receive FIFO overflow, transmit FIFO underrun,
       recovery); every ``rx_fclk`` stopped in receive traffic, after which
       the open packets end in an underrun with no block out of order
   * - ``resets``
     - each reset alone in mid-traffic and all together, at the minimum
       length, across the cycles of each crossing; an access in the first cycle
       after each reset, which gets ERROR after ``hresetn`` and ``core_rst_n``
       and OKAY after the lane resets; hresetn during a configuration write
   * - ``ahb``
     - register kinds, W1C, ERROR responses; demap words dropped back to back
       for a full queue and for a path without a region
   * - ``backpressure``
     - map backpressure and the three-cycle rule; a receive queue of six rows
       at half its map rate; a start queued right behind a cut start
   * - ``calendars``
     - lane-confined, round-robin and random calendars, two paths of 40
       positions (halves and interleaved) and one path of 80 at line rate;
       ``tx_clk`` stopped for two to four periods at a time, so that the lanes
       refuse entries
   * - ``receive_rules``
     - cases run one after another from a core reset: an empty path mapped
       at one word per carry; short ``map_ready`` hold-offs repaid; a read
       granted behind a held read of the same path; a receive region written
       to 0 rows and back, in a gap and inside a packet; OH_INTERVAL 8 with
       one lane late; OH_INTERVAL 8 with one lane 19.25 to 20.75 entries
       late, which must raise the range alarm; the longest run of
       ``map_valid`` low while a path is due after hold-offs of 4 to 40
       cycles (``+case=NAME`` runs one)
   * - ``transmit_rules``
     - the closing rule at a start inside an open packet (six or fewer and
       eight client blocks); the drop after a transmit region change; a
       packet cut on the lanes by a region change, a packet that never
       reached them, and one closed by an underrun before the change; a
       region change while a short packet's start waits to be read whole; a
       packet read while an underrun's terminate is owed and then moved by a
       region change, which goes out ended only when the path took its start
       before the change and leaves nothing otherwise, also with the word
       decisions held until the terminate's word; a packet read by a path
       that then loses its positions and is moved by a region change, which
       leaves nothing; a start word in flight when an empty queue takes its
       new region; a slow path moved while it waits for its framer; five
       paths of packets of 10 to 16 blocks on an even calendar; eight
       paths of packets of 2 to 6 blocks on a random calendar; one path on
       77 positions with packets of 2 to 6 blocks and 0 to 3 idles; eight
       paths of 2 to 6 positions on six-row regions, handed back-to-back
       packets of 2 to 6 blocks as early as the demap rate bound allows; the same bound on one
       path of 80 positions, each packet handed after a pause with its start
       in the last place of its word; the same on two paths of 40 positions,
       one in each half of the round, which fails and runs only when named
       (``+case=demap_bound_40``, review K19)
