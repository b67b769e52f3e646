#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_bench.py    Scan shift bench inputs and the chain verdicts
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

from pending import read_pending

MAX_CHAIN = 1200
CELL_MODELS = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
SRAM_MODELS = ("tb/models/fakeregfile_64x64.v", "tb/models/fakeram7_128x64.v")

# Ports of the shift wrapper. Every other input of the level is held at 0.
DRIVEN = ("clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "scan_in")

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------


def read_chains(path):
    """Rows of a chain table written by checks/scan_chains.tcl, by bit."""
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"{path}: unreadable line '{line}'")
        bit, domain, flops, inverted, end, stage, blocks = fields
        chains[int(bit)] = {
            "domain": domain, "flops": int(flops), "inverted": int(inverted), "end": end,
            "stage": stage, "blocks": [] if blocks == "-" else blocks.split(","),
        }
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def compose(chains, block_chains):
    """Length, inversion and faults of each chain, through hardened blocks."""
    result = {}
    for bit, chain in sorted(chains.items()):
        faults = []
        length = chain["flops"]
        inverted = chain["inverted"]
        stage = chain["stage"]
        domains = set(chain["domain"].split("+")) - {""}
        for segment in chain["blocks"]:
            instance, _, port = segment.partition(":")
            match = re.fullmatch(r"scan_out\[(\d+)\]", port)
            inner = block_chains.get(int(match.group(1))) if match else None
            if inner is None:
                faults.append(f"no chain table for {segment}")
                continue
            length += inner["length"]
            inverted ^= inner["inverted"]
            stage = inner["stage"]
            domains |= set(inner["domain"].split("+")) - {""}
            faults += [f"{instance.replace(chr(92), '')}: {fault}" for fault in inner["faults"]]
        if chain["end"] != f"scan_out[{bit}]":
            faults.append(f"ends at {chain['end']}")
        if len(domains) != 1:
            faults.append(f"clock domains {'+'.join(sorted(domains)) or 'none'}")
        if len(chain["blocks"]) > 1 or (chain["blocks"] and chain["flops"]):
            faults.append("crosses a slice boundary")
        if length == 0:
            faults.append("no flop")
        if length > MAX_CHAIN:
            faults.append(f"longer than {MAX_CHAIN}")
        if stage == "first_stage":
            faults.append("ends on a synchronizer's first stage")
        result[bit] = {"domain": "+".join(sorted(domains)), "length": length, "inverted": inverted,
                       "stage": stage, "faults": faults}
    return result


# ---------------------------------------------------------------------------
# Netlist copies
# ---------------------------------------------------------------------------


def instance_pattern(name):
    """A cell instance of the netlist by its layout name."""
    plain = name.replace("\\", "")
    escaped = re.escape(plain) + r"\s" if re.fullmatch(r"[A-Za-z_]\w*", plain) else r"\\" + re.escape(plain) + r"\s"
    return re.compile(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);", re.M | re.S)


def tied_low(text):
    """Nets held low by a tie cell, directly or through buffers."""
    ties = set(re.findall(r"^\s*TIELOx1_ASAP7_75t_\w+\s+\S+\s*\(\.L\(([^()]+)\)\);", text, re.M))
    buffers = {}
    for cell, connections in re.findall(r"^\s*((?:BUF|HB)\w+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", connections))
        if "A" in pins and "Y" in pins:
            buffers.setdefault(pins["A"].strip(), []).append(pins["Y"].strip())
    queue = list(ties)
    while queue:
        for output in buffers.get(queue.pop(), []):
            if output not in ties:
                ties.add(output)
                queue.append(output)
    return ties


def open_tied_gates(text):
    """Join each clock gate's scan enable that a tie cell holds low to scan_en."""
    ties = tied_low(text)
    count = 0

    def join(match):
        nonlocal count
        if match.group(2).strip() not in ties:
            return match.group(0)
        count += 1
        return match.group(1) + ".SE(scan_en)"

    text = re.sub(r"(^\s*ICG\w+\s+\S+\s*\([^;]*?)\.SE\(([^()]+)\)", join, text, flags=re.M)
    return text, count


def swap_scan_inputs(text, first, second):
    """Exchange the scan inputs of two flops."""
    inputs = []
    for name in (first, second):
        match = instance_pattern(name).search(text)
        if not match:
            raise ValueError(f"flop {name} not found in the netlist")
        pin = re.search(r"\.SI\(([^()]+)\)", match.group(1))
        if not pin:
            raise ValueError(f"flop {name} has no SI connection in the netlist")
        inputs.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(inputs)
    return text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]


def module_ports(text, module):
    """Direction and width of each port of a netlist module."""
    header = re.search(r"^module\s+" + re.escape(module) + r"\b.*?\);(.*?)^\s*(wire|assign|\w+\s+\\?\S+\s*\()",
                       text, re.M | re.S)
    if not header:
        raise ValueError(f"module {module} not found in the netlist")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                header.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, width, name))
    return ports


def wrapper(level, ports, chains):
    lines = ["// Generated by checks/scan_bench.py", "",
             "module swb_scan_dut (",
             "    input  wire clk,", "    input  wire hclk,", "    input  wire rst_n,", "    input  wire hresetn,",
             "    input  wire scan_en,", "    input  wire test_mode,",
             f"    input  wire [{chains - 1}:0] scan_in,", f"    output wire [{chains - 1}:0] scan_out", ");", "",
             f"{level} dut ("]
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            connections.append(f"    .{name} ({name if name == 'scan_out' else ''})")
        elif name in DRIVEN:
            connections.append(f"    .{name} ({name})")
        else:
            connections.append(f"    .{name} ({width}'d0)")
    lines += [",\n".join(connections), ");", "", "endmodule", ""]
    return "\n".join(lines)


def cell_models():
    """The kit's RVT models, repeated for the LVT and SLVT names."""
    primitives = {}
    modules = {}
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not files:
        raise ValueError(f"no cell models in {CELL_MODELS}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    parts = ["`timescale 1ns/10ps", "`celldefine", *primitives.values()]
    for flavor in ("R", "L", "SL"):
        parts += [body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") for body in modules.values()]
    parts.append("`endcelldefine")
    return "\n".join(parts) + "\n"


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------


def prepare(arguments):
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    block_chains = {}
    if arguments.block_chains:
        block_chains = compose(read_chains(arguments.block_chains), {})
    chains = compose(read_chains(arguments.chains), block_chains)
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        raise ValueError(f"{arguments.chains}: scan bits are not 0 to {count - 1}")

    with open(out / "expected.txt", "w") as table:
        for bit, chain in chains.items():
            faults = "; ".join(chain["faults"]) or "-"
            table.write(f"{bit} {chain['domain']} {chain['length']} {chain['inverted']} {faults}\n")

    # Netlists
    sources = [(arguments.netlist, True)] + [(path, False) for path in arguments.block_netlist]
    netlists = []
    for path, own in sources:
        text = path.read_text()
        notes = []
        if arguments.open_tied_gates:
            text, opened = open_tied_gates(text)
            notes.append(f"{opened} clock gates with a tied scan enable joined to scan_en")
        if own and arguments.swap is not None:
            flops = [line.split(None, 2) for line in arguments.flops.read_text().splitlines()]
            names = [name for bit, _, name in flops if int(bit) == arguments.swap]
            if len(names) < 4:
                raise ValueError(f"chain {arguments.swap} has no flops of its own to swap")
            middle = len(names) // 2
            text = swap_scan_inputs(text, names[middle], names[middle + 1])
            notes.append(f"scan inputs of flops {middle + 1} and {middle + 2} of chain {arguments.swap} swapped")
        if notes:
            copy = out / f"{path.parent.name}_{path.name}"
            copy.write_text(text)
            print(f"scan_bench: {path} copied to {copy}: {', '.join(notes)}")
            netlists.append(copy)
        else:
            netlists.append(path)
        if own:
            ports = module_ports(text, arguments.level)

    (out / "cells.v").write_text(cell_models())
    (out / "scan_dut.v").write_text(wrapper(arguments.level, ports, count))

    lengths = ", ".join(str(chains[bit]["length"]) for bit in range(count))
    inverted = ", ".join(str(chains[bit]["inverted"]) for bit in range(count))
    (out / "scan_chains.svh").write_text(
        "// Generated by checks/scan_bench.py\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inverted}}};\n")

    files = [str(out / "cells.v"), *SRAM_MODELS, *map(str, netlists), str(out / "scan_dut.v"),
             f"+incdir+{out}", "tb/swb_scan_tb.sv"]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_bench: {count} chains of {arguments.level}, longest {max(c['length'] for c in chains.values())} flops")
    return 0


def judge(arguments):
    expected = {}
    for line in (arguments.out / "expected.txt").read_text().splitlines():
        bit, domain, length, inverted, faults = line.split(None, 4)
        expected[int(bit)] = (domain, int(length), int(inverted), faults)

    simulated = {}
    verdict = None
    log = arguments.log.read_text() if arguments.log.exists() else ""
    for line in log.splitlines():
        match = re.match(r"SCAN chain\s+(\d+)\s+length\s+(\d+)\s+seen\s+(-?\d+)\s+(direct|inverted|none)\s+(pass|FAIL)$",
                         line.strip())
        if match:
            simulated[int(match.group(1))] = match.groups()[2:]
        elif re.match(r"SCAN (PASS|FAIL)\b", line.strip()):
            verdict = line.split()[1]

    rows = []
    failed = 0
    for bit, (domain, length, inverted, faults) in sorted(expected.items()):
        if bit not in simulated:
            shift = "no result"
        else:
            seen, polarity, result = simulated[bit]
            shift = f"seen after {seen}, {polarity}" if seen != "-1" else "pattern not seen"
            if result == "pass":
                shift = f"pass ({shift})"
            else:
                shift = f"FAIL ({shift})"
        ok = faults == "-" and shift.startswith("pass")
        failed += not ok
        rows.append(f"{bit:>5}  {domain:<6} {length:>6}  {'yes' if inverted else 'no':<8}  "
                    f"{'ok' if faults == '-' else faults:<30}  {shift:<34}  {'pass' if ok else 'FAIL'}")

    # A bench that did not run to its verdict fails, listed or not
    problems = []
    if arguments.status != 0 and verdict != "FAIL":
        problems.append(f"simulator exit {arguments.status}")
    if verdict is None:
        problems.append("no SCAN PASS or SCAN FAIL line in the log")
    if len(simulated) != len(expected):
        problems.append(f"{len(simulated)} of {len(expected)} chains reported by the bench")

    # A listed miss is open, and a listed key under which nothing fails is
    # a fault of the list
    key = f"scan.{arguments.level}.shift"
    listed = key in read_pending(arguments.pending)
    if problems:
        ended = "FAIL"
    elif failed:
        ended = "OPEN" if listed else "FAIL"
    else:
        ended = "FAIL" if listed else "PASS"
        if listed:
            problems.append(f"{key} is listed as pending but every chain passes")

    header = f"{'chain':>5}  {'domain':<6} {'length':>6}  {'inverts':<8}  {'structure':<30}  {'shift':<34}  result"
    summary = [f"scan shift {arguments.level}: {ended}, {len(expected) - failed} of {len(expected)} chains pass"
               + (f" ({key} listed as pending)" if listed else "")]
    summary += [f"  {problem}" for problem in problems]
    report = "\n".join([header, *rows, *summary]) + "\n"
    (arguments.out / "scan_shift.txt").write_text(report)
    print(report, end="")
    return 1 if ended == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--level", required=True)
    step.add_argument("--chains", required=True, type=pathlib.Path)
    step.add_argument("--flops", required=True, type=pathlib.Path)
    step.add_argument("--block-chains", type=pathlib.Path)
    step.add_argument("--netlist", required=True, type=pathlib.Path)
    step.add_argument("--block-netlist", action="append", default=[], type=pathlib.Path)
    step.add_argument("--out", required=True, type=pathlib.Path)
    step.add_argument("--open-tied-gates", action="store_true")
    step.add_argument("--swap", type=int)

    step = commands.add_parser("judge")
    step.add_argument("--level", required=True)
    step.add_argument("--out", required=True, type=pathlib.Path)
    step.add_argument("--log", required=True, type=pathlib.Path)
    step.add_argument("--status", required=True, type=int)
    step.add_argument("--pending", default="signoff/pending")

    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (OSError, ValueError) as error:
        print(f"scan_bench: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
