Repair with both modes in one session
=====================================

Timing repair after the tree runs in two sessions, function first and shift
second, so the shift session cannot see function's setup. At the top (top-7)
its hold buffers landed on framer and AHB input paths and took core_clk setup
to -1,148 ps at global route. We tried one session with four scenes (func and
shift at SS and FF) on lane-9's clock tree stage, with OpenROAD
26Q2, in a scratch folder. The flow does not use it, and its scripts are not
in the repository.

What it needed
--------------

- The scenes must be defined before ``read_db``. Defined later,
  ``estimate_parasitics`` aborts on an assertion.
- ``define_scene`` fails (STA-1572, mode not found) until an SDC has been read
  into the mode, so an empty file is read first.
- ``read_sdc -mode`` and ``set_mode`` do not choose where the commands go,
  and ``set_scene`` fails (``set_scene_cmd`` missing). ``sta::set_cmd_scene``
  before each mode's file does.
- Corners made by ``define_corners`` stay behind as empty scenes, and hold
  repair updates them too (224 s against 35 s, same result), so the session
  must not make them.
- The port-budget helper of the sign-off SDC library fails on a second mode
  (it looks for function's clocks in shift, and its input-delay guard is
  shared between modes). Each mode's SDC was therefore written out with its
  reference pins resolved, in a session of its own, and read back. Both
  written SDCs gave the same slack at every endpoint as the originals.

Results
-------

Each result was timed afterwards in one session per mode and corner. To
recreate the top's conflict on the lane, a second pair of runs raised the
core-side input budget of function from 550 to 750 ps.

.. list-table:: Lane, worst slack (ps)
   :header-rows: 1

   * - Check
     - Two sessions
     - One session
     - Two sessions, tight inputs
     - One session, tight inputs
   * - func setup, SS
     - +48.4
     - +52.4
     - -151.6 (280 endpoints)
     - +32.9
   * - func hold, FF
     - +7.2
     - +7.2
     - +7.2
     - +7.2
   * - shift hold, SS
     - +27.2
     - +30.6
     - +27.2
     - -0.4 (3 endpoints)
   * - shift hold, FF
     - +7.2
     - +7.2
     - +7.2
     - -5.6 (137 endpoints)
   * - hold buffers
     - 1,728
     - 1,731
     - 1,728
     - 1,443

On the lane as built both ways agree. Shift hold buffers take about 113 ps
of function setup on the 321 endpoints they touch (up to 196 ps), since hold
repair refuses only a buffer that would make setup negative. With the tight
inputs, two sessions drive 280 endpoints negative in function, and one
session keeps function and leaves the shift misses, with RSZ-0064. That
conflict is real, and buffering alone cannot settle it; at the top the cure
is a balanced tree, which takes away most of the shift hold need.

A session that loads SS and FF together drops the FF arcs that the SS cells
lack (STA-1111), so FF hold reads about 3 ps better there than in an FF
session alone (10.26 against 7.21 ps at ``u_rx_fifo.memory[3][268]``). The
hold margin of 10 ps covers it.

Not done: the top level, the ECO stage, and the Makefile rule. The session
needs the corners left out of the common setup script, which every stage
hashes, so adopting it rebuilds both levels.
