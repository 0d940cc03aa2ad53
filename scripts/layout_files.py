import re
from pathlib import Path

ROTATED = {"W", "E", "FW", "FE"}


class CannotRun(Exception):
    pass


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"no LEF {path}")
        name = site = None
        header = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, header = words[1], True
                masters[name] = {"class": "", "size": None}
            elif words[0] == "SITE" and name is None:
                site = words[1]
            elif name is None and site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words == ["END", name]:
                if masters[name]["size"] is None:
                    raise CannotRun(f"{path}: {name} has no SIZE")
                name = None
            elif name is None or not header:
                continue
            # class and size come before the pins, whose ports may carry a class of their own
            elif words[0] in ("PIN", "OBS"):
                header = False
            elif words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters, sites


def read_def(path):
    if not Path(path).is_file():
        raise CannotRun(f"no DEF {path}")
    design = {"units": None, "die": [], "rows": [], "components": {}}
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not area:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    design["units"] = int(units.group(1))
    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, *numbers = match.groups()
        design["rows"].append((site, *(int(value) for value in numbers)))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise CannotRun(f"unparsed component in {path}: {entry.strip()[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    if len(design["components"]) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components and lists {len(design['components'])}")
    return design


def box(name, component, masters, units):
    if component["place"] is None:
        raise CannotRun(f"{name} is not placed")
    x, y, orientation = component["place"]
    width, height = (round(value * units) for value in masters[component["master"]]["size"])
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def kind(master):
    words = master["class"].split()
    if words[:1] == ["BLOCK"]:
        return "macro"
    if words[:2] == ["CORE", "WELLTAP"]:
        return "tap"
    if words[:2] == ["CORE", "SPACER"]:
        return "fill"
    if words[:1] == ["CORE"]:
        return "cell"
    return "other"


def check_views(design, masters):
    missing = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    if missing:
        raise CannotRun(f"no LEF view of {', '.join(missing[:5])}")
