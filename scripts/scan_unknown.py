#!/usr/bin/env python3
# =============================================================================
# scan_unknown.py : flops that unload unknown, by register and source
# =============================================================================
"""usage: scan_unknown.py DESCRIPTION.json UNLOAD.txt NETLIST.v

Names the flop behind every unknown bit of an unload (one line per chain,
last flop first) from the scan chain description, and looks up what drives
its D pin in the netlist. A flop that takes an SRAM macro's read data is
expected to be unknown, because the wrappers hold every macro idle in scan
mode and its output keeps whatever the last functional read left there.
Any other unknown flop fails.
"""

import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
BIT_SUFFIX = re.compile(r"(\[\d+\])*_reg$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")


def fail(message):
    print(f"SCAN-UNKNOWN FAIL: {message}")
    sys.exit(1)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def bits(tokens):
    """Nets of one pin connection, single net or concatenation."""
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        name = plain(token)
        if tokens[position + 1:position + 2] == ["["]:
            if tokens[position + 3:position + 4] != ["]"]:
                raise ValueError(f"part select in {' '.join(tokens)}")
            name = f"{name}[{tokens[position + 2]}]"
            position += 3
        nets.append(name)
        position += 1
    return nets


def connections(statement):
    """Pin to net list of one instance statement."""
    tokens = TOKEN.findall(statement)
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise ValueError(statement.strip()[:120])
    pins = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise ValueError(statement.strip()[:120])
        pin = tokens[position + 1]
        depth = 0
        end = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = bits(tokens[position + 3:end])
        position = end + 1
    return pins


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    description_path, unload_path, netlist_path = sys.argv[1:]

    # Unknown bits and their flops
    try:
        chains = json.load(open(description_path))["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no chains in {description_path}: {error}")
    lines = open(unload_path).read().split()
    if len(lines) != len(chains):
        fail(f"{unload_path} holds {len(lines)} lines for {len(chains)} chains")
    total = 0
    unknown = []
    for chain, line in zip(chains, lines):
        flops = chain["flops"]
        if len(line) != len(flops):
            fail(f"chain {chain['index']} unloads {len(line)} bits for {len(flops)} flops")
        total += len(flops)
        for position, value in enumerate(line):
            if value not in "01":
                unknown.append(flops[len(flops) - 1 - position])

    # D nets of those flops, buffers and the read data nets of every macro
    wanted = set(unknown)
    d_net = {}
    macro_pin = {}
    buffered = {}
    text = open(netlist_path).read()
    for statement in text.split(";"):
        head = statement.split(None, 2)
        if len(head) < 3:
            continue
        cell, name = head[0], plain(head[1])
        is_buffer = BUFFER.match(cell) is not None
        if not (cell.startswith("RM_IHPSG13") or is_buffer or name in wanted):
            continue
        try:
            pins = connections(statement)
        except (ValueError, IndexError) as error:
            fail(f"unparsed statement in {netlist_path}: {error}")
        if cell.startswith("RM_IHPSG13"):
            for pin, nets in pins.items():
                if pin.endswith("_DOUT"):
                    width = len(nets)
                    for index, net in enumerate(nets):
                        macro_pin[net] = (name, f"{pin}[{width - 1 - index}]")
        elif is_buffer:
            buffered[pins["X"][0]] = pins["A"][0]
        else:
            d_net[name] = pins.get("D", [None])[0]
    if not macro_pin:
        fail(f"no macro read data pin in {netlist_path}")

    # Groups by register and source
    groups = defaultdict(list)
    others = defaultdict(list)
    for flop in unknown:
        if flop not in d_net:
            fail(f"{flop} is not in {netlist_path}")
        net = d_net[flop]
        while net in buffered:
            net = buffered[net]
        register = BIT_SUFFIX.sub("", flop)
        if net in macro_pin:
            macro, pin = macro_pin[net]
            groups[(register, macro, pin.split("[")[0])].append(flop)
        else:
            others[register].append(net)

    other_count = sum(len(nets) for nets in others.values())
    print(f"scan_unknown: {len(unknown)} of {total} flops unload unknown")
    if unknown:
        print(f"  {'register':<40} {'flops':>5}  source")
    for (register, macro, pin), flops in sorted(groups.items()):
        print(f"  {register:<40} {len(flops):>5}  {macro} {pin}, macro read data")
    for register, nets in sorted(others.items()):
        sources = ", ".join(sorted(set(nets))[:4])
        print(f"  {register:<40} {len(nets):>5}  {sources}, not macro read data")
    print(f"FIGURE scan_flops_unknown_macro {len(unknown) - other_count} count")
    print(f"FIGURE scan_flops_unknown_other {other_count} count")
    if others:
        fail(f"{other_count} of {len(unknown)} unknown flops take no macro read data")
    print("scan_unknown: every unknown flop takes macro read data")


if __name__ == "__main__":
    main()
