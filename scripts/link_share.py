import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from flat_timing import CannotRun, corner_libraries

CORNER = "SS"
BANKS = 4
FIGURE = re.compile(r"^(u_bank\d) (down|up): top (-?\d+\.\d) ps of (\d+) ps, margin ([+-]\d+\.\d) ps, at (\S+) (rise|fall), "
                    r"path (\S+) to (\S+) slack ([+-]\d+\.\d) ps, (\d+) pins$")
REFERENCE = re.compile(r"^reference (u_bank\d): (-?\d+\.\d) ps over (\d+) registers$")
DEFINITION = (
    "reference: mean over the bank's rising-edge registers of the clk arrival at their clock pins, "
    "midway between early and late",
    "down: latest arrival at the bank's first cell pins on the link net, less the reference",
    "up: the period, less the bank's part (arrival at the bank's driver of the link net, less the reference), "
    "less the slack of the worst path through the pin, for rise and for fall",
)


def run_sta(arguments, work):
    environment = dict(os.environ,
                       LINK_SHARE=str(arguments.share),
                       LINK_LIBS=" ".join(corner_libraries(arguments.lib_dir, CORNER, arguments.macro)),
                       LINK_TOP_NETLIST=arguments.top_netlist,
                       LINK_BANK_NETLIST=arguments.bank_netlist,
                       LINK_SDC=arguments.sdc,
                       LINK_PARASITICS="none" if arguments.no_spef else "spef",
                       LINK_TOP_SPEF=arguments.top_spef.format(corner=CORNER),
                       LINK_BANK_SPEF=arguments.bank_spef.format(corner=CORNER))
    log = work / f"{CORNER}.log"
    command = [arguments.sta, "-no_splash", "-threads", str(arguments.threads), "-exit", arguments.script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"no end within {arguments.timeout} s")
    except FileNotFoundError as error:
        raise CannotRun(str(error))
    log.write_text(result.stdout + result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines()]
    stopped = [line for line in lines if line.startswith("cannot run: ")]
    if stopped:
        raise CannotRun(stopped[0][12:])
    faults = [line[8:] for line in lines if line.startswith("faults: ")]
    timed = [line[len("timed with "):] for line in lines if line.startswith("timed with ")]
    if len(faults) != 1 or len(timed) != 1 or result.returncode not in (0, 1):
        raise CannotRun(f"exit {result.returncode} without a result, see {log}")

    figures, references = [], []
    for line in lines:
        if line.startswith("reference "):
            found, pattern = references, REFERENCE
        elif line.startswith("u_bank"):
            found, pattern = figures, FIGURE
        else:
            continue
        match = pattern.match(line)
        if not match:
            raise CannotRun(f"unparsed line '{line}', see {log}")
        found.append(match)
    return figures, references, faults[0], timed[0]


def main():
    parser = argparse.ArgumentParser(description="the top's part of each bank link path against the bank's port budget")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--share", type=int, required=True, help="the top's share of the period in ps")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        figures, references, fault, timed = run_sta(arguments, work)
    except CannotRun as error:
        print(f"FAIL link-share: cannot run, {error}")
        return 2

    for line in DEFINITION:
        print(f"top part {line}")
    for match in references:
        print(f"{CORNER} {match.group(0)}")
    for match in figures:
        print(f"{CORNER} {match.group(0)}")

    if figures:
        worst = max(figures, key=lambda match: float(match.group(3)))
        figure = (f"setup at {CORNER} worst top part {float(worst.group(3)):.1f} ps of {arguments.share} ps "
                  f"({worst.group(1)} {worst.group(2)}, margin {worst.group(5)} ps) of {len(figures)} figures, with {timed}")
    else:
        figure = f"no figure at {CORNER}, with {timed}"
    if fault != "none" or len(figures) != 2 * BANKS:
        print(f"FAIL link-share: {figure}; {fault if fault != 'none' else 'figures missing'}")
        return 1
    print(f"PASS link-share: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
