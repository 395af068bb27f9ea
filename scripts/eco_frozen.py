#!/usr/bin/env python3
"""Frozen memories and supply grid"""

import argparse
import re
import sys

MEMORY = re.compile(r"^(fakeram|fakeregfile)")


def read_def(path):
    """Return the memories' places and the supply nets' statements of a DEF."""
    memories = {}
    supplies = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("SPECIALNETS "):
                    section = "specialnets"
                continue
            if line.startswith("END "):
                section = None
                statement = ""
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)(.*);\s*$", statement)
                if not match:
                    raise SystemExit(f"eco_frozen: unread component in {path}: {statement.strip()[:120]}")
                name, cell, rest = match.groups()
                if MEMORY.match(cell):
                    memories[name] = (cell, " ".join(rest.split()))
            else:
                match = re.match(r"\s*- (\S+)", statement)
                if not match:
                    raise SystemExit(f"eco_frozen: unread supply net in {path}: {statement.strip()[:120]}")
                supplies[match.group(1)] = " ".join(statement.split())
            statement = ""
    return memories, supplies


def main():
    parser = argparse.ArgumentParser(description="Compare memories and supply shapes of two layouts.")
    parser.add_argument("reference", help="DEF of the frozen layout")
    parser.add_argument("final", help="DEF to compare with it")
    arguments = parser.parse_args()

    print(f"eco_frozen: reading {arguments.reference}")
    reference_memories, reference_supplies = read_def(arguments.reference)
    print(f"eco_frozen: reading {arguments.final}")
    final_memories, final_supplies = read_def(arguments.final)
    if not reference_memories or not reference_supplies:
        print(f"FAIL  {arguments.reference} holds no memory or no supply net")
        return 1

    failed = False
    changed = [name for name in sorted(set(reference_memories) | set(final_memories))
               if reference_memories.get(name) != final_memories.get(name)]
    for name in changed[:10]:
        print(f"eco_frozen: {name}: {reference_memories.get(name)} became {final_memories.get(name)}")
    verdict = "FAIL" if changed else "PASS"
    failed |= bool(changed)
    print(f"{verdict}  memories: {len(reference_memories)} in the reference, {len(changed)} moved, turned, "
          "swapped, added or removed")

    for net in sorted(set(reference_supplies) | set(final_supplies)):
        reference = reference_supplies.get(net, "")
        final = final_supplies.get(net, "")
        same = reference == final
        failed |= not same
        shapes = reference.count(" NEW ") + 1 if reference else 0
        detail = "" if same else f", first difference at character {next_difference(reference, final)}"
        print(f"{'PASS' if same else 'FAIL'}  supply net {net}: {shapes} shapes in the reference, "
              f"{'unchanged' if same else 'changed'}{detail}")
    return 1 if failed else 0


def next_difference(first, second):
    for index, (one, other) in enumerate(zip(first, second)):
        if one != other:
            return index
    return min(len(first), len(second))


if __name__ == "__main__":
    sys.exit(main())
