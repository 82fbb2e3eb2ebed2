"""SAMPLE with the forwarded word clock's real delay.

The func constraints bound the TCK capture of adc_data under SAMPLE to
128.72 ns: 110 ns after the forwarded word clock's edge at its pin, up to
10 ns of that clock's own delay from core_clk, and one core period. The
timer measures the path against that allowance. Here the path must also
hold the bound with the clock's real delay: where the delay exceeds 10 ns,
the excess comes off the SAMPLE slack, and the result must not be negative.

Reads one summary line a corner (flow/forwarded_clock.tcl) from each file
given, and fails on a miss, a missing file or corner, or a line that it
cannot parse.
"""
import re
import sys

ALLOWANCE = 10.0
CORNERS = ("slow", "typ", "fast")
LINE = re.compile(r"^(\w+)\s+adc_clk delay from core_clk\s+(-?[0-9.]+) ns \(allowed 10\.000\), "
                  r"SAMPLE slack\s+(-?[0-9.]+) ns$")


def main(paths):
    seen = {}
    failed = False
    for path in paths:
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle if line.strip()]
        except OSError as error:
            print(f"forwarded clock: FAIL: {error}")
            return 1
        if len(lines) != 1:
            print(f"forwarded clock: FAIL: {path}: {len(lines)} lines, one expected")
            return 1
        match = LINE.match(lines[0])
        if not match:
            print(f"forwarded clock: FAIL: {path}: cannot parse '{lines[0]}'")
            return 1
        corner, delay, slack = match.group(1), float(match.group(2)), float(match.group(3))
        real = slack - max(0.0, delay - ALLOWANCE)
        seen[corner] = real
        verdict = "met" if real >= 0.0 else "MISSED"
        print(f"forwarded clock: {corner:<5} delay {delay:7.3f} ns, SAMPLE slack {slack:7.3f} ns against the bound, "
              f"{real:7.3f} ns with the real delay: {verdict}")
        failed |= real < 0.0
    missing = [corner for corner in CORNERS if corner not in seen]
    if missing:
        print(f"forwarded clock: FAIL: no figure for {', '.join(missing)}")
        return 1
    if failed:
        print("forwarded clock: FAIL: SAMPLE misses its bound with the forwarded clock's real delay")
        return 1
    print("forwarded clock: PASS: SAMPLE holds its bound with the forwarded clock's real delay at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
