#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from pin_groups import group_of  # noqa: E402

# Each pin's setup, hold and clock-to-output in the model must lie within
# this much of flat timing (ps). The model's output tables are interpolated
# between loads and its arcs come from the writer's own path search, so a
# few picoseconds can part them even when the model is right.
TOLERANCE_PS = 5.0

QUANTITIES = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")


def write_wrapper(netlist, top, wrapper_top, path):
    """A wrapper with the block's own ports around one instance of the model."""
    header = []
    with open(netlist) as handle:
        for line in handle:
            header.append(line)
            if line.strip().endswith(");"):
                break
        declarations = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] not in ("input", "output", "inout"):
                break
            declarations.append(line)
    module = "".join(header)
    match = re.match(rf"\s*module\s+{re.escape(top)}\s*\((.*)\);", module, re.S)
    if not match or not declarations:
        raise ValueError(f"{netlist} does not start with the ports of {top}")
    ports = [port.strip() for port in match.group(1).split(",")]
    lines = [f"module {wrapper_top} ({', '.join(ports)});"]
    lines += [declaration.rstrip() for declaration in declarations]
    lines.append(f" {top} u_model (" + ",\n    ".join(f".{port}({port})" for port in ports) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(ports)


def output_load(sdc):
    loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", Path(sdc).read_text(), re.M)
    if len(loads) != 1:
        raise ValueError(f"{sdc} has {len(loads)} set_load lines on all outputs, not one")
    return loads[0]


def measure(side, env, timer, out, timeout):
    log = out / f"{side}.log"
    command = timer.split() + [str(Path(__file__).with_name("model_timing.tcl"))]
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **env, "MODEL_SIDE": side, "MODEL_OUT": str(out)},
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    seconds = time.monotonic() - start
    table = out / f"{side}.csv"
    if result.returncode != 0 or not table.exists():
        raise RuntimeError(f"{side} timing failed, see {log}")
    return table, seconds


def read_table(path):
    values = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            values[(row["port"], row["clock"], row["quantity"])] = float(row["ps"])
    return values


def bus_of(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description="A Liberty timing model against flat timing of the routed block.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True, help="constraints the model was written from")
    parser.add_argument("--abstract", type=Path, required=True)
    parser.add_argument("--lefs", nargs="+", type=Path, required=True, help="technology and cell LEFs")
    parser.add_argument("--libs", nargs="+", type=Path, default=[], help="the corner's cell and macro Liberty files")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--flat-timer", required=True, help="timing command for the routed netlist")
    parser.add_argument("--model-timer", required=True, help="timing command for the model")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    common = {"CHECK_TOP": args.top, "MODEL_CLOCKS": " ".join(args.clocks)}
    seconds = {}
    try:
        for path in [args.model, args.netlist, args.sdc, args.abstract] + args.lefs + args.libs:
            if not path.exists():
                raise FileNotFoundError(f"{path} is missing")
        wrapper = args.out / "wrapper.v"
        write_wrapper(args.netlist, args.top, f"{args.top}_model", wrapper)
        model_env = {**common, "CHECK_LEFS": " ".join(map(str, args.lefs + [args.abstract])),
                     "MODEL_LIB": str(args.model), "MODEL_WRAPPER": str(wrapper),
                     "MODEL_WRAPPER_TOP": f"{args.top}_model", "MODEL_LOAD": output_load(args.sdc)}
        model_table, seconds["model"] = measure("model", model_env, args.model_timer, args.out, args.timeout)
        if not args.spef.exists() or not args.libs:
            raise FileNotFoundError("flat timing needs the SPEF and the corner's Liberty files")
        flat_env = {**common, "CHECK_LEFS": " ".join(map(str, args.lefs)), "CHECK_LIBS": " ".join(map(str, args.libs)),
                    "MODEL_NETLIST": str(args.netlist), "MODEL_SPEF": str(args.spef), "MODEL_SDC": str(args.sdc)}
        flat_table, seconds["flat"] = measure("flat", flat_env, args.flat_timer, args.out, args.timeout)
        flat = read_table(flat_table)
        model = read_table(model_table)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"timing-model: cannot run: {error}")
        return 2
    if not flat or not model:
        print("timing-model: cannot run: a measurement is empty")
        return 2

    # GROUPS
    # Each bus or single pin is one row a clock and quantity, with the
    # worst value of each side and the largest difference of any pin.
    faults = []
    rows = {}
    for key in sorted(set(flat) | set(model)):
        port, clock, quantity = key
        family, _ = group_of(port)
        row = rows.setdefault((bus_of(port), clock, quantity), {
            "family": family, "pins": 0, "flat": [], "model": [], "difference": 0.0, "missing": []})
        row["pins"] += 1
        if key not in flat or key not in model:
            row["missing"].append(port)
            faults.append(f"{port} {clock} {quantity}: {'flat timing' if key not in flat else 'the model'} has no arc")
            continue
        row["flat"].append(flat[key])
        row["model"].append(model[key])
        difference = model[key] - flat[key]
        if abs(difference) > abs(row["difference"]):
            row["difference"] = difference
        if abs(difference) > TOLERANCE_PS:
            faults.append(f"{port} {clock} {quantity}: model {model[key]:.2f} ps, flat {flat[key]:.2f} ps")

    def worst(values, quantity):
        if not values:
            return float("nan")
        return min(values) if quantity in ("clock_to_output_min",) else max(values)

    header = f"{'Bus':<18} {'Family':<25} {'Clock':<9} {'Quantity':<20} {'Pins':>4} {'Flat ps':>9} {'Model ps':>9} {'Worst pin diff':>14} Result"
    lines = [f"Timing model {args.model} at the {args.corner} corner",
             f"Flat timing: {args.netlist}, {args.spef}, {args.sdc}",
             f"Tolerance: {TOLERANCE_PS:.1f} ps on every pin",
             "Setup and hold from an input at zero delay, clock-to-output with the constraints' load, "
             "ideal clocks without uncertainty",
             "", header, "-" * len(header)]
    largest = 0.0
    for (bus, clock, quantity), row in sorted(rows.items(), key=lambda item: (QUANTITIES.index(item[0][2]), item[0][1], item[0][0])):
        bad = row["missing"] or abs(row["difference"]) > TOLERANCE_PS
        largest = max(largest, abs(row["difference"]))
        lines.append(f"{bus:<18} {row['family']:<25} {clock:<9} {quantity:<20} {row['pins']:>4} "
                     f"{worst(row['flat'], quantity):>9.1f} {worst(row['model'], quantity):>9.1f} "
                     f"{row['difference']:>14.1f} {'FAIL' if bad else 'pass'}")
    lines += ["", f"Largest difference: {largest:.1f} ps",
              "Run time: " + ", ".join(f"{side} {value:.0f} s" for side, value in seconds.items()), ""]
    lines += [f"fault: {fault}" for fault in faults]
    (args.out / "timing_model.rpt").write_text("\n".join(lines) + "\n")
    shown = lines[:len(lines) - len(faults)] + [f"fault: {fault}" for fault in faults[:30]]
    print("\n".join(shown))
    if len(faults) > 30:
        print(f"... {len(faults) - 30} more in {args.out / 'timing_model.rpt'}")
    if faults:
        print(f"timing-model: {args.corner}: {len(faults)} faults")
        return 1
    print(f"timing-model: {args.corner}: every group within {TOLERANCE_PS:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
