#!/usr/bin/env python3
"""Writes a short excerpt of a sign-off report.json for runs/: each check's
verdict with its failing items and notes, the main figures, and the verdict.
The excerpt says which run and command it comes from."""

import argparse
import json
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "clock_slew_ps", "ir_drop_pct", "power_mw", "utilisation_pct", "die_width_um", "die_height_um",
           "placed_cells", "all_levels_cells", "drc_violations", "router_violations", "lines_percent",
           "branches_percent", "mutants_percent", "control_mutants_percent", "bench_symbols_per_cycle",
           "bench_latency_cycles", "cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--title", required=True, help="first line: what the excerpt is of")
    parser.add_argument("--command", required=True, help="the sign-off command line that made the report")
    args = parser.parse_args()

    report = json.load(open(args.report, encoding="utf-8"))
    lines = [args.title, f"({args.command};",
             "written by scripts/signoff_excerpt.py from report.json: each check's verdict,",
             "its failing items and notes, the main figures and the verdict)", ""]
    figures = {}
    for name, check in report["checks"].items():
        status = check["status"].upper()
        lines.append(f"{status:6} {name}")
        for item in check.get("items", []):
            if isinstance(item, dict) and item.get("status") not in (None, "pass"):
                lines.append(f"         {item.get('status')} {item.get('name', '')}: {item.get('detail', item.get('text', ''))}")
        for note in check.get("notes", []):
            lines.append(f"         note: {note}")
        for key, figure in check.get("figures", {}).items():
            figures[key] = figure["value"]
    for key in FIGURES:
        if key in figures:
            value = figures[key]
            lines.append(f"figure {key} = {round(value, 6) if isinstance(value, float) else value}")
    lines.append(f"SIGNOFF {report['verdict']} {report.get('name', '')}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
