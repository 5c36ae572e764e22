#!/usr/bin/env python3
"""Design description of a patched copy of the sources: every RTL and bench file that the copy holds is taken from it,
and the change's define overrides are merged into the product's defines."""

import argparse
import filecmp
import json
import sys
from pathlib import Path


def read_overrides(path):
    overrides = json.loads(Path(path).read_text())
    if not isinstance(overrides, dict) or not overrides:
        raise ValueError(f"{path} must hold an object of NAME: VALUE pairs")
    for name, value in overrides.items():
        if isinstance(value, bool) or not isinstance(value, (str, int)):
            raise ValueError(f"{path}: {name} must be a string or an integer, not {value!r}")
    return {name: str(value) for name, value in overrides.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the product's design description")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--defines", help="the change's define overrides (defines.json)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = Path(args.copy)

    def moved(name):
        candidate = copy / name
        return str(candidate) if candidate.is_file() else name

    original_rtl = list(design["files"])
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    missing = [name for name in design["files"] + design["bench"]["files"] if not Path(name).is_file()]
    if missing:
        print(f"eco_design: error: missing {' '.join(missing)}", file=sys.stderr)
        return 1
    if not any(name.startswith(str(copy)) for name in design["files"]):
        print(f"eco_design: error: no RTL file under {copy}", file=sys.stderr)
        return 1

    # An override may only change a define that the product sets, so that a misspelt name can't pass unseen.
    product_defines = dict(design.get("defines") or {})
    defines = dict(product_defines)
    if args.defines:
        try:
            overrides = read_overrides(args.defines)
        except (ValueError, json.JSONDecodeError) as error:
            print(f"eco_design: error: {error}", file=sys.stderr)
            return 1
        unknown = sorted(set(overrides) - set(defines))
        if unknown:
            print(f"eco_design: error: {args.design} sets no define {' '.join(unknown)}", file=sys.stderr)
            return 1
        for name, value in overrides.items():
            print(f"eco_design: {name} = {value} (was {defines[name]})")
        defines.update(overrides)
        design["defines"] = defines

    rtl_changed = [name for name, new in zip(original_rtl, design["files"])
                   if not filecmp.cmp(name, new, shallow=False)]
    if not rtl_changed and defines == product_defines:
        print("eco_design: error: the change leaves the RTL and its defines as they are", file=sys.stderr)
        return 1

    Path(args.out).write_text(json.dumps(design, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
