import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"^x-check: (\d+) main and (\d+) APB cycles checked after reset, (\d+) unknown control values, "
                     r"enq_ready first high in cycle (-?\d+)$")


def main():
    parser = argparse.ArgumentParser(description="four-state run of the top's RTL with idle inputs after both resets")
    parser.add_argument("--design", required=True, help="design JSON whose files are the RTL")
    parser.add_argument("--extra", nargs="+", required=True, help="models and bench after the RTL")
    parser.add_argument("--list", required=True, help="file list for the simulator, written here")
    parser.add_argument("--command", required=True, help="simulator command line that builds and runs the bench")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    try:
        files = json.loads(Path(arguments.design).read_text())["files"] + arguments.extra
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL x-check: cannot run, no file list from {arguments.design} ({error})")
        return 2
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        print(f"FAIL x-check: cannot run, missing {', '.join(missing)}")
        return 2
    Path(arguments.list).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.list).write_text("\n".join(files) + "\n")

    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(shlex.split(arguments.command), capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError as error:
        print(f"FAIL x-check: cannot run, {error}")
        return 2
    except subprocess.TimeoutExpired:
        print(f"FAIL x-check: cannot run, no end within {arguments.timeout} s")
        return 2
    log.write_text(result.stdout + result.stderr)

    summaries = [SUMMARY.match(line.strip()) for line in result.stdout.splitlines()]
    summaries = [match for match in summaries if match]
    if len(summaries) != 1:
        print(f"FAIL x-check: cannot run, exit {result.returncode} without a summary line, see {log}")
        return 2
    main_cycles, bus_cycles, unknown, ready = (int(value) for value in summaries[0].groups())
    first = [line.strip() for line in result.stdout.splitlines() if line.startswith("unknown:")][:1]
    figure = f"{unknown} unknown control values in {main_cycles} main and {bus_cycles} APB cycles after reset"
    if unknown or result.returncode:
        print(f"FAIL x-check: {figure}, exit {result.returncode}" + (f", first {first[0][9:]}" if first else ""))
        return 1
    print(f"PASS x-check: {figure}, enq_ready first high in cycle {ready}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
