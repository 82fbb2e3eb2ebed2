Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults that they could show. A second reading of the plan and
the requirements added cases 21 to 26. The table keeps each finding with
its failing case, its severity, the fix or the reason for none, and the
bench run, assertion or flow run that covers it. Bench runs are named by
their plusargs (``+test=NAME``); flow runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 22 26 7 24 17

   * - #
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Cell area too low for 53%
     - 5,000 scan flops at 63.5 um2 take 317,000 of 560,000 um2, leaving
       5.4 um2 for each other cell; a real netlist averages 9 to 11 um2, so
       a 1.40 mm core runs at 58 to 63%.
     - serious
     - Cells budgeted at 700,000 um2 and the core sized from the first
       synthesis.
     - flow run ``synth-1`` (cell count) and ``place-1`` (utilization)
   * - 2
     - Lane channels too small once banks have halos
     - A 78,000 um2 lane in a 160 x 784 um channel is 62% full without a
       halo and 82% with 20 um halos.
     - serious
     - Channels of about 200 um with 10 um halos at the pin edges.
     - flow run ``place-1`` (placement density in the channels)
   * - 3
     - Core width did not close and the flanks had no width
     - 190 + 784 + 430 um is 1,404 um against a 1,403 um core.
     - serious
     - West strip 200 um, 25 um flanks kept free, east strip 445 um.
     - flow run ``place-1``; ``scripts/check_floorplan.tcl``
   * - 4
     - Too few tracks over the banks
     - Word-wide update buses, two full lane sums and the hand-over came to
       about 350 wires over T1 against about 150 TopMetal1 tracks.
     - serious
     - One update bus per half, one tap a cycle; lane sums chained in each
       half and rounded to 24 bits; about 170 wires.
     - flow run ``place-1`` (congestion estimate); global route in the
       first full pass
   * - 5
     - Raising ``spi_cs_n`` could clear a write before the core took it
     - The host raises ``spi_cs_n`` 25 ns after the last edge while the core
       synchroniser still needs up to 35 ns.
     - serious
     - ``spi_cs_n`` resets only the bit counter and the MISO enable.
     - bench ``+test=resets``
   * - 6
     - Read data had no time to be fetched
     - MISO would leave on the edge that completes the address, while the
       core-side fetch takes about 44 ns.
     - serious
     - One turnaround bit before the read data.
     - bench ``+test=spi`` (reads back to back at 20 MHz)
   * - 7
     - SRAMs never cleared
     - After reset the banks hold random words, after BIST a background;
       224 such products saturate e.
     - serious
     - Zero fill after each core reset and BIST run, DAC held at zero, a
       status bit when live.
     - bench ``+test=mbist``; every bit-exact case run starts from random
       macro contents
   * - 8
     - BIST started beside live accesses
     - The datasheet forbids any access in the cycle before or after
       ``A_BIST_EN`` changes.
     - serious
     - BIST stops the datapath first, with an idle cycle on each side.
     - collar assertion; bench ``+test=mbist``
   * - 9
     - Loop delay at 0, at 512 and on a change
     - D = 0 returns y(n-512); lag 0 holds the chip's own pass-through; a
       D change makes every tap meet its neighbour's sample.
     - serious
     - D from 2 to 512, clamped; a new D only at a frame boundary, with the
       taps cleared.
     - bench ``+test=latency`` (D = 2 and 512, with adaptation) and
       ``+test=dchange``
   * - 10
     - Estimator dominated by small lags
     - D = 10 at -10 dB loop gain: corr(0) is 27.6 against corr(10) at
       11.5 in units of g times the input power.
     - serious
     - Search from ``D_MIN``, each lag normalised by its y energy.
     - bench ``+test=estimator``
   * - 11
     - Hand-over between lanes arrived late
     - Lane L reads position 55 at cycle 54, lane L+1 reads it at cycle 0
       of the next pass, before it can be written.
     - serious
     - The leaving sample is taken from the first word of the pass.
     - bench ``+test=converge`` (bit-exact against the model with all
       lanes); lane assertion
   * - 12
     - Floorplan fails at five and three lanes
     - Five lanes need 1,584 um of column in a 1,520 um core; three give a
       core too short for the pad rows.
     - serious
     - The floorplan is for four lanes.
     - flow run ``synth-1`` (``LANES`` = 4 recorded)
   * - 13
     - Unequal bus latency double-books the update multiplier
     - Lane 0's bus crosses a register in C1 that lane 1's does not.
     - minor
     - Equal register stages from every lane.
     - bench ``+test=converge``
   * - 14
     - Straddle passes move the regressor
     - With an odd base the regressor of tap word j lies in history words
       j+1 and j+2.
     - minor
     - The lag is stated for both parities and the pipeline sized for j+2.
     - bench ``+test=converge``
   * - 15
     - TDO budget against the wrong edge
     - Launched on the falling edge and held against the rising edge, the
       50 ns budget leaves nothing.
     - minor
     - TMS and TDI against the falling edge that launches them, TDO against
       the next falling edge.
     - SDC ``jtag`` mode; sign-off timing
   * - 16
     - ``mute`` applied asynchronously
     - Forcing the pads near a DAC edge can tear a word.
     - minor
     - ``mute`` through a synchroniser, applied at the next output load.
     - bench ``+test=latency``
   * - 17
     - Hold cut on crossings in test modes
     - In shift and capture the crossings become single-clock paths.
     - minor
     - The hold cut applies in func, mbist and jtag only.
     - SDC ``shift`` and ``capture`` modes
   * - 18
     - TAP state at power-up
     - With ``jtag_trst_n`` floating the IR may hold HIGHZ in service.
     - minor
     - The board holds ``jtag_trst_n`` low at power-up.
     - interface document; BSDL
   * - 19
     - ``scan_en`` live in service
     - A high ``scan_en`` with ``test_mode`` low would shift every flop.
     - minor
     - ``scan_en`` acts only while ``test_mode`` is high.
     - RTL: the scan enable is ``scan_en`` AND ``test_mode``; no bench run
       toggles ``scan_en`` in service
   * - 20
     - No 512x32 views in the flow's platform
     - The platform lacks the 512x32 macro.
     - minor
     - Views from the PDK's SRAM library.
     - flow run ``synth-1``
   * - 21
     - With zero taps and full gain the loop oscillates and never locks
     - Repeater gain 6 dB above isolation: the uncancelled loop grows 60 dB
       in 0.2 ms and hides the null.
     - serious
     - Start-up gain after every clear point; full gain after lock, an
       accepted D and a training window.
     - bench ``+test=review`` (case ``startup``)
   * - 22
     - "Won in two frames running" can't work with 8 lags a frame
     - Lag 300 is measured once in 64 frames, so it never wins twice running.
     - serious
     - A winner only at the end of a whole sweep; two sweeps must agree.
     - bench ``+test=estimator``
   * - 23
     - A delay between two samples makes D alternate
     - At 20.5 samples, lags 20 and 21 win alternately and each change
       wipes the taps.
     - serious
     - D is kept while the peak stays within ``EST_HOLD`` of its place.
     - frame unit bench (``hold`` and ``no_hold`` runs);
       bench ``+test=review`` (D never alternates)
   * - 24
     - The window starts at the strongest echo
     - A path at 40 and a stronger one at 45: with D = 45 the earlier path
       is never cancelled.
     - serious
     - D is the peak minus ``EST_GUARD``, clamped to ``D_MIN``.
     - bench ``+test=review`` (case ``early_path``)
   * - 25
     - Whether the delay line stores muted samples was open
     - With unmuted words stored, LMS drives the taps to zero during mute.
     - serious
     - The delay line stores the DAC words as sent; updates and estimator
       decisions are frozen while muted.
     - bench ``+test=mute`` (taps against a reference across muted words)
       and ``+test=estimator`` (a muted window delays acceptance)
   * - 26
     - The phase of ``adc_iq`` was undefined
     - Read as high from s = 0 to 27, the ADC samples it high at s = 28 and
       swaps I and Q.
     - serious
     - ``adc_iq`` changes at s = 1 and 29 and is high across the s = 0 edge.
     - bench ``+test=latency`` (ADC model samples ``adc_iq`` at its clock
       edge)

Review of the closure runs
--------------------------

The sign-off run signoff-2 on run backend-5 was reviewed against its
reports (findings 1 to 10), and signoff-3 on backend-6 against its reports
and databases (findings 11 to 13), backend-7 and backend-8 against
their logs and databases (findings 14 and 15), and signoff-5 against
backend-8's final database in trial sessions (findings 16 to 19), and
backend-9's own checks (finding 20). Each finding names the run
that shows the fix. Figures are at the slow corner unless given otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 24 30 22 20

   * - #
     - finding
     - cause
     - fix
     - shown by
   * - 1
     - The ECO routed the whole design again, and four core_clk endpoints,
       129 slew pins and 51 capacitance pins came back after repair.
     - The router can't read back its own wires at off-grid macro and pad
       pins in a new session (DRT-1010), and a new session's incremental
       global route gives every net new guides.
     - Route and ECO in one session (``flow/detail_route.tcl``,
       ``flow/eco.tcl``); extraction on a written copy, so that the session
       keeps the router's patches; only the changed nets are rerouted.
     - runs/backend-6: the routed result is within 36 ps (first round) and
       27 ps (second) of the repair session, with 641 and 192 nets
       rerouted
   * - 2
     - Repair rounds undid each other: the func round swapped the test
       round's delay cells for buffers.
     - The scan inputs' hold cells stood on nets shared with the SAMPLE
       paths, which were under setup pressure from the old bound.
     - Test-mode hold before the route in a session of its own
       (``flow/test_hold.tcl``), scan inputs mended with delay cells in front
       of the SCD pin alone; every ECO round ends with all five modes timed
       at slow and fast, and a second round mends what the first left.
     - runs/backend-6 (``5_4_eco_modes.txt``, ``5_5_eco_modes.txt``): no
       scan input under its hold check in shift or capture. The capture
       mode's hold cells on ``adc_data`` cost EXTEST setup (-1.175 ns); see
       finding 13
   * - 3
     - ``jtag_trst_n`` recovery missed by 0.62 ns at 89 flops.
     - The func round's hold repair put 4.55 ns of delay cells on the reset
       path to meet removal at the falling-edge TAP registers, which were
       clocked 4.75 ns after the pin.
     - The falling-edge clock is taken from the root of the TCK tree
       (finding 4); recovery and removal are reported at placement and at
       every later stage.
     - runs/backend-6: recovery +0.91 ns at slow. runs/backend-7: removal
       +0.27 ns at fast after the second round's hold repair, which now
       runs in every run with a margin of 0.1 ns
   * - 4
     - ``jtag_tdo`` missed the tester's 10 ns by 0.76 ns in shift.
     - The inverter of the TAP's falling-edge registers stood at a leaf of
       the TCK tree with a tree of its own below it: 4.75 ns of clock
       against 2.58 ns for the rising-edge registers.
     - The inverter is fed from the root level of the TCK tree
       (``flow/cts.tcl``), about 1 ns earlier on placement estimates.
     - runs/backend-6: ``jtag_tdo`` +0.22 ns in shift and capture
   * - 5
     - Port skew of 42 TAP update cells in shift and capture.
     - The cells reach no pad in test mode (the case values do reach the pad
       mux select); they count as port registers through ``rst_n``, which
       resets the TAP in test mode, and their clock was the late inverted
       branch of finding 4.
     - Same clock fix as finding 4. No constraint change was needed.
     - signoff-3: 1.407 ns at five cells against 1.2 (1.98 ns at 42
       before). runs/backend-7: the four levels below the inverter are one
       level of buf_16; the latest falling-edge register is clocked 2.486 ns
       after the pin against 2.946 (func, slow), and signoff-4's clocks
       check passes, port skew included
   * - 6
     - Clock slew of 266 ps at typ on three register clock pins.
     - A wire buffer of the CTS stage (``wire18339``) drove 270 fF over
       830 um to four loads.
     - The ECO lists register clock pins over 130 ps at the typical corner
       and gives them a buffer of their own.
     - runs/backend-6: no register clock pin over 130 ps at the typical
       corner after the second round
   * - 7
     - Two nets over the antenna ratio after one diode round.
     - One repair round only.
     - Diode rounds in the ECO until ``check_antennas`` is clean, each with
       its own route.
     - runs/backend-6: 228, 14, 2 and 0 nets over the ratio in four rounds
   * - 8
     - Every output pad reads 10.24 pF against its tables' 10 pF.
     - The board's 10 pF plus the tristate pad's own output pin
       (0.2505 pF at slow in the kit's Liberty). No tristate or
       bidirectional pad of the kit is characterized beyond 10 pF, and
       HIGHZ needs a tristate pad on every output.
     - None possible in the design: a kit limit, written as such in
       ``signoff/pending``.
     - the kit's Liberty; ``report_net`` on the final database
   * - 9
     - Detours round the bank column.
     - Metal4 is closed over the banks and Metal2 is the macros' own.
     - Counted at global route (``flow/report_detours.tcl``). On backend-6's
       global route, 250 nets cross a bank on TopMetal1, and TopMetal1 over
       a bank is 6% covered by the grid, so free tracks exist there and
       keeping them free changes nothing; the detours are the global
       router's choice. Neither dropping the Metal4 obstruction (604
       detours) nor the tool's second global router (784) helped. A
       north-south channel through the column is the step left; it needs a
       floorplan change and was not run.
     - runs/backend-6: 604 nets, 75.7 pF routed against 23.1 pF estimated;
       the trials in runs/backend-7
   * - 10
     - The instruction decode in the SDC is found by an evaluator of Liberty
       functions.
     - The evaluator reads the synthesized decode, which is why it exists.
     - Not changed (the lowest of the ten): it needs an RTL change, a
       synthesis and a full run, which did not fit beside the closure runs;
       open.
     - sign-off's sdc and constrained checks pass on it (signoff-3)
   * - 11
     - The pads' instruction decode net reached 6.30 ns of slew at slow.
     - The func SDC holds the decode at its service value, so the timer
       carries no slew on it and no repair stage buffers it.
     - Placement gives each far-reaching decode net a tree by hand
       (``flow/decode_tree.tcl``).
     - runs/backend-7: trees on ``_057411_`` (47 loads) and ``_057422_``
       (18 loads); signoff-4 lists no decode net among its slew misses
   * - 12
     - The global route read -0.22 ns and the detailed route -3.70 ns.
     - Extraction reads 1.14 times the platform's layer capacitance at
       nominal, and the slow corner adds 12%; long nets round the column
       read 1.40 times their global-route estimate at slow.
     - The global-route stage scales layer capacitance by 1.28 at slow
       (``flow/rc_scale.tcl``).
     - runs/backend-7: the detailed route read -2.80 ns against -3.70,
       but the global route's repair left chains of rebuffer cells and the
       ECO, which can only resize, kept -2.60 ns; removing the chains took
       the global route from -1.94 to -1.18 ns in a trial. runs/backend-8:
       the global route removes the chains and repairs again (182 cells,
       -2.34 to -1.10 ns in the first round; a second round made it -1.53,
       finding 15), and the ECO rebuffers (finding 14). Open
   * - 13
     - EXTEST missed by 1.175 ns on the pin-to-boundary-cell paths.
     - The shift and capture hold repairs put seven delay cells on each
       (about 5 ns at slow), 0.8 ns more than capture hold needed at fast.
     - The test-hold session holds those paths to the EXTEST window as a
       repair limit, so that the hold repair stops inside it.
     - runs/backend-7: the shift repair put 2 hold buffers where it had put
       188, and capture hold is met in every corner; EXTEST still misses by
       1.24 ns (signoff-4): the window held on placement estimates, and
       after the route the two delay cells and a weak gate on 0.19 pF take
       more. Open: no repair session after the route times the jtag mode's
       setup. runs/backend-8: the test-hold session repairs on the
       calibrated global-route estimate in a window 0.5 ns tighter, and the
       ECO, which now rebuffers, works on these paths under the SAMPLE
       bound. EXTEST reads -0.802 ns after its second round (flow
       figures), now at ``g_bsr_input[18]`` from ``spi_mosi`` through five
       delay cells of the func hold repairs. Open
   * - 14
     - The ECO could only resize cells: every rebuffering failed.
     - The route session reads the SPEF, and the resizer then has no wire
       source for a net that it buffers (RSZ-0075, over a thousand
       warnings in runs/backend-6 and backend-7).
     - The ECO's repair reads the global route's estimate, calibrated as
       at the global route, with buffer removal off (GRT-0013 when a
       removal merged a net that the design repair had just made), and
       repairs setup beyond the period by the estimate's offset from the
       extraction.
     - runs/backend-8: the first round's setup repair inserted 382
       buffers and resized 281 cells, with no RSZ-0075
   * - 15
     - A second round of chain removal at the global route made setup
       worse.
     - Not found: the 106 cells that it removed took the estimate from
       -1.07 to -1.55 ns, and its repair only back to -1.43 ns. The chains
       left are short (median 12.9 um a net), so they are not repeaters on
       long wires.
     - Not yet changed: one round is the next step.
     - runs/backend-8 (global route log)
   * - 16
     - The worst setup paths and most slew misses were weak drivers on
       long wires that the ECO's repair did not see.
     - The detailed router takes some nets far round (an ``xnor2_1`` to
       ``product_ii[21]``, 110 um apart, on 700 um of wire); the repair's
       global-route estimate reads them short, and ``xor2`` and
       ``xnor2`` have one size in the kit.
     - Each ECO round sizes on the extraction, then buffers (``buf_8`` at
       the pin, all loads) every driver on a failing path with over
       0.8 ns of slew and the driver of every signal net with a slew or
       capacitance miss on the extraction.
     - runs/backend-9: setup -0.214 ns after the first round against
       -1.615 in backend-8, -0.393 after the second; signoff-6 slew 2
       pins at slow (57 in signoff-5), capacitance the 19 output pads
       only. signoff-7 on backend-10: slew met at every pin. Setup still
       open (finding 22)
   * - 17
     - EXTEST paths carried delay cells of the func hold repairs.
     - A hold repair puts its cells on the net in front of a branch, and
       the boundary cell's capture logic shares the pad's net with the
       func loads that needed them.
     - The ECO times every mode on the routed database and moves the
       boundary branch's load in front of such a run of cells.
     - runs/backend-9: four loads moved, but the paths that fail at the
       end were not among them (the move is made once, before the func
       hold repairs that add the cells, and looks only at the first load
       after a run); EXTEST -1.386 ns. runs/backend-10: -0.825 ns at
       ``g_bsr_input[4]``, -0.720 at ``g_bsr_input[18]``. Open
   * - 18
     - Hold in shift and capture failed at the TAP's state registers
       (signoff-5, -0.225 ns at fast).
     - A sizing move of the ECO's func repairs turned a delay cell of the
       test-hold session on ``jtag_tms`` into a ``buf_2``, and the ECO
       mended only scan inputs in the test modes.
     - Sizing keeps the Liberty footprint, so delay cells stay delay
       cells; the second round puts delay cells in front of any data or
       scan input near its hold check in shift or capture, within the
       setup room of every mode.
     - runs/backend-9: hold met in every mode and corner (+0.027 ns at
       fast), with 44 delay cells in front of 36 pins; signoff-6 finds no
       hold miss
   * - 19
     - Clock slew missed by 0.31 ps at a lockup latch (signoff-5).
     - The ECO buffered register clock pins (CLK) over 130 ps only.
     - Latch clock pins (GATE, GATE_N) are buffered as well.
     - runs/backend-9: the lockup latch got its buffer in the second
       round; signoff-6 clocks 37 of 37
   * - 20
     - The final netlist of run backend-9 did not compile (own
       ``four-state`` and ``scan-shift`` checks).
     - The ECO named its driver buffers ``5_4_eco_drive_N``; a Verilog
       name can't start with a digit, and ``write_verilog`` does not
       escape it.
     - The ECO names them ``eco_drive_<stage>_N``, and the final stage
       renames any instance or net whose name starts with a digit before
       it writes a view (``flow/finish.tcl``).
     - runs/backend-10 and signoff-7: the ECO's new names needed no
       rename (the final stage found none); structure, equiv, rtl,
       crossings, power, ir and gatesim read the final netlist, and the
       own ``four-state`` and ``scan-shift`` checks pass on it
   * - 21
     - Utilization stood 1.3 points over the core's 53% sizing (54.31%
       in backend-9).
     - The clock tree synthesis chose the ``buf_16`` (45 um2) for all
       729 leaves, each clustering at most eight registers within
       100 um; the leaf nets read at most 97 ps of slew at slow. The
       ECO's setup repair added 0.7 points more.
     - The ECO's first round makes a leaf a ``buf_8`` where every clock
       pin that it drives stays within 130 ps at slow; area recovery by
       downsizing on the extraction.
     - runs/backend-10: 699 leaves made ``buf_8``, 15,219 um2 freed; the
       area recovery freed 98 um2 (RSZ-0142: 500 tries in a row left
       negative slack, with setup at -1.745 ns in the first round, where
       the trial on backend-9's final state, at -0.415 ns, freed 9,549
       um2), so it belongs after the setup repair; the setup repair's
       margin of 0.11 ns took a fifth of backend-9's buffers. 53.34%
       (own ``physical`` check PASS)
   * - 22
     - Runs of repair buffers, each driving the next alone, held the worst
       setup paths (four ``buf_1`` in a row, 0.79 ns, in backend-9).
     - The repair rebuffers on the global-route estimate; buffer removal
       in the ECO's incremental route stops the tool:
       ``remove_buffers`` on backend-9's ECO database ended in a
       segmentation fault inside the global router's ``removeNet``, called
       from ``dbNet::mergeNet`` (trial session; GRT-0013 in an earlier
       one).
     - Not yet in the flow. A trial on backend-9's ECO database removed
       them by hand: each ``rebuffer`` buffer on a failing path whose
       output net has one load gives that load to its input net, and the
       buffer, its output net and both nets' wires are deleted; the
       incremental global and detailed route then routed the changed nets
       with no violation.
     - Trial sessions on backend-9's ECO database: 45 buffers, setup at
       slow -0.393 to -0.158 ns on the extraction, hold at fast +0.027 to
       +0.025 ns; a second pass, 6 more, -0.104 ns. The next run takes it
       as an ECO step. Open

Review of release 1.0
---------------------

Release 1.0 and its records were reviewed, together with a clean
``make signoff`` of ``eaf388a`` (findings 23 to 28). The trials are in
runs/floorplan-1 and the full runs in runs/backend-11 and runs/backend-12,
which found 29 and 30, 31 (runs/collar-1), 32 (runs/cts-1), 33
(runs/trim-1), 34 (runs/synth-2), and 35 and 36 (runs/backend-15).

.. list-table::
   :header-rows: 1
   :widths: 4 24 30 22 20

   * - #
     - finding
     - cause
     - fix
     - shown by
   * - 23
     - Release 1.0 met setup on placement estimates (+0.06 ns) but read
       -7.48 ns at the global route before repair, with 1,247 nets routed
       more than twice their estimate (136.6 pF against 41.9 pF).
     - The placer counts a 64 um bank as 64 um of wire, and it spread
       each unit over both sides of its banks (20 to 88% of each lane's
       and the update engine's cells outside their band); below TopMetal1
       the router goes round the end of the column.
     - Regions hold each lane in its channel (250 um), the update engine
       and the adder tree's last stage in the corridor (200 um), the
       receive front end and the output stage beside their pads, while the
       cells are globally placed; the half sums meet in lanes 1 and 2;
       gates shared by several units, such as the memory test's compare
       logic behind registers that synthesis merged across the collars,
       are left to the placer. The own floorplan check holds the units to
       their bands.
     - runs/floorplan-1 (trials A to E) and runs/backend-11: the own floorplan check passes with 0 to 3 cells of each unit under the column outside its band; 596 detoured nets at the global route (56.6 pF against 20.2 pF), setup before repair -2.857 ns against -7.476.
       Not met: a tenth of release 1.0's detoured nets (125) and setup within 1 ns of the clock-tree figure (-0.106 ns). The remaining detours are mostly the buses between units: 169 nets cross T1 under the column, within its 239 TopMetal1 tracks in all but gathered where the bus registers stand. runs/backend-12, a clean ``make signoff`` at ``1b33328``: 598 detoured nets, setup -0.090 ns after the clock trees and -3.409 ns at the global route before repair. Open
   * - 24
     - The worst paths of release 1.0 carried runs of repair buffers, each
       driving the next alone (finding 22).
     - The timing repairs rebuffer on the global-route estimate.
     - The ECO counts the chains at the end of each round (FLW-0092); the
       removal by hand of finding 22 is not yet an ECO step. The ECO's
       first round repairs setup without rebuffering, since its rebuffer
       moves made the longest chain (below); weak drivers of long wires
       keep their scripted buffers.
     - runs/backend-11: the global route's rebuffer rounds found 214 and 181 chained cells and left 130 (release 1.0: 182, 106, 74); the ECO rounds' counts are not reached in this run. runs/backend-12: 211, 201 and 182 left at the global route, and 652 after the ECO's first round, whose setup repair strung 25 ``buf_1`` cells in a row on the worst path (-1.370 ns at ``top_im[7]``). Taking the chained cells out inside the ECO's incremental route was tried on backend-11's routed database and failed (a segmentation fault in the repair that followed, or an estimate without wires). runs/backend-13: the same chain of 27 buffers on the same path (``sum_im[0]`` to ``top_im[7]``, +2.59 ns on the route, -0.737 ns after the first round), 604 chained repair buffers after that round; the clock tree stage's repair made one of 33 in the update engine on trial collar-1's placement (finding 32). The first round without rebuffering is in the flow from ``bd32b59``. runs/backend-14: that round took setup from -1.867 to -1.800 ns only (sizing and cloning, 248 cells, no buffer; backend-13's round with rebuffering went from -2.048 to -0.856 ns on another route), and 579 chained repair buffers stood after it, most of them from the global route (319 left there). Neither the rebuffering round nor the round without it closes the chains' cause; the removal of finding 22 inside the ECO remains untried as a flow step. Open
   * - 25
     - EXTEST missed by 0.825 ns at ``g_bsr_input[4]`` (``adc_data[2]``)
       and 0.720 ns at ``g_bsr_input[18]`` (``spi_mosi``).
     - Term by term on release 1.0's database: pad 0.934 ns, three delay
       cells 3.220 ns, other gates 3.065 ns and wire 0.285 ns against
       6.68 ns from pin to flop; the boundary flop stood 715 um east and
       1,118 um north of its pad, since the inverter behind the pad has
       six loads and the clustering followed nets of five. For
       ``spi_mosi`` five delay cells (4.218 ns) sit on the stem that the
       boundary cell shares with the SPI shift register, whose func hold
       they serve (+0.304 ns at fast). Capture hold at fast kept +0.776 and
       +0.805 ns.
     - The pad's own net and the net behind its first gate may have eleven
       loads in the clustering, and the pad registers (data input or
       output within two gates of the pad) join the boundary cells at the
       core edge in front of the pad.
     - runs/backend-11: the pad registers of ``adc_data`` and of nine ``dac_data`` bits, and ``mosi_shift[0]``, stand beside their pads; the boundary cell of ``adc_data[2]`` went with the ``test_mode`` pad's cluster to the south edge, so clusters now give each boundary cell to the pad whose pin net carries its name (``1d3054a``, on backend-11's placement it stands at (385, 764) um beside its pad). EXTEST timing is not reached in this run. runs/backend-12: the boundary cells of ``adc_data[2]`` and ``spi_mosi`` stand beside their pads, and neither path is among the EXTEST misses on the route (-0.935 ns at ``g_bsr_output[17]``, -0.678 ns at ``g_bsr_input[15]``); on the final database of the route session, term by term, ``adc_data[2]`` meets EXTEST (+0.393 ns at slow; gates and wire 0.31 ns against 3.35) and ``spi_mosi`` misses by 1.382 ns behind eight delay cells on the stem shared with ``mosi_shift[0]``, whose hold finding 29 had broken; capture hold at fast keeps +0.678 and +1.116 ns. Findings 29 and 30 came from the same move. runs/backend-13: EXTEST met after the ECO's first round (``adc_data[2]`` +0.551 ns, ``spi_mosi`` +1.882 ns). runs/backend-14: ``g_bsr_input[18]`` +0.187 ns after the first round, but the TAP's ``state[13]`` misses the jtag mode's setup by 0.245 ns from ``jtag_tms``, behind eight delay cells (5.5 ns at slow) that the test-mode hold stage put on that pad's branch under the shift constraints (backend-13: +0.670 ns). Sign-off figures of either run are not reached. Open
   * - 26
     - The area recovery of backend-10 freed 98 um2 (RSZ-0142).
     - It ran in the first ECO round, before the setup repair, with 23
       endpoints failing.
     - It ran in the second round after the setup repair until
       runs/backend-13; the ECO now recovers no area, and a recovery in the
       global route stage after its setup repair is not taken either
       (runs/collar-1, attempt A: 4,160 um2 freed, the stage at -2.109 ns
       and TNS -1,089 ns against -1.848 and -52.5 ns without it).
     - not reached in runs/backend-11. runs/backend-12: 7,579 um2 freed in the second round, after its setup repair (FLW-0089), on an estimate that read the design 0.6 ns worse than the extraction; the round ended at -1.888 ns against -0.559 ns after its sizing on the extraction, and the recovery's share of that loss was not separated; it also runs after the round's design repair, and sign-off read slew over the limits at 531 pins on that database (the worst at the memory test's background data, 2.224 ns at slow). runs/backend-13: 6,701 um2 freed in the second round, after which hold read -0.364 ns on the estimate and the round's hold repair inserted 286 delay cells; the round ended at -1.587 ns against -0.856 ns after the first round and -0.592 ns after its own sizing on the extraction, with hold at -0.063 ns at fast and recovery at -0.43 ns. The own physical check has not run on a database without the recovery. Open
   * - 27
     - The output pads read 10.25 pF at slow.
     - The timer's net report counts the pad's own pin on its net: pin
       capacitance 10.2470 to 10.2505 pF, wire 0, driver pin 0.2470 to
       0.2505 pF, port 10.0000 pF; the kit's Liberty gives the pin
       ``max_capacitance : 2.21523`` (slack -8.035 pF, -7.785 pF without
       the pad's own pin). The kit's LEF declares the pin INOUT, its
       Liberty an output.
     - None: the converter buses keep their 10 pF board load, and every
       tristate pad of the kit has the same limit.
     - release 1.0's final database at slow (``report_net -digits 4``,
       ``report_check_types -max_capacitance``); pending row. Open
   * - 28
     - The SDC evaluates the instruction decode itself (finding 10).
     - The RTL has no named point to hold the case analysis on.
     - Not changed, since the RTL did not change in this round.
     - Open
   * - 29
     - Func hold at slow read -1.287 ns at the SPI target on the route
       (``mosi_shift[0]``).
     - The shift and capture constraints clock ``core_clk`` alone. The
       boundary cell of ``spi_sck``, now beside its pad, samples the
       pad's net, and the test-mode hold stage's repair mended its
       capture hold with three delay cells on that net, in front of the
       SPI clock tree (2.5 ns of insertion at slow).
     - The test-mode hold stage keeps the nets from the clock pins, trees
       included, from its repairs; the boundary cell's own branch takes the
       delay (``c17bd3d``).
     - Trial of the stage on backend-12's global route database: func hold
       at slow +0.033 ns against -1.675 ns on placement estimates. No full
       run yet. Open
   * - 30
     - The receive front end's ``pad_word[0]`` missed setup by 2.622 ns on
       the route.
     - Capture and shift hold from ``adc_data[0]``, with the tester's input
       at the clock's edge, got four delay cells in front of the
       register's D pin, where its enable from ``u_core.live`` passes too.
       With the register beside its pad, the data path is short against
       ``core_clk``'s 1.6 ns of insertion at fast.
     - Each hold miss from an input pin to a D pin gets its delay cells in
       front of the pin nearest the register whose whole fan-in comes from
       input pins, the pad's own branch, before the stage's repairs
       (``c17bd3d``).
     - Same trial: ``pad_word[0]`` setup +0.801 ns against -1.745 ns on
       placement estimates, 333 delay cells on pads' branches. No full run
       yet. Open
   * - 31
     - The memory test's compare and background paths were the worst class
       of backend-12's final database (-1.888 ns at ``bist_fail``, 85
       ``A_BIST_DIN`` pins failing).
     - Synthesis merged the collars' identical registers: one bus register
       drove the BIST pins of every 64x64 macro and one set of compare
       registers fed every collar, across the core.
     - Every flip-flop of the collar modules is kept from the merge
       (``flow/synth_keep.tcl``), so each collar registers the bus at its
       own macro, as the RTL describes it: 148 more flip-flops.
     - runs/collar-1: on placement estimates the compare paths read +3.985
       to +4.891 ns against -0.084 to -2.341 ns, and the longest net into
       an ``A_BIST_DIN`` pin is 773 um against 1,241. runs/backend-14, a
       clean ``make signoff`` at ``3fc14f8``: on the route no collar
       endpoint and no ``A_BIST_DIN`` pin is within 3 ns of its setup
       check at slow (backend-13: ``bist_fail`` at -2.048 ns, the worst
       endpoint). Fixed on the route; the final database and sign-off of
       that run are not reached.
   * - 32
     - After the clock trees the update engine's ``product_ir[5]`` read
       -0.941 ns (backend-14; -0.090 ns in backend-13), and the global
       route's first repair ended at -0.953 ns on the same endpoint.
     - The clock tree stage's setup repair strung 33 ``buf_1`` cells, each
       driving the next alone, within 35 um on that path: 3.95 ns of delay
       with no wire to drive.
     - The stage's setup repair runs without rebuffering; long wires keep
       the design repair's buffers.
     - runs/cts-1: the clock tree stage reads -1.127 ns against -0.941,
       the global route -3.845 ns before repair against -4.750 and
       -1.563 ns after it against -1.848. No full run yet. Open
   * - 33
     - The TAP's ``state[13]`` missed the jtag mode's setup by 0.245 ns
       after backend-14's first ECO round, behind eight delay cells on
       ``jtag_tms`` (5.5 ns at slow), with 0.849 ns of capture hold to
       spare at fast on the route; in backend-15 the boundary cells'
       resets from ``jtag_trst_n`` missed it by 0.953 ns, and shift and
       capture recovery from ``rst_n`` by 1.372 ns, behind delay cells
       of the global route's and the test-mode hold stage's hold repairs.
     - The test-mode hold stage repairs on the global route's estimate,
       which reads ``core_clk``'s trunk from its pad far heavier than the
       route (0.206 pF against 0.121 pF on one net), so the scan clock
       reaches the TAP 0.46 ns later at fast (1.820 against 1.360 ns) and
       0.76 ns later at slow than on the route, and the stage delays the
       pins' paths by that much more than the routed design needs.
     - The ECO's first round swaps delay cells on pins' paths that fail
       the jtag mode's setup for ``buf_1`` where every endpoint behind
       the cell keeps 0.1 ns of hold in every mode at every corner on the
       route's extraction (``trim_delay_runs``). The estimate itself is
       not corrected.
     - runs/trim-1, on backend-15's route: jtag paths from pins -0.953 to
       +0.186 ns, shift and capture recovery -1.372 to +0.211 ns, hold
       unchanged at every corner timed. No full run yet. Open
   * - 34
     - The paths that fail setup after the ECO (the update engine's
       products, the adder tree's ``yhat_re`` and ``top_re``, the output
       stage's ``residual``) already fail on the placed database with
       ideal clocks: -2.459, -0.666, -1.718 and -2.003 ns on backend-15's
       placement, whose worst path after sign-off runs a carry chain of
       over 30 gates from ``top_re[0]`` to ``yhat_re[24]``.
     - Synthesis maps the adders as ripple carry chains. The platform's
       area script for ABC (``strash; dch; map -B 0.9`` and sizing)
       recovers area on every path that its own unit delays see as
       shorter than the deepest, and has no place for the delay target,
       so ``ABC_CLOCK_PERIOD_IN_PS`` changes nothing: 3000, 4000, 5000
       and 6000 ps gave the same netlist, 96,509 cells.
     - Each adder and subtractor of 16 bits and more of the lanes, the
       adder tree, the update engine, the output stage and the delay
       estimator becomes a module of its own, kept through flattening, so
       that ABC maps it alone with the same area script
       (``flow/synth_operators.tcl``, ``543a1d4``; trial K3: -0.513,
       +2.609, +3.276 and +1.392 ns on placement, for 6.8% more cell area,
       52.41% utilization at placement). Before it, mapping the arithmetic
       operators with ORFS's own setting
       (``SYNTH_WRAPPED_OPERATORS``: Han-Carlson adders through ABC9 with
       a delay-oriented script, the rest with the platform's speed
       script) took the placement figures to -1.197, +3.388, +2.976 and
       +0.948 ns, for 19.5% more cell area (56.76% utilization at
       placement against 50.09%), which the 53% core does not hold. With
       Brent-Kung adders, and with the speed script alone, the clock
       gates' test enable pins no longer shared one net, and the scan
       stitch stopped ("clock gates disagree on their test enable").
     - runs/synth-2 (trials to placement); runs/backend-16 (a clean
       ``make signoff`` at ``2f6a231``): the global route -1.142 ns after
       repair (backend-15: -1.563), the route -1.081 ns with 33 failing
       endpoints (-2.270, 206), none of them in the adder tree, the
       output stage or the lanes; the multipliers' final adders remain
       ripple chains. Its sign-off reads -1.351 ns at 20 endpoints, all
       products. The wrapped adders' flattened names carry a ``/``, and
       backend-16's hand-off views fail their read-back at one of their
       pins (``_159411_/_573_/Y`` unannotated in the slow SPEF; finding
       38). Backend-17's sign-off reads -0.649 ns at 22 endpoints, all
       products. Open
   * - 35
     - The ECO's incremental routes take as long as the first route: in
       backend-15 the first round took 2 h 24 min and the second 1 h
       42 min at twelve threads.
     - The detailed router reads every net's guides (507,000) and assigns
       tracks to every net in each ECO route and antenna round, with
       17,289 violations after its first pass against 17,168 in the first
       route, although the route and the ECO share one session for this
       purpose. A trial in a fresh session on backend-15's route, with 300
       cells resized and the wires of the 800 changed nets destroyed, read
       508,664 guides and assigned tracks to every net as well before it
       was stopped.
     - None found with this router; the README no longer claims that the
       ECO reroutes only the nets that it changes.
     - backend-15's ``5_3_route.log`` (DRT-0157, DRT-0184 and DRT-0199 of
       each detailed route) for the ECO round. The touch-up stage runs in a
       fresh session on the round's database, and there the detailed
       router reads the wires back and mends the changed nets in a few
       passes: 372 nets in four passes (runs/backend-19), 190 and 62 nets
       in backend-20's two passes, three to seven minutes a route at twelve
       threads. The ECO round still shares the route's session and takes up
       every net. Open
   * - 36
     - Sign-off reads the jtag mode's hold at -2.514 ns at slow (-1.193
       at fast) on backend-15, at the scan input ``SCD`` of
       ``g_bsr_output[1]``'s falling-edge update stage, from
       ``adc_data[7]``; backend-12's sign-off read it met (+1.731 ns).
     - The scan chain starts at that pad, whose output drives the pin
       with 0.018 ns of wire; the jtag constraints launch the pin at
       TCK's falling edge with no delay, and the cell's clock arrives
       3.19 ns after that edge at slow. The scan enable is held low in
       the jtag mode, but the arc is timed. No stage repairs hold under
       the jtag constraints.
     - The jtag constraints take the hold check off every ``SCD`` pin
       (``set_false_path -hold -to [get_pins */SCD]``), since with
       ``test_mode`` low no scan flop selects that pin. The proof is a
       check of our own, ``scripts/check_scan_enable.tcl``: under the jtag
       constraints the timer's constant propagation must give 0 at every
       scan flop's ``SCE`` pin (5,796 on backend-15's final database);
       CI runs it on the placed database (``make scan-enable-placed``),
       the full sign-off's make on the final one (``make scan-enable``),
       and it refuses the same constraints with ``test_mode`` and
       ``scan_en`` left free (``make scan-enable-bad``: 5,828 of 5,828
       scan flops on a placed database).
     - backend-15's sign-off run (``timing/jtag/slow_1p08V_125C/hold.rpt``)
       for the miss; the sign-off runs of backend-16 and backend-17 read
       the jtag mode's hold met at every ``SCD`` pin, and ``make
       scan-enable`` passed on both final databases (5,843 scan flops on
       backend-17's). Why backend-12's read differs was not traced. Closed
   * - 37
     - Sign-off reads recovery at -0.308 ns at slow on backend-17, from
       ``jtag_trst_n`` to the reset pins of 12 boundary cells (func,
       mbist and jtag); the route read +0.631 ns.
     - The board drives ``jtag_trst_n`` 45 ns after TCK's falling edge,
       5 ns before the rising one, as it does TMS and TDI. The same net
       resets the falling-edge registers of the TAP and of the boundary
       cells' update stages, whose removal check needs delay on it
       (+0.412 ns at fast in sign-off, with 0.73 ns of three delay cells
       placed before the route). The ECO's hold repair added a delay cell
       in each round (1.5 ns at slow together), and it does not look at
       recovery; a ``buf_1`` on the tree drives 197 fF with a 1.24 ns slew.
     - The ECO's two hold repairs keep off the tree: every net from the
       pad through buffers, inverters and delay cells, and back from each
       reset and set pin that ``jtag_trst_n`` reaches (``ab163c5``; 52
       nets and 186 pins on backend-17's final database). Setup, slew and
       capacitance repairs may still size and buffer it.
     - runs/backend-17 (the second round's paths and the sign-off's
       ``report.json``) for the miss; runs/backend-18 for the fix, through
       the ECO's first round only: recovery +0.686 ns at slow (-0.333 ns
       in backend-17's first round), removal +0.121 ns at fast.
       runs/backend-20, whose ECO round is backend-17's (made before the
       fix): the touch-up stage made the round's delay cell on the path a
       ``buf_1`` (FLW-0100), where the removal checks behind it keep their
       room, and recovery reads +0.186 ns at slow and removal +0.422 ns at fast in its
       sign-off. Closed
   * - 38
     - The hand-off views' read-back stopped at the slow SPEF in
       backend-16 and backend-17 (``_158968_/_573_/Y unannotated``).
     - The wrapped adders (finding 34) keep every sum bit, and 82 bits
       that nothing reads have a net with the driver pin alone and no
       wire, so no SPEF annotates them. The flattened names carry a
       ``/``, which the timer still matches in the SPEF.
     - The read-back counts driver pins whose net has no load and no
       port apart from the unannotated nets, and fails on any other
       (``e813606``; with one ``D_NET`` taken out of backend-17's slow
       SPEF it stops at ``_119959_/Y``).
     - runs/backend-17: ``make handoff`` passes on its final database.
       Closed
   * - 39
     - Sign-off reads hold at -0.117 ns at slow and -0.053 ns at fast on
       backend-17, at lane 2's history bank's ``A_BIST_ADDR[5]`` from
       ``bus[9]``; the route read +1.479 ns at slow and +0.440 ns at fast.
     - The ECO's first round gave ``bus[9]``, a flop driving two SRAM pins
       over a long wire, a ``buf_8`` as a driver of a net with a slew or
       capacitance miss (``eco_drive_5_4_eco_*``, FLW-0083), and the pin's
       path became 0.5 ns long against the macro's hold time of 0.817 ns
       at slow. Neither round's hold repair (margins 0.05 and 0.1 ns on the
       calibrated estimate) put a delay cell there; whether the estimate
       read the pin as met was not traced.
     - The ECO has one round, and the touch-up stage after it repairs on
       the extraction alone (``flow/eco_touch.tcl``): its second pass gives
       every pin that its first pass left within 0.02 ns of its hold
       check, in any mode at any corner of the first pass's reports, delay
       cells in front of the pin, within the setup room of every mode; no
       driver buffer goes in after that pass.
     - runs/backend-17 (the route's and rounds' ``*_hold_room.txt``, the
       sign-off's ``hold.rpt``, ``5_3_route.log``) for the miss;
       runs/backend-20 for the fix: 31 delay cells in front of 31 pins,
       and its sign-off reads hold met in every mode at every corner
       (+0.009 ns at fast, +0.095 ns at slow). Closed
   * - 40
     - The own physical check reads 56.43% utilization on backend-17
       against the specification's 53% (backend-16: 56.35%).
     - The floorplan gives every tied pin a tie cell of its own: 1,751 on
       backend-17's database (732 ``tiehi``, 1,019 ``tielo``), each driving
       one pin, 12,700 um2 or 0.53 points. The hold repairs read two
       corners in one session, where a divided clock's latency mixes them,
       and put delay cells where single-corner timing needs none; 1,135
       ``hold*`` delay cells stand on backend-17's database (18,500 um2).
     - The touch-up stage's first pass hands the loads of a tie cell to
       another of its kind within 15 um, at most four loads a tie cell,
       until the database is 0.1 points under ``TOUCH_UTILIZATION``
       (56.35%), then makes delay cells that no endpoint needs a ``buf_1``
       where the ECO round's single-corner reports leave each endpoint
       behind them 0.1 ns of hold after the swap.
     - runs/backend-19 (640 tie cells taken out, 56.25%); runs/backend-20
       (171 tie cells, 56.25% after the first pass and 56.27% after the
       second's delay cells); runs/backend-21 (56.28% after the pins
       stage's antenna diodes, the own physical check's figure);
       runs/backend-22 (56.26%). The specification's 53% needs a smaller netlist or
       a larger core, which a new placement would bring. Open
   * - 41
     - The hand-off's SDC-writing session, with three corners loaded,
       reads hold at -0.717 ns at slow on backend-17's final database,
       where sign-off reads -0.117 ns; the flow's stage figures, read with
       two corners loaded, show the same path (-0.716 ns on backend-19,
       -0.719 ns on backend-20).
     - The path runs from the word clock's divider register
       (``u_word_timer.word_clk``, the source of the generated clock
       ``word_clk``) to the delay estimator's ``cross_im[16]`` scan input.
       With several corners in one session, the generated clock's launch
       latency up to its divider comes from the fast corner under the slow
       corner's label (``core_clk (in)`` 0.091 ns against 0.297 ns on the
       capture side), so the check compares a fast launch with a slow
       capture. Every single-corner session, sign-off's included, meets
       it.
     - None in the design. The figure stays only as the hand-off
       read-back's reference, which reads the written SDC with the same
       three corners and must reproduce it; the timing models are written
       one corner a session.
     - ``report_checks -corner slow -path_delay min`` in a session set up
       as ``flow/handoff_sdc.tcl`` sets it up, on backend-17's final
       database and hand-off SPEFs (runs/backend-20). Closed
   * - 42
     - ``make timing-report`` read the forwarded word clock's delay from
       ``core_clk`` to the ``adc_clk`` pin at 10.683 ns at slow on
       backend-22 (10.306 ns on backend-21, 10.313 ns on backend-17), over
       the 10 ns that the SAMPLE bound of ``adc_data`` (128.72 ns in the
       func constraints) allows for it: SAMPLE met the bound by +0.528 ns
       and would miss by 0.155 ns with the real delay.
     - The bound counts 110 ns of converter budget after the clock's edge at
       its pin, 10 ns for that clock's own delay and one core period. The
       clock leaves the word clock's divider register through the boundary
       muxes of the forwarded clock pins and the ``adc_clk`` output pad,
       whose delay into the 10 pF board load is 4.6 ns at slow. Cells of
       drive 1 stood on that path (a ``nand2_1``, an ``o21ai_1`` driving
       76 fF with a slew of 1.16 ns, and a ``buf_1``); the clock tree
       stage's rule for far loads passed them by, since placement had
       already cut the wire with repeaters.
     - The clock tree stage gives every cell of drive 1 on a path from the
       word clock register to a forwarded clock pad the strongest size of
       its kind, or a ``buf_8`` at its output (``flow/cts.tcl``). The own
       check ``forwarded-clock`` (``flow/report_forwarded.tcl``,
       ``scripts/check_forwarded_clock.py``) in ``make signoff`` fails
       where SAMPLE misses its bound with the clock's real delay in place
       of the allowance; CI runs it on backend-22's figures, where it
       must report the miss.
     - runs/backend-22 (``make timing-report``, one session a corner;
       ``make forwarded-clock-bad`` fails on its figures). runs/backend-23:
       the clock tree stage sized three cells of drive 1 on ``adc_clk``'s
       path and one on ``dac_clk``'s; the run stopped in its route stage,
       so the clock's delay on a final database and the ``forwarded-clock``
       check of it were not reached. Open
   * - 43
     - EXTEST from ``spi_mosi`` to ``g_bsr_input[18]`` was met by
       +0.028 ns at slow on backend-20, against +0.034 ns on backend-17,
       and ``spi_mosi`` to the SPI target's ``host_address[0]`` by
       +0.914 ns against +0.917 ns.
     - Both paths leave the pad through ``place15999``, a ``buf_2`` that
       drives 358 fF with a slew of 0.93 ns at slow (0.86 ns of delay).
       The EXTEST path had the same cells on both runs; after the touch-up
       stage's route its capture clock came 11 ps earlier. No repair step
       sizes a path that meets setup, and the touch-up stage sizes in the
       func mode, where this path has 0.9 ns to spare.
     - Stage ``5_8_pins`` (``flow/eco_pins.tcl``): in the jtag mode, each
       driver with a slew over 0.8 ns at slow on a path from a pin within
       0.15 ns of setup is sized one step up in its kind, where every hold
       path through it keeps 0.1 ns in every mode at every corner, each
       timed in a session of its own.
     - runs/backend-21: ``place15999`` made ``buf_4`` (least hold through
       it 0.523 ns, shift at fast); EXTEST closest path +0.263 ns, at
       ``g_bsr_input[8]`` from ``adc_data[6]``. Closed
   * - 44
     - The kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than
       5.0 um over a run of more than 50.0 um) has two markers on
       backend-21's GDS, at (1145.04, 352.94) and (1145.04, 1937.74): the
       core ring's two TopMetal2 lines, 10 um wide, stand 3.0 um apart over
       1,589.92 um on the south and north sides. Sign-off's drc check
       passes that GDS.
     - The ring took one spacing, 3.0 um, for both of its layers. The kit's
       deck runs TM2.bR as a separation between all TopMetal2 and its wide
       lines, and gives no pair on that ring (``run_drc.py --table
       topmetal2`` on the grid stage's layout).
     - The ring's TopMetal2 lines stand 5.0 um apart and its TopMetal1
       lines 3.0 um (``flow/pdn.tcl``). The own check ``wide-space``
       (``scripts/check_wide_space.py``) measures the rule on the final
       GDS in ``make signoff``; CI runs it on a planted layout, where it
       must report the one pair of wide lines 3 um apart.
     - runs/backend-22: ``make wide-space`` on the final GDS, no marker;
       on the grid stage's layout with the ring at 3.0 um, the two markers
       above. Closed
   * - 45
     - On backend-22's grid the north and south core supply pads'
       TopMetal2 straps stopped 2.0 um short of the ring (at y = 337.44 um,
       under the ring's line at 339.44 um, on the south side), and the four
       core VDD pads had no strap on their own pin at all, so only the east
       and west VSS pads joined the ring line of their net; the other six
       reached the core through the pad ring's own supply rails.
       ``check_supplies`` passed, since those rails tie every pad into one
       ring.
     - ``add_pdn_ring -connect_to_pads`` draws each pad's strap on the
       pad pin's layer, TopMetal2, and ends it at the spacing rule before
       the first ring line of that layer, whatever its net; on the east
       and west sides the ring is TopMetal1, so the straps cross it and
       join it by vias. pdngen draws no strap from the core VDD pad's own
       pin.
     - The grid stage draws each strap of the outer line's net on into
       that line, bridges each strap of the inner line's net under the
       outer line on TopMetal1 with a TopVia2 array at each end, and gives
       each core supply pad without a strap one of its own on TopMetal2
       (``flow/pad_straps.tcl``). The own check ``pad-straps``
       (``scripts/check_pad_straps.tcl``) follows each core supply pad's
       strap to the ring line of its net through the block's supply wires,
       the pad cells' rails not counted, on the final database in ``make
       signoff``; CI runs it on the grid stage's database and on the grid
       as pdngen draws it, where it must refuse six of the eight pads.
     - runs/backend-22 (the grid stage's database). runs/backend-23: on its
       grid stage's database ``pad-straps`` passes (8 of 8 core supply
       pads, 110 of 110 other straps), and on pdngen's grid it refuses 6
       of 8. The run stopped before its GDS, so DRC, LVS, antenna, IR drop
       and ``wide-space`` have not been run on the mended grid. Open
   * - 46
     - Recovery at slow in shift and capture missed by 0.058 ns on
       backend-22, from ``rst_n`` to the update cells of
       ``g_bsr_output[2]`` and ``g_bsr_output[3]`` (falling ``core_clk``
       edge); met by +4.172 ns at typical.
     - Six delay cells of hold repair stood on the path (6.7 ns of its
       12.7 ns from the pad): one of the global route's func-mode repair at
       the pin and five of the test-mode hold stage behind the pad. The
       hold repairs add delay on a reset pin's path without looking at
       recovery, and only the ECO's repair kept off a reset tree,
       ``jtag_trst_n``'s. The touch-up stage's recovery step took the
       failing paths from pins in the jtag mode alone, and in shift and
       capture every reset comes from ``rst_n``.
     - The func-timed hold repairs of the clock tree, global route and ECO
       stages keep off every reset tree; removal misses at reset pins in
       the clock tree and global route stages get delay cells in front of
       the pin alone (``flow/reset_nets.tcl``). The test-mode hold stage
       keeps its repair off every net of a recovery path within 10 ns of
       its check at slow (``flow/test_hold.tcl``). The ECO and touch-up
       rounds' recovery step reads the jtag, shift and capture modes.
     - runs/backend-22 (sign-off's slack check, shift and capture at
       slow). runs/backend-23: after the detailed route, shift and
       capture setup at slow, recovery included, +1.012 ns (backend-22:
       -0.302 ns); the run stopped in its ECO round, before sign-off. Open
