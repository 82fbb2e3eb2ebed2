# gfec

gfec is the echo canceller of a DAB/DAB+ on-channel repeater (gap filler).
It sits between the down-converter's ADC and the up-converter's DAC,
subtracts an adaptive estimate of the repeater's own signal coupled back
from the transmit antenna, and passes every sample on in exactly one sample
period (488.28 ns). It is built in IHP SG13G2 with a 59-pad ring, runs on a
114.688 MHz core clock, and has three complex FIR lanes of 56 taps (168
taps, 82 us span), seven SRAMs, full scan, memory BIST and an IEEE 1149.1
TAP.

![backend-22's final layout](runs/backend-22-layout.png)

The picture is the final stage's own (`flow/layout_picture.py`, from the
final DEF of run backend-22).

## Status

**The design is not signed off.** The last finished layout is backend-22
(`runs/backend-22.rst`), one clean `make signoff` of every stage from RTL
at `6e296a4`. Every figure below comes from it unless the source column of
the table names another run. Its verdict is **SIGNOFF FAIL**: 26 checks
pass; slack fails on recovery in the shift and capture modes at slow
(-0.058 ns, on no pending row) and is open on the setup row; electrical is
open on the output pads' capacitance row (`signoff/pending`). Only a
SIGNOFF PASS is signed off.

The flow at main has changed since `6e296a4`, and no layout of it has
reached sign-off. Main's grid stage joins every core supply pad to the ring
line of its own net (`flow/pad_straps.tcl`); its hold repairs keep off the
reset trees and off the recovery paths of the test modes
(`flow/reset_nets.tcl`, `flow/test_hold.tcl`); its clock tree stage sizes
the forwarded word clock's path (`flow/cts.tcl`); and `make signoff` runs
two more own checks, `pad-straps` and `forwarded-clock`. Backend-22 fails
three of main's checks: sign-off's slack check (the recovery miss below),
`pad-straps` (on backend-22's grid, which is the grid as pdngen draws it,
six of the eight core supply pads do not reach the ring line of their net:
`make pad-straps-bad`) and `forwarded-clock` (SAMPLE misses by 0.155 ns
with the clock's real delay: `make forwarded-clock-bad` on backend-22's
figures). Backend-23, main's flow from RTL in one clean `make signoff`,
stopped in its route stage before sign-off (`runs/backend-23.rst`).

At slow unless named:

* setup: -0.437 ns in func, mbist and jtag at 16 endpoints, all
  multipliers' products (the delay estimator's `square_r`, the update
  engine's `product_ii`, lane 0's `product_ir[24]`), under the setup row of
  `signoff/pending`; every EXTEST path from a pin is met, the closest by
  +0.196 ns (`adc_data[1]` to `g_bsr_input[3]`);
* recovery: **fails in shift and capture by 0.058 ns** at two boundary
  update cells from `rst_n` (`g_bsr_output[2]` and `[3]`; design review
  finding 46); met in func, mbist and jtag (+0.455 ns from `jtag_trst_n`)
  and at typical and fast; removal met (+0.224 ns at fast);
* hold: met in every mode at every corner: +0.137 ns at slow, +0.048 ns at
  typical and +0.005 ns at fast (the delay line's bank's `A_ADDR[4]`);
* utilization 56.26%; the own `physical` check fails on it, since the
  specification's 53% is not reached within half a point;
* the SPI inputs against the falling `spi_sck` edge: met at every corner
  (`make spi-timing`: `spi_mosi` +1.018 ns and `spi_cs_n` +3.136 ns at
  slow);
* the forwarded word clock's delay at slow is 10.683 ns, over the 10 ns
  that the SAMPLE bound allows for it: SAMPLE is met against the bound
  (+0.528 ns) and misses by 0.155 ns with the real delay (design review
  finding 42), so main's own `forwarded-clock` check fails on it;
* the own checks: `four-state`, `scan-shift`, `scan-enable`,
  `capacitance` and `wide-space` pass; `physical` fails on utilization
  alone; `make handoff` passes; main's `pad-straps` and `forwarded-clock`
  fail on it (above);
* DRC (sign-off's decks, no marker), the kit's rule TM2.bR (own
  `wide-space` check, no marker), LVS, antenna, IR drop, routing, power,
  clocks, crossings, constraints, the bench, the gate-level runs, coverage
  and mutants: pass. Sign-off's rtl check proves 5,372 of 5,864 registers'
  next states equal to the RTL; the other 492, multiplier products, rest
  on 64 random runs of 20,000 cycles, which show no difference.

## Known issues

| name | what | state |
| --- | --- | --- |
| `gfec:drc:rule/TM2.bR` | 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50.0 um; sign-off's drc does not report it | met on backend-22: no marker (`make wide-space` on the final GDS); the core ring's TopMetal2 lines stand 5.0 um apart |

## Targets and results

From backend-22 and its sign-off run (`make signoff` at `6e296a4`) unless
the source names another run.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C) | 8.72 ns | -0.437 ns at 16 endpoints in func, mbist and jtag (the delay estimator's `square_r[21]` from `y_re[3]`); shift and capture +8.750 ns on data paths; EXTEST met (+0.196 ns at `g_bsr_input[3]`) | sign-off |
| SAMPLE capture of `adc_data` | 128.72 ns from the forwarded clock's edge, of which 10 ns are allowed for that clock's own delay | +0.528 ns against the bound; the forwarded clock's delay is 10.683 / 6.703 / 4.620 ns at slow / typ / fast, 0.683 ns over the allowance at slow, so -0.155 ns with the real delay | `make timing-report` (`forwarded_clock.txt`) |
| hold, every mode and corner | met | met: +0.005 ns at fast, +0.048 ns at typ, +0.137 ns at slow | sign-off |
| recovery, removal | met | recovery fails in shift and capture at slow: -0.058 ns, `rst_n` to `g_bsr_output[2]` and `[3]`'s update cells; +0.455 ns in func, mbist and jtag (`jtag_trst_n` to `g_bsr_input[14]`); removal met, +0.224 ns at fast | sign-off (`asynchronous` group) |
| port skew, clock slew | within sign-off's limits | met in every mode (clocks 37 of 37; clock slew 118.7 ps against 150 at typ) | sign-off |
| flow timing against sign-off | within 50 ps | equal at the flow's three decimals in every mode and corner (setup -0.437 ns, hold +0.005 ns) | `5_8_pins` figures, sign-off |
| SPI inputs against the falling `spi_sck` edge | 5 ns window at 20 MHz | met: `spi_mosi` +1.018 ns, `spi_cs_n` +3.136 ns at slow | `make spi-timing` |
| throughput | 56 core cycles a sample | 56 (`bench_cycles_per_sample`) | sign-off bench and goals |
| latency, ADC pins to DAC pins | exactly 56 cycles | 56 cycles, every word, at D = 2, 512 and between | bench `+test=latency` (passes in sign-off, RTL and final netlist) |
| latency, pad register to pad register | at most 9 cycles | 9 (capture at s = 20/48, load at s = 29/1) | bench `+test=latency` |
| memory BIST | under 50,000 cycles, a pass for each macro | 21,010 cycles, all seven pass, also on the final netlist; a planted fault fails its own macro only | sign-off bench and gate-level runs; `make mbist-faults` (runs/mutants-2) |
| size | about 32,000 cells | 51,775 logic cells, buffers and ties aside (sign-off's size check allows 96,000) | sign-off size |
| utilization | 53%, square core | 56.26% on a 1,549.9 um core (own check fails: more than half a point over) | own `physical` check |
| die area | at most 5,250,000 um2 | 5,247,215 um2 | sign-off goals |
| scan | 8 chains balanced within one flop | 8 chains of 726 or 727 shift cycles, shifted through on the hand-off netlist | `make handoff` (`check_chains.log`), `scan-shift` |
| bench | self-checking, under 40 s | 12 runs pass, 18.4 s of RTL simulation | sign-off bench |
| coverage | 90% of lines and branches | 99.78% of lines, 99.58% of branches | sign-off coverage, `doc/coverage.rst` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants; survivors in runs/mutants-2 |
| IR drop | at most 1.6% | 0.92% on VDD, 0.79% on VSS | sign-off ir |
| antenna | clean | clean | sign-off antenna |
| DRC and LVS | clean, no waiver | no marker in sign-off's decks (863 rules, density included); the kit's TM2.bR, which those do not report: no marker; LVS passes | sign-off drc, lvs; own `wide-space` |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 pass; slack fails on recovery in shift and capture and is open on the setup row; electrical open on its pending row | sign-off |

## What is closed and what is open

Closed:

* Specification, interface document, integration notes, BSDL and the plan
  review table (`doc/`), with the review of the closure runs.
* Bit-exact reference model and the bench's vectors (`model/`,
  `tests/cases/`); the whole chip matches the model at every DAC word.
* Full-size RTL at three lanes, frozen (`runs/rtl-freeze.rst`); the
  self-checking bench (12 runs), mutants and coverage, which CI runs; BIST
  with a faulty macro (`make mbist-faults`).
* Constraints for the five modes with pad budgets against the clock at the
  pin and the SAMPLE bound of 128.72 ns; the SPI inputs timed against the
  falling `spi_sck` edge.
* The flow from RTL to a routed, filled GDS and the sign-off run in one
  `make signoff`: one ECO round in the route's session, then the touch-up
  stage, which repairs on the extraction alone (`flow/eco_touch.tcl`), and
  the pins stage, which sizes weak drivers on tight EXTEST paths
  (`flow/eco_pins.tcl`). The last layout to run every stage of it from
  RTL in one clean `make signoff` is backend-22, at `6e296a4`; main's grid,
  clock tree and hold repairs have changed since (see Open).
* The kit's rule TM2.bR on the core ring: its TopMetal2 lines stand 5 um
  apart, measured on the final GDS by the own `wide-space` check, whose
  planted bad input CI runs.
* On backend-22: hold in every mode at every corner, removal, recovery in
  func, mbist and jtag, slew and
  capacitance at every internal pin (the own `capacitance` check stands in
  for the internal pins under the output pads' pending row), clock slew
  and port skew, antennas.
* Hand-off views from the final database (`make handoff`), each read back;
  the BSDL checked against the netlist.
* Every lane and the update engine stand on their sides of the banks
  (runs/floorplan-1), and the pad registers beside their pads with the
  boundary cells.

Open:

* A layout of main's flow and its sign-off. Backend-23 (`37631b9`, one
  clean `make signoff` from RTL) stopped in its route stage before
  sign-off (`runs/backend-23.rst`); until a layout of main is signed off,
  the three faults below stand on the handed-over layout, backend-22, and
  none of their mends is shown to work.
* Recovery at slow in shift and capture, -0.058 ns at two boundary update
  cells from `rst_n`, behind six delay cells of hold repair (design review
  finding 46). This fails sign-off's slack check, on no pending row. The
  mend at main: the hold repairs keep off the reset trees and, in the
  test-mode hold stage, off every net of a recovery path within 10 ns of
  its check; the recovery step of the ECO and touch-up rounds reads the
  jtag, shift and capture modes.
* Setup at slow, -0.437 ns (pending row). The multipliers' final adders are
  ripple-carry chains: synthesis's area script maps them so, and they miss
  with ideal clocks on the placed database (design review finding 34).
  The attempts, backend-5 to backend-22, are in `runs/index.rst`.
* Utilization 56.26% against 53% (design review finding 40): the core
  holds more cells than the plan's budget, the estimator above all (about
  12,500 cells against the plan's 2,000). A new placement would be needed
  to reach it.
* The output pads' capacitance (pending row): each drives the 10 pF board
  load plus its own pin (10.25 pF), above the kit's Liberty limit of
  2.215 pF; no pad of the kit is characterized for more.
* The forwarded word clock's own delay at slow, 10.683 ns, is 0.683 ns
  over the 10 ns that the SAMPLE bound of `adc_data` allows for it; SAMPLE
  is met against the bound (+0.528 ns), and misses by 0.155 ns with the
  real delay, so the own `forwarded-clock` check fails (design review
  finding 42). The mend at main sizes the cells of drive 1 on the clock's
  path in the clock tree stage.
* Six of the eight core supply pads do not join the ring line of their
  net: the north and south pads' TopMetal2 straps stop 2.0 um short of the
  ring, and the core VDD pads have no strap of their own, so those pads
  reach the ring only through the pad ring's own rails (design review
  finding 45); the own `pad-straps` check refuses them. The mend at main
  joins each pad to its line in the grid stage; DRC, LVS, antenna and IR
  drop have not been run on a GDS with that grid.
* The kit's full deck with its recommended rules has not been run on the
  final GDS (`make layout-drc`); sign-off's drc and the own `wide-space`
  check have.
* Detours round the bank column: 751 nets routed more than twice their
  placement estimate (the aim is 125; design review finding 9).
* The ECO round's incremental route takes up every net again (design
  review finding 35); the touch-up stage's fresh session does not.
* Sign-off's rtl check leaves 492 of 5,864 registers' next states, all
  multiplier products, to random simulation (64 runs of 20,000 cycles)
  rather than proof.
* Release 1.0 (`d8ce858`, tag `release-1.0`) is not signed off; its record
  is runs/signoff-8. Release 1.1 is not made.

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the `ihp-sg13g2` platform, the IHP
SG13G2 PDK under `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and `signoff`, the project's sign-off command. Only a SIGNOFF
PASS from `signoff run signoff/gfec.toml` counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command (about 15 minutes on this machine from an empty build folder): model self-test, `signoff run --only lock,design,bench,mutants`, sign-off's coverage check with floors of 99% of lines and 97% of branches, the flow through placement, `signoff run --early` on the placed database, the floorplan and chain check, the bad-input runs of the own checks, the collar registers' keep on a small design with and without collars, the scan enable's constant under the jtag constraints on the placed database, with its bad-input run, and the capacitance check's bad-input run (2 pF planted on a register's net of the placed database must be reported), the wide-space check's bad-input run, the pad strap check on the grid stage's database and on the grid as pdngen draws it (six of the eight core supply pads must be refused), and the forwarded clock check on backend-22's figures (a miss of 0.155 ns at slow must be reported) |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, pad ring, grid (each core supply pad joined to the ring line of its net, `flow/pad_straps.tcl`), scan and placement into `build/flow/` |
| `make final` | every stage to the routed database and the filled GDS (the backend at twelve threads) |
| `make route`, `make eco` | the test-mode hold session on calibrated global-route wires, whose repair keeps off every net of a recovery path within 10 ns of its check, then the route and ECO session: global route, detailed route, every mode timed on the routed database, then one ECO round: EXTEST loads moved off other modes' hold delay cells, clock leaf buffers made `buf_8` where every clock pin stays within 130 ps at slow, sizing and a `buf_8` for weak drivers on the extraction, repair on the calibrated estimate (rebuffering, no buffer removal, sizing within each cell's footprint so delay cells stay delay cells), hold repair off every reset tree (`flow/reset_nets.tcl`), a route of the changed nets (the router takes up every net again, design review finding 35), antenna rounds, every mode timed and the chains of repair buffers counted |
| `make touch` | the touch-up stage, in a session of its own on the ECO round's database and extraction (`flow/eco_touch.tcl`): delay cells on the failing paths from pins of the jtag, shift and capture modes (recovery from `jtag_trst_n` and `rst_n`) made `buf_1` where hold and removal allow, sizing, driver buffers and clock slew buffers on the extraction, tie cells shared and, if still needed, delay cells that no endpoint needs made `buf_1` until utilization is 0.1 points under `TOUCH_UTILIZATION` (56.35), then, on its own extraction, delay cells for every pin within 0.02 ns of its hold check in any mode at any corner; each pass routes its changed nets, runs its antenna rounds and times every mode |
| `make pins` | the pins stage, in a session of its own in the jtag mode on the touch-up stage's database and extraction (`flow/eco_pins.tcl`): each driver with a slew over 0.8 ns at slow on a jtag path from a pin within 0.15 ns of setup is sized one step up in its kind, where every hold path through it keeps 0.1 ns in every mode at every corner (timed a session each by `flow/eco_pins_hold.tcl`); the changed nets routed, antenna rounds, every mode timed |
| `make signoff` | `make final`, then the full sign-off run with `--record` (it writes the run's figures to `runs/signoff.csv`, now backend-22's), with the hand-off views and the own checks beside it: `four-state`, `scan-shift`, `physical`, `scan-enable`, `capacitance`, `wide-space`, `pad-straps`, `forwarded-clock` |
| `make wide-space` | the kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um) on the final GDS (`scripts/check_wide_space.py`, `WIDE_SPACE_GDS` for another layout); `make wide-space-bad` runs it on a planted layout, where it must report the one pair of wide lines 3 um apart |
| `make pad-straps` | each core supply pad's strap reaches the ring line of its own net through the block's supply wires, the pad cells' rails not counted, on the final database (`scripts/check_pad_straps.tcl`, `PAD_STRAPS_DB` for another); `make pad-straps-grid` on the grid stage's database; `make pad-straps-bad` on the grid as pdngen draws it, where it must refuse six of the eight pads |
| `make forwarded-clock` | the forwarded word clock's delay and the worst SAMPLE path of `adc_data` on the final database, func, one session a corner (`flow/report_forwarded.tcl`); fails where SAMPLE misses its bound with the clock's real delay in place of the 10 ns allowed (`scripts/check_forwarded_clock.py`); `make forwarded-clock-bad` runs the judgement on backend-22's figures, where it must report the miss |
| `make capacitance` | every pin of the final database but the 19 output pads' against its Liberty `max_capacitance`, in each mode at every corner on extracted wires (`scripts/check_capacitance.tcl`); it stands in for the internal pins under the pads' pending capacitance row |
| `make timing-report` | the final database's worst setup and hold in each mode and corner, one session each, for comparison with sign-off, and the forwarded word clock's delay at each corner against the 10 ns that the SAMPLE bound allows |
| `make spi-timing` | `spi_cs_n` and `spi_mosi` against the falling `spi_sck` edge on the final database, func, one session a corner: worst setup (recovery at reset pins) and hold, and the delay cells on each pin's branches (`reports/spi_inputs.txt`) |
| `make floor-picture` | the summary picture of the final database (pads, macros, cell density) |
| `make unit-picture` | the placed cells coloured by unit (`UNIT_DB`, by default the placed database), for judging a floorplan |
| `make handoff` | the hand-off views of the final database into `build/handoff/`, each read back |
| `make mbist-faults` | the BIST run with a stuck-at and then a coupling fault planted in each macro in turn (about 15 minutes, outside CI) |

`build/` may be a link to a folder elsewhere; every stage redoes itself
when the content of its inputs changes.
