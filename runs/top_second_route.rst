Both levels rebuilt: lane-9, lane-10 and top-9
==============================================

The build folder was lost with its machine, so both levels were rebuilt from
the committed files: the lane's RTL and the top's RTL of commit 5f13748
(PATHS = 8), synthesized again to the same 16,764 and 259,737 cells. The
lane ran as ``make lane`` at eight threads. The top's stages ran one by one
as the Makefile runs them, from the lane's views, at six to twelve threads.

Lane-9: the tree without the builder's balance
----------------------------------------------

Lane-9 ran with the scripts of the top's first pass, which build every tree
with ``-no_insertion_delay``. That option was meant for the top, where the
builder's balance put a 500 ps chain at the root while the partitions were
still on the tree, but it reached the lane too. The ungated registers then
came 115 ps before the gated ones, and hold missed after the ECO round::

   stage final, mode func, corner SS
   core_clk   166.0 0.0 0                  -33.3 -265.9 11
   core_clk   94.1 208.9 114.9 3459          (insertion min max skew sinks)
   stage final, mode shift, corner FF
   core_clk   2890.6 0.0 0                 -25.5 -306.3 131

The builder's balance is now the default, and a level can still turn it off
(``tree_insertion_delay``). Lane-10 reran from the tree with it.

Lane-9 also showed that the router uses the die margins: six nets reached up
to 85.6 um on the east side, against a core edge of 85.32 um. The abstract's
obstructions followed them, and on that abstract the top's power grid stopped::

   [WARNING PDN-0178] Remaining channel (1.0800, 75.5910) - (345.8160, 76.6890) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The grid passed once the obstructions of all six metal layers were cut back
to the core, and failed with only M1 and M2, only M3 and M4, only M5 and M6,
or only the implant layers cut back. Global routing now blocks the margins of die sides without pins, and
the final stage takes the blockages off again (review J6).

The ECO round of lane-10 stopped in its second pass on a scan enable pin of
an untouched net (DRT-1231). It now takes that net's wires off and routes
again (review J7)::

   eco: scan_enable_leaf_44_y rerouted, its pin u_tx_fifo.memory\[6\]\[267\]$_DFFE_PP_/SE had no access point

Lane-10: sign-off
-----------------

The first full run of lane-10 failed gatesim on every test from its second
random start: the transmit packer's assertion fired at the first clock edge,
before the slice's reset registers had been cleared. The bench now holds the
design's assertions off until the first reset is released (review J9). The
second run, on commit 32615f8, took 27 minutes at three jobs::

   PASS  slack        33 of 33 items passed
   PASS  gatesim      20 of 20 items passed
   figures: ... power_mw=5.9831 period_ns=1 setup_slack_ns=0.042601 hold_slack_ns=0.010044 ...
   SIGNOFF PASS

.. list-table:: Lane sign-off figures
   :header-rows: 1

   * - Figure
     - lane-8
     - lane-10
   * - Setup slack (ps)
     - +44.4
     - +42.6
   * - Hold slack (ps)
     - +9.8
     - +10.0
   * - Power (mW)
     - 5.99
     - 5.98
   * - Wire (um)
     - 148,163
     - 148,091
   * - IR drop
     - 0.28%
     - 0.28%

The flow's own report of the final lane, which extracts in its session,
reads -11.6 ps of hold at FF on six scan hops, where the ECO round and the
sign-off, which both read the extracted SPEF, read +10.0 ps (review J8).

Top-9: placement
----------------

Top-9 is placed on the die of top-7 (898.56 x 224.64 um) at the placement
density of 0.45 that the top-8 probe chose. Its floorplan, grid and
placement ran on the lane's placed abstract, whose obstructions end at the
core as lane-10's do, and on lane-9's Liberty views. Placement took 19
minutes and left core_clk at -5.5 ps with ideal clocks::

   Total cells:                  276050
   worst slack max -5.49
   tns max -14.24
   Design area 94187 um^2 47% utilization.

.. image:: bursa_map_place.png
   :width: 700

Top-9: clock tree
-----------------

Two trees were built from the same scanned placement, at SS, each followed
by the new balance stage, which pads the early leaf nets with BUFx4 chains
(27 ps a buffer) up to the 90% arrival. Trial A built without the builder's
balance, as top-7 did. Trial B used it, since the partitions' pins now come
off before the tree and are fed afterwards (review J3).

.. list-table:: core_clk register arrivals at SS (ps), 59,831 sinks
   :header-rows: 1

   * - Tree
     - Range
     - Mean
     - 5% to 95%
     - Balance buffers
   * - top-7 (no balance)
     - 171 to 871
     - 694.6
     -
     -
   * - A, built
     - 580.0 to 815.2
     - 693.4
     - 599.8 to 763.7
     -
   * - A, balanced
     - 595.6 to 815.2
     - 742.7
     - 716.9 to 778.9
     - 3,016
   * - B, built
     - 710.8 to 878.7
     - 773.2
     - 743.2 to 801.0
     -
   * - B, balanced
     - 763.2 to 878.7
     - 785.0
     - 768.1 to 807.9
     - 439

Trial B was taken, and the top now builds with the builder's balance like the
lane. Its registers lie within 55 ps from 1% to 99% (766.5 to 821.0 ps), and
the lanes' core_clk pins were fed for 765 to 781 ps at their registers. The
specification's 600 ps of insertion is missed by 185 ps, and the 100 ps of
skew by the last 1% of the registers, which reach 879 ps. The tree of the
run that was kept used lane-10's slow view from its routed stage, since the
lane's ECO round was still running, and lane-10's final views agree with it
on the clock pins.

Top-9: transmit groups
----------------------

With the lane view's ``tx_fclk`` arcs cut to the real ones (review J4), the
transmit groups at the top pass after the tree, where top-7 read -1,146 ps::

   stage cts, mode func, corner SS
   tx_fclk0   90.9 0.0 0                   64.6 0.0 0

Top-9: repair and global route
------------------------------

Repair in function at SS and FF took 19 minutes and ended at -36.8 ps of
setup and -88.6 ps of hold, with 805 hold buffers, where it stopped
(RSZ-0064). Repair in shift took 9 minutes: 4,397 buffers on the scan
enable's slew and 1,763 hold buffers, which left shift hold at +8.8 ps.
Function timed alone at SS afterwards read -437.5 ps on 177 endpoints. The
worst path runs from the AHB's held address into the core registers through
nine hold buffers that shift asked for::

   Startpoint: u_ahb.reg_address[10]$_DFFE_PP_
   Endpoint: u_regs.calendar_select[61]$_DFFE_PP_
     1    8.4  201.9  171.5  636.7 ^ hold42132/Y (HB4xp67_ASAP7_75t_R)
     6    5.6  109.4  158.2 1013.6 v hold42127/Y (HB4xp67_ASAP7_75t_R)
                            -630.3   slack (VIOLATED)

In shift the test clock mux passes core_clk from its pin to the hclk tree,
which is 169 ps deep, while core_clk's own registers sit at 785 ps. The AHB
registers therefore shift about 600 ps early, and every path from them into
core_clk needs that much hold delay in shift, on paths that function times
as the AHB crossing. The balance stage now also puts a buffer chain on the
mux's test input (17 buffers for 479 ps), which leaves function's clock as
it is; top-10 below tries it.

Global routing with five rounds left 15,093 tracks of overflow, against
61,055 on top-7, with 40.5% of every layer in use and 6.08 m of wire::

   Total         22540709       9124427           40.48%            20 / 12 / 15093
   worst slack max -672.22
   worst slack min -110.58
   tns max -68444.71

The overflow lies in the corner turn north and south of the third and fourth
regfile pairs, where the placer still packs the logic most tightly. The lane
columns are clear.

.. image:: bursa_map_congestion.png
   :width: 700

Top-9: detailed routing
-----------------------

Detailed routing ran at ten threads from the global route. Its first pass
took 1 h 39 min, peaked at 47.8 GB against the machine's 47 GB (swap was
added while it ran), and left 164,832 violations on 5.31 m of wire::

   [INFO DRT-0199]   Number of violations = 164832.
   [INFO DRT-0267] cpu time = 11:14:19, elapsed time = 01:39:20, memory = 38042.55 (MB), peak = 47797.13 (MB)

The setting of one routing iteration gives the router's end iteration, so a
second pass followed. It ran at about 13 minutes for each tenth of the die
and was stopped, so top-9 has no routed database, GDS or sign-off run. The
next detailed route of the top needs fewer threads for its memory, an end
iteration of 0 for a single pass, and a placement without the overflow.

Top-10: the test clock mux delayed in shift
-------------------------------------------

Top-10 took top-9's tree through the balance stage of the current scripts,
which adds 17 buffers (479 ps) in front of the hclk mux's test input, and
then through both repairs, each at six threads. In function at SS the AHB
crossing now keeps +294.6 ps on its maximum delay, where top-9 had lost
630 ps to shift's hold buffers, and core_clk setup reads -228.6 ps against
-437.5 ps on top-9::

   stage cts, mode func, corner SS
   core_clk   -228.6 -12426.4 177          12.1 0.0 0

The worst core_clk paths are now the path queues' write masks. One
``mask_copy`` register reaches a regfile's mask pins through two hold
buffers and a daisy chain of 15 BUFx16f that slew repair laid along the
pin column, 1.07 ns in all, and the regfile's clock arrives 72 ps before the
register's::

   782.8 ^ u_tx.u_queue.g_mask[1].g_macro[0].mask_copy[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
  1856.6 v load_slew9861/Y (BUFx16f_ASAP7_75t_R)
  1858.9 v u_tx.u_queue.g_bank[1].g_macro[0].u_regfile.u_macro/wmask_in[59] (fakeregfile_64x64)
  -228.6   slack (VIOLATED)

Shift repair added 2,217 hold buffers (1,763 on top-9) and left shift hold
at +8.8 ps. The mask fanout needs a tree or more copies of the register,
which is open.

Its global route at five rounds overflowed by 15,096 tracks, as top-9's did,
and read -287.4 ps of setup and -62.2 ps of hold at SS and FF, against
-672.2 and -110.6 ps on top-9::

   Total         22540709       9126313           40.49%            19 / 12 / 15096
   worst slack max -287.38
   worst slack min -62.22
   tns max -24246.12

Top-10 was not routed in detail.
