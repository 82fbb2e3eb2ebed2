trim-1: delay cells on pins' paths that the jtag mode can't afford
==================================================================

Trial on the routed database of run backend-15 (``5_3_route.odb`` and its
extraction at slow, typical and fast), with the ECO's new step
``trim_delay_runs`` (``flow/eco.tcl``) and the hold room lists of
``flow/report_timing.tcl``, in a build folder of its own at one thread.
The step swaps masters only and keeps every net, so the route's
extraction stays valid for the swapped database, and the trial timed it
on that extraction without a reroute. It ran without the ECO's load
moves (``bypass_delay_chains``), which the ECO runs first.

The cause
---------

The test-mode hold stage times its repairs on the global route's
estimate. That estimate reads ``core_clk``'s trunk from its pad much
heavier than the route does, so the scan clock reaches the TAP later
there, and the stage gives the pins' paths to the TAP and the boundary
cells more delay than the routed design needs. The path from
``jtag_tms`` to the TAP's ``state[13]`` under the capture constraints,
first in the test-mode hold stage's own session (on backend-15's global
route database, before its delay cells), then on backend-14's route
(extracted, with the eight delay cells that the stage gave it):

.. list-table::
   :header-rows: 1

   * - item
     - test-mode hold stage (estimate)
     - route (extracted)
   * - ``wire18653`` (``buf_16``, the trunk from the pad), load and delay at fast
     - 0.206 pF, 0.212 ns
     - 0.121 pF, 0.104 ns
   * - ``wire18664`` (``buf_16``), load and delay at fast
     - 0.214 pF, 0.287 ns
     - 0.135 pF, 0.100 ns
   * - ``core_clk`` at the TAP's ``state[13]``, fast
     - 1.820 ns
     - 1.360 ns
   * - ``core_clk`` at the TAP's ``state[13]``, slow
     - 3.841 ns
     - 3.084 ns
   * - capture hold at ``state[13]``, fast
     - -1.539 ns before the stage's delay cells
     - +0.849 ns with its eight delay cells
   * - jtag setup at ``state[13]``, slow
     - not timed in that session
     - -0.021 ns (-0.245 ns after backend-14's first ECO round)

The stage's global route puts the trunk's nets on Metal2 and Metal3
(the guides of ``net18652``, driven by ``wire18653``, span about 260 um
on Metal2 and 870 um on Metal3), with the clock's non-default rule, and
the estimate counts the platform's per-layer capacitance for them (0.17
and 0.18 fF/um), which gives the 0.206 pF above; the route's extraction
reads 0.121 pF for the same net. Design review finding 33.

The change
----------

In the ECO's first round, after the loads on branches are moved off other
modes' delay cells, each path from a pin (not a clock pin) that fails
setup in the jtag mode on the route has its delay cells swapped for
``buf_1``, from the endpoint back, until the swaps cover the miss and
0.15 ns more, at 0.55 ns a swap. A cell is swapped only where every
endpoint in its fan-out keeps 0.1 ns of hold in every mode at every
corner, at 0.2 ns a swap at fast and 0.6 ns at slow and typical, read
from new lists that the timing sessions write of every endpoint within
2 ns of its hold check (``*_hold_room.txt``). A missing list stops the
ECO (FLW-0099; seen once in this trial with the capture-mode list at
fast taken away).

Result
------

On backend-15's route, the paths from pins that fail the jtag mode's
setup are those from ``jtag_trst_n`` to the boundary cells' resets,
-0.953 ns at worst (``g_bsr_input[15]``), through six delay cells of
the hold repairs (``hold*``). The step swapped three
(``hold21889``, ``hold21888``, ``hold22500``; FLW-0100, 16 to 67 endpoints
behind each). Timed on the route's extraction (the flow's
``report_timing.tcl``, one session a mode and corner):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - route
     - after the swaps
   * - jtag, slow: worst path from a pin
     - -0.953 ns (``g_bsr_input[15]`` reset)
     - +0.186 ns (``g_bsr_output[4]`` reset)
   * - shift and capture, slow: setup (recovery at the boundary cells' update stages from ``rst_n``)
     - -1.372 ns
     - +0.211 ns
   * - shift and capture, fast: hold
     - -0.084 ns
     - -0.084 ns (``g_bsr_input[16]``, not behind a swapped cell)
   * - shift and capture, slow: hold
     - -0.095 ns
     - -0.095 ns
   * - func, fast: setup and hold
     - +2.718, -0.011 ns
     - +3.012, -0.011 ns
   * - jtag, fast: hold
     - -1.324 ns
     - -1.324 ns

Func and jtag setup at slow stay at -2.270 ns (the transmit stage's
``residual``, a register path). The change is in the flow from the
commit that adds this record; backend-15 ran without it, and no full run
has taken it yet.

Not done
--------

* The estimate of the clock trunk itself is not corrected; the step mends
  its effect on the routed database.
* In backend-15's own first ECO round the load move on the same paths
  (``place16020/A`` off ``hold22499``) ran; the step skips a path whose
  load was moved, so its effect there would be smaller.
