#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_bank_lib.py : Liberty views of the RRAM bank interface
# ----------------------------------------------------------------------------
#
# The interface arcs are sums of sub-block arcs, following the hierarchical
# characterization in "High Density STT-MRAM compiler design, validation and
# characterization methodology in 28nm FDSOI technology" (Section IV). The
# figures are design targets for the bank, not characterised silicon.

import argparse
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent

# ============================================================================
# Sub-block arcs (ns, pF, kohm)
# ============================================================================

CORNERS = {
    "slow_1p08V_125C": {"voltage": 1.08, "temperature": 125.0, "process": "slow"},
    "typ_1p20V_25C":   {"voltage": 1.20, "temperature": 25.0,  "process": "typical"},
    "fast_1p32V_m40C": {"voltage": 1.32, "temperature": -40.0, "process": "fast"},
}

# arc                     slow   typ    fast
ARCS = {
    "clock_buffer":      (0.45, 0.28, 0.20),   # clk pin to latch clock
    "pin_buffer":        (0.55, 0.34, 0.24),   # input pin to latch D
    "address_predecode": (0.90, 0.56, 0.40),   # addr, cmd to row latch
    "io_route":          (0.75, 0.47, 0.33),   # mask, ilim, wterm to IO latch
    "latch_setup":       (0.30, 0.19, 0.14),
    "latch_hold":        (0.12, 0.08, 0.06),
    "sense_latch":       (0.85, 0.53, 0.38),   # SA output latch, clock to Q
    "output_mux":        (0.55, 0.34, 0.24),   # column mux to driver
    "output_driver":     (0.45, 0.28, 0.20),   # driver at zero load
    "driver_resistance": (2.20, 1.40, 1.00),   # kohm, delay per pF of load
}

CORNER_INDEX = {name: i for i, name in enumerate(CORNERS)}

# ============================================================================
# Port budget at the slow corner
# ============================================================================

OUTPUT_BUDGET_NS = 3.5          # our output delay on bank pins
INPUT_BUDGET_NS  = 4.4          # our input delay on rdata
WIRE_NS          = 0.80         # pin of the block to pin of the bank, slow
RDATA_LOAD_PF    = 0.02

LOAD_INDEX  = (0.005, 0.02, 0.05, 0.1)
INPUT_CAP   = 0.004
CLOCK_CAP   = 0.020
MIN_SCALE   = 0.85              # early paths for hold

INPUTS = [
    ("addr",  12,  "address_predecode"),
    ("cmd",   3,   "address_predecode"),
    ("mask",  176, "io_route"),
    ("ilim",  44,  "io_route"),
    ("wterm", 44,  "io_route"),
]


def arc(name, corner):
    return ARCS[name][CORNER_INDEX[corner]]


def setup_time(corner, route):
    return arc("pin_buffer", corner) + arc(route, corner) + arc("latch_setup", corner) - arc("clock_buffer", corner)


def hold_time(corner, route):
    early = MIN_SCALE * (arc("pin_buffer", corner) + arc(route, corner))
    return max(0.0, arc("latch_hold", corner) + arc("clock_buffer", corner) - early)


def clock_to_rdata(corner, load):
    return (arc("clock_buffer", corner) + arc("sense_latch", corner) + arc("output_mux", corner)
            + arc("output_driver", corner) + arc("driver_resistance", corner) * load)


def rdata_transition(corner, load):
    return 0.08 + 2.0 * arc("driver_resistance", corner) * load


# ============================================================================
# Liberty text
# ============================================================================

def table(values):
    return ", ".join(f"{value:.4f}" for value in values)


def constraint_group(kind, value):
    return (f"        {kind} (scalar) {{\n"
            f"          values (\"{value:.4f}\");\n"
            f"        }}\n")


def input_bus(corner, name, width, route):
    setup = setup_time(corner, route)
    hold = hold_time(corner, route)
    text = [f"    bus ({name}) {{\n",
            f"      bus_type : bus{width};\n",
            "      direction : input;\n",
            f"      capacitance : {INPUT_CAP:.4f};\n"]
    for timing_type, value in (("setup_rising", setup), ("hold_rising", hold)):
        text += ["      timing () {\n",
                 "        related_pin : \"clk\";\n",
                 f"        timing_type : {timing_type};\n",
                 constraint_group("rise_constraint", value),
                 constraint_group("fall_constraint", value),
                 "      }\n"]
    text.append("    }\n")
    return "".join(text)


def output_bus(corner):
    delays = [clock_to_rdata(corner, load) for load in LOAD_INDEX]
    slews = [rdata_transition(corner, load) for load in LOAD_INDEX]
    groups = []
    for group, values in (("cell_rise", delays), ("cell_fall", delays),
                          ("rise_transition", slews), ("fall_transition", slews)):
        groups.append(f"        {group} (load_4) {{\n"
                      f"          values (\"{table(values)}\");\n"
                      "        }\n")
    return ("    bus (rdata) {\n"
            "      bus_type : bus176;\n"
            "      direction : output;\n"
            "      max_capacitance : 0.1000;\n"
            "      timing () {\n"
            "        related_pin : \"clk\";\n"
            "        timing_type : rising_edge;\n"
            + "".join(groups) +
            "      }\n"
            "    }\n")


def bus_types():
    text = []
    for width in sorted({width for _, width, _ in INPUTS} | {176}):
        text.append(f"  type (bus{width}) {{\n"
                    "    base_type : array;\n"
                    "    data_type : bit;\n"
                    f"    bit_width : {width};\n"
                    f"    bit_from : {width - 1};\n"
                    "    bit_to : 0;\n"
                    "    downto : true;\n"
                    "  }\n")
    return "".join(text)


def liberty(corner):
    conditions = CORNERS[corner]
    library = f"nvmc_rram_bank_{corner}"
    header = ("/*\n"
              f" * {library}.lib : generated by views/bank/gen_bank_lib.py, do not edit\n"
              " * Interface timing of the RRAM bank as design targets, not characterised\n"
              " * silicon. Arcs are sums of the bank's sub-block arcs.\n"
              " */\n")
    body = (f"library ({library}) {{\n"
            "  delay_model : table_lookup;\n"
            "  time_unit : \"1ns\";\n"
            "  voltage_unit : \"1V\";\n"
            "  current_unit : \"1mA\";\n"
            "  pulling_resistance_unit : \"1kohm\";\n"
            "  leakage_power_unit : \"1uW\";\n"
            "  capacitive_load_unit (1, pf);\n"
            "  slew_lower_threshold_pct_rise : 20;\n"
            "  slew_upper_threshold_pct_rise : 80;\n"
            "  slew_lower_threshold_pct_fall : 20;\n"
            "  slew_upper_threshold_pct_fall : 80;\n"
            "  input_threshold_pct_rise : 50;\n"
            "  input_threshold_pct_fall : 50;\n"
            "  output_threshold_pct_rise : 50;\n"
            "  output_threshold_pct_fall : 50;\n"
            f"  nom_process : 1;\n"
            f"  nom_voltage : {conditions['voltage']:.2f};\n"
            f"  nom_temperature : {conditions['temperature']:.1f};\n"
            f"  operating_conditions ({corner}) {{\n"
            "    process : 1;\n"
            f"    voltage : {conditions['voltage']:.2f};\n"
            f"    temperature : {conditions['temperature']:.1f};\n"
            "  }\n"
            f"  default_operating_conditions : {corner};\n"
            "  lu_table_template (load_4) {\n"
            "    variable_1 : total_output_net_capacitance;\n"
            f"    index_1 (\"{table(LOAD_INDEX)}\");\n"
            "  }\n"
            + bus_types() +
            "  cell (nvmc_rram_bank) {\n"
            "    dont_use : true;\n"
            "    dont_touch : true;\n"
            "    interface_timing : true;\n"
            "    pin (clk) {\n"
            "      direction : input;\n"
            "      clock : true;\n"
            f"      capacitance : {CLOCK_CAP:.4f};\n"
            "    }\n"
            + "".join(input_bus(corner, name, width, route) for name, width, route in INPUTS)
            + output_bus(corner) +
            "  }\n"
            "}\n")
    return header + body


# ============================================================================
# Budget check and output
# ============================================================================

def budget_report():
    corner = "slow_1p08V_125C"
    setup = max(setup_time(corner, route) for _, _, route in INPUTS)
    access = clock_to_rdata(corner, RDATA_LOAD_PF)
    rows = [("bank setup + wire", setup + WIRE_NS, OUTPUT_BUDGET_NS),
            ("clk to rdata + wire", access + WIRE_NS, INPUT_BUDGET_NS)]
    failed = False
    for label, value, budget in rows:
        status = "ok" if value <= budget else "OVER"
        failed |= value > budget
        print(f"{label:22s} {value:6.3f} ns  budget {budget:4.1f} ns  margin {budget - value:6.3f}  {status}")
    return not failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the bank Liberty views")
    parser.add_argument("--out-dir", default=str(HERE))
    args = parser.parse_args(argv)

    if not budget_report():
        print("bank timing targets exceed the port budgets", file=sys.stderr)
        return 1
    for corner in CORNERS:
        path = pathlib.Path(args.out_dir) / f"nvmc_rram_bank_{corner}.lib"
        path.write_text(liberty(corner))
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
