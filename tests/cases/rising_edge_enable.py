#!/usr/bin/env python3
# =============================================================================
# rising_edge_enable.py : sample mux fast enable on the rising edge
# =============================================================================
"""usage: rising_edge_enable.py VIEWS_DIR FAULT_DIR

Clocks the enable flop of the sample mux's fast input from the input of its
clock inverter in both netlist copies, so that it takes the rising edge of
clk_smp_f. The enable then changes while that clock is high, and the mux
output cuts a high pulse short when it closes or opens at a switch.
"""

import re
import sys

FLOP = "u_clocks_u_smp_mux_u_enable_a_u_cell"
INVERTER = "u_clocks_u_smp_mux_u_enable_a_u_clock_inverter"


def pin_net(text, instance, pin, path):
    match = re.search(r"^ sg13g2_\w+ (?:#\((?:[^()]|\([^()]*\))*\) )?" + instance + r" \((.*?)\);$",
                      text, re.M | re.S)
    if not match:
        sys.exit(f"rising_edge_enable: no instance {instance} in {path}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    if pin not in pins:
        sys.exit(f"rising_edge_enable: {instance} has no pin {pin} in {path}")
    return pins[pin]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    for corner in ("slow", "fast"):
        path = f"{sys.argv[2]}/icarus_{corner}.v"
        text = open(path).read()
        clock = pin_net(text, FLOP, "CLK", path)
        inverted = pin_net(text, INVERTER, "Y", path)
        raw = pin_net(text, INVERTER, "A", path)

        # The flop's clock pin takes a delayed net of the inverter output.
        wire = re.compile(r"^(  wire #\([\d.]+, [\d.]+\) " + re.escape(clock) + r" = )(.*);$", re.M)
        match = wire.search(text)
        if not match or match.group(2).strip() != inverted.strip():
            sys.exit(f"rising_edge_enable: the clock of {FLOP} is not the output of {INVERTER} in {path}")
        text = text[:match.start(2)] + raw + text[match.end(2):]
        open(path, "w").write(text)
        print(f"rising_edge_enable: {FLOP} clocked from {raw.strip()} in {path}")


if __name__ == "__main__":
    main()
