# Clock tap report

import argparse
import re
import sys

FIGURES = [("tap spread", "Tap spread"), ("insertion delay", "Insertion delay to the latest register"),
           ("skew", "Skew through the hierarchy")]


def read_corner(path):
    corner = None
    taps = {}
    figures = {}
    internal = None
    registers = None
    for line in open(path):
        line = line.rstrip("\n")
        if match := re.match(r"INFO partition registers at their tap plus ([-0-9.]+) ps$", line):
            internal = float(match.group(1))
        elif match := re.match(r"INFO (\d+) taps, (\d+) register clock pins of clk at (\w+)$", line):
            registers = int(match.group(2))
            corner = match.group(3)
        elif match := re.match(r"(PASS|FAIL) (tap spread|insertion delay|skew) +([-0-9.]+) ps, bar at most ([0-9.]+) ps$", line):
            figures[match.group(2)] = (float(match.group(3)), float(match.group(4)), match.group(1) == "PASS")
        elif match := re.match(r"TAP (\S+) ([-0-9.]+) ps$", line):
            taps[match.group(1)] = float(match.group(2))
        elif line.startswith("FAIL"):
            raise SystemExit(f"FAIL {path}: {line}")
        elif not re.match(r"INFO taps measured at \w+, \d+ bars missed$", line):
            raise SystemExit(f"FAIL unparsed line in {path}: {line}")
    missing = [name for name, _ in FIGURES if name not in figures]
    if corner is None or internal is None or not taps or missing:
        raise SystemExit(f"FAIL {path} lacks the corner, the partition latency, the taps or {missing}")
    return corner, taps, figures, internal, registers


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    # Read each corner's session
    corners = [read_corner(path) for path in arguments.results]
    names = [corner[0] for corner in corners]
    print(f"Read the taps at {', '.join(names)}", flush=True)
    tap_names = sorted(corners[0][1])
    if any(sorted(corner[1]) != tap_names for corner in corners):
        raise SystemExit("FAIL the corners list different taps")

    # Write the tables
    title = "lajes_ils clock taps"
    lines = [title, "=" * len(title), "",
             f"These figures were measured on ``{arguments.database}`` by",
             "``scripts/targets/clock_taps.tcl``, run by ``flow/handoff_taps.tcl`` in one",
             "OpenROAD session for each corner. The timer reads the functional SDC with",
             "propagated clocks and estimates the clock wires on M5, as that script does, so",
             "the figures are not from extracted wires. A partition's registers are counted",
             "at its tap plus the ``max_clock_tree_path`` of the partition's view at the",
             "same corner. The bars are the specification's, applied at every corner.",
             "This file was written by ``flow/handoff_taps.py``.", "",
             "Arrival at each tap, in ps:", ""]
    lines += table([["Tap"] + names] + [[tap] + [f"{corner[1][tap]:.1f}" for corner in corners] for tap in tap_names])
    lines += ["", "Figures, in ps:", ""]
    rows = [["Figure"] + names + ["Bar"]]
    for key, label in FIGURES:
        cells = []
        for corner in corners:
            value, _, passed = corner[2][key]
            cells.append(f"{value:.1f} ({'met' if passed else 'not met'})")
        bars = {corner[2][key][1] for corner in corners}
        rows.append([label] + cells + [f"at most {min(bars):.1f}"])
    rows.append(["Partition clock latency"] + [f"{corner[3]:.1f}" for corner in corners] + [""])
    rows.append(["Register clock pins"] + [f"{corner[4]}" for corner in corners] + [""])
    lines += table(rows)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
