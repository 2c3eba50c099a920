Design review
=============

The plan was reviewed before design work by readers with no part in it, who
worked concrete cases through it: ordinary operation, limits, errors and mode
changes, and budgets. A second reading of the plan added cases C1 to C4, and
a review of the specification as changed by them, by a reader with no part in
it, added D1 to D19. The transmit faults found by the bench, the cycle-time
changes after the first top placement and the protocol models' last case are
E1 to E4, and a review of the specification as changed by them, again by a
reader with no part in it, added E5 to E12. Findings of the project's own
checks and of the gate-level runs are F1 to F3, and a review of the later
changes to the closing rule and the deskew crossing, by a reader with no part
in them, added G1 to G3, and a review of the transmit pipelining (lane
slices of the packer, credits per lane) by another such reader added H1 to
H5. Findings of the top's first runs past placement are J1 to J3, and those
of the rebuild of both levels on a new machine J4 to J9, and those of the
top's first routed run J10 to J13, those of lane-12 J14 and J15, that of
the shift views J16, that of the merged registers J17, that of lane-13
J18, that of the top's first drop analysis J19, that of the top's
overflow study J20, and those of the review of the queue rows from x = 600
um (top-17) and of its clock tree J21 to J26, those of top-21's sign-off
J27 and J28, that of top-23's overflow J29, that of top-24's overflow J30,
those of the review of J30 and of the split repair after the tree J31 to
J33, that of top-25's clock tree J34 and that of its review J35, that of
top-25's global routes J36, that of its hold repair J37 and those of the
reviews of J37 and J36 J38 and J39. The faults
found at the top level's pins after the freeze, with the findings of the
reviews of their mends by readers with no part in them, are K1 to K20. Each
row gives the failing case, its severity, the fix now in the
plan (or the reason for none) and the test or run that covers it.
A cover marked *open* has not been seen to run that case yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Paths of equal rate fill one-word gather buffers in step. Sixteen
       lane-confined paths of five slots finish four words at once every 2.5
       rounds, so a round takes 17.5 cycles against 12.8 (293 Gb/s), and a
       round-robin calendar takes 18.75. The deskew buffers overflow in about
       1.2 us.
     - serious
     - Sixteen-block gather buffer per path; the fullest drains up to eight
       blocks a cycle; the deskew read stalls only when a buffer cannot take
       the next word.
     - Reference model stall counts (models document, gather table); bench run
       ``calendars``.
   * - R2
     - Eight paths of ten contiguous slots need two refills a round each, 16
       against 12.8 cycles (320 Gb/s); sixteen paths of five need 14.7. Every
       transmit FIFO underruns.
     - serious
     - Sixteen-block scatter buffer per path, refilled by reads of eight
       whenever eight places are free, most urgent first.
     - Reference model scatter table; bench run ``calendars``.
   * - R3
     - No reserve at packet start. A five-slot path gets seven idles and a
       start block in one framer word, and nothing is left for the next
       position inside the packet. On receive the map rate is above the
       kept rate, so a due instant meets fewer than eight blocks mid-packet.
     - serious
     - START_LEVEL of 24 blocks (or the packet's end held) before a start
       block is sent; idles only at boundaries; regions of at least six rows.
     - Bench run ``idle_start`` and the no-idle-inside-a-packet assertion on
       every run.
   * - R4
     - One queue writer for both queues would face 1.56 writes per cycle.
     - minor
     - One queue writer per path queue.
     - Structure of the RTL (one ``path_queue`` per direction).
   * - R5
     - A one-slot resize with lane 2's overhead errored in the switch period
       keeps calendar A on lane 2 only, and the moved slot's 1,023 blocks go
       to the old path.
     - serious
     - One calendar select per period, the majority of the lanes whose
       overhead passed its check; no majority keeps the old calendar and
       raises an alarm.
     - Bench run ``resize`` with each lane errored in turn.
   * - R6
     - hresetn clears the held address and data of a raised request, and the
       core writes zero to address 0.
     - serious
     - Held address and data take no reset and load only with no request
       outstanding; transfers get ERROR while the core is in reset.
     - Bench run ``resets`` (hresetn in each cycle of a configuration write)
       and ``ahb``.
   * - R7
     - 300 ns is 117.2 entries, so 118 are needed, and pairing period starts
       across 300 ns needs a period of at least 240 entries (OH_INTERVAL 48).
     - minor
     - 118 entries of skew and 10 spare; the limit at shorter periods is in
       D7.
     - Bench run ``deskew`` at 300 ns and beyond.
   * - R8
     - The gather and scatter buffers alone are 33,800 flops at 16 paths, so
       20,000 cells at the top cannot be met.
     - serious
     - Count both levels at the first synthesis and set PATHS nearest the
       planned total; correct the planned sizes instead of padding or cutting.
     - First synthesis counts in the README and runs table.
   * - R9
     - Two 64x256 macros facing one 10 um channel put 1,042 pins on 641
       tracks, and the east-west buses over lane 3 need 840 wires on 731 M6
       tracks.
     - serious
     - Each macro's pins face their own channel or escape over it on M5 and
       M6; the entry bus crosses the macros on M5 and M7; a bus strip of about
       45 um; die about 660 x 165 um.
     - Global routing of the top with no overflow in the lane columns:
       failed on the planned die (top-6), clear with the wider bus strip of
       J1 (top-7, runs/top_route.rst).
   * - R10
     - After 75 ps of setup uncertainty the late side of the transmit window
       is 75 ps, and an unmatched launch path uses 74 ps of it at SS.
     - serious
     - ``tx_fclk`` through an inverter and a delay cell matched to the launch
       registers' clock-to-output; launch registers on their own leaf within
       40 ps; the same output buffer on every pin.
     - Lane timing of ``tx_data`` at SS and FF and the per-lane skew table
       (*open*: needs the routed lane).
   * - R11
     - 36 regfiles bring 7,488 pins, and two groups facing one datapath send
       2,704 nets across the inner column's 2,187 M6 tracks.
     - serious
     - Back-to-back macro pairs with pins facing outward into placement
       strips.
     - Global routing of the east region with no overflow: failed on the
       planned die (top-6); at the die of J1 the regfiles stand clear and
       the overflow left (15,812 tracks at five rounds) lies in the logic
       west of them (top-7, runs/top_route.rst).
   * - C1
     - A path grows from one slot to two and carries 190-block packets. Its
       single rate setting cannot change at the switch period, so a packet
       either runs dry after 48 blocks or overflows a 64-block region.
     - serious
     - RATE_A and RATE_B per path; the accumulator takes the rate of the
       calendar of the latest blocks written into the path's queue.
     - Bench run ``resize``. Paths 0 and 1 carry packets of up to 300
       blocks, longer than the 103 ns switch period, through six receive
       and seven transmit switches of one position between them, with RATE_A
       and RATE_B set. Every block must arrive in order with no queue or
       underrun alarm. With the rate taken from RATE_A alone the run fails
       with error blocks inside path 0's packets.
   * - C2
     - A two-row region cannot reach START_LEVEL, the scatter never reads it,
       and a single demap_ready held low stops every transmit path. The same
       follows for a path with no slots in the transmit calendar.
     - serious
     - Regions under six rows disable the path; demap words for a disabled
       path or a full queue are dropped and counted; demap_ready falls only
       in reset.
     - Bench run ``ahb`` (demap words dropped for a full queue and for a path
       without a region).
   * - C3
     - One path on all 80 slots: a refill loop of four cycles with a
       sixteen-block buffer moves at most 4 blocks a cycle (256 Gb/s).
     - serious
     - Refills chosen one cycle ahead from the coming words' demand, counting
       reads in flight.
     - Reference model one-path and two-path calendars; bench run
       ``calendars`` (one path on 80 positions, two of 40). See also E2.
   * - C4
     - A lane reset in mid-packet starves the path (no idle may be sent), and
       after relock the next blocks join a foreign packet.
     - serious
     - An underrun inside a packet sends an error block, a terminate block and
       idles, then drops input until the next start block; losing alignment
       flushes every path the same way.
     - Bench run ``resets``. Each of nine ``rx_rst_n`` pulses (lane 0 at
       six phases, then lanes 1 to 3) must end at least one open packet, and
       each ends seven or eight. The scoreboards require the error block and
       TERM0, then only idles up to the next start, and fail on an idle
       inside a packet. Without the filter's drop until start after a flush
       the run fails with blocks joined across the gap.
   * - D1
     - Region sizing contradicted the plan's own peaks: a path on 24 positions got 6 rows (48 places) against a peak of 67.
     - serious
     - Peak derived as 40 + 13n/8 places for n positions, with a rows table (6 rows up to 4 positions, 10 for 24, 22 for 80). The map pipeline of E3 makes it 40 + 7n/4 (24 rows for 78 to 80 positions).
     - Bench runs ``workload`` and ``calendars`` program the regions of the table (24 rows for the single path on 80 positions).
   * - D2
     - The three-cycle map_ready rule could not hold: a due path mid-packet with 5 places held is put off for up to 6.4 cycles.
     - serious
     - Due is defined as able to send a word at once; paths are still chosen during a hold-off up to the output depth; the longest gap with ready high is stated (7 edges, 8 after E3).
     - Bench run ``backpressure`` (8 edges).
   * - D3
     - hresetn alone after an odd number of transfers, or core_rst_n alone after a write, could replay the held access.
     - serious
     - The request toggle takes no hresetn; under core reset the acknowledge follows the synchronized request and waiting transfers end with ERROR.
     - Bench run ``resets``. ``hresetn`` in each cycle of a configuration write must leave the old value if the address phase had not ended and the new one otherwise. An OAM block written just before ``hresetn``, with the request level at 0 and at 1, must go out once, and a core reset in each cycle of a write must leave the reset value. With ``hresetn`` clearing the request toggle the run fails with the OAM block sent twice, and with the core taking requests at once after its reset it fails with the write replayed.
   * - D4
     - The switch rule accepted a stale CA = 1 right after a switch, and RX_ACCEPT stayed set for a calendar never written (model findings F1, F2).
     - serious
     - CR for a new request only after CA = 0 has been received; RX_ACCEPT clears itself when the received calendar changes; the receive software rule is stated.
     - Calendar switch model (``make model``) and bench run ``resize``. The far end fails the run on CR = 1 before CA = 0 has been sent since the last switch, and on a switch without a fresh CA = 1, while it holds CA at 1 for four periods between two back-to-back requests. CONTROL must read RX_ACCEPT = 0 after every receive switch. With either rule taken out of the RTL the run fails.
   * - D5
     - A read-modify-write of CONTROL re-raised TX_SWITCH after a switch had completed.
     - serious
     - TX_SWITCH is write-1-to-request and reads 0; the pending state is in STATUS.
     - Bench run ``resize``. CONTROL bit 1 must read 0 while each switch is pending and after it, while STATUS bit 11 shows the pending switch. A read-modify-write of CONTROL that sets RX_ACCEPT after the last switch must make no switch and send no CR = 1 for four periods. With bit 1 reading the pending state the run fails.
   * - D6
     - A transmit FIFO underrun inserted error words, so the lane ran 20 blocks late and the far end misrouted for up to three periods.
     - serious
     - The transmit clock side counts line positions itself; missing entries become error blocks at their positions and late entries are dropped.
     - Bench run ``lock`` stops ``core_clk`` for 60 ns and for 3 us, which underruns every transmit FIFO (the alarm is required). The far end fails the run on any period other than 1 + 20 x OH_INTERVAL blocks and on misplaced blocks once the paths resume. Bench run ``calendars`` stops ``tx_clk`` twenty times with no underrun alarm. With the line position held on a missing entry, ``lock`` fails with overheads missing after 961 blocks.
   * - D7
     - At OH_INTERVAL 47 a 300 ns skew, and at OH_INTERVAL 8 a skew of 2 to 6 entries, can pair starts one period apart and stay misaligned silently.
     - serious
     - A start is held for at most L entries, the smaller of 118 and 5 x OH_INTERVAL / 2 - 2 rounded down, so a late lane's previous start is forgotten before the others deliver theirs. A skew from L + 1 to the period minus L minus 1 (three entries or more around half a period) raises the range alarm with no alignment. The full 300 ns needs OH_INTERVAL of 48 or more, and below 48 the lanes' skew must be at most L.
     - Bench run ``deskew`` at 48 rounds. Lane 1 trails the other three by 300 ns, so their starts arrive when its previous start is 122 entries old, and the lanes must align with no alarm and every receive block in order. At 47 rounds the same run fails with blocks a period apart joined in the paths' packets. Bench run ``receive_rules``, case item8: at 8 rounds lane 1 four entries late locks first and the other lanes follow, and the lanes must align on one period with every receive block in order, or raise the range alarm; it fails on the RTL before the limit (aligned with receive blocks of another period) and passes with it.
   * - D8
     - Region writes stayed pending forever for a path that never empties, and overlaps were undefined.
     - serious
     - A region write to a non-empty path flushes it; a region past row 127 disables the path with an alarm; overlaps are software's fault and stated.
     - Bench run ``ahb``. Path 1's transmit region is moved under traffic and the path must carry packets again. A region write to a path holding 43 blocks that nothing reads must leave its queue empty at the next read. Regions past row 127 must raise both queue overflow alarms once, and a demap word for the path is dropped and counted. With the row bound, the single alarm or the flush taken out of the RTL the run fails.
   * - D9
     - The transmit OAM buffer blocked every path behind a head whose path had no positions.
     - serious
     - Such a head is discarded with an alarm (no enabled region, a full round without its positions, or 2,048 positions without a boundary); a write to a full buffer raises an alarm.
     - Bench runs ``ahb`` and ``oam``. Heads of a path with a position but no region, of a path with a region but no position and of path 31 are discarded with the alarm, and the blocks behind them must go out within 2 us. A head whose path is inside a packet of 2,400 blocks must still wait after 1,500 of its positions and be gone before the packet ends. A ninth write to a full buffer raises its alarm. With any one discard rule taken out of the RTL a check fails.
   * - D10
     - The demap direction had no rate contract, so a transmit resize could not be hitless.
     - serious
     - The framer's per-path content is at most the slot rate of the calendar in use plus a burst of 8 x rows - 32 blocks; calendar first on grow, client first on shrink.
     - Bench run ``resize``. The framer lowers the client rate of the shrinking path before each transmit switch and raises the growing one once STATUS bit 6 shows the new calendar. Every transmit block of both paths must reach the lanes in order, with no queue or underrun alarm.
   * - D11
     - The idle rule contradicted OAM insertion and continuous ordered sets.
     - minor
     - Idles are inserted only outside a packet.
     - No-idle-inside-a-packet check on every bench run.
   * - D12
     - Reset edges at demap_ready and on AHB were not given to the cycle.
     - minor
     - Stated in edges: demap_ready falls after the first edge of core_rst_n and rises at the fourth edge after release; AHB likewise in hclk edges.
     - The bench checks ``demap_ready`` at every edge of every core reset and of the six after it (see E6). Bench run ``resets`` checks the AHB table. A write whose address phase ends after ``hresetn`` falls is not executed, and one that ended before is. After ``hresetn`` rises a transfer gets ERROR at edges 1 and 2 and OKAY at edge 3, and only the write at edge 3 is executed. A write at edge 1 after ``core_rst_n`` falls gets ERROR, a waiting one shows its first ERROR cycle by edge 5, and none is executed after the reset. After ``core_rst_n`` rises a transfer gets ERROR at edge 1 and OKAY at edge 5, where the write is executed.
   * - D13
     - A reset with rx_fclk stopped leaves the FIFO pointers out of step.
     - minor
     - Each clock must run during its reset; a lane whose clock stopped is reset again once it runs.
     - None: a stated rule for the system.
   * - D14
     - OAM blocks of different paths can leave in another order than they arrived.
     - minor
     - Order is kept per path only, as stated.
     - Bench run ``oam`` checks per-path order.
   * - D15
     - 24 paths of six rows need 144 rows against 128.
     - minor
     - At most 21 paths can be enabled at PATHS 24; all at 8 and 16.
     - None: a stated limit.
   * - D16
     - Lane clock frequencies and tolerance were not stated.
     - minor
     - rx_fclk0 to rx_fclk3 share the far end's transmit clock; only phase differs.
     - Bench uses equal lane periods.
   * - D17
     - The tx_entry handshake was stated two ways.
     - minor
     - Plain valid and ready, taken only at an edge with both high.
     - Lane and top RTL agree; bench runs move traffic through it.
   * - D18
     - The transmit content of unused positions was not specified.
     - minor
     - Idle blocks.
     - The far end fails every run on a block other than an idle at a position that carries no path's blocks. Such positions are all of them before the calendars are written, two unused positions and one of path 31 in the random calendars of run ``calendars``, and in run ``ahb`` a position of path 7, which has no transmit region. With unused positions sent as error blocks the runs fail at the first transmitted period.
   * - D19
     - An OH_INTERVAL write mid-period could make a 1,024-round period.
     - minor
     - Sampled at each period start on transmit.
     - Bench runs ``lock`` and ``deskew``. OH_INTERVAL is cut from 48 to 24 rounds 70 to 80% into a transmit period and raised back in ``lock``, and raised from 48 to 49 in ``deskew``. The far end fails the run on a period of neither the old nor the new length and on an overhead missing past both. With only the new length accepted, ``lock`` fails on both periods in flight, so they kept their old length.
   * - E1
     - A path with no position in the transmit calendar was refilled up to
       sixteen blocks ahead, so its six-row queue emptied into the scatter
       buffer and a full queue never dropped or counted a demap word.
     - serious
     - A path reads only while it has had a position in the last ten words
       decided or has one in the two words ahead.
     - Bench run ``ahb``.
   * - E2
     - The word decision did not count the read issued in its own cycle, but
       the refill choice did. After a partial take one path on 80 positions
       fell into a loop of take, stall and cancelled read at 4 blocks a cycle,
       its queue overflowed and underran, and the lanes sent error blocks from
       then on.
     - serious
     - The decision counts the read of its own cycle (words are built four
       cycles after the decision); refills are chosen from the room left now;
       reads stop before a start that fails START_LEVEL.
     - Bench run ``calendars``. Its single-path phase then stops the framer
       three times for 100 ns inside a long packet. Each stop must cut the
       packet with the error block and TERM0 and raise the underrun alarm,
       and from its first start after the stop the path must carry every
       packet whole with no lane FIFO underrun. Without the drop of reads
       after an underrun the run fails with the rest of the cut packet sent
       after TERM0.
   * - E3
     - The first placed top missed core_clk by 966 ps on 18,981 endpoints: the
       corner turn's wide selects fanned out over the whole die, and one reset
       synchronizer drove 38,000 registers.
     - serious
     - Pipeline stages through deskew, gather, filter, path queue and map
       scheduler (map latency eight cycles), register copies per path or
       block, write masks registered per macro, no reset on data storage,
       and eleven kept reset leaves.
     - Top placement (runs table); not within 5% of the period yet (*open*).
   * - E4
     - A packet cut right after its start, with the next start in the last
       slot of the map word (slots 6 and 7), sent an error block and a
       terminate with no packet open.
     - serious
     - The start in slot 6 goes out as an idle and the broken packet is
       dropped whole.
     - Bench run ``backpressure`` (both starts placed in slots 6 and 7).
   * - E5
     - The clock budget split counted each partition with its mean insertion.
       Two partitions of 50 ps skew each, means 46 ps apart and pins placed to
       match, spread their registers by 146 ps.
     - serious
     - The top counts each partition pin with the partition's earliest and
       latest register.
     - Clock tree check of the hierarchy (*open*: needs the top's tree).
   * - E6
     - ``demap_ready`` came from a register only, so a word offered at the
       first edge after ``core_rst_n`` fell was taken while the path was in
       reset.
     - serious
     - The ready register is ANDed with a reset leaf of its own, which is
       cleared asynchronously.
     - Bench run ``resets``: a demap word offered from the first edge after
       ``core_rst_n`` falls is held through the reset and must move at the
       sixth edge after the release. Every run checks that ``demap_ready``
       is low at each edge while ``core_rst_n`` is low and at the five
       edges after it rises, and high from the sixth.
   * - E7
     - Packets of 64 blocks sent back to back, eight a word, start at place 0
       with eight blocks from the start on. After one transmit queue overflow
       the queued stream stays open, every later start needs ten places (error
       block, terminate and eight blocks) and is dropped whole, so nothing is
       ever written and the path loses all its traffic. The RTL already
       cleared the flag when the scatter cut the packet at an underrun, so it
       recovered once the queue had run dry, but the plan did not say so.
     - serious
     - A start whose word has no room for the error block and the terminate
       is dropped, and the two are written alone, which closes the stream
       for the next start. Words of the path in the three cycles until the
       open flag shows that write are dropped too. The scatter's cut at an
       underrun is stated as the other way the stream closes.
     - Bench run ``backpressure`` (transmit queue overflow): short packets
       keep path 7's queue full until a packet is cut eight blocks after its
       start, then packets of 64 blocks must be carried again within 3 us.
       The run failed before the fix. A directed run outside the bench (path
       0 of eight paths, 64-block packets back to back at twice the slot
       rate for 1.5 us) had 3 closing writes and 2 underruns with the fix,
       against 10 underruns without it. The window of three cycles covered
       only the closing write, and the unit run of G1 covers its extension
       to every write.
   * - E8
     - Text that a verifier would trip on: eight instead of ten cycles for a
       region write, one give-back time for both queues, the third cause of
       ``DEMAP_DROPS`` missing from the interface, "five cycles" for an edge
       count, ERROR expected after the lane resets, the word wait rule without
       "short of blocks", three stored words instead of two, and the
       three-cycle rule never stated.
     - minor
     - Each corrected in the plan and the interface.
     - Reading of the corrected text.
   * - F1
     - In the synthesized netlist, ``hreadyout`` becomes unknown at the first
       AHB transfer and ``map_valid`` follows, because one bit of the AHB
       slave's state stays unknown through reset. The RTL hides it, since an
       ``if`` on an unknown takes its ``else`` branch. The state kept its
       value through reset so that ERROR1 could still be followed by ERROR2,
       and synthesis coded it one-hot, so its idle bit was taken from its
       own unknown value.
     - serious
     - The state register resets to idle, and the first ERROR cycle of a
       transfer sampled in reset is kept in a flag of its own, loaded from
       the bus alone. No state bit after ``hresetn`` depends on its
       power-up value.
     - Four-state check on the synthesized top (``reset_x.sh synth``): no
       unknown sample of the 92 control outputs in 1,950 core cycles, and
       the ID and STATUS reads answer OKAY. On the RTL the check does not compile under Icarus
       (``deskew_buffer``, ``deskew_control``, ``path_queue``, ``scatter``,
       ``tx_packer``), so it is *open* there.
   * - F2
     - 33 clock gates at the top have their enable tied high after synthesis,
       and OpenSTA passes no clock through them, so the flow leaves 387
       registers untimed.
     - minor
     - The placement stage removes every clock gate whose enable is the
       tie-high cell's net and clocks its registers directly, before the
       scan flops are swapped in. The 33 gates of the synthesized top (commit
       28579e0) match that rule and no other gate does.
     - Placement log of run top-5: ``clock: 36 clock gates with a constant
       enable removed``. Whether their registers are then timed is not yet
       read from a report (*open*).
   * - F3
     - The gate-level runs of the lane failed at the first clock edge from
       every random or all-ones start state: the bench held ``core_rst_n``
       low from time 0, so it never fell and the reset synchronizers kept
       their start values while the top's assertions read them.
     - minor
     - The bench drops ``core_rst_n`` 0.1 ns before the first clock edge.
     - Gate-level runs of the lane (*open*: sign-off not run again).
   * - G1
     - Every write of a path, not only a closing one, reaches the scatter's
       open flag three cycles after its decision, and a start that ends a
       drop was checked against the stale flag. A path that drops with its
       stream closed and has ten free places takes ``S D D D D D D D`` whole,
       then refuses ``D x8`` (overflow) and the word after it. The start word
       ``S D T I I I I I`` that follows still sees the stream closed and is
       queued whole, so START and seven data blocks are joined to START,
       data, TERM. In the same way a path inside a packet queues ``D D T``,
       overflows on the next start word, and a later start sees the stale
       open flag and puts ERROR and TERM0 between two packets.
     - serious
     - While a path drops, a start is dropped and counted whenever its path
       has a write in the decision, write or update stage, refused writes
       included. The next start reads the flag up to date. This takes in the
       closing window of E7.
     - Unit testbench of ``demap_input`` with a model of the queue's refusals
       and of the open flag, outside the bench. Before the fix it queued the
       joined packet and the stray ERROR and TERM0. After it the start is
       dropped (three words counted instead of two), and a later start ends
       the open packet, or is taken whole behind the closed one. Bench run
       ``ahb`` replays both cases after its last core reset, on two paths
       that have a six-row region but no calendar position, so that nothing
       reads their queues. One has 37 blocks queued with its stream closed
       and the other 40 with it open. Four words then follow at consecutive
       edges: a write that opens the stream (a start and seven data blocks)
       or closes it (``D D T``), a word that the queue refuses, a dropped
       word and the start word ``S D T``. The run requires
       45 and 43 blocks queued and three words in ``DEMAP_DROPS`` each time.
       With the demap input from before the fix it fails with 48 blocks
       queued and two drops in both cases.
   * - G2
     - The gather's ``credit_return`` register drove the deskew controller's
       adder, compare and mux directly over up to 600 um, against the
       plan's rule of a register at each end of the crossing, and a credit
       went round in five cycles instead of the six stated.
     - minor
     - The deskew controller registers the returned credits before its
       adder. Six credits stay, and the loop is the six cycles of the plan.
     - Bench run ``workload``: ``carried_gbps`` 399.12 (at least 398), the
       figure of the five-cycle loop.
   * - G3
     - Text: the plan's closing rule counted six blocks from the start where
       the interface and the RTL count client blocks, and the Deskew section
       had a misaligned entry caught before its first word was offered,
       although the word handshake is gone.
     - minor
     - Client blocks (idles removed) in the plan, and "loaded into the word
       stage" in the Deskew section.
     - Reading of the corrected text.
   * - H1
     - The word decision waited for a late framer word while every lane had
       eight words decided and not popped, but the count includes the nine
       cycles of words on their way to the slices. With PATHS = 8 on the
       contiguous calendar, every path inside a packet and the framer
       stopped for 100 ns, the flag came back as soon as decisions resumed
       and each path's first word waited again. After five to eight such
       waits a lane's FIFO ran dry and all four lanes sent up to six error
       positions (18 of 56 phase and start cases with eight waits).
     - serious
     - The threshold is ten words, the words of one credit loop at line
       rate.
     - Unit testbench of the review around the packer and four lane
       transmit chains: no error position in 168 runs with ten (one, eight
       or sixteen waits in a row). Bench run ``backpressure`` stops the
       framer six times in mid-traffic, eight paths on the contiguous
       calendar each inside a packet of 300 to 600 blocks. Its demap words
       stop for 25 to 100 ns, ``map_ready`` is low for the first 40 ns, and
       the framer then catches up with its banked credit. Paths that run
       dry end their packets with ERROR and TERM0 (30 cut in the run). No
       transmit FIFO underrun or run of error blocks may appear, and nothing
       may be lost or reordered from each path's first start after a stop,
       in either direction. With the threshold put back to eight the run
       still passes, so it covers the recovery but not the review's case of
       waits in a row (*open*).
   * - H2
     - A lane whose transmit side is in reset drops its entries at once, so
       its count stayed near eight and cancelled the wait for the others: a
       framer word two cycles late cut a packet. Only reachable while the
       lanes' reset synchronizers differ by a cycle.
     - minor
     - A lane in transmit reset counts as covered, from its reset registered
       at the decision.
     - Bench run ``resets``: every lane is held in transmit reset for about
       400 ns while the framer holds back its words for 120 ns of it, and no
       transmit underrun may be raised before the release. With the reset
       term taken out of the cover flag the run fails with that alarm, since
       the slices then drop their entries at once and the decision runs
       ahead of the framer. One lane in reset while the others run needs
       their synchronizers a cycle apart, which the pins cannot bring about,
       so the review's unit run of that case stays unrepeated (*open*).
   * - H3
     - Text: the cover derivation claimed three words in a slice or on the
       way when the wait ends, where a return can leave one entry, and it
       covered a single wait only.
     - minor
     - Derivation replaced by the loop argument of H1.
     - Reading of the corrected text.
   * - H4
     - Text: the counts were said to sit at 13 to 15 words, where they reach
       16, so an assertion of at most 15 would fail.
     - minor
     - 13 to 16 words, at most 16.
     - Reading of the corrected text.
   * - H5
     - Text: the reset section had every pipeline cleared at the first edge
       and every region released at the same edge, which the packer slices
       are not.
     - minor
     - The slices' two extra edges are stated.
     - Reading of the corrected text; the review's unit runs of core and
       transmit reset alone in mid-traffic at six start phases lost no
       entry.
   * - J1
     - The top synthesizes to 259,737 cells against the 40,000 planned, and
       on the planned die (717.12 x 179.28 um) its 5.63 m of wire fill 67.7%
       of every routing layer. Global routing overflows by 402,670 tracks,
       worst over the lane columns and among the regfiles.
     - serious
     - The bus strip grows from 45 to 90 um, which makes the die 898.56 x
       224.64 um at the same 4:1 outline. The size is open. Top-13's
       synthesis holds 60,809 flip-flops and clock gates, 29,398 of them in
       the gather and scatter buffers, 9,471 in the transmit packer and 5,390
       in the deskew, so a corner turn in memory alone would still leave about
       134,000 cells at the present 4.3 cells a flip-flop. The word registers
       of the packer and deskew would have to shrink with it.
     - Global routing probe of top-6 and top-7 (runs/top_route.rst):
       overflow 402,670 and 15,812 tracks at five rounds.
   * - J2
     - The reset synchronizers' registers (DFFASRHQN, 8 in a lane and 18 at
       the top) are on no chain, where the plan puts a scan mux in front of
       each. They cannot be loaded or observed in shift.
     - minor
     - The scan stage takes them onto the chains of their own clock tree.
       Each gets an AO22 in front of D that selects the chain when scan_en
       is high, with an inverter for the other product, and keeps its
       asynchronous clear, which test_mode holds released in shift. A reset
       synchronizer's release register follows its first stage on the chain.
       The scan shift simulation counts them with the scan registers, so a
       register of either kind that no chain reaches fails it.
     - Scan shift simulation: on the final netlists of lane-10 (before the
       change) it fails with the 8 registers on no chain; on the scan stage
       run on the placements of lane-10 and top-11 it passes with 6,582 of 6,582
       and 86,399 of 86,399 registers on chains, and with an AO22 that is
       not selected by scan_en alone it fails. The crossings check passes
       on that scan stage of the lane.
   * - J3
     - The tree builder puts the partitions' core_clk pins on the clock gate
       tree, which reaches them as late as the gates (496 to 526 ps in the
       trials), so the partitions' registers come 65 to 95 ps after the
       top's mean. A delay chain can only add to that.
     - serious
     - The pins are taken off before the tree and each is fed by a buffer
       from the nearest tree net that reaches it early enough, then matched
       by a delay chain. A pin that still comes late is fed again from an
       earlier level.
     - Clock tree stage of top-7 (runs/top_route.rst).
   * - J4
     - The lane's timing view gives ``tx_fclk`` both output transitions on
       both ``tx_clk`` edges. The inverter makes only the opposite one, and
       the other two carry delays that no path has (-943 ps in the routed
       view of lane-8), which the top's capture path of the transmit window
       takes. The transmit groups read -1,146 ps after the top's tree.
     - serious
     - The view keeps only the falling output on the rising edge and the
       rising output on the falling edge. The abstract stage fails unless it
       removes exactly those four tables.
     - Lane views of lane-10; the transmit groups at the top's tree stage of
       top-9 (runs/top_second_route.rst).
   * - J5
     - The tree builder, run without its insertion-delay balance so that it
       would not add a long chain at the root, left the top's registers
       spread from 171 to 871 ps (top-7) and the lane's from 94 to 209 ps
       (lane-9, whose hold then missed by 33 ps). The port budgets count
       from the mean, so the early and late registers miss hold in shift
       and the clocks check.
     - serious
     - Both levels build with the builder's balance again. At the top a
       balance stage then pads the early leaf nets with buffer chains up to
       the 90% arrival.
     - Clock tree stages of lane-10 and top-9 (runs/top_second_route.rst).
   * - J6
     - The lane's router ran six nets into the die margin on the east side
       (up to 85.6 um against a core edge of 85.32 um). The abstract's
       obstructions followed, and the top's power grid could not repair the
       rails above the row of lanes (PDN-0179).
     - serious
     - Global routing blocks the margins of die sides that carry no pins,
       and the final stage takes the blockages off.
     - Top power grid stage on lane-10's abstract (top-9).
   * - J7
     - The ECO round's detailed routing stopped on a scan enable pin that
       had lost its access point (DRT-1231), on a net the round did not
       touch. Routing again in the same session stayed at 93 violations
       through every pass.
     - minor
     - The round takes that net's wires off, saves its database and stops,
       and the Makefile resumes the routing in a new session, up to three
       times.
     - ECO round of lane-10: resumed once, routed with no violation.
   * - J8
     - The flow's own timing report, which extracted the routed lane in its
       session, read lane-10's hold at FF as -11.6 ps (six scan hops
       without a buffer). The ECO round, which reads the extracted SPEF,
       and the sign-off read +10.0 ps on the same database. Extracted in
       the session, the lane's clock arrivals came out 27 to 37 ps earlier
       at FF and 47 to 61 ps earlier at SS than with the SPEF that the final
       stage wrote from the same database with the same rules. The lane's
       timing views were written the same way, so they gave the top a lane
       latency about 50 ps too early at SS. Why the two readings of one
       extraction differ inside OpenROAD was not traced.
     - major
     - The timing report and the view sessions read the SPEF that the
       routed stage's extraction wrote, and stop if it is missing; the lane's
       views were written again.
     - Lane-10's final timing report on its SPEF: FF hold +10.0 ps and SS
       transmit setup +42.6 ps, the sign-off's figures; core_clk
       insertion 240.5 to 270.3 ps at SS (193.2 to 208.5 before). The top
       built on the earlier views (top-10) is timed by the sign-off with the
       new ones.
   * - J9
     - In the gate-level runs every register without a reset starts at a
       random value. From one of the three random starts the transmit
       packer's assertion (``word_seen == loading``) fired at the first clock
       edge, before the slice's own reset registers had been cleared, and
       every test of lane-10's gatesim failed on both netlists.
     - minor
     - The bench holds the design's assertions off from time zero until the
       first reset has been released in every domain.
     - Second sign-off run of lane-10: gatesim passes 20 of 20 items, from
       three random starts and from all ones, on both netlists.
   * - J10
     - The path queues' write mask had one copy register for each place a
       regfile macro's row falls in, so one register drove up to 64 of the
       macro's mask pins. The pins stand in one column on the macro's edge,
       and slew repair chained 15 BUFx16f along it: on top-10 the worst
       core_clk path after repair (-228.6 ps at SS) ran from such a copy
       through the chain, 1.07 ns in all.
     - major
     - A copy register for each group of eight mask pins. A place boundary
       falls on a multiple of 72 bits and a group starts on a multiple of 8,
       so no group straddles two places. The path queues hold 288 copies
       against 72; the synthesized top has 260,761 cells against 259,737.
     - The bench (19 of 19 items) on the change. The top's timing with it
       (top-11) is *open*: the top routed this session (top-10) was built
       before it.
   * - J11
     - The row right above the lanes (top-10, row 278 at y = 76.14 um, x = 0
       to 345.8 um) starts exactly on the lanes' halo, where the core grid's
       M5 straps end. Its lower rail meets no strap fully, so it gets no via,
       and the sign-off's grid check found 430 VSS pins of its taps, end
       caps and fillers cut off; LVS reported the same net as open.
     - serious
     - The floorplan removes that row over the lanes together with the taps
       placed in it, and the power grid stage runs check_power_grid on VDD
       and VSS, which stops the flow on a cut-off pin.
     - The top's power grid stage on the floorplan before the change fails
       (PSM-0069, the row's taps unconnected) and passes after it, and the
       sign-off's grid check passes on top-11's routed database.
   * - J12
     - The four-state reset simulation of top-10's final netlists left
       scan_out[16] to scan_out[47] unknown in function after reset. They
       are the lanes' chain ends, registers with no reset that the RTL's
       tied-low scan_out does not show.
     - minor
     - Each scan_out port of the top leaves through an AND2 with
       test_mode, added by the scan stage, so it is low in function and
       passes the chain in both test modes.
     - The own four-state reset simulation on top-11's final netlists of
       both levels: no unknown sample in 1,950 samples of 92 outputs (512
       on top-10).
   * - J13
     - The sign-off's RTL comparison of the top's netlist left 13,785 of
       the RTL's registers without a partner, and with them the next states
       of 16,059 registers and the output demap_ready unproved. Synthesis
       widened the memories that the register arrays become (the scatter's
       store[8][16] came out as two words of 4,224 bits) and named their
       registers by the widened words; a merged read register and an FSM's
       old state register came out with generated names.
     - major
     - The synthesis script runs the coarse steps itself, with memory
       widening and read-register merging off and without FSM recoding.
       The top then synthesizes to 260,656 cells (260,761 before) with
       every array register named as in the RTL.
     - The RTL comparison on the synthesized netlists: the lane passes, and
       the top has 374 RTL registers without a partner (13,785 before) and
       its macro inputs proved, while the scatter's store (8,448 registers),
       215 other registers and demap_ready still differ, behind registers
       that the two sides name by different aliases (*open*).
   * - J14
     - The ECO round of lane-12 inserted 56 hold buffers and one slew buffer,
       and its detailed routing, which also rips up neighbouring nets,
       routed test_mode again without the piece that reached its port on the
       north edge. The router reported no violation, and the sign-off's
       routing, lvs and parasitics checks failed on the open.
     - serious
     - After the ECO's routing, every routed net with a port is checked for
       a wire shape on the pin's layer over the pin (a port that abuts a
       partition's pin needs none). A net that misses it loses its wires,
       and the round is resumed in a new session, up to three times.
     - The check finds test_mode on lane-12's ECO database and nothing on
       its routed database before the ECO or on top-11's ECO database; the
       resumed routing and the lane's second sign-off run are recorded in
       the lane-12 run record.
   * - J15
     - The Makefile marked every file intermediate (.SECONDARY with no
       prerequisites). With a stage output missing, make then compared the
       dates of the files behind it and reran stages whose inputs had not
       changed: a call for the top's global placement synthesized it again.
       The ECO recipe also ended in an exit status of 1 after a first
       attempt that succeeded, which deleted the ECO database. Lane-12's
       build stopped there.
     - minor
     - No file is intermediate (.NOTINTERMEDIATE), and the ECO recipe exits
       0 once its routing and port check pass.
     - A reproduction with stand-in tools outside the project: the old
       Makefile reran twelve lane stages for a missing ECO database and the
       new one reruns that stage alone. Lane-12's ECO database was kept by
       a hard link when the old recipe deleted it.
   * - J16
     - The lane's timing views were written from its function SDC alone, so
       in shift the top launched tx_data from the lanes' tx_clk pins and
       checked rx_data against rx_fclk, where the lanes clock both sides
       from core_clk through their test muxes. The quiet tx_clk reached the
       lanes 147 to 187 ps after the die pin while the port budgets count
       from core_clk's mean (836 ps at SS), and the sign-off's shift output
       hold at the transmit ports missed by 379.7 ps on top-11. The receive
       side passed by 719 ps against a clock that reaches no register.
     - serious
     - Each corner's view holds a function and a shift model, each written
       in a session of its own from its mode's SDC, with ``when``
       conditions on test_mode, so the top's case analysis takes the
       mode's arcs. The shift model is written with scan_en free, and the
       tree builder's insertion figures stay those of function.
     - The sign-off's sdc and slack checks on top-11 with the joined views
       (``runs/top11_shift_views.rst``): shift output hold passes at SS and
       misses by 20.4 and 35.2 ps at TT and FF, where lane 3's core_clk pin
       arrives 75 ps before the other lanes'; flat timing and the views now
       agree on where the boundary misses lie.
   * - J17
     - The RTL comparison of J13 still left 374 of the top's RTL registers
       without a partner, and the scatter's store (8,448 registers), 215
       other registers and demap_ready differed. Synthesis had merged
       registers of equal next state and no reset value, 237 register bits
       into 102 flip-flops: kept copies (the gather's flush_path and
       store_held, joined bit by bit by word reduction whatever their keep
       attribute), demap_ready's register with the input copies, the
       queues' read stages with the scheduler's and the scatter's records,
       and values that the RTL held twice. In the RTL the registers of such
       a pair start apart, so neither had a partner, nor any register that
       reads them. The queues' region base, size and last row also lost
       their constant low bit as memory words, which renumbered the bits.
     - major
     - Synthesis keeps every flip-flop through the generic steps and word
       reduction skips kept cells, so no two registers are merged, while
       constant registers are still removed. Where the RTL held one value
       twice it now holds it once: the queue's overflow and its path are
       the write stage's registers, the serializer's word calendar is
       rx_cal, the scheduler's error and terminate marks are one register,
       the demap's late selects are its selects two places on, and the
       queues keep a region in row pairs. The top synthesizes to 259,126
       cells (260,656 before) and the lane to 16,587 (16,618).
     - The RTL comparison on the synthesized netlists: the top passes (all
       60,441 registers and 1,629 outputs proved), and so does the lane.
       The bench (19 of 19 items) on the change.
   * - J18
     - The ECO round of lane-13 was resumed three times and then stopped:
       twice on a pin without an access point (DRT-1231) and once on
       test_mode's port, as J14 handles, and then with a net of the receive
       entry output left apart by the router (DRT-0206, rx_entry_data[180]
       with one pin not reached). The router names such a net only on its
       standard output, and the round had no case for it, so the lane's
       build failed and deleted the ECO database.
     - serious
     - On DRT-0206 the round is saved as it stands and resumed. The
       Makefile reads the nets that the router left apart from the last
       session's log and passes them to the next, which takes off their
       wires before routing again. A round may be resumed five times.
     - Lane-13's build (see the lane-13 run record).
   * - J19
     - The sign-off's drop analysis of top-11 reads 2.50% on VDD and 2.48%
       on VSS against the top's share of 2.0%, at the receive queue's
       register files at the east end. A register file draws 6.5 mW (its
       two clock pins take 5.4 mW at 1 GHz), and its current ran along its
       M4 pins to one or two core M5 straps off its middle, then along M6
       for up to 6.6 um to an M7 strap. The last 9 um of the core had no M7
       strap.
     - serious
     - The register files and tag memories get grids of their own with M5
       straps on their middle (and M6 straps on the tags, which are 6 um
       high), every M6 and M7 crossing gets 21 cuts, and one more M7 pair
       stands at the east edge.
     - Sign-off ir on top-11 (fails as stated). Our own estimate of the new
       grid, which reproduces top-11's figures within 3%, gives 1.35% and
       1.37%. Top-14's placement with the new grid reads -47.1 ps of setup,
       and its route probe overflows by 2,351 tracks against top-13's 2,549
       (``runs/top13_route.rst``). The sign-off on a top built with it is
       *open*.

   * - J20
     - Top-13 and top-14 overflow global routing by 13,480 and 14,020
       tracks, nearly all horizontal. 78% lies within 10 um of a
       back-to-back pair of register files, and 40% over the transmit
       queue's row, at the pairs that stand inside the gather's and the
       scatter's bodies. A register file blocks M1 to M4, so the corner
       turn's own east-west wires cross a pair on M6 alone.
     - serious
     - The queue rows start at x = 600 um, east of the area that the
       gather, the scatter and the receive filter need at the placement
       density (floorplan notes, Path queues), with the AHB pins centred at
       520 um. The derivation stands in the floorplan notes and both
       figures in the top's settings. With the transmit row near the south edge (top-15) the
       scatter followed it across both rows (route probe 6,487 tracks
       against 2,351), and with the rows from 520 um (top-16) the scatter
       still spanned the rows' west end (8,324 tracks), so neither was
       kept.
     - Top-17 to top-19 (``runs/top18_route.rst``): no register-file pair
       lies in the gather's or the scatter's body, and global routing
       overflows by 4,575, 4,725 and 3,194 tracks. What remains lies over the
       deskew columns of lanes 2 and 3 (J23) and in the scatter buffer's
       crossbar at x = 500 to 550 um, where no macro stands (J24). A top
       that routes without overflow is *open*.
   * - J21
     - Top-17's three worst placed paths run from the transmit reset leaf
       at x = 739 um to the packer's first slice reset registers at x = 97
       to 330 um (-153.6 ps). The packer takes the reset through two
       registers of its own per slice so that one wire need not cross the
       die, but the placer put both beside the slice.
     - moderate
     - The placement stage puts each such relay register (``relay_registers``
       in the top's settings) midway between the register that drives it and
       its loads before repair.
     - Top-18's placement: core_clk setup -29.3 ps on 16 logic endpoints,
       none on the resets.
   * - J22
     - The memories' clock pins were hung after the tree on the nearest free
       leaf of the register tree, one pin to a leaf. Lane 3's bank 0
       payload macro took a leaf 63 um away and came 100 ps after the
       registers' mean (846.6 ps), the east-end register files up to 834 ps.
       Their write data then missed hold by up to 169 ps at FF, and repair
       put 19,768 hold buffers into top-17, 2,245 of them in lane 3's deskew
       column, which global routing overflowed by 1,660 tracks.
     - serious
     - Each memory clock pin is fed after the tree like a partition pin, by
       a buffer of its own from the nearest tree net that reaches the
       registers' mean arrival in time.
     - Top-18's balance stage: 726.7 to 823.3 ps over 60,097 sinks (96.6 ps
       against top-17's 161.9); hold before repair at FF falls from -168.8
       ps (TNS -527.6 ns) to -119.9 ps (TNS -352.2 ns), and the lane 3
       column from 2,245 hold buffers to 1,535.
   * - J23
     - The partitions' clock pins are matched to the top registers' mean
       arrival when the tree is built, but the balance stage then moves that
       mean 46 ps later (top-18: 710.1 to 755.7 ps). Every lane output into
       the deskew then needs hold delay (556 endpoints from lane 3 alone at
       -50.8 ps), and the hold buffers in the deskew channels of lanes 2 and
       3 overflow global routing by 966 and 883 tracks, where the nets
       between a lane's two channels cross its bank 0 macro on M6 alone.
     - serious
     - The balance stage gives every partition pin on the balanced tree a
       chain of delay buffers for the move of the mean.
     - Top-19 (``runs/top18_route.rst``): hold TNS before repair from
       -352.2 to -336.3 ns, lane 2's column from 966 tracks of overflow to
       50 and lane 3's from 883 to 669, global routing from 4,725 tracks to
       3,194.
   * - J24
     - The scatter buffer's column select is a crossbar from 64 heads of 66
       bits to 32 part registers. Placed at the placement density between
       its part and store register columns, its own east-west wires overflow
       global routing by about 1,280 tracks at x = 500 to 550 um. The
       placer's estimate (RUDY) inflated only 56 um2 of cells on top-17 and
       does not see it.
     - moderate
     - Global placement takes its congestion from the global router, with
       global routing's layer derating.
     - Top-20 (``runs/top18_route.rst``): the crossbar's overflow falls
       from 1,371 tracks to 344 and global routing's from 3,194 to 1,460,
       for 3.9% more wire; placed setup misses placement's 50 ps on a
       packer path (-65.8 ps), *open*. Setup after global routing reads
       -360.9 ps, on framer input paths where the shift-mode hold repair
       put hold buffers that function setup cannot take (J26).
   * - J26
     - The shift-mode repair fixes hold with the shift constraints alone.
       On top-20 it put HB4 hold buffers on the framer inputs into the
       demap, and function setup after global routing reads -371.7 ps
       there (``demap_data[336]`` to ``u_tx.u_demap.terminate[5]``).
     - serious
     - The function repair lists what lies within 300 ps of a function
       setup miss (setting ``shift_hold_guard``): the endpoints, and the nets
       whose every load pin lies within it. The shift repair does
       not check those endpoints' hold and does not touch those nets; the
       SDC and the sign-off keep every hold check. Both modes in one session
       (OpenSTA's modes) were tried first: the session crashed on the port
       budgets' reference pins with the second mode loaded.
     - Top-21 (``runs/top21_route.rst``, endpoints alone): the shift repair
       finds 788 hold misses against 1,585 and adds 322 hold buffers
       against 452; function setup after global routing -101.9 ps against
       -360.9, the worst still a framer input, delayed on its port net for
       an unlisted endpoint behind the same port, which the net guard of
       top-22 covers. Top-22 (endpoints and nets): 320 hold buffers, and
       after global routing setup -110.9 ps at 463 endpoints, the worst a
       clock gate's enable and no framer input, +20.0 ps after the setup
       repair on the global routes. Its one pass of detailed routing leaves
       127,599 violations against top-21's 128,338, and its extracted SPEF
       reads setup -105.9 ps at SS in the flow's timing; its sign-off is
       *open*. Shift hold left at 26 framer inputs into the demap, up to
       -7.1 ps, *open*.
   * - J25
     - After the tree the top's core_clk sinks arrive at a mean of 753.5 ps
       (top-17) against the specification's 600 ps, 86 ps later than on
       top-14 with the same netlist. The builder clusters the clock gates
       as it would macros, four to a leaf buffer up to 177 um across. One
       such leaf reached a gate 280 um from the other three, about 100 ps
       later than any other gate, and the builder delayed every other gate
       (8 to 18 delay buffers each) and the register tree (a chain of 15
       at its root, 247.5 ps) to match it.
     - serious
     - The builder clusters the gates four to a leaf within 20 um, and a
       clone tile of more than 64 registers is split in four.
     - Top-20 (``runs/top18_route.rst``): builder's delay buffers from 735
       to 639, sinks after the balance stage at 612.9 to 696.1 ps, mean
       643.7 ps (755.7 on top-19); the 600 ps of insertion is still missed
       by 43.7 ps, *open*.
   * - J27
     - Top-21's sign-off drop analysis reads 78.7% (551 mV) on VSS, at the
       lane 0 clock feed buffer (x = 43.1 um, y = 75.6 um). The row that
       starts on the lanes' keep-out (row 276, y = 75.6 um) runs on east of
       the lanes, so the floorplan's removal of J11, which took such a row
       only where it ended at the lanes, kept it. Its VSS rail gets no via
       over the lanes and is joined to the grid only east of them, and the
       drop grows along 344 um of M1 rail to the west end. 372 cells stand
       on it (315 fillers, 13 taps, the feed buffer and about 40 other
       cells). The grid check passes, since every shape is connected.
     - serious
     - The floorplan takes that row off over the lanes before the taps are
       placed, and keeps the part east of them.
     - The top's floorplan stage on top-21's synthesis takes row 276 off
       west of x = 346.68 um and keeps 10,200 sites east of it, and the
       power grid stage's check passes. The drop analysis of a routed top
       with the change is *open*.
   * - J28
     - Top-21's sign-off misses hold at FF by 120.3 ps on 13,321 endpoints
       (the transmit packer, the gather and the deskew of lanes 2 and 3).
       Its register clock pins spread over 621.1 to 779.4 ps at SS, where
       the balance stage, which estimates the clock wires as M5, had its
       register and memory clock pins at 612.9 to 696.1 ps; the global
       routes already give 657.6 to 793.7 ps. The lanes' clock feeds
       differ too: lane 0's pin is fed over 262 um of wire and lane 3's
       over 39 um. Top-20's tree stage put the four pins within 14 ps at
       SS, and at FF on top-21's global routes lane 3's pin comes 83.4 ps
       before lane 0's.
     - serious
     - None made yet. The tree is balanced and its hold repaired on an
       estimate that the routes do not keep, and the top's hold repair on
       the global routes did not finish in 80 minutes on top-22.
     - *open*; the figures are in the top-21 run record.
   * - J29
     - Top-23's global routes overflow by 2,636 tracks, 1,244 of them on
       lane 3's payload pin nets over its bank 0 macro. The placer put the
       read and write cells of lane 3's bank 0 macro in the channel of its
       bank 1 macro and the other way round (131 and 95 pin nets), next to
       the gather, so those nets crossed a payload macro, over which only
       M6 runs east and west. Lane 0's cells stayed in their own channels.
     - serious
     - The payload macros' pin channels have no rows, so their cells stand
       at the column head and their pin nets rise over their own macro
       (Floorplan, Deskew columns). Fences for the pin cells during global
       placement made the placer diverge (GPL-0307), and placement
       blockages were not honoured by the legalizer (2,610 cells outside
       rows), so the rows are taken off in the floorplan before the taps.
     - Top-24 (run record of top-24), on top-23's synthesis: the floorplan
       check passes, and the global routes before the repair on them
       overflow by 1,806 tracks against top-23's 2,634.
   * - J30
     - Top-24's global routes overflow by 784 tracks at lane 3's north-east
       corner (x = 300 to 400 um). Lane 3's transmit entry bus and its
       payload read data turn east there along the lane's edge towards the
       packer, where the bank 1 macro leaves only M6 for east-west wiring.
       Lanes 0 to 2 reach the east region through their column heads. On
       a trial placement of the current synthesis (the lane's placed
       views), 132 of the 264 loads of lane 3's ``tx_entry_data`` pins
       stand east of the lane below the column top, most of them at x =
       380 to 420 um, y = 0 to 40 um.
     - serious
     - The east region has no rows for 40 um east of lane 3, up to the
       column top (Floorplan, Deskew columns).
     - Top-25's global placement: none of the 264 loads stands east of the
       lane below the column top, 239 stand at the column head or above it.
       On a trial placement with the lane's placed views, a five-round
       global route leaves 33 tracks of overflow at x = 300 to 400 um (the
       same route of the trial without the corner stopped on an edge usage
       past the router's limit, GRT-0228). Top-25's global routes overflow
       by 2,842 tracks, 1,292 of the report's at x = 250 to 450 um, most of
       them the gather's column write data in the bus strip above the
       corner (y = 120 to 220 um), against top-24's 784 at the corner.
       Not closed: the corner did not lower the overflow there, and a
       global route of the current RTL without the corner is *open*.
   * - J31
     - Review of J30: the VSS rail at y = 76.68 um runs west over the
       columns, where it meets the grid only in the pin channels. With the
       corner's rows taken off it ends at x = 345.6 um, 36.4 um past its
       last grid stack (x = 309.2 um), and 18 cells stand on that tail,
       among them lane 3's entry buffers. Before the cut it ran on to x =
       600 um with a stack at 352.4 um. The power grid stage's check passes
       on it, since every shape is connected (the same gap as J27).
     - serious
     - The rows between the lanes' and the macros' keep-outs, which run on
       west over the columns, keep their span in the corner.
     - The trial floorplan and power grid of top-25 (the lane's placed
       views): the VSS rail at y = 76.68 um runs from 1.08 to 600.26 um,
       with grid stacks 0.3 um and 4.9 um from its ends, and the power grid
       stage's check passes. The rails were read by a scratch script outside
       the repository, which gave the 36.4 um tail on the cut without the
       fix.
   * - J32
     - Review of J30: the corner takes 5,137 um2 of rows (9%) off the span
       between the lanes and the queue rows, which the derivation of
       ``queue_x`` (Floorplan, Path queues) sized at the placement density
       with no corner. The displaced cells went east, and the scatter's
       legalized cells east of x = 600 um, among the register file pairs,
       grew from 1,900 to 2,827 um2 (review J20's mechanism). At 0.45 the
       rows would now start at about 623 um.
     - serious
     - None made yet. Moving the queue rows east narrows their strips.
     - Top-25's global routes: 1,130 tracks of the report's at x = 600 to
       700 um (1,386 to 750 um), against top-24's 839 there, on an RTL
       whose scatter and transmit queue changed since. *Open*.
   * - J33
     - Review of the top's split repair after the tree (setup at SS, hold
       at FF, then setup and hold at SS, each in a session of its own): the
       last SS session times no FF path, so its setup repair (buffer
       removal and faster cells) can undo the FF hold repair. On a 20-cell
       design at a 170 ps period the sequence ended at FF hold -30.6 ps,
       with the SS session's log reporting no hold violation, where one
       session of both corners ends at +1.2 ps.
     - serious
     - The function repair ends with a hold pass with SS and FF loaded
       together, which also writes the shift guard.
     - The sequence on lane-13's clock tree: the last pass found one FF
       hold endpoint that the SS session had left and inserted one buffer.
       Top-25: the FF session found 16,870 hold endpoints and inserted
       13,695 buffers, the SS session left hold at +11.6 ps on its own
       corner, and the last pass at both corners found 272 endpoints below
       the margin and ended at +10.0 ps. On the global routes hold reads
       -46.0 ps (not repaired there).
   * - J34
     - Top-25's clock tree stage stopped on lane 0's ``core_clk`` pin. The
       pin was fed from the tree net nearest to it that arrives in time
       (340 ps), 264 um away, and came 136 ps late, so it was fed again
       from an earlier net, 383 um away, and came later still, until no
       net of the tree arrived early enough (91.9 ps). Lanes 1 and 2, fed
       over 178 and 95 um, came 122 and 83 ps late. The wire's delay grows
       with the square of its length, and the west lanes are far from every
       early level of the tree.
     - serious
     - A partition's feed longer than 80 um (``feed_segment``) gets
       repeaters evenly along the line from its source, and a pin fed
       again loses its old ones. With 50 um the repeaters' own delay made
       the feeds later, and lane 0 stopped the same way (89.6 ps).
     - Top-25's tree stage with the repeaters (commit 89302cf): lane 0 fed
       over 434 um with five repeaters in the third round, and the lanes'
       registers at 593.4 to 624.5 ps at SS against the top's mean of
       596.8 ps, lane 0 27.7 ps late (see J35).
   * - J35
     - Review of J34: nothing checked a pin's lateness after the last
       round, so lane 0's registers stayed 27.7 ps after the mean, and SS
       setup out of lane 0 into the deskew read -14.0 ps against +13.9 ps
       for lane 1. The repeaters were the LVT delay cell (28 to 33 ps
       each). The feeds aimed at a mean measured once, which the feeds
       themselves moved by 11 ps. The repeaters' planned points all lay off
       the rows, and legalization moved them 5.9 to 25.0 um, leaving
       segments of up to 113.8 um. Memory feeds stayed without repeaters
       only because none was longer than 63.7 um.
     - serious
     - The repeaters are the tree's root buffer (SLVT). Partition and
       memory pins get them (the memories' masters are blocks as well), the
       mean is measured again each round, and the stage
       fails on a partition pin whose registers come more than
       ``feed_tolerance`` (10 ps) after the mean. Segment lengths after
       legalization are not yet checked.
     - Top-26's tree stage (run record of top-25): the lanes' registers at
       591.0 to 605.3 ps against the mean of 596.6 ps. The same stage with
       a tolerance of 2 ps stopped on lane 0 (8.7 ps after the mean). The
       off-row repeater points: *open*.
   * - J36
     - Top-25's global routes overflow by 2,842 tracks, almost all on
       horizontal edges: 1,292 of the report's at x = 250 to 450 um, y =
       120 to 220 um (the gather's column write data, lane 3's deskew entry
       data and transmit entry bus), and 1,130 at x = 600 to 700 um (the
       scatter's cells among the first register file pairs). The top
       routes nothing east-west over the partitions and only M6 over the
       deskew macros, so west of the queue rows the 90 um bus strip holds
       nearly every horizontal track of the die.
     - serious
     - None kept. A 120 um strip (a die of 1019.52 x 254.88 um, queue
       rows from 590 um) gave no better placement and a later clock tree,
       so the strip stays at 90 um.
     - Top-27 (120 um strip, entry corner): the placement's five-round
       global route overflows by 362 tracks against top-25's 171, and the
       registers' mean clock arrival before balancing is 659.3 ps against
       top-26's 596.6 ps. Top-28 (the same without the corner): 172 tracks
       and 742.5 ps (run record of top-27). Their global routes after the
       tree: *open*.
   * - J37
     - Every memory input needs 50 ps of hold at every corner (the
       macros' views), and a register's clock-to-output at FF is about 35
       ps. With the memory clock pins aimed at the registers' mean arrival
       and then balanced to the same target, top-25's FF hold session found
       16,870 endpoints and inserted 13,695 buffers, the worst a receive
       queue register file's write mask (-68.6 ps).
     - moderate
     - The memory clock pins are fed and balanced
       ``memory_clock_advance`` (85 ps at SS, about 52 ps at FF) before the
       registers. Each write path gives up as much at SS against its 50 ps
       setup, and each read path gains it. Every memory output ends at a
       register of its own unit, and the memories are all on core_clk.
     - Top-27 (a wider die, run record of top-27): the FF hold session
       finds 11,252 endpoints and inserts 9,863 buffers, against top-25's
       16,870 and 13,695, and top-28 13,887 and 13,037 on a later tree. The
       latest memory pin comes 12.6 ps after its aim on top-27 and 20.8 ps
       on top-28. The advance on top-25's die: *open*.
   * - J38
     - Review of J37: an advance of 50 ps at SS is about 31 ps at FF, so
       a register that writes a memory directly still missed hold (the
       write mask path at about -6 to -11 ps). At most 7,512 of top-25's
       16,870 FF hold endpoints are memory inputs, and top-21's sign-off
       put 11,116 of its 13,321 in the packer and the gather, so the
       advance cannot remove most of the buffers. The project's own clock
       tree check adds memory pins into core_clk's skew against 100 ps, so
       the advance counts as skew there. A memory pin fed again in the last
       round was never checked for lateness.
     - moderate
     - The advance is 85 ps at SS. Each memory pin's arrival against its
       aim is reported after the last feed round (not judged). The clock
       tree check does not yet allow for the advance.
     - The hold endpoints and buffers at FF by kind on top-27: *open*.
       The clock tree check with the advance: *open*.
   * - J39
     - Review of J36: on the 1019.52 um die the test and clock pins at the
       die's centre (502.7 to 516.9 um) and the AHB pins centred at 520 um
       interleave, with ``hclk`` between ``scan_out[11]`` and
       ``scan_out[12]`` one M5 track from each, and the floorplan check
       passes, since it only holds the north ports to their edge. The VSS
       rail at y = 76.68 um (J31) ends east of its last grid stack at the
       core's east edge, as do the keep-out rails of the queue rows (15.90
       um on the 898.56 um die).
     - moderate
     - The floorplan check fails where two north pin groups overlap. On
       the 898.56 um die the centre group ends at 456.4 um and the AHB
       pins start at 511.8 um. The rail tails are not changed.
     - The floorplan check on top-27's floorplan (AHB pins at 520 um on
       the wider die) fails with "north groups of scan_in* (to 516.936 um)
       and hclk (from 511.776 um) overlap", and passes on the same die with
       the pins at 530 um. The rail tails: *open*.
   * - K1
     - Receive: a read granted right behind another read of the same path
       was counted before the blocks of the earlier read's last packet were
       held, and the walk took every read of fewer than eight places that
       ended inside a packet as an underrun. A path with few positions and
       short packets that had owed two words for 15 cycles cut 1 or 2
       packets in about 69,000 (ALARMS bit 6).
     - serious
     - A path that has owed two words for 15 cycles is due only with no read
       of it on its way, decided a cycle ahead at the due rule. A short word
       that ends inside a packet whose blocks are still held is given back
       with its credit instead of being walked as an underrun.
     - Bench run ``receive_rules``, case item1: a path of 17 positions takes
       S D T S D D during a hold-off and T S, then D D D D T later, with the
       release swept over 51 delays. Before the fix 2 of 51 attempts raised
       the underrun alarm; after it none.
   * - K2
     - Transmit: with packets shorter than the start level on several
       paths, the word decision waited for a read of a path whose start had
       just become sendable, one read a cycle, and all four lanes underran
       within a few hundred nanoseconds (ALARMS bits 20:17).
     - serious
     - Reads go on past a start that fails the start level, up to the
       buffer's 16 places, and the decision takes only the blocks in front
       of that start, so a path at a held start sends idles without waiting.
       A path short at a packet boundary while the lanes are not covered
       fills its positions with idles, and a short packet's start whose
       terminate is written waits until the packet is read whole. Packets of
       2 to 6 blocks on calendars of 1 to 3 paths still underrun the lanes
       (K2A).
     - Bench run ``transmit_rules``, case short_packets_5: five paths on an
       even calendar, packets of 10 to 16 client blocks with 1 to 4 idles,
       handed at the slot rate. It fails before the fix with every lane
       FIFO underrun after 136 ns of traffic, and passes after it (no lane
       underrun, 21,553 blocks carried). Case short_packets_random: eight
       paths on a random calendar, packets of 2 to 6 blocks; it fails before
       the idle fill (stopped after 36 ns of traffic) and passes after it
       (11,420 client blocks carried).
   * - K3
     - Receive: after a short ``map_ready`` hold-off the three stored words
       left and the eight-cycle pipeline was empty, and carries that came
       meanwhile passed the three-word credit cap and were lost. A path on
       80 positions with two cycles of hold-off in every hundred overflowed
       its queue and cut 24 to 31 packets in 20 us.
     - serious
     - The words in the pipeline when the hold-off is seen are given back
       with their credit, and the credit cap is seven words. The interface
       (Framer link) states the hold-off that is repaid.
     - Bench run ``receive_rules``, case item3: one path on 80 positions at
       1.005 times its slot rate, ``map_ready`` low two cycles in every 100
       for 5 us. Before the fix ALARMS read 0x50 with 6 bench errors; after
       it no alarm and no cut.
   * - K4
     - Receive: an enabled path with no client blocks was mapped at one word
       in seven cycles (286 words in 2,000 cycles at RATE_A 51,454), since
       an empty path was due only with nothing of it on its way, and a
       grant right behind another of the same path was put off.
     - serious
     - An empty path between packets is due whenever no read with places is
       on its way, also right after its own grant.
     - Bench run ``receive_rules``, case item4: 286 words before the fix,
       1,571 after, against 1,570 carries.
   * - K5
     - Both directions: a region change on a quiet path was loaded at once
       and started no drop to the next start, so the receive map output
       joined two packets and the transmit side sent data blocks without a
       start, uncounted in DEMAP_DROPS.
     - serious
     - The queue shows every region change as a flush for at least the
       cycle of the change, so the receive filter and the demap input drop
       to the next start, and the receive map output ends an open packet
       with an error block and a terminate 0x87 first.
     - Bench run ``receive_rules``, case item5 (4 of 6 enables wrong before
       the fix, none after), and ``transmit_rules``, case
       drop_after_region (data sent without a start and DEMAP_DROPS 2
       before, the dropped words counted after).
   * - K6
     - Transmit: the closing rule acted only while a path dropped, so a
       start handed while the path's queued stream ended inside a packet was
       joined to that packet on the lanes.
     - serious
     - The closing rule acts at every start, with the open flag taken from
       the newest write of the path on its way.
     - Bench run ``transmit_rules``, cases close_short and close_long: the
       second start followed the first packet's data before the fix; after
       it an error block and a terminate 0x87 come first, and the start
       word of eight client blocks is dropped and counted.
   * - K7
     - Transmit: after a region change the closing rule followed the stream
       written, not the stream sent. A packet cut on the lanes by a region
       change was not ended, and a packet that never reached the lanes left
       an error block and a terminate behind, or made the next start word
       be dropped.
     - serious
     - A flush clears the record of the stream written and ignores writes
       that it wiped. A flag per path records whether the blocks already
       read end inside a packet, and a flushed path ends that packet on the
       lanes once with an error block and a terminate 0x87 when it comes
       short.
     - Bench run ``transmit_rules``, cases cut_by_region, unsent_packet_7
       and unsent_packet_3, each failing before the fix, and
       open_after_underrun, which passes before it too and guards K5.
   * - K8
     - Deskew at short periods: the lanes' period starts were held for 118
       entries whatever the period, so at OH_INTERVAL 8 starts one period
       apart were paired with no alarm.
     - serious
     - See D7.
     - Bench run ``receive_rules``, case item8 (see D7).
   * - K2A
     - Transmit: with packets of 2 to 6 blocks (1 to 4 idles, slot rate) all
       four lanes still underrun on even calendars of 1 to 3 paths, on
       random calendars of 1 to 4 and 6 paths for some seeds, and on random
       calendars of 5 and 8 paths after 7 to 18 us for some seeds; even
       calendars of 4, 5 and 8 paths run clean for 20 us. Calendars that
       give one path several positions in every word fail first. The blocks read can end inside a whole
       packet that stands in front of the last start written, which the
       short-packet hold does not track, and a path waits behind lower
       paths for the one read a cycle. With the idle fill, idles go out
       while blocks are queued, so the plan's bound on the transmit queue
       (B) is no longer proven. Traced on one path of 77 positions: the
       word waited whenever the path's blocks read ended inside a packet
       and its queue held more. The reads brought only what the framer had
       written a cycle before, so words were decided at 0.66 a cycle
       against the 0.78 that the lanes take. The lanes' credit counts fell
       from 13 to 6 and every lane ran dry 132 ns after traffic started.
     - serious
     - A read that reaches the last boundary written records its place in
       the buffer. A short path whose blocks read end inside a packet takes
       the blocks in front of that place and sends idles, under the
       conditions of the idle fill at a boundary (line not covered, fewer
       than 16 blocks queued), so B holds as after K15 (plan, Transmit and
       Demap rate).
     - Bench run ``transmit_rules``, case short_packets_one: one path on a
       random calendar, packets of 2 to 6 blocks with 0 to 3 idles. It
       fails before the fix with ALARMS 0x001e0000 after 236 ns of traffic,
       and passes after it (6,702 client blocks carried). The transmit
       sweep (``tests/sweep/run.sh``), 480 runs of packets of 2 to 6
       blocks on random calendars of 1 to 8 paths, runs clean after it
       (run record of the transmit sweep).
   * - K9
     - Review of K1: a path that had owed two words for 15 cycles was granted
       in every cycle and each grant was cancelled in the count stage, so
       ``map_valid`` stayed low for 12 to 14 edges while paths were due
       (five paths of 16 positions, packets of 2 to 3 blocks), against the
       interface's eight.
     - serious
     - The 15-cycle rule is applied at the due rule, a cycle ahead, only with
       no read of the path on its way and no grant of it in the count stage,
       so a patient path is never granted twice in a row.
     - A unit test of the receive filter, queue, map scheduler and output
       outside the repository: the longest run of ``map_valid`` low with a
       path due fell from 12 to 14 edges to 5 to 6. *Open* at the pins for
       this case. The bench's run ``receive_rules``, case gap, checks the
       eight-edge rule at the pins after ``map_ready`` hold-offs of 4 to 40
       cycles on paths of 10, 40 and 80 positions, and reads 7 edges at
       most, its limit. With that limit at 6 the case fails.
   * - K10
     - Review of K8: with a limit of half a period less one entry, the
       alarm band below 48 rounds was one entry wide or empty, inside the
       crossing's uncertainty of one entry, so a skew of half a period at
       OH_INTERVAL 8 was paired a period apart in 1 of 6 trials.
     - minor
     - The limit is half a period less two entries (D7), which leaves three
       entries around half a period that always raise the alarm.
     - Bench run ``receive_rules``, case half_period: at OH_INTERVAL 8 the
       lanes are stopped in reset behind one far-end entry and restarted
       with lane 1 late by 19.25, 19.625, 20, 20.375 and 20.75 entries, and
       every trial must raise ALARMS bit 1 with STATUS bit 4 at 0 and no
       client block at the framer. On the RTL before the limit four of the
       five trials aligned, three of them without the alarm, and receive
       blocks of the wrong period reached the framer; after it all five
       raise the alarm and none aligns.
   * - K11
     - Review of K7: after a transmit region change the decision waited for
       the flushed path until five cycles after the flush ended, up to 11
       cycles, and a path carrying one packet at a time with words every 11
       or 12 cycles underran all four lanes.
     - serious
     - The flushed path waits only while a read or an underrun of its own is
       less than five cycles old.
     - Bench run ``transmit_rules``, cases region_gap_11 and region_gap_12:
       ALARMS read 0x001e0080 before the fix and 0x80 after it.
   * - K12
     - Review of K5 and K7, by reading: a packet read after an underrun whose
       terminate was still owed went out unended after a flush, since the
       owed terminate's word ended the flush; and the demap word in flight
       when an empty queue took a new region at once escaped the drop and
       went into the new region uncounted.
     - serious
     - The flush ends only at a word that comes short with no terminate
       owed, and the demap input drops and counts the word in flight when
       its path's queue shows the change.
     - Bench run ``transmit_rules``, case owed_terminate: a path of one
       position runs dry inside a packet of 24 blocks, so its terminate is
       owed to the next round, and ``tx_clk`` stops for 102 ns to hold the
       word decisions while a packet of 32 blocks is handed and read and
       TX_REGION moves. In five trials a quarter round apart that packet
       must go out ended by an error block and a terminate 0x87 when the
       path took its start before the change, and leave nothing otherwise
       (K13). With the fix taken out of the scatter the case passes as
       well, with 0, 0, 0, 17 and 0 blocks of that packet on the lanes as
       with the fix, because the terminate's word is always decided before
       the stop holds the decisions. Case owed_flush holds them
       inside that window: a first stop of 77 ns holds the path waiting
       for the rest of its packet of 24 blocks, and a second stop of
       154 ns, 2 to 7 core cycles after the restart, holds them with the
       terminate owed while a packet of 32 blocks is handed and read and
       TX_REGION moves. With the fix, nothing of that packet goes out
       (K13). With the fix taken out, the case fails at its trial at 3
       cycles, which sends the 16 blocks read with no error block or
       terminate, and the next start follows them. A failing trial leaves
       the bench's expected stream behind the lanes, so the later stops
       start early and those trials drop the packet whole at the demap
       input (DEMAP_DROPS 4).
       Case region_in_flight: a start word and a data word are handed to a
       path without positions 10 to 19 cycles after a TX_REGION
       write that lands with its queue empty. With the drop at the demap
       input's write taken out, the start word handed at 14 cycles went into
       the new region without its data word (8 blocks held, DEMAP_DROPS 1);
       with it, that word is dropped and counted (no block held, DEMAP_DROPS
       2), and every trial leaves 0 or 16 blocks.
   * - K13
     - Review of K7, by reading: blocks already in the scatter buffer of a
       path that has lost its positions stay there through a flush and go
       out later, ended by an error block and a terminate, so a packet that
       never reached the lanes can leave a fragment.
     - minor
     - A flush keeps only the blocks read in front of the first start that
       no word has taken, held or not. The scatter buffer marks every place
       that holds a start or waits for its read, and the flushed path takes
       its usable count from the first mark in every cycle, so the skip no
       longer waits for the path to come short and a start freed before the
       flush is skipped as well (plan, Transmit).
     - Bench run ``transmit_rules``, case lost_positions: a path of one
       position reads 16 blocks of a packet whose start fails, loses its
       position with a switch to transmit calendar B, is handed the rest of
       the packet there, which frees the start, and has TX_REGION moved.
       Before the fix the lanes carry that packet's start, 15 data blocks,
       an error block and a terminate 0x87 ahead of the packet handed after
       the change; after it that packet alone. Cases owed_terminate and
       owed_flush expect nothing of the packet read during the ``tx_clk``
       stop unless the path took its start before the change. On the RTL
       before the fix both cases fail. owed_terminate sends 16, 16, 16, 17
       and 16 blocks of that packet, each time ended by an error block and a
       terminate, so no trial leaves nothing. owed_flush sends 16 blocks
       ended by an error block and a terminate in its trial at 3 cycles,
       and its later trials drop the packet whole at the demap input, as
       in K12. While the bench still expected those blocks, and so kept in
       step with the lanes, its trials at 3 to 7 cycles each sent them.
       After the fix owed_flush sends nothing of the packet in all six
       trials, and owed_terminate in four of five, where the fourth took
       the start and 16 more blocks, ended by an error block and a
       terminate. owed_terminate accepts such a cut without checking that
       the start was decided before the change, so it would not tell a
       start let through by a fault of the marks (K20) from a correct cut.
   * - K14
     - Review of K8: in scratch relock runs at skews of 10, 19 and 79 entries,
       4 runs showed one error block on the map output 1 to 2 us after
       realignment, with no alarm. The cause is not known; the scratch
       bench allowed no loss after its lane resets.
     - unknown
     - None made.
     - *open*
   * - K15
     - Review of K2, by reading: the idle fill at a packet boundary sends
       idles while the path's queue can hold 24 or more blocks of an open
       packet whose start no longer fails, until the path's next read, so
       the plan's derivation of the transmit queue bound B no longer covers
       every idle. No overflow was seen in 160 scratch runs.
     - serious
     - The idle fill at a boundary goes only while the path's queue holds
       fewer than 16 blocks, fewer than START_LEVEL, so the bound's
       derivation holds after it as after a start wait (plan, Demap rate).
       Otherwise the word waits for the path's read, which is urgent.
     - *open*: no bench case fills a queue to 16 blocks at a boundary with
       the line uncovered; the bench's runs pass with the fix. The case
       needs a path whose reads stop exactly at the start of an open packet
       of 24 blocks or more, and which gets no read while that packet is
       written, so lower paths must take every read for three cycles while
       the line is not covered. A count of such decisions in scratch runs
       outside the repository found none in runs ``workload``,
       ``calendars``, ``backpressure`` and ``transmit_rules``, nor in a
       trial of eight paths on a random calendar whose framer spent its
       whole burst allowance at once, so that every queue sampled held 16
       blocks or more. Scratch trials with path 0 on seven positions of
       every word and a long backlog, and path 1 on the eighth, show path 0
       taking every read for 13 cycles after a ``core_clk`` stop of 6 ns,
       but the line is uncovered in only one of them, and stops of 8 ns or
       more run the lanes' FIFOs dry (ALARMS bits 20:17), so such a stop
       does not reach the case either.
   * - K16
     - Review of K2, by reading: a flush while a short packet's start is
       held until it is read whole makes every block read usable, so the
       start and the part of its packet already read go out, followed by an
       error block and a terminate, where nothing of that packet should.
     - minor
     - A flush skips every block read from the first start that no word
       has taken (see K13), which covers a short packet's start that waits
       to be read whole, so that packet leaves nothing behind (plan,
       Transmit).
     - Bench run ``transmit_rules``, case flush_short_held: a path of one
       position takes a packet of 24 blocks and right behind it one of 15,
       whose start is then read while the first packet leaves at one block
       a round. TX_REGION moves after 12 blocks have left. Before the fix
       the lanes carry the first packet, then the short packet's start and
       seven data blocks, an error block and a terminate 0x87; after it the
       first packet alone, and the next packet whole. Moved after 4 to 18
       blocks the case gives the same result on the fixed RTL, so the
       region change falls well inside the hold.
   * - K17
     - Review of K2A: the plan's derivation of the transmit queue bound B
       left out the idles sent while a short packet's start waits to be
       read whole, so a framer that keeps B was no longer shown never to
       overflow the region.
     - serious
     - None needed in the RTL. The held start is the last start written,
       every block in front of it has been read and taken, and fewer than
       16 blocks follow it, so such an idle leaves at most 16 blocks held,
       below START_LEVEL, and the bound holds after it as after a start
       wait. The derivation now states every kind of idle (plan, Demap
       rate).
     - Bench run ``transmit_rules``, case demap_bound: eight paths of 2 to
       6 positions on six-row regions (B = 16), each handed back-to-back
       packets of 2 to 6 blocks as early as B allows. No queue overflows,
       no packet is cut and the held count stays at or below 8 of 48
       places. The same case with 40 blocks beyond B overflows (ALARMS
       0x00000020), and with 16 beyond it does not, since the scatter
       buffer takes most of the excess.
   * - K18
     - Review of a fix tried for K17, which made the word wait for the
       read of a short packet's start held to be read whole whenever 8 or
       more blocks were queued: by K17's reasoning those idles were already
       within the bound, and the wait stalled the word decision (13,072
       cycles in 18 scratch runs of packets of 9 to 11 blocks on 1 to 3
       paths, none before it), against the rule that a held start sends
       idles without waiting. It also counted the read issued in the same
       cycle as still queued.
     - minor
     - The wait is removed, and the scatter is that of K2A.
     - The transmit sweep (``tests/sweep/run.sh``) on the RTL without the
       wait (run record of the transmit sweep).
   * - K19
     - Review of K17: the derivation of B counts the blocks held when the
       idle is decided. It leaves out the words that the demap input has
       accepted and not yet written (four stages from the input register
       to the held count) and the queue places read but not yet freed (a
       four-cycle give-back, up to 32 places at eight a cycle). A path with
       most of a word's positions therefore needs more room than 8 x rows.
     - serious
     - The transmit queue frees a place as its read is issued, so the
       places read no longer count against the region (plan, Path queues).
       The words in flight are not removed. The derivation now counts them
       as the path's positions in the five cycles before its last idle, and
       the region covers them only when these exceed the blocks read ahead
       into the scatter buffer by at most 9 (plan, Demap rate). This part
       stays open.
     - Bench run ``transmit_rules``, case demap_bound_80: one path on 80
       positions with a six-row region (B = 16), packets of 200 to 600
       blocks each handed after a pause of 60 to 100 ns with the start in
       the last place of its word, the framer held at B. Before the fix the
       queue overflowed on the first packet (ALARMS 0x000000a0): the write
       of 8 blocks found 7 places free, with 17 blocks queued, 8 in the
       write stage and 16 places read but not freed. After it the case
       passes (held peak 33 of 48 places in the full run), still passes
       with 8 blocks over B and overflows with 12. Only the ALARMS check
       can fail there, since the held count cannot exceed the region by
       construction. Case demap_bound_40 (run only when named): the same on
       two paths of 40 positions, one in each half of the round, overflows
       after the fix (ALARMS 0x000000a0) in the middle of a packet, 116
       cycles after the path's last start wait. *Open*, listed in
       ``signoff/pending``. A data checker in a scratch copy of the queue
       (every block read against the blocks written, free count plus held
       against the region) found no mismatch in 1.88 million blocks read
       over the bench's runs, and failed on a copy that freed four extra
       places a read.
   * - K20
     - Review of K13: a place can be read again before its older read
       arrives, and that arrival wrote the older read's start tags over the
       younger read's marks, so for up to two cycles a place still on its
       way read as holding no start. A flush in that window would let the
       start of a packet that never went out through, and the next cycle's
       usable count could wrap. A scratch shadow model of the marks in the
       scatter found the first mark passed in 972 cycles of run
       ``calendars`` and 72 of ``transmit_rules`` (54 and 42 hidden starts),
       with no flush in those windows.
     - serious
     - An arrival leaves the mark of a place that a younger read of the same
       path, in either of the two stages behind it or issued in that cycle,
       has taken.
     - The same shadow model on the mended RTL: no mark passed and no hidden
       start in runs ``calendars`` and ``transmit_rules``, and the bench
       passes 21 of 21. No bench case puts a region change in the window,
       so this is checked only by the scratch model outside the repository.
