import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"SS": "setup", "FF": "hold"}
VTS = ("RVT", "LVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FIGURE = re.compile(r"^(setup|hold) (u_bank\d) (down|up): ([+-]\d+(?:\.\d+)?) ps from (\S+) to (\S+)$")


class CannotRun(Exception):
    pass


# the kit's cells of one corner for each threshold voltage, then the macros' single view
def corner_libraries(folder, corner, macros):
    libraries = []
    for vt in VTS:
        for group in GROUPS:
            found = sorted(Path(folder).glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no {group} {vt} library at {corner} in {folder}")
            libraries.append(str(found[-1]))
    for macro in macros:
        path = Path(folder) / f"{macro}.lib"
        if not path.is_file():
            raise CannotRun(f"no library {path}")
        libraries.append(str(path))
    return libraries


def run_corner(arguments, corner, work):
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_LIBS=" ".join(corner_libraries(arguments.lib_dir, corner, arguments.macro)),
                       FLAT_TOP_NETLIST=arguments.top_netlist,
                       FLAT_BANK_NETLIST=arguments.bank_netlist,
                       FLAT_SDC=arguments.sdc,
                       FLAT_PARASITICS="none" if arguments.no_spef else "spef",
                       FLAT_TOP_SPEF=arguments.top_spef.format(corner=corner),
                       FLAT_BANK_SPEF=arguments.bank_spef.format(corner=corner))
    log = work / f"{corner}.log"
    command = [arguments.sta, "-no_splash", "-threads", str(arguments.threads), "-exit", arguments.script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{corner}: no end within {arguments.timeout} s")
    except FileNotFoundError as error:
        raise CannotRun(str(error))
    log.write_text(result.stdout + result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines()]
    stopped = [line for line in lines if line.startswith("cannot run: ")]
    if stopped:
        raise CannotRun(f"{corner}: {stopped[0][12:]}")
    faults = [line[8:] for line in lines if line.startswith("faults: ")]
    timed = [line[len("timed with "):] for line in lines if line.startswith("timed with ")]
    figures = [FIGURE.match(line) for line in lines]
    figures = [match for match in figures if match and match.group(1) == CORNERS[corner]]
    if len(faults) != 1 or len(timed) != 1 or result.returncode not in (0, 1):
        raise CannotRun(f"{corner}: exit {result.returncode} without a result, see {log}")
    for match in figures:
        print(f"{corner} {match.group(0)}")
    return figures, faults[0], timed[0]


def main():
    parser = argparse.ArgumentParser(description="setup and hold across the bank links, with both levels linked flat")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with {corner}")
    parser.add_argument("--bank-spef", required=True, help="path with {corner}")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics, for layouts before extraction")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per corner")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    results, faults = {}, []
    try:
        for corner in CORNERS:
            figures, fault, timed = run_corner(arguments, corner, work)
            results[corner] = (figures, timed)
            if fault != "none":
                faults.append(f"{corner} {fault}")
    except CannotRun as error:
        print(f"FAIL flat-timing: cannot run, {error}")
        return 2

    words = []
    for corner, (figures, timed) in results.items():
        if figures:
            worst = min(figures, key=lambda match: float(match.group(4)))
            words.append(f"{CORNERS[corner]} at {corner} worst {float(worst.group(4)):+.1f} ps ({worst.group(2)} {worst.group(3)}) "
                         f"of {len(figures)} figures")
        else:
            words.append(f"no {CORNERS[corner]} figure at {corner}")
    timing = sorted({timed for _, timed in results.values()})
    figure = f"{', '.join(words)}, with {' / '.join(timing)}"
    if faults or any(len(figures) != 8 for figures, _ in results.values()):
        print(f"FAIL flat-timing: {figure}; {'; '.join(faults) or 'figures missing'}")
        return 1
    print(f"PASS flat-timing: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
