synth-2: how synthesis maps the adders, judged at placement
==========================================================

Trials of the synthesis settings on main at ``f6fac52`` and ``b7809e8``
(the RTL, the floorplan and the flow of backend-15), each in a clone of its
own with an empty build folder, run with ``make place`` (and for trial W,
the clock tree stage too) at three or four threads, with the setting named
on make's command line or, for trials K1 to K3, lines added to the clone's
``flow/synth_keep.tcl``. Trial K3 is in the flow since ``543a1d4``
(``flow/synth_operators.tcl``).

The placed databases were timed in a session of their own with the
functional constraints (``gfec_func.sdc``), ideal clocks and placement
estimates (``estimate_parasitics -placement``, the platform's wire RC), at
slow: the worst slack of each group of endpoints below, and ``report_wns``
and ``report_tns``. The baseline is backend-15's placed database
(``3_place.odb`` of the clean run at ``0fcfa2e``, the same inputs).

The cause
---------

After backend-15's sign-off, the worst path runs from the adder tree's
``top_re[0]`` to ``yhat_re[24]`` (-1.386 ns at slow), a 26-bit
``top_re + bottom_re`` (``rtl/gfec_fir_sum.sv``). On the placed database,
with ideal clocks, the same path already misses by 0.656 ns: 32 gates
after the register, an ``a21oi``/``o21ai`` carry chain with one gate a bit
(``_163072_`` to ``_176367_``, 0.10 to 0.66 ns each). The update engine's
products end in the same kind of chain of ``nand2`` pairs after the Booth
partial products.

The flow synthesizes with ``ABC_AREA = 1``. The platform's area script for
ABC is ``strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c;
dnsize -c``: it maps for area within a delay bound that it sets from its
own deepest path, on unit loads and no wires, and it has no ``{D}`` for
the delay target, so ``ABC_CLOCK_PERIOD_IN_PS`` does not reach it. The
adders that Yosys builds as Kogge-Stone prefix trees (the platform's
``lcu_kogge_stone.v``) come out of it as ripple chains as deep as the
deepest multiplier.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - result
   * - D3 to D6
     - ``ABC_CLOCK_PERIOD_IN_PS`` = 3000, 4000, 5000, 6000 (8720 in the
       flow)
     - the same netlist as the baseline, 96,509 cells (``abc -D`` reaches
       no script line)
   * - S
     - ``ABC_AREA = 0`` (the platform's speed script)
     - 109,417 cells after synthesis; the scan stitch stopped: "clock
       gates disagree on their test enable" (``flow/scan_stitch.tcl``:
       the clock gates' ``SCE`` pins no longer share one net)
   * - W
     - ``SYNTH_WRAPPED_OPERATORS = 1``: each adder of 10 bits or more is
       a module of its own, Han-Carlson by default, mapped by ABC9 with
       ``&dch; &nf -R 5``; the rest goes through ABC with the platform's
       speed script (``abc_speed_gia_only.script``), not the area script
     - placed, clock trees and global route below
   * - WB
     - as W, with ``SYNTH_WRAPPED_ADDERS = BRENT_KUNG``
     - the scan stitch stopped as in S
   * - K1
     - every ``$add`` and ``$sub`` of 16 bits and more (62 in the design as
       read) made a module of
       its own by ``wrapcell`` with ``keep_hierarchy``, in the hook after
       the design is read; ABC then maps each alone with the area script
     - placed, below
   * - K2
     - K1 and every ``$mul`` the same way
     - placed: 62.89% utilization, the update engine's products -2.073 ns
       and the lanes' -1.186 ns; not taken
   * - K3
     - K1 for the units whose paths fail (lanes, adder tree, update
       engine, output stage, delay estimator: 47 of the 62); the frame
       timer, the receive front end and the memory test stay flat
     - placed, below; taken
   * - K4
     - K3, with the same units' ``$mul`` cells put through ``booth`` in the
       hook, so that their final adders (one ``$add`` each) are wrapped too
     - the scan stitch stopped as in S (on ``2f6a231``); with the stitch
       reading the gates' enable behind buffers, placed: 57.03%
       utilization, the update engine's products -3.535 ns, the lanes'
       -1.235 ns, the delay estimator's ``square_r`` +0.309 ns; not taken
   * - K5
     - K3 without the delay estimator (on ``5b88629``)
     - the scan stitch stopped in its chain balancing: "chains could not be
       balanced: 724 723 725 724 724 724 724 724" after 400 moves, with
       5,828 scan flops; not evaluated. The balancing's limit of 400
       moves is a weakness of the stitch that this trial found; it was
       not changed

Trials W, K1 and K3 against the baseline
----------------------------------------

.. list-table::
   :header-rows: 1

   * - placed database, func, slow, ideal clocks
     - baseline (backend-15)
     - trial W
     - trial K1
     - trial K3
   * - update engine's ``product_*`` (112 endpoints)
     - -2.459 ns
     - -1.197 ns
     - +0.248 ns
     - -0.513 ns
   * - output stage's ``residual*`` (32)
     - -2.003 ns
     - +0.948 ns
     - +0.178 ns
     - +1.392 ns
   * - adder tree's ``top_*`` half sums
     - -1.718 ns
     - +2.976 ns
     - +3.356 ns
     - +3.276 ns
   * - adder tree's ``yhat_re`` (26)
     - -0.666 ns
     - +3.388 ns
     - +2.818 ns
     - +2.609 ns
   * - lanes' ``product_*`` (336)
     - -0.461 ns
     - -0.669 ns
     - +0.366 ns
     - +0.313 ns
   * - delay estimator's ``product_*`` (96)
     - +0.187 ns
     - +0.766 ns
     - +0.220 ns
     - -0.416 ns
   * - ``core_clk`` group, worst
     - -4.89 ns (the frame timer's ``null_samples[9]``)
     - -1.20 ns (the update engine's ``product_ri[26]``)
     - -3.54 ns (the frame timer's ``null_samples[3]``)
     - -1.57 ns (the frame timer's ``predicted[10]``)
   * - TNS, every group
     - -347.32 ns
     - -51.06 ns
     - -150.85 ns
     - -34.63 ns
   * - placed standard cells
     - 52,793, 820,454 um2
     - 66,494, 980,768 um2 (+19.5%)
     - 63,137, 912,796 um2 (+11.3%)
     - 59,549, 876,172 um2 (+6.8%)
   * - utilization at placement (cells and macros over the core)
     - 50.09%
     - 56.76%
     - 53.93%
     - 52.41%

The clock tree stage (the flow's ``4_cts_before_repair.rpt`` and
``4_cts_figures.rpt``):

.. list-table::
   :header-rows: 1

   * - after the clock trees, slow
     - baseline (backend-15)
     - trial W
   * - before the stage's repair
     - -4.983 ns
     - -1.407 ns
   * - after it
     - -1.127 ns, TNS -13.99 ns
     - -0.156 ns, TNS -1.96 ns

The path delay group's worst (``g_bsr_input[14]``'s capture from its
pad, -5.61 ns in the baseline and -6.32 ns in trial W on placement) is
left out above; it was not traced here.

Verdict
-------

Trial K3 is taken (``543a1d4``): it keeps the area script for the rest
of the design, maps each adder of the failing units alone, and costs 6.8%
of cell area (52.41% utilization at placement against 50.09%). The
update engine's products still miss on its placement (-0.513 ns, against
+0.248 ns in K1, which wraps the same adders of that unit: the two
placements differ), and the delay estimator's products read -0.416 ns
(+0.187 in the baseline). On K1's placed database, standing in for a
final one, sign-off's equivalence and structure checks pass with the
wrapped modules in the synthesized netlist (``--only equiv,structure``).
On K3's placed database the failing paths that remain are
multipliers: the update engine's products, and the delay estimator's
``square_r`` (``y_re * y_re``, -0.720 ns; +0.990 ns in the baseline) and
products, each ending in a carry chain of ``a21oi`` and ``nand2b`` cells
after the partial products. Trial K4, which wraps those final adders by
running ``booth`` in the hook, first stopped at the scan stitch: one clock
gate stood on the qualified scan enable's own net (``test_en = scan_en &&
test_mode`` in ``gfec_core``) and two behind a buffer of the
timing-driven placer's design repair, and the stitch compared the gates'
nets as they stood. The stitch now reads them behind buffers
(``flow/scan_stitch.tcl``), and K4 then placed, but ``booth`` ahead of
the flow's own synthesis steps made larger and slower multipliers (the
update engine's products -3.535 ns, 20.3% more cell area), so K4 is not
taken.

A full run with it, runs/backend-16 at ``2f6a231``, started at 17:09
(a first one at ``543a1d4`` was stopped in its placement for the later
commits).

The first trials:

The ripple adders are a main cause of the setup misses that the
floorplan could not close: mapped on their own, the adder tree and the
output stage meet with room on the placed database and the update
engine's products gain 1.26 ns, though they still miss (-1.197 ns), and
the lanes' products lose 0.21 ns. Trial W is not taken, for its area: the die is already at
the goal's 5,250,000 um2 (5,247,215 um2), so the core can't grow, and
19.5% more cell area would put the final utilization near 61% against
the specification's 53% (56.76% at placement, and backend-15 grew by 4.35
points from its placement to its final database). The trial's 84 Han-Carlson adders take 161,564 um2 (200 to 3,300 um2
each); how much of the growth is theirs, against the ripple chains that
they replace, and how much the speed script's on the rest of the design,
which this ORFS setting imposes, was not separated. The next step is to give only the
operators on failing paths a delay-oriented mapping, keep the area script
for the rest, and keep the qualified scan enable as one net through
synthesis. Not done yet.
