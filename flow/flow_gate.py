#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flow_gate.py    Flow figures against the pending list
# ---------------------------------------------------------------------------
"""Fail on a flow figure that misses its bar unless signoff/pending lists it.

A pending row of the flow has a key without a colon, flow.LEVEL.ITEM,
followed by its reason.
"""

import argparse
import pathlib
import sys

ITEMS = (
    ("setup", "wns_ps", lambda value: value >= 0.0, "setup slack"),
    ("hold", "hold_ps", lambda value: value >= 0.0, "hold slack"),
    ("unconstrained", "unconstrained_lines", lambda value: value == 0, "unconstrained endpoints"),
    ("grid", "grid_open_nets", lambda value: value == 0, "supply nets with unconnected shapes"),
)

# Figures of the global routes
GLOBAL_ROUTE_ITEMS = (
    ("limits", "limit_pins", lambda value: value == 0, "pins over a slew, capacitance or fanout limit"),
    ("overflow", "overflow", lambda value: value == 0, "congested gcells"),
    ("antenna", "antenna_nets", lambda value: value == 0, "nets over the antenna ratio"),
)

# Routed figures, judged once the finish stage has run
ROUTED_ITEMS = (
    ("drc", "drc_count", lambda value: value == 0, "router DRC violations"),
    ("antenna", "antenna_nets", lambda value: value == 0, "nets over the antenna ratio"),
    ("wiring", "wiring_faults", lambda value: value == 0, "opens and dangling wires"),
    ("limits", "limit_pins", lambda value: value == 0, "pins over a slew, capacitance or fanout limit"),
)

# Limits with scan_en and test_mode free, which the stages' own reports,
# timed in functional mode, do not show, come from the ECO stage's summary
MODE_ITEMS = (
    ("limits", "mode_limit_pins", lambda value: value == 0,
     "pins over a slew, capacitance or fanout limit with scan_en and test_mode free"),
)

# The summaries that each stage is judged by, and the supply check runs at
# placement and at the finish
STAGE_ITEMS = {
    "place": (("place", ITEMS),),
    "global_route": (("global_route", ITEMS[:3] + GLOBAL_ROUTE_ITEMS),),
    "finish": (("finish", ITEMS + ROUTED_ITEMS), ("eco", MODE_ITEMS)),
}


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unreadable line '{line}'")
        figures[fields[0]] = float(fields[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL:STAGE (place, global_route, finish)")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    pending = read_pending(pathlib.Path(arguments.pending))
    used = set()
    failed = 0
    for entry in arguments.levels:
        level, _, stage = entry.partition(":")
        stage = stage or "finish"
        if stage not in STAGE_ITEMS:
            print(f"FAIL  {level}: no stage {stage}")
            failed += 1
            continue
        for source, items in STAGE_ITEMS[stage]:
            summary = pathlib.Path(arguments.build) / level / "reports" / f"{source}_summary.txt"
            if not summary.exists():
                print(f"FAIL  {level}: no {source} summary at {summary}")
                failed += 1
                continue
            try:
                figures = read_summary(summary)
            except ValueError as error:
                print(f"FAIL  {error}")
                failed += 1
                continue
            for item, figure, meets, what in items:
                key = f"flow.{level}.{item}"
                if figure not in figures:
                    print(f"FAIL  {key}: figure {figure} missing from {summary}")
                    failed += 1
                elif meets(figures[figure]):
                    print(f"PASS  {key}: {what} {figures[figure]:g}")
                elif key in pending:
                    used.add(key)
                    print(f"OPEN  {key}: {what} {figures[figure]:g}, listed as pending")
                else:
                    print(f"FAIL  {key}: {what} {figures[figure]:g}")
                    failed += 1

    # A pending row under which nothing fails must go
    levels = [entry.partition(":")[0] for entry in arguments.levels]
    for key in sorted(pending):
        level = key.split(".")[1] if key.startswith("flow.") and key.count(".") >= 2 else None
        if level in levels and key not in used:
            print(f"FAIL  {key}: listed as pending but nothing fails under it")
            failed += 1

    print(f"flow gate: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
