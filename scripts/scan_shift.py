import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_")
LISTED = re.compile(r"^chain (\d+): (\S+) -> (\d+) flops -> (\S+)$")
RESULT = re.compile(r"^chain (\d+): (\d+) flops(?: inverting)?, (\d+) bits compared, (\d+) wrong, (\d+) unknown(.*)$")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;#]", re.M)
BLOCK_INPUT = re.compile(r"^scan_si\[(\d+)\]$")
NOTES_SECTION = "Clocks, resets and scan"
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
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                pins.update((f"{pin}[{index}]", bit) for index, bit in enumerate(reversed(bits)))
            else:
                pins[pin] = net
        cells[name] = (master, pins)
        for pin, net in pins.items():
            sinks.setdefault(net.strip(), []).append((name, pin))
    for target, source in aliases.items():
        sinks.setdefault(source, []).append(("assign", target))
    return cells, sinks


# from a net, through buffers and inverters, to the scan inputs, block chains and ports that it reaches
def reach(net, cells, sinks, ports, blocks):
    found, queue, seen = [], [(net, 0)], set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", net, inverted))
        for name, pin in sinks.get(net, []):
            if name == "assign":
                queue.append((pin, inverted))
                continue
            master, pins = cells[name]
            link = BLOCK_INPUT.match(pin)
            if master in blocks and link:
                found.append(("block", (name, int(link.group(1))), inverted))
            elif FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                queue.append((pins["Y"].strip(), inverted ^ bool(INVERTER.match(master))))
    return found


# A block's chain counts as a link of known length and polarity, entered at its scan_si bit and
# left at the scan_so bit of the same index.
def trace(chain, cells, sinks, blocks=None):
    blocks = blocks or {}
    net, end = f"scan_si[{chain}]", f"scan_so[{chain}]"
    ports = {f"scan_so[{index}]" for index in range(CHAINS)}
    flops, links, inverted, visited = [], [], 0, set()
    while True:
        found = reach(net, cells, sinks, ports, blocks)
        if len(found) != 1:
            where = f"after {len(flops)} flops" + (f" ({flops[-1]})" if flops else "")
            where += "".join(f", {instance} chain {index}" for instance, index in links[-1:])
            targets = ", ".join(entry[1] if entry[0] != "block" else f"{entry[1][0]} chain {entry[1][1]}"
                                for entry in found) or "nothing"
            return flops, links, inverted, f"chain {chain} reaches {targets} from net {net} {where}"
        kind, name, flip = found[0]
        inverted ^= flip
        if kind == "port":
            if name != end:
                return flops, links, inverted, f"chain {chain} comes out at {name}"
            return flops, links, inverted, None
        if name in visited:
            return flops, links, inverted, f"chain {chain} loops at {name}"
        visited.add(name)
        if kind == "block":
            instance, index = name
            master, pins = cells[instance]
            if index not in blocks[master]:
                return flops, links, inverted, f"chain {chain} enters the broken chain {index} of {instance}"
            links.append(name)
            inverted ^= blocks[master][index][1]
            net = pins.get(f"scan_so[{index}]", "").strip()
            if not net:
                return flops, links, inverted, f"chain {chain}: {instance} has no scan_so[{index}] connection"
            continue
        flops.append(name)
        inverted ^= 1
        net = cells[name][1].get("QN", "").strip()
        if not net:
            return flops, links, inverted, f"chain {chain}: {name} has no QN connection"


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


# the length and inversion columns of the chain table in the integration notes' section on scan
def read_notes(path):
    if not Path(path).is_file():
        raise CannotRun(f"no integration notes {path}")
    section = re.search(rf"^{re.escape(NOTES_SECTION)}\n-+\n(.*?)(?=^[^\n]+\n[-=~^]+\n|\Z)",
                        Path(path).read_text(), re.M | re.S)
    if not section:
        raise CannotRun(f"no section {NOTES_SECTION!r} in {path}")
    for table in re.split(r"^\.\. list-table::", section.group(1), flags=re.M)[1:]:
        rows = []
        for line in table.splitlines():
            cell = re.match(r"^\s*(\* )?- (.*)$", line)
            if cell and cell.group(1):
                rows.append([cell.group(2).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(2).strip())
        if not rows or "chain" not in rows[0] or "length" not in rows[0] or "inverts" not in rows[0]:
            continue
        chain, length, inverts = (rows[0].index(name) for name in ("chain", "length", "inverts"))
        try:
            lengths = {int(row[chain]): int(row[length].replace(",", "")) for row in rows[1:]}
            polarities = {int(row[chain]): {"yes": 1, "no": 0}[row[inverts]] for row in rows[1:]}
        except (ValueError, IndexError, KeyError):
            raise CannotRun(f"unparsed chain table in {path}")
        if sorted(lengths) != list(range(CHAINS)):
            raise CannotRun(f"the chain table in {path} lists chains {sorted(lengths)}")
        return {chain: (lengths[chain], polarities[chain]) for chain in lengths}
    raise CannotRun(f"no table of chain lengths in {NOTES_SECTION!r} of {path}")


# The block's chains are traced in its own netlist and checked against its chain list, as the
# block's own check does.
def trace_block(path, listed_path, faults):
    if not Path(path).is_file():
        raise CannotRun(f"no netlist {path}")
    modules = MODULE.findall(Path(path).read_text())
    if not modules:
        raise CannotRun(f"no module in {path}")
    block = modules[0]
    cells, sinks = read_netlist(path, block)
    listed = read_listed(listed_path) if listed_path else {}
    links = {}
    for chain in range(CHAINS):
        flops, _, inverted, fault = trace(chain, cells, sinks)
        if fault:
            faults.append(f"{block}: {fault}")
            continue
        if chain in listed and listed[chain] != len(flops):
            faults.append(f"{block}: chain {chain} traces {len(flops)} flops, listed {listed[chain]}")
        links[chain] = (len(flops), inverted)
    return block, cells, links


def trace_top(cells, sinks, listed, block, links, notes, faults):
    instances = sorted(instance for instance, (master, _) in cells.items() if master == block)
    if not instances:
        raise CannotRun(f"the top holds no {block}")
    expected, own_flops = {}, {}
    for chain in range(CHAINS):
        expected[chain] = notes[chain]
        flops, passed, inverted, fault = trace(chain, cells, sinks, {block: links})
        if fault:
            faults.append(fault)
            continue
        own_flops[chain] = len(flops)
        order = [instance for instance, _ in passed]
        if order != instances:
            faults.append(f"chain {chain} passes {', '.join(order) or 'no block'}, not {', '.join(instances)}")
        if inverted != notes[chain][1]:
            said = "inverting" if notes[chain][1] else "not inverting"
            faults.append(f"chain {chain} traces {'' if inverted else 'not '}inverting, {said} in the integration notes")
        if chain in listed and listed[chain] != len(flops):
            faults.append(f"chain {chain} traces {len(flops)} top flops, listed {listed[chain]}")
        length = len(flops) + sum(links[index][0] for _, index in passed)
        if length != notes[chain][0]:
            faults.append(f"chain {chain} traces {length} flops, {notes[chain][0]} in the integration notes")
    counts = "/".join(str(own_flops.get(chain, "?")) for chain in range(CHAINS))
    return expected, f"through {', '.join(instances)} and {counts} flops of the top"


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
    parser = argparse.ArgumentParser(description="scan shift through every chain of a block's or the top's netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sched_bank")
    parser.add_argument("--chains", help="chain list written by scan stitching")
    parser.add_argument("--block", help="netlist of the block that the top holds, linked into the run")
    parser.add_argument("--block-chains", help="the block's chain list")
    parser.add_argument("--notes", help="integration notes whose chain table gives the top's chain lengths")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--define", action="append", default=[], help="macro defined for the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", default="scan-shift", help="check name in the verdict")
    parser.add_argument("--list", help="file list written for --command")
    parser.add_argument("--command", help="simulator command line that builds and runs the file list")
    parser.add_argument("--compiler", default="iverilog")
    parser.add_argument("--runner", default="vvp")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()
    if arguments.block and not arguments.notes:
        parser.error("--block needs --notes")
    if arguments.command and not arguments.list:
        parser.error("--command needs --list")
    name = arguments.name
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    faults = []
    try:
        cells, sinks = read_netlist(arguments.netlist, arguments.top)
        listed = read_listed(arguments.chains) if arguments.chains else {}
        expected = {}
        if arguments.block:
            block, block_cells, links = trace_block(arguments.block, arguments.block_chains, faults)
            expected, route = trace_top(cells, sinks, listed, block, links, read_notes(arguments.notes), faults)
        else:
            block_cells = {}
            for chain in range(CHAINS):
                flops, _, inverted, fault = trace(chain, cells, sinks)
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
        used = [master for master, _ in [*cells.values(), *block_cells.values()]]
        masters = {re.sub(r"_ASAP7_75t_(SL|L|SRAM)$", "_ASAP7_75t_R", master) for master in used}
        macros = {Path(model).stem for model in arguments.models}
        missing = sorted(masters - known - macros - ({block} if arguments.block else set()))
        if missing:
            raise CannotRun(f"no model of {', '.join(missing[:5])}")
        text = Path(arguments.netlist).read_text()
        if arguments.block:
            text += "\n" + Path(arguments.block).read_text()
        netlist = work / "netlist.v"
        netlist.write_text(re.sub(r"_ASAP7_75t_(SL|L|SRAM)\b", "_ASAP7_75t_R", text))

        sources = [arguments.bench, str(netlist), str(models), *arguments.models]
        plusargs = [f"+length{chain}={length}" for chain, (length, _) in expected.items()]
        plusargs += [f"+invert{chain}={int(flip)}" for chain, (_, flip) in expected.items()]
        if arguments.command:
            files = Path(arguments.list)
            files.parent.mkdir(parents=True, exist_ok=True)
            files.write_text("\n".join([*(f"+define+{macro}" for macro in arguments.define), *sources, *plusargs]) + "\n")
            command = shlex.split(arguments.command)
        else:
            compiled = work / "scan_shift.vvp"
            command = [arguments.compiler, "-g2012", *(f"-D{macro}" for macro in arguments.define), "-o", str(compiled),
                       "-s", "scan_shift_tb", *sources]
            try:
                result = subprocess.run(command, capture_output=True, text=True)
            except FileNotFoundError as error:
                raise CannotRun(str(error))
            (work / "compile.log").write_text(result.stdout + result.stderr)
            if result.returncode:
                raise CannotRun(f"compilation failed, see {work / 'compile.log'}")
            command = [arguments.runner, "-n", str(compiled), *plusargs]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except FileNotFoundError as error:
            raise CannotRun(str(error))
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation did not end within {arguments.timeout} s")
        (work / "run.log").write_text(result.stdout + result.stderr)
        if result.returncode:
            raise CannotRun(f"simulation failed with exit {result.returncode}, see {work / 'run.log'}")
    except CannotRun as error:
        print(f"FAIL {name}: cannot run, {error}")
        return 2

    outcome = {}
    for line in result.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            outcome[int(match.group(1))] = match
    if sorted(outcome) != list(range(CHAINS)) or "scan shift: " not in result.stdout:
        print(f"FAIL {name}: cannot run, the simulation reported chains {sorted(outcome)}, see {work / 'run.log'}")
        return 2
    for chain, match in sorted(outcome.items()):
        if int(match.group(4)) or int(match.group(5)):
            faults.append(f"chain {chain}: {match.group(4)} wrong and {match.group(5)} unknown bits{match.group(6)}")
    lengths = "/".join(str(expected[chain][0]) for chain in range(CHAINS))
    inverting = ", ".join(str(chain) for chain in range(CHAINS) if expected[chain][1]) or "none"
    figure = (f"{CHAINS} chains of {lengths} flops (inverting: {inverting}), "
              f"{sum(int(m.group(3)) for m in outcome.values())} bits shifted out")
    if faults:
        print(f"FAIL {name}: {figure}; {'; '.join(faults)}")
        return 1
    if arguments.block:
        print(f"PASS {name}: {figure}, each after the length and with the inversion of the integration notes, {route}")
        return 0
    print(f"PASS {name}: {figure}, each after its chain length with the expected inversion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
