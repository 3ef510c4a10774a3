# Hand-off manifest

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

STAGES = {
    "gds": "final stage, KLayout stream",
    "assembled-gds": "final stage, KLayout stream with the partition's GDS",
    "netlist": "final stage (``flow/finish.tcl``)",
    "extraction": "final stage extraction (``flow/finish.tcl``)",
    "partition-views": "``make slice-views`` (``flow/abstract.tcl``)",
    "top-views": "``flow/handoff_views.tcl`` with ``final.spef``",
    "constraints": "constraint set",
    "clock-tree": "sourced by ``flow/cts.tcl``",
    "taps": "``flow/handoff_taps.tcl``",
}
CONTENTS = [
    (r"\.lef$", "abstract"),
    (r"\.gds$", "layout"),
    (r"\.slow\.lib$", "timing view at SS"),
    (r"\.typical\.lib$", "timing view at TT"),
    (r"\.fast\.lib$", "timing view at FF"),
    (r"\.v$", "netlist"),
    (r"\.slow\.spef$", "parasitics, SS"),
    (r"\.typical\.spef$", "parasitics, TT"),
    (r"\.fast\.spef$", "parasitics, FF"),
    (r"\.func\.sdc$", "functional mode constraints"),
    (r"\.shift\.sdc$", "scan shift mode constraints"),
    (r"htree.*\.tcl$", "H-tree script"),
    (r"clock_taps\.rpt$", "clock tap report at SS, TT and FF"),
]


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.rstrip("\n")


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def budget_section(path):
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if line.startswith("# Partition ports"):
            end = index
            while end + 1 < len(lines) and lines[end + 1].strip():
                end += 1
            return index + 1, end + 1
    raise SystemExit(f"FAIL no 'Partition ports' section in {path}")


def check_result(path):
    lines = [line.strip() for line in open(path)]
    failed = [line for line in lines if line.startswith("FAIL")]
    passed = [line for line in lines if line.startswith("PASS")]
    if failed or not passed:
        raise SystemExit(f"FAIL the check log {path} has {len(failed)} failures and {len(passed)} passes")
    return len(passed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition-sdc", nargs="+", required=True)
    parser.add_argument("--signoff", nargs="+", default=[], help="LEVEL=REPORT pairs")
    parser.add_argument("--check", nargs="+", required=True, help="LABEL=LOG pairs")
    parser.add_argument("entries", nargs="+", help="NAME:SOURCE:STAGE")
    arguments = parser.parse_args()

    # Record the commit and any uncommitted change
    commit = git("rev-parse", "HEAD")
    changes = [line[3:] for line in git("status", "--porcelain").split("\n") if line.strip()]
    print(f"Commit {commit}, {len(changes)} uncommitted paths", flush=True)

    # List every file with its source and digest
    rows = [["File", "Contents", "Source", "Stage", "SHA-256 (first 16)"]]
    digests = {}
    for entry in arguments.entries:
        name, source, stage = entry.split(":")
        path = os.path.join(arguments.out, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise SystemExit(f"FAIL {path} is missing or empty")
        contents = next((text for pattern, text in CONTENTS if re.search(pattern, name)), None)
        if contents is None or stage not in STAGES:
            raise SystemExit(f"FAIL no description for {name} ({stage})")
        digests[name] = digest(path)
        rows.append([f"``{name}``", contents, f"``{source}``", STAGES[stage], digests[name][:16]])
        print(f"Listed {name}", flush=True)

    title = "Lajes-ILS hand-off"
    lines = [title, "=" * len(title), "",
             "This folder holds the views of Lajes-ILS for chip integration: the partition",
             "``ils_slice``, which is placed four times, and the top ``lajes_ils`` with the four",
             "partitions merged into its GDS. It was written by ``make handoff``, and this",
             "manifest by ``flow/handoff_manifest.py``.", "",
             f"The files come from commit ``{commit}``."]
    if changes:
        lines += ["The work tree had uncommitted changes at the time, in "
                  + ", ".join(f"``{path}``" for path in changes[:12])
                  + (f" and {len(changes) - 12} more paths." if len(changes) > 12 else ".")]
    else:
        lines += ["The work tree had no uncommitted change."]
    lines += ["", "Files", "-----", ""] + table(rows)

    # State the corners of the parasitics
    lines += ["", "Parasitics", "----------", "",
              "The kit gives one set of extraction rules (``rcx_patterns.rules``, a single",
              "model with no process corners), so each level was extracted once. Its SPEF at",
              "SS, TT and FF is that one extraction under three names, and the corners differ",
              "only in their cell views."]

    # Point at the port budgets
    lines += ["", "Port budgets", "------------", "",
              "The partition's port budgets are the input and output delays of the section",
              "\"Partition ports\" of its constraints, against the mean clock arrival of its",
              "registers:", ""]
    for path in arguments.partition_sdc:
        first, last = budget_section(path)
        lines.append(f"- ``{os.path.basename(path)}``, lines {first} to {last}")
    lines += ["", "Every constraint file sources ``/opt/signoff/sdc.tcl`` from the sign-off",
              "installation, which gives ``at_mean_arrival``. It is not in this folder, so",
              "you need that installation, or your own procedure of that name, to read them."]

    # Give the sign-off verdict of the layouts handed over
    lines += ["", "Sign-off and checks", "-------------------", ""]
    for pair in arguments.signoff:
        level, report_path = pair.split("=")
        if not os.path.isfile(report_path):
            lines.append(f"- ``{level}``: no sign-off report at ``{report_path}``, so its sign-off was not read.")
            continue
        report = json.load(open(report_path))
        inputs = report.get("inputs", {})
        layout = next((digest for path, digest in inputs.items() if path.endswith(f"{level}/final.gds")), None)
        same = layout is not None and layout == digests.get(f"{level}.gds")
        lines.append(f"- ``{level}``: sign-off verdict {report['verdict']} in ``{report_path}``, on "
                     + ("the same GDS as handed over." if same else "a GDS other than the one handed over."))
    for pair in arguments.check:
        label, log = pair.split("=")
        passes = check_result(log)
        lines.append(f"- {label}: passed, {passes} items (``{log}``).")
    lines += ["", "The kit has no layout for its SRAMs, so their cells in both GDS files are",
              "empty and only their placement is given. The logs of every session are in",
              "``logs/``."]

    path = os.path.join(arguments.out, "manifest.rst")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"Wrote {path}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
