import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# After any of these findings an x of the reference may stand for either value, since
# synthesis was free to pick one there.
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

PREPARATION_FAILED = 10


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--change-gate", action="store_true")
    parser.add_argument("--report")
    parser.add_argument("rtl", nargs="+")
    return parser.parse_args()


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(PREPARATION_FAILED)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_reference(arguments, inputs):
    command = [arguments.gatesyn, "ref", "--top", arguments.top, "--threads", "1"]
    for lib in arguments.lib:
        command += ["--lib", lib]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += ["--findings", os.path.join(inputs, "reference.findings")]
    command += ["-o", os.path.join(inputs, "reference.v")]
    command += arguments.rtl
    print("reference:", " ".join(command), flush=True)
    if subprocess.run(command).returncode != 0:
        fail("the reference was not written")

    kinds = set()
    with open(os.path.join(inputs, "reference.findings")) as findings:
        for line in findings:
            words = line.split(maxsplit=1)
            if words and words[0] in LOOSE_FINDINGS:
                kinds.add(words[0])
                print("finding:", line.rstrip(), flush=True)
    return kinds


def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the port becomes a plain wire, so its driver stays in the copy but is seen by no output
    for port in ports:
        pattern = r"^(\s*)output(\s*\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port}")
    return text


def change_gate(text):
    gate = re.search(r"^(\s*)AND2(x\d+_\S+)\s+(\S+)\s*\(", text, re.M)
    if not gate:
        fail("no two-input AND gate to change")
    print(f"changed gate: {gate.group(3)} from AND2{gate.group(2)} to OR2{gate.group(2)}", flush=True)
    return text[:gate.start()] + f"{gate.group(1)}OR2{gate.group(2)} {gate.group(3)} (" + text[gate.end():]


def write_job(arguments, work, golden_x):
    constants = ", ".join(hold.replace("=", ": ") for hold in arguments.hold)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: " + quoted(os.path.realpath(lib) for lib in arguments.lib),
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: " + quoted(arguments.clock),
        "constants: {" + constants + "}",
        "hints: " + quoted([os.path.realpath(arguments.hints)]),
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "log_file: 'eqcheck.log'",
        "report_json: 'report.json'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()
    started = time.monotonic()

    # eqcheck refuses a path through a link and inputs beside its job, so it runs in the real folder
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)
    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)

    # reference
    kinds = write_reference(arguments, inputs)
    golden_x = "dont_care" if kinds else "free"
    print(f"golden_x: {golden_x}", flush=True)

    # netlist copy without the scan outputs
    with open(arguments.netlist) as source:
        text = source.read()
    text = strip_ports(text, arguments.top, arguments.remove_port)
    if arguments.change_gate:
        text = change_gate(text)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(text)

    # check
    write_job(arguments, work, golden_x)
    command = [arguments.eqcheck, "--config", "job.yaml"]
    print("check:", " ".join(command), "in", work, flush=True)
    code = subprocess.run(command, cwd=work).returncode
    seconds = time.monotonic() - started

    verdict = ""
    log = os.path.join(work, "eqcheck.log")
    if os.path.exists(log):
        with open(log) as lines:
            for line in lines:
                if "Verdict:" in line:
                    verdict = line.split("Verdict:", 1)[1].strip()
    print(f"exit {code} after {seconds:.0f} s: {verdict or 'no verdict'}", flush=True)

    # only a proof passes, and 2 (no answer) counts as a failure
    if code == 0 and arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"{arguments.top}: {verdict}\n")
            report.write(f"netlist {arguments.netlist}, {seconds:.0f} s\n")
    sys.exit(code)


if __name__ == "__main__":
    main()
