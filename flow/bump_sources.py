#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bump_sources.py    Bump feed points of the top
# ---------------------------------------------------------------------------
"""Write the top's bump feed points into its sign-off configuration, or as
source files for the project's IR check.

Bumps stand at a 50 um pitch per rail. VDD columns follow every M9 strap
of VDD that is a pitch from the first whose pad fits on the die, VSS
columns start half a pitch east. Rows of the two rails alternate at half a pitch from the north edge
down, VDD first, the first row with its pad against the edge. A bump whose
pad would cross the die edge is left out. Each bump feeds every strap of
its net whose centre line lies under its pad, at points 4 um apart along
the strap over the pad's length, less those beyond the strap's end.
"""

import argparse
import pathlib
import re
import sys

BEGIN = "# Feed points below are written by flow/bump_sources.py from the routed DEF"
END = "# End of the feed points written by flow/bump_sources.py"
SUPPLY = {"VDD": 0.70, "VSS": 0.0}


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
            strap_width, x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            if x0 != x1:
                continue
            straps.setdefault(name, []).append((x0, min(y0, y1), max(y0, y1), strap_width))
    return width, height, straps


def columns(straps, first, pitch):
    centres = sorted({x for x, _, _, _ in straps})
    if len(centres) < 2:
        raise ValueError("fewer than two M9 straps")
    spacing = (centres[-1] - centres[0]) / (len(centres) - 1)
    step = max(1, round(pitch / spacing))
    start = min(index for index, centre in enumerate(centres) if centre >= first - 0.01)
    return centres[start::step]


# The north strip holds the top's SRAM row and most of its own logic, so
# the rows start there. Centred rows left the SRAMs 25 um from the nearest
# VSS row.
def rows(height, offset, pitch, pad):
    chosen = []
    row = height - pad / 2 - offset
    while row - pad / 2 >= 0:
        chosen.append(row)
        row -= pitch
    return sorted(chosen)


def feed_points(width, height, straps, net, first, offset, pitch, pad, spread):
    """Bump centres of one net and the feed points of each bump."""
    chosen = columns(straps[net], first, pitch)
    bumps = []
    points = []
    for x in chosen:
        if x - pad / 2 < 0 or x + pad / 2 > width:
            continue
        under = sorted({centre for centre, _, _, _ in straps[net] if abs(centre - x) <= pad / 2})
        for y in rows(height, offset, pitch, pad):
            bumps.append((x, y))
            for centre in under:
                extent = [(y0, y1) for strap, y0, y1, _ in straps[net] if strap == centre]
                reach = int(pad / 2 // spread)
                for point in [y + step * spread for step in range(-reach, reach + 1)]:
                    if any(y0 <= point <= y1 for y0, y1 in extent):
                        points.append((centre, point))
    return chosen, bumps, points


def render(net, points):
    cells = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points]
    lines = [f"sources.{net} = ["]
    for index in range(0, len(cells), 6):
        lines.append("    " + ", ".join(cells[index:index + 6]) + ",")
    lines.append("]")
    return lines


def write_sources(prefix, net, points, size):
    with open(f"{prefix}.{net}.bumps", "w") as handle:
        for x, y in points:
            handle.write(f"{x:.3f},{y:.3f},{size:.3f},{SUPPLY[net]:.3f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config", nargs="?", help="sign-off configuration to write or check")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--spread", type=float, default=4.0)
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    parser.add_argument("--sources", metavar="PREFIX", help="write PREFIX.VDD.bumps and PREFIX.VSS.bumps")
    parser.add_argument("--source-size", type=float, help="side of each feed point's square, um (default: the M9 strap width)")
    arguments = parser.parse_args()
    if arguments.config is None and arguments.sources is None:
        parser.error("name a configuration or --sources")

    width, height, straps = read_def(arguments.def_file)
    for net in ("VDD", "VSS"):
        if net not in straps:
            print(f"bump sources: FAIL, no M9 straps of {net} in {arguments.def_file}")
            return 1

    vdd_columns, vdd_bumps, vdd = feed_points(width, height, straps, "VDD", arguments.pad / 2, 0.0,
                                              arguments.pitch, arguments.pad, arguments.spread)
    half = arguments.pitch / 2
    _, vss_bumps, vss = feed_points(width, height, straps, "VSS", vdd_columns[0] + half, half,
                                    arguments.pitch, arguments.pad, arguments.spread)
    summary = (f"{len(vdd_bumps)} VDD bumps with {len(vdd)} feed points and {len(vss_bumps)} VSS bumps "
               f"with {len(vss)} on a die of {width:.3f} x {height:.3f} um")
    if not vdd or not vss:
        print(f"bump sources: FAIL, a rail has no feed point ({summary})")
        return 1

    # Sign-off takes each feed point as a square as wide as the strap under it
    if arguments.sources:
        size = arguments.source_size
        if size is None:
            size = max(strap_width for net in ("VDD", "VSS") for _, _, _, strap_width in straps[net])
        write_sources(arguments.sources, "VDD", vdd, size)
        write_sources(arguments.sources, "VSS", vss, size)
        print(f"bump sources: wrote {summary} to {arguments.sources}.VDD.bumps and .VSS.bumps")
        if arguments.config is None:
            return 0

    block = [BEGIN] + render("VDD", vdd) + render("VSS", vss) + [END]
    path = pathlib.Path(arguments.config)
    lines = path.read_text().splitlines()
    if BEGIN not in lines or END not in lines:
        print(f"bump sources: FAIL, {path} has no feed point markers")
        return 1
    first = lines.index(BEGIN)
    last = lines.index(END)
    updated = lines[:first] + block + lines[last + 1:]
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
