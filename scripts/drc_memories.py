import argparse
import fnmatch
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

from layout_files import CannotRun, box, read_def, read_lef

M4_DRAWN = (40, 0)
M4_ABSTRACT = (40, 251)


def read_gds(path):
    if not Path(path).is_file():
        raise CannotRun(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path} ({error})")
    if layout.cells() == 0:
        raise CannotRun(f"{path} holds no cells")
    return layout


# the abstract's M4 also on the drawn datatype, as the sign-off command reads it
def write_drawn(source, target, master):
    layout = read_gds(source)
    cell = layout.cell(master)
    if cell is None:
        raise CannotRun(f"{source} has no cell {master}")
    abstract = cell.shapes(layout.layer(*M4_ABSTRACT))
    if abstract.is_empty():
        raise CannotRun(f"{master} in {source} has no shapes on {M4_ABSTRACT[0]}/{M4_ABSTRACT[1]}")
    cell.shapes(layout.layer(*M4_DRAWN)).insert(abstract)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(target))
    return abstract.size()


def memories(def_path, lef_path, master, count):
    masters, _ = read_lef([lef_path])
    if master not in masters:
        raise CannotRun(f"{lef_path} has no macro {master}")
    design = read_def(def_path)
    found = {name: box(name, component, masters, design["units"])
             for name, component in design["components"].items() if component["master"] == master}
    if len(found) != count:
        raise CannotRun(f"{def_path} places {len(found)} instances of {master}, expected {count}")
    return {name: [value / design["units"] for value in outline] for name, outline in sorted(found.items())}


def sides(extent):
    return (extent.left, extent.bottom, extent.right, extent.top)


# flattened clips around each memory, each in a GDS of its own
def cut_clips(layout, outlines, master, margin, work):
    top = layout.top_cell() if len(layout.top_cells()) == 1 else None
    if top is None:
        raise CannotRun(f"the GDS has {len(layout.top_cells())} top cells, expected one")
    cell = layout.cell(master)
    if cell is None:
        raise CannotRun(f"the GDS has no cell {master}")

    # a GDS older or newer than the DEF would put its memories elsewhere
    placed = sorted(sides(parent.child_inst().dbbox()) for parent in cell.each_parent_inst()
                    if parent.parent_cell_index() == top.cell_index())
    wanted = sorted(tuple(outline) for outline in outlines.values())
    apart = [abs(a - b) for pair in zip(placed, wanted) for a, b in zip(*pair)]
    if len(placed) != len(wanted) or max(apart) > layout.dbu:
        raise CannotRun(f"the GDS places {master} at {placed}, the DEF at {wanted}")

    clips = {}
    for name, outline in outlines.items():
        region = db.DBox(*outline).enlarged(margin, margin)
        index = layout.clip(top.cell_index(), region.to_itype(layout.dbu))
        clip = layout.cell(index)
        clip.flatten(True)
        layout.rename_cell(index, name.replace(".", "_"))
        if clip.shapes(layout.layer(*M4_DRAWN)).is_empty():
            raise CannotRun(f"no drawn M4 within {margin:g} um of {name}")
        path = Path(work) / f"{clip.name}.gds"
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.select_cell(index)
        layout.write(str(path), options)
        clips[name] = (path, clip.name)
    return clips


def run_deck(klayout, deck, clip, report, log):
    report.unlink(missing_ok=True)
    command = [klayout, "-b", "-r", str(deck), "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"]
    try:
        with open(log, "w") as stream:
            finished = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    except FileNotFoundError:
        raise CannotRun(f"no {klayout}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the deck ran past 30 minutes on {clip}")

    # an error while writing the report still exits 0
    errors = [line for line in log.read_text().splitlines() if line.startswith("ERROR")]
    if finished.returncode != 0 or errors:
        first = errors[0] if errors else "no error line"
        raise CannotRun(f"the deck exited {finished.returncode} on {clip}: {first} (log {log})")


def read_report(report, cell_name, patterns):
    if not report.is_file():
        raise CannotRun(f"the deck wrote no report {report}")
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise CannotRun(f"cannot parse {report} ({error})")
    if database.top_cell_name != cell_name:
        raise CannotRun(f"{report} is of cell {database.top_cell_name!r}, expected {cell_name!r}")
    counts = {category.name(): category.num_items() for category in database.each_category()}
    unmatched = [pattern for pattern in patterns if not judged_rules(counts, [pattern])]
    if unmatched:
        raise CannotRun(f"{report} has no rule named like {', '.join(unmatched)}")
    return counts


def judged_rules(found, patterns):
    return [rule for rule in found if any(fnmatch.fnmatchcase(rule, pattern) for pattern in patterns)]


def main():
    parser = argparse.ArgumentParser(description="the kit's DRC deck on clips around the top's memories")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", help="LEF of the memory")
    parser.add_argument("--master", required=True)
    parser.add_argument("--judge", nargs="+", default=["M4.S.*"], help="rules that fail the check, as patterns")
    parser.add_argument("--count", type=int, default=4, help="memories expected")
    parser.add_argument("--margin", type=float, default=5.0, help="um around each memory's outline")
    parser.add_argument("--deck")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4, help="cores for the deck")
    parser.add_argument("--work")
    parser.add_argument("--write-drawn", metavar="GDS",
                        help="write a copy of --gds with the memory's abstract M4 on the drawn datatype, and stop")
    arguments = parser.parse_args()

    if arguments.write_drawn:
        try:
            shapes = write_drawn(arguments.gds, arguments.write_drawn, arguments.master)
        except CannotRun as error:
            print(f"cannot write the drawn copy: {error}")
            return 2
        print(f"wrote {arguments.write_drawn} with {shapes} abstract M4 shapes of {arguments.master} drawn")
        return 0

    started = time.monotonic()

    # The deck sets threads(8) itself and is run unchanged, so this process and every deck it starts
    # are held to the given number of cores instead.
    cores = set(sorted(os.sched_getaffinity(0))[:arguments.threads])
    os.sched_setaffinity(0, cores)
    try:
        needed = {"--def": arguments.def_file, "--lef": arguments.lef, "--deck": arguments.deck, "--work": arguments.work}
        if not all(needed.values()):
            raise CannotRun(f"{', '.join(flag for flag, value in needed.items() if not value)} not given")
        if not Path(arguments.deck).is_file():
            raise CannotRun(f"no deck {arguments.deck}")
        outlines = memories(arguments.def_file, arguments.lef, arguments.master, arguments.count)
        work = Path(arguments.work).resolve()
        deck = Path(arguments.deck).resolve()
        work.mkdir(parents=True, exist_ok=True)
        clips = cut_clips(read_gds(arguments.gds), outlines, arguments.master, arguments.margin, work)

        # the deck runs mostly on one thread, so the clips run side by side on the same cores
        with ThreadPoolExecutor(max_workers=len(cores)) as pool:
            runs = [pool.submit(run_deck, arguments.klayout, deck, clip, work / f"{cell_name}.lyrdb",
                                work / f"{cell_name}.log") for clip, cell_name in clips.values()]
        for run in runs:
            run.result()
        results = {name: read_report(work / f"{cell_name}.lyrdb", cell_name, arguments.judge)
                   for name, (_, cell_name) in clips.items()}
    except CannotRun as error:
        print(f"FAIL drc-memories: cannot run, {error}")
        return 2
    seconds = time.monotonic() - started

    judged = {}
    for name, counts in results.items():
        found = {rule: number for rule, number in sorted(counts.items()) if number}
        marked = {rule: found[rule] for rule in judged_rules(found, arguments.judge)}
        others = ", ".join(f"{rule} {number}" for rule, number in found.items() if rule not in marked)
        outline = ", ".join(f"{value:.3f}" for value in outlines[name])
        print(f"note: {name} ({outline} um): other rules {others or 'none'}")
        if marked:
            judged[name] = marked

    rules = " ".join(arguments.judge)
    scope = f"{len(results)} memories of {arguments.master}, {arguments.margin:g} um around each, {seconds:.0f} s"
    if judged:
        figure = "; ".join(f"{name} " + ", ".join(f"{rule} {number}" for rule, number in marked.items())
                           for name, marked in judged.items())
        print(f"FAIL drc-memories: markers of {rules}: {figure} ({scope})")
        return 1
    print(f"PASS drc-memories: no marker of {rules} in {scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
