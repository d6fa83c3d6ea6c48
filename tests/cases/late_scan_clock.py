#!/usr/bin/env python3
# =============================================================================
# late_scan_clock.py : one scan flop's clock 8 ns late
# =============================================================================
"""usage: late_scan_clock.py VIEWS_DIR FAULT_DIR

Adds 8 ns to the clock wire of the first scan flop, in netlist order, whose
shift input comes straight from another flop, in both netlist copies. The
flop then samples its neighbour's new value, a hold violation that the
delays from the database do not have.
"""

import re
import sys

EXTRA_NS = 8.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    for corner in ("slow", "fast"):
        path = f"{sys.argv[2]}/icarus_{corner}.v"
        text = open(path).read()
        wires = dict(re.findall(r"^  wire #\([\d.]+, [\d.]+\) (sdf_wire_\d+) = (.*?);$", text, re.M))
        blocks = re.findall(r"^ (sg13g2_sdf\w+) (?:#\(.*?\) )?(\w+) \((.*?)\);$", text, re.M | re.S)
        flop_outputs = {}
        for _, name, body in blocks:
            pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?:,|$)", body.replace("\n", " ")))
            flop_outputs[pins.get("Q", "").strip()] = name
        chosen = None
        for _, name, body in blocks:
            pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?:,|$)", body.replace("\n", " ")))
            shift = wires.get(pins.get("SCD", ""), pins.get("SCD", "")).strip()
            if shift in flop_outputs and pins.get("CLK", "") in wires:
                chosen = (name, pins["CLK"])
                break
        if chosen is None:
            sys.exit(f"late_scan_clock: no scan flop fed by another flop in {path}")
        wire = re.compile(r"^  wire #\(([\d.]+), ([\d.]+)\) " + chosen[1] + " = ", re.M)
        match = wire.search(text)
        rise, fall = float(match.group(1)) + EXTRA_NS, float(match.group(2)) + EXTRA_NS
        text = text[:match.start()] + f"  wire #({rise:.4f}, {fall:.4f}) {chosen[1]} = " + text[match.end():]
        open(path, "w").write(text)
        print(f"late_scan_clock: clock of {chosen[0]} {EXTRA_NS} ns late in {path}")


if __name__ == "__main__":
    main()
