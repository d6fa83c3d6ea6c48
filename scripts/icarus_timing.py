#!/usr/bin/env python3
# =============================================================================
# icarus_timing.py : cell models and SDF-timed netlist for Icarus
# =============================================================================
"""usage: icarus_timing.py models OUT.v KIT_MODELS.v...
       icarus_timing.py views MODELS.v NETLIST.v CORNER.sdf OUT.v min|max

Icarus 13 rejects the kit's edge-sensitive ifnone paths, so the models copy
gets one plain path for every input and output pair of a cell, with its
delays as parameters, and keeps the timing checks, which connect the flops'
delayed inputs. Its time precision is 1 ps, where the kit's 10 ps would
round every delay.

Icarus's $sdf_annotate finds each instance and each INTERCONNECT by a linear
search of the top scope, which takes from minutes to hours on this netlist,
splits escaped names at their dots and rejects the conditions that OpenSTA
writes without parentheses. The views copy of the netlist therefore carries
the SDF's delays itself, as parameters of each instance, and names every
instance with its dots and brackets turned into underscores
(u_clocks.u_core_mux.u_or.u_cell becomes u_clocks_u_core_mux_u_or_u_cell).
Each arc takes the largest (max) or smallest (min) delay over its conditions
and over the min and max of each triple. The wire into a combinational
cell's pin is added to the cell's arcs from that pin, which keeps every
output time. The wire into a flop, latch or clock gate pin becomes a delayed
net. A macro's clock wire is added to its arcs. Its other input wires and
the wires to output ports are left out, and the script prints how many and
the largest. Timing checks are not read, because Icarus ignores them.
"""

import re
import sys

PLAIN = re.compile(r"[^A-Za-z0-9_]")
PATH = re.compile(r"\(\s*(?:posedge|negedge)?\s*(\w+)\s*\*?=?>\s*\(\s*(\w+)\s*:")
INSTANCE = re.compile(r"^(\s*)((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\w+)\s+\(")
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(,|\);)\s*$")
SEQUENTIAL = re.compile(r"^sg13g2_(dfrbp|sdfrbp|sdfbbp|dlh|dll|lgcp|slgcp|sighold)")
MACRO = re.compile(r"^RM_IHPSG13")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def delay_names(start, end):
    return f"delay_{start}_{end}_rise", f"delay_{start}_{end}_fall"


def cell_models(source):
    cells = 0
    out = []
    inside = False
    pairs = []
    checks = []
    with open(source) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("`timescale"):
                continue
            if stripped == "specify":
                inside = True
                pairs = []
                checks = []
                continue
            if inside and stripped == "endspecify":
                indent = line[:len(line) - len(line.lstrip())]
                names = [name for pair in pairs for name in delay_names(*pair)]
                if names:
                    out.append(f"{indent}parameter real {', '.join(name + ' = 0.0' for name in names)};\n")
                out.append(f"{indent}specify\n")
                for start, end in pairs:
                    rise, fall = delay_names(start, end)
                    out.append(f"{indent}\t({start} => {end}) = ({rise}, {fall});\n")
                out.extend(checks)
                out.append(f"{indent}endspecify\n")
                inside = False
                cells += 1
                continue
            if inside:
                match = PATH.search(line)
                if match and match.groups() not in pairs:
                    pairs.append(match.groups())
                elif stripped.startswith("$"):
                    checks.append(line)
                continue
            out.append(line)
    if inside or cells == 0:
        sys.exit(f"icarus_timing: no complete specify block in {source}")
    return out, cells


# Icarus gives a path to a bus the delay of its lowest bit and warns at every
# read, so a macro's read data passes a delayed assignment instead, outside
# the functional branch of the model. Its first clock's delay is the one kept.
def macro_model(source):
    text = "".join(line for line in open(source) if not line.strip().startswith("`timescale"))
    paths = re.findall(r"^\s*\(posedge (\w+) \*> \((\w+) : \w+\)\) = \([^)]*\);\n", text, re.M)
    if not paths or text.count("`else") != 1:
        sys.exit(f"icarus_timing: {source} is not a macro model with one timed branch")
    text = re.sub(r"^\s*\(posedge \w+ \*> \(\w+ : \w+\)\) = \([^)]*\);\n", "", text, flags=re.M)
    names = [name for pair in paths for name in delay_names(*pair)]
    head, timed = text.split("`else")
    lines = [f"\n    parameter real {', '.join(name + ' = 0.0' for name in names)};\n"]
    outputs = []
    for start, end in paths:
        if end in outputs:
            continue
        outputs.append(end)
        width = re.search(r"output\s*(\[[^\]]*\])\s*" + end + ";", head)
        if not width:
            sys.exit(f"icarus_timing: no output {end} in {source}")
        rise, fall = delay_names(start, end)
        lines.append(f"    wire {width.group(1)} {end}_core;\n")
        lines.append(f"    assign #({rise}, {fall}) {end} = {end}_core;\n")
        timed, count = re.subn(r"\." + end + r"\(" + end + r"\)", f".{end}({end}_core)", timed)
        if count != 1:
            sys.exit(f"icarus_timing: {end} is connected {count} times in the timed branch of {source}")
    return [head + "`else" + "".join(lines) + timed], len(paths)


def models(target, sources):
    cells = 0
    out = ["`timescale 1ns/1ps\n"]
    for source in sources:
        if re.search(r"\*>", open(source).read()):
            lines, count = macro_model(source)
            cells += 1
        else:
            lines, count = cell_models(source)
            cells += count
        out.extend(lines)
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"icarus_timing: {cells} cell and macro models with delay parameters into {target}")


def model_parameters(path):
    parameters = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
            match = re.match(r"\s*parameter real (delay_.*);", line)
            if match and module:
                parameters[module] = {item.split("=")[0].strip() for item in match.group(1).split(",")}
    return parameters


# -----------------------------------------------------------------------------
# SDF reading
# -----------------------------------------------------------------------------

def plain(name):
    return PLAIN.sub("_", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)


def parse(items, position):
    node = []
    while position < len(items):
        item = items[position]
        if item == "(":
            child, position = parse(items, position + 1)
            node.append(child)
        elif item == ")":
            return node, position + 1
        else:
            node.append(item)
            position += 1
    return node, position


def render(node):
    if isinstance(node, str):
        return node
    return "(" + " ".join(render(child) for child in node) + ")"


def triple(field, pick):
    numbers = [float(part) for part in field[0].split(":") if part] if field else []
    return pick(numbers) if numbers else None


def read_sdf(source, pick):
    with open(source) as handle:
        root, _ = parse(tokens(handle.read()), 0)
    if not root or not isinstance(root[0], list) or root[0][:1] != ["DELAYFILE"]:
        sys.exit(f"icarus_timing: {source} is not an SDF file")
    cell_types = {}
    arcs = {}
    wires = []
    for item in root[0][1:]:
        if not (isinstance(item, list) and item[:1] == ["CELL"]):
            continue
        fields = {part[0]: part for part in item[1:] if isinstance(part, list)}
        instance = plain(unescape(fields["INSTANCE"][1])) if len(fields["INSTANCE"]) > 1 else ""
        cell_type = fields["CELLTYPE"][1].strip('"')
        cell_types[instance] = cell_type
        for part in item[1:]:
            if not (isinstance(part, list) and part[:1] == ["DELAY"]):
                continue
            for absolute in part[1:]:
                for entry in absolute[1:]:
                    if entry[0] == "COND":
                        entry = entry[-1]
                    if entry[0] == "IOPATH":
                        start = entry[1] if isinstance(entry[1], str) else entry[1][-1]
                        delays = [triple(field, pick) for field in entry[3:5]]
                        if len(delays) == 1:
                            delays = delays * 2
                        key = (instance, start, entry[2])
                        old = arcs.get(key, [None, None])
                        arcs[key] = [pick([x for x in pair if x is not None]) if any(x is not None for x in pair)
                                     else None for pair in zip(old, delays)]
                    elif entry[0] == "INTERCONNECT" and instance == "":
                        delays = [triple(field, pick) for field in entry[3:5] if field]
                        wires.append((entry[1], entry[2], delays))
                    else:
                        sys.exit(f"icarus_timing: unparsed delay entry {render(entry)}")
    if not arcs:
        sys.exit(f"icarus_timing: no IOPATH in {source}")
    return cell_types, arcs, wires


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

def load_pin(path):
    # The pin follows the last unescaped slash and keeps its bit select.
    parts = re.split(r"(?<!\\)/", path)
    if len(parts) == 1:
        return None, path
    return plain(unescape("/".join(parts[:-1]))), parts[-1]


def views(models_path, netlist_in, sdf_in, netlist_out, side):
    pick = max if side == "max" else min
    parameters = model_parameters(models_path)
    cell_types, arcs, wires = read_sdf(sdf_in, pick)

    arcs_from = {}
    for (instance, start, end) in arcs:
        arcs_from.setdefault((instance, start), []).append(end)

    folded = 0
    explicit = {}
    dropped = {"output port": [], "macro input": [], "pin without arc": []}
    for _, target, delays in wires:
        instance, pin = load_pin(target)
        if instance is None:
            dropped["output port"].append(max(delays))
            continue
        cell_type = cell_types.get(instance, "")
        if SEQUENTIAL.match(cell_type):
            explicit[(instance, pin)] = delays
            continue
        wire = pick(delays)
        if (instance, pin) in arcs_from:
            for end in arcs_from[(instance, pin)]:
                arcs[(instance, pin, end)] = [None if delay is None else delay + wire
                                              for delay in arcs[(instance, pin, end)]]
            folded += 1
        elif MACRO.match(cell_type):
            dropped["macro input"].append(wire)
        else:
            dropped["pin without arc"].append(wire)

    # Delay parameters per instance. The bits of a macro's output bus share
    # one path, which takes the largest or smallest bit.
    overrides = {}
    unknown = []
    for (instance, start, end), delays in arcs.items():
        known = [delay for delay in delays if delay is not None]
        if not known:
            continue
        names = delay_names(start, re.sub(r"\[\d+\]$", "", end))
        cell_type = cell_types[instance]
        if names[0] not in parameters.get(cell_type, ()):
            unknown.append(f"{cell_type} {start} -> {end}")
            continue
        values = overrides.setdefault(instance, {})
        for name, delay in zip(names, delays):
            delay = known[0] if delay is None else delay
            values[name] = pick(values[name], delay) if name in values else delay
    if unknown:
        sys.exit(f"icarus_timing: {len(unknown)} arcs have no path in the models, first {unknown[0]}")

    # netlist copy
    renamed = {}
    delayed = []
    delayed_count = 0
    annotated = 0
    instance = None
    lines = ["`timescale 1ns/1ps\n"]
    first_instance = None
    with open(netlist_in) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                instance = plain(unescape(match.group(3)))
                if renamed.setdefault(instance, match.group(3)) != match.group(3):
                    sys.exit(f"icarus_timing: {match.group(3)} and {renamed[instance]} both become {instance}")
                values = overrides.pop(instance, {})
                settings = ""
                if values:
                    settings = " #(" + ", ".join(f".{name}({value:.4f})" for name, value in sorted(values.items())) + ")"
                    annotated += 1
                line = f"{match.group(1)}{match.group(2)}{settings} {instance} {line[match.end() - 1:]}"
                if first_instance is None:
                    first_instance = len(lines)
            # On an instance's first line the connection follows its name.
            offset = line.index(f" {instance} (") + len(instance) + 2 if match else 0
            connection = CONNECTION.search(line, offset)
            if instance and connection and (instance, connection.group(1)) in explicit:
                delays = explicit.pop((instance, connection.group(1)))
                rise, fall = (delays + delays)[:2]
                net = f"sdf_wire_{delayed_count}"
                delayed.append(f"  wire #({rise:.4f}, {fall:.4f}) {net} = {connection.group(2)};\n")
                delayed_count += 1
                line = line[:connection.start(2)] + net + line[connection.end(2):]
            if connection and connection.group(3) == ");":
                instance = None
            lines.append(line)
    if not renamed:
        sys.exit(f"icarus_timing: no cell instance in {netlist_in}")
    if explicit or overrides:
        first = next(iter(explicit)) if explicit else next(iter(overrides))
        sys.exit(f"icarus_timing: {len(explicit) + len(overrides)} SDF entries name instances or pins "
                 f"not in the netlist, first {first}")
    # The delayed nets are declared ahead of the first instance that uses them.
    lines[first_instance:first_instance] = delayed
    with open(netlist_out, "w") as out:
        out.writelines(lines)

    print(f"icarus_timing: {annotated} of {len(renamed)} instances annotated ({side}) into {netlist_out}")
    print(f"icarus_timing: {len(wires)} wires, {folded} added to cell arcs, {delayed_count} as delayed nets")
    for kind, values in dropped.items():
        if values:
            print(f"icarus_timing: {len(values)} wires into {kind}s left out, largest {max(values):.4f} ns")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "models":
        models(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) == 7 and sys.argv[1] == "views" and sys.argv[6] in ("min", "max"):
        views(*sys.argv[2:7])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
