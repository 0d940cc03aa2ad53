import argparse
import itertools
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import CannotRun, cell_models

MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(;#]", re.M)
MASTER = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b")
FINISH = re.compile(r"\$finish at (\S+); walltime ([\d.]+) s")
CYCLES = re.compile(r"^note: \w+: (\d+) cycles, ")
ERROR = re.compile(r"%Error|Assertion failed|Aborting|Segmentation fault")

# edge-triggered stand-ins for the kit's sequential primitives, whose error outputs stay low
STATE_MODELS = {
    "altos_dff": ("q, v, clk, d, xcr", "always @(posedge clk) q <= d;"),
    "altos_dff_r": ("q, v, clk, d, r, xcr", "always @(posedge clk or posedge r) q <= r ? 1'b0 : d;"),
    "altos_dff_s": ("q, v, clk, d, s, xcr", "always @(posedge clk or posedge s) q <= s ? 1'b1 : d;"),
    "altos_dff_sr_0": ("q, v, clk, d, s, r, xcr",
                       "always @(posedge clk or posedge s or posedge r) q <= r ? 1'b0 : s ? 1'b1 : d;"),
    "altos_dff_sr_1": ("q, v, clk, d, s, r, xcr",
                       "always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;"),
    "altos_latch": ("q, v, clk, d", "always_latch if (clk) q = d;"),
    "altos_dff_err": ("q, clk, d", "assign q = 1'b0;"),
    "altos_dff_r_err": ("q, clk, d, r", "assign q = 1'b0;"),
    "altos_dff_s_err": ("q, clk, d, s", "assign q = 1'b0;"),
    "altos_dff_sr_err": ("q, clk, d, s, r", "assign q = 1'b0;"),
}


# The kit's flops and latches are table primitives, which in a zero-delay run take new data when
# their clock comes through buffers or a clock gate a step later than the data's, and which build
# slowly at this size. Each is replaced by a process with the table's function, as the kit's own
# dff.v does for three flops, and the cells around them stay as the kit wrote them.
def replace_state_primitives(cells):
    text = cells.read_text()
    for name, (ports, body) in STATE_MODELS.items():
        text, count = re.subn(rf"^primitive\s+{name}\s*\(.*?^endprimitive\n", "", text, flags=re.M | re.S)
        if count != 1:
            raise CannotRun(f"no single primitive {name} in the kit's cell models")
        inputs = ", ".join(ports.split(", ")[1:])
        text += f"\nmodule {name} (output logic q, input logic {inputs});\n  {body}\nendmodule\n"
    names = itertools.count(1)
    text = re.sub(rf"^(\s*)({'|'.join(STATE_MODELS)})\s*\(", lambda match: f"{match.group(1)}{match.group(2)} "
                  f"u_state{next(names)} (", text, flags=re.M)
    cells.write_text(text)


def read_design(path, clock):
    try:
        design = json.loads(Path(path).read_text())
        bench = design["bench"]
        periods = {entry["port"]: entry["period_ns"] for entry in design["clocks"]}
        packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
        return design["top"], bench["top"], packages + bench["files"], periods[clock]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"no top, bench or {clock} period from {path} ({error})")


def read_text(path):
    if not Path(path).is_file():
        raise CannotRun(f"no netlist {path}")
    return Path(path).read_text()


# One file holds the top's netlist and the block's, with every threshold voltage mapped to the
# regular cells, which are the only ones the kit models.
def write_netlist(top, top_path, block_path, known, macros, work):
    top_text, block_text = read_text(top_path), read_text(block_path)
    top_modules, block_modules = MODULE.findall(top_text), MODULE.findall(block_text)
    if top not in top_modules:
        raise CannotRun(f"no module {top} in {top_path}")
    if not block_modules:
        raise CannotRun(f"no module in {block_path}")
    block = block_modules[0]
    if block in top_modules:
        raise CannotRun(f"{top_path} defines {block} itself")
    if not re.search(rf"^\s*{block}\s+\S+\s*\(", top_text, re.M):
        raise CannotRun(f"{top_path} holds no {block}")
    text = re.sub(r"_ASAP7_75t_(SL|L|SRAM)\b", "_ASAP7_75t_R", top_text + "\n" + block_text)
    missing = sorted(set(MASTER.findall(text)) - known)
    if missing:
        raise CannotRun(f"no model of {', '.join(missing[:5])}")
    for macro in macros:
        if not re.search(rf"^\s*{macro}\s+\S+\s*\(", text, re.M):
            raise CannotRun(f"neither netlist holds the macro {macro}")
    target = work / "netlist.v"
    target.write_text(text)
    return target, block


# The block is built once as a library for its four instances, at -O0, because the compile of
# the gate-level C++ takes longer than the runs gain from optimization.
def build(bench_top, block, sources, work, threads, timeout, verilator):
    config = work / "block.vlt"
    config.write_text(f'`verilator_config\nhier_block -module "{block}"\n')
    command = [verilator, "--binary", "--hierarchical", "--timing", "-fno-dfg", "--x-assign", "unique",
               "--x-initial", "unique", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-CFLAGS", "-O0", "--top-module", bench_top, "--Mdir", str(work / "obj"),
               "-o", "bench", "-j", str(threads), str(config), *map(str, sources)]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise CannotRun(str(error))
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the build did not end within {timeout} s")
    log = work / "build.log"
    log.write_text(result.stdout + result.stderr)
    binary = work / "obj" / "bench"
    if result.returncode or not binary.is_file():
        raise CannotRun(f"the build failed with exit {result.returncode}, see {log}")
    return binary, time.monotonic() - start


# A run passes when it exits 0 with no error and the bench's last line, before the simulator's
# own closing notes, is BENCH PASS.
def run(binary, plusargs, period, log, timeout):
    command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+1", *plusargs.split(),
               f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or b""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(" ".join(command) + "\n" + output)
        return f"no end within {timeout} s", None
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + output)
    lines = [line.strip() for line in output.splitlines()]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    errors = [line for line in lines if ERROR.search(line)]
    failed = [line for line in bench_lines if line.startswith("BENCH FAIL")]
    if failed:
        return failed[0], None
    if errors:
        return f"{errors[0]} (exit {result.returncode})", None
    if result.returncode:
        return f"exit {result.returncode} with no error line", None
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "nothing"
        return f"no verdict, the last line is {last!r}", None
    finish = [FINISH.search(line) for line in lines]
    finish = [match for match in finish if match]
    cycles = [CYCLES.match(line) for line in bench_lines]
    cycles = [match for match in cycles if match]
    simulated = finish[-1].group(1) if finish else "?"
    count = cycles[-1].group(1) if cycles else "?"
    return None, f"{count} cycles, {simulated} in {seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser(description="top testbench on the top's netlists with each block as its netlist")
    parser.add_argument("--design", required=True, help="design JSON of the top, for its bench and clock")
    parser.add_argument("--clock", default="clk", help="port whose period the bench takes")
    parser.add_argument("--netlist", nargs=3, action="append", required=True, metavar=("LABEL", "TOP", "BLOCK"),
                        help="top netlist and the netlist of the block it holds as a box")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--run-timeout", type=int, default=900, help="seconds for each run")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        top, bench_top, bench_files, period = read_design(arguments.design, arguments.clock)
        missing = [path for path in bench_files + arguments.models if not Path(path).is_file()]
        if missing:
            raise CannotRun(f"missing {', '.join(missing)}")
        cells, known = cell_models(Path(arguments.cells), work)
        replace_state_primitives(cells)
        macros = [Path(model).stem for model in arguments.models]
    except CannotRun as error:
        print(f"FAIL gate-sim: cannot run, {error}")
        return 2

    faults, figures, seen, status = [], [], [], 1
    for label, top_path, block_path in arguments.netlist:
        pair = (Path(top_path).resolve(), Path(block_path).resolve())
        if pair in seen:
            continue
        seen.append(pair)
        folder = work / label
        folder.mkdir(parents=True, exist_ok=True)
        try:
            netlist, block = write_netlist(top, top_path, block_path, known, macros, folder)
            binary, seconds = build(bench_top, block, [*bench_files, netlist, cells, *arguments.models], folder,
                                    arguments.threads, arguments.build_timeout, arguments.verilator)
        except CannotRun as error:
            faults.append(f"{label}: cannot run, {error}")
            status = 2
            continue
        results = [f"built in {seconds:.0f} s"]
        for plusargs in arguments.run:
            name = re.sub(r"\W+", "_", plusargs.replace("+", " ").strip())
            fault, figure = run(binary, plusargs, period, folder / f"{name}.log", arguments.run_timeout)
            test = re.search(r"\+test=(\S+)", plusargs)
            test = test.group(1) if test else plusargs
            if fault:
                faults.append(f"{label} {test}: {fault}, see {folder / (name + '.log')}")
            else:
                results.append(f"{test} {figure}")
        figures.append(f"{label} ({Path(top_path).name} with {block} {Path(block_path).name}: {', '.join(results)})")

    if faults:
        print(f"FAIL gate-sim: {'; '.join(faults)}")
        return status
    print(f"PASS gate-sim: every run ends in BENCH PASS on {'; '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
