#!/usr/bin/env python3
# ============================================================================
# reset_sim.py : four-state reset simulation of a netlist
# ============================================================================
"""Resets a netlist from an all-unknown state in Icarus and checks that no control output stays unknown."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# ============================================================================
# Control outputs and idle inputs by level
# ============================================================================
# Control outputs are the valids, readies, pulses and status bits that a
# neighbour acts on without a qualifier. Data outputs (res_data, reg_rdata,
# m_axis_tdata, s_axil_rdata, the AXI responses) are read only with their
# valid, and scan_out carries chain data, so those may stay unknown.
LEVELS = {
    "hfe_bank": {
        "control": ["req_dequeue", "res_valid", "reg_rvalid", "bist_done", "bist_fail"],
        "idle": {"epoch_shift": 7, "req_valid": 0, "req_ticks": 0, "res_ready": 1, "reg_valid": 0,
                 "bist_run": 0, "scan_en": 0},
    },
    "hfe_top": {
        "control": ["s_axis_tready", "m_axis_tvalid", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                    "s_axil_arready", "s_axil_rvalid", "s_axil_aclken", "tdo"],
        "idle": {"s_axis_tvalid": 0, "m_axis_tready": 1, "s_axil_awvalid": 0, "s_axil_wvalid": 0,
                 "s_axil_bready": 1, "s_axil_arvalid": 0, "s_axil_rready": 1, "tck": 0, "tms": 1,
                 "test_mode": 0, "scan_en": 0},
    },
}

# Core clock of 1.125 GHz, in ps
PERIOD = 889
# The specification's shortest reset at the pin, in core cycles
RESET_CYCLES = 4
# Cycles after the last release before outputs are judged, above the
# specification's 6 cycles to s_axis_tready and 10 to s_axil_aclken
SETTLE_CYCLES = 12
CHECK_CYCLES = 64
# cfg_rst_n released this many cycles before rst_n
LEADS = (0, 1, 2, 3)


def testbench(top, ports, level, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ps/1ps", "module reset_sim_tb;", "  reg clk;", "  reg rst_n = 1'b0;",
             "  reg cfg_rst_n = 1'b0;", "  integer lead;", "  integer cycle;", "  integer last_release;"]
    connections = []
    controls = []
    for port, direction, bits in ports:
        width = len(bits)
        if port in ("clk", "rst_n", "cfg_rst_n"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            value = level["idle"].get(port)
            if value is None:
                value = generator.getrandbits(width)
            connections.append(f".{port}({width}'h{value:x})")
        else:
            lines.append(f"  wire [{width - 1}:0] {port};")
            connections.append(f".{port}({port})")
            if port in level["control"]:
                controls.append(port)
    missing = sorted(set(level["control"]) - set(controls))
    lines.append(f"  {top} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #1 clk = 1'b0;")
    lines.append(f"    forever #{PERIOD // 2} clk = !clk;")
    lines.append("  end")
    lines.append("")
    watched = ", ".join(controls)
    format_text = " ".join(f"{port}=%b" for port in controls)
    lines += [
        "  initial begin",
        "    if (!$value$plusargs(\"lead=%d\", lead)) lead = 0;",
        f"    last_release = {RESET_CYCLES} + lead;",
        f"    #1 $display(\"START {format_text}\", {watched});",
        f"    for (cycle = 0; cycle < last_release + {SETTLE_CYCLES + CHECK_CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        f"      if (cycle == {RESET_CYCLES}) cfg_rst_n = 1'b1;",
        "      if (cycle == last_release) rst_n = 1'b1;",
        f"      $display(\"RESET %0d {format_text}\", cycle - last_release, {watched});",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", controls, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any netlists it instantiates")
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    level = LEVELS[options.top]
    modules = netlist.read_modules(options.netlist)
    if options.top not in modules:
        print(f"FAIL  no module {options.top} in {' '.join(options.netlist)}")
        return 1
    text, controls, missing = testbench(options.top, modules[options.top].port_bits(), level, options.seed)
    failures = 0
    for port in missing:
        print(f"FAIL  control output {port} is not a port of {options.top}")
        failures += 1
    bench = os.path.join(options.work, "reset_sim_tb.v")
    with open(bench, "w") as handle:
        handle.write(text)

    binary = os.path.join(options.work, "reset_sim.vvp")
    result = subprocess.run([options.iverilog, "-g2012", "-o", binary, "-s", "reset_sim_tb", bench]
                            + options.models + options.netlist, capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        print("FAIL  iverilog could not build the reset simulation")
        return 1

    print(f"reset_sim: {options.top}, control outputs {' '.join(controls)}")
    for lead in LEADS:
        started = time.time()
        try:
            result = subprocess.run([options.vvp, "-n", binary, f"+lead={lead}"], capture_output=True,
                                    text=True, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL  lead {lead}: the simulation ran past {options.timeout} s")
            failures += 1
            continue
        with open(os.path.join(options.work, f"reset_sim_lead{lead}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        rows = []
        for line in result.stdout.splitlines():
            found = re.match(r"^RESET (-?\d+) (.*)$", line)
            if found:
                rows.append((int(found.group(1)), dict(item.split("=") for item in found.group(2).split())))
        start = {}
        for line in result.stdout.splitlines():
            if line.startswith("START "):
                start = dict(item.split("=") for item in line.split()[1:])
        rows = [(cycle, values) for cycle, values in rows if cycle >= 0]
        name = "both released together" if lead == 0 else \
            f"cfg_rst_n released {lead} cycle{'s' if lead > 1 else ''} before rst_n"
        if len(rows) != SETTLE_CYCLES + CHECK_CYCLES:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            print(f"FAIL  {name}: {len(rows)} of {SETTLE_CYCLES + CHECK_CYCLES} cycles printed")
            failures += 1
            continue
        known = next((cycle for cycle, values in rows
                      if all(re.fullmatch(r"[01]+", value) for value in values.values())
                      and all(all(re.fullmatch(r"[01]+", later[port]) for port in later)
                              for _, later in rows[cycle:])), None)
        unknown = sorted({port for cycle, values in rows if cycle >= SETTLE_CYCLES
                          for port, value in values.items() if not re.fullmatch(r"[01]+", value)})
        seconds = time.time() - started
        if unknown:
            print(f"FAIL  {name}: unknown after cycle {SETTLE_CYCLES} of the release: {' '.join(unknown)} ({seconds:.0f} s)")
            failures += 1
        else:
            unknown_bits = sum(value.count("x") + value.count("z") for value in start.values())
            print(f"ok    {name}: {unknown_bits} control bits unknown before the first edge, every control output "
                  f"known from cycle {known} after the release ({seconds:.0f} s)")

    if failures:
        print(f"reset_sim: FAIL, {failures} failures")
        return 1
    print(f"reset_sim: PASS, {len(LEADS)} reset orders from an unknown state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
