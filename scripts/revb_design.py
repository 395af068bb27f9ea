#!/usr/bin/env python3
"""Revision B design description"""

import json
import sys


def main():
    design_path, runs_path, rtl_dir, output_path = sys.argv[1:5]
    with open(design_path) as handle:
        design = json.load(handle)
    with open(runs_path) as handle:
        runs = json.load(handle)

    # Point the RTL files at the patched copy
    design["files"] = [rtl_dir + name[len("rtl"):] if name.startswith("rtl/") else name
                       for name in design["files"]]

    # Take the revision B bench runs
    design["bench"]["plusargs"] = runs["plusargs"]

    with open(output_path, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    print(f"revb: wrote {output_path} with {len(design['files'])} files and "
          f"{len(runs['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
