Bench coverage
==============

The twelve runs of the top-level testbench are measured together for line and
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
     - 3,055
     - 3,055
     - 100.0
   * - Branches
     - 1,033
     - 1,040
     - 99.3

The figures are those of the coverage check in the clean-clone CI of
commit f131fa6, the RTL after the repair of the review's rows K1 to K16,
K2A, K13, K20 and the first part of K19. The CI of commit 7dc8910 (RTL of
3ab5739) gave 3,022 of 3,022 lines and 1,029 of 1,036 branches. The bench carries the checks for
the review's covers (C1, C4, D3 to D10, D12, D18, D19, E2, K1 to K8 and
K16). On commit d2e5148 (the RTL of d4e0523) the lines were 2,996 of
2,996 and the branches 1,018 of 1,025. The lane's own bench figures are 318 of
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
   * - ``demap_input.sv:503``
     - owed drop count held at 3
     - Needs more cycles with two demap drops than cycles without. Run
       ``ahb`` drops 16 words back to back, alternately refused by a full
       queue and sent to a path without a region, and stays below it.
   * - ``map_scheduler.sv:520``
     - more than 31 terminates outstanding on a path
     - Needs over 31 short packets held in one receive queue.
   * - ``register_file.sv:281`` and ``:286``
     - ``BLOCK_ERRORS`` and ``DEMAP_DROPS`` saturate
     - Needs 2^32 events between two reads. Out of reach of any run.
   * - ``word_info.sv:59``
     - ``OH_INTERVAL`` below 8
     - The register file already passes values below 8 as 8, so the input
       never holds one. Out of reach from the top.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and runs every run of the testbench against
each. We ran it with ``signoff run signoff/bursa_map.toml --only mutants -j
3`` and the same with ``signoff/bursa_lane.toml``. The bars are 85 % and
70 %.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - Top, before
     - 26 of 30 (86.7 %)
     - 17 of 20 (85 %)
   * - Top, after
     - 27 of 30 (90 %)
     - 17 of 20 (85 %)
   * - Top, repaired RTL
     - 26 of 30 (86.7 %)
     - 16 of 20 (80 %)
   * - Top, K15 and K16 fixes
     - 26 of 30 (86.7 %)
     - 16 of 20 (80 %)
   * - Top, K2A fix
     - 26 of 30 (86.7 %)
     - 16 of 20 (80 %)
   * - Top, K13, K19 and K20 fixes
     - 26 of 30 (86.7 %)
     - 16 of 20 (80 %)
   * - Top, case flush_whole_words
     - 27 of 30 (90 %)
     - 16 of 20 (80 %)
   * - Lane, before
     - 26 of 30 (86.7 %)
     - 18 of 20 (90 %)
   * - Lane, after
     - 28 of 30 (93.3 %)
     - 19 of 20 (95 %)

The repair of the review's rows K1 to K14 changed the top's RTL, and with
it the draw. On commit 82cbc2c the top's survivors are, in the sign-off's
numbering: 14 (``scatter.sv:471`` on commit 73b470e, one bit of ``gap_next`` of path 5
inverted in the compare that gives ``gap_read``), 18
(``deskew_control.sv:331``, ``!misaligned`` stuck at 1), 22 (a constant bit
of ``lane_interval`` in ``bursa_map.sv:200``), 24 (one write mask bit of a
receive queue register file stuck at 0), 96 (the reset of the scatter's
``gap`` inverted), 97 (``slot_split`` of lane 1's deskew buffer stuck at
0), 104 (``ahead_reading`` in ``map_scheduler.sv:503``) and 109 (``copy``
of demap path 5 stuck at 1). The sign-off did not try them for differences
that no output uses, since the design is too large for that step.

The K15 and K16 fixes (commit d4e0523) leave the draw as it was. The
mutant check on commit d2e5148 (``signoff run signoff/bursa_map.toml --only
design,bench,coverage,mutants -j 3``, 20 minutes for the mutants) gives the
row above and the same eight survivors under the same numbers. Five of
them are the mutants that the proofs below already named under the earlier
draw's numbers: 18, 22, 24 and 97 kept their numbers, top 93 is now 96 and
top 108 is now 109, and the proofs are named after the new numbers. The
proofs for 22, 96, 97 and 109 were run again on the RTL of d4e0523 and
close (12 s, 21 s, 40 s and 66 s). Mutants 14 and 104 have no test or proof yet.

The K2A fix (commit c7ca47a) also leaves the draw as it was. The mutant
check in the clean-clone CI of commit 73b470e (``make ci``, 11 minutes for
the top's mutants at six jobs), and again in that of commit 7dc8910 (13
minutes), gives the same eight survivors under the
same numbers, with 14 now at ``scatter.sv:471`` and 96 at
``scatter.sv:526``. The proofs for 22, 96, 97 and 109 were run again on
that RTL and close (11 s, 20 s, 43 s and 63 s).

The figures after are from the checks added to runs ``resize`` and
``lock`` for top 1, lane 2, lane 18 and lane 99. Both levels' figures
are those of the clean-clone CI of commit 4aeccbc, which leaves lanes 8, 15
and 107. The draw is the same before and after, since the
sign-off takes it from the RTL. The proofs below do not enter these
figures, which count only what the runs catch. All ten runs pass
(``signoff run signoff/bursa_map.toml --only lock,design,bench -j 2`` on
the same tree) and take 31.7 s of simulation together, against 34.2 s for
commit 9dcfa43 alone on the same machine. The clock stop adds 3 us of
simulated time to run ``lock``.

The repairs of K19's first part, K13 and K20 (commit f131fa6) changed the
draw in one place. The mutant check in the clean-clone CI of that commit
(17 minutes for the whole CI) leaves 1, 18, 22, 24, 96, 97, 104 and 109.
Top 14 is no longer drawn. Top 1 is new: it inverts bit 2 of the path
index with which the scatter reads ``avail_none`` in the count of blocks
in front of the first start mark (``scatter.sv:407``), so a path reads
the count of the path four above or below it. That count is used only
while a path is flushed after a region change, and no bench case flushes
a path while the other path of the pair holds a different count. Top 96
is now at ``scatter.sv:551``. On commit caefb55, whose RTL is that of
f131fa6, ``tests/proofs/run.sh`` closes the proofs of top 22, 24, 96, 97 and
109 and lane 8, each script's search text found exactly once on the drawn
line, and top 18 stays undecided (PDR stopped at its 2,400 s limit in frame
21), so the script fails. Top 24 took 56.5 minutes, against 14 on the RTL of
commit b0f3446. Each proof was also run with ``--broken`` and fails there,
except top 24, whose broken run was stopped after 45 minutes with no
verdict, so its check has not been seen to fail on this RTL.

Case flush_whole_words of run ``transmit_rules`` answers top 1 (see the
open survivors below). We ran the mutant check before and after it on the
working tree of commit caefb55 (``signoff run signoff/bursa_map.toml --only
design,bench,mutants -j 3``, 17 minutes for the mutants each time). Before,
it left 1, 18, 22, 24, 96, 97, 104 and 109. After, top 1 is caught in run
``transmit_rules`` and the other seven survive, which gives the row above.
The draw did not change. The twelve runs took 52.0 s together against
49.6 s before, measured by ``--only design,bench -j 2`` on a machine shared
with other jobs, and run ``transmit_rules`` now ends at 109 us of simulated
time instead of 103 us.

A survivor is answered in one of two ways. Either a check in the testbench
fails on it, which we confirm by applying the change by hand to a copy of
the RTL and running the bench, or a proof shows that the mutated module
gives the same outputs as the original. The proofs are the scripts in
``tests/proofs/``, and ``tests/proofs/run.sh`` runs them all. Each script
names its mutant, exits non-zero when its proof does not close, and with
``--broken`` applies a change that does alter the outputs instead, which
must fail.

The miter proofs (``tests/proofs/miter.sh``) read the original and the
mutated module with Yosys (``read_slang``) and give ABC's sequential
equivalence check (``dprove``: signal correspondence, induction,
interpolation and PDR) the miter of the two. Both copies start with every
register at zero and then see any input sequence, resets included.
Submodules that the change does not touch, such as the memories, are cut
out of both copies: their outputs become shared inputs and their inputs are
compared, so the proof holds whatever they do. Constants that the RTL
leaves undefined are taken as zero in both copies. The launch proof is an
SBY miter solved with ``abc pdr``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 34 36

   * - Mutant
     - Place
     - Change
     - Answer
   * - top 1
     - ``gather.sv:809``
     - the reset write of path 5's calendar select is enabled in every
       cycle, so the select falls to calendar A in every cycle without an
       append of path 5
     - run ``resize``: with calendar B in use, RATE_A of every path is
       cleared for 3 us, which must cost no block and raise no alarm.
       Applied by hand, the change fails the run on path 5, whose packets
       end in error blocks.
   * - top 18
     - ``deskew_control.sv:331``
     - a word is loaded in the cycle in which a split period start is
       found
     - open: ``top_18_deskew_load.sh`` is undecided, see below
   * - top 22
     - ``bursa_map.sv:200``
     - lane 0 takes its interval from lane 1's copy of the register
     - ``top_22_lane_interval.sh``, closed in 11 s on commit 73b470e
   * - top 24
     - ``regfile_64x64.sv:13``
     - write mask pin 61 of macro 8 in bank 1 of the receive queue held at
       0, so tag bit 69 of place 7 is never written
     - ``top_24_queue_mask.sh``, closed in 14 minutes. The map reads only
       bits 67:0 of a place. The sign-off's note names pin 56 of the same
       group of eight pins, which share one mask copy, and its mutated
       netlist holds pin 61. Pin 56 (block bit 64) applied by hand fails
       runs ``workload``, ``calendars``, ``backpressure`` and ``oam``.
   * - top 96
     - ``scatter.sv:526``
     - the start gap of path 1 keeps its value through reset
     - ``top_96_scatter_gap.sh``, closed in 20 s on commit 73b470e
   * - top 97
     - ``deskew_buffer.sv:201``
     - lane 1's head copy for block 0 moves on past a slot 0 that holds a
       period start on some lanes only
     - ``top_97_deskew_pick.sh``, closed in 43 s on commit 73b470e, with the
       assumption below
   * - top 109
     - ``demap_input.sv:90``
     - the input register's ready copy for block 5 comes out of reset at 1
     - ``top_109_demap_copy.sh``, closed in 63 s on commit 73b470e
   * - lane 2
     - ``async_fifo.sv:67``
     - the receive FIFO counts as full at 10 entries instead of 8
     - run ``lock``: core_clk stops for 60 ns in receive traffic, and no
       client block may reach the framer twice. Applied by hand, the change
       sends the two entries written over the oldest twice, and the run
       fails.
   * - lane 8
     - ``lane_tx_launch.sv:41``
     - ``in_gap`` toggles instead of holding until the line starts
     - ``lane_8_launch_gap.sh``, closed in 2 s, with the assumption below
   * - lane 15
     - ``lane_rx_align.sv:274``
     - ``rx_entry_oam`` loads in every cycle instead of with each entry
     - open, see below
   * - lane 18
     - ``lane_tx_frame.sv:35``
     - the transmit read side stops 896 entries ahead of the writer
       instead of 1,024
     - run ``lock``: core_clk stops for 2.45 us, which leaves every read
       side at least 949 entries ahead, below the limit, so lane 0 may send
       no entry for 5 us after the clock returns (12.6 us measured). Applied
       by hand, the change stops the read side at 896, and lane 0 sends
       entries again 2.8 us after the clock returns.
   * - lane 99
     - ``async_fifo.sv:105``
     - the receive FIFO counts as empty only while its read side is ahead,
       so the read side takes each entry before the entry's write pointer
       has crossed. The sign-off holds the constant 0 as one signed bit, so
       the inverted bit compares with -1, not with 1.
     - run ``lock``: every ``rx_fclk`` stops in receive traffic after the
       same far-end entry, and the open packets must end in an underrun
       with no block out of order. With the clock running, the early read
       finds the entry already written in zero-delay simulation. Applied by
       hand (``<= $signed(1'b1)``), the change reads one place past the last
       entry written, its stale blocks reach path 2 in place of its own, and
       the run fails.
   * - lane 107
     - ``lane_rx_align.sv:80``
     - the error flags of the blocks held from the previous word never load
     - open, see below

Two proofs rest on an assumption about the module's inputs:

- Top 97 takes the four buffers' resets (``lane_rst_n``) as equal to the
  controller's (``rst_n``). All five are leaves of the core reset
  synchronizer, registers with the same input, clock and asynchronous clear,
  so they never differ. Without the assumption the proof fails, since a
  buffer's head copies then run apart from the controller's.
- Lane 8 takes ``gap`` as 0 in the first cycle of ``advance`` after reset.
  The frame shares the launch registers' reset, so it is at position 0 in
  that cycle, and ``gap`` is then 1 only if the FIFO head is not a start
  entry. The write side drops every entry up to the first start after a
  reset of either FIFO side, and the line starts only with four entries
  held, so the head is that start. This holds while ``tx_clk`` runs through
  the reset, as the Bursa-MAP plan requires (section Resets and status).

The top 96 proof adds one output to both copies, the gap of path 1 where
the count of blocks after the last start is below 31 and zero elsewhere. It
changes neither design, and being equal in both it gives the proof the
invariant that it needs: the gap is read only while a failing start is
pending, which takes a start written since reset, and that start reloads
the gap. Without it, ABC's PDR had not closed the proof after 48 minutes.

The open survivors:

- Top 1 changes one unrolled read in the count of blocks in front of the
  first start mark (``scatter.sv:407``). The report gives only the line and
  the index bit, and the mutated netlist of the check shows the read: path
  4 at place 12 takes the blocks read of path 0 instead of its own. A start
  mark 12 places ahead of path 4's next block is then missed while path 0
  holds 12 blocks read or fewer. The flushed path's usable count is one
  cycle old, so the start goes out when two words that want more than 12
  of its blocks are decided in consecutive cycles. Case flush_whole_words
  now covers this. Path 4 owns the first two words of calendar B, and each
  of four trials hands a packet of 44 blocks with, in the word of its
  terminate, the start of a 12-block packet that waits for START_LEVEL.
  ``tx_clk`` then stops at a time stepped by a quarter round and TX_REGION
  moves during the stop. The lanes must carry the first packet, ended by
  the error block and TERM0 where it was cut, and nothing of the second,
  and at least one trial must send the first packet whole. The real RTL
  passes with the first packet whole in all four trials. Applied by hand to
  a copy of the RTL and run without the RTL's assertions (as in the mutant
  check, because the scatter's assertion that the usable blocks never
  exceed those read stops the run first), the change sends the waiting
  start and three blocks behind it, ended by the error block and TERM0, in
  three of the four trials, and the case fails. The mutant check above
  catches top 1 in run ``transmit_rules``.
- Top 104 inverts, in ``map_scheduler.sv:503``, the test of a younger read
  of the same path with places on its way (``ahead_reading``) for record 2,
  the read one cycle behind the read looked at. A record of the same path
  without places, squashed or not valid then counts, and a live one does
  not. The flag feeds ``held_beyond``, which the walk uses only for a word
  of fewer than eight places that ends inside a packet. Such a word is a
  patient read, because the count stage puts off every other short read
  inside a packet, and its path is not granted again in the next cycle.
  That grant would need sixteen places held in the cycle that gave the
  patient read its count, which would then have been eight, or a path
  outside a packet, empty or waiting with a start. Record 2 therefore never
  holds the walked path at such a walk, and the inverted term is 0 as the
  real one is. We expect no output to change and wrote no bench case. A
  monitor in a copy of the RTL, not kept, compared the two flags over the
  twelve runs of the bench. They differ in 16,998 cycles and never at a
  walk that decides an underrun. No proof has been run, so it stays a
  survivor.
- Top 18 loads one more word, with stale blocks and the next word index,
  in the cycle that finds the split start. The exit one cycle later clears
  the word stage, and the gather drops the word with the flush and returns
  its credit, so we expect no change of any block. The word does reach the
  gather, though, and may restart its preparation at another time, which
  would move words in time only. ``top_18_deskew_load.sh`` proves the
  receive path from the lane entries to the gather's output, with the
  memories and everything after the gather cut out and its reset leaves
  taken as equal. It found no difference in 20 cycles, and PDR had not
  closed it after 40 minutes, so it stays undecided and
  ``tests/proofs/run.sh`` fails on it.
- Lane 15 changes ``rx_entry_oam`` only while ``rx_entry_valid`` is 0.
  The Bursa-MAP interface (section Ports of bursa_lane) and the plan
  (section Receive) give the tags as the classifications of an entry's
  blocks and leave their value between entries free, so no check may hold
  them there. The deskew buffer takes the tags only with an entry.
- Lane 107 loses the error flag of each block that an entry takes from the
  previous word. The flag is specified per block, but the deskew carries it
  only to a word flag that the receive path leaves unconnected, the block
  itself is already the error block, and ``BLOCK_ERRORS`` is counted on the
  FIFO side. No pin of the top shows it, and the sign-off does not let the
  bench reach inside the design, so only a bench at the lane's own ports
  could catch it.
