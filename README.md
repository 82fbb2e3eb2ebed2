# gfec

gfec is the echo canceller of a DAB/DAB+ on-channel repeater (gap filler).
It sits between the down-converter's ADC and the up-converter's DAC,
subtracts an adaptive estimate of the repeater's own signal coupled back
from the transmit antenna, and passes every sample on in exactly one sample
period (488.28 ns). It is built in IHP SG13G2 with a 59-pad ring, runs on a
114.688 MHz core clock, and has three complex FIR lanes of 56 taps (168
taps, 82 us span), seven SRAMs, full scan, memory BIST and an IEEE 1149.1
TAP.

![placed layout](runs/place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and
the plan review in `doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

STATUS_TABLE

## What is closed and what is open

OPEN_LIST

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the `ihp-sg13g2` platform, the IHP
SG13G2 PDK under `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and `signoff`, the project's sign-off command. Only a SIGNOFF
PASS from `signoff run signoff/gfec.toml` counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and chain check |
| `make model` | regenerates the bench's vectors in `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, pad ring, grid, scan and placement into `build/flow/` |
| `make signoff` | every stage to GDS, then the full sign-off run and the project's own checks |

`build/` may be a link to a folder elsewhere; every stage redoes itself
when the content of its inputs changes.
