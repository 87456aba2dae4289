#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import BUFFER, INVERTER, KIT, CheckError, Netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "reset" / "reset_xcheck_tb.sv"
SRAM_MODELS = ROOT / "tb" / "models"

# Outputs by kind and clock
# A control output must be 0 or 1 in every watched cycle. Data outputs are only reported, because their value is
# defined only while the valid or acknowledge beside them is high.
OUTPUTS = {
    "s_ref_tready": ("control", "core_clk"),
    "s_tst_tready": ("control", "core_clk"),
    "m_ovl_tvalid": ("control", "core_clk"),
    "m_ovl_tuser": ("control", "core_clk"),
    "m_ovl_tlast": ("control", "core_clk"),
    "m_tile_tvalid": ("control", "core_clk"),
    "m_tile_tlast": ("control", "core_clk"),
    "reg_ack": ("control", "ctrl_clk"),
    "irq": ("control", "ctrl_clk"),
    "m_ovl_tdata": ("data", "core_clk"),
    "m_tile_tdata": ("data", "core_clk"),
    "reg_rdata": ("data", "ctrl_clk"),
    "scan_out": ("test", "core_clk"),
}


def say(message):
    print(f"[reset-x] {message}", flush=True)


def run(command, log, timeout, cwd=None):
    say(f"running {Path(str(command[0])).name}, log {log}")
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(str(command[0])).name} timed out after {timeout} s, log {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        raise CheckError(f"{Path(str(command[0])).name} exited with {result.returncode}, log {log}")


def kit_folder():
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")


# Elaborate the RTL for Icarus
# Icarus 13 reads neither the unpacked array parameters nor the arrays of structures in the RTL, so Yosys
# elaborates it first (processes only, no optimisation) and Icarus simulates the Verilog that Yosys writes.
def elaborate(design_file, work, timeout):
    design = json.loads(Path(design_file).read_text())
    base = Path(design_file).resolve().parent
    files = [base / name for name in design["files"]]
    liberty = kit_folder() / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"
    models = sorted(SRAM_MODELS.glob("*.v"))
    require(files + [liberty] + models)
    includes = " ".join(f"-I {base / folder}" for folder in design.get("inc") or [])
    defines = " ".join(f"-D {name}" for name in design.get("defines") or [])
    output = work / "rtl_elaborated.v"
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {liberty}",
        "read_verilog -lib " + " ".join(str(model) for model in models),
        f"read_slang --top {design['top']} {includes} {defines} " + " ".join(str(name) for name in files),
        f"hierarchy -check -top {design['top']}",
        "proc",
        f"write_verilog -noattr {output}",
    ]) + "\n")
    run(["yosys", "-q", "-s", script], work / "elaborate.log", timeout)
    return output


def output_ports(path):
    text = Path(path).read_text()
    return set(re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?\\?([\w$]+)\s*;", text, re.M))


# Take the reset off the flip-flop that drives an output, for the check's own failure test
def drop_reset(netlist_path, port, output):
    netlist = Netlist(netlist_path, "pde_top")
    net = netlist.net(port)
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            raise CheckError(f"{port} has no driver")
        instance = netlist.instances[driver[0]]
        if BUFFER.match(instance["cell"]) or INVERTER.match(instance["cell"]):
            net = netlist.pin_net(instance, "A")
            continue
        break
    match = re.fullmatch(KIT + r"sdfrtp_(\d+)", instance["cell"])
    if not match:
        raise CheckError(f"{port} is driven by {instance['cell']} {instance['name']}, not by a flip-flop with reset")
    start, end = instance["span"]
    block = netlist.text[start:end]
    block = block.replace(instance["cell"], f"{KIT}sdfxtp_{match.group(1)}", 1)
    block, count = re.subn(r"\s*\.RESET_B\s*\([^()]*\),?", "", block)
    if count != 1:
        raise CheckError(f"RESET_B of {instance['name']} not found")
    block = re.sub(r",\s*\)\s*;$", ");", block)
    Path(output).write_text(netlist.text[:start] + block + netlist.text[end:])
    say(f"mutant: {instance['name']} driving {port} made {KIT}sdfxtp_{match.group(1)} without reset, in {output}")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is X or Z around reset")
    parser.add_argument("design", help="a gate-level netlist, or design.json to simulate the RTL")
    parser.add_argument("--work", help="folder for the build and logs (default: beside the netlist or design.json)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--drop-reset", metavar="PORT", help="write a netlist whose flop driving PORT has no reset")
    parser.add_argument("--mutant", help="netlist file that --drop-reset writes")
    options = parser.parse_args()

    started = time.time()
    try:
        source = Path(options.design)
        if not source.is_file():
            raise CheckError(f"{source} not found")
        if options.drop_reset:
            if not options.mutant:
                raise CheckError("--drop-reset needs --mutant FILE")
            drop_reset(source, options.drop_reset, options.mutant)
            return 0

        work = Path(options.work) if options.work else source.resolve().parent / "reset_xcheck"
        work.mkdir(parents=True, exist_ok=True)
        if source.suffix == ".json":
            say(f"elaborating the RTL of {source}")
            design = elaborate(source, work, options.timeout)
        else:
            say(f"reading the netlist {source}")
            design = source.resolve()

        # Every output must be classified, so that a new port is never left unwatched
        ports = output_ports(design)
        unknown_ports = sorted(ports - set(OUTPUTS))
        missing_ports = sorted(set(OUTPUTS) - ports)
        if unknown_ports or missing_ports:
            raise CheckError(f"outputs not classified: {unknown_ports}, classified but absent: {missing_ports}")

        # Build and run the four-state simulation
        kit = kit_folder() / "verilog"
        sources = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"] + sorted(SRAM_MODELS.glob("*.v"))
        sources += [design, BENCH]
        require(sources)
        image = work / "reset_xcheck.vvp"
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_xcheck_tb", "-o", image,
             *sources], work / "build.log", options.timeout)
        log = work / "simulation.log"
        run(["vvp", "-n", image], log, options.timeout)

        # Read the watch reports
        results = {}
        done = False
        for line in log.read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["OUTPUT"] and len(fields) == 10:
                results[fields[1]] = {"reset": (int(fields[3]), int(fields[4]), float(fields[5])),
                                      "run": (int(fields[7]), int(fields[8]), float(fields[9]))}
            elif line.startswith("RESET XCHECK DONE"):
                done = True
            elif line.startswith(("both resets", "core_rst_n", "ctrl_rst_n", "watching")):
                say(line)
        if not done:
            raise CheckError(f"simulation ended without its closing line, log {log}")

        failures = []
        print(f"{'output':<14} {'kind':<8} {'clock':<9} {'in reset':>14} {'after release':>14}  first X or Z (ns)")
        for name, (kind, clock) in OUTPUTS.items():
            if name not in results:
                raise CheckError(f"no report for {name}")
            cells = []
            first = []
            for phase in ("reset", "run"):
                samples, unknown, when = results[name][phase]
                if samples == 0:
                    raise CheckError(f"{name} was never sampled {phase}")
                cells.append(f"{unknown}/{samples} X")
                if unknown:
                    first.append(f"{when:.1f}")
                    if kind == "control":
                        window = "in reset" if phase == "reset" else "after release"
                        failures.append(f"{name} is X or Z in {unknown} of {samples} cycles {window}, "
                                        f"first at {when:.1f} ns")
            verdict = "" if kind == "control" else "  (not judged)"
            print(f"{name:<14} {kind:<8} {clock:<9} {cells[0]:>14} {cells[1]:>14}  {', '.join(first) or '-'}{verdict}")
        if failures:
            raise CheckError("; ".join(failures))
    except (CheckError, OSError, KeyError, ValueError) as error:
        for message in str(error).split("; "):
            print(f"RESET XCHECK FAIL: {message}", flush=True)
        print(f"[reset-x] finished in {time.time() - started:.0f} s", flush=True)
        return 1
    say(f"finished in {time.time() - started:.0f} s")
    print("RESET XCHECK PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
