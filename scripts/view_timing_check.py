#!/usr/bin/env python3
"""Hand-off SDC and Liberty views against the routed block's own port timing."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Each group with the checks that must be found in both readings
GROUPS = [
    ("front_end_in", "in", "fe_data_i* fe_valid_i", ("setup", "hold")),
    ("front_end_out", "out", "fe_ready_o", ("setup", "hold")),
    ("readout_in", "in", "rd_ready_i", ("setup", "hold")),
    ("readout_out", "out", "rd_data_o* rd_last_o rd_valid_o", ("setup", "hold")),
    ("trigger_out", "out", "trig_*", ("setup", "hold")),
    ("axi_in", "in", "s_axil_*_i*", ("setup", "hold")),
    ("axi_out", "out", "s_axil_*_o*", ("setup", "hold")),
    ("scan_in", "in", "scan_in_i*", ("setup", "hold")),
    ("scan_out", "out", "scan_out_o*", ("setup", "hold")),
    ("reset_in", "in", "rst_ni axi_rst_ni", ("setup",)),
]
# In shift the tester drives the resets through the bypass, and they keep their hold check.
SHIFT_CHECKS = {"reset_in": ("setup", "hold")}
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# A model that is right to within a fraction of the 50 ps hold uncertainty
THRESHOLD_NS = 0.020

# Commands that a plain SDC from write_sdc may hold
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_clock_groups",
    "set_disable_timing", "set_clock_gating_check", "set_ideal_network", "set_operating_conditions",
    "set_wire_load_model", "set_wire_load_mode", "set_clock_sense", "set_sense", "set_data_check",
    "set_max_time_borrow", "set_min_pulse_width", "set_units", "set_port_fanout_number",
    "set_resistance", "set_logic_zero", "set_logic_one", "group_path",
}


def fail(message):
    print(f"view_timing_check: FAIL: {message}")
    sys.exit(1)


def lint_sdc(path):
    """The hand-off SDC must be plain SDC, readable without the project's scripts."""
    if not path.is_file():
        fail(f"{path} is missing")
    command = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        command += line
        if line.endswith("\\"):
            command = command[:-1]
            continue
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            fail(f"{path.name} line {number}: '{word}' is not a plain SDC command")
        if re.search(r"::env|\$|\[\s*(source|info|expr)\b", command.replace("$_", "")):
            fail(f"{path.name} line {number}: a variable or script call remains")
        command = ""


def compare_sdc(handoff, target):
    """The hand-off SDC with port delays counted from the clock edge at the pin.

    The reference pins name registers inside the block, which the model has
    not got. Both readings take this same copy, so their slacks differ only
    by the arcs.
    """
    text = handoff.read_text()
    text = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    text = re.sub(r"^current_design .*$", "", text, flags=re.M)
    if "reference_pin" in text:
        fail(f"{handoff.name}: a reference pin could not be removed")
    target.write_text(text)


def model_wrapper(netlist, target):
    """A top module that holds the Liberty model under the block's own port names."""
    declarations = []
    names = []
    in_module = False
    for line in netlist.read_text().splitlines():
        if line.startswith("module caltrg "):
            in_module = True
            continue
        if not in_module:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", line)
        if match:
            declarations.append(line.strip())
            names.append(match.group(3))
        elif re.match(r"\s*(wire|endmodule|sg13g2|RM_)", line) or re.match(r"\s*\S+ \S+ \(", line):
            break
    if not names:
        fail(f"no ports found in {netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    target.write_text(
        f"module caltrg_model ({', '.join(names)});\n  "
        + "\n  ".join(declarations)
        + f"\n  caltrg block (\n    {connections}\n  );\nendmodule\n"
    )
    return len(names)


def run_sta(arguments, environment, log, mode="func"):
    groups = " ".join(f"{name} {direction} {{{patterns}}}" for name, direction, patterns, _ in GROUPS)
    env = dict(os.environ, CALTRG_GROUPS=groups, **environment)
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", arguments.script],
                                env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    if result.returncode != 0:
        fail(f"sta stopped with exit code {result.returncode}, see {log}")
    if "sdc begin" not in text or "sdc end" not in text:
        fail(f"the SDC was not read, see {log}")
    sdc_part = text.split("sdc begin", 1)[1].split("sdc end", 1)[0]
    problems = [line for line in sdc_part.splitlines() if re.match(r"(Warning|Error)", line)]
    if problems:
        fail(f"reading the SDC gave {len(problems)} warnings, first: {problems[0]} ({log})")
    found = {}
    for line in text.splitlines():
        if not line.startswith("port_timing "):
            continue
        fields = line.split()
        if len(fields) == 4 and fields[3] == "none":
            found[(fields[1], fields[2])] = None
        elif len(fields) == 6:
            found[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), fields[5])
        else:
            fail(f"unparsed line in {log}: {line}")
    for name, _, _, checks in GROUPS:
        if mode == "shift":
            checks = SHIFT_CHECKS.get(name, checks)
        for check in ("setup", "hold"):
            if (name, check) not in found:
                fail(f"{log} has no {check} section for {name}")
            if check in checks and found[(name, check)] is None:
                fail(f"{log} found no {check} path for {name}")
            if check not in checks and found[(name, check)] is not None:
                fail(f"{log} found a {check} path for {name}, which should have none")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--script", type=Path, required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    arguments = parser.parse_args()
    libs = {"slow": arguments.slow_libs, "fast": arguments.fast_libs}
    work = arguments.work / "timing_check"
    work.mkdir(parents=True, exist_ok=True)

    views = arguments.views
    netlist = views / "caltrg.v"
    needed = [netlist] + [views / f"caltrg_{mode}.sdc" for mode in MODES]
    needed += [views / f"caltrg_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    for path in needed:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    # The hand-off SDC as written, on the hand-off netlist
    for mode in MODES:
        sdc = views / f"caltrg_{mode}.sdc"
        lint_sdc(sdc)
        found = run_sta(arguments, {"CALTRG_KIND": "block", "CALTRG_LIBS": libs["slow"],
                                    "CALTRG_NETLIST": str(netlist), "CALTRG_SPEF": str(views / "caltrg_slow.spef"),
                                    "CALTRG_SDC": str(sdc)}, work / f"handoff_{mode}_slow.log", mode)
        setup = min(value[0] for (name, check), value in found.items() if value and check == "setup")
        hold = min(value[0] for (name, check), value in found.items() if value and check == "hold")
        print(f"{sdc.name}: read as written, worst port setup {setup:.3f} ns, hold {hold:.3f} ns at slow")

    # Block against model, one corner a session
    wrapper = work / "caltrg_model.v"
    ports = model_wrapper(netlist, wrapper)
    sdc = work / "caltrg_func_compare.sdc"
    compare_sdc(views / "caltrg_func.sdc", sdc)
    rows = []
    for corner in CORNERS:
        common = {"CALTRG_LIBS": libs[corner], "CALTRG_SDC": str(sdc)}
        block = run_sta(arguments, dict(common, CALTRG_KIND="block", CALTRG_NETLIST=str(netlist),
                                        CALTRG_SPEF=str(views / f"caltrg_{corner}.spef")),
                        work / f"block_{corner}.log")
        model = run_sta(arguments, dict(common, CALTRG_KIND="model", CALTRG_NETLIST=str(wrapper),
                                        CALTRG_MODEL=str(views / f"caltrg_{corner}.lib")),
                        work / f"model_{corner}.log")
        for name, _, _, checks in GROUPS:
            for check in checks:
                block_slack = block[(name, check)][0]
                model_slack = model[(name, check)][0]
                rows.append((name, check, corner, block_slack, model_slack, model_slack - block_slack))

    print(f"Model wrapper with {ports} ports; slacks in ns, port delays from the clock edge at the pin")
    print(f"{'group':<15}{'check':<7}{'corner':<7}{'block':>9}{'model':>9}{'model-block':>13}")
    worst = 0.0
    for name, check, corner, block_slack, model_slack, difference in rows:
        flag = "  over" if abs(difference) > THRESHOLD_NS else ""
        print(f"{name:<15}{check:<7}{corner:<7}{block_slack:>9.4f}{model_slack:>9.4f}{difference:>13.4f}{flag}")
        worst = max(worst, abs(difference))
    if worst > THRESHOLD_NS:
        fail(f"a model differs from the block by {worst * 1000:.1f} ps, over {THRESHOLD_NS * 1000:.0f} ps")
    print(f"view_timing_check: PASS, largest difference {worst * 1000:.1f} ps")


if __name__ == "__main__":
    main()
