#!/usr/bin/env python3
# =============================================================================
# spef_corner.py : capacitance-scaled copy of an extracted SPEF
# =============================================================================
"""usage: spef_corner.py INPUT.spef OUTPUT.spef FACTOR

The kit's extraction rules are nominal only, and sign-off takes the slow and
fast corners' wires as the nominal capacitance times 1.12 and 0.88. Repair on
the routed database reads copies scaled the same way.
"""

import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    nets = 0
    in_cap = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"spef_corner: unparsed line: {line.strip()}")
                line = f"*D_NET {fields[1]} {scale(fields[2], factor)}\n"
                nets += 1
            elif fields and fields[0].startswith("*"):
                in_cap = fields[0] == "*CAP"
            elif in_cap and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"spef_corner: unparsed line: {line.strip()}")
                fields[-1] = scale(fields[-1], factor)
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"spef_corner: no net in {source}")
    print(f"spef_corner: {nets} nets scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
