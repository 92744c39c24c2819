#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CHAINS = 16
SIMULATION_SECONDS = 1800

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAMS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "nvmc_scan_tb.sv")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
FIRST_STAGE = re.compile(r"_sync\.stage1_q|reset_sync\.\w*stage")


def delayed_cell_models(path):
    with open(f"{CELL_MODELS}/sg13g2_stdcell.v") as file:
        text = file.read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, module in enumerate(modules):
        if "ihp_dff" in module:
            modules[index] = re.sub(r"\bbuf \((Q|Q_N),", r"buf #(0.01) (\1,", module)
    with open(path, "w") as file:
        file.write("".join(modules))


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.ports = set()
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                for name in re.findall(r"(\w+)\s*$", statement):
                    self.ports.add(name)
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.alias[net_name(right)] = net_name(left)
                continue
            if words[0] in ("wire", "module", "endmodule", "inout"):
                continue
            match = instance.match(statement)
            if not match:
                continue
            cell, name, body = match.groups()
            name = net_name(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in connection.findall(body):
                net = net_name(net)
                if not net:
                    continue
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_pass(self, name):
        cell = self.cells[name]
        return cell.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))

    def is_inverter(self, name):
        return self.cells[name].startswith("sg13g2_inv_")

    def output_of(self, name):
        pins = self.pins[name]
        return pins.get("X", pins.get("Y"))

    # Scan inputs and scan_out ports reached from a net through buffers,
    # delay cells and inverters, with the parity of the inverters passed
    def scan_loads(self, net, parity=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        names = [net]
        if net in self.alias:
            names.append(self.alias[net])
        for name in names:
            if re.fullmatch(r"scan_out\[\d+\]", name):
                found.append(("port", name, parity))
        for load, pin in self.loads.get(net, []):
            if pin == "SCD":
                found.append(("flop", load, parity))
            elif pin == "A" and self.is_pass(load):
                output = self.output_of(load)
                if output:
                    found += self.scan_loads(output, parity ^ self.is_inverter(load), seen)
            elif self.is_scan_gate(load, pin):
                output = self.output_of(load)
                if output:
                    found += self.scan_loads(output, parity, seen)
        return found

    # The AND with scan_mode ahead of each scan_out pin passes the chain in
    # scan mode
    def is_scan_gate(self, name, pin):
        if not self.cells[name].startswith("sg13g2_and2_") or pin not in ("A", "B"):
            return False
        other = self.pins[name].get("B" if pin == "A" else "A")
        source, port = self.source_of(other) if other else (None, None)
        return source is None and self.alias.get(port, port) == "scan_mode"

    def source_of(self, net):
        while net in self.drivers:
            name, pin = self.drivers[net]
            if not self.is_pass(name):
                return name, pin
            net = self.pins[name].get("A")
        return None, net

    def is_tied_high(self, net):
        name, pin = self.source_of(net)
        if name is None:
            return pin in ("1'b1", "1'h1")
        return pin == "L_HI"


# ============================================================================
# Chain trace
# ============================================================================

def trace_chains(netlist):
    chains = []
    faults = []
    for index in range(CHAINS):
        members = []
        polarity = []
        parity = 0
        net = f"scan_in[{index}]"
        end = None
        while True:
            found = netlist.scan_loads(net, parity)
            if len(found) != 1:
                where = members[-1] if members else net
                faults.append(f"chain {index} forks or breaks after {where} ({len(found)} scan loads)")
                break
            kind, name, parity = found[0]
            if kind == "port":
                end = name
                break
            if name in members:
                faults.append(f"chain {index} loops at {name}")
                break
            members.append(name)
            polarity.append(parity)
            net = netlist.pins[name].get("Q")
            if net is None:
                faults.append(f"chain {index} has no Q at {name}")
                break
        if end is not None and end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        chains.append({"members": members, "polarity": polarity, "invert": parity})
    return chains, faults


def synchronizer_stages(netlist):
    stages = set()
    for name, cell in netlist.cells.items():
        if not re.match(r"sg13g2_s?df", cell) or not FIRST_STAGE.search(name):
            continue
        stages.add(name)
        for load, pin in netlist.loads.get(netlist.pins[name].get("Q"), []):
            if pin == "D" and re.match(r"sg13g2_s?df", netlist.cells[load]):
                stages.add(load)
    return stages


# ============================================================================
# Bench data
# ============================================================================

def write_chain_data(path, netlist, chains):
    max_length = max(len(chain["members"]) for chain in chains)
    lines = [
        f"localparam int MAX_LENGTH = {max_length};",
        "int   CHAIN_LENGTH [CHAINS];",
        "logic CHAIN_INVERT [CHAINS];",
        "logic [MAX_LENGTH-1:0] RESET_VALUE [CHAINS];",
        "initial begin",
    ]
    cleared = 0
    for index, chain in enumerate(chains):
        members = chain["members"]
        length = len(members)
        bits = ["0"] * max_length
        for step in range(length):
            position = length - 1 - step
            member = members[position]
            after = chain["invert"] ^ chain["polarity"][position]
            if netlist.is_tied_high(netlist.pins[member].get("RESET_B", "1'b1")):
                value = 1 ^ chain["invert"]
            else:
                value = after
                cleared += 1
            bits[step] = str(value)
        vector = "".join(reversed(bits))
        lines.append(f"  CHAIN_LENGTH[{index}] = {length};")
        lines.append(f"  CHAIN_INVERT[{index}] = 1'b{chain['invert']};")
        lines.append(f"  RESET_VALUE[{index}] = {max_length}'b{vector};")
    lines.append("end")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return cleared


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default="build/nvmc/4_place.odb",
                        help="netlist (.v) or placed database (.odb)")
    parser.add_argument("--work", default="build/nvmc/checks/scan_shift")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design) or not os.access(arguments.design, os.R_OK):
        fail(f"cannot read {arguments.design}")
    os.makedirs(arguments.work, exist_ok=True)

    # A database is written out as a netlist first
    netlist_path = arguments.design
    if arguments.design.endswith(".odb"):
        netlist_path = os.path.join(arguments.work, "scan_netlist.v")
        script = os.path.join(arguments.work, "write_netlist.tcl")
        with open(script, "w") as file:
            file.write(f"read_db {os.path.abspath(arguments.design)}\n")
            file.write(f"write_verilog {os.path.abspath(netlist_path)}\n")
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(netlist_path):
            fail(f"openroad could not write a netlist from {arguments.design}")

    netlist = Netlist(netlist_path)
    if not netlist.cells:
        fail(f"no instances in {netlist_path}")

    chains, faults = trace_chains(netlist)
    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("sg13g2_sdf")}
    chained = [member for chain in chains for member in chain["members"]]
    stages = synchronizer_stages(netlist)
    for index, chain in enumerate(chains):
        for position, member in enumerate(chain["members"]):
            if member in stages:
                faults.append(f"chain {index} position {position} is synchronizer stage {member}")
    left_out = scan_flops - set(chained)
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain, e.g. {sorted(left_out)[0]}")
    if len(stages) == 0:
        faults.append("no synchronizer stages found by name")
    lengths = [len(chain["members"]) for chain in chains]
    summary = f"lengths {min(lengths)}..{max(lengths)}, {len(chained)} flops, {len(stages)} synchronizer stages outside"
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"{len(faults)} chain faults in the netlist ({summary})")

    # Simulation
    include = os.path.join(arguments.work, "scan_chains.svh")
    cleared = write_chain_data(include, netlist, chains)
    executable = os.path.join(arguments.work, "scan.vvp")
    sources = [BENCH, netlist_path]
    sources += [f"{SRAM_MODELS}/{sram}.v" for sram in SRAMS]
    sources += [f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for source in sources + [f"{CELL_MODELS}/sg13g2_stdcell.v", f"{CELL_MODELS}/sg13g2_udp.v"]:
        if not os.path.isfile(source):
            fail(f"cannot read {source}")

    # Zero-delay clock buffers let a register behind a deep tree take the
    # value that its neighbour has just shifted, so the kit's register models
    # are given 10 ps from clock to Q in a copy under the work folder.
    cell_models = os.path.join(arguments.work, "sg13g2_stdcell_q_delay.v")
    delayed_cell_models(cell_models)
    sources += [cell_models, f"{CELL_MODELS}/sg13g2_udp.v"]
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "nvmc_scan_tb",
                       "-I", arguments.work, "-o", executable] + sources
    result = subprocess.run(compile_command, capture_output=True, text=True)
    with open(os.path.join(arguments.work, "compile.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail("iverilog could not compile the bench and netlist")

    try:
        result = subprocess.run(["vvp", "-n", executable], capture_output=True, text=True,
                                timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_SECONDS} s")
    log = result.stdout + result.stderr
    with open(os.path.join(arguments.work, "simulation.log"), "w") as file:
        file.write(log)
    match = re.search(r"RESULT chains=(\d+) failed=(\d+)", log)
    if result.returncode != 0 or not match:
        print(log[-2000:])
        fail("simulation ended without a result")
    for line in log.splitlines():
        if line.startswith("MISMATCH"):
            print(f"  {line}")
    failed = int(match.group(2))
    figures = f"{CHAINS} chains, {summary}, {cleared} cleared by the reset pins"
    if failed:
        fail(f"{failed} of {CHAINS} chains did not shift the 0011 flush ({figures})")
    print(f"scan_shift: PASS 0011 flush through {figures}")


if __name__ == "__main__":
    main()
