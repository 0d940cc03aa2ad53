import argparse
import fnmatch
import sys
from itertools import combinations

from layout_files import CannotRun, box, kind, check_views, read_def, read_lef


# gap between two boxes that face each other across one axis, with the length of their common edge
def facing(first, second):
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    if overlap_x > 0 and overlap_y > 0:
        return "overlap", 0, 0, None
    if overlap_y > 0:
        left, right = sorted((first, second))
        return "x", right[0] - left[2], overlap_y, (left[2], max(first[1], second[1]), right[0], min(first[3], second[3]))
    if overlap_x > 0:
        low, high = sorted((first, second), key=lambda b: b[1])
        return "y", high[1] - low[3], overlap_x, (max(first[0], second[0]), low[3], min(first[2], second[2]), high[1])
    return None


def beyond(block, other, side):
    along_y = other[1] < block[3] and block[1] < other[3]
    along_x = other[0] < block[2] and block[0] < other[2]
    return {"west": along_y and other[2] <= block[0], "east": along_y and other[0] >= block[2],
            "south": along_x and other[3] <= block[1], "north": along_x and other[1] >= block[3]}[side]


def inside(inner, outer):
    return inner[0] < outer[2] and outer[0] < inner[2] and inner[1] < outer[3] and outer[1] < inner[3]


# distance from each side of a box to the die outline, along that side's normal, where no other
# partition stands between them
def edge_gaps(block, outline, neighbours):
    segments = list(zip(outline, outline[1:] + outline[:1]))
    gaps = {}
    for side in ("west", "east", "south", "north"):
        if any(beyond(block, other, side) for other in neighbours):
            continue
        found = []
        for (x0, y0), (x1, y1) in segments:
            if x0 == x1 and side in ("west", "east") and min(y0, y1) < block[3] and max(y0, y1) > block[1]:
                distance = block[0] - x0 if side == "west" else x0 - block[2]
            elif y0 == y1 and side in ("south", "north") and min(x0, x1) < block[2] and max(x0, x1) > block[0]:
                distance = block[1] - y0 if side == "south" else y0 - block[3]
            else:
                continue
            if distance >= 0:
                found.append(distance)
        gaps[side] = min(found) if found else None
    return gaps


def main():
    parser = argparse.ArgumentParser(description="channel widths between the partitions of a top level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition", required=True, help="pattern of the partition instances")
    parser.add_argument("--count", type=int, required=True, help="partitions expected")
    parser.add_argument("--limit", type=float, required=True, help="widest channel in um")
    arguments = parser.parse_args()

    try:
        masters, _ = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        check_views(design, masters)
        units = design["units"]
        blocks, others = {}, {}
        for name, component in design["components"].items():
            if kind(masters[component["master"]]) != "macro":
                continue
            if fnmatch.fnmatchcase(name, arguments.partition):
                blocks[name] = box(name, component, masters, units)
            else:
                others[name] = box(name, component, masters, units)
        if len(blocks) != arguments.count:
            raise CannotRun(f"found {len(blocks)} partitions matching {arguments.partition}, expected {arguments.count}")
    except CannotRun as error:
        print(f"FAIL channels: cannot run, {error}")
        return 2

    channels, slots, faults = [], [], []
    for (name_a, box_a), (name_b, box_b) in combinations(sorted(blocks.items()), 2):
        found = facing(box_a, box_b)
        if found is None:
            continue
        axis, gap, length, between = found
        pair = f"{name_a}-{name_b}"
        if axis != "overlap" and any(inside(other, between) for name, other in blocks.items() if name not in (name_a, name_b)):
            continue
        if axis == "overlap":
            faults.append(f"{pair} overlap")
            continue
        # a gap that holds a macro is a placement slot of the top, not a routing channel
        held = sorted(name for name, other in others.items() if gap > 0 and inside(other, between))
        if held:
            slots.append(f"{pair} {gap / units:.3f} um ({', '.join(held)})")
            continue
        channels.append((gap / units, pair))
        if gap / units > arguments.limit:
            faults.append(f"{pair} {gap / units:.3f} um")

    for name, block in sorted(blocks.items()):
        gaps = edge_gaps(block, design["die"], [other for other_name, other in blocks.items() if other_name != name])
        words = ", ".join(f"{side} {value / units:.3f}" for side, value in gaps.items() if value is not None)
        print(f"note: {name} to the die edge (not a channel): {words} um")
    for slot in slots:
        print(f"note: slot, not a channel: {slot}")

    if not channels:
        print("FAIL channels: no two partitions face each other")
        return 1
    figure = ", ".join(f"{pair} {width:.3f} um" for width, pair in channels)
    if faults:
        print(f"FAIL channels: {figure}; wider than {arguments.limit:g} um or overlapping: {', '.join(faults)}")
        return 1
    print(f"PASS channels: {figure}, each at most {arguments.limit:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
