#!/usr/bin/env python3
# =============================================================================
# output_stage.py : resampler with a second, mutated output stage
# =============================================================================

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.join(HERE, "..", "rtl")

SOURCES = ["rve_resampler.sv", "rve_resampler_divide_stage.sv", "rve_resampler_multiply.sv",
           "rve_booth_encode.sv", "rve_prefix_adder.sv", "rve_prefix_compare.sv",
           "rve_clock_gate.sv"]

# Mutant 90 of the sign-off draw, and a lost reset that does change outputs
MUTATIONS = {
    "lost_reset": r"mutate -mode const1 -module output_stage_mutant -cell $driver$product_end -port \ALOAD -portbit 0",
    "held_reset": r"mutate -mode const1 -module output_stage_mutant -cell $driver$held_valid -port \ALOAD -portbit 0",
}

# Everything that product_end reaches, the register included, becomes the
# output stage. Nothing outside it reads it back, so a second copy can share
# every input with the first.
SCRIPT = """
read_slang {sources} {cell} --top rve_resampler
hierarchy -top rve_resampler
proc
flatten
opt_clean
select -set cone c:$driver$product_end %co*
submod -name output_stage @cone
copy output_stage output_stage_mutant
{mutation}
write_rtlil {output}
"""


def second_instance(text):
    match = re.search(r"\n(  cell \\output_stage \\output_stage\n.*?\n  end\n)", text, re.S)
    if match is None:
        raise SystemExit("output_stage.py: no output_stage instance in rve_resampler")
    block = match.group(1)
    outputs = re.findall(r"wire (?:width (\d+) )?output \d+ \\(\w+)\n", module_text(text, "output_stage"))
    if not outputs:
        raise SystemExit("output_stage.py: output_stage has no outputs")
    resampler = module_text(text, "rve_resampler")
    copy = block.replace("cell \\output_stage \\output_stage", "cell \\output_stage_mutant \\output_stage_mutant")
    ports = []
    for width, name in outputs:
        if not re.search(r"connect \\{0} \\{0}\n".format(name), block) or \
           not re.search(r"wire (?:width \d+ )?output \d+ \\{}\n".format(name), resampler):
            raise SystemExit("output_stage.py: {} is not a resampler output".format(name))
        copy = re.sub(r"(connect \\{0}) \S+\n".format(name), r"\1 \\mutant_{0}\n".format(name), copy)
        ports.append((int(width or 1), "mutant_" + name))
    count = len(re.findall(r"\bwire .*\b(?:input|output) \d+ ", resampler))
    wires = "".join("  wire {}output {} \\{}\n".format("width {} ".format(width) if width > 1 else "",
                                                      count + 1 + n, name)
                    for n, (width, name) in enumerate(ports))
    edited = resampler.replace(block, block + wires + copy)
    return text.replace(resampler, edited)


def module_text(text, name):
    match = re.search(r"(module \\{}\n.*?\nend\n)".format(name), text, re.S)
    if match is None:
        raise SystemExit("output_stage.py: module {} missing".format(name))
    return match.group(1)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTATIONS:
        raise SystemExit("usage: output_stage.py {} OUTPUT.il".format("|".join(MUTATIONS)))
    output = os.path.abspath(sys.argv[2])
    raw = output + ".raw"
    script = SCRIPT.format(sources=" ".join(os.path.join(RTL, name) for name in SOURCES),
                           cell=os.path.join(HERE, "clock_gate_cell.sv"),
                           mutation=MUTATIONS[sys.argv[1]], output=raw)
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(raw) as handle:
        text = handle.read()
    with open(output, "w") as handle:
        handle.write(second_instance(text))
    os.remove(raw)


if __name__ == "__main__":
    main()
