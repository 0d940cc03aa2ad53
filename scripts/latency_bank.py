import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^latency bank (\d+): (\d+) cycles$")


def main():
    parser = argparse.ArgumentParser(description="worst dequeue latency of each bank over the testbench's run logs")
    parser.add_argument("--logs", required=True, help="folder of run logs (*.log)")
    parser.add_argument("--banks", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True, help="cycles")
    arguments = parser.parse_args()

    folder = Path(arguments.logs)
    logs = sorted(path for path in folder.glob("*.log") if path.is_file()) if folder.is_dir() else []
    if not logs:
        print(f"FAIL latency-bank: cannot run, no run logs in {folder}")
        return 2

    worst, where = {}, {}
    for log in logs:
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            line = line.strip()
            if not line.startswith("latency bank"):
                continue
            match = LINE.match(line)
            if not match:
                print(f"FAIL latency-bank: cannot run, unparsed line {log.name}:{number}: {line!r}")
                return 2
            bank, cycles = int(match.group(1)), int(match.group(2))
            if bank >= arguments.banks:
                print(f"FAIL latency-bank: cannot run, {log.name}:{number} names bank {bank} of {arguments.banks}")
                return 2
            if cycles > worst.get(bank, -1):
                worst[bank], where[bank] = cycles, log.name

    missing = [str(bank) for bank in range(arguments.banks) if bank not in worst]
    figure = ", ".join(f"bank {bank} {worst[bank]} cycles" for bank in sorted(worst)) or "no latency lines"
    figure += f" in {len(logs)} log files"
    if missing:
        print(f"FAIL latency-bank: {figure}; no figure for bank {', '.join(missing)}")
        return 1
    over = [f"bank {bank} in {where[bank]}" for bank in sorted(worst) if worst[bank] > arguments.limit]
    if over:
        print(f"FAIL latency-bank: {figure}; above {arguments.limit} cycles at {', '.join(over)}")
        return 1
    print(f"PASS latency-bank: {figure}, each at most {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
