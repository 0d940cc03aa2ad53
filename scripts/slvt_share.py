import argparse
import re
import sys
from pathlib import Path

from layout_files import CannotRun, kind, check_views, read_def, read_lef

SLVT = re.compile(r"_ASAP7_75t_SL$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


# cells of a netlist, for a level that has no DEF yet
def netlist_masters(path, masters):
    if not Path(path).is_file():
        raise CannotRun(f"no netlist {path}")
    found = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", Path(path).read_text(), re.M)
    found = [master for master in found if master != "module"]
    unknown = sorted(set(found) - masters.keys())
    if unknown:
        raise CannotRun(f"no LEF view of {', '.join(unknown[:5])} in {path}")
    return found


def share(level, cell_masters, masters, limit):
    cells = [name for name in cell_masters if kind(masters[name]) == "cell"]
    foreign = sorted({name for name in cells if not KIT_CELL.search(name)})
    if foreign:
        raise CannotRun(f"{level}: standard cells outside the kit's naming: {', '.join(foreign[:5])}")
    if not cells:
        raise CannotRun(f"{level}: no standard cells found")
    slvt = sum(1 for name in cells if SLVT.search(name))
    percent = 100.0 * slvt / len(cells)
    return percent, f"{level} {percent:.1f}% ({slvt} of {len(cells)})", percent <= limit


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells at each level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FILE"), required=True,
                        help="a level and its DEF or netlist")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    arguments = parser.parse_args()

    try:
        masters, _ = read_lef(arguments.lef)
        results = []
        for level, path in arguments.level:
            if path.endswith(".def"):
                design = read_def(path)
                check_views(design, masters)
                names = [component["master"] for component in design["components"].values()]
            else:
                names = netlist_masters(path, masters)
            results.append(share(level, names, masters, arguments.limit))
    except CannotRun as error:
        print(f"FAIL slvt-share: cannot run, {error}")
        return 2

    figures = ", ".join(result[1] for result in results)
    over = [result[1].split()[0] for result in results if not result[2]]
    if over:
        print(f"FAIL slvt-share: {figures}, above {arguments.limit:g}% at {', '.join(over)}")
        return 1
    print(f"PASS slvt-share: {figures}, at most {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
