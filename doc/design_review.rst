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
