Bursa-MAP interface
===================

This note gives what is seen at the ports and registers of ``bursa_map`` and of
its lane partition ``bursa_lane``. The behaviour behind them is in the plan
(``doc/plan.rst``). Times are at the pins, bits are numbered from 0, and block 0
of a multi-block bus is bits 65:0 and first in time.

Blocks
------

Every bus carries 66-bit blocks as defined by 64B/66B coding. Bits 1:0 are the
sync header (``01`` data, ``10`` control, others invalid) and bits 9:2 are the
block type of a control block. The blocks that the design tells apart are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Sync
     - Type (bits 9:2)
     - Other bits
   * - idle
     - 10
     - 0x1E
     - 65:10 all zero
   * - error
     - 10
     - 0x1E
     - eight 7-bit codes of 0x1E in 65:10
   * - start
     - 10
     - 0x78
     - any
   * - terminate
     - 10
     - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - any
   * - OAM
     - 10
     - 0x4B
     - O code (bits 37:34) 0xC
   * - overhead
     - 10
     - 0x4B
     - O code 0x5, see below
   * - other
     - 01 or 10
     - anything else
     - carried unchanged

A block with sync header ``00`` or ``11`` is errored. It is replaced by the
error block at the lane and counted.

The overhead block carries D1 in bits 17:10, D2 in bits 25:18 and D3 in bits
33:26; bits 65:38 are zero.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - C
     - D1 bit 0
     - calendar in use for this period (0 = A, 1 = B)
   * - CR
     - D1 bit 1
     - calendar request: the sender has its other calendar ready
   * - CA
     - D1 bit 2
     - calendar acknowledge: the receiver has its other calendar ready
   * - lane
     - D2 bits 1:0
     - lane number of the sender
   * - check
     - D3
     - ``~(D1 ^ D2)``

An overhead block passes its check when the sync header, type and O code are
right, the check byte matches and all reserved bits (D1 7:3, D2 7:2, 65:38) are
zero.

Ports of ``bursa_map``
----------------------

All wide buses are on the south edge. From west to east: lane 0 receive
(``rx_data0``, ``rx_fclk0`` at its centre), lane 0 transmit (``tx_data0``,
``tx_fclk0`` at its centre), and so on to lane 3 transmit, then ``map_*`` and
``demap_*``. Clocks, resets, test and AHB ports are on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rx_data0`` .. ``rx_data3``
     - in
     - 264
     - ``rx_fclkL`` rising
     - four received blocks per cycle, block 0 first
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - in
     - 1
     -
     - forwarded receive clock, 390.625 MHz
   * - ``tx_data0`` .. ``tx_data3``
     - out
     - 264
     - ``tx_fclkL`` falling
     - four transmitted blocks per cycle
   * - ``tx_fclk0`` .. ``tx_fclk3``
     - out
     - 1
     -
     - ``tx_clk`` inverted, forwarded with the data
   * - ``map_data``
     - out
     - 528
     - ``core_clk``
     - eight blocks of one path
   * - ``map_path``
     - out
     - 5
     - ``core_clk``
     - path number of ``map_data``
   * - ``map_valid``
     - out
     - 1
     - ``core_clk``
     - word valid
   * - ``map_ready``
     - in
     - 1
     - ``core_clk``
     - framer takes the word
   * - ``demap_data``
     - in
     - 528
     - ``core_clk``
     - eight blocks of one path
   * - ``demap_path``
     - in
     - 5
     - ``core_clk``
     - path number of ``demap_data``
   * - ``demap_valid``
     - in
     - 1
     - ``core_clk``
     - word valid
   * - ``demap_ready``
     - out
     - 1
     - ``core_clk``
     - we take the word
   * - ``hsel`` .. ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (``haddr`` 32, ``htrans`` 2, ``hwrite``, ``hsize`` 3, ``hburst`` 3, ``hprot`` 4, ``hwdata`` 32)
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock; also the test clock of every domain in shift
   * - ``tx_clk``
     - in
     - 1
     -
     - 390.625 MHz transmit clock
   * - ``hclk``
     - in
     - 1
     -
     - 250 MHz AHB clock
   * - ``core_rst_n``, ``tx_rst_n``, ``hresetn``, ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - asynchronous
     - active-low domain resets
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static in each mode
     - 1 and 1 in shift, 0 and 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     - ``core_clk``
     - chains 0 to 15 at the top, 16 + 8L to 23 + 8L in lane L

Framer link
~~~~~~~~~~~

A word moves on a rising ``core_clk`` edge at which valid and ready are both 1.
Valid, data and path stay unchanged until the word has moved. On the map side
``map_ready`` is captured by a register at our pin, so a word is offered while
ready is low and is held there. A word offered while ``map_ready`` is low
moves at the first edge at which it is high, and up to two more words stored
behind it follow at the next edges while it stays high. With ``map_ready``
high, ``map_valid`` is never low for more than eight consecutive rising edges
while some path is due. A path is due when it has map credit from its RATE,
its receive region is enabled, and in the cycle before it held at least eight
blocks beyond the words already chosen for it, or held none and had no packet
open and no read with blocks on its way, or it waits with a start for the
start level, or has owed two words for 15 cycles with no read of it on its
way (the plan, section Map scheduler and framer output). Every word the
framer holds off is owed to the path's rate, which can bank seven words,
counting the words given back from the pipeline when the hold-off is seen.
A hold-off of up to four cycles in every 100 cycles is repaid in full on a
path of 80 positions whose map rate is 0.2 % to 0.8 % above its slot rate.
The map can then lag by up to seven words, which it sends back to back at
one word per cycle. A longer or more frequent hold-off is lost from the map
rate. ``demap_ready`` is 0
while ``core_rst_n`` is asserted, falling with it, and rises at the fifth rising
edge after ``core_rst_n`` rises (the sixth when the rise meets an edge). A demap
word is dropped and counted in ``DEMAP_DROPS`` when its path has no enabled
transmit region, when its queue is full, or when it has client blocks and all
of them fall in the path's drop up to a start block. A drop never holds
``demap_ready`` low.

After a reset of the core, a transmit queue overflow or a region change, a
path drops its demap words until a start block is taken. While it drops, a
start word is dropped as well, and counted, when one of the path's words
taken at the three rising edges before it was offered to the queue, and the
drop then goes on to the next start word. A word is offered when it is not
dropped ahead of the queue (it is written whole or from its start, or the
error block and the terminate are written alone for it), whether or not the
queue then takes it.

If the blocks already queued for the path end inside a packet (their last
start has no terminate after it) when a start arrives, whether or not the
path drops, the packet is ended on the lane with an error block and a
terminate 0x87 before that start goes out. A terminate ahead of the start in
the same word ends the packet instead, unless the path drops it:

- A start word with six client blocks or fewer from its first start on is
  written from that start on, behind the error block and the terminate.
- A start word with seven or eight client blocks from its first start on is
  dropped and counted once, and the error block and the terminate are
  written alone. The words of the same path taken at the next three rising
  edges are dropped as well, and counted when they hold client blocks. The
  path's next start after them is taken whole, with nothing ahead of it.
- If the queue refuses the two blocks, the packet stays open and the next
  start is treated in the same way.
- If the path runs out of queued blocks first, the packet is cut at that
  underrun (error block, terminate, then idles) and the next start is taken
  whole.

A change of the transmit region (TX_REGION written to 0, moved or resized)
ends the path's stream on the lanes as follows:

- A packet whose start has gone out is sent on up to the last of its blocks
  already read. If these end inside the packet, it is ended there once, with
  an error block and a terminate 0x87.
- A packet whose start has not gone out leaves nothing on the lanes. None of
  its blocks go out, whether they were still in the queue or already read,
  and whether or not the path has positions in the transmit calendar at the
  time.
- The first start after the change is taken whole.

A start has gone out once a word for the lanes has taken it before the change
takes effect. A word is taken nine cycles before it is offered to a lane, or
earlier while the lanes do not take their entries, so when ``tx_clk`` stops
a start may have gone out in this sense with nothing of it yet at the pins.

Lane receive and transmit
~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_dataL`` is valid from 200 ps before to 200 ps after each rising edge of
``rx_fclkL``. Every ``tx_dataL`` transition falls within 150 ps of the falling
``tx_fclkL`` edge, so the far end samples on that falling edge with 1.13 ns of
setup and hold. Each lane carries one overhead block and then ``OH_INTERVAL``
rounds of 20 calendar slots, repeatedly.

The receive lanes may be skewed by up to L entries of four blocks (2.56 ns
each), from the earliest lane's period start to the latest's. With a period
of P = 5 x ``OH_INTERVAL`` entries, L is the smaller of 118 and P / 2 - 2
rounded down, so the full 300 ns is taken from ``OH_INTERVAL`` 48 on (18
entries at 8, 38 at 16, 78 at 32 and 115 at 47). A skew from L + 1 to
P - L - 1 entries raises ALARMS bit 1, and STATUS bit 4 stays 0 with no
receive block sent to the framer. A skew of P - L entries or more cannot be
told from the skew a period shorter the other way, since the overhead
carries no period number, and the lanes are aligned on starts a period
apart with no alarm. Below ``OH_INTERVAL`` 48 the lanes' skew must therefore
be at most L entries. The skew is counted in entries as they reach
``core_clk``, so a skew within one entry of a bound may fall on either side
of it, and a skew of half a period always raises the alarm.

AHB-Lite
~~~~~~~~

The slave takes 32-bit transfers only (``hsize`` = 2, aligned); other sizes
and unaligned addresses get an ERROR response. ``hburst`` and ``hprot`` are
ignored, so bursts are taken as single transfers, and only ``haddr`` bits 11:2
are decoded (``hsel`` selects the 4 KB window). Transfers with ``htrans`` IDLE
or BUSY get an OKAY response with no wait. Reads of undefined addresses return
0, and writes to them are ignored, with an OKAY response. An ERROR response
takes two cycles: ``hresp`` high with ``hreadyout`` low, then both high.

Every register lives in the ``core_clk`` domain. At the end of a transfer's
first data-phase cycle the slave loads the address, direction and write data
into holding registers that no reset clears, and toggles its request. It holds
``hreadyout`` low until the core's acknowledge has come back, and one cycle
more. At the nominal clocks a transfer has six or seven wait states.

Neither reset alone can replay an access or lose one silently. ``hresetn``
leaves the request toggle, the holding registers and the slave's synchronizer
of the acknowledge as they are, so the access last completed is not executed
again. ``core_rst_n`` clears the core's acknowledge toggle, but the core takes
no request until the slave has seen the core in reset and returned its request
toggle to 0, so the access last completed is not executed into the freshly
reset registers either.

``hresetn`` never withdraws a raised request. A transfer whose address phase
ended before ``hresetn`` fell is executed exactly once, with its own address
and data, and its response is lost. It is not executed when the core is seen in
reset, or when a request cut by an earlier ``hresetn`` is still outstanding. A
transfer whose address phase had not ended is not executed. A configuration
write cut by ``hresetn`` therefore leaves the old or the new value and changes
no other register. The write data is taken from ``hwdata`` at the end of the
first data-phase cycle, so the master must keep ``hwdata`` valid through that
cycle even when ``hresetn`` falls in it. Should a request cut by ``hresetn``
still be outstanding when the next transfer arrives, that transfer waits for
it.

``hresetn`` sets the slave's transfer state to idle at the first rising
``hclk`` edge after it falls. From the second edge on, ``hreadyout`` and
``hresp`` depend only on the bus (a transfer sampled in reset gets both ERROR
cycles) and not on the state before the reset, so they are known after a
reset from any power-up state. The holding registers and the request toggle
keep their values, as above.

The slave sees the core's reset through a synchronized ready level. In the
table below the ``hclk`` edges are counted from the first rising edge after
the reset pin changes (edge 1), and a transfer is placed by the edge at which
its address phase ends. The edges hold for resets of the minimum length given
in the plan and for ``core_clk`` at 1.0 GHz, and they allow for a synchronizer
that takes a change one edge late. After ``hresetn`` rises exactly at an edge,
the two ERROR edges can become three.

.. list-table::
   :header-rows: 1

   * - Reset
     - Address phase ends at
     - Response
   * - ``hresetn`` falls
     - edge 1 or later, while ``hresetn`` is low
     - ERROR, not executed
   * - ``hresetn`` rises
     - edge 1 or 2
     - ERROR, not executed
   * - ``hresetn`` rises
     - edge 3 or later
     - OKAY, executed once (with the core out of reset)
   * - ``core_rst_n`` falls
     - before edge 1, executed by the core before the fall
     - OKAY or ERROR
   * - ``core_rst_n`` falls
     - before edge 1, not executed before the fall
     - ERROR, never executed later
   * - ``core_rst_n`` falls
     - edge 1 or later, while ``core_rst_n`` is low
     - ERROR, not executed
   * - ``core_rst_n`` rises
     - edge 1
     - ERROR, not executed
   * - ``core_rst_n`` rises
     - edge 2, 3 or 4
     - ERROR and not executed, or OKAY and executed once
   * - ``core_rst_n`` rises
     - edge 5 or later
     - OKAY, executed once

A transfer that is waiting when ``core_rst_n`` falls starts its ERROR
response (``hresp`` high, ``hreadyout`` low) by edge 5. A transfer that gets
OKAY has been executed exactly once, by a core out of reset. A core reset
shorter than the minimum can lose the response of a transfer that was
waiting, but never runs a request twice.

Registers
---------

Addresses are byte offsets in a 4 KB window. Every register is 32 bits. Reset
values are those after ``core_rst_n``; ``hresetn`` alone changes no register.
RW registers read back what was written. W1C bits clear when written with 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4255_0010 with PATHS in bits 7:0
     - bits 31:16 0x4255, bits 15:8 version 0x00, bits 7:0 PATHS
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``RX_ACCEPT``: our receive side has its other calendar ready, so
       CA is sent when CR is received, cleared when the receive calendar in
       use changes; bit 1 ``TX_SWITCH``: write 1 to request a transmit
       calendar switch, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 lane locked; bit 4 deskew aligned; bit 5 receive calendar in
       use; bit 6 transmit calendar in use; bit 7 CR received; bit 8 CA
       received; bit 9 CR sent; bit 10 CA sent; bit 11 transmit calendar
       switch pending
   * - 0x00C
     - ``ALARMS``
     - W1C
     - 0
     - bit 0 no calendar majority; bit 1 deskew range exceeded; bit 2 deskew
       misaligned; bit 3 deskew overflow; bit 4 receive queue overflow; bit 5
       transmit queue overflow; bit 6 receive underrun in a packet; bit 7
       transmit underrun in a packet; bit 8 OAM receive buffer overflow; bits
       12:9 overhead check failed (lane 3:0); bits 16:13 overhead missing
       (lane 3:0); bits 20:17 transmit FIFO underrun (lane 3:0); bits 24:21
       receive FIFO overflow (lane 3:0); bit 25 unexpected calendar switch;
       bit 26 OAM transmit buffer full at a write of OAM_TX_DATA2; bit 27 OAM
       transmit block discarded because its path cannot take it
   * - 0x010
     - ``OH_INTERVAL``
     - RW
     - 1023
     - bits 9:0 rounds per period, 8 to 1023; smaller values are taken as 8
   * - 0x014
     - ``BLOCK_ERRORS``
     - RO, clears on read
     - 0
     - errored blocks received, all lanes, saturating
   * - 0x018
     - ``DEMAP_DROPS``
     - RO, clears on read
     - 0
     - demap words dropped (see Framer link), saturating
   * - 0x020
     - ``OAM_RX_STATUS``
     - RO
     - 0
     - bits 4:0 entries held (0 to 16)
   * - 0x024 .. 0x02C
     - ``OAM_RX_DATA0..2``
     - RO
     - 0
     - head entry: DATA0 bits 31:0 of the block, DATA1 bits 63:32, DATA2 bits
       1:0 block bits 65:64 and bits 12:8 the path; reading DATA2 removes the
       entry
   * - 0x030
     - ``OAM_TX_STATUS``
     - RO
     - 0
     - bits 3:0 entries held (0 to 8)
   * - 0x034 .. 0x03C
     - ``OAM_TX_DATA0..2``
     - WO
     -
     - as OAM_RX_DATA; writing DATA2 queues the entry (dropped with ALARMS bit
       26 when 8 are held)
   * - 0x400 + 4n
     - ``RX_CAL_A``
     - RW
     - 0
     - n = 0 to 19; byte k holds position 4n + k: bit 7 enable, bits 4:0 path
   * - 0x480 + 4n
     - ``RX_CAL_B``
     - RW
     - 0
     - as RX_CAL_A
   * - 0x500 + 4n
     - ``TX_CAL_A``
     - RW
     - 0
     - as RX_CAL_A
   * - 0x580 + 4n
     - ``TX_CAL_B``
     - RW
     - 0
     - as RX_CAL_A
   * - 0x800 + 32p
     - ``RX_REGION``
     - RW
     - 0
     - path p: bits 6:0 base row (even), bits 15:8 rows (even). The path is
       enabled with 6 rows or more and base + rows at most 128; fewer rows
       disable it, and base + rows above 128 disables it and raises the
       receive queue overflow alarm once. A write that changes the region
       makes the path drop its input until the next start block, and also
       flushes the queue when it is not empty (its blocks are dropped). It
       takes effect within ten cycles of the write. A write of the region
       in use changes nothing. Regions
       of enabled paths must not overlap; where they do, both paths carry
       broken packets. Rows per path are given in the plan, section Path
       queues (six for a path of up to four positions)
   * - 0x804 + 32p
     - ``TX_REGION``
     - RW
     - 0
     - as RX_REGION, for the transmit queue, with the transmit queue
       overflow alarm. A flush drops the blocks in the queue and those read
       of every packet whose start has not gone out (see Framer link)
   * - 0x808 + 32p
     - ``RATE_A``
     - RW
     - 0
     - bits 15:0 map rate of path p while calendar A is in use: words per
       cycle times 65,536
   * - 0x80C + 32p
     - ``RATE_B``
     - RW
     - 0
     - as RATE_A, for calendar B
   * - 0x810 + 32p
     - ``PATH_COUNTS``
     - RO
     - 0
     - bits 10:0 blocks held in the receive queue, bits 26:16 in the transmit
       queue

Calendar registers may be written at any time; software writes only the
calendar that is not in use.

Further details of the fields:

- Bit 0 of the base and of the rows of RX_REGION and TX_REGION (register bits
  0 and 8) is not stored and reads 0, so a region is always even.
- OH_INTERVAL reads back the ten bits written. The lanes and the transmit side
  use 8 when it holds less than 8. It sets the receive lane skew that the
  deskew takes and the skew that raises ALARMS bit 1 (see Lane receive and
  transmit).
- A write of CONTROL with bit 1 set sends one switch request to the
  transmit side, and a write with bit 1 clear has no effect. Bit 1 reads 0,
  so a read-modify-write of CONTROL cannot request a switch that software
  did not mean. The pending switch is read in STATUS bit 11, which the
  request sets and the transmit side clears when it switches.
- RX_ACCEPT is cleared by the hardware when the receive calendar in use
  (STATUS bit 5) changes, and it is 0 towards the transmit side already in
  the cycle of the change. CA = 1 is therefore never sent for a calendar that
  software has not written since. Software writes the spare receive calendar
  and sets RX_ACCEPT again for the next switch, once STATUS bit 5 shows that
  the previous switch has arrived.
- While the OAM receive buffer is empty, OAM_RX_DATA0 to 2 read 0 and a read of
  OAM_RX_DATA2 removes nothing.
- OAM_TX_DATA0 and OAM_TX_DATA1 keep their values until written again, and
  the write of OAM_TX_DATA2 queues them with its own bits 1:0 and 12:8. The
  three read 0.
- The registers of paths PATHS to 31, and offsets 0x14 to 0x1C of every path,
  read 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

- The receive and transmit path queues are two-port memories. The writer and
  the reader of one queue can touch the same row in one cycle but never the
  same place, because the reader reads only places counted as held, which
  happens the cycle after the write, and places read become free for writing
  five cycles after the read in the receive queue and four in the transmit
  queue.
- A deskew bank is single-port. A write that meets a read of the same bank is
  held in the lane's one-entry write buffer and written in the next cycle,
  which never carries a read of that bank.
- An AHB write to a register that the core updates in the same cycle (a W1C
  alarm bit and a new alarm) keeps the new alarm.
- Reading OAM_RX_DATA2 while a block arrives: the arriving block is queued
  behind the head, and the head is removed. When the buffer already holds 16,
  the arriving block is dropped (ALARMS bit 8) although the read makes room.
- A write of OAM_TX_DATA2 while 8 entries are held is dropped and raises
  ALARMS bit 26, even when the transmit side takes an entry in the same cycle.
- A CONTROL write in the cycle in which the receive calendar in use changes
  leaves RX_ACCEPT at 0, whatever the value of bit 0. A write in a later cycle
  takes effect.
- A clearing read of BLOCK_ERRORS or DEMAP_DROPS in a cycle that also counts
  returns the count before that cycle, and the counter restarts from that
  cycle's count, so nothing is lost between reads.
- A TX_SWITCH request while a switch is pending has no further effect.

Ports of ``bursa_lane``
-----------------------

The lane ports are on the partition's south edge in the same order (receive,
then transmit) and its core-side ports on its north edge. Every core-side
output comes straight from a register clocked by ``core_clk``, and every
core-side input goes straight to one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rx_data``, ``rx_fclk``
     - in
     - 264, 1
     - lane receive
   * - ``tx_data``, ``tx_fclk``
     - out
     - 264, 1
     - lane transmit
   * - ``core_clk``, ``tx_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n``
     - in
     - 1
     - asynchronous resets, raw from the top's pins
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - test
   * - ``rx_entry_valid``
     - out
     - 1
     - one entry of four calendar slots this cycle
   * - ``rx_entry_data``
     - out
     - 264
     - slots 4k to 4k+3 of one round, slot 4k in bits 65:0
   * - ``rx_entry_start``
     - out
     - 1
     - first entry of a period (round 0, slots 0 to 3)
   * - ``rx_entry_cal``, ``rx_entry_cr``, ``rx_entry_ca``
     - out
     - 1 each
     - C, CR and CA of the period's overhead, with ``rx_entry_start``
   * - ``rx_entry_cal_ok``
     - out
     - 1
     - that overhead passed its check
   * - ``rx_entry_idle``, ``rx_entry_oam``, ``rx_entry_err``
     - out
     - 4 each
     - per block: idle, OAM, errored (replaced by the error block)
   * - ``tx_entry_valid``
     - in
     - 1
     - one entry of four slots offered
   * - ``tx_entry_ready``
     - out
     - 1
     - the entry offered moves at this edge
   * - ``tx_entry_data``
     - in
     - 264
     - slots 4k to 4k+3, slot 4k in bits 65:0
   * - ``tx_entry_start``
     - in
     - 1
     - first entry of a period: the overhead block goes out before it
   * - ``tx_entry_cal``, ``tx_entry_cr``, ``tx_entry_ca``
     - in
     - 1 each
     - C, CR and CA for that overhead
   * - ``lane_config_interval``
     - in
     - 10
     - rounds per period (from OH_INTERVAL)
   * - ``lane_config_lane``
     - in
     - 2
     - this lane's number, sent in D2 and expected in received overhead
   * - ``lane_status_locked``
     - out
     - 1
     - receive overhead lock
   * - ``lane_status_rx_reset``, ``lane_status_tx_reset``
     - out
     - 1 each
     - the lane's receive or transmit path is in reset, as seen by the core
   * - ``lane_status_oh_bad``, ``lane_status_oh_miss``
     - out
     - 1 each
     - one-cycle pulses: an expected overhead failed its check, or was missing
   * - ``lane_status_blk_err``
     - out
     - 3
     - errored blocks in this cycle's entry
   * - ``lane_status_rx_overflow``, ``lane_status_tx_underrun``
     - out
     - 1 each
     - one-cycle pulses: a receive FIFO write dropped, or a run of transmit
       positions sent as error blocks

A transmit entry moves at a rising ``core_clk`` edge at which
``tx_entry_valid`` and ``tx_entry_ready`` are both 1, and at no other edge.
An entry offered while ready is 0 is not taken, so the top offers it again.
The lane samples valid, data and flags only at the edge, so they need not be
held between offers. Ready may fall in any cycle, also while an entry is
offered, and there is no credit for entries after it falls. Ready is 0 while
the transmit write side is in reset, and after that reset the entries taken
up to the first one with ``tx_entry_start`` are dropped.

On ``tx_data`` the overhead block appears every 1 + 20 x ``OH_INTERVAL``
blocks from the first period start after reset, whatever the entries
deliver. A position whose entry comes late carries four error blocks, and
the late entry is dropped. An overhead whose start entry is missing carries
the last C, CR and CA sent and fails its check.
