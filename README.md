# gfec

gfec is the echo canceller of a DAB/DAB+ on-channel repeater (gap filler).
It sits between the down-converter's ADC and the up-converter's DAC,
subtracts an adaptive estimate of the repeater's own signal coupled back
from the transmit antenna, and passes every sample on in exactly one sample
period (488.28 ns). It is built in IHP SG13G2 with a 59-pad ring, runs on a
114.688 MHz core clock, and has three complex FIR lanes of 56 taps (168
taps, 82 us span), seven SRAMs, full scan, memory BIST and an IEEE 1149.1
TAP.

![routed layout](runs/backend-4.png)

The specification, the interface document (ports and registers), the
integration notes, the plan review, the bench coverage and the BSDL file
are in `doc/`; run records are in `runs/`. The RTL is frozen (see
`runs/rtl-freeze.rst`): a later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures come from the runs recorded in `runs/`, from sign-off's checks and
from the project's own checks; each row names its source. Nothing is
signed off. The layout figures are from run backend-4 (commit `bf6eb19`),
the first routed, filled GDS.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C) | 8.72 ns | setup WNS +1.701 ns on extracted wires (flow's own timing) | run backend-4 |
| hold, every corner | met | missed: -0.749 ns at slow, -0.317 ns at fast (flow's own timing), 639 endpoints at the tap banks' write-data pins | run backend-4 |
| throughput | 56 core cycles a sample | `FIGURE cycles_per_sample 56` | bench `+test=workload`, commit `5c916b2` |
| latency, ADC pins to DAC pins | exactly 56 cycles | 56 cycles, every word, at D = 2, 512 and between | bench `+test=latency` |
| latency, pad register to pad register | at most 9 cycles | 9 (capture at s = 20/48, load at s = 29/1) | bench `+test=latency` |
| memory BIST | under 50,000 cycles, a pass for each macro | 21,010 cycles, all seven macros pass | bench `+test=mbist` |
| size | about 32,000 cells | 45,103 logic cells at `LANES` = 3 (50,791 at 4) | run synth-1 |
| utilization | 53%, square core | 54% (1,262,715 um2 at global route); core 1,530 um square | run backend-4 |
| scan | 8 chains balanced within one flop | 8 chains of 701 or 702 shift cycles, 26 lockup latches | run place-2, `make floorcheck` |
| bench | self-checking, under 40 s | 12 runs pass, 28 s | sign-off bench check |
| coverage | 90% of lines and branches | 99.41% of lines, 97.20% of branches | sign-off coverage check, `doc/coverage.rst` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants check |
| detailed route | no DRC marker | 0 markers, 0 antenna violations (router and `check_antennas`) | run backend-4 |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical, slack, crossings, clocks, sdc and drc (metal density only) fail, constrained open; LVS, routing, antenna, IR drop, power, equivalence, gate simulation, bench, coverage and mutants pass | run signoff-1 |

## What is closed and what is open

Closed:

* Specification, interface document, integration notes, BSDL and the plan
  review table (`doc/`).
* Bit-exact reference model and the bench's vectors (`model/`,
  `tests/cases/`); the whole chip matches the model at every DAC word on
  seven cases.
* Full-size RTL at three lanes, frozen; the self-checking bench (12 runs),
  the mutant bars and line and branch coverage, which CI runs.
* Constraints for the five modes; the flow from RTL to a routed GDS with
  the pad ring, seal ring, bank column, grid, stitched scan chains, clock
  trees, antenna diodes, fill cells, metal fill and our own Activ and
  GatPoly fill. The detailed route converges in six passes with no marker.

Open:

* Timing on the routed database, as sign-off reads it: setup -1.456 ns at
  the slow corner in func and mbist (word timer to the output stage's error
  word, 106 endpoints), while the flow's own extracted timing reads +1.701
  ns; hold -0.383 ns in shift and capture at the boundary cell
  `g_bsr_input[14]` and -0.023 ns at fast in func. The flow's own timing shows
  a hold miss of -0.749 ns at the tap banks' write-data pins that sign-off
  does not. Both differences are not traced yet (run backend-4).
* The ECO stage that repairs the routed database stops in its incremental
  global route (GRT-0116), so the final database is the detailed route.
* Electrical limits: slew on 251 pins at slow (3.75 ns at worst), the
  SRAMs' BIST data pins, the board load on two pad pins (10.25 pF against
  10 pF), the fanout of the SPI clock's root buffer (16 against 8), and
  clock slew at typ on 7 pins.
* The port budgets after the tree are shifted by the clock's arrival
  (sign-off's `sdc` check), and 194 crossings in func are not yet listed
  as `[[crossing]]` entries.
* `constrained` in the func, mbist and jtag modes, listed in
  `signoff/pending` with reasons starting `tool:`: the pins' own budgets
  count in any bound that sign-off accepts, so the boundary cells' capture
  of pins (SAMPLE) and the core's capture of pins under EXTEST can't be
  bounded under the 8.72 ns limit. `make pin-capture` stands in. On the
  routed database it fails, with the SAMPLE capture of `adc_data` 2.1 to
  4.1 ns over the bound.
* DRC: metal density in 800 um windows over the bank column (Metal2 to
  Metal5 under 25% with fill) and Metal2's global density under 35%. Every
  other rule of the kit's decks passes, Activ and GatPoly density
  included.
* Utilization is 54% against the specification's 53%. The own `physical`
  check had not finished when run signoff-1 was recorded.
* Seven surviving mutants, listed in run mutants-1, have no better
  test yet, and the bench's coverage weaknesses are listed in
  `doc/coverage.rst`.
* The estimator (about 12,500 cells against the plan's 2,000) is the main
  reason the design is above the planned size.

Every miss stands in `signoff/pending` with its figure.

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
| `make final` | every stage to the routed database and the filled GDS (about 1 h 45 min from the floorplan at eight threads) |
| `make eco` | the ECO stage alone, on the routed database |
| `make signoff` | `make final`, then the full sign-off run with `--record`, with the hand-off views and the own checks beside it: `four-state`, `scan-shift`, `pin-capture` and `physical` on the routed netlist and database |

`build/` may be a link to a folder elsewhere; every stage redoes itself
when the content of its inputs changes.
