#!/usr/bin/env python3
# =============================================================================
# late_capture_clock.py : one ADC capture flop's clock 4 ns late
# =============================================================================
"""usage: late_capture_clock.py VIEWS_DIR FAULT_DIR

Adds 4 ns to the clock wire of the capture flop of adc_chirp_start in both
netlist copies. That flop then takes each start flag a sample early,
because the ADC model changes its data 2.5 ns after the edge. The delay stays
below the 5 ns high phase of the fast sample clock, which a longer wire
delay would swallow.
"""

import re
import sys

FLOP = "u_ingress_sample_narrow_12__reg"
EXTRA_NS = 4.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    for corner in ("slow", "fast"):
        path = f"{sys.argv[2]}/icarus_{corner}.v"
        text = open(path).read()
        clock = re.search(r" " + FLOP + r" \((?:.*?\n)*?\s*\.CLK\((sdf_wire_\d+)\)", text)
        if not clock:
            sys.exit(f"late_capture_clock: no delayed clock on {FLOP} in {path}")
        wire = re.compile(r"^  wire #\(([\d.]+), ([\d.]+)\) " + clock.group(1) + " = ", re.M)
        match = wire.search(text)
        rise, fall = float(match.group(1)) + EXTRA_NS, float(match.group(2)) + EXTRA_NS
        text = text[:match.start()] + f"  wire #({rise:.4f}, {fall:.4f}) {clock.group(1)} = " + text[match.end():]
        open(path, "w").write(text)
        print(f"late_capture_clock: clock of {FLOP} {EXTRA_NS} ns late in {path}")


if __name__ == "__main__":
    main()
