import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
FLIPS_X = {"FN", "S"}
PHYSICAL = {"CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST", "CORE ANTENNACELL"}


# a braced value may run over several lines
def read_settings(path):
    settings = {}
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        match = re.match(r"set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            while value.count("{") > value.count("}"):
                value += " " + next(lines).strip()
            words = tcl_list(value)
            settings[match.group(1)] = words[0] if len(words) == 1 else value
    return settings


def tcl_list(text):
    words, depth, current = [], 0, ""
    for char in text.strip():
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_lefs(paths):
    masters = {}
    sites = {}
    name = None
    in_pin = None
    site = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and in_pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = words[1]
                masters[name]["pins"][in_pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "USE" and in_pin:
                masters[name]["pins"][in_pin]["use"] = words[1]
            elif words[0] == "RECT" and in_pin:
                masters[name]["pins"][in_pin]["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == in_pin:
                    in_pin = None
                elif words[1] == name:
                    name = None
    return masters, sites


def read_netlist(path, masters):
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", Path(path).read_text(), re.M):
        master, name = match.groups()
        if master in masters:
            cells[name.lstrip("\\")] = master
    return cells


def read_def(path):
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area)]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))
    design["outline"] = points if len(points) > 2 else []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append(tuple(int(value) for value in (x, y, count_x, count_y, step_x, step_y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orientation, status)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name.group(1).replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "place": tuple(int(value) for value in place.groups()[:2]) if place else None,
            "shapes": [(layer, *(int(value) for value in rest)) for layer, *rest in shapes],
        }

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", special.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+")[0]
        terminals = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name.group(1).replace("\\", "")] = terminals
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", entry))
    return design


class Layout:
    def __init__(self, arguments):
        self.settings = read_settings(arguments.settings)
        self.masters, sites = read_lefs(arguments.lef)
        self.design = read_def(arguments.def_file)
        self.units = self.design["units"]
        self.site_width, self.row_height = (round(value * self.units) for value in sites[self.settings["site"]])
        self.die = self.design["die"]
        self.rows = [(x, y, x + (count_x - 1) * step_x + self.site_width, y + (count_y - 1) * step_y + self.row_height)
                     for x, y, count_x, count_y, step_x, step_y in self.design["rows"]]
        self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[3] for row in self.rows))
        self.halo = self.dbu(self.settings["macro_halo"])
        self.notch = notch_corner(self.die, self.design["outline"])
        self.macros = {}
        self.failures = []
        self.notes = []

    def dbu(self, microns):
        return round(float(microns) * self.units)

    def microns(self, value):
        return value / self.units

    def size(self, master):
        return tuple(round(value * self.units) for value in self.masters[master]["size"])

    def expect(self, condition, failure):
        if not condition:
            self.failures.append(failure)
        return condition


# the concave corner of an L whose north-east quarter is cut away, or None for a rectangle
def notch_corner(die, outline):
    if not outline:
        return None
    inner = [point for point in outline if die[0] < point[0] < die[2] and die[1] < point[1] < die[3]]
    if len(outline) != 6 or len(inner) != 1 or (die[2], die[3]) in outline:
        raise SystemExit(f"die outline {outline} is not an L cut in the north-east")
    return inner[0]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_level(layer):
    return int(layer[1:])


def check_core(layout):
    margin = layout.dbu(layout.settings["core_margin"])
    inset = (margin, margin, -margin, -margin)
    layout.expect(all(abs(layout.core[side] - layout.die[side] - inset[side]) <= layout.site_width for side in range(4)),
                  f"core {tuple(layout.microns(value) for value in layout.core)} is not the die less {layout.microns(margin)} um")


# west or east, from the middle of the signal pins and the placed orientation
def pin_side(layout, master, placed):
    pins = [rect for pin in layout.masters[master]["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    middle = sum((rect[0] + rect[2]) / 2 for rect in pins) / len(pins)
    west = (middle < layout.masters[master]["size"][0] / 2) != (placed in FLIPS_X)
    return "west" if west else "east"


def component_box(layout, name):
    master, x, y, placed, status = layout.design["components"][name]
    width, height = layout.size(master)
    if placed in {"W", "E", "FW", "FE"}:
        width, height = height, width
    return (x, y, x + width, y + height)


# banks and memories fixed and apart, and the memories of each pair, in name order, facing each other
def check_blocks(layout):
    settings, components = layout.settings, layout.design["components"]
    for name, component in components.items():
        if component[0] in layout.masters and layout.masters[component[0]]["class"] == "BLOCK":
            layout.macros[name] = component_box(layout, name)
            layout.expect(component[4] in {"FIXED", "FIRM", "COVER"}, f"{name} is {component[4]}, not fixed")
    boxes = list(layout.macros.items())
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            layout.expect(not overlap(box, other_box), f"{name} overlaps {other}")

    memories = sorted(name for name, component in components.items() if component[0] == settings["memory_master"])
    layout.expect(len(memories) % 2 == 0, f"{len(memories)} {settings['memory_master']} instances do not make pairs")
    for first, second in zip(memories[0::2], memories[1::2]):
        west, east = sorted((first, second), key=lambda name: components[name][1])
        for name, toward in ((west, "east"), (east, "west")):
            facing = pin_side(layout, components[name][0], components[name][3])
            layout.expect(facing == toward, f"{name} has its pins facing {facing}, away from its partner")


# A 1.6:1 box, as high as two banks, the channel, the strip and the margins, with the notch
# exactly its north-east quarter. Even site and row counts make the halves exact, so the height may
# stand up to two rows above the need and the width within one site of the ratio.
def check_outline(layout):
    settings, die = layout.settings, layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    bank_height = layout.size(settings["bank_master"])[1]
    needed = 2 * bank_height + layout.dbu(settings["bank_channel"]) + layout.dbu(settings["north_strip"]) \
        + 2 * layout.dbu(settings["core_margin"])
    ratio = float(settings["outline_ratio"])
    layout.expect(abs(width - ratio * height) <= layout.site_width,
                  f"outline {layout.microns(width)} x {layout.microns(height)} um is {width / height:.4f}:1, "
                  f"more than one site off {ratio}:1")
    layout.expect(0 <= height - needed < 2 * layout.row_height,
                  f"outline height {layout.microns(height)} um is not within a row pair above the "
                  f"{layout.microns(needed)} um that the banks, channel, strip and margins need")
    middle = (die[0] + width / 2, die[1] + height / 2)
    layout.expect(layout.notch is not None and tuple(layout.notch) == middle,
                  f"notch corner {tuple(layout.microns(value) for value in layout.notch or ())} is not the middle "
                  f"({layout.microns(middle[0])}, {layout.microns(middle[1])}) of the box")
    layout.notes.append(f"outline {layout.microns(width)} x {layout.microns(height)} um, {width / height:.4f}:1, "
                        f"notch corner at ({layout.microns(middle[0])}, {layout.microns(middle[1])})")


# each macro flush with its corner of the core, mirrored so that its pins face the core
def check_macros(layout):
    settings, core = layout.settings, layout.core
    places = [tcl_list(place) for place in tcl_list(settings["macro_places"])]
    names = sorted(name for name, component in layout.design["components"].items() if component[0] == settings["macro_master"])
    layout.expect(len(names) == len(places), f"{len(names)} {settings['macro_master']} instances for {len(places)} places")
    for name, (across, along, orientation) in zip(names, places):
        master, x, y, placed, status = layout.design["components"][name]
        width, height = layout.size(master)
        box = (x, y, x + width, y + height)
        layout.macros[name] = box
        layout.expect(status in {"FIXED", "FIRM", "COVER"}, f"{name} is {status}, not fixed")
        layout.expect(placed == ORIENTATIONS[orientation], f"{name} is {placed}, not {orientation}")
        layout.expect(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3], f"{name} leaves the core")
        gap = box[0] - core[0] if across == "west" else core[2] - box[2]
        layout.expect(0 <= gap < layout.site_width, f"{name} is not flush with the {across} edge of the core")
        gap = box[1] - core[1] if along == "south" else core[3] - box[3]
        layout.expect(0 <= gap < layout.row_height, f"{name} is not flush with the {along} edge of the core")

        facing = pin_side(layout, master, placed)
        layout.expect(facing != across, f"{name} has its pins facing {facing}, into the {across} edge")

    boxes = list(layout.macros.items())
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            layout.expect(not overlap(box, other_box), f"{name} overlaps {other}")


# no row and no cell within a halo
def check_halos(layout):
    halo = layout.halo
    zones = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in layout.macros.items()}
    for name, zone in zones.items():
        rows = [row for row in layout.rows if overlap(row, zone)]
        layout.expect(not rows, f"{len(rows)} rows enter the halo of {name}")
        inside = []
        for cell, (master, x, y, orientation, status) in layout.design["components"].items():
            if cell in layout.macros or master not in layout.masters:
                continue
            width, height = layout.size(master)
            if overlap((x, y, x + width, y + height), zone):
                inside.append(cell)
        layout.expect(not inside, f"{len(inside)} cells sit in the halo of {name}, such as {', '.join(inside[:3])}")


# the synthesized cells, grown by the expected repair and tree, over the core less the macros and
# their halos, as the floorplan was sized
def check_utilization(layout, netlist):
    core, halo, masters = layout.core, layout.halo, layout.masters
    free = (core[2] - core[0]) * (core[3] - core[1])
    for box in layout.macros.values():
        blocked = (max(core[0], box[0] - halo), max(core[1], box[1] - halo), min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        free -= (blocked[2] - blocked[0]) * (blocked[3] - blocked[1])
    free_area = free / layout.units ** 2

    def area(master):
        return masters[master]["size"][0] * masters[master]["size"][1]

    synthesized = sum(area(master) for master in read_netlist(netlist, masters).values() if masters[master]["class"] != "BLOCK")
    placed = sum(area(component[0]) for component in layout.design["components"].values()
                 if component[0] in masters and masters[component[0]]["class"] not in PHYSICAL | {"BLOCK"})
    target = float(layout.settings["target_utilization"])
    tolerance = float(layout.settings["utilization_tolerance"])
    growth = float(layout.settings["placement_growth"])
    utilization = synthesized * growth / free_area
    layout.notes.append(f"utilization {100 * utilization:.2f}% by the synthesized cells times {growth:g} "
                        f"(target {100 * target:g}% +- {100 * tolerance:g}), {100 * placed / free_area:.2f}% as placed")
    layout.expect(abs(utilization - target) <= tolerance,
                  f"utilization {100 * utilization:.2f}% is off the target of {100 * target:g}% +- {100 * tolerance:g}")


# signal pins in their stretch of the chosen edge, supply pins on the supply layer
def check_pins(layout):
    settings, die = layout.settings, layout.die
    edge = settings["pin_edge"]
    span_end = die[2] - layout.dbu(settings["pin_corner_gap"])
    span_start = span_end - layout.dbu(settings["pin_span"])
    uses = set()
    for name, pin in layout.design["pins"].items():
        layers = {shape[0] for shape in pin["shapes"]}
        uses.add(pin["use"])
        if pin["use"] in {"POWER", "GROUND"}:
            layout.expect(layers == {settings["supply_pin_layer"]}, f"supply pin {name} is on {sorted(layers)}")
            continue
        layout.expect(layers == {settings["pin_layer"]}, f"pin {name} is on {sorted(layers)}")
        if not layout.expect(pin["place"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["place"]
        reach = layout.row_height
        on_edge = {"top": y >= die[3] - reach, "bottom": y <= die[1] + reach,
                   "left": x <= die[0] + reach, "right": x >= die[2] - reach}[edge]
        layout.expect(on_edge, f"pin {name} at ({layout.microns(x)}, {layout.microns(y)}) is off the {edge} edge")
        layout.expect(span_start <= x <= span_end,
                      f"pin {name} at x {layout.microns(x)} um is outside {layout.microns(span_start)}-{layout.microns(span_end)} um")
    layout.expect({"POWER", "GROUND"} <= uses, "the supply pins are missing")


# enqueue pins in their order along the notch, dequeue, clock and scan pins in the dequeue slot, APB pins above bank 3
def check_top_pins(layout):
    settings, die, corner = layout.settings, layout.die, layout.notch
    components = layout.design["components"]
    banks = sorted(name for name, component in components.items() if component[0] == settings["bank_master"])
    bank_boxes = [component_box(layout, name) for name in banks]
    horizontal, vertical = settings["horizontal_pin_layer"], settings["vertical_pin_layer"]
    reach = layout.row_height
    gap = layout.dbu(settings["pin_corner_gap"])
    pitch = layout.dbu(settings["enqueue_pitch"])
    order = tcl_list(settings["enqueue_order"])
    west_count = int(settings["enqueue_west_count"])
    groups = {"slot": tcl_list(settings["slot_pins"]), "apb": tcl_list(settings["apb_pins"])}
    notch = (corner[0], corner[1], die[2], die[3])

    places = {}
    for name, pin in layout.design["pins"].items():
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] in {"POWER", "GROUND"}:
            layout.expect(layers == {settings["supply_pin_layer"]}, f"supply pin {name} is on {sorted(layers)}")
            continue
        if not layout.expect(pin["place"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["place"]
        places[name] = (x, y)
        where = f"pin {name} at ({layout.microns(x)}, {layout.microns(y)})"
        for shape in pin["shapes"]:
            layout.expect(not overlap((x + shape[1], y + shape[2], x + shape[3], y + shape[4]), notch), f"{where} reaches into the notch")
        owners = [group for group, patterns in groups.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        owners += ["enqueue"] if name in order else []
        if not layout.expect(len(owners) == 1, f"{where} belongs to {owners or 'no group'}"):
            continue
        if owners == ["slot"]:
            layout.expect(layers == {vertical}, f"pin {name} is on {sorted(layers)}")
            layout.expect(y <= die[1] + reach and bank_boxes[0][2] <= x <= bank_boxes[1][0],
                          f"{where} is off the south edge of the dequeue slot")
        elif owners == ["apb"]:
            layout.expect(layers == {horizontal}, f"pin {name} is on {sorted(layers)}")
            layout.expect(x <= die[0] + reach and bank_boxes[3][3] <= y <= die[3], f"{where} is off the west edge above {banks[3]}")

    west = [name for name in order[:west_count] if name in places]
    south = [name for name in order[west_count:] if name in places]
    layout.expect(len(west) + len(south) == len(order), f"{len(order) - len(west) - len(south)} enqueue pins are missing")
    for name in west:
        x, y = places[name]
        layers = {shape[0] for shape in layout.design["pins"][name]["shapes"]}
        layout.expect(layers == {horizontal}, f"pin {name} is on {sorted(layers)}")
        layout.expect(corner[0] - reach <= x <= corner[0] and corner[1] < y <= corner[1] + gap + west_count * pitch,
                      f"enqueue pin {name} at ({layout.microns(x)}, {layout.microns(y)}) is off the notch's west edge near its corner")
    for name in south:
        x, y = places[name]
        layers = {shape[0] for shape in layout.design["pins"][name]["shapes"]}
        layout.expect(layers == {vertical}, f"pin {name} is on {sorted(layers)}")
        layout.expect(corner[1] - reach <= y <= corner[1] and corner[0] < x <= corner[0] + gap + len(order[west_count:]) * pitch,
                      f"enqueue pin {name} at ({layout.microns(x)}, {layout.microns(y)}) is off the notch's south edge near its corner")
    for first, second in zip(west, west[1:]):
        layout.expect(places[first][1] > places[second][1], f"enqueue pin {first} is not north of {second}")
    for first, second in zip(south, south[1:]):
        layout.expect(places[first][0] < places[second][0], f"enqueue pin {first} is not west of {second}")
    if west and south:
        layout.notes.append(f"enqueue pins from {west[0]} to {south[-1]} around the notch corner at "
                            f"({layout.microns(corner[0])}, {layout.microns(corner[1])})")


def check_layers(layout, limits):
    top = layout.settings["max_routing_layer"]
    if limits:
        limit = tomllib.loads(Path(limits).read_text())["routing"]["top_layer"]
        layout.expect(layer_level(top) <= layer_level(limit), f"the flow routes up to {top}, above the limit of {limit}")
    design = layout.design
    signal = {shape[0] for pin in design["pins"].values() if pin["use"] not in {"POWER", "GROUND"} for shape in pin["shapes"]}
    above = sorted(layer for layer in signal | design["wire_layers"] if layer.startswith("M") and layer_level(layer) > layer_level(top))
    layout.expect(not above, f"layers above {top} are used: {above}")

    # the supply grid may rise to its pins
    supply_top = max(top, layout.settings["supply_pin_layer"], key=layer_level)
    supply = {shape[0] for pin in design["pins"].values() if pin["use"] in {"POWER", "GROUND"} for shape in pin["shapes"]}
    above = sorted(layer for layer in supply | design["special_layers"] if layer.startswith("M") and layer_level(layer) > layer_level(supply_top))
    layout.expect(not above, f"supply layers above {supply_top} are used: {above}")


# scan_si[i] to scan_so[i] through every scan flop once, in placement order
def check_chains(layout):
    settings, design = layout.settings, layout.design
    components = design["components"]
    net_of = {terminal: net for net, terminals in design["nets"].items() for terminal in terminals}
    scan_flops = {name for name, component in components.items() if component[0].startswith("SDF")}
    skip = [re.compile(".*".join(re.escape(part) for part in pattern.split("*"))) for pattern in tcl_list(settings.get("scan_skip", ""))]

    # every next scan input, block chain or the chain's port that a net reaches through buffers and inverters
    def follow(net, finish, index):
        frontier, seen, found = [net], set(), []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst == "PIN" and pin == finish:
                    found.append(("end", None))
                elif inst in scan_flops and pin == "SI":
                    found.append(("flop", inst))
                elif inst in layout.macros and pin == f"{settings['scan_in']}[{index}]":
                    found.append(("block", inst))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components.get(inst, ("",))[0]) and (inst, "Y") in net_of:
                    frontier.append(net_of[(inst, "Y")])
        return found

    # A chain passes each hardened block once, through the block's chain of the same index, so a net
    # that reaches two successors has lost the part of the chain behind one of them.
    chains = int(settings["scan_chains"])
    blocks = sorted(name for name in layout.macros if f"{settings['scan_in']}[0]" in layout.masters[components[name][0]]["pins"])
    visited, lengths, hops = set(), [], []
    for index in range(chains):
        start = ("PIN", f"{settings['scan_in']}[{index}]")
        finish = f"{settings['scan_out']}[{index}]"
        if not layout.expect(start in net_of, f"no net on {start[1]}"):
            continue
        net, previous, length, passed = net_of[start], None, 0, []
        while True:
            found = follow(net, finish, index)
            if len(found) > 1:
                names = ", ".join(name or "the port" for _, name in found)
                layout.failures.append(f"chain {index} forks after {length} flops, to {names}")
                break
            if not found:
                layout.failures.append(f"chain {index} breaks after {length} flops")
                break
            kind, step = found[0]
            if kind == "end":
                lengths.append(length)
                break
            if kind == "block":
                passed.append(step)
                output = (step, f"{settings['scan_out']}[{index}]")
                if not layout.expect(output in net_of, f"chain {index} stops at {step}, whose scan output drives nothing"):
                    break
                net = net_of[output]
                continue
            if step in visited:
                layout.failures.append(f"chain {index} meets {step} a second time")
                break
            visited.add(step)
            if previous:
                hops.append(abs(components[step][1] - components[previous][1]) + abs(components[step][2] - components[previous][2]))
            previous, length = step, length + 1
            if not layout.expect((step, "QN") in net_of, f"chain {index} stops at {step}, whose output drives nothing"):
                break
            net = net_of[(step, "QN")]
        layout.expect(previous is None or "sync_stage1" not in previous, f"chain {index} ends on the synchronizer stage {previous}")
        layout.expect(sorted(passed) == blocks, f"chain {index} passes {', '.join(passed) or 'no block'}, not each of {', '.join(blocks)} once")
    layout.expect(len(lengths) == chains, f"{len(lengths)} whole chains, not {chains}")
    layout.expect(visited == scan_flops, f"{len(scan_flops - visited)} scan flops are on no chain")
    for pattern in skip:
        layout.expect(not any(pattern.fullmatch(name) for name in visited), f"a flop matching {pattern.pattern} is on a chain")
    if lengths:
        layout.expect(max(lengths) - min(lengths) <= 1, f"chains of {lengths} flops are not balanced")
    if hops:
        mean_hop = layout.microns(sum(hops) / len(hops))
        layout.notes.append(f"scan chains of {lengths} flops, {mean_hop:.2f} um apart on average")
        if "scan_hop_limit" in settings:
            layout.expect(mean_hop <= float(settings["scan_hop_limit"]), f"chain neighbours lie {mean_hop:.1f} um apart: not in placement order")


def main():
    parser = argparse.ArgumentParser(description="check a placed layout against its floorplan settings")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed layout")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cells and macros")
    parser.add_argument("--limits", help="the level's locked limits, for the top routing layer")
    arguments = parser.parse_args()

    # a partition is checked against its macro places, utilization and pin span, the top against its pin groups
    layout = Layout(arguments)
    partition = "macro_places" in layout.settings
    check_core(layout)
    if partition:
        check_macros(layout)
        check_halos(layout)
        check_utilization(layout, arguments.netlist)
        check_pins(layout)
    else:
        check_outline(layout)
        check_blocks(layout)
        check_halos(layout)
        check_top_pins(layout)
    check_layers(layout, arguments.limits)
    check_chains(layout)

    for note in layout.notes:
        print(note)
    for failure in layout.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check {'failed' if layout.failures else 'passed'}: {arguments.def_file}")
    return 1 if layout.failures else 0


if __name__ == "__main__":
    sys.exit(main())
