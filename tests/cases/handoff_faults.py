# =============================================================================
# handoff_faults.py : hand-off views with one fault each
# =============================================================================
"""usage: handoff_faults.py FAULT SOURCE TARGET

FAULT is one of gds_without_macro, lef_moved_pin, netlist_without_instance,
sdc_unknown_pin. gds_without_macro needs the Python that has the klayout
module ($PYTHON_EXE).
"""

import re
import sys

MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PIN = "pt_valid"


def gds_without_macro(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(MACRO)
    if cell is None:
        sys.exit(f"handoff_faults: {source} has no cell {MACRO}")
    layout.delete_cell_rec(cell.cell_index())
    layout.write(target)
    return f"{MACRO} and its instances deleted"


# The pin keeps its name and layer but moves 10 um along the east edge.
def lef_moved_pin(source, target):
    text = open(source).read()
    pattern = rf"(^\s*PIN {re.escape(PIN)}\s*$.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        sys.exit(f"handoff_faults: {source} has no shape for {PIN}")
    moved = f"{match.group(2)} {float(match.group(3)) + 10:.2f} {match.group(4)} {float(match.group(5)) + 10:.2f}"
    open(target, "w").write(text[:match.start(2)] + moved + text[match.end(5):])
    return f"{PIN} moved 10 um"


# The first inverter instance is left out of the netlist.
def netlist_without_instance(source, target):
    text = open(source).read()
    match = re.search(r"^ sg13g2_inv_1 \S+ \(.*?\);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"handoff_faults: {source} has no sg13g2_inv_1 instance")
    open(target, "w").write(text[:match.start()] + text[match.end():])
    return f"instance {match.group(0).split()[1]} removed"


def sdc_unknown_pin(source, target):
    text = open(source).read()
    open(target, "w").write(text + "set_false_path -to [get_pins {u_missing.value_reg/D}]\n")
    return "a false path to a missing pin added"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    fault, source, target = sys.argv[1:]
    makers = {
        "gds_without_macro": gds_without_macro,
        "lef_moved_pin": lef_moved_pin,
        "netlist_without_instance": netlist_without_instance,
        "sdc_unknown_pin": sdc_unknown_pin,
    }
    if fault not in makers:
        sys.exit(__doc__)
    print(f"handoff_faults: {target}: {makers[fault](source, target)}")


if __name__ == "__main__":
    main()
