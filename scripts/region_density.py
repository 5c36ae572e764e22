#!/usr/bin/env python3
import argparse
import sys

import check_spares


def main():
    parser = argparse.ArgumentParser(description="placed density of each region that holds standard cells")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", help="LEF files; default: the approved library and the SRAMs")
    args = parser.parse_args()

    try:
        masters = check_spares.read_lef(args.lef or check_spares.default_lefs())
        layout = check_spares.read_def(args.def_file)
        regions = check_spares.derive_regions(layout, masters)
    except check_spares.CheckFailed as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    # fill and decap cells are left out, taps and spares count
    area = {name: 0.0 for name, *_ in regions}
    for component in layout["components"]:
        master = component["master"]
        if master not in masters:
            print(f"error: {master} is in no LEF")
            print("FAIL")
            return 1
        if masters[master]["class"].startswith("BLOCK") or master.startswith(("FILLER", "DECAP")):
            continue
        if component["x"] is None:
            continue
        width, height = check_spares.footprint(component, masters)
        region = check_spares.region_of(check_spares.centre(component, masters), regions)
        if region is not None:
            area[region] += width * height

    for name, x0, y0, x1, y1 in regions:
        print(f"FIGURE density_pct_{name} {100.0 * area[name] / ((x1 - x0) * (y1 - y0)):.1f}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
