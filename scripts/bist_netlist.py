import argparse
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist
import reset_x

BLOCK = "lsg_top"
CLOCKS = reset_x.CLOCKS
RESETS = reset_x.RESETS
SETTLE_CYCLES = 300                 # after rst_n, longer than the directory's clearing pass
POWER_UP_NS = 15.0                  # past the first edges of every clock, before any reset ends
LIMIT_CYCLES = 20000
POLL_TCK_CYCLES = 5

# BIST STATUS
STATUS_WIDTH = 93
IR_BIST_CONTROL = "1000"
IR_BIST_STATUS = "1001"
MACROS = [
    "u_region_table.u_bank_0.u_macro",
    "u_region_table.u_bank_1.u_macro",
    "u_directory.u_way_0.u_macro",
    "u_directory.u_way_1.u_macro",
    "u_directory.u_way_2.u_macro",
    "u_directory.u_way_3.u_macro",
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of lsg_top")
    parser.add_argument("--tile", choices=("netlist", "rtl"), default="netlist",
                        help="link the tiles from their netlist or from the tile RTL")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--fault-macro", type=int, required=True, help="macro index of the BIST status")
    parser.add_argument("--fault-address", type=int, required=True)
    parser.add_argument("--fault-bit", type=int, required=True)
    parser.add_argument("--fault-value", type=int, choices=(0, 1), default=0)
    parser.add_argument("--power-up", choices=("random", "unknown"), default="random",
                        help="flop state before reset: random values, or unknown as four-state simulation starts")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random power-up state")
    parser.add_argument("--max-polls", type=int, default=250, help="one-bit polls of done before a time-out")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds for each simulation")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def require(path, what):
    if not path or not os.path.isfile(path):
        sys.exit(f"bist_netlist: {what} {path} is missing")


# MACROS IN THE NETLIST
def find_macros(design, models):
    """Plain instance name, model and data width of every macro, in the order of the status."""
    found = {}
    for master, name, pins in design.instances:
        if master in models:
            found[netlist.plain(name)] = (master, sum(1 for pin in pins if pin.startswith("wd_in[")))
    problems = [f"no macro {name}" for name in MACROS if name not in found]
    problems += [f"macro {name} is not one of the status" for name in sorted(found) if name not in MACROS]
    if problems:
        sys.exit("bist_netlist: " + ", ".join(problems))
    return [(name,) + found[name] for name in MACROS]


# MACRO MODELS
# Icarus 13 takes $isunknown of a concatenation as true even when every bit is known, so the models
# would corrupt their whole array at every access. Each such call is split into one per signal, in a
# copy of the model under --out.
def split_unknown_checks(path, out):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\$isunknown\(\{([^{}]*)\}\)",
                  lambda match: "(" + " || ".join(f"$isunknown({part.strip()})" for part in match.group(1).split(",")) + ")",
                  text)
    copy = os.path.join(out, "model_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


# POWER-UP STATE
def reference(name):
    return name + " " if name.startswith("\\") else name


def flop_paths(modules, design):
    """Hierarchical name of every netlist flop, the tiles' ones included when they come from their netlist."""
    flops = lambda module: [name for master, name, _ in module.instances if re.match(r"^(SDF|DFF)", master)]
    paths = [f"dut.{reference(name)}" for name in flops(design)]
    if "lsg_tile" in modules:
        inner = flops(modules["lsg_tile"])
        for master, tile, _ in design.instances:
            if master == "lsg_tile":
                paths += [f"dut.{reference(tile)}.{reference(name)}" for name in inner]
    return paths


# BENCH
def write_bench(path, design, macros, power_up):
    lines = ["`timescale 1ns/1ps", "module bist_bench;"]
    connections = []
    for port in design.ports:
        bounds = design.ranges.get(port)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {'reg' if design.directions[port] == 'input' else 'wire'}{width} {port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {design.name} dut ({', '.join(connections)});")
    lines += [
        "  reg diagnosis;",
        "  reg [127:0] captured;",
        f"  reg [{STATUS_WIDTH - 1}:0] status;",
        "  real update_time, capture_time;",
        "  integer polls, max_polls, i;",
        "  reg done, bit_out;",
        "",
    ]

    # CLOCKS
    # Odd offsets keep the three clocks' edges apart.
    high_ps = round(CLOCKS["clk"] * 1000) // 2
    low_ps = round(CLOCKS["clk"] * 1000) - high_ps
    lines += [
        "  initial begin clk = 1'b0; #0.29;",
        f"    forever begin clk = 1'b1; #{high_ps / 1000:.3f}; clk = 1'b0; #{low_ps / 1000:.3f}; end",
        "  end",
        f"  initial begin reg_clk = 1'b0; #1.13; forever #{CLOCKS['reg_clk'] / 2:.3f} reg_clk = ~reg_clk; end",
        f"  initial begin tck = 1'b0; #3.71; forever #{CLOCKS['tck'] / 2:.3f} tck = ~tck; end",
        "",
    ]

    # IDLE INPUTS
    lines.append("  initial begin")
    for port in design.ports:
        if design.directions[port] != "input" or port in CLOCKS:
            continue
        if port in RESETS:
            value = "1'b0"
        elif port == "tms":
            value = "1'b1"
        elif port.endswith("_ready"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    lines += ["  end", ""]

    # POWER-UP STATE
    # Every netlist flop's output is forced to a random value until each clock has had its first edges,
    # so that every flop loads known logic. Started unknown instead, some flops stay unknown through
    # reset, because synthesis folded their reset into logic that reconverges on the flop's own output
    # (x & ~x), although the gates do reset them.
    if power_up:
        lines.append("  initial begin")
        lines += [f"    force {path}.state = 1'b{value};" for path, value in power_up]
        lines.append(f"    #{POWER_UP_NS:.3f};")
        lines += [f"    release {path}.state;" for path, _ in power_up]
        lines += ["  end", ""]

    # TAP
    # tms and tdi change on the falling edge of tck, and tdo is sampled on the rising edge.
    lines += [
        "  task step(input tms_value, input tdi_value, output tdo_value);",
        "    begin",
        "      @(negedge tck); tms = tms_value; tdi = tdi_value;",
        "      @(posedge tck); tdo_value = tdo;",
        "    end",
        "  endtask",
        "",
        "  task scan(input is_instruction, input [127:0] data_in, input integer length, output [127:0] data_out);",
        "    integer i;",
        "    reg bit_out;",
        "    begin",
        "      data_out = 128'b0;",
        "      step(1'b1, 1'b0, bit_out);",
        "      if (is_instruction) step(1'b1, 1'b0, bit_out);",
        "      step(1'b0, 1'b0, bit_out);",
        "      step(1'b0, 1'b0, bit_out);",
        "      for (i = 0; i < length; i = i + 1) begin",
        "        step(i == length - 1, data_in[i], bit_out);",
        "        data_out[i] = bit_out;",
        "      end",
        "      step(1'b1, 1'b0, bit_out);",
        "      if (!is_instruction) update_time = $realtime;",
        "      step(1'b0, 1'b0, bit_out);",
        "    end",
        "  endtask",
        "",
        # One-bit scans of the status from Select-DR round to Select-DR, a capture every five tck cycles.
        "  task poll;",
        "    reg bit_out;",
        "    begin",
        "      done = 1'b0;",
        "      polls = 0;",
        "      capture_time = 0.0;",
        "      step(1'b1, 1'b0, bit_out);",
        "      while (!done && polls < max_polls) begin",
        "        step(1'b0, 1'b0, bit_out);",
        "        step(1'b0, 1'b0, bit_out);",
        "        capture_time = $realtime;",
        "        step(1'b1, 1'b0, bit_out);",
        "        done = bit_out === 1'b1;",
        "        polls = polls + 1;",
        "        step(1'b1, 1'b0, bit_out);",
        "        step(!done, 1'b0, bit_out);",
        "      end",
        "      if (!done) begin",
        "        step(1'b0, 1'b0, bit_out);",
        "        step(1'b1, 1'b0, bit_out);",
        "        step(1'b1, 1'b0, bit_out);",
        "        step(1'b0, 1'b0, bit_out);",
        "      end",
        "    end",
        "  endtask",
        "",
    ]

    # FAULT SELECTION
    # Every macro reports whether its model took the fault, so a fault that landed elsewhere, or
    # nowhere, is seen apart from what the status says.
    lines.append("  task report_faults;")
    lines.append("    begin")
    for index, (name, _, _) in enumerate(macros):
        lines.append(f'      $display("fault_enable {index} %b", dut.\\{name} .fault_enable);')
    lines += ["    end", "  endtask", ""]

    # SEQUENCE
    rst_clock, rst_cycles = RESETS["rst_n"]
    reg_clock, reg_cycles = RESETS["reg_rst_n"]
    tap_clock, tap_cycles = RESETS["trst_n"]
    lines += [
        "  initial begin",
        "    if (!$value$plusargs(\"diagnosis=%d\", diagnosis)) diagnosis = 1'b0;",
        "    if (!$value$plusargs(\"max_polls=%d\", max_polls)) max_polls = 1;",
        "",
        "    // resets, trst_n low until tck has run one cycle more than its minimum",
        "    fork",
        f"      begin repeat ({rst_cycles}) @(posedge {rst_clock}); @(negedge {rst_clock}); rst_n = 1'b1; end",
        f"      begin repeat ({reg_cycles}) @(posedge {reg_clock}); @(negedge {reg_clock}); reg_rst_n = 1'b1; end",
        f"      begin repeat ({tap_cycles + 1}) @(posedge {tap_clock}); @(negedge {tap_clock}); trst_n = 1'b1; end",
        "    join",
        f"    repeat ({SETTLE_CYCLES}) @(negedge clk);",
        "    report_faults;",
        "",
        "    // TAP reset by tms, then Run-Test/Idle",
        "    for (i = 0; i < 6; i = i + 1) step(i < 5, 1'b0, bit_out);",
        "",
        "    // start",
        f"    scan(1'b1, 128'b{IR_BIST_CONTROL}, 4, captured);",
        '    $display("instruction capture %b", captured[3:0]);',
        "    scan(1'b0, {126'b0, diagnosis, 1'b1}, 2, captured);",
        '    $display("start at %.3f ns, diagnosis %0d", update_time, diagnosis);',
        "",
        "    // poll done, then read the whole status",
        f"    scan(1'b1, 128'b{IR_BIST_STATUS}, 4, captured);",
        "    poll;",
        '    $display("polls %0d done %b capture at %.3f ns", polls, done, capture_time);',
        "    if (done) begin",
        f"      scan(1'b0, 128'b0, {STATUS_WIDTH}, captured);",
        f"      status = captured[{STATUS_WIDTH - 1}:0];",
        '      $display("status %b", status);',
        "    end",
        "",
        "    // drop the start request and reset the core",
        f"    scan(1'b1, 128'b{IR_BIST_CONTROL}, 4, captured);",
        "    scan(1'b0, 128'b0, 2, captured);",
        "    @(negedge clk); rst_n = 1'b0;",
        f"    repeat ({rst_cycles}) @(negedge clk);",
        "    rst_n = 1'b1;",
        "    repeat (4) @(negedge clk);",
        '    $display("finished at %.3f ns", $realtime);',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# RESULT OF ONE RUN
def field(status, low, width):
    """Bits [low +: width] of a status string written MSB first."""
    text = status[STATUS_WIDTH - low - width:STATUS_WIDTH - low]
    return int(text, 2)


def check_run(name, log_path, returncode, macros, fault):
    """Problems of one run, its run length in core cycles, and a summary of what it read."""
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError:
        return [f"{name}: no simulation log {log_path}"], None, ""
    problems = []
    if returncode is None:
        problems.append(f"{name}: the simulation was stopped at its time-out, see {log_path}")
    elif returncode:
        problems.append(f"{name}: the simulation ended with code {returncode}, see {log_path}")
    if not re.search(r"^finished at ", text, re.M):
        problems.append(f"{name}: the bench did not reach its end, see {log_path}")

    enabled = dict(re.findall(r"^fault_enable (\d+) (\S+)$", text, re.M))
    if sorted(enabled) != [str(m) for m in range(len(macros))]:
        problems.append(f"{name}: the bench reported the fault selection of macros {sorted(enabled)}")
    wanted = {str(m): "1" if fault and m == fault["macro"] else "0" for m in range(len(macros))}
    for m, value in sorted(enabled.items()):
        if value != wanted.get(m):
            problems.append(f"{name}: the model of macro {m} ({macros[int(m)][0]}) has fault_enable {value}, "
                            f"expected {wanted.get(m)}")

    capture = re.search(r"^instruction capture (\S+)$", text, re.M)
    if not capture or not capture.group(1).endswith("01"):
        problems.append(f"{name}: instruction register captured {capture.group(1) if capture else 'nothing'}, "
                        "IEEE 1149.1 requires 01 in its two lowest bits")

    start = re.search(r"^start at ([\d.]+) ns", text, re.M)
    polled = re.search(r"^polls (\d+) done (\S) capture at ([\d.]+) ns$", text, re.M)
    status_line = re.search(r"^status (\S+)$", text, re.M)
    cycles = None
    if not start or not polled:
        problems.append(f"{name}: no start or poll record in {log_path}")
    elif polled.group(2) != "1":
        problems.append(f"{name}: time-out, done not read in {polled.group(1)} polls")
    else:
        cycles = int((float(polled.group(3)) - float(start.group(1))) / CLOCKS["clk"]) + 1
        if cycles >= LIMIT_CYCLES:
            problems.append(f"{name}: done read {cycles} core cycles after the start, limit {LIMIT_CYCLES}")
    if not status_line:
        if cycles is not None:
            problems.append(f"{name}: no status read in {log_path}")
        return problems, cycles, ""
    status = status_line.group(1)
    if len(status) != STATUS_WIDTH:
        problems.append(f"{name}: status has {len(status)} bits, not {STATUS_WIDTH}")
        return problems, cycles, f"status {status}"
    if re.search(r"[^01]", status):
        unknown = [STATUS_WIDTH - 1 - i for i, bit in enumerate(status) if bit not in "01"]
        problems.append(f"{name}: status bits {unknown[:8]} are unknown ({len(unknown)} in all)")
        return problems, cycles, f"status {status}"

    # EXPECTED STATUS
    flags = field(status, 3, len(macros))
    expected = {"done": 1, "refused": 0, "any fail": 1 if fault else 0,
                "fail flags": 1 << fault["macro"] if fault else 0}
    measured = {"done": field(status, 0, 1), "refused": field(status, 1, 1), "any fail": field(status, 2, 1),
                "fail flags": flags}
    for m in range(len(macros)):
        address = field(status, 9 + 14 * m, 8)
        bit = field(status, 17 + 14 * m, 6)
        faulty = fault is not None and m == fault["macro"]
        measured[f"macro {m} address"] = address
        measured[f"macro {m} bit"] = bit
        expected[f"macro {m} address"] = fault["address"] if faulty else 0
        expected[f"macro {m} bit"] = fault["bit"] if faulty else 0
    for key, value in expected.items():
        if measured[key] != value:
            shown = (lambda v: f"{v:06b}") if key == "fail flags" else str
            problems.append(f"{name}: {key} reads {shown(measured[key])}, expected {shown(value)}")
    failing = [m for m in range(len(macros)) if flags >> m & 1]
    summary = (f"done {measured['done']} refused {measured['refused']} any fail {measured['any fail']} "
               f"fail flags {flags:06b}")
    for m in failing:
        summary += f", macro {m} first fails at address {measured[f'macro {m} address']} bit {measured[f'macro {m} bit']}"
    return problems, cycles, summary


def simulate(out, name, plusargs, timeout):
    log_path = os.path.join(out, f"{name}.log")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", "bench.vvp"] + plusargs, cwd=out, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            log.write(f"\nstopped after {timeout} s\n")
            returncode = None
    return log_path, returncode, time.time() - started


def main():
    arguments = parse_arguments()
    started = time.time()
    require(arguments.netlist, "netlist")
    if arguments.tile == "netlist":
        require(arguments.tile_netlist, "tile netlist")
    for path in arguments.model:
        require(path, "macro model")
    os.makedirs(arguments.out, exist_ok=True)
    for stale in ("clean.log", "fault.log", "bench.vvp"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))

    # DESIGN
    masters = {}
    modules = {}
    if arguments.tile == "netlist":
        modules.update(netlist.read(arguments.tile_netlist, masters))
        tile_sources = [arguments.tile_netlist]
    else:
        tile_sources = reset_x.rtl_files("lsg_tile")
    modules.update(netlist.read(arguments.netlist, masters))
    if BLOCK not in modules:
        sys.exit(f"bist_netlist: {arguments.netlist} has no module {BLOCK}")
    design = modules[BLOCK]
    models = {os.path.splitext(os.path.basename(path))[0]: path for path in arguments.model}
    macros = find_macros(design, models)

    m = arguments.fault_macro
    if not 0 <= m < len(macros):
        sys.exit(f"bist_netlist: macro index {m} is not one of 0 to {len(macros) - 1}")
    if not 0 <= arguments.fault_address < 256 or not 0 <= arguments.fault_bit < macros[m][2]:
        sys.exit(f"bist_netlist: macro {m} has addresses 0 to 255 and bits 0 to {macros[m][2] - 1}")
    fault = {"macro": m, "address": arguments.fault_address, "bit": arguments.fault_bit}

    # CELL MODELS
    used = set()
    for module in modules.values():
        used.update(master for master, _, _ in module.instances)
    used -= set(modules) | set(models)
    if arguments.tile == "rtl":
        used.discard("lsg_tile")
        for path in tile_sources:
            with open(path) as handle:
                used.update(re.findall(r"\b(\w+_ASAP7_75t_(?:L|R|SL))\b", handle.read()))
    cells_file = os.path.join(arguments.out, "cells.v")
    missing = cell_models.write(cells_file, used, os.path.join(arguments.out, "cells.log"))
    if missing:
        sys.exit(f"bist_netlist: no model for {', '.join(sorted(missing))}")

    # COMPILE
    power_up = []
    if arguments.power_up == "random":
        generator = random.Random(arguments.seed)
        power_up = [(path, generator.randrange(2)) for path in flop_paths(modules, design)]
    write_bench(os.path.join(arguments.out, "bench.v"), design, macros, power_up)
    print(f"{BLOCK} netlist {arguments.netlist}, tiles from "
          f"{arguments.tile_netlist if arguments.tile == 'netlist' else 'the tile RTL'}, "
          f"{len(design.instances)} instances at the top, "
          + (f"{len(power_up)} flops from a random power-up state (seed {arguments.seed})" if power_up
             else "every flop unknown at power-up"))
    model_copies = [split_unknown_checks(path, arguments.out) for path in arguments.model]
    sources = [os.path.abspath(path) for path in
               [os.path.join(arguments.out, "bench.v"), cells_file] + model_copies + tile_sources + [arguments.netlist]]
    compile_started = time.time()
    with open(os.path.join(arguments.out, "compile.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "bist_bench"] + sources,
                                cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not os.path.isfile(os.path.join(arguments.out, "bench.vvp")):
        sys.exit(f"bist_netlist: iverilog failed, see {arguments.out}/compile.log")
    compiled = time.time()

    # SIMULATION
    name, model, _ = macros[m]
    fault_plusargs = [f"+sram_fault_macro={model}", f"+sram_fault_path={name}", f"+sram_fault_addr={fault['address']}",
                      f"+sram_fault_bit={fault['bit']}", f"+sram_fault_value={arguments.fault_value}"]
    runs = [
        ("clean", "outside diagnosis mode, no fault", ["+diagnosis=0"], None),
        ("fault", f"diagnosis mode, macro {m} ({name}) address {fault['address']} bit {fault['bit']} "
                  f"stuck at {arguments.fault_value}", ["+diagnosis=1"] + fault_plusargs, fault),
    ]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(simulate, arguments.out, run, plusargs + [f"+max_polls={arguments.max_polls}"],
                               arguments.timeout) for run, _, plusargs, _ in runs]
        results = [future.result() for future in futures]

    # CHECK
    problems = []
    for (run, description, _, expected), (log_path, returncode, seconds) in zip(runs, results):
        run_problems, cycles, summary = check_run(run, log_path, returncode, macros, expected)
        problems += run_problems
        length = (f"done read {cycles} core cycles after the start, polled every {POLL_TCK_CYCLES} tck cycles"
                  if cycles is not None else "no run length")
        print(f"{run}: {'FAIL' if run_problems else 'PASS'}, {description}: {summary or 'no status'}; {length} "
              f"(simulation {seconds:.0f} s)")
    print(f"run time: models {compile_started - started:.0f} s, compile {compiled - compile_started:.0f} s, "
          f"simulations {time.time() - compiled:.0f} s, {min(len(runs), max(1, arguments.jobs))} at once")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"bist_netlist: {len(problems)} checks of {BLOCK} fail")
        sys.exit(1)
    print(f"bist_netlist: BIST of {BLOCK} passes with and without the fault")


if __name__ == "__main__":
    main()
