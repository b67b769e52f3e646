# ---------------------------------------------------------------------------
# activity.py    Netlist activity for power, and SRAM selects
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import scan_bench

TOKEN = re.compile(r"\(|\)|[^\s()]+")
MACRO_ENABLES = ("ren_in", "wen_in", "ce_in", "we_in")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# ---------------------------------------------------------------------------
# Simulator dump
# ---------------------------------------------------------------------------

def read_saif(path, scope):
    """Nets at and below scope as {instance path: {net: (T0, T1, TX, TC)}}.

    Instance paths are relative to scope, with '/' between levels and ''
    for the scope itself. Names lose their escapes.
    """
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not match:
        sys.exit(f"ACTIVITY FAIL no DURATION in {path}")
    duration = int(match.group(1))
    tokens = TOKEN.findall(text)
    scope_path = scope.split("/")
    depth = len(scope_path)
    instances = []
    stack = []
    scopes = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if stack and stack.pop() == "INSTANCE":
                instances.pop()
            index += 1
            continue
        if token != "(":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "INSTANCE":
            instances.append(tokens[index + 2].replace("\\", ""))
            stack.append("INSTANCE")
            index += 3
            continue
        if keyword != "NET":
            stack.append(keyword)
            index += 2
            continue

        # (NET (name (T0 n) (T1 n) (TX n) (TC n)) ... )
        inside = instances[:depth] == scope_path
        nets = scopes.setdefault("/".join(instances[depth:]), {}) if inside else None
        position = index + 2
        while tokens[position] != ")":
            name = tokens[position + 1].replace("\\", "")
            values = {}
            position += 2
            while tokens[position] != ")":
                values[tokens[position + 1]] = int(tokens[position + 2])
                position += 4
            if inside:
                nets[name] = tuple(values.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
            position += 1
        index = position + 1
    if not scopes:
        sys.exit(f"ACTIVITY FAIL nothing under scope {scope}")
    return scopes, duration


# ---------------------------------------------------------------------------
# Netlist of the level
# ---------------------------------------------------------------------------

def read_netlist(path, module):
    """Ports and cells of one module, cells as (name, master, [(pin, net)])."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"ACTIVITY FAIL module {module} not in {path}")
    body = match.group(1)
    ranges = {}
    for msb, lsb, name in re.findall(r"^\s*(?:wire|input|output)\s*\[(\d+):(\d+)\]\s*(\S+)\s*;", body, re.M):
        ranges[name] = (int(msb), int(lsb))
    ports = []
    for name in re.findall(r"^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*(\S+)\s*;", body, re.M):
        if name in ranges:
            msb, lsb = ranges[name]
            ports += [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            ports.append(name)
    cells = []
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                pins += [(f"{pin}[{len(bits) - 1 - offset}]", bit) for offset, bit in enumerate(bits)]
            elif net in ranges:
                msb, lsb = ranges[net]
                step = -1 if msb >= lsb else 1
                bits = list(range(msb, lsb + step, step))
                pins += [(f"{pin}[{len(bits) - 1 - offset}]", f"{net}[{bit}]") for offset, bit in enumerate(bits)]
            else:
                pins.append((pin, net))
        cells.append((name.lstrip("\\"), master, [(pin, net.replace("\\", "")) for pin, net in pins]))
    return ports, cells


# ---------------------------------------------------------------------------
# Pin activity of one level
# ---------------------------------------------------------------------------

# The power reader takes activity by pin, so every cell pin gets that of its
# net. Ports keep their own entries.
def level_pins(arguments):
    scopes, duration = read_saif(arguments.saif, arguments.scope)
    nets = scopes.get("", {})
    ports, cells = read_netlist(arguments.netlist, arguments.module)

    found = 0
    missing = set()
    lines = []
    for name, _, pins in cells:
        entries = []
        for pin, net in pins:
            if net in nets:
                t0, t1, _, tc = nets[net]
                entries.append(f"    ({escape(pin)} (T0 {t0}) (T1 {t1}) (TC {tc}))")
                found += 1
            else:
                missing.add(net)
        if entries:
            lines.append(f"  (INSTANCE {escape(name)}\n   (NET\n" + "\n".join(entries) + "\n   )\n  )")
    port_lines = [f"   ({escape(name)} (T0 {nets[name][0]}) (T1 {nets[name][1]}) (TC {nets[name][3]}))"
                  for name in ports if name in nets]

    with open(arguments.out, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {arguments.module}\n  (NET\n")
        handle.write("\n".join(port_lines) + "\n  )\n")
        handle.write("\n".join(lines) + "\n)\n)\n")

    unknown = sum(1 for t0, t1, tx, tc in nets.values() if tx > 0)
    always = sum(1 for t0, t1, tx, tc in nets.values() if tx >= duration)
    print(f"ACTIVITY {arguments.module} window {duration / 1000.0:.1f} ns, {len(nets)} nets, "
          f"{len(port_lines)} of {len(ports)} ports, {found} cell pins annotated, {len(missing)} nets without a value")
    print(f"ACTIVITY {unknown} nets unknown for part of the window, {always} for all of it")
    if missing:
        print("ACTIVITY FAIL nets of the netlist missing from the dump: " + " ".join(sorted(missing)[:10]))
        return 1
    return 0


# ---------------------------------------------------------------------------
# SRAM selects while idle
# ---------------------------------------------------------------------------

def check_srams(arguments):
    scopes, duration = read_saif(arguments.saif, arguments.scope)
    macros = {path: nets for path, nets in scopes.items() if path.endswith(".macro")}
    selected = []
    for path in sorted(macros):
        for pin in MACRO_ENABLES:
            if pin not in macros[path]:
                continue
            _, t1, tx, tc = macros[path][pin]
            if t1 > 0 or tx > 0 or tc > 0:
                selected.append(f"{path}.{pin} high {t1 / 1000.0:.3f} ns, unknown {tx / 1000.0:.3f} ns, "
                                f"{tc} transitions")
    print(f"SRAM {len(macros)} macros, window {duration / 1000.0:.1f} ns, {len(selected)} enables not held low")
    for line in selected[:20]:
        print(f"  {line}")
    if len(macros) != arguments.expect:
        print(f"SRAM FAIL {len(macros)} macros found, {arguments.expect} expected")
        return 1
    if selected:
        print("SRAM FAIL a macro is selected while idle")
        return 1
    print("SRAM PASS no macro selected while idle")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="cell models for the netlist simulation")
    cells.add_argument("--out", required=True)
    pins = commands.add_parser("pins", help="pin activity of one level")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--scope", required=True, help="the level's instance, '/' between levels")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--module", required=True)
    pins.add_argument("--out", required=True)
    srams = commands.add_parser("srams", help="no SRAM enable active over the window")
    srams.add_argument("--saif", required=True)
    srams.add_argument("--scope", required=True)
    srams.add_argument("--expect", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "cells":
        with open(arguments.out, "w") as handle:
            handle.write(scan_bench.cell_models())
        return 0
    if arguments.command == "pins":
        return level_pins(arguments)
    return check_srams(arguments)


if __name__ == "__main__":
    sys.exit(main())
