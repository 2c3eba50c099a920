Top-24: payload pin channels without rows, up to global routing
================================================================

Top-24 repeats top-23 on the same synthesis (RTL of commit 3ab5739) and
lane-13's partition, with the payload macros' pin channels taken out of the
rows in the floorplan (review J29, scripts of commit 53bd453). It ran at
eight threads from the floorplan through global routing with the setup
repair on the global routes, in a build folder of its own. Its RTL is older
than the current one, which has the repairs of K13, K19's first part and
K20 since. Detailed routing was not started.

Top-23's global routes overflowed by 2,636 tracks, 1,244 of them on lane
3's payload pin nets over its bank 0 macro. The read and write cells of
lane 3's bank 0 macro stood in the channel of its bank 1 macro and the
other way round, so 226 pin nets crossed a payload macro, over which only
M6 runs east and west. With no rows in the channels those cells stand at
the column head, and the pin nets rise over their own macro.

Two other ways were tried first and given up. Exclusive fences holding
each macro's pin cells in its channel during global placement made the
placer diverge (GPL-0307). Placement blockages over the channels were
honoured by the global placer but not by the legalizer's check, which
found 2,610 cells outside rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-23
     - Top-24
   * - Placed worst setup (SS, ideal clocks, all clocks)
     - -85.5 ps (rx_fclk)
     - -85.5 ps (rx_fclk)
   * - Global route probe of the placement (5 rounds)
     - 226 tracks
     - 182 tracks
   * - Register and memory clock pins after balancing (SS)
     - 662.3 to 759.8 ps, mean 693.9 ps
     - 617.9 to 696.0 ps, mean 645.1 ps
   * - Function repair after the tree (SS and FF in one session)
     - setup -70.0 ps, hold -86.1 ps, 778 hold buffers
     - setup -126.3 ps (one endpoint), hold -83.4 ps, 14,664 hold buffers
   * - Overflow before the repair on the global routes
     - 2,634
     - 1,806
   * - Setup repair on the global routes
     - -121.9 to +10.8 ps
     - -206.0 to -56.2 ps, -96.5 ps after rerouting
   * - Hold there (not repaired)
     - -85.5 ps
     - -73.5 ps
   * - Overflow after it
     - 2,636 (M4 1,223, M6 1,055)
     - 1,789 (M2 321, M4 773, M6 585)

From the global routing log::

      final |      63 |    1629 |      132 |      1 |    94 |    +0.0% |  -56.151 |   -62715.1 |     -118.0 |     22 | u_rx.u_gather.drain_columns\[361\]$_DFFE_PP_/D
  Total         22569588       10382609           46.00%            13 /  6 / 1789
  worst slack max -96.51
  worst slack min -73.46

.. image:: top24_overflow.png
   :width: 600

Red marks horizontal and blue vertical overflow
(``flow/congestion_picture.py`` on the router's report). The usage of the
global routes summed over the layers (``flow/picture.py``):

.. image:: top24_congestion.png
   :width: 600

Of the 1,716 tracks that the report's markers carry, 784 lie at x = 300 to
400 um and 839 at x = 600 to 700 um. The first group sits at lane 3's
north-east corner (x = 330 to 350 um, y = 60 to 100 um), and its named
nets are lane 3's transmit entry bus (``tx_entry_data``, 1,292 mentions)
and its payload read data (716). The entry bus, which the plan runs north
over the macros, turns east there along the lane's edge towards the
packer. The second group runs north and south through the scatter's
columns, as on top-23. These two places are the next changes to judge.

The function repair's hold figures come from a session with SS and FF
loaded together. On top-23's repaired database the same timing script at
FF alone reads hold -19.5 ps on 77 endpoints, the worst three on the
demap input registers behind the ``demap_data`` ports, so the figures
above overstate the hold misses. Top-24's hold repair started at -111.5 ps
on a lane pin (``u_lane0/lane_config_interval[3]``) and ended at -79.1 ps
on another (``u_lane0/tx_entry_data[196]``). Its balance stage gave the
lanes' clock pins 33.8 ps of delay, against top-23's 80.1 ps; where the
14,664 buffers went was not counted.

Not run on top-24: the timing report of the placed stage, detailed
routing, the post-route ECO, the final stages, GDS and sign-off.
