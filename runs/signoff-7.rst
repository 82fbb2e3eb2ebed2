signoff-7: sign-off of backend-10
=================================

``make signoff`` in a clean clone of main at ``140ddab``, which built run
backend-10 and then ran ``signoff run signoff/gfec.toml -j 8 --record``
on its final database and filled GDS, with the hand-off views and the own
checks beside it. The sign-off run took 51 minutes, most of it in DRC,
mutants and gatesim.

The command's own lines
-----------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    21 of 21 items passed
    PASS  grid         11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   31 of 47 items passed
    OPEN  slack        102 of 105 items passed
    PASS  corners      21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       37 of 37 items passed
    PASS  constrained  40 of 40 items passed
    PASS  sdc          54 of 54 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          25 of 25 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gfec (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Electrical fails on the pending list, not on the design. Slew is met at
every pin, so the pending row for slew had nothing left under it::

    fail pending/slew/*: nothing fails under the pending row gfec:electrical:slew/*: remove the row

The row was taken out at ``1ab3a06``. The other 15 failing items are the
19 output pads at each mode and corner (10.25 pF against the 10 pF end of
the kit's tables), which stay under their pending row.

Misses
------

Sign-off's lines, shortened::

    setup/func/slow    -0.1027 ns bottom_regressor[13] -> product_ii[26] of the tap update engine; 2 of 12506 endpoints, 0.1242 ns in all  [pending]
    setup/mbist/slow   the same                                                                                                              [pending]
    setup/jtag/slow    -0.82451 ns adc_data[2] -> g_bsr_input[4]/D; 4 of 12493 endpoints, 1.669 ns in all                                    [pending]
    capacitance/*/*    19 pins at every corner: the output pads, 10.25 pF (at most 10)                                                       [pending]

Before and after
----------------

.. list-table:: By class (signoff-6 on backend-9, signoff-7 on backend-10)
   :header-rows: 1

   * - class
     - signoff-6
     - signoff-7
   * - setup, core_clk (func, mbist), slow
     - -0.393 ns, 10 endpoints (2.27 ns in all)
     - -0.103 ns, 2 endpoints (0.124 ns in all)
   * - setup, jtag mode (EXTEST), slow
     - -1.386 ns at ``g_bsr_input[18]``, -1.048 at ``g_bsr_input[4]``
     - -0.825 ns at ``g_bsr_input[4]``, -0.720 at ``g_bsr_input[18]``
   * - hold, every mode and corner
     - met (+0.027 ns at fast)
     - met (+0.009 ns at fast)
   * - clock slew at typ
     - met (37 of 37)
     - met (37 of 37)
   * - slew
     - 2 pins at slow (2.516 ns against 2.507)
     - met
   * - capacitance
     - the 19 output pads only (10.25 pF, the kit's limit)
     - the 19 output pads only
   * - DRC, LVS, antenna
     - clean, pass, clean
     - clean, pass, clean
   * - checks on the final netlist (structure, equiv, rtl, crossings,
       power, ir, gatesim of the final netlist)
     - could not read the netlist
     - pass
   * - power (recorded figure)
     - not run
     - 84.5 mW

The flow's figures after backend-10's second ECO round give the same
worst setup (-0.103 ns in func and mbist, -0.825 in jtag) and hold
(+0.009 ns at fast) as sign-off (runs/backend-10).

On the final netlist, gatesim's boundary and BIST runs pass, for example
(``gatesim/final``)::

    run boundary: 1602 checks, 0 errors, 229.2 us simulated
    BENCH PASS
    FIGURE mbist_cycles 21010
    BENCH PASS

The mutants check passes with the four known survivors (3, 6, 19 and
107), which runs/mutants-2 explains.

Own checks
----------

Run by ``make signoff`` beside the sign-off run, on backend-10's final
database and netlist (``build/checks/own_checks.log``):

* ``four-state``: ``FOUR-STATE PASS`` on ``build/flow/final.v``;
* ``scan-shift``: all eight chains with no wrong bit::

      chain 7 length 702: 1420 bits compared, 0 wrong
      SCAN-SHIFT PASS

* ``physical`` passes in all five modes::

      utilization: 53.34 % target 53.0 % PASS
      clock slew: func typ 8189 pins tightest 0.032 ns at ...u_tap_bank.g_64x64.u_sram.u_macro/A_BIST_CLK limit 0.476 ns (Liberty) PASS
      PHYSICAL CHECK PASSED in mode func

* ``make handoff`` wrote and read back every view: GDS with the seal ring
  and fill on every layer, LEF, Liberty at three corners, the netlist and
  the power netlist, SPEF at three corners, the SDC of each mode, the chain
  definitions and the BSDL, checked against the netlist; its scan-shift
  run passed.

What failed or went unchecked
-----------------------------

* Electrical fails only on the stale slew row (above) and the output pads'
  capacitance. A run with the corrected pending list is runs/signoff-8.
* Setup at slow misses by 0.103 ns in func and mbist, and EXTEST by 0.825
  ns (pending, six and four attempts).
* IR drop is static, with ideal supplies at the pads, and leaves out the
  pads' own current; power leaves out glitch power (the command's notes).
