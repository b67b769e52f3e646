#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bump_sources.py    Bump feed points of the top for sign-off
# ---------------------------------------------------------------------------
"""Write the top's bump feed points into its sign-off configuration.

Bumps stand at a 50 um pitch per rail. VDD columns follow every M9 strap
of VDD that is a pitch from the first, VSS columns start half a pitch
east. Rows of the two rails alternate at half a pitch, as many as fit with
whole pads, the set centred on the die, VDD first, as in the project's IR
check. A bump whose pad would cross the die
edge is left out. Each bump feeds the strap under it at three points 6 um
apart, less those beyond the strap's end.
"""

import argparse
import math
import pathlib
import re
import sys

BEGIN = "# Feed points below are written by flow/bump_sources.py from the routed DEF"
END = "# End of the feed points written by flow/bump_sources.py"


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    width = int(die.group(3)) / units
    height = int(die.group(4)) / units

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no SPECIALNETS section")
    straps = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            x0, y0, x1, y1 = (int(value) / units for value in match.groups()[1:])
            if x0 != x1:
                continue
            straps.setdefault(name, []).append((x0, min(y0, y1), max(y0, y1)))
    return width, height, straps


def columns(straps, first, pitch):
    centres = sorted({x for x, _, _ in straps})
    if len(centres) < 2:
        raise ValueError("fewer than two M9 straps")
    spacing = (centres[-1] - centres[0]) / (len(centres) - 1)
    step = max(1, round(pitch / spacing))
    start = min(range(len(centres)), key=lambda index: abs(centres[index] - first))
    return centres[start::step]


def feed_points(width, height, straps, net, first, offset, pitch, pad, spread):
    points = []
    chosen = columns(straps[net], first, pitch)
    half = pitch / 2
    count = int((height - pad) // half) + 1
    row = (height - (count - 1) * half) / 2 + offset
    rows = []
    while row + pad / 2 <= height:
        if row - pad / 2 >= 0:
            rows.append(row)
        row += pitch
    for x in chosen:
        if x - pad / 2 < 0 or x + pad / 2 > width:
            continue
        extent = [(y0, y1) for centre, y0, y1 in straps[net] if centre == x]
        for y in rows:
            for point in (y - spread, y, y + spread):
                if any(y0 <= point <= y1 for y0, y1 in extent):
                    points.append((x, point))
    return chosen, points


def render(net, points):
    cells = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points]
    lines = [f"sources.{net} = ["]
    for index in range(0, len(cells), 6):
        lines.append("    " + ", ".join(cells[index:index + 6]) + ",")
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--spread", type=float, default=6.0)
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    arguments = parser.parse_args()

    width, height, straps = read_def(arguments.def_file)
    for net in ("VDD", "VSS"):
        if net not in straps:
            print(f"bump sources: FAIL, no M9 straps of {net} in {arguments.def_file}")
            return 1

    vdd_columns, vdd = feed_points(width, height, straps, "VDD", 0.0, 0.0,
                                   arguments.pitch, arguments.pad, arguments.spread)
    half = arguments.pitch / 2
    _, vss = feed_points(width, height, straps, "VSS", vdd_columns[0] + half, half,
                         arguments.pitch, arguments.pad, arguments.spread)
    block = [BEGIN] + render("VDD", vdd) + render("VSS", vss) + [END]

    path = pathlib.Path(arguments.config)
    lines = path.read_text().splitlines()
    if BEGIN not in lines or END not in lines:
        print(f"bump sources: FAIL, {path} has no feed point markers")
        return 1
    first = lines.index(BEGIN)
    last = lines.index(END)
    updated = lines[:first] + block + lines[last + 1:]
    summary = f"{len(vdd)} VDD and {len(vss)} VSS feed points on a die of {width:.3f} x {height:.3f} um"
    if arguments.check:
        if updated != lines:
            print(f"bump sources: FAIL, {path} differs from the layout ({summary})")
            return 1
        print(f"bump sources: PASS, {path} matches the layout ({summary})")
        return 0
    path.write_text("\n".join(updated) + "\n")
    print(f"bump sources: wrote {summary} into {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
