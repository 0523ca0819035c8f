#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b")


def fail(message):
    print(f"xcheck: {message}")
    print("XCHECK FAIL")
    sys.exit(1)


def run(command, log, timeout):
    print(f"xcheck: {command[0]}, log in {log}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return None
    log.write_text(result.stdout)
    return result


def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not files:
        raise FileNotFoundError(f"no ASAP7 cell models in {folder}")

    # empty.v holds the fill, tap and decap cells, and dff.v is left out because it redefines flops
    return files + [folder / "empty.v"]


def cell_models(netlist_files, output):
    used = set()
    for path in netlist_files:
        used.update(CELL_NAME.findall(path.read_text()))

    # the kit ships RVT models only, and the other flavours share their function
    modules = {}
    primitives = {}
    for path in kit_models():
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)

    missing = []
    blocks = []
    for name in sorted(used):
        base = FLAVOUR.sub("_ASAP7_75t_R", name)
        if base not in modules:
            missing.append(name)
            continue
        block = modules[base].replace(base, name, 1)

        # the timing part is dropped because it doubles the time of a zero-delay run,
        # and the delayed pin copies of the timing checks then become the pins themselves
        block = re.sub(r"// Timing.*?(?=endmodule)", "", block, flags=re.S)
        block = re.sub(r"\bdelayed_(\w+)", r"\1", block)
        blocks.append(block)

    text = "\n\n".join(list(primitives.values()) + blocks)
    output.write_text("`timescale 1ns/10ps\n\n" + text + "\n")
    return sorted(used), missing


def rtl_files(root):
    design_path = root / "design.json"
    if not design_path.is_file():
        raise FileNotFoundError(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    files = [root / name for name in design["files"]]
    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    others = [path for path in files if not path.name.endswith("_pkg.sv")]
    includes = [root / name for name in design.get("inc", [])]
    return design["top"], packages + others, includes


def main():
    parser = argparse.ArgumentParser(description="four-state reset check in Icarus")
    parser.add_argument("--netlist", type=Path, nargs="+",
                        help="gate-level netlist files instead of the RTL of design.json")
    parser.add_argument("--root", type=Path, default=PROJECT,
                        help="project tree holding design.json, rtl/ and tb/models/")
    parser.add_argument("--out", type=Path, default=PROJECT / "build/checks/xcheck")
    parser.add_argument("--cycles", type=int, default=400)
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    out = arguments.out
    bench = PROJECT / "tests/xcheck/xcheck_tb.sv"
    for tool in ("iverilog", "vvp") + (() if arguments.netlist else ("yosys",)):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not bench.is_file():
        fail(f"{bench} is missing")
    out.mkdir(parents=True, exist_ok=True)

    memory_models = sorted((root / "tb/models").glob("fakeram*.sv"))
    gate_model = root / "tb/models/ICGx1_ASAP7_75t_R.sv"
    if len(memory_models) != 4 or not gate_model.is_file():
        fail(f"the SRAM and ICG models are not all in {root / 'tb/models'}")

    if arguments.netlist:
        for path in arguments.netlist:
            if not path.is_file():
                fail(f"netlist {path} is missing")
        cells_path = out / "cells.v"
        try:
            used, missing = cell_models(arguments.netlist, cells_path)
        except FileNotFoundError as error:
            fail(str(error))
        if missing:
            fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
        print(f"xcheck: netlist {' '.join(str(path) for path in arguments.netlist)}, "
              f"{len(used)} cell types modelled from the kit")
        design_files = list(arguments.netlist) + [cells_path] + memory_models
    else:
        try:
            top, files, includes = rtl_files(root)
        except (FileNotFoundError, KeyError, ValueError) as error:
            fail(f"cannot read the file list: {error}")
        if top != "eye_tracker":
            fail(f"design.json names top {top}, the bench expects eye_tracker")
        absent = [str(path) for path in files if not path.is_file()]
        if absent:
            fail(f"files of design.json are missing: {' '.join(absent)}")
        print(f"xcheck: RTL of {root / 'design.json'}, {len(files)} files")

        # Icarus cannot parse the RTL's assertions and some of its SystemVerilog, so the
        # slang front end elaborates it first and Icarus runs the word-level netlist
        elaborated = out / "rtl.v"
        include_options = " ".join(f"-I {path}" for path in includes)
        script = (f"read_verilog -sv -lib {' '.join(str(path) for path in memory_models)} {gate_model}; "
                  f"read_slang --top {top} --ignore-assertions --no-implicit-memories {include_options} "
                  f"{' '.join(str(path) for path in files)}; "
                  f"bwmuxmap; opt_clean; memory_collect; write_verilog -noattr {elaborated}")
        result = run(["yosys", "-q", "-p", script], out / "yosys.log", 300)
        if result is None or result.returncode != 0 or not elaborated.is_file():
            print((out / "yosys.log").read_text()[-3000:])
            fail("the RTL does not elaborate")
        design_files = [elaborated] + memory_models + [gate_model]

    simulation = out / "xcheck.vvp"
    result = run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", simulation] + design_files + [bench],
                 out / "iverilog.log", 300)
    if result is None or result.returncode != 0:
        print((out / "iverilog.log").read_text()[-3000:])
        fail("Icarus could not build the simulation")

    # the release order of the resets is free. With the first pixel edge at 5.3 ns the pixel side is
    # reset before the core leaves reset, and at 13.3 ns the core runs beside pixel flops not yet reset.
    passed = True
    for edge in ("5.3", "13.3"):
        log = out / f"vvp_{edge.replace('.', '_')}.log"
        result = run(["vvp", "-n", simulation, f"+cycles={arguments.cycles}", f"+pixel_edge_ns={edge}"], log, 300)
        if result is None:
            fail("the simulation timed out")
        lines = result.stdout.splitlines()
        for line in lines:
            if line.startswith("xcheck:"):
                print(line)
        if result.returncode != 0 or "XCHECK PASS" not in lines:
            print(f"xcheck: run with the first pixel edge at {edge} ns failed")
            passed = False
    if not passed:
        print("XCHECK FAIL")
        sys.exit(1)
    print("XCHECK PASS")


if __name__ == "__main__":
    main()
