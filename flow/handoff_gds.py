# Assembled GDS check

import argparse
import collections
import re
import sys

import klayout.db as db

# DEF orientation as KLayout's quarter turns after a mirror at the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}
# The DEF stream keeps each instance's name in this GDS property
NAME_PROPERTY = 1
failures = 0


def report(passed, text):
    global failures
    print(("PASS " if passed else "FAIL ") + text, flush=True)
    failures += not passed


def block_masters(lef_files):
    masters = {}
    for path in lef_files:
        name = None
        size = None
        block = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, size, block = words[1], None, False
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif name and words == ["END", name]:
                if block:
                    masters[name] = size
                name = None
    return masters


def def_components(path):
    units = None
    components = {}
    statement = ""
    inside = False
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise SystemExit(f"FAIL unparsed component in {path}: {statement[:120]}")
            name, master, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
            statement = ""
    if units is None or not components:
        raise SystemExit(f"FAIL no units or components in {path}")
    return components


def netlist_instances(path, masters):
    pattern = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\(")
    found = {}
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            found[match.group(2)] = match.group(1)
    return found


def gds_instances(layout, cell):
    named = {}
    counts = collections.Counter()
    for instance in cell.each_inst():
        master = layout.cell(instance.cell_index).name
        counts[master] += instance.size()
        name = instance.property(NAME_PROPERTY)
        if name is not None:
            named[str(name)] = instance
    return named, counts


def check_level(layout, cell_name, def_path, netlist_path, masters, label):
    print(f"Checking cell {cell_name} of {label} against {def_path} and {netlist_path}", flush=True)
    cell = layout.cell(cell_name)
    if cell is None:
        report(False, f"{label} has no cell {cell_name}")
        return
    report(not cell.is_empty(), f"{cell_name} in {label} holds layout")
    components = def_components(def_path)
    blocks = {name: value for name, value in components.items() if value[0] in masters}
    netlist = netlist_instances(netlist_path, masters)
    report(netlist == {name: value[0] for name, value in blocks.items()},
           f"{len(netlist)} block instances in the netlist, {len(blocks)} in the DEF, the same names and masters")
    named, counts = gds_instances(layout, cell)

    # Place each partition and SRAM as the DEF does
    for name, (master, x, y, orientation) in sorted(blocks.items()):
        instance = named.get(name)
        if instance is None:
            report(False, f"{name} ({master}) is missing from {cell_name}")
            continue
        found = layout.cell(instance.cell_index)
        width, height = masters[master]
        turns, mirror = ORIENTATIONS[orientation]
        outline = db.DTrans(turns, mirror, db.DVector()) * db.DBox(0, 0, width, height)
        wanted = db.DCplxTrans(db.DTrans(turns, mirror, db.DVector(x - outline.left, y - outline.bottom)))
        transform = instance.dcplx_trans
        placed = (found.name == master and transform.is_mirror() == wanted.is_mirror()
                  and abs(transform.angle - wanted.angle) < 1e-6 and abs(transform.mag - 1) < 1e-9
                  and (transform.disp - wanted.disp).length() < 1e-4)
        state = "empty, the kit has no layout" if found.is_empty() else f"{found.bbox().area() * layout.dbu ** 2:.0f} um2"
        report(placed, f"{name} {found.name} at {transform.to_s()} (DEF {master} {orientation} {x} {y}), {state}")

    # Count every master
    wanted_counts = collections.Counter(value[0] for value in components.values())
    missing = {master: count - counts[master] for master, count in wanted_counts.items() if counts[master] != count}
    report(not missing, f"{sum(wanted_counts.values())} DEF components of {len(wanted_counts)} masters, "
           + (f"GDS counts off by {dict(list(missing.items())[:5])}" if missing else "the same count of each in the GDS"))


def cell_summary(layout, cell):
    _, counts = gds_instances(layout, cell)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return cell.bbox().to_s(), sum(counts.values()), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    # Read the block masters
    masters = block_masters(arguments.lef)
    if arguments.partition not in masters:
        raise SystemExit(f"FAIL no block {arguments.partition} in {arguments.lef}")
    print(f"Block masters: {', '.join(sorted(masters))}", flush=True)

    # Read both streams
    print(f"Reading {arguments.gds}", flush=True)
    assembled = db.Layout()
    assembled.read(arguments.gds)
    print(f"Reading {arguments.partition_gds}", flush=True)
    partition = db.Layout()
    partition.read(arguments.partition_gds)
    tops = [cell.name for cell in assembled.top_cells()]
    report(tops == [arguments.top], f"{arguments.gds} has the one top cell {tops}")

    # Check both levels in the assembled GDS and the partition's own GDS
    check_level(assembled, arguments.top, arguments.top_def, arguments.top_netlist, masters, arguments.gds)
    check_level(assembled, arguments.partition, arguments.partition_def, arguments.partition_netlist, masters,
                arguments.gds)
    check_level(partition, arguments.partition, arguments.partition_def, arguments.partition_netlist, masters,
                arguments.partition_gds)

    # Compare the merged partition with its own GDS
    merged = assembled.cell(arguments.partition)
    own = partition.cell(arguments.partition)
    if merged is not None and own is not None:
        merged_summary = cell_summary(assembled, merged)
        own_summary = cell_summary(partition, own)
        report(merged_summary == own_summary,
               f"{arguments.partition} merged as in {arguments.partition_gds} (box, instances, shapes "
               f"{merged_summary} against {own_summary})")

    print(f"{'FAIL' if failures else 'PASS'} GDS check, {failures} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
