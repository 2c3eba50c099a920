Shift timing of the lane boundary on top-11
===========================================

The top's shift sign-off failed output hold at every transmit port
(-334.7 ps at SS on top-10). We timed the routed top-11 in shift with
OpenROAD on its SPEF, one corner a session, with the SDC read as the sign-off
reads it, and flat across the hierarchy with ``flat_timing.tcl`` on both
netlists and SPEF files.

Cause
-----

The lane's Liberty views were written from its function SDC only. In them
``tx_data`` and ``tx_fclk`` leave from the ``tx_clk`` pin and ``rx_data`` is
checked against ``rx_fclk``. In shift the lane clocks both sides from
``core_clk`` through its test clock muxes, so the top timed a launch that does
not exist. The quiet ``tx_clk`` reaches the lanes 147 to 187 ps after the
die pin at SS, while the port budgets count from the mean ``core_clk``
arrival (836 ps):

::

   0.0    0.0   clock tx_clk (rise edge)
 146.9  146.9   clock network delay (propagated)
 288.5  435.4 ^ u_lane3/tx_data[2] (bursa_lane)
        829.4   data required time
       -394.0   slack (VIOLATED)

The same views hid the receive side. Flat, where the capture registers shift
on ``core_clk`` behind the mux and the whole ``rx_fclk`` tree, ``rx_data``
misses hold, while the views checked it against a quiet ``rx_fclk`` at the
die pin and passed it by 719 ps.

Two other arrangements were weighed and not taken:

- Budgets counted from the quiet lane clocks. Those clocks reach no register
  in shift, at the top (the lanes are macros there) or flat (``test_mode``
  stops them at the muxes), so their mean arrival is the ideal edge, 0 ps.
  Output budgets would then count from about 836 ps ahead of the registers,
  and flat, ``rx_data`` would be checked from 0 ps against a capture clock
  at about 940 ps.
- Latency on the quiet clocks. It would stand a typed or measured number in
  for the path through the mux, at each corner, where the views can time the
  path itself.

Fix
---

Each Liberty view of the lane now holds both modes. The view stage writes a
model from the function SDC and one from the shift SDC, in a session of its
own for each corner and mode, and ``view_modes.tcl`` joins them. Every
function arc takes ``when : "!test_mode"`` and every shift arc
``when : "test_mode"``, so the top's case analysis on ``test_mode`` picks the
mode's arcs. The shift model is written with ``scan_en`` free, as the shift
reports are, since OpenSTA passes no edge through a clock gate whose SE is
held at 1. The clock tree builder's insertion figures stay those of
function. The function arcs are unchanged (the joined views' function part
equals the views of the rebuilt lane-10 byte for byte), and the top's SDCs change only in
their comments.

Results
-------

Top-11 in shift, on the top's SPEF with the lane's views, worst slack (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - SS before
     - SS after
     - FF before
     - FF after
   * - Setup, worst
     - +3,343.7
     - +2,840.2
     - +3,145.1
     - +2,783.3
   * - Hold, worst
     - -394.0
     - -93.9
     - -202.6
     - -107.7
   * - Hold, ``tx_data``
     - -394.0 (1,056)
     - -8.1 (34)
     - -202.6 (1,056)
     - -4.5 (66)
   * - Hold, ``tx_fclk``
     - -343.4 (4)
     - +42.4
     - -178.9 (4)
     - +19.2
   * - Hold, ``rx_data``
     - +719.4
     - +28.1
     - +389.9
     - -61.4 (792)

Flat, which reads no view and so is the same before and after:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - Setup, worst
     - +2,775.7
     - +2,778.7
   * - Hold, worst
     - -93.9 (893)
     - -107.7 (1,535)
   * - Hold, ``tx_data``
     - +15.2
     - -21.5 (263)
   * - Hold, ``rx_data``
     - -45.3 (791)
     - -69.3 (792)

The worst hold after the change, -93.9 and -107.7 ps, is on scan hops inside
the top, which top-11 has not had repaired. These runs hold ``scan_en`` at 1
and so leave the registers behind clock gates untimed. The flow's own report
(``timing.tcl``, ``scan_en`` free) went from -394.0 ps on 4,055 endpoints to
-121.1 ps on 3,029 at SS.

The sign-off (``--only sdc,slack``) agrees. Before, with the function views
on the same top-11, shift hold was -379.7, -282.5 and -233.3 ps at SS, TT and
FF, at ``tx_data3[2]`` and ``tx_data2[2]``. After:

::

   fail hold/shift/SS: -0.12108 ns (at least 0), u_lane3/rx_entry_data[122] to
        u_rx.u_deskew.g_lane[3].u_buffer.write_payload[0][118]$_DFFE_PP_/D
   fail output_hold/shift/TT: -0.020373 ns (at least 0), u_lane3/tx_data[2] to
        tx_data3[2]; 246 of 1675 endpoints miss
   fail output_hold/shift/FF: -0.035169 ns (at least 0), u_lane3/tx_data[2] to
        tx_data3[2]; 284 of 1675 endpoints miss

Output hold in shift passes at SS. The worst shift hold, from lane 3's
``rx_entry_data`` to the deskew buffers, is the same path and slack in
function (-121.1, -133.8 and -142.3 ps at SS, TT and FF), since the two modes'
arcs on that pin are equal.

What still fails
----------------

The boundary misses that remain are the tree's, and the views and flat now
agree on where they are. In shift both lane sides hang from the lane's
``core_clk`` pin, so that pin's arrival must fall in a window. At SS its
early arrival must be at least about 540 ps for transmit hold, and its late
arrival at most about 720 ps for receive hold. Lane 3's pin arrives at
530 ps, about 75 ps before the other lanes', and misses transmit hold. At FF
the receive capture of lanes 0 to 2 misses by up to 61 ps (flat 69 ps).
Flat, ``rx_data`` also misses at SS (-45.3 ps), where the views pass it by
28.1 ps. Most of that gap is the reference register that the budget helper
picks, at 777.3 ps flat against 819.4 ps at the top, where the lanes'
registers do not count.

Not run: the function mode of the top against the joined views (its arcs
equal the old views'), the views written from a placed lane, and a top
built on the joined views.
