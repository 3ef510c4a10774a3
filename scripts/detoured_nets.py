# List the signal nets whose routed wire exceeds its pins' half-perimeter
# Usage: openroad -python -no_init -exit scripts/detoured_nets.py DATABASE LIMIT_UM LIST
# Writes one net name and its excess in um per line. The wire length is read
# through the database's Python interface, which the Tcl one lacks.
import sys

from openroad import Design, Tech

database, limit_um, listing = sys.argv[1], float(sys.argv[2]), sys.argv[3]
# The technology object must outlive the design, or the first call crashes
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
rows = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    xs, ys = [], []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    if len(xs) < 2:
        continue
    excess = (net.getWire().getLength() - (max(xs) - min(xs) + max(ys) - min(ys))) / dbu
    if excess > limit_um:
        rows.append((excess, net.getName()))
rows.sort(reverse=True)
with open(listing, "w") as out:
    for excess, name in rows:
        out.write(f"{name} {excess:.1f}\n")
print(f"Nets over {limit_um:.0f} um beyond their half-perimeter: {len(rows)}, {sum(r[0] for r in rows):.1f} um in all")
