#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_design.py : design file of the patched copy
# ---------------------------------------------------------------------------
"""usage: eco_design.py COPY OUTPUT

Writes the copy's design.json with every RTL, bench and model path that
the copy holds pointed into it, relative to the project's root. Test data
and the specification stay the project's own."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    copy, output = sys.argv[1:]
    design = json.load(open(os.path.join(copy, "design.json")))

    def moved(path):
        inside = os.path.join(copy, path)
        if not os.path.isfile(inside):
            sys.exit(f"eco_design: {path} is not in the copy")
        return inside

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
