# gfec

gfec is the echo canceller of a DAB/DAB+ on-channel repeater (gap filler).
It sits between the down-converter's ADC and the up-converter's DAC,
subtracts an adaptive estimate of the repeater's own signal coupled back
from the transmit antenna, and passes every sample on in exactly one sample
period (488.28 ns). It is built in IHP SG13G2 with a 59-pad ring, runs on a
114.688 MHz core clock, and has three complex FIR lanes of 56 taps (168
taps, 82 us span), seven SRAMs, full scan, memory BIST and an IEEE 1149.1
TAP.

![summary of the final layout: pads (green), the seven SRAMs (orange), cell density (blue)](runs/backend-10-floor.png)

The picture is made by `make floor-picture` from the final database of run
backend-10 (release 1.0); backend-17's final layout is pictured below.

## Status

**The design is not signed off.** The latest run with a sign-off is
backend-17 (`runs/backend-17.rst`): one new layout from a clean `make final` at
`9624f84`, and its sign-off run, made by `make signoff` at `b8bc0d8` (the
commits between change no input of any stage, and the make redid none).
The sign-off reads **SIGNOFF FAIL**: 26 checks pass, slack fails, and electrical is
open on the output pads' pending row alone. The layout takes three design
mends and two checks made stricter:

* a training window qualifies on `d_accepted` alone, which holds
  `EST_EN` as taken at s = 0 (the transmit stage read the live `EST_EN`
  at s = 54, so a write inside a window's first sample changed that
  window);
* the delay estimator takes `EST_LAG_MIN` and `EST_LAG_MAX` at s = 0, and
  discards a window that begins while its serial engine still compares
  the last one's lags (such a window was summed into the lag ring while
  the engine turned and cleared it, and its end was lost);
* `adc_clk`, `dac_clk`, `adc_iq`, `dac_iq` and `dac_data` come from
  registers without reset, so a core reset changes them only at a core
  clock edge, one cycle or more after the last converter edge, and the
  first converter edge after the release is at s = 28 (a reset gave the
  DAC a rising edge at which `dac_data` changed);
* `spi_cs_n` and `spi_mosi` are timed against the falling `spi_sck` edge,
  which a mode-0 host launches them on, so sign-off times the 5 ns window
  at 20 MHz in place of 30 ns;
* the own `capacitance` check holds every pin but the 19 output pads' to
  its Liberty limit in each mode at every corner on the final database,
  since the pads' pending row covers every capacitance item of sign-off.

Each mend has a bench check that fails on the RTL before it (the review,
estimator and resets runs, and a DAC setup and hold monitor in every run;
`doc/coverage.rst`). The bench's twelve runs and the mutants pass at
`83ba5cf` (`make function`: 27 of 30 and 19 of 20 caught, the same four
survivors that runs/mutants-2 explains), and in backend-17's sign-off the
bench, the gate-level runs on the final netlist (24 items) and the
mutants pass.

Backend-17's sign-off, at slow unless named:

* setup -0.649 ns at 22 endpoints, all multipliers' products (lane 0's
  `product_ir`, the delay estimator's `square_r`, the update engine's
  `product_ii`), open under the setup row of `signoff/pending`
  (backend-16: -1.351 ns at 20);
* recovery -0.308 ns at 12 boundary cells' reset pins from `jtag_trst_n`,
  which the board drives 5 ns before the rising TCK edge, behind five
  delay cells of the hold repairs (the same net's removal check at the
  falling-edge registers needs delay, and the ECO's hold repair does not
  look at recovery); no pending row;
* hold -0.117 ns at slow and -0.053 ns at fast, at lane 2's history
  bank's `A_BIST_ADDR[5]` (7 SRAM pins at fast), in every mode; no
  pending row;
* DRC (the kit's decks), LVS, antenna, IR drop, routing, power, clocks,
  crossings, constraints and coverage pass; no internal pin is over its
  slew or capacitance limit (the own `capacitance` check passes in every
  mode at every corner);
* the SPI inputs meet the falling-edge window at every corner
  (`make spi-timing`: `spi_mosi` +0.917 ns and `spi_cs_n` +3.012 ns at
  slow). The eight delay cells on `spi_mosi`'s branches are the test-mode
  hold stage's, for the shift and capture constraints; the func
  constraints ask for none.

Own checks on its final database: `four-state`, `scan-shift`,
`scan-enable` and `capacitance` pass; `physical` fails on utilization
(56.43% against 53%). The hand-off views' read-back stopped, as in
backend-16, at a sum bit of a wrapped adder that drives nothing and so
has no wire; the read-back now counts such pins apart (`e813606`), and
`make handoff` at that commit on this database passes.

The flow's figures: -0.415 ns after the clock trees (backend-16: -0.757),
-0.974 ns after the global route's repair (-1.142), -0.659 ns on the
route with 29 failing endpoints (-1.081 ns, 33), -0.552 ns after the
ECO's first round (-1.389 ns) and -0.649 ns after its second, equal to
sign-off's. The second round lost ground on the first, in setup and in
hold.

![backend-17's final layout](runs/backend-17-layout.png)

The picture is the final stage's own (`flow/layout_picture.py`, from the
final DEF of backend-17).

Release 1.0 is commit `d8ce858` (tag `release-1.0`), without a sign-off;
its record is runs/signoff-8 (SIGNOFF FAIL under the release bars on the
pending rows of setup, EXTEST and the output pads' capacitance). Release
1.1 is not made. The runs between, backend-11 to backend-16, each have a
record in `runs/` and a row in `runs/index.rst`: they moved the floorplan
to hold every unit on one side of every bank, gave the BIST collars their
own registers, took the chains of repair buffers and the test-mode hold
stage's over-delays in hand, and mapped the failing units' adders on their
own, which took setup on the route from -2.526 ns (release 1.0) to
-1.081 ns (backend-16).

![cells by unit in the placement of run backend-11](runs/backend-11-units.png)

The picture is made by `make unit-picture` from the placed database of run
backend-11; later runs place with the same floorplan.

The specification, the interface document (ports and registers), the
integration notes, the plan review, the bench coverage and the BSDL file
are in `doc/`; run records are in `runs/`. The RTL is frozen (see
`runs/rtl-freeze.rst`): a later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Layout and timing figures are release 1.0's, from run backend-10 and sign-off run
signoff-7 (backend-17's stand in the status above and in runs/backend-17) (route and ECO session of commit `140ddab` on backend-8's stages
from `23d1fbe` and `c77caff`); function figures from the runs named in the
last column.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C) | 8.72 ns | -0.103 ns at 2 endpoints (func, mbist: `product_ii[26]` and `[24]` of the tap update engine); jtag -0.825 ns (EXTEST at `g_bsr_input[4]`) | signoff-7, backend-10 |
| SAMPLE capture of `adc_data` | 128.72 ns from the forwarded clock's edge | met (+0.373 ns); the forwarded clock's delay is 9.73 / 6.07 / 4.19 ns at slow / typ / fast against the 10 ns allowed | signoff-4, `make timing-report` on backend-7 |
| hold, every mode and corner | met | met (+0.009 ns at fast, +0.058 ns at typ) | signoff-7, backend-10 |
| recovery, removal, output budgets | met | met (recovery +0.83 ns at slow, removal +0.27 ns at fast) | signoff-4, backend-7 |
| port skew, clock slew | within sign-off's limits | met (clocks 37 of 37) | signoff-7 |
| flow timing against sign-off | within 50 ps | worst setup equal in every mode (-0.103 ns, -0.825 ns in jtag) | backend-10, signoff-7 |
| throughput | 56 core cycles a sample | `FIGURE cycles_per_sample 56` | bench `+test=workload`, signoff-4 |
| latency, ADC pins to DAC pins | exactly 56 cycles | 56 cycles, every word, at D = 2, 512 and between | bench `+test=latency` |
| latency, pad register to pad register | at most 9 cycles | 9 (capture at s = 20/48, load at s = 29/1) | bench `+test=latency` |
| memory BIST | under 50,000 cycles, a pass for each macro | 21,010 cycles, all seven pass, also on the final netlist; a planted fault fails its own macro only | signoff-4 gatesim, `make mbist-faults` (runs/mutants-2) |
| size | about 32,000 cells | 45,103 logic cells at `LANES` = 3 | run synth-1 |
| utilization | 53%, square core | 53.34% on a 1,549.9 um core (own check: within half a point) | backend-10, `make physical` |
| die area | at most 5,250,000 um2 | 5,247,215 um2 | signoff-4 goals |
| scan | 8 chains balanced within one flop | 8 chains of 701 or 702 shift cycles, 5,648 scan flops | backend-7, `make handoff`, `scan-shift` |
| bench | self-checking, under 40 s | 12 runs pass, 22.8 s together at eight threads | sign-off bench check, `make function` at `83ba5cf` |
| coverage | 90% of lines and branches | 99.78% of lines, 99.58% of branches | sign-off coverage check, `doc/coverage.rst` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants check, `make function` at `83ba5cf`; survivors in runs/mutants-2 |
| antenna | clean | clean after four diode rounds in the ECO's first round and two in its second | signoff-7, backend-10 |
| DRC and LVS | clean, no waiver | no marker in the kit's decks, density included; LVS passes | signoff-7 |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, electrical fails (a stale pending row, since taken out, and the output pads' capacitance), slack open; the release run gives 28 passes and fails slack and electrical on their pending rows | signoff-7, signoff-8 |

## What is closed and what is open

Closed:

* Specification, interface document, integration notes, BSDL and the plan
  review table (`doc/`), with the review of the closure runs.
* Bit-exact reference model and the bench's vectors (`model/`,
  `tests/cases/`); the whole chip matches the model at every DAC word.
* Full-size RTL at three lanes, frozen; the self-checking bench (12 runs),
  mutants and coverage, which CI runs; BIST with a faulty macro
  (`make mbist-faults`).
* Constraints for the five modes with pad budgets against the clock at the
  pin and the SAMPLE bound of 128.72 ns; sign-off's crossings, sdc,
  constrained and exceptions checks pass.
* The flow from RTL to a routed, filled GDS in one `make signoff`. The
  detailed route and the ECO share one session, and each round times all
  five modes. (The session was meant to let the ECO reroute only the nets
  that it changes; the router's logs show otherwise, see the open items.) Antennas,
  recovery, `jtag_tdo`, scan-input hold, clock slew and port skew, open
  after signoff-2, are met, and so, in backend-10 (signoff-7), are hold in
  every mode and corner, slew and capacitance at every internal pin, and
  utilization (53.34%): the ECO sizes and buffers weak drivers on the
  extracted wires, keeps delay cells as delay cells, and gives the clock
  leaves a `buf_8` where their slew allows.
* The final netlist reads in every sign-off check and in the own
  `four-state` and `scan-shift` checks (the ECO's buffer names are legal
  Verilog; names that start with a digit are renamed by the final stage).
* Hand-off views from the final database (`make handoff`), with the BSDL
  checked against the netlist, written and read back for backend-10's
  database by the make of signoff-7.
* Every lane and the update engine stand on their sides of the banks
  (runs/floorplan-1): regions guide the global placer, and the own
  floorplan check holds each unit to its band between the banks (0 to 3
  cells outside in backend-11's placement; release 1.0's placement fails
  it with 20 to 88%). The pad registers stand beside their pads with the
  boundary cells.

* The three design mends of backend-17 (window qualification on the
  `EST_EN` taken at s = 0, the lag range at s = 0 and windows discarded
  while the estimator's engine works, converter pins that a reset changes
  only at a clock edge), each with a bench check that fails before it,
  and the SPI inputs timed against the falling `spi_sck` edge, all in one
  layout (backend-17) with its sign-off: the SPI inputs meet the 5 ns
  window at every corner, and no internal pin is over its capacitance
  limit.
* Hand-off views: their read-back passes on backend-17's final database
  at `e813606`, which counts the wrapped adders' 82 sum bits that drive
  nothing apart from the unannotated nets (it had stopped at the first of
  them in backend-16 and backend-17).

Open:

* Setup at slow: -0.649 ns at 22 endpoints in backend-17's sign-off, all
  multipliers' products (pending row). The ECO's second round lost
  0.097 ns on its first (-0.552 ns) on the same products, and added a
  delay cell on the `jtag_trst_n` reset tree. On the worst path its
  sizing on the calibrated estimate made a `buf_2` a `buf_4`, which slowed
  the `xnor2_1` in front of it by 0.195 ns on the extraction
  (runs/backend-17).
* Recovery at slow: -0.308 ns at 12 boundary cells from `jtag_trst_n` in
  backend-17's sign-off (func, mbist, jtag; +0.631 ns on the route). The
  pin's 5 ns window to the rising TCK edge and its removal check at the
  falling-edge registers of the TAP and the update stages pull its delay
  both ways; the ECO's hold repair put a delay cell on it in each round.
  No pending row. Since `ab163c5` the ECO's hold repairs keep off that
  tree (design review finding 37). Run backend-18 took it through the
  ECO's first round only (runs/backend-18): recovery +0.686 ns at slow
  against -0.333 ns in backend-17's first round, removal still met
  (+0.121 ns at fast), setup -0.571 ns against -0.552 ns. No final
  database or sign-off has it yet, and `make final` at main redoes the
  route and the ECO.
* Hold at SRAM pins: -0.117 ns at slow and -0.053 ns at fast in every mode
  in backend-17's sign-off (lane 2's history bank's `A_BIST_ADDR[5]`, and
  at fast six more address and data pins of lane 1's history bank and the
  delay line's bank); -0.0145 ns at fast in backend-16's. No pending row.
  The route read +1.479 ns at slow at that pin; the ECO's first round gave
  its driver, `bus[9]`, a `buf_8` for a slew or capacitance miss, and
  neither round's hold repair put a delay cell there (design review
  finding 39; why not was not traced).
* The SDC-writing session of the hand-off, with three corners loaded
  together, reads func and jtag hold at -0.717 ns on backend-17's
  database against sign-off's -0.117 ns. The figure serves only as the
  read-back's reference; its path was not read.

Carried from earlier runs (run backend-10 and sign-off run signoff-7
unless named):

* Setup at slow: -0.103 ns at 2 endpoints, `product_ii[26]` and
  `product_ii[24]` of the tap update engine (from `bottom_regressor[13]`).
  The worst paths carry runs of the ECO's repair buffers, each driving the
  next alone. The ECO can't take them out on its incremental route
  (`remove_buffers` stops the global router there); taken out by hand in
  trial sessions, they took backend-9's database from -0.393 to -0.104 ns.
  That step is not yet in the flow. Six attempts (backend-5 to -10) stand
  behind the row: chains of rebuffer cells at the global route, rebuffering
  in the ECO, sizing and driver buffers on the extraction, and sizing alone
  in the ECO's second round. A seventh goes at the cause, the floorplan
  (runs/floorplan-1, runs backend-11 and backend-12): -2.857 and -3.409 ns
  at the global route before repair against -7.476, -2.451 and -2.622 ns
  on the route against -2.526. In backend-12 the ECO's first round left
  -1.370 ns, its worst path behind 25 of that round's own `buf_1` repair
  buffers in a row (652 chained repair buffers in all), and its second round ended at -1.888 ns with 250 failing endpoints,
  mostly the memory test's compare and background paths across the lanes.
  In backend-13 (`c17bd3d` through the route) the route reads -2.048 ns,
  the first round -0.856 ns and the second, after its area recovery,
  -1.587 ns. In backend-14 (the collars' own registers, `1262816`, and
  the first round without rebuffering, `bd32b59`) the route reads
  -1.867 ns and the first round -1.800 ns; the worst paths are the update
  engine's products and the adder tree's `yhat_re`, ending on single-size
  `xnor2_1` and `xor2_1` cells that drive long wires. In backend-15 (the
  clock tree stage's repair without rebuffering, `25274c6`, and the first
  round with rebuffering again, `5ae18c9`) the route reads -2.270 ns and
  the first round -1.464 ns (727 chained repair buffers after it); the
  worst path after it is the update engine's product, 30 cells deep
  through the Booth multiplier.
  After the second round setup reads -1.386 ns, and so does its sign-off
  run, at the adder tree's `top_re[0]` to `yhat_re[24]`, a carry chain of
  over 30 gates. The placement already misses on these paths with ideal
  clocks (the update engine's products -2.459 ns, the output stage's
  `residual` -2.003 ns, `yhat_re` -0.666 ns on backend-15's placed
  database): synthesis maps the adders as ripple carry chains, since
  the flow's area-oriented ABC script recovers area on every path that
  its own unit delays see as short, and ignores the clock period
  (design review finding 34, runs/synth-2). Since `543a1d4` synthesis
  maps each adder of 16 bits and more of the failing units in a module of
  its own, with the same area script (trial K3): on placement the
  products read -0.513 ns, `residual` +1.392 ns and `yhat_re` +2.609 ns,
  for 6.8% more cell area (52.41% utilization at placement against
  50.09%). In backend-16 (`2f6a231`, runs/backend-16) the route reads
  -1.081 ns with 33 failing endpoints, all behind multipliers and the
  update engine's scaled error; the multipliers' own final adders are
  still ripple chains (trial K4, which wrapped them, made them slower).
* EXTEST (jtag at slow): -0.825 ns at `g_bsr_input[4]` from `adc_data[2]`,
  -0.720 ns at `g_bsr_input[18]` from `spi_mosi`. The func hold repairs put
  delay cells in front of a branch that feeds both func loads and the
  boundary cell's capture logic, the ECO moves such loads off the cells
  once, on the routed database, and capture hold at fast asks for delay
  on these same paths. Four attempts (backend-7 to -10). The boundary
  cells and the pad registers now stand beside their pads; in backend-11
  EXTEST read -1.347 ns on the route (-4.153 in release 1.0 at that
  stage), but the boundary cell of `adc_data[2]` went with the `test_mode`
  pad's cluster to the south edge, which `1d3054a` corrects. In
  backend-12 both cells stand beside their pads and neither path misses
  on the route; EXTEST reads -0.935 ns there at `g_bsr_output[17]` and
  -0.678 ns at `g_bsr_input[15]` (`rst_n`), and -1.253 ns at
  `g_bsr_input[18]` after the ECO's first round. Term by term on its final
  database, `adc_data[2]` meets EXTEST (+0.393 ns) and `spi_mosi` misses
  by 1.382 ns behind eight delay cells that mend the SPI target's hold,
  which the delay cells in front of the `spi_sck` tree had broken
  (design review finding 29). In backend-13, with those cells kept off,
  EXTEST reads -0.296 ns on the route and is met after the ECO's first
  round (`adc_data[2]` +0.551 ns, `spi_mosi` +1.882 ns). In backend-14
  `spi_mosi` reads +0.187 ns after the first round, and the TAP's
  `state[13]` misses by 0.245 ns from `jtag_tms`, behind eight delay
  cells (5.5 ns at slow) that the test-mode hold stage put on that pad's
  branch under the shift constraints. That stage over-delays pins' paths
  because its estimate reads `core_clk`'s trunk too heavy: 1.820 ns of
  insertion at the TAP at fast against 1.360 ns on the route (design
  review finding 33). In backend-15 every jtag path from a pin is met
  after the ECO's first round (the TAP's `state[5]` +0.172 ns).
* Capacitance: every output pad at 10.25 pF, the board's 10 pF plus the
  pad's own pin, a limit of the kit, since no tristate pad is
  characterized beyond 10 pF. The timer's own net report counts the pad's
  pin (0.2470 to 0.2505 pF) on its net beside the 10 pF port, with no
  wire, and the kit's Liberty gives that pin a `max_capacitance` of
  2.215 pF (pending row). That row's key covers every capacitance item
  of sign-off, so the own `capacitance` check holds the internal pins
  (`make capacitance`, in `make signoff`).
* Area recovery: the ECO's second round recovered area after its setup
  repair until backend-13; in backend-12 that round then ended 1.3 ns
  worse than after its sizing on the extraction, with slew over the
  limits at 531 pins, and in backend-13 the recovery left hold at -0.364
  ns on the estimate and the round's hold repair inserted 286 delay
  cells. The ECO now recovers no area. A recovery in the global route
  stage was tried and is not taken (runs/collar-1, attempt A: 4,160 um2,
  that stage at -2.109 ns against -1.848). The own `physical` check
  failed at 53.86% utilization in backend-12 (53.34% in release 1.0), and at 54.44% in backend-15, the first run without area recovery to reach it.
* Detours round the bank column (finding 9): with the units held on their
  sides, 596, 598 and 730 nets (backend-11, backend-12, backend-14) are
  still routed more than twice their placement estimate (734 in backend-15; runs/floorplan-1, the aim is 125),
  mostly the buses between
  the lanes and the update engine in the corridor: 169 nets cross T1 under
  the column, within its 239 TopMetal1 tracks in all, but gathered where
  the bus registers stand. An update engine in the east
  strip, fed along the channels, needs no bank crossing, but the
  timing-driven placer stops in its design repair there (RSZ-2008, three
  set-ups), a fault of the tool.
* The test-mode hold stage's fix for the clock pins' nets and the pads'
  branches (`c17bd3d`, design review findings 29 and 30) ran through the
  route in backend-13: func hold +0.202 ns at slow on the route, and
  `pad_word[0]` no longer among the worst paths. Shift and capture hold at
  fast read -0.075 ns after the ECO's first round (`g_bsr_input[18]`),
  -0.106 ns in backend-14 (the TAP's `status_shift`) and -0.078 ns in
  backend-15.
* The SDC finds the pads' instruction decode with an evaluator of Liberty
  functions; holding named points instead was not done.
* Release 1.0 is not signed off. Its record is runs/signoff-8, its
  hand-off views are backend-10's (`make handoff`, run by the make of
  signoff-7), and on that final netlist the BIST and EXTEST runs and the
  scan shift simulation pass.
* Slew and capacitance at slow in backend-15's sign-off (met at every
  internal pin in backend-16's): 17 pins over
  their slew limit (`place15915/A` 2.9 ns against 2.507) behind
  `fanout23146`, a `buf_1` that the ECO's design repair inserted on the
  global route's estimate and that was routed across 440 by 770 um
  (458 fF against 300), and `fanout23140` (395 fF); no pending row. The
  ECO's design repair no longer inserts `buf_1` (`2f6a231`).
* Hold in backend-15's sign-off: -0.047 ns at fast in func, mbist, shift
  and capture (lane 2's history bank's `A_DIN[26]`), and -2.514 ns at slow
  in jtag at `g_bsr_output[1]`'s update stage's scan input, which the pad
  of `adc_data[7]` drives directly as the start of a scan chain while that
  cell's falling-edge clock arrives 3.19 ns after TCK's edge; the scan
  enable is held low in that mode, but sign-off times the arc, and it read
  the same mode's hold met on backend-12's database (not traced). No
  pending rows. The jtag constraints now take the hold check off the
  `SCD` pins, with the proof that every `SCE` pin is 0 in that mode
  checked on the placed and final databases (`make scan-enable`, design
  review finding 36); the sign-off runs of backend-16 and backend-17 read
  the jtag mode's hold met at those pins.
* The scan stitch balances its eight chains by moving whole units between
  neighbouring chains, at most 400 times: in trial K5 of runs/synth-2 (a
  synthesis variant, 5,828 scan flops) it stopped at 724, 723 and 725
  shift cycles ("chains could not be balanced"). The flow's own netlist
  passes it; the heuristic was not changed.
* The ECO's incremental routes are full routes: in backend-15 each of its
  detailed routes read every net's guides (507,000) and assigned tracks
  to all of them, with 17,289 violations after the first pass, like the
  first route's 17,168; a trial in a fresh session, with only the changed
  nets' wires destroyed, also read every guide and assigned tracks to
  every net before it was stopped. The first round took 2 h 24 min and
  the second 1 h 42 min at twelve threads, so a run from the test-mode
  hold stage reached sign-off about six hours after its start. In
  backend-16, with fewer changes, the two rounds took about 1 h 30 min,
  and the run 3 h 11 min from synthesis to the filled GDS.
* The estimator (about 12,500 cells against the plan's 2,000) is the main
  reason the design is above the planned size.

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the `ihp-sg13g2` platform, the IHP
SG13G2 PDK under `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and `signoff`, the project's sign-off command. Only a SIGNOFF
PASS from `signoff run signoff/gfec.toml` counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command (about 15 minutes on this machine from an empty build folder): model self-test, `signoff run --only lock,design,bench,mutants`, sign-off's coverage check with floors of 99% of lines and 97% of branches, the flow through placement, `signoff run --early` on the placed database, the floorplan and chain check, the bad-input runs of the own checks, the collar registers' keep on a small design with and without collars, the scan enable's constant under the jtag constraints on the placed database, with its bad-input run, and the capacitance check's bad-input run (2 pF planted on a register's net of the placed database must be reported) |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, pad ring, grid, scan and placement into `build/flow/` |
| `make final` | every stage to the routed database and the filled GDS (the backend at twelve threads; backend-13 took 5 h 50 min from synthesis to the final database at eight) |
| `make route`, `make eco` | the test-mode hold session on calibrated global-route wires, then the route and ECO session: global route, detailed route, every mode timed on the routed database, then two ECO rounds, each with sizing on the extraction, a `buf_8` for weak drivers on failing paths and for the drivers of nets with slew or capacitance misses, repair on the calibrated global-route estimate (rebuffering in the first round only, no buffer removal, sizing within each cell's footprint so delay cells stay delay cells), a route of the changed nets (the router takes up every net again, design review finding 35), antenna rounds and every mode timed; the first round also moves EXTEST loads off other modes' hold delay cells, makes clock leaf buffers `buf_8` where every clock pin stays within 130 ps at slow, and clones gates; the second repairs setup by sizing alone, recovers no area, and gives data and scan inputs near their hold check in shift or capture delay cells within the setup room of every mode, and slow register and latch clock pins a buffer; each round ends with a count of the chains of repair buffers |
| `make signoff` | `make final`, then the full sign-off run with `--record` (it writes the run's figures to `runs/signoff.csv`, now backend-17's), with the hand-off views and the own checks beside it: `four-state`, `scan-shift`, `physical`, `scan-enable`, `capacitance` |
| `make capacitance` | every pin of the final database but the 19 output pads' against its Liberty `max_capacitance`, in each mode at every corner on extracted wires (`scripts/check_capacitance.tcl`); it stands in for the internal pins under the pads' pending capacitance row |
| `make timing-report` | the final database's worst setup and hold in each mode and corner, one session each, for comparison with sign-off, and the forwarded word clock's delay at each corner against the 10 ns that the SAMPLE bound allows |
| `make spi-timing` | `spi_cs_n` and `spi_mosi` against the falling `spi_sck` edge on the final database, func, one session a corner: worst setup (recovery at reset pins) and hold, and the delay cells on each pin's branches (`reports/spi_inputs.txt`) |
| `make floor-picture` | the summary picture of the final database (pads, macros, cell density) |
| `make unit-picture` | the placed cells coloured by unit (`UNIT_DB`, by default the placed database), for judging a floorplan |
| `make handoff` | the hand-off views of the final database into `build/handoff/`, each read back |
| `make mbist-faults` | the BIST run with a stuck-at and then a coupling fault planted in each macro in turn (about 15 minutes, outside CI) |

`build/` may be a link to a folder elsewhere; every stage redoes itself
when the content of its inputs changes.
