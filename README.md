# gfec

gfec is the echo canceller of a DAB/DAB+ on-channel repeater (gap filler).
It sits between the down-converter's ADC and the up-converter's DAC,
subtracts an adaptive estimate of the repeater's own signal coupled back
from the transmit antenna, and passes every sample on in exactly one sample
period (488.28 ns). It is built in IHP SG13G2 with a 59-pad ring, runs on a
114.688 MHz core clock, and has three complex FIR lanes of 56 taps (168
taps, 82 us span), seven SRAMs, full scan, memory BIST and an IEEE 1149.1
TAP.

![summary of the final layout: pads (green), the seven SRAMs (orange), cell density (blue)](runs/backend-6-floor.png)

The picture is made by `make floor-picture` from the final database of run
backend-6.

**The design is not signed off, and release 1.0 has not been made.** The
last full sign-off run, signoff-3, read the final database and filled GDS
of run backend-6, built by `make signoff` in a clean clone of commit
`616910d`. It ends in SIGNOFF FAIL: slack, clocks and electrical miss, and
the antenna and clock-slew checks failed only on pending rows that nothing
fails under any more. Every miss now stands in `signoff/pending` with its
figure and cause and is listed below. The release bars allow nothing open,
and the misses below are neither the kit's pad limit nor misses that three
attempts have failed to close, so no release was made.

The specification, the interface document (ports and registers), the
integration notes, the plan review, the bench coverage and the BSDL file
are in `doc/`; run records are in `runs/`. The RTL is frozen (see
`runs/rtl-freeze.rst`): a later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Layout and timing figures are from run backend-6 and sign-off run
signoff-3 (commit `616910d`); function figures from the runs named in the
last column.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C) | 8.72 ns | -0.595 ns at 12 endpoints of the tap update engine (func, mbist); jtag mode -1.175 ns (EXTEST capture of `adc_data`) | signoff-3, backend-6 (`616910d`) |
| SAMPLE capture of `adc_data` | 128.72 ns from the forwarded clock's edge | met; the forwarded clock's delay is 9.83 / 6.13 / 4.23 ns at slow / typ / fast against the 10 ns allowed | signoff-3, `make timing-report` on backend-6 |
| hold, every mode and corner | met | -0.057 ns at fast, -0.019 ns at typ (SRAM data pins of lane 1's history bank); removal of `jtag_trst_n` -0.038 ns at fast | signoff-3 |
| recovery, output budgets | met | met (`jtag_trst_n` +0.91 ns, `jtag_tdo` in shift +0.22 ns) | signoff-3, backend-6 |
| flow timing against sign-off | within 50 ps | equal in every mode and corner; the ECO's repair session within 36 ps of its routed result | backend-6, signoff-3 |
| throughput | 56 core cycles a sample | `FIGURE cycles_per_sample 56` | bench `+test=workload`, signoff-3 |
| latency, ADC pins to DAC pins | exactly 56 cycles | 56 cycles, every word, at D = 2, 512 and between | bench `+test=latency` |
| latency, pad register to pad register | at most 9 cycles | 9 (capture at s = 20/48, load at s = 29/1) | bench `+test=latency` |
| memory BIST | under 50,000 cycles, a pass for each macro | 21,010 cycles, all seven pass, also on the final netlist; a planted fault fails its own macro only | signoff-3 gatesim, `make mbist-faults` (runs/mutants-2) |
| size | about 32,000 cells | 45,103 logic cells at `LANES` = 3 | run synth-1 |
| utilization | 53%, square core | 53.12% on a 1,549.9 um core | backend-6, `make physical` |
| die area | at most 5,250,000 um2 | 5,247,215 um2 | signoff-3 goals |
| scan | 8 chains balanced within one flop | 8 chains of 701 or 702 shift cycles, 41 lockup latches | signoff-3, `make handoff` |
| bench | self-checking, under 40 s | 12 runs pass | sign-off bench check (signoff-3) |
| coverage | 90% of lines and branches | 99.78% of lines, 99.58% of branches | sign-off coverage check, `doc/coverage.rst` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants check, runs/mutants-2 |
| antenna | clean | clean after four diode rounds in the ECO | signoff-3, backend-6 |
| DRC and LVS | clean, no waiver | no marker in the kit's decks, density included; LVS passes | signoff-3 |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and antenna (stale rows) fail, electrical open; 25 checks pass | signoff-3 |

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
  detailed route and the ECO share one session, so the ECO reroutes only the
  nets that it changes, and each round times all five modes. Antennas,
  recovery, `jtag_tdo`, scan-input hold and clock slew, open after
  signoff-2, are met.
* Hand-off views from the final database (`make handoff`), with the BSDL
  checked against the netlist.

Open (all in `signoff/pending`, run backend-6):

* Setup at slow: -0.595 ns at 12 endpoints of the tap update engine. The
  paths carry nets that detour round the bank column (604 nets route to more
  than twice their placement estimate), and the repair buffers them on
  estimates that the detours then exceed. The next step is crossings for
  the column (TopMetal1 tracks kept free over the banks, or a channel), not
  more repair.
* jtag mode (EXTEST), -1.175 ns: the capture mode's hold cells on
  `adc_data` use most of the 5 ns that the 45 ns board budget leaves.
* Hold at fast, -0.057 ns at 19 SRAM data pins, and removal of
  `jtag_trst_n` at two TAP flops, -0.038 ns: both after the antenna rounds,
  since the ECO's second round repairs setup only.
* Slew and capacitance: the pads' instruction decode (`_057422_`, 19 loads
  round the die) has no buffer, because its value is held in service and no
  repair stage buffers a constant net (6.30 ns against 2.507); SRAM inputs and outputs near the column on detoured nets. Every
  output pad reads 10.25 pF, the board's 10 pF plus the pad's own pin, which
  is a limit of the kit: no tristate pad is characterized beyond 10 pF.
* Port skew in shift and capture, 1.407 ns against 1.2 at five TAP update
  cells (1.98 ns at 42 cells before).
* The SDC finds the pads' instruction decode with an evaluator of Liberty
  functions; holding named points instead was not done.
* Release 1.0 has not been made.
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
| `make ci` | the test command (about 15 minutes on this machine from an empty build folder): model self-test, `signoff run --only lock,design,bench,mutants`, sign-off's coverage check with floors of 99% of lines and 97% of branches, the flow through placement, `signoff run --early` on the placed database, the floorplan and chain check and the bad-input runs of the own checks |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, pad ring, grid, scan and placement into `build/flow/` |
| `make final` | every stage to the routed database and the filled GDS (about 3 h from the floorplan at eight threads, two of them in the route and ECO session) |
| `make route`, `make eco` | the test-mode hold session, then the route and ECO session: global route, detailed route, func repair with an incremental route of the changed nets, antenna rounds, every mode timed after each round, a second round for scan inputs, clock slew and setup |
| `make signoff` | `make final`, then the full sign-off run with `--record`, with the hand-off views and the own checks beside it: `four-state`, `scan-shift`, `physical` |
| `make timing-report` | the final database's worst setup and hold in each mode and corner, one session each, for comparison with sign-off, and the forwarded word clock's delay at each corner against the 10 ns that the SAMPLE bound allows |
| `make floor-picture` | the summary picture of the final database (pads, macros, cell density) |
| `make handoff` | the hand-off views of the final database into `build/handoff/`, each read back |
| `make mbist-faults` | the BIST run with a stuck-at and then a coupling fault planted in each macro in turn (about 15 minutes, outside CI) |

`build/` may be a link to a folder elsewhere; every stage redoes itself
when the content of its inputs changes.
