#!/usr/bin/env python3
"""Design description of a patched copy of the sources: every RTL and bench file that the copy holds is taken from it."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the product's design description")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = Path(args.copy)

    def moved(name):
        candidate = copy / name
        return str(candidate) if candidate.is_file() else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    missing = [name for name in design["files"] + design["bench"]["files"] if not Path(name).is_file()]
    if missing:
        print(f"eco_design: error: missing {' '.join(missing)}", file=sys.stderr)
        return 1
    if not any(name.startswith(str(copy)) for name in design["files"]):
        print(f"eco_design: error: no RTL file under {copy}", file=sys.stderr)
        return 1
    Path(args.out).write_text(json.dumps(design, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
