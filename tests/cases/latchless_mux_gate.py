#!/usr/bin/env python3
# =============================================================================
# latchless_mux_gate.py : sample mux gate without its enable latch
# =============================================================================
"""usage: latchless_mux_gate.py VIEWS_DIR FAULT_DIR

Replaces the clock gate of the sample mux's fast input with a plain AND of
clock and enable in both netlist copies. The enable then acts on the gated
clock as soon as its flop switches, a clock period's fraction after the
edge, so a switch cuts a pulse short.
"""

import re
import sys

GATE = "u_clocks_u_smp_mux_u_gate_a_u_cell"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    for corner in ("slow", "fast"):
        path = f"{sys.argv[2]}/icarus_{corner}.v"
        text = open(path).read()
        pattern = re.compile(r"^ sg13g2_slgcp_1 #\(\.delay_CLK_GCLK_fall\(([\d.]+)\), \.delay_CLK_GCLK_rise\(([\d.]+)\)\) "
                             + GATE + r" \((.*?)\);\n", re.M | re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"latchless_mux_gate: no clock gate {GATE} in {path}")
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?:,|$)", match.group(3).replace("\n", " ")))
        fall, rise = match.group(1), match.group(2)
        cell = (f" sg13g2_and2_1 #(.delay_A_X_fall({fall}), .delay_A_X_rise({rise}), "
                f".delay_B_X_fall({fall}), .delay_B_X_rise({rise})) {GATE} "
                f"(.A({pins['CLK']}), .B({pins['GATE']}), .X({pins['GCLK']}));\n")
        open(path, "w").write(text[:match.start()] + cell + text[match.end():])
        print(f"latchless_mux_gate: {GATE} is an AND gate in {path}")


if __name__ == "__main__":
    main()
