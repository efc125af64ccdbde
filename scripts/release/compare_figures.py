#!/usr/bin/env python3
"""Print sign-off figures of two runs side by side as an RST table.

Usage: compare_figures.py OLD_REPORT NEW_REPORT [--old-name NAME] [--new-name NAME] [FIGURE ...]

Each report is the report.json that `signoff run` writes. Slacks are compared as a difference in ps, every other
figure as a change in percent. A figure that either report lacks, or that is not a
number, stops the script with an error, so that a table is never printed with a gap.
"""
import argparse
import json
import sys

DEFAULT_FIGURES = [
    ("cell_area_um2", "cell area, um2", 1.0, "{:,.1f}"),
    ("macro_area_um2", "macro area, um2", 1.0, "{:,.1f}"),
    ("placed_cells", "routed cells", 1.0, "{:,.0f}"),
    ("utilisation_pct", "utilization, %", 1.0, "{:.2f}"),
    ("die_area_um2", "die area, um2", 1.0, "{:,.1f}"),
    ("power_mw", "TT power, workload, mW", 1.0, "{:.2f}"),
    ("clock_power_mw", "of it, clock network, mW", 1.0, "{:.2f}"),
    ("internal_power_mw", "internal, mW", 1.0, "{:.2f}"),
    ("switching_power_mw", "switching, mW", 1.0, "{:.2f}"),
    ("leakage_power_mw", "leakage, mW", 1.0, "{:.3f}"),
    ("macro_power_mw", "of it, SRAM macros, mW", 1.0, "{:.2f}"),
    ("clock_skew_ns", "clk skew over the registers, ps", 1000.0, "{:.1f}"),
    ("port_skew_ns", "port skew, ps", 1000.0, "{:.1f}"),
    ("clock_slew_ps", "clock slew, ps", 1.0, "{:.1f}"),
    ("setup_slack_ns", "worst setup, ps", 1000.0, "{:+.1f}"),
    ("hold_slack_ns", "worst hold, ps", 1000.0, "{:+.1f}"),
    ("ir_drop_pct", "static IR drop, %", 1.0, "{:.2f}"),
    ("wire_length_um", "wire length, um", 1.0, "{:,.0f}"),
]


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL compare_figures: cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"FAIL compare_figures: {path} has no figures")
    return figures


def value(figures, name, path):
    if name not in figures:
        sys.exit(f"FAIL compare_figures: {path} has no figure {name}")
    figure = figures[name]
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        sys.exit(f"FAIL compare_figures: figure {name} of {path} is not a number: {figure!r}")
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("figures", nargs="*")
    args = parser.parse_intermixed_args()

    wanted = DEFAULT_FIGURES
    if args.figures:
        known = {entry[0]: entry for entry in DEFAULT_FIGURES}
        wanted = [known.get(name, (name, name[:-3] + ", ps", 1000.0, "{:+.1f}") if name.endswith("_ns")
                            else (name, name, 1.0, "{:g}")) for name in args.figures]
    old = load(args.old)
    new = load(args.new)
    rows = []
    for name, label, scale, form in wanted:
        before = value(old, name, args.old) * scale
        after = value(new, name, args.new) * scale
        if "slack" in name:
            change = f"{after - before:+.1f} ps"
        else:
            change = "-" if before == 0 else f"{100.0 * (after - before) / abs(before):+.1f}%"
        rows.append((label, form.format(before), form.format(after), change))

    header = ("figure", args.old_name, args.new_name, "change")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
