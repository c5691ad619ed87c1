#!/usr/bin/env python3
# ============================================================================
# eco_sources.py - point a patched copy's design.json at its files
# ============================================================================
"""Rewrite the RTL and bench paths of SRC/design.json so that they name the
copies under SRC. Data folders stay in the project, since no patch touches
them. Exits 1 if a named file is missing from the copy."""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_sources.py SRC_DIR")
    src = sys.argv[1].rstrip("/")
    path = os.path.join(src, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    missing = []

    def moved(name):
        target = os.path.join(src, name)
        if not os.path.isfile(target):
            missing.append(target)
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    if missing:
        sys.exit("eco_sources: missing " + " ".join(missing))

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_sources: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {src}")


if __name__ == "__main__":
    main()
