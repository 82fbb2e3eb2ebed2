Runs
====

Each run that decided something has a record here. Figures are at the slow
corner (1.08 V, 125 C) unless a row says otherwise, with the functional
constraints.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - :doc:`synth-1`
     - ``9376609``, ``2ea09b2``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 50,791 logic cells at four lanes, 45,103 at three
   * - :doc:`place-1`
     - ``2ea09b2``
     - detailed placement
     - -0.10 (core_clk), -22.80 (all)
     - -40.2
     - not run
     - not run
     - not run
     - core 2.343 mm2, 49.9%
   * - :doc:`place-2`
     - ``5d5c435``
     - detailed placement, chains stitched
     - -0.11 (core_clk), -5.07 (all)
     - -5.17
     - not run
     - not run
     - not run
     - 50.8%, 51,902 cells
   * - :doc:`backend-1`
     - ``be5fb19``
     - global route, chains not stitched
     - -4.12 (core_clk), -22.60 (all)
     - -197.7
     - -0.709
     - 51
     - not run
     - 1,227,300 um2, 52%
   * - :doc:`backend-2`
     - ``be5fb19``
     - global route, chains not stitched, TopMetal1 free
     - -0.31 (core_clk)
     - 
     - +0.07 (core_clk)
     - 0
     - not run
     - 52%
   * - :doc:`backend-2`
     - ``be5fb19``
     - clock tree, chains stitched
     - +0.049 (all)
     - 0
     - -0.436
     - 32 at global route
     - not run
     - 1,258,442 um2, 54%
   * - :doc:`backend-3`
     - ``87fd300`` (global route)
     - detailed route, stopped in pass 9
     - +0.004 at global route
     - 0
     - +0.051 (fast)
     - 0
     - 1,394 markers after pass 8
     - 1,264,529 um2, 54%
   * - :doc:`backend-4`
     - ``bf6eb19``
     - routed, filled GDS; full sign-off (signoff-1)
     - -0.286 at global route
     - -1.801
     - +0.050 (fast)
     - 0
     - 0 router markers, LVS pass; kit DRC in signoff-1
     - 1,262,715 um2, 54% at global route
   * - :doc:`signoff-1`
     - ``bf6eb19``
     - full sign-off run
     - -1.456 (sign-off, slow)
     - 
     - -0.383 (shift, slow)
     - 
     - density only (11 markers)
     - 
   * - :doc:`mutants-1`
     - ``5c916b2``
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 26 of 30, 17 of 20 caught
   * - :doc:`mutants-2`
     - ``14ce905``
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 27 of 30, 19 of 20 caught
   * - :doc:`handoff-1`
     - ``edfeecd``
     - hand-off views on backend-4
     - 
     - 
     - 
     - 
     - 
     - views read back, chains and BSDL checked
   * - :doc:`finalsim-1`
     - ``edfeecd``
     - gate simulation on backend-4
     - 
     - 
     - 
     - 
     - 
     - 24 runs pass, BIST 21,010 cycles
   * - :doc:`backend-5`
     - ``23a5fd8``, ``88b5360``
     - routed, ECO, filled GDS
     - -0.38 (core_clk, slow)
     - -90.7 (all groups)
     - +0.137 (func, slow)
     - 0
     - 0 router markers
     - 1,268,549 um2, 52.81%
   * - :doc:`signoff-2`
     - ``23a5fd8``, ``88b5360``
     - full sign-off run
     - -5.776 (SAMPLE bound), -0.38 (core_clk)
     - 
     - -2.307 (shift, slow)
     - 
     - no marker
     - 
   * - :doc:`backend-6`
     - ``cad7800``, ``616910d``
     - routed in one session with its ECO, filled GDS
     - -0.595 (core_clk, slow)
     - -4.452 (func)
     - -0.057 (func, fast)
     - 0
     - 0 router markers
     - 53.12%
   * - :doc:`signoff-3`
     - ``616910d``
     - full sign-off run by ``make signoff``
     - -0.595 (func), -1.175 (jtag)
     - 
     - -0.057 (fast)
     - 
     - no marker
     - 
   * - :doc:`backend-7`
     - ``28a1976``, ``d78c421``, ``d5b51af``
     - routed in one session with its ECO, filled GDS
     - -2.603 (core_clk, slow)
     - -25.37 (func)
     - +0.042 (func, fast)
     - 0
     - 0 router markers
     - 53.56%
   * - :doc:`signoff-4`
     - ``d5b51af``, pending list of ``8d68fca``
     - full sign-off run by ``make signoff``
     - -2.603 (func, mbist, jtag)
     - 
     - met
     - 
     - no marker
     - 
   * - :doc:`backend-8`
     - ``23d1fbe``, ``c77caff``
     - final database and filled GDS (flow figures after the ECO; sign-off in signoff-5)
     - -1.546 (core_clk, slow)
     - -16.87 (func)
     - -0.225 (shift, fast)
     - 0
     - 0 router markers
     - 54.21%
   * - :doc:`signoff-5`
     - ``c77caff``, pending list of ``8235258``
     - full sign-off run by ``make signoff`` on backend-8
     - -1.546 (func, mbist, jtag)
     - -16.87 (func)
     - -0.225 (shift, capture, fast)
     - 
     - no marker
     - 54.21% (own check)
   * - :doc:`backend-9`
     - ``23d1fbe``, ``c77caff``; route and ECO ``d7620f0`` (make started at ``012b0c6``)
     - final database and filled GDS (flow figures after the ECO)
     - -0.393 (core_clk, slow); EXTEST -1.386
     - -2.27 (func)
     - +0.027 (fast)
     - 0
     - 0 router markers
     - 54.31%
   * - :doc:`signoff-6`
     - backend-9's database, pending list of ``c591732``
     - sign-off run started directly on backend-9
     - -0.393 (func, mbist); -1.386 (jtag)
     - -2.27 (func)
     - met (+0.027)
     - 
     - no marker
     - 54.31% (own check); seven checks could not read the netlist
   * - :doc:`backend-10`
     - ``23d1fbe``, ``c77caff``; route and ECO ``140ddab``
     - final database and filled GDS (flow figures after the ECO)
     - -0.103 (core_clk, slow); EXTEST -0.825
     - -0.12 (func)
     - +0.009 (fast)
     - 0
     - 0 router markers
     - 53.34%
   * - :doc:`signoff-7`
     - ``140ddab``
     - full sign-off run by ``make signoff`` on backend-10
     - -0.103 (func, mbist); -0.825 (jtag)
     - -0.12 (func)
     - met (+0.009)
     - 
     - no marker
     - 53.34% (own check)
   * - :doc:`signoff-8`
     - ``98efc5b``
     - release run (``--release``) on backend-10: release 1.0
     - -0.103 (func, mbist); -0.825 (jtag)
     - -0.12 (func)
     - met (+0.009)
     - 
     - no marker
     - 53.34% (own check, signoff-7)
   * - :doc:`floorplan-1`
     - ``3e4c6bc`` to ``7bbf865`` (trials D to F; A to C uncommitted)
     - global route before repair, six floorplans
     - -2.857 (F; release 1.0 -7.476)
     - -385.1 (F)
     - -1.190 (F, before repair)
     - 0
     - not run
     - 596 detoured nets (F; release 1.0 1,247), 49.9% at placement
   * - :doc:`backend-11`
     - ``7bbf865``
     - detailed route; stopped in the ECO's first round
     - -2.451 on the route (-2.857 at the global route before repair)
     - -25.6 on the route
     - -0.641 (fast, route)
     - 0
     - 0 router markers
     - 49.9% at placement
   * - :doc:`backend-12`
     - ``1b33328``
     - ECO, second round; final database, hand-off and sign-off not recorded
     - -1.888 after the ECO (-2.622 on the route, -3.409 at the global route before repair)
     - -100.4 after the ECO
     - -0.079 (fast), -0.125 (slow) after the ECO
     - 0
     - 0 router markers on the route
     - 54% on the route
   * - :doc:`backend-13`
     - ``7396995``
     - ECO, second round; final database, hand-off and sign-off not reached
     - -1.587 after the ECO's second round, -0.856 after its first (-2.048 on the route, -3.409 at the global route before repair)
     - -7.6 after the first round
     - -0.034 (fast) after the first round; +0.202 (slow) on the route
     - 0
     - 0 router markers on the route
     - 54% on the route
   * - :doc:`collar-1`
     - ``7396995`` with ``1262816``'s keep (trial)
     - global route (attempts A and C)
     - -1.848 (C) and -2.109 (A) after the global route's repair; compare paths +3.985 to +4.891 on placement estimates
     - -52.5 (C), -1,089 (A)
     - -0.068 (C, fast)
     - 
     - not run
     - 730 detoured nets; 50.1% at placement
   * - :doc:`backend-14`
     - ``3fc14f8`` (collars' own registers, ECO without rebuffering)
     - ECO, first round (second round, final database and sign-off not reached)
     - -1.867 on the route, -1.800 after the first round
     - -33.2
     - -0.015 (fast)
     - 0
     - route clean (DRT-0199: 0)
     - 730 detoured nets
   * - :doc:`cts-1`
     - ``3fc14f8``, clock tree repair without rebuffering (trial)
     - global route
     - -1.127 after the clock trees; -3.845 before and -1.563 after the global route's repair
     - -43.3
     - -0.032 (fast)
     - 
     - not run
     - 734 detoured nets; 54.44% utilization (own check fails)
   * - :doc:`trim-1`
     - backend-15's route with the ECO step ``trim_delay_runs`` (trial, no reroute)
     - route, delay cells swapped on it
     - -2.270 (func, unchanged); jtag paths from pins -0.953 to +0.186; shift and capture recovery -1.372 to +0.211
     - 
     - -0.084 (fast, shift and capture, unchanged)
     - 
     - not run
     - 3 delay cells made ``buf_1``
   * - :doc:`backend-15`
     - ``5ae18c9`` (clock tree repair without rebuffering, ECO's first round with it) on ``0fcfa2e``'s stages to the global route
     - sign-off: SIGNOFF FAIL (26 checks pass; slack and electrical fail)
     - -2.270 on the route, -1.464 after the first round, -1.386 after the second and in sign-off
     - -20.6 after the second round and in sign-off
     - -0.047 (fast, func); jtag -2.514 (slow) in sign-off
     - 0
     - 0 in sign-off's decks; LVS passes
     - 734 detoured nets; 54.44% utilization (own check fails)
   * - :doc:`synth-2`
     - ``f6fac52`` with synthesis settings on make's command line (trials)
     - placement; trial W to the clock trees
     - on placement, ideal clocks: -4.89 (baseline), -1.20 (trial W, wrapped operators); after the clock trees -1.127 against -0.156
     - -347.3 against -51.1 on placement
     - 
     - 
     - not run
     - trial W: +19.5% cell area, 56.76% utilization at placement against 50.09%
   * - :doc:`backend-16`
     - ``2f6a231`` (adders of the failing units mapped on their own, jtag ``SCD`` exception, ECO's design repair without ``buf_1``), clean
     - sign-off: SIGNOFF FAIL (26 checks pass; slack fails on hold at fast, -0.0145; electrical open on the pads' row)
     - -0.757 after the clock trees; -5.524 before and -1.142 after the global route's repair; -1.081 on the route; -1.389 after the ECO's first round, -1.351 after its second
     - -12.9 on the route, -14.9 after the first round, -14.8 after the second
     - -0.012 (fast) on the route, -0.050 after the first round, -0.015 after the second, -0.0145 in sign-off; jtag +0.030 (slow) on the route
     - 0
     - 0 in sign-off's decks; LVS passes
     - 662 detoured nets; 52.41% utilization at placement, 56.35% final (own check fails)
   * - :doc:`backend-17`
     - ``9624f84`` (window qualification on the ``EST_EN`` taken at s = 0, lag range at s = 0 and windows skipped while the estimator's engine works, converter pins without reset, SPI inputs on the falling edge), clean
     - sign-off (``make signoff`` at ``b8bc0d8``, no stage redone): SIGNOFF FAIL (26 checks pass; slack fails on setup, the pending row, recovery from ``jtag_trst_n`` -0.308 and hold at an SRAM pin; electrical open on the pads' row)
     - -0.415 after the clock trees; -1.910 before and -0.974 after the global route's repair; -0.659 on the route; -0.552 after the ECO's first round, -0.649 after its second and in sign-off (22 endpoints)
     - -8.8 on the route; -6.8 in sign-off
     - -0.004 (fast) on the route; -0.064 (slow, SRAM pin) and -0.027 (fast) after the first round; -0.117 (slow) and -0.053 (fast) after the second and in sign-off
     - 0
     - 0 in sign-off's decks; LVS passes
     - 751 detoured nets; 56.43% final (own check fails)
   * - :doc:`backend-18`
     - ``ab163c5`` (the ECO's hold repairs off ``jtag_trst_n``'s tree), from backend-17's test-mode hold database
     - ECO's first round; stopped in its second
     - -0.659 on the route (as backend-17); -0.571 after the ECO's first round
     - 
     - -0.004 (fast) on the route; -0.069 (slow, SRAM pin) and -0.035 (fast) after the first round; recovery from ``jtag_trst_n`` +0.686
     - 0
     - 
     - 1 net over the antenna ratio after the first round's four antenna rounds
   * - :doc:`backend-19`
     - ``7aa8147`` (the touch-up stage in one pass), on backend-17's second ECO round
     - final database and GDS; not signed off
     - -0.646 after the touch-up stage (backend-17's second round: -0.649)
     - 
     - +0.008 (fast); recovery from ``jtag_trst_n`` +0.217
     - 0
     - 
     - 56.25% (own check)
   * - :doc:`backend-20`
     - ``56b0324`` (one ECO round; the touch-up stage in two passes), on backend-17's first ECO round
     - sign-off (``make signoff`` at ``56b0324``, no stage redone): SIGNOFF OPEN (26 checks pass; slack open on the setup row, electrical on the pads' row)
     - -0.552 after the ECO's first round; -0.360 after the touch-up stage's sizing on the extraction; -0.522 after the stage and in sign-off (22 endpoints); EXTEST +0.028 (backend-17: +0.034)
     - -5.3 in sign-off
     - +0.009 (fast), +0.052 (typ), +0.095 (slow) in sign-off; recovery +0.186, removal +0.422
     - 0
     - 0 in sign-off's decks; LVS passes
     - 56.27% final (own check fails); 64,796 placed cells
   * - :doc:`backend-21`
     - ``0688117`` (the pins stage: a driver with a slow slew on an EXTEST path from a pin within 0.15 ns sized up where every hold path through it keeps 0.1 ns), on backend-20's touch-up database
     - sign-off (``make signoff`` at ``0688117``, no stage redone): SIGNOFF OPEN (26 checks pass; slack open on the setup row, electrical on the pads' row)
     - -0.522 before the stage; -0.511 after it and in sign-off (22 endpoints); EXTEST +0.263 (closest path), ``spi_mosi`` to ``g_bsr_input[18]`` +0.870
     - -5.3 in sign-off
     - +0.009 (fast), +0.052 (typ), +0.095 (slow) in sign-off; recovery +0.186, removal +0.422
     - 0
     - 0 in sign-off's decks; LVS passes
     - 56.28% final (own check fails)
   * - :doc:`backend-22`
     - ``6e296a4`` (the core ring's TopMetal2 lines 5 um apart), every stage from RTL in one clean ``make signoff``
     - sign-off: SIGNOFF FAIL (26 checks pass; slack fails on recovery in shift and capture, -0.058 ns, and is open on the setup row; electrical open on the pads' row)
     - -0.570 after the route; -0.530 after the ECO round; -0.437 after the touch-up stage and in sign-off (16 endpoints); EXTEST +0.196 (closest path)
     - -3.1 in sign-off
     - +0.005 (fast), +0.048 (typ), +0.137 (slow) in sign-off; recovery -0.058 in shift and capture (``rst_n``), +0.455 in func; removal +0.224
     - 0
     - 0 in sign-off's decks, LVS passes; TM2.bR: 0 markers (own ``wide-space``; 2 with the ring's former 3 um)
     - 56.26% final (own check fails); 64,677 placed cells
   * - :doc:`backend-23`
     - ``558efd2`` and ``37631b9`` (comments only): core supply pads joined to the ring, hold repairs kept off the reset trees and the test modes' recovery paths, the forwarded clock's path sized; every stage from RTL in one clean ``make signoff``
     - stopped in the route stage's ECO round; no sign-off
     - -0.605 after the route (shift and capture +1.012: recovery from ``rst_n`` met there)
     - 
     - -0.110 (shift, slow), -0.040 (func, fast) after the route, before the ECO round
     - 0
     - 0 router violations after the detailed route; GDS not reached
     - not reached
