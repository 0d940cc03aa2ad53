import argparse
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

CORNERS = ("SS", "TT", "FF")
SCRIPTS = Path(__file__).resolve().parent
NOTES = "NOTES"
MANIFEST = "MANIFEST"


class CannotRun(Exception):
    pass


# names of the views in a level's folder
def view_names(level, modes, partition):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.synth.v", f"{level}.final.v", NOTES]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in modes]
    if partition:
        names += [f"{level}.budget.{mode}.sdc" for mode in modes]
    return sorted(names)


def need(path):
    if not Path(path).is_file():
        raise CannotRun(f"no file {path}")
    return Path(path)


def libraries(arguments):
    found = {corner: [] for corner in CORNERS}
    for corner, words in arguments.libs:
        if corner not in found:
            raise CannotRun(f"unknown corner {corner}")
        found[corner] = words.split()
    for corner, paths in found.items():
        if not paths:
            raise CannotRun(f"no libraries for {corner}")
        for path in paths:
            need(path)
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(folder):
    lines = ["# sha256, bytes, file"]
    for path in sorted(Path(folder).iterdir()):
        if path.name != MANIFEST:
            lines.append(f"{sha256(path)}  {path.stat().st_size}  {path.name}")
    (Path(folder) / MANIFEST).write_text("\n".join(lines) + "\n")
    return len(lines) - 1


def run(command, log, environment=None, timeout=3600):
    try:
        result = subprocess.run(command, env=dict(os.environ, **(environment or {})), capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} gave no answer within {timeout} s, see {log}")
    except FileNotFoundError as error:
        raise CannotRun(str(error))
    Path(log).write_text(result.stdout + result.stderr)
    return result.stdout + result.stderr


# die outline of a DEF in nanometres
def def_outline(path):
    text = need(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not area:
        raise CannotRun(f"no units or die area in {path}")
    scale = 1000 / int(units.group(1))
    points = [db.Point(round(int(x) * scale), round(int(y) * scale))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        return db.Region(db.Box(points[0], points[1]))
    return db.Region(db.Polygon(points))


def nanometres(word):
    return round(float(word) * 1000)


def boxes(region):
    found = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                raise CannotRun(f"outline piece {piece} is not a rectangle")
            found.append(piece.bbox())
    return sorted(found, key=lambda box: (box.bottom, box.left))


# The abstract writer obstructs the bounding box of the die on every layer, which on the top's L
# buries the pins on the inner edges of the notch. Each obstruction is cut to the die instead.
def cut_obstructions(text, outline):
    lines = []
    inside = False
    cut = 0
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            if len(words) != 6 or words[5] != ";":
                raise CannotRun(f"obstruction not understood: {line.strip()}")
            box = db.Box(*(nanometres(word) for word in words[1:5]))
            kept = db.Region(box) & outline
            if not (kept ^ db.Region(box)).is_empty():
                indent = line[:len(line) - len(line.lstrip())]
                lines += [f"{indent}RECT  {piece.left / 1000:g} {piece.bottom / 1000:g} {piece.right / 1000:g} "
                          f"{piece.top / 1000:g} ;" for piece in boxes(kept)]
                cut += 1
                continue
        elif inside and words and words[0] not in ("LAYER",):
            raise CannotRun(f"obstruction not understood: {line.strip()}")
        lines.append(line)
    return "\n".join(lines) + "\n", cut


def write_sdc(arguments, mode, folder, ss_libs, kit, work):
    level = arguments.level
    target = folder / f"{level}.{mode}.sdc"
    log = work / f"sdc_{mode}.log"
    environment = {
        "HANDOFF_LEVEL": level,
        "HANDOFF_LIBS": " ".join(ss_libs),
        "HANDOFF_NETLIST": str(folder / f"{level}.final.v"),
        "HANDOFF_SPEF": str(folder / f"{level}_SS.spef"),
        "HANDOFF_SDC": str(need(Path(arguments.constraints) / f"{level}.{mode}.sdc")),
        "HANDOFF_OUT": str(target),
    }
    text = run([arguments.sta, "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "handoff_sdc.tcl")], log,
               environment)
    faults = [line for line in text.splitlines() if re.match(r"(Warning|Error)", line) and not kit_line(line, kit)]
    if faults or f"wrote {target}" not in text:
        raise CannotRun(f"constraints of {mode} not written: {(faults or ['no end'])[0]}, see {log}")
    return target


# libraries of the kit, which warn of their own faults as they are read
def kit_libraries(arguments, corners):
    return sorted({path for paths in corners.values() for path in paths
                   if Path(path).resolve().is_relative_to(Path(arguments.kit).resolve())})


def kit_line(line, kit):
    return any(path in line for path in kit)


def sdc_delays(path):
    delays = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$",
                         line)
        if match:
            kind, value, clock, side, port = match.groups()
            delays.append((kind, side, clock, port, float(value)))
    return delays


def bus_patterns(ports):
    names = set()
    for port in ports:
        match = re.match(r"(.+)\[\d+\]$", port)
        names.add(f"{match.group(1)}[*]" if match else port)
    return " ".join(sorted(names))


# port budgets of a partition, from its sign-off settings, checked against the written constraints
def write_budget(arguments, mode, folder, written):
    settings = tomllib.loads(need(arguments.settings).read_text())
    included = settings.get("include")
    if included:
        extra = tomllib.loads(need(Path(included)).read_text())
        for key, value in extra.get("timing", {}).items():
            settings.setdefault("timing", {}).setdefault(key, []).extend(value)
    clocks = [clock for clock in settings.get("timing", {}).get("clock", []) if mode in clock.get("modes", [])]
    rules = [port for port in settings.get("timing", {}).get("port", []) if mode in port.get("modes", [])]
    if len(clocks) != 1 or not rules:
        raise CannotRun(f"{arguments.settings} gives {len(clocks)} clocks and {len(rules)} port rules for {mode}")
    clock = clocks[0]
    text = Path(written).read_text()
    created = re.search(rf"^create_clock -name {clock['name']} -period (\S+) \[get_ports \{{(\S+)\}}\]$", text, re.M)
    driver = re.search(r"^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\}", text, re.M)
    if not created or not driver:
        raise CannotRun(f"{written} has no clock {clock['name']} on a port or no driving cell")
    period = float(created.group(1))
    if abs(period - clock["period_ns"] * 1000) > 0.5:
        raise CannotRun(f"{clock['name']} is {period} ps in {written} and {clock['period_ns']} ns in {arguments.settings}")

    delays = sdc_delays(written)
    ports = {"input": sorted({port for kind, _, _, port, _ in delays if kind == "input"}),
             "output": sorted({port for kind, _, _, port, _ in delays if kind == "output"})}
    lines = ["set_units -time ps -capacitance fF",
             f"create_clock -name {clock['name']} -period {period:g} [get_ports {{{created.group(2)}}}]"]
    # each port takes the first rule that names it
    taken = set()
    for rule in rules:
        if rule["driver"] != driver.group(1):
            raise CannotRun(f"driver {rule['driver']} in {arguments.settings}, {driver.group(1)} in {written}")
        chosen = {kind: [port for port in names if fnmatch.fnmatchcase(port, rule["name"]) and port not in taken]
                  for kind, names in ports.items()}
        taken.update(chosen["input"] + chosen["output"])
        for kind, names in chosen.items():
            low, high = (round(value * 1000, 3) for value in rule[f"{kind}_ns"])
            for port in names:
                found = {side: value for k, side, name, p, value in delays if k == kind and p == port and name == clock["name"]}
                if found != {"min": low, "max": high}:
                    raise CannotRun(f"{kind} delay of {port} is {found} in {written}, min {low} and max {high} ps "
                                    f"in {arguments.settings}")
            if names:
                patterns = bus_patterns(names)
                lines.append(f"set_{kind}_delay -clock {clock['name']} -max {high:g} [get_ports {{{patterns}}}]")
                lines.append(f"set_{kind}_delay -clock {clock['name']} -min {low:g} [get_ports {{{patterns}}}]")
        if chosen["input"]:
            lines.append(f"set_driving_cell -lib_cell {rule['driver']} -pin {driver.group(2)} "
                         f"[get_ports {{{bus_patterns(chosen['input'])}}}]")
        if chosen["output"]:
            lines.append(f"set_load {rule['load_ff']:g} [get_ports {{{bus_patterns(chosen['output'])}}}]")
    target = folder / f"{arguments.level}.budget.{mode}.sdc"
    target.write_text("\n".join(lines) + "\n")
    return target


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (subprocess.CalledProcessError, FileNotFoundError):
        return "an unknown commit"
    return f"commit {head}" + (" with local changes" if changed else "")


def write_notes(arguments, folder, cut, size):
    level = arguments.level
    modes = arguments.modes
    rows = [(f"{level}.gds", "layout, top cell " + level + (", blocks merged" if arguments.blocks else "")),
            (f"{level}.lef", f"abstract, {size}"),
            (", ".join(f"{level}_{corner}.lib" for corner in CORNERS), "timing model at each corner"),
            (f"{level}.synth.v", "synthesized netlist"),
            (f"{level}.final.v", "final netlist, without taps and fill"),
            (", ".join(f"{level}_{corner}.spef" for corner in CORNERS), "parasitics of the final netlist"),
            (", ".join(f"{level}.{mode}.sdc" for mode in modes), "constraints of each mode")]
    if arguments.partition:
        rows.append((", ".join(f"{level}.budget.{mode}.sdc" for mode in modes), "port budgets of each mode"))
    rows.append((MANIFEST, "size and SHA-256 of every other file"))
    width = max(len(name) for name, _ in rows)
    lines = [f"{level} hand-off", "",
             f"The views come from the final layout in {arguments.layout}, assembled at {commit()}.", ""]
    lines += [f"{name.ljust(width)}  {view}" for name, view in rows]
    lines += ["",
              "The kit has one set of extraction rules, so the three SPEF files hold the same extraction",
              "and differ only in name.",
              "",
              "Times are in ps and capacitances in fF. The constraints were written by OpenSTA after it",
              "read the project's own on the final netlist with its SS parasitics. Clocks are propagated,",
              "and port delays count from the clock pin named by -reference_pin, the register whose clock",
              "arrives nearest the mean of its clock's registers."]
    if arguments.partition:
        lines += ["",
                  "The budget files give the delays, driver and load that the partition was laid out for.",
                  "Their delays count from the same mean clock arrival inside the partition."]
    if arguments.macros:
        lines += ["",
                  f"The kit has no layout for the SRAM macros ({', '.join(arguments.macros)}). The GDS holds each",
                  "as an empty cell named after its LEF macro, placed where the memory's own layout goes."]
    if cut:
        lines += ["",
                  "The abstract writer obstructs the bounding box of the die, so the obstructions of",
                  f"{level}.lef were cut to the outline of the die in final.def ({cut} shapes)."]
    (folder / NOTES).write_text("\n".join(lines) + "\n")


def assemble(arguments):
    level = arguments.level
    layout = Path(arguments.layout)
    folder = Path(arguments.folder)
    work = Path(arguments.work)
    corners = libraries(arguments)
    sources = {
        f"{level}.gds": layout / "final.gds",
        f"{level}.synth.v": layout / "synth.v",
        f"{level}.final.v": layout / "final.v",
    }
    sources.update({f"{level}_{corner}.lib": layout / f"{level}_{corner}.lib" for corner in CORNERS})
    # one extraction serves every corner
    sources.update({f"{level}_{corner}.spef": layout / "final.spef" for corner in CORNERS})
    for path in list(sources.values()) + [layout / f"{level}.lef", layout / "final.def"]:
        need(path)

    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    work.mkdir(parents=True, exist_ok=True)
    for name, path in sources.items():
        shutil.copyfile(path, folder / name)
    lef, cut = cut_obstructions((layout / f"{level}.lef").read_text(), def_outline(layout / "final.def"))
    (folder / f"{level}.lef").write_text(lef)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
    if not size:
        raise CannotRun(f"no SIZE in {layout / f'{level}.lef'}")

    kit = kit_libraries(arguments, corners)
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        written = dict(zip(arguments.modes, pool.map(
            lambda mode: write_sdc(arguments, mode, folder, corners["SS"], kit, work), arguments.modes)))
    if arguments.partition:
        for mode in arguments.modes:
            write_budget(arguments, mode, folder, written[mode])
    write_notes(arguments, folder, cut, f"{size.group(1)} x {size.group(2)} um")
    count = write_manifest(folder)
    total = sum(path.stat().st_size for path in folder.iterdir())
    print(f"wrote {folder}: {count} files and the manifest, {total / 1e6:.0f} MB")
    return 0


# layer and datatype of the die outline in the kit's KLayout technology
def outline_layer(path):
    match = re.search(r"'DIEAREA : (\d+)/(\d+)'", need(path).read_text())
    if not match:
        raise CannotRun(f"no DIEAREA layer in {path}")
    return int(match.group(1)), int(match.group(2))


def check_files(level, folder, expected, findings, notes):
    listed = {}
    manifest = folder / MANIFEST
    if not manifest.is_file():
        findings.append("no manifest")
    else:
        for line in manifest.read_text().splitlines():
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                findings.append(f"manifest line not understood: {line}")
                continue
            listed[words[2]] = (words[0], int(words[1]))
    present = {path.name for path in folder.iterdir()} - {MANIFEST} if folder.is_dir() else set()
    missing = sorted(set(expected) - present)
    if missing:
        findings.append(f"missing {', '.join(missing)}")
    unlisted = sorted(present - set(listed))
    if unlisted and listed:
        findings.append(f"not in the manifest: {', '.join(unlisted)}")
    gone = sorted(set(listed) - present)
    if gone:
        findings.append(f"in the manifest but absent: {', '.join(gone)}")
    wrong = []
    for name in sorted(set(listed) & present):
        digest, size = listed[name]
        path = folder / name
        if path.stat().st_size != size or sha256(path) != digest:
            wrong.append(name)
    if wrong:
        findings.append(f"size or SHA-256 differs from the manifest: {', '.join(wrong)}")
    total = sum((folder / name).stat().st_size for name in present)
    notes.append(f"files: {len(present)} views and the manifest, {total / 1e6:.0f} MB, {len(listed)} listed")
    return not missing


def signal_pins(pins):
    return sorted({name for name, kind, *_ in pins if kind not in ("POWER", "GROUND")})


def read_lef_openroad(arguments, folder, work, findings, notes):
    level = arguments.level
    log = work / "lef_openroad.log"
    text = run([arguments.openroad, "-no_splash", "-no_init", "-exit", str(SCRIPTS / "handoff_lef.tcl")], log,
               {"HANDOFF_LEVEL": level, "HANDOFF_TECH_LEF": arguments.tech_lef, "HANDOFF_LEF": str(folder / f"{level}.lef")})
    faults = [line for line in text.splitlines() if re.search(r"\[(WARNING|ERROR)|^Error", line)]
    if faults or "read back" not in text.splitlines():
        findings.append(f"LEF not read by OpenROAD: {(faults or ['no end'])[0]}, see {log}")
        return None
    macros = re.findall(r"^macro: (\S+) (\S+)$", text, re.M)
    size = re.search(r"^size: (\S+) (\S+)$", text, re.M)
    origin = re.search(r"^origin: (\S+) (\S+)$", text, re.M)
    pins = [line.split()[1:] for line in text.splitlines() if line.startswith("pin: ")]
    obstructions = [line.split()[1:] for line in text.splitlines() if line.startswith("obstruction: ")]
    if [name for name, _ in macros] != [level] or not size:
        findings.append(f"LEF holds the macros {[name for name, _ in macros]}, not {level} alone")
        return None
    if origin.groups() != ("0.000", "0.000"):
        findings.append(f"LEF origin is {origin.group(1)}, {origin.group(2)}")
    width, height = (nanometres(word) for word in size.groups())
    blocked = db.Region()
    for layer, *corners in obstructions:
        blocked.insert(db.Box(*(nanometres(word) for word in corners)))
    signals = signal_pins(pins)
    notes.append(f"LEF by OpenROAD: {level} {macros[0][1]}, {size.group(1)} x {size.group(2)} um, {len(signals)} signal pins, "
                 f"{len({pin[0] for pin in pins}) - len(signals)} supply pins, {len(obstructions)} obstructions on "
                 f"{len({box[0] for box in obstructions})} layers")
    return {"box": db.Box(0, 0, width, height), "blocked": blocked.merged(), "pins": signals,
            "names": {pin[0] for pin in pins}}


def read_lef_klayout(level, folder, findings, notes):
    layout = db.Layout()
    try:
        layout.read(str(folder / f"{level}.lef"))
    except RuntimeError as error:
        findings.append(f"LEF not read by KLayout: {str(error).splitlines()[0]}")
        return None
    names = [cell.name for cell in layout.each_cell()]
    cell = layout.cell(level)
    if cell is None or len(names) != 1:
        findings.append(f"LEF read by KLayout holds {names}, not {level} alone")
        return None
    outline = db.Box()
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if info.name == "OUTLINE":
                outline += shape.bbox()
            if shape.is_text():
                labels.add(shape.text_string)
    notes.append(f"LEF by KLayout: {level}, outline {outline.to_dtype(layout.dbu)}, {len(labels)} pin labels")
    return {"box": outline.to_dtype(layout.dbu).to_itype(0.001), "labels": labels}


def read_gds(level, folder, die_layer, blocks, findings, notes):
    layout = db.Layout()
    try:
        layout.read(str(folder / f"{level}.gds"))
    except RuntimeError as error:
        findings.append(f"GDS not read by KLayout: {str(error).splitlines()[0]}")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        findings.append(f"GDS top cells are {tops}, not {level}")
        return None
    top = layout.top_cell()
    box = top.dbbox().to_itype(0.001)
    index = layout.find_layer(*die_layer)
    outline = db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).transformed(
        db.ICplxTrans(layout.dbu / 0.001)).merged()
    if outline.is_empty():
        findings.append(f"GDS has no die outline on {die_layer[0]}/{die_layer[1]}")
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in blocks:
            placed[name] = placed.get(name, 0) + instance.size()
    words = ", ".join(f"{count} x {name}" for name, count in sorted(placed.items()))
    notes.append(f"GDS by KLayout: top cell {level}, box {top.dbbox()}, outline of {outline.count()} polygon(s) with "
                 f"{sum(polygon.num_points() for polygon in outline.each())} corners, {layout.cells()} cells"
                 + (f", {words}" if words else ""))
    cells = {name: layout.cell(name).dbbox().to_itype(0.001) for name in blocks if layout.cell(name)}
    return {"box": box, "outline": outline, "placed": placed, "cells": cells, "empty": empty_cells(layout)}


# cells with no shape and no instance, and how often each is placed in the whole hierarchy
def empty_cells(layout):
    top = layout.top_cell()
    empty = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            empty[cell.name] = 0
    for name in empty:
        iterator = top.begin_instances_rec()
        iterator.targets = [layout.cell(name).cell_index()]
        while not iterator.at_end():
            if layout.cell(iterator.inst_cell().cell_index()).name == name:
                empty[name] += 1
            iterator.next()
    return empty


def compare_macros(gds, macros, findings, notes):
    words = ", ".join(f"{count} x {name}" for name, count in sorted(gds["empty"].items()))
    notes.append(f"GDS cells without layout: {words or 'none'}")
    for name in sorted(set(gds["empty"]) - set(macros)):
        findings.append(f"GDS cell {name} has no layout and is not an SRAM of the level")
    for name, count in sorted(macros.items()):
        if name not in gds["empty"]:
            findings.append(f"GDS has no empty cell {name} for the SRAM")
        elif gds["empty"][name] != count:
            findings.append(f"GDS places {gds['empty'][name]} {name}, the netlists {count}")


def compare_layout(level, lef, klef, gds, blocks, findings):
    if lef and klef and lef["box"] != klef["box"]:
        findings.append(f"OpenROAD reads the LEF as {lef['box']}, KLayout as {klef['box']}")
    if lef and klef and lef["names"] != klef["labels"]:
        differ = sorted(lef["names"] ^ klef["labels"])
        findings.append(f"OpenROAD and KLayout read different pins from the LEF, such as {differ[:3]}")
    if not (lef and gds):
        return
    if gds["box"] != lef["box"]:
        findings.append(f"GDS box {gds['box']} is not the LEF's SIZE {lef['box']} (nm)")
    if not gds["outline"].is_empty():
        outside = lef["blocked"] - gds["outline"]
        if not outside.is_empty():
            findings.append(f"LEF obstructs {outside.area() / 1e6:.1f} um2 outside the GDS's die outline")
        if gds["outline"].bbox() != lef["box"]:
            findings.append(f"GDS outline spans {gds['outline'].bbox()}, the LEF {lef['box']} (nm)")
    for name, (count, box) in blocks.items():
        if gds["placed"].get(name, 0) != count:
            findings.append(f"GDS places {gds['placed'].get(name, 0)} {name}, the final netlist {count}")
        if gds["cells"].get(name) != box:
            findings.append(f"{name} in the GDS spans {gds['cells'].get(name)}, its own GDS {box} (nm)")


def ports_of(words):
    names = set(words)
    return {name for name in names if not any(other.startswith(name + "[") for other in names)}


def read_timing(arguments, job, work, kit):
    name, environment = job
    log = work / f"{name}.log"
    text = run([arguments.sta, "-no_splash", "-threads", "1", "-exit", str(SCRIPTS / "handoff_timing.tcl")], log,
               environment)
    lines = text.splitlines()
    uncovered = []
    faults = []
    listing = False
    for line in lines:
        if re.match(r"Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay", line):
            listing = True
        elif listing and line.startswith("  "):
            uncovered.append(line.strip())
        else:
            listing = False
            if re.match(r"(Warning|Error)", line) and not kit_line(line, kit):
                faults.append(line)
    result = {"name": name, "log": log, "faults": faults, "done": "read back" in lines}
    for line in lines:
        if line.startswith("netlist ports: "):
            result["ports"] = ports_of(line[15:].replace("{", "").replace("}", "").split())
        elif line.startswith("model pins: "):
            result["model"] = ports_of(line[12:].replace("{", "").replace("}", "").split())
        elif line.startswith("instances: "):
            result["instances"] = int(line.split()[1])
        elif line.startswith("unannotated drivers with loads: "):
            result["loaded"] = line.split(": ", 1)[1]
        elif line.startswith("unannotated drivers without loads: "):
            result["open"] = int(line.split()[-1])
        elif match := re.match(r"worst slack (max|min) (\S+)$", line):
            result[match.group(1)] = float(match.group(2))
    if environment["HANDOFF_COVERAGE"]:
        result["uncovered"] = uncovered
    return result


def timing_jobs(arguments, folder, corners):
    level = arguments.level
    base = {"HANDOFF_LEVEL": level, "HANDOFF_SPEF": "", "HANDOFF_SDC": "", "HANDOFF_COVERAGE": ""}
    jobs = [("synth_SS", dict(base, HANDOFF_LIBS=" ".join(corners["SS"]), HANDOFF_MODEL=str(folder / f"{level}_SS.lib"),
                               HANDOFF_NETLIST=str(folder / f"{level}.synth.v")))]
    for corner in arguments.corners:
        for mode in arguments.modes:
            jobs.append((f"final_{corner}_{mode}", dict(base, HANDOFF_LIBS=" ".join(corners[corner]),
                                                         HANDOFF_MODEL=str(folder / f"{level}_{corner}.lib"),
                                                         HANDOFF_NETLIST=str(folder / f"{level}.final.v"),
                                                         HANDOFF_SPEF=str(folder / f"{level}_{corner}.spef"),
                                                         HANDOFF_SDC=str(folder / f"{level}.{mode}.sdc"))))
    if arguments.partition:
        for mode in arguments.modes:
            jobs.append((f"budget_{mode}", dict(base, HANDOFF_LIBS=" ".join(corners["SS"]),
                                                 HANDOFF_MODEL=str(folder / f"{level}_SS.lib"),
                                                 HANDOFF_NETLIST=str(folder / f"{level}.final.v"),
                                                 HANDOFF_SDC=str(folder / f"{level}.budget.{mode}.sdc"),
                                                 HANDOFF_COVERAGE="1")))
    return jobs


def judge_timing(results, lef_pins, findings, notes):
    for result in results:
        name = result["name"]
        if result["faults"] or not result["done"]:
            findings.append(f"{name} did not read: {(result['faults'] or ['no end'])[0]}, see {result['log']}")
            continue
        if "ports" not in result or "model" not in result:
            findings.append(f"{name} gave no port list, see {result['log']}")
            continue
        if result["model"] != result["ports"]:
            differ = sorted(result["model"] ^ result["ports"])
            findings.append(f"{name}: the model's pins and the netlist's ports differ in {len(differ)}, such as {differ[:3]}")
        if lef_pins is not None and set(lef_pins) != result["ports"]:
            differ = sorted(set(lef_pins) ^ result["ports"])
            findings.append(f"{name}: the LEF's pins and the netlist's ports differ in {len(differ)}, such as {differ[:3]}")
        words = [f"{result.get('instances', 0)} instances, {len(result['ports'])} ports as in the model"]
        if "loaded" in result:
            if not result["loaded"].startswith("0 "):
                findings.append(f"{name}: drivers without parasitics {result['loaded']}")
            words.append(f"every loaded net annotated ({result.get('open', 0)} drivers without loads)")
        if "max" in result:
            words.append(f"setup {result['max']:+.1f} ps, hold {result['min']:+.1f} ps")
        if "uncovered" in result:
            if result["uncovered"]:
                findings.append(f"{name}: ports without a budget: {', '.join(result['uncovered'][:5])}")
            words.append("every port budgeted")
        notes.append(f"{name}: {', '.join(words)}")


def check(arguments):
    level = arguments.level
    folder = Path(arguments.folder)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    findings = []
    notes = []
    corners = libraries(arguments)
    kit = kit_libraries(arguments, corners)
    die_layer = outline_layer(arguments.tech_lyt)
    netlist = folder / f"{level}.final.v"
    text = netlist.read_text() if netlist.is_file() else ""
    def placed_in(netlist_text, name):
        return len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", netlist_text, re.M))

    # SRAM placements that the GDS must hold as empty cells: the level's own and those of its blocks
    macros = {name: placed_in(text, name) for name in arguments.macros}
    blocks = {}
    for name, gds in arguments.block:
        library = db.Layout()
        library.read(str(need(gds)))
        count = placed_in(text, name)
        blocks[name] = (count, library.top_cell().dbbox().to_itype(0.001))
        for macro, inside in empty_cells(library).items():
            macros[macro] = macros.get(macro, 0) + count * inside

    complete = check_files(level, folder, view_names(level, arguments.modes, arguments.partition), findings, notes)
    lef = klef = gds = None
    if (folder / f"{level}.lef").is_file():
        lef = read_lef_openroad(arguments, folder, work, findings, notes)
        klef = read_lef_klayout(level, folder, findings, notes)
    if (folder / f"{level}.gds").is_file():
        gds = read_gds(level, folder, die_layer, blocks, findings, notes)
    compare_layout(level, lef, klef, gds, blocks, findings)
    if gds:
        compare_macros(gds, macros, findings, notes)

    timed = 0
    if complete and not arguments.layout_only:
        jobs = timing_jobs(arguments, folder, corners)
        with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            results = list(pool.map(lambda job: read_timing(arguments, job, work, kit), jobs))
        judge_timing(results, lef["pins"] if lef else None, findings, notes)
        timed = len(results)

    for note in notes:
        print(f"{level} {note}")
    if findings:
        print(f"FAIL handoff: {level}: {'; '.join(findings)}")
        return 1
    words = [f"LEF and GDS agree at {lef['box'].width() / 1000:g} x {lef['box'].height() / 1000:g} um"]
    if timed:
        setup = min(result["max"] for result in results if "max" in result)
        hold = min(result["min"] for result in results if "min" in result)
        words.append(f"{timed} timing reads clean, worst setup {setup:+.1f} ps and hold {hold:+.1f} ps")
    print(f"PASS handoff: {level}: {', '.join(words)}")
    return 0


# a copy of a good hand-off with one fault, the other views linked
def spoil(arguments):
    source = Path(arguments.source)
    target = Path(arguments.target)
    level = arguments.level
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        if path.name != MANIFEST:
            (target / path.name).symlink_to(need(path).resolve())
    if arguments.case == "truncated-lef":
        lef = target / f"{level}.lef"
        lines = lef.read_text().splitlines(keepends=True)
        lef.unlink()
        lef.write_text("".join(lines[:len(lines) // 2]))
    elif arguments.case == "renamed-gds":
        gds = target / f"{level}.gds"
        layout = db.Layout()
        layout.read(str(gds))
        layout.top_cell().name = f"{level}_renamed"
        gds.unlink()
        layout.write(str(gds))
    elif arguments.case == "missing-sram":
        gds = target / f"{level}.gds"
        layout = db.Layout()
        layout.read(str(gds))
        sram = next(name for name in empty_cells(layout))
        layout.delete_cell(layout.cell(sram).cell_index())
        gds.unlink()
        layout.write(str(gds))
    elif arguments.case == "missing-spef":
        (target / f"{level}_TT.spef").unlink()
    elif arguments.case == "unknown-port":
        sdc = target / f"{level}.func.sdc"
        text = sdc.read_text()
        sdc.unlink()
        sdc.write_text(text + "set_load 8 [get_ports {no_such_port}]\n")
    write_manifest(target)
    print(f"wrote {target} with the case {arguments.case}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hand-off views of a level, and their read-back")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("assemble", "check"):
        command = commands.add_parser(name)
        command.add_argument("--level", required=True)
        command.add_argument("--folder", required=True, help="the level's hand-off folder")
        command.add_argument("--work", required=True, help="folder for logs")
        command.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                             help="libraries below the level at one corner")
        command.add_argument("--modes", nargs="+", default=["func", "shift"])
        command.add_argument("--partition", action="store_true", help="a hardened level, with port budgets")
        command.add_argument("--kit", required=True, help="the kit's folder")
        command.add_argument("--threads", type=int, default=4)
        command.add_argument("--sta", default="sta")
    assembling = commands.choices["assemble"]
    assembling.add_argument("--layout", required=True, help="the level's build folder")
    assembling.add_argument("--constraints", default="constraints")
    assembling.add_argument("--settings", required=True, help="the level's sign-off settings")
    assembling.add_argument("--macro", dest="macros", action="append", default=[])
    assembling.add_argument("--block", dest="blocks", action="append", default=[])
    checking = commands.choices["check"]
    checking.add_argument("--tech-lef", required=True)
    checking.add_argument("--tech-lyt", required=True)
    checking.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                          help="a hardened level below, and its own GDS")
    checking.add_argument("--macro", dest="macros", action="append", default=[],
                          help="an SRAM of the level or of a block below, streamed as an empty cell")
    checking.add_argument("--corners", nargs="+", default=list(CORNERS))
    checking.add_argument("--layout-only", action="store_true", help="leave out the timing reads")
    checking.add_argument("--openroad", default="openroad")
    spoiling = commands.add_parser("spoil")
    spoiling.add_argument("--level", required=True)
    spoiling.add_argument("--source", required=True)
    spoiling.add_argument("--target", required=True)
    spoiling.add_argument("--case", required=True, choices=["truncated-lef", "renamed-gds", "missing-sram", "missing-spef",
                                                              "unknown-port"])
    arguments = parser.parse_args()

    try:
        return {"assemble": assemble, "check": check, "spoil": spoil}[arguments.command](arguments)
    except CannotRun as error:
        print(f"FAIL handoff: {arguments.level}: cannot run, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
