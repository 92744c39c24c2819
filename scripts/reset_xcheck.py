#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py : four-state reset simulation of control outputs
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

SIMULATION_SECONDS = 600

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAMS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
BENCH = os.path.join(ROOT, "tests", "xcheck", "nvmc_xcheck_tb.sv")


def fail(message):
    print(f"reset_xcheck: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    with open(log_path, "w") as file:
        file.write(result.stdout + result.stderr)
    return result


def delayed_cell_models(path):
    with open(f"{CELL_MODELS}/sg13g2_stdcell.v") as file:
        text = file.read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, module in enumerate(modules):
        if "ihp_dff" in module:
            modules[index] = re.sub(r"\bbuf \((Q|Q_N),", r"buf #(0.01) (\1,", module)
    with open(path, "w") as file:
        file.write("".join(modules))


# ============================================================================
# Design under test
# ============================================================================

# Icarus has no packed-array parameters (decoder tables) and stops on packed
# structure arrays (AXI4 slave, read path), so the RTL is elaborated by the
# synthesis front end and written back as plain Verilog with its hierarchy,
# processes and reset styles. Multiplexers are then X-pessimistic where the
# RTL's if statements were optimistic, which can only add unknowns. The
# RTL's assertions are left out, as in synthesis: the front end has no
# $onehot, which the AXI4 slave's checks use.
def elaborate_rtl(work, design_file):
    with open(design_file) as file:
        design = json.load(file)
    files = [os.path.join(ROOT, path) for path in design["files"]]
    for path in files + [CELL_LIBERTY]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    output = os.path.join(work, "nvmc_rtl.v")
    script = [f"read_liberty -lib {CELL_LIBERTY}"]
    script += [f"read_liberty -lib {SRAM_LIBERTY}/{sram}_slow_1p08V_125C.lib" for sram in SRAMS]
    script += [f"read_slang --top {design['top']} --keep-hierarchy --ignore-assertions {' '.join(files)}",
               "proc", "bwmuxmap", "opt_clean", f"write_verilog -noattr {output}"]
    result = run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(work, "elaborate.log"))
    if result.returncode != 0 or not os.path.isfile(output):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("the front end could not elaborate the RTL")
    return output


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="gate netlist (.v) or database (.odb); the RTL when left out")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--work", default="build/nvmc/checks/reset_xcheck")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    if arguments.netlist:
        if not os.path.isfile(arguments.netlist) or not os.access(arguments.netlist, os.R_OK):
            fail(f"cannot read {arguments.netlist}")
        subject = arguments.netlist
        design_source = arguments.netlist

        # A database is written out as a netlist first
        if arguments.netlist.endswith(".odb"):
            design_source = os.path.join(arguments.work, "netlist.v")
            script = os.path.join(arguments.work, "write_netlist.tcl")
            with open(script, "w") as file:
                file.write(f"read_db {os.path.abspath(arguments.netlist)}\n")
                file.write(f"write_verilog {os.path.abspath(design_source)}\n")
            result = run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                         os.path.join(arguments.work, "write_netlist.log"))
            if result.returncode != 0 or not os.path.isfile(design_source):
                fail(f"openroad could not write a netlist from {arguments.netlist}")
    else:
        if not os.path.isfile(arguments.design):
            fail(f"cannot read {arguments.design}")
        subject = "RTL"
        design_source = elaborate_rtl(arguments.work, arguments.design)

    sources = [BENCH, design_source]
    sources += [f"{SRAM_MODELS}/{sram}.v" for sram in SRAMS]
    sources += [f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for source in sources + [f"{CELL_MODELS}/sg13g2_stdcell.v", f"{CELL_MODELS}/sg13g2_udp.v"]:
        if not os.path.isfile(source):
            fail(f"cannot read {source}")

    # Zero-delay clock trees race the kit's registers, so their models get
    # 10 ps from clock to Q in a copy under the work folder.
    cell_models = os.path.join(arguments.work, "sg13g2_stdcell_q_delay.v")
    delayed_cell_models(cell_models)
    sources += [cell_models, f"{CELL_MODELS}/sg13g2_udp.v"]

    # Assertions are left to the testbench runs
    executable = os.path.join(arguments.work, "xcheck.vvp")
    result = run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "nvmc_xcheck_tb",
                  "-o", executable] + sources, os.path.join(arguments.work, "compile.log"))
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail(f"iverilog could not compile the bench and {subject}")

    result = run(["vvp", "-n", executable], os.path.join(arguments.work, "simulation.log"),
                 SIMULATION_SECONDS)
    log = result.stdout + result.stderr
    match = re.search(r"RESULT control_bits=(\d+) unknown=(\d+) cycles=(\d+)", log)
    if result.returncode != 0 or not match:
        print(log[-2000:])
        fail(f"simulation of {subject} ended without a result")
    unknown_lines = [line for line in log.splitlines() if line.startswith("UNKNOWN")]
    for line in unknown_lines[:20]:
        print(f"  {line}")
    bits, unknown, cycles = (int(value) for value in match.groups())
    figures = f"{bits} control output bits, {cycles} clk cycles after all three resets"
    if unknown:
        fail(f"{unknown} of {bits} control output bits X or Z on {subject} ({figures})")
    print(f"reset_xcheck: PASS no X or Z on {subject}, {figures}")


if __name__ == "__main__":
    main()
