#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Worst slack of each mode and corner must equal sign-off's to this (ps).
SLACK_TOLERANCE_PS = 1.0

SLACK_LINE = re.compile(r"^handoff-sdc: slack setup (\S+) hold (\S+) ps$")
MESSAGE = re.compile(r"^\[(WARNING|ERROR) |^(Warning|Error):")


def named_pairs(text):
    pairs = []
    for item in text:
        name, _, value = item.partition("=")
        if not value:
            sys.exit(f"handoff-sdc: {item} is not NAME=VALUE")
        pairs.append((name, value))
    return pairs


def run_session(args, sdc, libs, log):
    env = dict(os.environ)
    env.update({
        "CHECK_TOP": args.top,
        "CHECK_LEFS": " ".join(args.lefs),
        "CHECK_LIBS": " ".join(libs + args.macro_libs),
        "HANDOFF_DIR": str(args.dir),
        "HANDOFF_NETLIST": str(args.netlist),
        "HANDOFF_SPEF": str(args.spef),
        "HANDOFF_SDC": str(args.dir / sdc),
    })
    command = args.openroad.split() + [str(Path(__file__).with_name("handoff_sdc.tcl"))]
    start = time.monotonic()
    with open(log, "w") as out:
        subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    return time.monotonic() - start


def judge(lines):
    """Messages while the constraints were read, an error, and the two slacks."""
    messages, error, slacks = [], None, None
    reading = False
    for line in lines:
        if line == "handoff-sdc: begin constraints":
            reading = True
        elif line == "handoff-sdc: end constraints":
            reading = False
        elif reading and MESSAGE.search(line):
            messages.append(line)
        elif line.startswith("handoff-sdc: error: "):
            error = line[len("handoff-sdc: error: "):]
        match = SLACK_LINE.match(line)
        if match:
            slacks = (float(match.group(1)), float(match.group(2)))
    return messages, error, slacks


def main():
    parser = argparse.ArgumentParser(description="Hand-off constraints in a clean timing session, against sign-off.")
    parser.add_argument("--dir", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--modes", nargs="+", required=True,
                        help="MODE=SDC, the SDC inside the folder; {corner} in its name stands for the corner")
    parser.add_argument("--corners", nargs="+", required=True, help="CORNER=NAME, NAME as in sign-off's figures")
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="*", default=[])
    parser.add_argument("--fast-libs", nargs="*", default=[])
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.netlist = args.netlist or args.dir / f"{args.top}.v"
    args.spef = args.spef or args.dir / f"{args.top}.spef"
    for path in (args.dir, args.netlist, args.spef, args.signoff_report):
        if not path.exists():
            print(f"handoff-sdc: cannot run: {path} is missing")
            return 2
    figures = json.loads(args.signoff_report.read_text()).get("figures", {})
    args.out.mkdir(parents=True, exist_ok=True)
    corner_libs = {"slow": args.slow_libs, "fast": args.fast_libs}

    faults, missing, rows = [], [], []
    for mode, template in named_pairs(args.modes):
        for corner, name in named_pairs(args.corners):
            sdc = template.replace("{corner}", corner)
            if not (args.dir / sdc).is_file():
                missing.append(f"{mode} {corner}: {args.dir / sdc} is missing")
                continue
            if not corner_libs.get(corner):
                missing.append(f"{mode} {corner}: no Liberty files for the corner")
                continue
            log = args.out / f"{mode}_{corner}.log"
            try:
                seconds = run_session(args, sdc, corner_libs[corner], log)
            except subprocess.TimeoutExpired:
                missing.append(f"{mode} {corner}: timed out after {args.timeout} s")
                continue
            messages, error, slacks = judge(log.read_text().splitlines())
            for message in messages:
                faults.append(f"{mode} {corner}: {message}")
            if error:
                faults.append(f"{mode} {corner}: {error}")
            if slacks is None:
                if not error:
                    missing.append(f"{mode} {corner}: no slack in {log}")
                continue
            for check, slack in zip(("setup", "hold"), slacks):
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    missing.append(f"{mode} {corner}: sign-off report has no {key}")
                    continue
                reference = figures[key] * 1000.0
                difference = slack - reference
                result = "pass" if abs(difference) <= SLACK_TOLERANCE_PS else "FAIL"
                if result == "FAIL":
                    faults.append(f"{mode} {corner}: {check} slack {slack:.3f} ps, sign-off {reference:.3f} ps")
                rows.append((mode, corner, check, slack, reference, difference, seconds, result))

    lines = [f"Hand-off constraints of {args.top} in {args.dir}",
             f"Sign-off figures: {args.signoff_report}",
             f"Tolerance: {SLACK_TOLERANCE_PS:.1f} ps on the worst slack",
             "",
             f"{'Mode':<8} {'Corner':<6} {'Check':<6} {'Slack ps':>10} {'Sign-off ps':>12} {'Diff ps':>8} {'Run s':>6} Result"]
    for mode, corner, check, slack, reference, difference, seconds, result in rows:
        lines.append(f"{mode:<8} {corner:<6} {check:<6} {slack:>10.3f} {reference:>12.3f} {difference:>8.3f} {seconds:>6.0f} {result}")
    lines += [""] + [f"fault: {fault}" for fault in faults] + [f"not checked: {item}" for item in missing]
    (args.out / "handoff_sdc.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if missing:
        print(f"handoff-sdc: cannot judge {len(missing)} items")
        return 2
    if faults:
        print(f"handoff-sdc: {len(faults)} faults")
        return 1
    print("handoff-sdc: constraints load cleanly and match sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
