#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_summary.py    Flat timing results against the pending list
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

from pending import Verdicts, read_pending

# Setup at the slow corner and hold at the fast one, in both modes
SESSIONS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
FIELDS = ("mode", "corner", "check", "parasitics", "worst_slack_ps", "total_negative_ps",
          "violating_endpoints", "endpoints", "unannotated_drivers")


def read_session(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        if name not in FIELDS or not value.strip():
            raise ValueError(f"{path}: unreadable line '{line}'")
        figures[name] = value.strip()
    missing = [field for field in FIELDS if field not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for field in ("worst_slack_ps", "total_negative_ps"):
        figures[field] = float(figures[field])
    for field in ("violating_endpoints", "endpoints", "unannotated_drivers"):
        figures[field] = int(figures[field])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    verdicts = Verdicts(read_pending(arguments.pending))
    rows = []
    for mode, corner, check in SESSIONS:
        key = f"flat.{mode}.{check}"
        path = arguments.dir / f"flat_{mode}_{corner}.txt"
        try:
            figures = read_session(path)
        except (OSError, ValueError) as error:
            verdicts.fail(key, str(error))
            continue
        if (figures["mode"], figures["corner"], figures["check"]) != (mode, corner, check):
            verdicts.fail(key, f"{path} holds {figures['mode']} {figures['corner']} {figures['check']}")
            continue
        worst = figures["worst_slack_ps"]
        verdicts.judge(key, worst >= 0.0,
                       f"{check} at {corner}: worst {worst:.1f} ps, {figures['violating_endpoints']} of "
                       f"{figures['endpoints']} endpoints violating")
        rows.append(f"{mode:<6} {corner:<6} {check:<6} {worst:>10.1f} {figures['total_negative_ps']:>12.1f} "
                    f"{figures['violating_endpoints']:>10} {figures['endpoints']:>10} {figures['unannotated_drivers']:>12}  "
                    f"{figures['parasitics']}")

    verdicts.stale(("flat.",))
    summary = f"flat timing: {'FAIL' if verdicts.failed else 'PASS'} ({verdicts.failed} failed)"
    print(summary)
    header = (f"{'mode':<6} {'corner':<6} {'check':<6} {'worst ps':>10} {'total ps':>12} {'violating':>10} "
              f"{'endpoints':>10} {'unannotated':>12}  parasitics")
    (arguments.dir / "summary.txt").write_text("\n".join([header, *rows, "", *verdicts.lines, summary]) + "\n")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
