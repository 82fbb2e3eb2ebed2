backend-23: main's flow from RTL, stopped in the route stage
=============================================================

The first layout of main's flow since backend-22; it did not reach
sign-off. ``make signoff CORES=12`` in a clean clone of main with an empty ``build/`` linked under ``/var/cache``, no lock
beside the clone and the README's default thread counts, started at 15:30
at ``558efd2``; the clone was fast-forwarded to ``37631b9`` at 15:32,
during synthesis, before any later stage had read its inputs. ``37631b9``
changes comments alone, in ``flow/cts.tcl``, ``flow/pad_straps.tcl``,
``flow/reset_nets.tcl`` and ``flow/test_hold.tcl``, and every stage from
the grid on read it. No stage was run by hand, no stamp was overridden and
no database was copied in. The run was stopped in the route stage's ECO
round at 20:57, when the session that ran it had to end, so no final
database, GDS or sign-off of it exists; the README's figures stay
backend-22's.

Against backend-22 (``6e296a4``) it changes three things in the flow:

* the grid stage joins every core supply pad to the ring line of its own
  net (``flow/pad_straps.tcl``, design review finding 45);
* the func-timed hold repairs of the clock tree, global route and ECO
  stages keep off every reset tree, the clock tree and global route stages
  give removal misses at reset pins delay cells in front of the pin, the
  test-mode hold stage keeps its repair off every net of a recovery path
  within 10 ns of its check at slow, and the ECO and touch-up rounds'
  recovery step reads the jtag, shift and capture modes
  (``flow/reset_nets.tcl``, ``flow/test_hold.tcl``, ``flow/eco.tcl``,
  ``flow/eco_touch.tcl``; finding 46);
* the clock tree stage sizes the cells of drive 1 on the paths from the
  word clock register to the forwarded clock pads (``flow/cts.tcl``;
  finding 42).

Synthesis ended at 15:32, the grid stage at 15:33, the placement at 15:39,
the clock tree stage at 15:42, the global route stage at 16:31, the
test-mode hold stage at 16:39 and the detailed route, timed in every mode,
at 17:52. The ECO round's route of its 1,857 changed nets then ran in the
same session. The router's violations after its iterations 0, 8, 9, 10
and 11 (the router's own numbering): 15,165, 149, 55, 43 and 34;
iteration 12 had run for more than half an hour, on a few threads, when
the run was stopped. The route and the ECO round are one session, which
writes the ECO database at its end, so nothing of the round was kept.

The grid
--------

The grid stage's log (``2_3_pdn.log``)::

    [INFO FLW-0145] pad straps: 21 drawn on into the outer ring line, 23 bridged on TopMetal1 to the inner line
    [INFO FLW-0150] pad straps: u_pad_vdd_east.u_cell (east) strapped to the VDD ring line, 25.34 um wide
    [INFO FLW-0150] pad straps: u_pad_vdd_north.u_cell (north) strapped to the VDD ring line, 27.00 um wide
    [INFO FLW-0150] pad straps: u_pad_vdd_south.u_cell (south) strapped to the VDD ring line, 27.00 um wide
    [INFO FLW-0150] pad straps: u_pad_vdd_west.u_cell (west) strapped to the VDD ring line, 25.34 um wide
    [INFO FLW-0151] pad straps: 4 core supply pads given a strap of their own
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO FLW-0007] every supply pin is connected

The 44 pad straps that pdngen ends short of a TopMetal2 ring line on the
north and south sides are all joined, and each of the four core VDD pads
has a strap of its own. The own check ``pad-straps`` on the final database
in ``make signoff`` was not reached. Its script
(``scripts/check_pad_straps.tcl``, the command of ``make pad-straps-grid``
and ``make pad-straps-bad``) was run on this run's grid stage databases
while the route ran. On ``2_3_pdn.odb``::

    pad straps: other pads' straps: 110 of 110 reach the ring of their net
    pad straps: PASS: all 8 core supply pads reach the ring line of their net

and on ``2_3_pdn_pdngen.odb``, the grid as pdngen draws it, as on
backend-22 (no input of synthesis, the floorplan, scan or pdngen has
changed since ``6e296a4``), exit status 1::

    pad straps: other pads' straps: 68 of 110 reach the ring of their net
    pad straps: FAIL: 6 of 8 core supply pads do not reach the ring line of their net

The forwarded clock path
------------------------

The clock tree stage's log (``4_cts.log``)::

    forwarded clock path to adc_clk: _125683_ sg13g2_buf_1 made sg13g2_buf_4
    forwarded clock path to adc_clk: _125682_ sg13g2_o21ai_1 given forwarded_path_buffer_1
    forwarded clock path to adc_clk: _125680_ sg13g2_nand2_1 made sg13g2_nand2_2
    forwarded clock path to dac_clk: _125777_ sg13g2_buf_1 made sg13g2_buf_4

The clock's delay on the final database, and the own ``forwarded-clock``
check, were not reached.

Reset trees and the test-mode hold stage
----------------------------------------

The clock tree stage's hold repair kept off 1,097 nets of the reset trees
(5,891 reset and set pins); removal misses then took 67 delay cells in
front of their pins, in four rounds (36, 22, 6 and 3 pins). The global
route stage kept off 1,168 and then 1,201 nets, and gave 33 and 26 pins
delay cells of their own after its repair and after its antenna rounds.
Its rebuffer rounds left setup at -0.805 ns at slow on the global route's
estimate; 749 nets were routed more than twice their placement estimate.
The test-mode hold stage kept its repair off 154 nets, the recovery paths
of 42 reset and set pins within 10 ns of their checks at slow, and put 39
hold buffers (backend-22: 131). After the detailed route the step that
frees failing paths from pins made one delay cell ``buf_1``
(``shift_branch_32322340``, on the path to
``g_bsr_input[15].u_cell.scan_out``, -0.051 ns).

Stage by stage
--------------

Functional constraints; setup at slow, hold at fast (FLW-0042 lines of
each stage's log). The test-mode rows are shift's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - shift setup (ns)
     - backend-22
   * - detailed route (extracted)
     - -0.605
     - -0.040
     - +1.012
     - -0.570, -0.055, -0.302

Shift and capture read the same at the route (setup +1.012 ns at slow,
hold -0.110 ns at slow and -0.072 ns at fast); hold in func is -0.094 ns
at slow and -0.040 ns at fast. Those hold misses are the ECO and touch-up
rounds' to repair, which were not reached. The global route had no
overflow, and the detailed route ended with no violation. Backend-22's
shift figure after its route, -0.302 ns, was the recovery from ``rst_n`` at the boundary register's
update cells; here the worst shift setup path is met by +1.012 ns. The
stages after the route were not reached, so these figures are not
sign-off's.

Not run
-------

The rest of the ECO round, the touch-up and pins stages, the final
database and GDS, sign-off, the own checks (``pad-straps`` and
``forwarded-clock`` among them), ``make timing-report`` and ``make
spi-timing``. So none of the three mends in this run is shown to work on a
finished layout.
