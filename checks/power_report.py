# ---------------------------------------------------------------------------
# power_report.py    Power, breakdown and IR tables against the budgets
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import activity  # noqa: E402

SRAM_MASTERS = ("fakeregfile_64x64", "fakeram7_128x64")
SRAM_MW = 2.5
DERATE = 1.25
SUPPLY_V = 0.70
SLICES = 4
WORKLOADS = ("workload", "quarter", "idle")
# Standard-cell power against full load, from the specification
BUDGETS = {"idle": 15.0, "quarter": 40.0}
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def run_name(level, slice_index, workload):
    if level == "swb_slice":
        return f"swb_slice_{slice_index}_{workload}"
    return f"swb_top_{workload}"


def read_groups(path):
    """Group totals of a power report in mW, or None without a report."""
    if not os.path.exists(path):
        return None
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in STANDARD_GROUPS + ("Macro", "Pad", "Total"):
                groups[words[0]] = float(words[4]) * 1000.0
    if "Total" not in groups:
        return None
    groups["standard"] = sum(groups.get(name, 0.0) for name in STANDARD_GROUPS)
    return groups


def read_instances(path, field="total"):
    # Names come with their brackets escaped once or twice
    with open(path) as handle:
        text = re.sub(r"\\+([\[\]])", r"\1", handle.read())
    return {entry["name"]: entry[field] for entry in json.loads(text)}


def read_annotation(path):
    counts = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[1].isdigit():
                    counts[words[0]] = int(words[1])
    return counts


def read_pending(path):
    keys = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and ":" not in words[0] and not words[0].startswith("#"):
                    keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def ir_limit(level):
    with open(f"signoff/{level}.limits.toml", "rb") as handle:
        return tomllib.load(handle)["limits"]["ir_drop_pct"]


# ---------------------------------------------------------------------------
# Loads for the IR analysis
# ---------------------------------------------------------------------------

def block_power_w(runs, slice_index):
    groups = read_groups(os.path.join(runs, run_name("swb_slice", slice_index, "workload") + ".power.rpt"))
    if groups is None:
        sys.exit(f"IR FAIL no full-load power of slice {slice_index}")
    return (groups["standard"] + 8 * SRAM_MW) / 1000.0


def write_loads(arguments):
    _, cells = activity.read_netlist(arguments.netlist, arguments.module)
    masters = {name: master for name, master, _ in cells}
    instances = read_instances(arguments.instances)
    total = 0.0
    with open(arguments.out, "w") as handle:
        for name, watts in instances.items():
            master = masters.get(name, "")
            if master in SRAM_MASTERS:
                watts = SRAM_MW / 1000.0
            elif master == "swb_slice":
                watts = block_power_w(arguments.runs, int(re.search(r"slices\[(\d)\]", name).group(1)))
            watts *= DERATE
            total += watts
            # Names go to Tcl as list elements, so brackets are escaped
            handle.write("{%s} %.6e\n" % (name.replace("[", "\\[").replace("]", "\\]"), watts))
    print(f"IR loads {arguments.out}: {len(instances)} instances, {total * 1000.0:.1f} mW at {DERATE} times full load")
    return 0


# ---------------------------------------------------------------------------
# Power table
# ---------------------------------------------------------------------------

def power_rows(runs):
    """Standard-cell mW by workload for the top, each slice and in all."""
    rows = {}
    missing = []
    for workload in WORKLOADS:
        figures = {}
        for index in range(SLICES):
            groups = read_groups(os.path.join(runs, run_name("swb_slice", index, workload) + ".power.rpt"))
            figures[f"slice {index}"] = groups
        figures["top"] = read_groups(os.path.join(runs, run_name("swb_top", 0, workload) + ".power.rpt"))
        for name, groups in figures.items():
            if groups is None:
                missing.append(f"{name} {workload}")
        rows[workload] = figures
    return rows, missing


def report_power(arguments, pending):
    rows, missing = power_rows(arguments.runs)
    lines = []
    failures = []

    def level_mw(workload, name):
        groups = rows[workload][name]
        return None if groups is None else groups["standard"]

    def total_mw(workload):
        values = [level_mw(workload, name) for name in rows[workload]]
        return None if None in values else sum(values)

    lines.append(f"Standard-cell power at TT (0.70 V, 25 C), mW, layouts {arguments.stage}.")
    lines.append("SRAMs are not included.")
    lines.append("")
    header = f"{'Level':<12}" + "".join(f"{w:>12}" for w in WORKLOADS) + f"{'idle %':>10}{'quarter %':>11}"
    lines.append(header)
    names = ["top"] + [f"slice {index}" for index in range(SLICES)] + ["in all"]
    for name in names:
        values = {}
        for workload in WORKLOADS:
            values[workload] = total_mw(workload) if name == "in all" else level_mw(workload, name)
        cells = "".join(f"{values[w]:>12.2f}" if values[w] is not None else f"{'missing':>12}" for w in WORKLOADS)
        ratios = ""
        for workload in ("idle", "quarter"):
            if values[workload] is None or not values["workload"]:
                ratios += f"{'-':>10}" if workload == "idle" else f"{'-':>11}"
                continue
            share = 100.0 * values[workload] / values["workload"]
            width = 10 if workload == "idle" else 11
            ratios += f"{share:>{width}.1f}"
            # The budget binds each level and the whole unit; slices 1 to 3
            # are reported and judged like slice 0
            if share > BUDGETS[workload]:
                failures.append((f"power.{workload}", f"{name}: {share:.1f}% of full load, at most {BUDGETS[workload]:.0f}%"))
        lines.append(f"{name:<12}{cells}{ratios}")
    srams = SRAM_MW * (11 + 8 * SLICES)
    lines.append("")
    lines.append(f"SRAM estimate, {11 + 8 * SLICES} macros at {SRAM_MW} mW: {srams:.1f} mW (not in the budgets)")
    for item in missing:
        failures.append((f"power.{item.split()[-1]}", f"no power report for {item}"))

    # Annotation of each run
    lines.append("")
    lines.append("Pins annotated from the simulation, of all pins in the power graph:")
    for workload in WORKLOADS:
        for name, prefix in [("top", run_name("swb_top", 0, workload))] + \
                [(f"slice {i}", run_name("swb_slice", i, workload)) for i in range(SLICES)]:
            counts = read_annotation(os.path.join(arguments.runs, prefix + ".annotation"))
            annotated = counts.get("saif", 0)
            lines.append(f"  {workload:<9} {name:<8} {annotated:>7} annotated, {counts.get('unannotated', 0):>7} propagated")

    # SRAM selects while idle
    lines.append("")
    sram_log = arguments.srams
    if os.path.exists(sram_log):
        with open(sram_log) as handle:
            text = handle.read()
        lines.append(text.strip())
        if "SRAM PASS" not in text:
            failures.append(("power.srams", "an SRAM is selected while idle, or the check did not run"))
    else:
        failures.append(("power.srams", f"no SRAM check at {sram_log}"))
    return lines, failures


# ---------------------------------------------------------------------------
# IR table
# ---------------------------------------------------------------------------

def worst_drop(path, supply):
    worst = None
    with open(path) as handle:
        for record in csv.DictReader(handle, skipinitialspace=True):
            drop = abs(supply - float(record["Voltage"]))
            if worst is None or drop > worst[0]:
                worst = (drop, record["Instance"], float(record["X location"]), float(record["Y location"]))
    return worst


def report_ir(arguments, pending):
    load = {"midpoints": "at the midpoints of their supply pin shapes, as in sign-off",
            "pins": "over every node of their supply pins"}[arguments.block_load]
    lines = ["Static IR drop at 1.25 times full-load power, SRAMs at 2.5 mW each (estimate),",
             f"TT supply 0.70 V, layouts {arguments.stage}, slices loaded {load}.", ""]
    lines.append(f"{'Level':<11}{'Rail':<6}{'Drop mV':>9}{'Drop %':>8}{'Limit %':>9}  Worst instance")
    failures = []
    for level in ("swb_slice", "swb_top"):
        limit = ir_limit(level)
        for net, supply in (("VDD", SUPPLY_V), ("VSS", 0.0)):
            path = os.path.join(arguments.ir, f"{level}.{net}.csv")
            if not os.path.exists(path):
                failures.append((f"ir.{level}", f"no voltage file {path}"))
                lines.append(f"{level:<11}{net:<6}{'missing':>9}")
                continue
            drop, instance, x, y = worst_drop(path, supply)
            share = 100.0 * drop / SUPPLY_V
            lines.append(f"{level:<11}{net:<6}{drop * 1000.0:>9.2f}{share:>8.2f}{limit:>9.1f}  "
                         f"{instance} ({x:.1f}, {y:.1f})")
            if share > limit:
                failures.append((f"ir.{level}", f"{net} {share:.2f}% against {limit}%"))
    return lines, failures


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

def report(arguments):
    pending = read_pending(arguments.pending)
    if arguments.part == "power":
        lines, failures = report_power(arguments, pending)
    else:
        lines, failures = report_ir(arguments, pending)
    lines.append("")
    failed = 0
    for key, reason in failures:
        if key in pending:
            lines.append(f"OPEN  {key}: {reason} (pending)")
        else:
            lines.append(f"FAIL  {key}: {reason}")
            failed += 1
    verdict = "PASS" if not failures else ("OPEN" if not failed else "FAIL")
    lines.append(f"{arguments.part.upper()} {verdict}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


# ---------------------------------------------------------------------------
# Breakdown by unit and by kind
# ---------------------------------------------------------------------------

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"
LEF_FILES = [f"{PLATFORM_LEF}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
            [f"{PLATFORM_LEF}/{macro}.lef" for macro in SRAM_MASTERS] + ["build/swb_slice/views/swb_slice.lef"]
KINDS = ("clock", "registers", "SRAM interface", "combinational")
CLOCK_PORTS = ("clk", "hclk")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_CELL = re.compile(r"^(ICG|BUF|INV|HB|CKINV)")
CLOCK_INPUTS = ("A", "CLK")


def lef_outputs(paths):
    """Output pins of every master of the LEF files."""
    outputs = {}
    master = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
    return outputs


def register_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_\w+$", "", name))


class Level:
    """Cells of a level with their unit, kind and clock net."""

    def __init__(self, netlist, module, outputs):
        _, self.cells = activity.read_netlist(netlist, module)
        loads = {}
        for index, (name, master, pins) in enumerate(self.cells):
            for pin, net in pins:
                if pin not in outputs.get(master, ()):
                    loads.setdefault(net, []).append((index, pin))

        # Clock network: buffers and gates reached from a clock port through
        # their clock or buffer input, each net with the nearest gate above it
        self.clock_root = {}
        self.nearest_gate = {}
        self.clock_stage = {}
        self.gate_trees = {}
        clock_cells = set()
        root_gates = set()
        for port in CLOCK_PORTS:
            queue = [(port, 0, None)]
            while queue:
                net, gates, nearest = queue.pop()
                self.clock_root[net] = port
                self.nearest_gate[net] = nearest
                for index, pin in loads.get(net, []):
                    name, master, pins = self.cells[index]
                    if not CLOCK_CELL.match(master) or pin not in CLOCK_INPUTS or index in clock_cells:
                        continue
                    clock_cells.add(index)
                    if master.startswith("ICG"):
                        if gates == 0:
                            root_gates.add(name)
                        self.clock_stage[name] = "root gates" if gates == 0 else "enable gates"
                        below = (gates + 1, name)
                    else:
                        self.clock_stage[name] = "root tree" if gates == 0 or nearest in root_gates else "gated trees"
                        if self.clock_stage[name] == "gated trees":
                            self.gate_trees.setdefault(nearest, []).append(name)
                        below = (gates, nearest)
                    queue += [(out, *below) for out_pin, out in pins if out_pin in outputs.get(master, ())]

        # Cells on a net with an SRAM pin, other than its clock
        sram_nets = set()
        for name, master, pins in self.cells:
            if master in SRAM_MASTERS:
                sram_nets.update(net for pin, net in pins if net not in self.clock_root)

        # Units come from the names that synthesis kept. A cell that it
        # named afresh counts to the units of the named cells that it feeds.
        named = {}
        for index, (name, master, _) in enumerate(self.cells):
            if "." in name:
                named[index] = re.sub(r"\[.*$", "", name.split(".", 1)[0])
            elif FLOP.match(master):
                named[index] = "own registers"

        def output_nets(index):
            name, master, pins = self.cells[index]
            return [net for pin, net in pins if pin in outputs.get(master, ())]

        votes = {}

        def vote(index):
            if index in named:
                return {named[index]: 1}
            stack = [(index, False)]
            while stack:
                current, expanded = stack.pop()
                if not expanded:
                    if current in votes:
                        continue
                    votes[current] = None
                    stack.append((current, True))
                    stack += [(load, False) for net in output_nets(current) for load, _ in loads.get(net, [])
                              if load not in named and load not in votes]
                    continue
                tally = {}
                for net in output_nets(current):
                    sinks = loads.get(net, [])
                    if not sinks:
                        tally["ports"] = tally.get("ports", 0) + 1
                    for load, _ in sinks:
                        source = {named[load]: 1} if load in named else votes.get(load) or {}
                        for unit, count in source.items():
                            tally[unit] = tally.get(unit, 0) + min(count, 1000)
                votes[current] = tally
            return votes[index]

        self.unit = {}
        self.kind = {}
        self.registers = {}
        self.gate_of = {}
        self.gate_fanout = {}
        for index, (name, master, pins) in enumerate(self.cells):
            if master in SRAM_MASTERS or master == "swb_slice":
                continue
            tally = vote(index)
            self.unit[name] = max(tally, key=tally.get) if tally else "other"
            if self.clock_stage.get(name) in ("root tree", "root gates"):
                self.unit[name] = "clock root"
            if index in clock_cells:
                self.kind[name] = "clock"
            elif any(net in sram_nets for _, net in pins):
                self.kind[name] = "SRAM interface"
            elif FLOP.match(master):
                self.kind[name] = "registers"
            else:
                self.kind[name] = "combinational"
            if FLOP.match(master):
                connections = dict(pins)
                clock = connections.get("CLK")
                self.registers[name] = (clock, connections.get("QN", connections.get("Q")))
                gate = self.nearest_gate.get(clock)
                if gate:
                    self.gate_of[name] = gate
                    self.gate_fanout[gate] = self.gate_fanout.get(gate, 0) + 1

        # Enables traced back through buffers, to count the gates that
        # synthesis split off one enable
        sources = {}
        for name, master, pins in self.cells:
            connections = dict(pins)
            if re.match(r"^(BUF|HB)", master) and "A" in connections and "Y" in connections:
                sources[connections["Y"]] = connections["A"]
        enables = set()
        gates = [dict(pins) for name, master, pins in self.cells if master.startswith("ICG")]
        for connections in gates:
            net = connections.get("ENA")
            while net in sources:
                net = sources[net]
            enables.add(net)
        self.gate_count = len(gates)
        self.enable_count = len(enables)
        self.root_gates = root_gates
        self.root_only = sum(1 for name in self.registers if self.gate_of.get(name) in root_gates or
                             name not in self.gate_of)


def read_changes(path, scope, groups, start_ps, end_ps, period_ps):
    """Share of cycles in which any register of a group changes, from a VCD.

    Keys are (level, group, copy), the copy being the slice instance.
    """
    base = scope.split("/")
    codes = {}
    stack = []
    cycles = {}
    last = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack[:len(base)] == base:
                inner = stack[len(base):]
                if inner and inner[0].startswith("slices["):
                    level, copy, inner = "swb_slice", inner[0], inner[2:]
                else:
                    level, copy = "swb_top", ""
                group = register_group(".".join(inner + [words[4]]))
                if group in groups[level]:
                    codes.setdefault(words[3], []).append((level, group, copy))
            elif words[0] == "$enddefinitions":
                break
        time = 0
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
                if time >= end_ps:
                    break
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            if code not in codes:
                continue
            before = last.get(code)
            last[code] = value
            if time < start_ps or before is None or before == value:
                continue
            cycle = int((time - start_ps) // period_ps)
            for key in codes[code]:
                cycles.setdefault(key, set()).add(cycle)
    total = int(round((end_ps - start_ps) / period_ps))
    return {key: len(seen) / total for key, seen in cycles.items()}


def breakdown(arguments):
    outputs = lef_outputs(LEF_FILES)
    levels = {module: Level(os.path.join(arguments.netlists, f"{module}.v"), module, outputs)
              for module in ("swb_slice", "swb_top")}
    scopes_of = {"swb_slice": [f"slices[{index}].u_slice" for index in range(SLICES)], "swb_top": [""]}
    groups_of = {module: {register_group(name) for name in level.registers} for module, level in levels.items()}

    # Power by cell, and the clock edges and output changes of every
    # register per clock cycle, from the netlist simulation
    power = {}
    registers = {}
    for workload in WORKLOADS:
        scopes, _ = activity.read_saif(os.path.join(arguments.sim, f"{workload}.saif"), arguments.scope)
        for module, level in levels.items():
            for index, relative in enumerate(scopes_of[module]):
                nets = scopes.get(relative, {})
                cells = read_instances(os.path.join(arguments.runs, run_name(module, index, workload) + ".instances.json"))
                for name in level.unit:
                    key = (module, name, workload)
                    power[key] = power.get(key, 0.0) + cells.get(name, 0.0) * 1000.0
                for name, (clock, output) in level.registers.items():
                    cycles = max(nets.get(level.clock_root.get(clock, "clk"), (0, 0, 0, 0))[3] / 2.0, 1.0)
                    gate = level.gate_of.get(name)
                    share = 0.0
                    if gate and gate not in level.root_gates:
                        share = sum(cells.get(cell, 0.0) for cell in [gate] + level.gate_trees.get(gate, [])) \
                            * 1000.0 / level.gate_fanout[gate]
                    registers[(module, name, index, workload)] = (
                        nets.get(clock, (0, 0, 0, 0))[3] / 2.0 / cycles,
                        nets.get(output, (0, 0, 0, 0))[3] / cycles,
                        cells.get(name, 0.0) * 1000.0 + share)

    # Registers that never change cost their clock alone, which gives the
    # power of one clock edge a cycle
    unit_costs = sorted(watts / edges for (_, _, _, workload), (edges, changes, watts) in registers.items()
                        if workload == "quarter" and changes == 0 and edges > 0.5)
    edge_mw = unit_costs[len(unit_costs) // 2] if unit_costs else 0.0

    # Cycles in which a group changes at all, from the RTL simulation
    changes = {}
    for workload in ("workload", "quarter"):
        vcd = os.path.join(arguments.sim, f"{workload}.vcd")
        window = os.path.join(arguments.sim, f"{workload}.run.log")
        if not os.path.exists(vcd):
            continue
        figures = {}
        with open(window) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] == "FIGURE":
                    figures[words[1]] = float(words[2])
        start = int(round(figures["window_start_ns"] * 1000))
        end = int(round(figures["window_end_ns"] * 1000))
        shares = read_changes(vcd, arguments.scope, groups_of, start, end, arguments.period_ps)
        for module, groups in groups_of.items():
            for group in groups:
                changes[(module, group, workload)] = 0.0
        for (module, group, copy), share in shares.items():
            key = (module, group, workload)
            changes[key] = changes.get(key, 0.0) + share / len(scopes_of[module])

    lines = ["Standard-cell power by unit and kind in mW, from the netlist simulation of each workload.",
             "The slice rows are the sum of the four slices. Excess is the quarter-load power above 40%",
             "of full load.", ""]
    for module, level in levels.items():
        lines.append(f"{module}")
        lines.append(f"  {'Unit':<22}{'Kind':<16}" + "".join(f"{w:>10}" for w in WORKLOADS)
                     + f"{'quarter %':>11}{'excess':>9}")
        table = {}
        for name, unit in level.unit.items():
            for workload in WORKLOADS:
                for key in ((unit, level.kind[name]), (unit, "all"), ("all", level.kind[name]), ("all", "all")):
                    table[key + (workload,)] = table.get(key + (workload,), 0.0) + power[(module, name, workload)]
        units = sorted({unit for unit, _, _ in table if unit != "all"},
                       key=lambda unit: -(table[(unit, "all", "quarter")] - 0.4 * table[(unit, "all", "workload")]))
        for unit in units + ["all"]:
            for kind in KINDS + ("all",):
                values = [table.get((unit, kind, w), 0.0) for w in WORKLOADS]
                if max(values) < 0.005:
                    continue
                ratio = f"{100.0 * values[1] / values[0]:>11.1f}" if values[0] > 0.005 else f"{'-':>11}"
                lines.append(f"  {unit:<22}{kind:<16}" + "".join(f"{v:>10.3f}" for v in values)
                             + ratio + f"{values[1] - 0.4 * values[0]:>9.3f}")
        lines.append("")

    # Clock network by stage: what runs while a root gate is open, and what
    # only runs behind an enable
    stages = ("root tree", "root gates", "enable gates", "gated trees")
    lines.append("Clock network power by stage in mW, the slices summed over all four.")
    lines.append("")
    lines.append(f"  {'Level':<12}{'Stage':<16}{'Cells':>7}" + "".join(f"{w:>10}" for w in WORKLOADS)
                 + f"{'quarter %':>11}")
    for module, level in levels.items():
        for stage in stages:
            names = [name for name, value in level.clock_stage.items() if value == stage]
            values = [sum(power.get((module, name, w), 0.0) for name in names) for w in WORKLOADS]
            ratio = f"{100.0 * values[1] / values[0]:>11.1f}" if values[0] > 0.005 else f"{'-':>11}"
            lines.append(f"  {module:<12}{stage:<16}{len(names):>7}" + "".join(f"{v:>10.3f}" for v in values) + ratio)
    lines.append("")

    # Register groups, each with its share of the clock gate cells
    lines.append("Register groups by the saving of an enable that opens their clock only in the cycles in")
    lines.append("which a register of the group changes. Power in mW includes the group's share of its")
    lines.append("clock gates. Edges and changes are per register and cycle, 'any' is the share of cycles")
    lines.append(f"in which the group changes. One clock edge a cycle costs {edge_mw * 1000.0:.2f} uW a register.")
    lines.append("")
    for module, level in levels.items():
        copies = len(scopes_of[module])
        summary = {}
        for (owner, name, _, workload), (edges, toggles, watts) in registers.items():
            if owner != module:
                continue
            entry = summary.setdefault((register_group(name), workload), [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += edges
            entry[2] += toggles
            entry[3] += watts
        rows = []
        for group in groups_of[module]:
            row = {"group": group, "size": summary[(group, "quarter")][0] // copies}
            for workload in WORKLOADS:
                count, edges, toggles, watts = summary[(group, workload)]
                row[workload] = (watts, edges / count, toggles / count, changes.get((module, group, workload)))
            saving = {}
            for workload in ("workload", "quarter"):
                _, edges, _, share = row[workload]
                saving[workload] = 0.0 if share is None else \
                    max(edges - share, 0.0) * edge_mw * row["size"] * copies
            row["saving"] = saving
            rows.append(row)
        rows.sort(key=lambda row: -row["saving"]["quarter"])
        lines.append(f"{module}")
        lines.append(f"  {'':<63}{'full load':<29}{'quarter load':<29}")
        lines.append(f"  {'Group':<40}{'Regs':>6}{'full':>8}{'quarter':>9}"
                     f"{'edges':>7}{'chg':>7}{'any':>7}{'saving':>8}"
                     f"{'edges':>9}{'chg':>7}{'any':>7}{'saving':>8}")
        for row in rows[:arguments.top]:
            text = f"  {row['group']:<40}{row['size']:>6}{row['workload'][0]:>8.3f}{row['quarter'][0]:>9.3f}"
            for workload, width in (("workload", 7), ("quarter", 9)):
                _, edges, toggles, share = row[workload]
                share_text = f"{share:>7.3f}" if share is not None else f"{'-':>7}"
                text += f"{edges:>{width}.3f}{toggles:>7.3f}" + share_text + f"{row['saving'][workload]:>8.3f}"
            lines.append(text)
        lines.append("")

    # Clock gates and the enables that they serve
    lines.append("Clock gate cells, the enables behind them (traced through buffers) and the registers")
    lines.append("whose clock passes no gate but the root gate.")
    lines.append("")
    for module, level in levels.items():
        lines.append(f"  {module:<10} {level.gate_count:>6} gates, {level.enable_count:>5} enables, "
                     f"{level.root_only:>5} registers behind the root gates alone, "
                     f"{len(level.registers):>6} registers")
    lines.append("")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    loads = commands.add_parser("loads")
    loads.add_argument("--instances", required=True, help="instance power of the full-load run")
    loads.add_argument("--netlist", required=True)
    loads.add_argument("--module", required=True)
    loads.add_argument("--runs", required=True)
    loads.add_argument("--out", required=True)
    table = commands.add_parser("report")
    table.add_argument("part", choices=("power", "ir"))
    table.add_argument("--runs", default="build/power/runs")
    table.add_argument("--srams", default="build/power/srams.log")
    table.add_argument("--ir", default="build/power/ir")
    table.add_argument("--block-load", choices=("midpoints", "pins"), default="pins")
    table.add_argument("--pending", default="signoff/pending")
    table.add_argument("--stage", default="placed")
    table.add_argument("--out", required=True)
    parts = commands.add_parser("breakdown")
    parts.add_argument("--runs", default="build/power/runs")
    parts.add_argument("--sim", default="build/power/sim")
    parts.add_argument("--scope", default="swb_power_tb/bench/dut")
    parts.add_argument("--netlists", default="build/power/netlist")
    parts.add_argument("--top", type=int, default=30, help="register groups listed per level")
    parts.add_argument("--period-ps", type=float, default=740.0, help="clock period of the simulation")
    parts.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "loads":
        return write_loads(arguments)
    if arguments.command == "breakdown":
        return breakdown(arguments)
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
