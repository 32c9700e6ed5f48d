#!/usr/bin/env python3
# ============================================================================
# mbist_sim.py : memory BIST through the TAP on a top netlist
# ============================================================================
"""Runs memory BIST through the TAP of a top netlist in Icarus, clean and with planted stuck bits."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import reset_sim  # noqa: E402

MACRO = "fakeregfile_128x64"
IDCODE = 0x1A5E0001
CAPTURE_IR = "0001"
INSTRUCTIONS = {"MBIST_RUN": "0100", "MBIST_STATUS": "0101"}
STATUS_BITS = 26
# A poll shifts out done and running only and leaves the rest of the status
# in the data register, which is read-only, to keep polls short.
POLL_BITS = 2

# TCK at its fastest, 8 core cycles low and 8 high
TCK_PHASE = 8
# Cycles that a run may take, twice the specification's bound of 1,000
RUN_CYCLES = 2000

# Planted stuck bits by MBIST_STATUS fail bit: word, bit, stuck value
CASES = [
    ("clean run", {}),
    ("stuck bits in bank 2 row 1 and reorder lane 3", {11: (77, 33, 1), 23: (5, 60, 0)}),
]


# ============================================================================
# Macros
# ============================================================================
def role(index):
    """Bank and wrapper of a fail bit, as the macro model keys its faults."""
    if index >= 20:
        return None, f"reorder_sram{index - 20}"
    bank, part = divmod(index, 5)
    return f"u_bank{bank}", "stamp_sram" if part == 4 else f"row{part}_sram"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def macro_paths(modules, module, prefix=()):
    """Every macro below a module, as a list of instance names."""
    found = []
    for master, name, _ in modules[module].instances:
        if master == MACRO:
            found.append(prefix + (name,))
        elif master in modules:
            found += macro_paths(modules, master, prefix + (name,))
    return found


def find_macro(paths, index):
    bank, wrapper = role(index)
    matches = [path for path in paths if wrapper in path[-1] and (bank is None or bank in path[:-1])]
    return matches[0] if len(matches) == 1 else None


# ============================================================================
# Testbench
# ============================================================================
def testbench(top, ports, plants):
    idle = reset_sim.LEVELS["hfe_top"]["idle"]
    driven = ("clk", "rst_n", "cfg_rst_n", "tck", "tms", "tdi", "tdo")
    connections = []
    for port, direction, bits in ports:
        if port in driven:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({len(bits)}'d{idle.get(port, 0)})")
        else:
            connections.append(f".{port}()")
    high = reset_sim.PERIOD // 2
    low = reset_sim.PERIOD - high
    polls = -(-RUN_CYCLES // ((POLL_BITS + 5) * 2 * TCK_PHASE)) + 1
    lines = [
        "`timescale 1ps/1ps",
        "module mbist_sim_tb;",
        "  reg clk = 1'b0;",
        "  reg rst_n = 1'b0;",
        "  reg cfg_rst_n = 1'b0;",
        "  reg tck = 1'b0;",
        "  reg tms = 1'b1;",
        "  reg tdi = 1'b0;",
        "  wire tdo;",
        "  reg [23:0] planted = 24'd0;",
        "  integer cycle = 0;",
        "  integer limit;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // core clock and watchdog",
        "  always begin",
        f"    #{low} clk = 1'b1;",
        "    cycle = cycle + 1;",
        "    if (cycle == limit) begin",
        "      $display(\"WATCHDOG %0d\", cycle);",
        "      $finish;",
        "    end",
        f"    #{high} clk = 1'b0;",
        "  end",
        "",
    ]

    # Icarus cannot compile the fault package of the macro model (an
    # associative array), so the plain macro model is used and a stuck cell
    # is rewritten just after every clock edge. Each read at a later edge
    # then returns the stuck value, as the model's own fault does.
    lines.append("  // planted stuck bits")
    for index, (path, (word, bit, value)) in sorted(plants.items()):
        reference = ".".join(["dut"] + [escaped(name) for name in path])
        lines += [
            "  always @(posedge clk)",
            f"    if (planted[{index}]) #1 {reference}.memory[{word}][{bit}] = 1'b{value};",
        ]

    lines += [
        "",
        "  // one TCK period, TDO taken just before TCK rises",
        "  task automatic tap_tick(input mode, input data_in, output data_out);",
        "    reg last;",
        "    integer count;",
        "    begin",
        "      @(negedge clk);",
        "      tck = 1'b0;",
        "      tms = mode;",
        "      tdi = data_in;",
        "      last = tdo;",
        f"      for (count = 1; count < {2 * TCK_PHASE}; count = count + 1) begin",
        "        @(negedge clk);",
        "        if (tdo !== last && count > 4)",
        "          $display(\"TDO %0d changed %0d cycles after TCK fell\", cycle, count);",
        "        last = tdo;",
        f"        if (count == {TCK_PHASE}) begin",
        "          data_out = tdo;",
        "          tck = 1'b1;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // Run-Test/Idle to Run-Test/Idle through Shift-IR",
        "  task automatic tap_instruction(input [3:0] instruction);",
        "    reg [9:0] mode;",
        "    reg [9:0] data_in;",
        "    reg [9:0] data_out;",
        "    reg bit_out;",
        "    integer index;",
        "    begin",
        "      mode = 10'b01_1000_0011;",
        "      data_in = {2'd0, instruction, 4'd0};",
        "      for (index = 0; index < 10; index = index + 1) begin",
        "        tap_tick(mode[index], data_in[index], bit_out);",
        "        data_out[index] = bit_out;",
        "      end",
        "      $display(\"CAPTURE %0d %b %b\", cycle, instruction, data_out[7:4]);",
        "    end",
        "  endtask",
        "",
        "  // Run-Test/Idle to Run-Test/Idle through Shift-DR, bit 0 first",
        "  task automatic tap_data(input integer length, output [31:0] data_out);",
        "    reg bit_out;",
        "    integer index;",
        "    begin",
        "      data_out = 32'd0;",
        "      tap_tick(1'b1, 1'b0, bit_out);",
        "      tap_tick(1'b0, 1'b0, bit_out);",
        "      tap_tick(1'b0, 1'b0, bit_out);",
        "      for (index = 0; index < length; index = index + 1) begin",
        "        tap_tick(index == length - 1, 1'b0, bit_out);",
        "        data_out[index] = bit_out;",
        "      end",
        "      tap_tick(1'b1, 1'b0, bit_out);",
        "      tap_tick(1'b0, 1'b0, bit_out);",
        "    end",
        "  endtask",
        "",
        "  initial begin : run",
        "    reg unused;",
        "    reg [31:0] data_out;",
        "    integer poll;",
        "    if (!$value$plusargs(\"planted=%h\", planted)) planted = 24'd0;",
        "    if (!$value$plusargs(\"limit=%d\", limit)) limit = 0;",
        "",
        "    // both resets at their shortest",
        f"    repeat ({reset_sim.RESET_CYCLES}) @(negedge clk);",
        "    rst_n = 1'b1;",
        "    cfg_rst_n = 1'b1;",
        f"    repeat ({reset_sim.SETTLE_CYCLES}) @(negedge clk);",
        "",
        "    // IDCODE from Test-Logic-Reset",
        "    tap_tick(1'b0, 1'b0, unused);",
        "    tap_data(32, data_out);",
        "    $display(\"IDCODE %0d %h\", cycle, data_out);",
        "",
        "    // run, poll done and running, then the whole status",
        f"    tap_instruction(4'b{INSTRUCTIONS['MBIST_RUN']});",
        "    $display(\"STARTED %0d\", cycle);",
        f"    tap_instruction(4'b{INSTRUCTIONS['MBIST_STATUS']});",
        f"    for (poll = 0; poll < {polls}; poll = poll + 1) begin",
        f"      tap_data({POLL_BITS}, data_out);",
        f"      $display(\"POLL %0d %b\", cycle, data_out[{POLL_BITS - 1}:0]);",
        "      if (data_out[0] !== 1'b0)",
        f"        poll = {polls};",
        "    end",
        f"    tap_data({STATUS_BITS}, data_out);",
        f"    $display(\"STATUS %0d %b\", cycle, data_out[{STATUS_BITS - 1}:0]);",
        "    $display(\"END %0d\", cycle);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ============================================================================
# Runs
# ============================================================================
def judge(output, planted):
    """Finding of one run, or None when it passed."""
    events = [line.split() for line in output.splitlines() if line.strip()]
    first = {}
    for words in events:
        first.setdefault(words[0], words)
    if "WATCHDOG" in first:
        return f"watchdog at cycle {first['WATCHDOG'][1]}"
    if "END" not in first:
        return "the simulation ended early"
    if "TDO" in first:
        return f"TDO {' '.join(first['TDO'][2:])} (cycle {first['TDO'][1]})"
    idcode = first["IDCODE"][2] if "IDCODE" in first else "nothing"
    if idcode != f"{IDCODE:08x}":
        return f"IDCODE reads {idcode}, expected {IDCODE:08x}"
    for words in events:
        if words[0] == "CAPTURE" and words[3] != CAPTURE_IR:
            return f"Capture-IR shifted out {words[3]} while loading {words[2]}, expected {CAPTURE_IR}"

    # done and running, polled
    started = int(first["STARTED"][1])
    polls = [(int(words[1]) - started, words[2].lower()) for words in events if words[0] == "POLL"]
    if not polls:
        return "MBIST_STATUS was never polled"
    unknown = [poll for poll in polls if not re.fullmatch(r"[01]+", poll[1])]
    if unknown:
        return f"MBIST_STATUS bits 1:0 read {unknown[0][1]} {unknown[0][0]} cycles after the start"
    if polls[-1][1] != "01":
        return f"MBIST_STATUS bits 1:0 read {polls[-1][1]}, not done {polls[-1][0]} cycles after the start"
    if not any(value == "10" for _, value in polls):
        return "MBIST_STATUS never read running before done"

    # whole status
    status = first["STATUS"][2].lower() if "STATUS" in first else "nothing"
    if not re.fullmatch(r"[01]+", status):
        return f"MBIST_STATUS reads {status}, with unknown bits"
    expected = (planted << 2) | 1
    if int(status, 2) != expected:
        return f"MBIST_STATUS reads {int(status, 2):07x}, expected {expected:07x}"
    return None


def run(options, binary, planted, limit):
    """Output of one simulation, and its time or the timeout."""
    started = time.time()
    try:
        result = subprocess.run([options.vvp, "-n", binary, f"+planted={planted:06x}", f"+limit={limit}"],
                                capture_output=True, text=True, timeout=options.timeout)
        return result.stdout + result.stderr, time.time() - started, False
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        return output, time.time() - started, True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then the bank's")
    parser.add_argument("--top", default="hfe_top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--work", required=True, help="folder for the testbench and logs")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation may take")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    missing = [path for path in options.netlist + options.models if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL  {path} does not exist")
    if missing:
        print(f"mbist_sim: FAIL, {len(missing)} files missing")
        return 1

    # planted macros
    modules = netlist.read_modules(options.netlist)
    if options.top not in modules:
        print(f"FAIL  no module {options.top} in {' '.join(options.netlist)}")
        print("mbist_sim: FAIL, no top module")
        return 1
    paths = macro_paths(modules, options.top)
    plants = {}
    for _, faults in CASES:
        for index, fault in faults.items():
            plants[index] = (find_macro(paths, index), fault)
    print(f"mbist_sim: {options.top}, {len(paths)} macros")
    missing = [index for index, (path, _) in plants.items() if path is None]
    for index in missing:
        print(f"FAIL  no single macro for fail bit {index} ({' '.join(item for item in role(index) if item)})")
    if missing:
        print(f"mbist_sim: FAIL, {len(missing)} planted macros not found")
        return 1
    print(f"mbist_sim: stuck bits planted in {', '.join('.'.join(path) for path, _ in plants.values())}")

    # build
    bench = os.path.join(options.work, "mbist_sim_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(options.top, modules[options.top].port_bits(), plants))
    binary = os.path.join(options.work, "mbist_sim.vvp")
    started = time.time()
    result = subprocess.run([options.iverilog, "-g2012", "-o", binary, "-s", "mbist_sim_tb", bench]
                            + options.models + options.netlist, capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        print("FAIL  iverilog could not build the BIST simulation")
        print("mbist_sim: FAIL, no simulation")
        return 1
    print(f"mbist_sim: built in {time.time() - started:.0f} s")

    # cases, each under a cycle watchdog and a time limit
    ticks = 1 + (32 + 5) + 2 * 10 + (STATUS_BITS + 5)
    limit = reset_sim.RESET_CYCLES + reset_sim.SETTLE_CYCLES + ticks * 2 * TCK_PHASE + 2 * RUN_CYCLES
    masks = [sum(1 << index for index in faults) for _, faults in CASES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        runs = list(pool.map(lambda planted: run(options, binary, planted, limit), masks))
    failures = 0
    for number, ((name, _), planted, (output, seconds, timed_out)) in enumerate(zip(CASES, masks, runs)):
        with open(os.path.join(options.work, f"case{number}.log"), "w") as handle:
            handle.write(output)
        finding = f"the simulation ran past {options.timeout} s" if timed_out else judge(output, planted)
        if finding:
            print(f"FAIL  {name}: {finding} ({seconds:.0f} s)")
            failures += 1
        else:
            events = [line.split() for line in output.splitlines() if line.strip()]
            started = next(int(words[1]) for words in events if words[0] == "STARTED")
            done = next(int(words[1]) for words in events if words[0] == "POLL" and words[2] == "01")
            status = next(int(words[2], 2) for words in events if words[0] == "STATUS")
            print(f"ok    {name}: MBIST_STATUS reads {status:07x}, done read {done - started} cycles "
                  f"after the start ({seconds:.0f} s)")

    if failures:
        print(f"mbist_sim: FAIL, {failures} of {len(CASES)} cases failed")
        return 1
    print(f"mbist_sim: PASS, {len(paths)} macros through the TAP, clean and with planted stuck bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
