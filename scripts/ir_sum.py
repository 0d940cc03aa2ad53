import argparse
import json
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


# drop per supply net from the ir check of a sign-off report, in percent of the supply
def drops(level, path):
    if not Path(path).is_file():
        raise CannotRun(f"no report {path}")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    nets = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?)\s*%", item.get("text", ""))
        if not match:
            raise CannotRun(f"{level} {name} gives no figure: {item.get('text', '')!r}")
        nets[name.split("/", 1)[1]] = float(match.group(1))
    if not nets:
        raise CannotRun(f"{path} has no drop per net")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CannotRun(f"{path} has no ir_drop_pct figure")
    if abs(float(figure) - max(nets.values())) > 1e-3:
        raise CannotRun(f"{path}: ir_drop_pct {figure} is not the worst net ({max(nets.values())})")
    return nets


def main():
    parser = argparse.ArgumentParser(description="static IR drop per rail with the levels added")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply per rail")
    arguments = parser.parse_args()

    try:
        found = {level: drops(level, path) for level, path in arguments.level}
        rails = set().union(*(nets.keys() for nets in found.values()))
        missing = [f"{rail} at {level}" for rail in sorted(rails) for level, nets in found.items() if rail not in nets]
        if missing:
            raise CannotRun(f"no figure for {', '.join(missing)}")
    except CannotRun as error:
        print(f"FAIL ir-sum: cannot run, {error}")
        return 2

    totals = {rail: sum(nets[rail] for nets in found.values()) for rail in sorted(rails)}
    figure = ", ".join(f"{rail} {total:.3f}% (" + " + ".join(f"{level} {found[level][rail]:.3f}" for level in found) + ")"
                       for rail, total in totals.items())
    over = [rail for rail, total in totals.items() if total > arguments.limit]
    if over:
        print(f"FAIL ir-sum: {figure}; above {arguments.limit:g}% on {', '.join(over)}")
        return 1
    print(f"PASS ir-sum: {figure}, each at most {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
