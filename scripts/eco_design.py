#!/usr/bin/env python3
# ==============================================================================
# eco_design.py    Design file of a patched copy, from the root
# ==============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a patched copy's design file at the copy's files.")
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        with open(options.design) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        print(f"FAIL eco design: {error}")
        return 1

    # Paths that the patch already gives from the root stay as they are.
    def moved(path):
        if os.path.normpath(path).startswith(os.path.normpath(options.root) + os.sep):
            return path
        return os.path.join(options.root, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    design["model"] = moved(design["model"])

    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not os.path.exists(path)]
    if missing:
        print(f"FAIL eco design: {len(missing)} files missing, such as {missing[0]}")
        return 1
    with open(options.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco design: {len(design['files'])} RTL files and {len(bench['files'])} bench files under {options.root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
