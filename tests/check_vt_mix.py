"""Share of SLVT cells among the standard cells of a moresca_dpd database."""
import argparse
import os
import re
import sys

import odb

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
DEFAULT_DATABASE = os.path.join(ROOT, "build", "flow", "results", "asap7", "moresca_dpd", "base", "6_final.odb")
SLVT_LIMIT = 35.0

# Fill, decap and tap cells carry no logic and come in every threshold, so they stay out of the mix.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
THRESHOLDS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"), ("SRAM", "_SRAM"))


def threshold(master_name):
    for name, suffix in THRESHOLDS:
        if master_name.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="SLVT share by count, percent")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL: no database {args.database}")
        print("Vt mix check: FAIL")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    spares = {name: 0 for name, _ in THRESHOLDS}
    counts = {name: 0 for name, _ in THRESHOLDS}
    areas = {name: 0.0 for name, _ in THRESHOLDS}
    excluded = 0
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if PHYSICAL_ONLY.match(master.getName()):
            excluded += 1
            continue
        name = threshold(master.getName())
        if name is None:
            unknown.add(master.getName())
            continue
        counts[name] += 1
        if inst.getName().startswith("spare_"):
            spares[name] += 1
        areas[name] += master.getWidth() * master.getHeight() / units / units

    total_count = sum(counts.values())
    total_area = sum(areas.values())
    failures = []
    if unknown:
        failures.append(f"no threshold for {len(unknown)} masters: {' '.join(sorted(unknown)[:8])}")
    if total_count == 0:
        failures.append("no standard cells found")
        total_count = total_area = 1

    print(f"database {args.database}")
    print(f"{excluded} fill, decap and tap cells left out")
    print(f"{'Vt':6} {'cells':>8} {'count %':>8} {'area um2':>10} {'area %':>7}")
    for name, _ in THRESHOLDS:
        if name == "SRAM" and counts[name] == 0:
            continue
        print(f"{name:6} {counts[name]:8d} {100 * counts[name] / total_count:8.1f} "
              f"{areas[name]:10.1f} {100 * areas[name] / total_area:7.1f}")
    print(f"{'total':6} {sum(counts.values()):8d} {'':8} {sum(areas.values()):10.1f}")
    if sum(spares.values()):
        print("spare cells, counted above: " + ", ".join(f"{count} {name}" for name, count in spares.items() if count))

    share = 100 * counts["SLVT"] / total_count
    if share > args.limit:
        failures.append(f"SLVT share {share:.1f}% of cells is above {args.limit:g}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("Vt mix check:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
