#!/usr/bin/env python3
# =============================================================================
# eco_design.py : design file of the patched copy
# =============================================================================
"""Prints the design file of the patched copy, with every source and bench
file that lies in the copy named by its path from the project's root."""

import json
import pathlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py COPY/design.json COPY")
    design = json.loads(pathlib.Path(sys.argv[1]).read_text())
    copy = pathlib.Path(sys.argv[2])

    def moved(path):
        if not (copy / path).is_file():
            sys.exit(f"eco_design.py: {path} is not in {copy}")
        return str(copy / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
