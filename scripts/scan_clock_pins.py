#!/usr/bin/env python3
# =============================================================================
# scan_clock_pins.py : flop and clock gate pins that scan_clk must reach
# =============================================================================
"""usage: scan_clock_pins.py NETLIST.v INCLUDE.vh

Writes the clock pins that the four-state testbench watches in scan mode,
with the polarity of each and whether a clock gate lies on its path.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")

# The divider and the flops on each mux's slow input keep their raw clocks in
# scan mode, where the mux stops that input.
RAW_CLOCK = re.compile(
    r"^u_clocks\.(u_divider|u_divider_release|u_(core|smp)_mux\.u_(release_b|enable_sync_b|enable_b))\.")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, include = sys.argv[1:]
    text = open(netlist).read()

    # -------------------------------------------------------------------------
    # Instances and the drivers of clock nets
    # -------------------------------------------------------------------------

    drivers = {}
    watched = []
    gates = 0
    raw = 0
    for cell, instance, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        name = instance.lstrip("\\")
        if BUFFER.match(cell):
            drivers[pins.get("X")] = ("buffer", pins.get("A"))
        elif INVERTER.match(cell):
            drivers[pins.get("Y")] = ("inverter", pins.get("A"))
        elif GATE.match(cell):
            drivers[pins.get("GCLK")] = ("gate", pins.get("CLK"))
            watched.append((instance, name, pins.get("CLK")))
            gates += 1
        elif FLOP.match(cell):
            if RAW_CLOCK.match(name):
                raw += 1
            else:
                watched.append((instance, name, pins.get("CLK")))

    # -------------------------------------------------------------------------
    # Polarity and gating of each pin, traced back to the tree root
    # -------------------------------------------------------------------------

    pins = []
    for instance, name, net in watched:
        if net is None:
            sys.exit(f"scan_clock_pins: {name} has no CLK connection")
        inverted = False
        gated = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            kind, net = drivers[net]
            inverted ^= kind == "inverter"
            gated |= kind == "gate"
        pins.append((instance, name, inverted, gated))

    if not pins:
        sys.exit(f"scan_clock_pins: no flop in {netlist}")

    # -------------------------------------------------------------------------
    # Include file
    # -------------------------------------------------------------------------

    with open(include, "w") as out:
        out.write(f"localparam int CLOCK_PINS = {len(pins)};\n")
        out.write("wire   [CLOCK_PINS-1:0] clock_pins;\n")
        out.write("logic  [CLOCK_PINS-1:0] clock_inverted;\n")
        out.write("logic  [CLOCK_PINS-1:0] clock_gated;\n")
        out.write("string clock_pin_names [CLOCK_PINS];\n")
        for index, (instance, _, _, _) in enumerate(pins):
            out.write(f"assign clock_pins[{index}] = dut.{instance} .CLK;\n")
        out.write("initial begin\n")
        out.write("  clock_inverted = '0;\n")
        out.write("  clock_gated = '0;\n")
        for index, (_, name, inverted, gated) in enumerate(pins):
            if inverted:
                out.write(f"  clock_inverted[{index}] = 1'b1;\n")
            if gated:
                out.write(f"  clock_gated[{index}] = 1'b1;\n")
            printed = name.replace("\\", "")
            out.write(f"  clock_pin_names[{index}] = \"{printed}\";\n")
        out.write("end\n")

    print(f"scan_clock_pins: {len(pins) - gates} flops and {gates} clock gates, "
          f"{sum(p[3] for p in pins)} behind a clock gate, {sum(p[2] for p in pins)} inverted, "
          f"{raw} flops on raw clocks left out")


if __name__ == "__main__":
    main()
