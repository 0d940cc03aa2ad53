import argparse
import re
import sys
from pathlib import Path

from layout_files import CannotRun, box, kind, check_views, read_def, read_lef


def setting(path, name):
    if not Path(path).is_file():
        raise CannotRun(f"no settings file {path}")
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)\s*$", Path(path).read_text(), re.M)
    if not match:
        raise CannotRun(f"{path} sets no {name}")
    return float(match.group(1))


def union_area(boxes):
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="standard-cell utilization of a block over its core less macros and halos")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="flow settings that set macro_halo")
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--band", type=float, required=True, help="points either side of the target")
    arguments = parser.parse_args()

    try:
        halo_um = setting(arguments.settings, "macro_halo")
        masters, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        check_views(design, masters)
        units = design["units"]
        if not design["rows"]:
            raise CannotRun(f"{arguments.def_file} has no rows")
        rows = []
        for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
            if site not in sites:
                raise CannotRun(f"no LEF view of site {site}")
            width, height = (round(value * units) for value in sites[site])
            rows.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

        cell_area, counts, halos = 0, {"cell": 0, "tap": 0, "fill": 0}, []
        halo = round(halo_um * units)
        for name, component in design["components"].items():
            master = masters[component["master"]]
            group = kind(master)
            if group == "macro":
                x0, y0, x1, y1 = box(name, component, masters, units)
                halos.append((max(core[0], x0 - halo), max(core[1], y0 - halo), min(core[2], x1 + halo), min(core[3], y1 + halo)))
            elif group in counts:
                counts[group] += 1
                if group != "fill":
                    cell_area += master["size"][0] * master["size"][1]
            else:
                raise CannotRun(f"{name} is a {master['class']}, neither a cell, tap, fill nor macro")
    except CannotRun as error:
        print(f"FAIL utilization: cannot run, {error}")
        return 2

    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units**2
    blocked = union_area(halos) / units**2
    percent = 100.0 * cell_area / (core_area - blocked)
    figure = (f"{percent:.1f}% ({cell_area:.1f} um2 of {counts['cell']} cells and {counts['tap']} taps over "
              f"{core_area:.1f} um2 core less {blocked:.1f} um2 of {len(halos)} macros with {halo_um:g} um halos)")
    low, high = arguments.target - arguments.band, arguments.target + arguments.band
    if not low <= percent <= high:
        print(f"FAIL utilization: {figure}, outside {low:g} to {high:g}%")
        return 1
    print(f"PASS utilization: {figure}, within {low:g} to {high:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
