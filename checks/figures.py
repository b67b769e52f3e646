#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# figures.py    Layout figures of both levels against their targets
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

from pending import Verdicts, read_pending

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# A utilization figure meets its target when it rounds to the target's
# whole percent.
TARGETS = {
    "swb_slice": {"utilization": 62.0, "signal_metal": 6, "supply_metal": 6},
    "swb_top": {"utilization": 64.0, "signal_metal": 7, "supply_metal": 9},
}
UTILIZATION_TOLERANCE = 0.5
SLVT_MAX_PCT = 25.0
GATED_MIN_PCT = 95.0
CHANNEL_MAX_UM = 12.0
SLICE_COPIES = 4

FIELDS = ("level", "layout", "cells", "taps", "slvt_cells", "flops", "flops_gated", "macros",
          "blocks", "utilization_pct", "channels_um", "signal_wired_nets", "signal_top_metal",
          "supply_top_metal")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] not in FIELDS:
            raise ValueError(f"{path}: unreadable line '{line}'")
        figures[fields[0]] = fields[1]
    missing = [field for field in FIELDS if field not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True, type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    verdicts = Verdicts(read_pending(arguments.pending))
    levels = {}
    for level, path in (("swb_slice", arguments.slice), ("swb_top", arguments.top)):
        try:
            levels[level] = read_figures(path)
        except (OSError, ValueError) as error:
            verdicts.fail(f"figures.{level}", str(error))
    if len(levels) < 2:
        print(f"figures: FAIL ({verdicts.failed} failed)")
        return 1

    # Cell counts
    own = {level: int(figures["cells"]) for level, figures in levels.items()}
    copies = int(levels["swb_top"]["blocks"])
    if copies != SLICE_COPIES:
        verdicts.fail("figures.swb_top.blocks", f"{copies} slice copies placed, wanted {SLICE_COPIES}")
    total = own["swb_top"] + copies * own["swb_slice"]
    for level, figures in levels.items():
        verdicts.line("INFO", f"figures.{level}.cells",
                      f"{own[level]:,} placed standard cells, {int(figures['taps']):,} of them tap cells, "
                      f"from {figures['layout']}")
    verdicts.line("INFO", "figures.all.cells",
                  f"{total:,} placed standard cells in all ({own['swb_top']:,} + {copies} x {own['swb_slice']:,})")

    for level, figures in levels.items():
        target = TARGETS[level]
        logic = int(figures["cells"]) - int(figures["taps"])

        slvt = 100.0 * int(figures["slvt_cells"]) / max(logic, 1)
        verdicts.judge(f"figures.{level}.slvt", slvt <= SLVT_MAX_PCT,
                       f"SLVT {slvt:.1f}% of {logic:,} cells without taps, at most {SLVT_MAX_PCT:g}%")

        gated = 100.0 * int(figures["flops_gated"]) / max(int(figures["flops"]), 1)
        verdicts.judge(f"figures.{level}.gating", gated >= GATED_MIN_PCT,
                       f"{figures['flops_gated']} of {figures['flops']} flops behind a clock gate "
                       f"({gated:.1f}%), at least {GATED_MIN_PCT:g}%")

        utilization = float(figures["utilization_pct"])
        verdicts.judge(f"figures.{level}.utilization",
                       abs(utilization - target["utilization"]) < UTILIZATION_TOLERANCE,
                       f"utilization {utilization:.2f}% against {target['utilization']:g}%")

        signal = int(figures["signal_top_metal"])
        supply = int(figures["supply_top_metal"])
        wired = int(figures["signal_wired_nets"])
        note = "" if wired else ", pins only (no signal wires in the layout)"
        verdicts.judge(f"figures.{level}.layers",
                       0 < signal <= target["signal_metal"] and 0 < supply <= target["supply_metal"],
                       f"signals up to M{signal} (M{target['signal_metal']} allowed){note}, "
                       f"supplies up to M{supply} (M{target['supply_metal']} allowed)")

    channels = levels["swb_top"]["channels_um"]
    widths = [float(width) for width in channels.split(",")] if channels != "-" else []
    if len(widths) != SLICE_COPIES - 1:
        verdicts.fail("figures.swb_top.channels", f"{len(widths)} channels between slices, wanted {SLICE_COPIES - 1}")
    else:
        verdicts.judge("figures.swb_top.channels", all(0.0 <= width <= CHANNEL_MAX_UM for width in widths),
                       f"channels between slices {', '.join(f'{width:.2f}' for width in widths)} um, "
                       f"at most {CHANNEL_MAX_UM:g} um")

    verdicts.stale(("figures.",))
    summary = f"figures: {'FAIL' if verdicts.failed else 'PASS'} ({verdicts.failed} failed)"
    print(summary)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(verdicts.lines + [summary]) + "\n")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
