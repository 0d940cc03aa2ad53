import argparse
import re
import sys
from pathlib import Path


# the L's inner corner moved west by whole sites, for the floorplan check's bad case
def main():
    parser = argparse.ArgumentParser(description="copy a DEF with its notch corner moved west")
    parser.add_argument("--sites", type=int, default=1)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    area = re.search(r"^DIEAREA (.*?);", text, re.M)
    row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+", text, re.M)
    if not area or not row:
        sys.exit(f"{arguments.source}: no DIEAREA or ROW")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    inner = [point for point in points if min(xs) < point[0] < max(xs) and min(ys) < point[1] < max(ys)]
    if len(points) != 6 or len(inner) != 1:
        sys.exit(f"{arguments.source}: die outline {points} is not an L")
    shift = arguments.sites * int(row.group(1))
    moved = [(x - shift, y) if x == inner[0][0] else (x, y) for x, y in points]
    outline = " ".join(f"( {x} {y} )" for x, y in moved)
    Path(arguments.target).write_text(text[:area.start()] + f"DIEAREA {outline} ;" + text[area.end():])
    print(f"notch corner moved from {inner[0]} by {shift} units west")


if __name__ == "__main__":
    main()
