import argparse
import re
import subprocess
import sys
from pathlib import Path

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_")
LISTED = re.compile(r"^chain (\d+): (\S+) -> (\d+) flops -> (\S+)$")
RESULT = re.compile(r"^chain (\d+): (\d+) flops(?: inverting)?, (\d+) bits compared, (\d+) wrong, (\d+) unknown(.*)$")
CHAINS = 4


class CannotRun(Exception):
    pass


def read_netlist(path, top):
    if not Path(path).is_file():
        raise CannotRun(f"no netlist {path}")
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    module = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise CannotRun(f"no module {top} in {path}")
    cells, sinks = {}, {}
    aliases = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise CannotRun(f"unparsed assignment: {statement[:80]}")
            aliases[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            if statement.startswith("(") or statement.startswith(")"):
                continue
            raise CannotRun(f"unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            sinks.setdefault(net.strip(), []).append((name, pin))
    for target, source in aliases.items():
        sinks.setdefault(source, []).append(("assign", target))
    return cells, sinks


# from a net, through buffers and inverters, to the scan inputs and ports that it reaches
def reach(net, cells, sinks, port):
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", port, inverted))
        for name, pin in sinks.get(net, []):
            if name == "assign":
                queue.append((pin, inverted))
                continue
            master, pins = cells[name]
            if FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                queue.append((pins["Y"].strip(), inverted ^ bool(INVERTER.match(master))))
    return found


def trace(chain, cells, sinks):
    net, port = f"scan_si[{chain}]", f"scan_so[{chain}]"
    flops, inverted, visited = [], 0, set()
    while True:
        found = reach(net, cells, sinks, port)
        if len(found) != 1:
            where = f"after {len(flops)} flops" + (f" ({flops[-1]})" if flops else "")
            targets = ", ".join(entry[1] for entry in found) or "nothing"
            return flops, inverted, f"chain {chain} reaches {targets} from net {net} {where}"
        kind, name, flip = found[0]
        inverted ^= flip
        if kind == "port":
            return flops, inverted, None
        if name in visited:
            return flops, inverted, f"chain {chain} loops at {name}"
        visited.add(name)
        flops.append(name)
        inverted ^= 1
        net = cells[name][1].get("QN", "").strip()
        if not net:
            return flops, inverted, f"chain {chain}: {name} has no QN connection"


def read_listed(path):
    if not Path(path).is_file():
        raise CannotRun(f"no chain list {path}")
    listed = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = LISTED.match(line.strip())
        if not match:
            raise CannotRun(f"unparsed line in {path}: {line!r}")
        chain, start, count, end = match.groups()
        if (start, end) != (f"scan_si[{chain}]", f"scan_so[{chain}]"):
            raise CannotRun(f"chain {chain} in {path} runs from {start} to {end}")
        listed[int(chain)] = int(count)
    return listed


# The kit's model files repeat their primitives, so one file is written with each module and
# primitive once. The kit models the regular cells only, and the netlist copy maps every other
# threshold voltage to them.
def cell_models(folder, work):
    if not folder.is_dir():
        raise CannotRun(f"no cell models in {folder}")
    seen, parts = set(), []
    pattern = re.compile(r"(`timescale[^\n]*\n)?(`celldefine\s*\n)?\s*(module|primitive)\s+(\w+).*?\bend\3\b[^\n]*\n(`endcelldefine\n)?", re.S)
    for path in sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")):
        for match in pattern.finditer(path.read_text()):
            if match.group(4) not in seen:
                seen.add(match.group(4))
                parts.append(match.group(0).strip())
    if not seen:
        raise CannotRun(f"no cell models read from {folder}")
    target = work / "cells.v"
    target.write_text("\n\n".join(parts) + "\n")
    return target, seen


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a block's netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sched_bank")
    parser.add_argument("--chains", help="chain list written by scan stitching")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--compiler", default="iverilog")
    parser.add_argument("--runner", default="vvp")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    faults = []
    try:
        cells, sinks = read_netlist(arguments.netlist, arguments.top)
        listed = read_listed(arguments.chains) if arguments.chains else {}
        expected = {}
        for chain in range(CHAINS):
            flops, inverted, fault = trace(chain, cells, sinks)
            if fault:
                faults.append(fault)
                if chain not in listed:
                    raise CannotRun(f"{fault}, and no chain list gives its length")
                # the simulation still runs, on the listed length and a flop per inversion
                expected[chain] = (listed[chain], listed[chain] % 2)
                continue
            if chain in listed and listed[chain] != len(flops):
                faults.append(f"chain {chain} traces {len(flops)} flops, listed {listed[chain]}")
            expected[chain] = (len(flops), inverted)

        models, known = cell_models(Path(arguments.cells), work)
        masters = {re.sub(r"_ASAP7_75t_(SL|L|SRAM)$", "_ASAP7_75t_R", master) for master, _ in cells.values()}
        macros = {Path(model).stem for model in arguments.models}
        missing = sorted(masters - known - macros)
        if missing:
            raise CannotRun(f"no model of {', '.join(missing[:5])}")
        netlist = work / "netlist.v"
        netlist.write_text(re.sub(r"_ASAP7_75t_(SL|L|SRAM)\b", "_ASAP7_75t_R", Path(arguments.netlist).read_text()))

        compiled = work / "scan_shift.vvp"
        command = [arguments.compiler, "-g2012", "-o", str(compiled), "-s", "scan_shift_tb",
                   arguments.bench, str(netlist), str(models), *arguments.models]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except FileNotFoundError as error:
            raise CannotRun(str(error))
        (work / "compile.log").write_text(result.stdout + result.stderr)
        if result.returncode:
            raise CannotRun(f"compilation failed, see {work / 'compile.log'}")
        plusargs = [f"+length{chain}={length}" for chain, (length, _) in expected.items()]
        plusargs += [f"+invert{chain}={int(flip)}" for chain, (_, flip) in expected.items()]
        try:
            result = subprocess.run([arguments.runner, "-n", str(compiled), *plusargs], capture_output=True, text=True,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation did not end within {arguments.timeout} s")
        (work / "run.log").write_text(result.stdout + result.stderr)
        if result.returncode:
            raise CannotRun(f"simulation failed with exit {result.returncode}, see {work / 'run.log'}")
    except CannotRun as error:
        print(f"FAIL scan-shift: cannot run, {error}")
        return 2

    outcome = {}
    for line in result.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            outcome[int(match.group(1))] = match
    if sorted(outcome) != list(range(CHAINS)) or "scan shift: " not in result.stdout:
        print(f"FAIL scan-shift: cannot run, the simulation reported chains {sorted(outcome)}, see {work / 'run.log'}")
        return 2
    for chain, match in sorted(outcome.items()):
        if int(match.group(4)) or int(match.group(5)):
            faults.append(f"chain {chain}: {match.group(4)} wrong and {match.group(5)} unknown bits{match.group(6)}")
    lengths = "/".join(str(expected[chain][0]) for chain in range(CHAINS))
    inverting = ", ".join(str(chain) for chain in range(CHAINS) if expected[chain][1]) or "none"
    figure = (f"{CHAINS} chains of {lengths} flops (inverting: {inverting}), "
              f"{sum(int(m.group(3)) for m in outcome.values())} bits shifted out")
    if faults:
        print(f"FAIL scan-shift: {figure}; {'; '.join(faults)}")
        return 1
    print(f"PASS scan-shift: {figure}, each after its chain length with the expected inversion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
