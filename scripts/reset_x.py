#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).with_name("reset_x_bench.sv")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation: no control output may be unknown.")
    parser.add_argument("--design", nargs="+", type=Path, required=True, help="RTL files or a netlist, in order")
    parser.add_argument("--models", nargs="*", type=Path, default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that takes a top and its files")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    parser.add_argument("--label", default="design")
    args = parser.parse_args()

    for path in args.models + args.design + [BENCH]:
        if not path.is_file():
            print(f"reset-x: cannot run: {path} does not exist", file=sys.stderr)
            sys.exit(2)
    args.out.mkdir(parents=True, exist_ok=True)
    log = args.out / f"reset_x_{args.label}.log"
    command = shlex.split(args.simulator) + ["reset_x_bench"] + [str(path) for path in args.models + args.design] + \
        [str(BENCH)]
    with log.open("w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            print(f"reset-x: cannot start the simulator: {error}", file=sys.stderr)
            sys.exit(2)
    lines = log.read_text().splitlines()

    # VERDICT
    # The bench must count its samples and give one verdict, or the run counts
    # as not run: a crash, a time-out or a bench that checked nothing fails.
    unknown = [line for line in lines if re.match(r"RESET X \S+ unknown at", line)]
    counts = [re.match(r"RESET X samples (\d+) unknown (\d+)", line) for line in lines]
    counts = [match for match in counts if match]
    verdicts = [line.strip() for line in lines if line.strip() in ("RESET X PASS", "RESET X FAIL")]
    for line in unknown:
        print(f"reset-x ({args.label}): {line[len('RESET X '):]}")
    if status != 0 or len(counts) != 1 or int(counts[0].group(1)) == 0 or len(verdicts) != 1:
        print(f"reset-x ({args.label}): cannot run: simulator exit {status}, no verdict; see {log}", file=sys.stderr)
        sys.exit(2)
    if verdicts != ["RESET X PASS"] or unknown:
        print(f"reset-x ({args.label}): FAIL, a control output is unknown; see {log}")
        sys.exit(1)
    print(f"reset-x ({args.label}): no control output unknown in {counts[0].group(1)} samples")


if __name__ == "__main__":
    main()
