#!/usr/bin/env python3
# =============================================================================
# pairing_miter.py : CFAR with an original and a mutated pairing
# =============================================================================

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.join(HERE, "..", "rtl")

SOURCES = ["rve_cfar.sv", "rve_cfar_carry.sv", "rve_cfar_compress.sv", "rve_cfar_detector.sv",
           "rve_prefix_adder.sv", "rve_pairing_match.sv", "rve_clock_gate.sv"]

# Mutant 109 of the sign-off draw
ORIGINAL = "end else if (held && taken_down && same_pair) begin"
MUTATED  = "end else if (held && 1'b1 && same_pair) begin"

# prove: both pairings' outputs equal, when two successive CFAR starts never
#        see two up spectra with one sequence number
# case:  the original pairing never examines an up list with the held
#        list's number, under the same assumption
# reach: the same case, without that assumption
MODES = {"prove": "-G NUMBERING=1 -G REPEATED=0",
         "case":  "-G NUMBERING=1 -G REPEATED=1",
         "reach": "-G NUMBERING=0 -G REPEATED=1"}

# Free detections and peak values only add behaviours, so a proof still
# holds for the block. The detector's detect_last stays, as it ends the pass.
SCRIPT = """
read_slang {sources} {pairing} {mutant} {cell} {top} {parameters} \
  --blackboxed-module sg13g2_slgcp_1 --top pairing_miter
hierarchy -top pairing_miter
proc
flatten
cutpoint w:u_cfar.detect w:u_cfar.detect_power w:u_cfar.detect_bin
cutpoint w:u_cfar.g_list[*].stored_peaks
opt_clean
write_rtlil {output}
"""


def mutant_source(output):
    with open(os.path.join(RTL, "rve_pairing.sv")) as handle:
        text = handle.read()
    if text.count(ORIGINAL) != 1:
        raise SystemExit("pairing_miter.py: the mutated line is not found once in rve_pairing.sv")
    text = text.replace(ORIGINAL, MUTATED)
    text, renamed = re.subn(r"\bmodule rve_pairing\b", "module rve_pairing_mutant", text)
    if renamed != 1:
        raise SystemExit("pairing_miter.py: module rve_pairing not found")
    with open(output, "w") as handle:
        handle.write(text)


# Every register behind a clock gate is moved to the ungated clock with the
# gate's enable, so the proof runs one step per clock cycle. The gate's latch
# samples the enable while the clock is low, so the two agree cycle by cycle.
def gates_to_enables(text):
    cell_pattern = re.compile(r"\n((?:  attribute [^\n]*\n)*  cell (\S+) (\S+)\n(.*?)\n  end)(?=\n)", re.S)
    gates = {}
    for match in cell_pattern.finditer(text):
        if match.group(2) != "\\sg13g2_slgcp_1":
            continue
        ports = dict(re.findall(r"connect \\(\w+) (.+)", match.group(4)))
        if ports.get("SCE") != "1'0":
            raise SystemExit("pairing_miter.py: test enable of {} is not 0".format(match.group(3)))
        if ports.get("CLK") != "\\clk":
            raise SystemExit("pairing_miter.py: {} is not on the core clock".format(match.group(3)))
        gates[ports["GCLK"]] = (ports["GATE"], match.group(1))
    if not gates:
        raise SystemExit("pairing_miter.py: no clock gate found")

    moved = 0
    for match in list(cell_pattern.finditer(text)):
        kind = match.group(2)
        body = match.group(4)
        clock = re.search(r"connect \\CLK (.+)", body)
        if clock is None or clock.group(1) not in gates:
            continue
        if kind not in ("$dff", "$adff", "$aldff"):
            raise SystemExit("pairing_miter.py: {} {} behind a clock gate".format(kind, match.group(3)))
        enable = gates[clock.group(1)][0]
        block = match.group(1)
        edited = block.replace("cell {} ".format(kind), "cell {}e ".format(kind), 1)
        edited = edited.replace("    parameter \\CLK_POLARITY",
                                "    parameter \\EN_POLARITY 1\n    parameter \\CLK_POLARITY", 1)
        edited = edited.replace("connect \\CLK {}\n".format(clock.group(1)),
                                "connect \\CLK \\clk\n    connect \\EN {}\n".format(enable), 1)
        text = text.replace(block, edited, 1)
        moved += 1
    for clock, (enable, block) in gates.items():
        text = text.replace(block + "\n", "", 1)
    if "cell \\sg13g2_slgcp_1 " in text:
        raise SystemExit("pairing_miter.py: a clock gate is left in the model")

    # Without multiclock every register steps with the one formal clock, so a
    # register left on another clock would be stepped in every cycle.
    for match in cell_pattern.finditer(text):
        clock = re.search(r"connect \\CLK (.+)", match.group(4))
        if match.group(2).startswith("$") and clock is not None and clock.group(1) != "\\clk":
            raise SystemExit("pairing_miter.py: {} is not on the core clock".format(match.group(3)))
    print("pairing_miter.py: {} clock gates, {} registers moved to enables".format(len(gates), moved))
    return text


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MODES:
        raise SystemExit("usage: pairing_miter.py {} OUTPUT.il".format("|".join(MODES)))
    output = os.path.abspath(sys.argv[2])
    mutant = output + ".mutant.sv"
    raw = output + ".raw"
    mutant_source(mutant)
    script = SCRIPT.format(sources=" ".join(os.path.join(RTL, name) for name in SOURCES),
                           pairing=os.path.join(RTL, "rve_pairing.sv"), mutant=mutant,
                           cell=os.path.join(HERE, "clock_gate_cell.sv"),
                           top=os.path.join(HERE, "pairing_miter.sv"),
                           parameters=MODES[sys.argv[1]], output=raw)
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(raw) as handle:
        text = handle.read()
    with open(output, "w") as handle:
        handle.write(gates_to_enables(text))
    os.remove(raw)


if __name__ == "__main__":
    main()
