import argparse
import glob
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist

# CLOCKS AND RESETS
# Periods in ns, and each reset's minimum length in cycles of its own clock
CLOCKS = {"clk": 0.943, "reg_clk": 4.0, "tck": 20.0}
RESETS = {"rst_n": ("clk", 20), "reg_rst_n": ("reg_clk", 4), "trst_n": ("tck", 4)}
CHECKED_CYCLES = 300

# scan_out is left out: after layout it is the last scan flop of its chain, which holds data and has
# no reset, and it means something only in shift, once the tester has flushed the chain.
CONTROL_OUTPUT = re.compile(r"(_valid|_ready|_credit|_ack|enable)$|^tdo$")
OUTPUT_RESET = {"reg_port_ack": "reg_rst_n", "tdo": "trst_n"}

# Control inputs are held idle, and every other input is left unknown.
IDLE_INPUTS = {
    "test_mode": "1'b0", "scan_en": "1'b0", "tms": "1'b1", "tile_enable": "1'b1", "ports_closed": "1'b0", "reg_port_req": "1'b0",
}
IDLE_SUFFIXES = (("_valid", "'0"), ("_credit", "'0"), ("_ready", "'1"))


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", help="final netlist; the RTL when absent")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--force-x", action="append", default=[], help="hierarchical name held at X")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def rtl_files(block):
    files = ["rtl/common/lsg_pkg.sv"]
    for folder in ["rtl/common", "rtl/tile"] + (["rtl/top"] if block == "lsg_top" else []):
        files += [path for path in sorted(glob.glob(f"{folder}/*.sv")) if path not in files]
    return files


def rtl_ports(block, files, models, out):
    """Port directions and ranges of the level, elaborated from the RTL."""
    listing = os.path.join(out, "ports.txt")
    blackboxes = " ".join(f"--blackboxed-module {os.path.splitext(os.path.basename(model))[0]}" for model in models)
    script = (f"read_slang --top {block} --ignore-assertions {blackboxes} {' '.join(files + models)}; "
              f"tee -q -o {listing} portlist {block}")
    with open(os.path.join(out, "ports.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"reset_x: yosys could not elaborate {block}, see {out}/ports.log")
    module = netlist.Module(block)
    with open(listing) as handle:
        for line in handle:
            match = re.match(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", line.strip())
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            module.ports.append(name)
            module.directions[name] = direction
            if (msb, lsb) != ("0", "0"):
                module.ranges[name] = (int(msb), int(lsb))
    if not module.ports:
        sys.exit(f"reset_x: no ports of {block} in {listing}")
    return module


def idle_value(module, port):
    if port in IDLE_INPUTS:
        return IDLE_INPUTS[port]
    for suffix, value in IDLE_SUFFIXES:
        if port.endswith(suffix):
            return value
    return "'x"


def write_bench(path, module, force):
    clocks = [clock for clock in CLOCKS if clock in module.directions]
    resets = [reset for reset in RESETS if reset in module.directions]
    release = {}
    lines = ["`timescale 1ns/1ps", "module reset_x_bench;"]
    connections = []
    for port in module.ports:
        bounds = module.ranges.get(port)
        declared = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {'reg' if module.directions[port] == 'input' else 'wire'}{declared} {port};")
        connections.append(f".{port}({port})")
    lines.append("  real released [0:2];")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")

    # CLOCKS
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{CLOCKS[clock] / 2:.4f} {clock} = ~{clock};")

    # RESETS
    # Each reset is released on a falling edge of its clock, after exactly its minimum number of
    # rising edges.
    for index, reset in enumerate(resets):
        clock, cycles = RESETS[reset]
        release[reset] = cycles * CLOCKS[clock]
        lines.append(f"  initial begin {reset} = 1'b0; released[{index}] = 1.0e9; repeat ({cycles}) @(posedge {clock}); "
                     f"@(negedge {clock}); {reset} = 1'b1; released[{index}] = $realtime; end")

    # INPUTS
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] == "input" and port not in clocks and port not in resets:
            value = idle_value(module, port)
            lines.append(f"    {port} = {value};")
    for name in force:
        lines.append(f"    force {name} = 'x;")
    lines.append("  end")

    # CHECKS
    end = max(release.values()) + CHECKED_CYCLES * CLOCKS["clk"]
    checked = [port for port in module.ports
               if module.directions[port] == "output" and CONTROL_OUTPUT.search(port)]
    lines.append("  integer failures = 0;")
    for port in checked:
        reset = OUTPUT_RESET.get(port, "rst_n")
        index = resets.index(reset)
        lines += [
            f"  reg reported_{port} = 1'b0;",
            f"  always @(negedge clk) if ($realtime > released[{index}] && !reported_{port} && ^{port} === 1'bx) begin",
            f'    $display("X %s = %b at %.3f ns, %.3f ns after {reset}", "{port}", {port}, $realtime, '
            f"$realtime - released[{index}]);",
            f"    reported_{port} = 1'b1;",
            "    failures = failures + 1;",
            "  end",
        ]
    lines.append(f"  initial begin #{end:.3f};")
    lines += [f'    $display("value %s = %b", "{port}", {port});' for port in checked]
    lines += [
        f'    $display("checked %0d control outputs to %.1f ns, %0d unknown", {len(checked)}, $realtime, failures);',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return checked, release, end


def main():
    arguments = parse_arguments()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.model + ([arguments.netlist] if arguments.netlist else []) + \
            ([arguments.tile_netlist] if arguments.netlist and arguments.block == "lsg_top" else []):
        if not path or not os.path.isfile(path):
            sys.exit(f"reset_x: {path} is missing")

    # DESIGN
    masters = {}
    if arguments.netlist:
        modules = {}
        sources = []
        if arguments.block == "lsg_top":
            modules.update(netlist.read(arguments.tile_netlist, masters))
            sources.append(arguments.tile_netlist)
        modules.update(netlist.read(arguments.netlist, masters))
        sources.append(arguments.netlist)
        if arguments.block not in modules:
            sys.exit(f"reset_x: {arguments.netlist} has no module {arguments.block}")
        module = modules[arguments.block]
        used = set()
        for each in modules.values():
            used.update(master for master, _, _ in each.instances)
        used -= set(modules)
    else:
        sources = rtl_files(arguments.block)
        used = set()
        for path in sources:
            with open(path) as handle:
                used.update(re.findall(r"\b(\w+_ASAP7_75t_(?:L|R|SL))\b", handle.read()))
    models = arguments.model
    used -= {os.path.splitext(os.path.basename(path))[0] for path in models}
    cells_file = os.path.join(arguments.out, "cells.v")
    missing = cell_models.write(cells_file, used, os.path.join(arguments.out, "cells.log"))
    if missing:
        sys.exit(f"reset_x: no model for {', '.join(sorted(missing))}")
    if not arguments.netlist:
        module = rtl_ports(arguments.block, sources + [cells_file], models, arguments.out)

    # SIMULATION
    checked, release, end = write_bench(os.path.join(arguments.out, "bench.v"), module, arguments.force_x)
    print(f"{arguments.block} {'netlist ' + arguments.netlist if arguments.netlist else 'RTL'}: "
          f"{len(checked)} control outputs checked from the release of their reset to {end:.1f} ns")
    print("resets released at " + ", ".join(f"{reset} {time_ns:.2f} ns" for reset, time_ns in release.items()))
    print("control outputs: " + " ".join(checked))
    files = [os.path.abspath(path) for path in [os.path.join(arguments.out, "bench.v"), cells_file] + models + sources]
    compile_started = time.time()
    with open(os.path.join(arguments.out, "compile.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "reset_x_bench"] + files,
                                cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"reset_x: iverilog failed, see {arguments.out}/compile.log")
    simulation_started = time.time()
    log_path = os.path.join(arguments.out, "simulation.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT)
    finished = time.time()
    with open(log_path) as handle:
        text = handle.read()
    unknown = re.findall(r"^X (\S+) = (\S+) at ([\d.]+) ns, ([\d.]+) ns after (\S+)$", text, re.M)
    summary = re.search(r"^checked (\d+) control outputs to ([\d.]+) ns, (\d+) unknown$", text, re.M)
    print(f"run time: compile {simulation_started - compile_started:.0f} s, simulation "
          f"{finished - simulation_started:.0f} s, total {finished - started:.0f} s")
    if result.returncode or not summary or int(summary.group(3)) != len(unknown):
        sys.exit(f"reset_x: the simulation did not finish its checks, see {log_path}")
    for port, value in re.findall(r"^value (\S+) = (\S+)$", text, re.M):
        print(f"{port} = {value} at the end")
    for port, value, at, after, reset in unknown:
        print(f"FAIL {port} is {value} at {at} ns, {after} ns after {reset} was released")
    if unknown:
        print(f"reset_x: {len(unknown)} control outputs of {arguments.block} are unknown after reset")
        sys.exit(1)
    print(f"reset_x: every control output of {arguments.block} is known after reset")


if __name__ == "__main__":
    main()
