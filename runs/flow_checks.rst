Flow and floorplan checks
=========================

``make ci-flow`` takes the lane through global placement and then holds the
database to its constraints and supplies, once a mode. ``make floorplan-check``
holds it to the floorplan and scan targets. Both were seen to fail.

Flow check on the lane's first global placement
-----------------------------------------------

The first run failed on two real faults:

::

   FAIL func: Warning: There is 1 output port missing set_output_delay. tx_fclk
   FAIL supply pin place396/VDD is not on a POWER net
   FAIL supply pin place396/VSS is not on a GROUND net

Timing-driven global placement adds buffers (``place396`` and others) after
the supplies were connected, so they had no supply. Global placement now ends
with ``global_connect``, as placement does. The ``tx_fclk`` line was the check's
own fault: the port is the source of the forwarded clock, which sign-off does
not ask to budget. The check now reads the SDC as sign-off does, with the tree
taken as built, and leaves out ports that are clock sources. Both modes then
passed with no failure.

A third attempt ran ``check_power_grid`` with the cells counted, and failed on
every cell, since global placement leaves cells off their rows. The grid is
now checked on its own at that stage, and each cell's supply pins by their
nets.

Floorplan check on a damaged database
-------------------------------------

A copy of the lane's global placement had ``rx_fclk`` moved to the west end of
its group and ``lane_status_locked`` moved to the south edge:

::

   ok   530 ports ...                               (before)
   FAIL port lane_status_locked is on the wrong edge
   FAIL forwarded clock rx_fclk is pin 0 of 265 in its group
   2 failures

On the real database the check first failed on two of its own faults: it
judged the 56% sizing after timing-driven placement had resized cells (54.4%),
and judged a flop half outside the core before legalization. It now judges
the sizing on the floorplan's netlist (55.9%) and cells by their centres.

Chain check on a damaged database
---------------------------------

``make floorplan-check-final`` runs the same script on the routed lane, where
it also traces every chain from its ``scan_out`` back to its ``scan_in``. A
copy of the stitched lane had its first lockup latch removed (its input
joined straight to the next register) and ``scan_out[7]`` moved onto the
first stage of a synchronizer:

::

   ok   8 chains of 822 822 822 821 822 822 822 821 flops   (before)
   FAIL chain 3 passes from u_rx_fifo.u_read_sync.q\[3\]$_SDFF_PN0_ to
        u_rx_align.held\[0\]\[246\]$_DFFE_PP_ without a lockup latch
   FAIL chain 7 ends on the synchronizer stage u_rx_overflow_sync.stage$_SDFF_PN0_
   FAIL 658 scan flops are on two chains
   FAIL 821 scan flops are on no chain
   FAIL chain lengths differ: 822 822 822 821 822 822 822 658
   6 failures

Not checked
-----------

The shift mode's unconstrained endpoints behind clock gates are left to
sign-off (see the floorplan notes on scan). Channels, macro orientation and
keep-outs are exercised only at the top, whose database is not built in CI.
