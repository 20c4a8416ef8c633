#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="Simulation models of the ASAP7 cells in every threshold flavour.")
    parser.add_argument("stdcell_dir", type=Path, help="the platform's stdcell Verilog folder")
    parser.add_argument("output", type=Path)
    parser.add_argument("--lef", nargs="*", type=Path, default=[], help="cell LEFs, for the physical-only cells")
    args = parser.parse_args()

    # The platform ships RVT models only. The flavours share their logic, so
    # each RVT module is copied under the LVT and SLVT names.
    sources = sorted(args.stdcell_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell-models: no RVT models in {args.stdcell_dir}")
    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", text, re.S | re.M)

    # Flop outputs get a 10 ps delay, so that in a simulation without timing
    # no flop behind a deeper clock tree can take its neighbour's new value.
    delayed = 0
    for number, module in enumerate(modules):
        if re.search(r"\baltos_dff", module):
            module, count = re.subn(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", module)
            if count != 1:
                sys.exit(f"cell-models: no single output buffer in {module.split()[1]}")
            modules[number] = module
            delayed += 1
    if not modules or not primitives:
        sys.exit(f"cell-models: no cell modules or primitives found in {args.stdcell_dir}")

    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for flavour in FLAVOURS:
        lines += [module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for module in modules]

    # Fill, tap and decap cells have no model, and appear in a layout's
    # netlist as empty modules.
    modelled = set(re.findall(r"^module\s+(\w+)", "\n".join(lines), re.M))
    physical = 0
    for lef in args.lef:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", lef.read_text(), re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M)
            if name not in modelled and all(re.search(r"\bUSE\s+(POWER|GROUND)\b", pin) for _, pin in pins):
                lines.append(f"module {name};\nendmodule")
                modelled.add(name)
                physical += 1
    lines.append("`endcelldefine")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"cell-models: {len(modules)} cells ({delayed} flops) in {len(FLAVOURS)} flavours, {physical} physical-only")


if __name__ == "__main__":
    main()
