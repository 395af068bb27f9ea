#!/usr/bin/env python3
"""ECO cell budget"""

import argparse
import re
import sys

# Filler and decap cells are placed anew after every change, by the fill step, and do not count.
FILLER = re.compile(r"^(FILLER|DECAP)")


def read_components(path):
    """Return {name: (cell, x, y, orientation)} from a DEF's COMPONENTS section."""
    components = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+)(.*);\s*$", statement)
            if not match:
                raise SystemExit(f"eco_budget: unread component in {path}: {statement.strip()[:120]}")
            name, cell, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                components[name] = (cell, int(place.group(2)), int(place.group(3)), place.group(4))
            else:
                components[name] = (cell, None, None, None)
            statement = ""
    if not inside:
        raise SystemExit(f"eco_budget: {path} has no COMPONENTS section")
    return components


def main():
    parser = argparse.ArgumentParser(description="Count an ECO's changes against its starting layout.")
    parser.add_argument("start", help="DEF that the ECO started from")
    parser.add_argument("final", help="DEF that the ECO wrote")
    parser.add_argument("--name", default="eco", help="name of the ECO in the report")
    parser.add_argument("--max-changed", type=int, default=400, help="cells added or resized")
    parser.add_argument("--max-moved", type=int, default=1500, help="cells moved")
    parser.add_argument("--list", help="file to list every changed cell in")
    arguments = parser.parse_args()

    print(f"eco_budget: reading {arguments.start}")
    start = read_components(arguments.start)
    print(f"eco_budget: reading {arguments.final}")
    final = read_components(arguments.final)

    def counted(components):
        return {name: entry for name, entry in components.items() if not FILLER.match(entry[0])}

    start = counted(start)
    final = counted(final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1:] != final[name][1:])

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    entry = final.get(name) or start.get(name)
                    handle.write(f"{kind} {name} {entry[0]}\n")

    changed = len(added) + len(resized)
    print(f"eco_budget: {arguments.name}: {len(start)} cells at the start and {len(final)} at the end, fillers aside")
    print(f"eco_budget: {arguments.name}: {len(added)} added, {len(resized)} resized, {len(removed)} removed, "
          f"{len(moved)} moved")
    failed = False
    for label, value, limit in (("added or resized", changed, arguments.max_changed),
                                ("moved", len(moved), arguments.max_moved)):
        verdict = "PASS" if value <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {arguments.name} cells {label}: {value} (limit {limit})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
