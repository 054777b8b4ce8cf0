import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist

SCAN_CLOCKS = ("clk", "reg_clk", "tck")
RESETS = ("rst_n", "reg_rst_n", "trst_n")
BURST = 32


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=128, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def require(path, what):
    if not path or not os.path.isfile(path):
        sys.exit(f"scan_shift: {what} {path} is missing")


# DEFINITIONS AGAINST THE NETLIST
def flop_names(elements):
    names = []
    for element in elements:
        if element[0] == "flop":
            names.append(element[1])
        elif element[0] == "block":
            names.append(f"{element[1]} chain {element[2]}")
    return names


def compare_chain(k, definition, traced, inversions, error, tile_lengths):
    problems = []
    if error:
        return [f"chain {k}: netlist trace stops: {error}"]
    wanted = flop_names(definition["elements"])
    found = flop_names(traced)
    for position in range(max(len(wanted), len(found))):
        want = wanted[position] if position < len(wanted) else "the chain's end"
        have = found[position] if position < len(found) else "the chain's end"
        if want != have:
            problems.append(f"chain {k}: element {position} is {have} in the netlist, {want} in the definitions")
            break
    counted = sum(1 for element in definition["elements"] if element[0] == "flop")
    for element in definition["elements"]:
        if element[0] == "block":
            counted += tile_lengths[element[2]]
    if counted != definition["length"]:
        problems.append(f"chain {k}: the definitions list {counted} flops but give length {definition['length']}")
    if inversions:
        problems.append(f"chain {k}: {inversions} inverters in the scan path change the polarity of its flops")
    return problems


# SCAN INPUT FAN-OUT
def fan_out(module, bit, through, driver=None):
    """Pins and output ports that a net reaches through the cells matched by through, and its nets on the
    way. The netlist lists output pins among a net's loads, so the pin that drives each net is left out;
    any other output on it is reported as reached."""
    start = module.net(bit)
    nets = {start}
    pending = [(start, driver)]
    reached = []
    ports = []
    while pending:
        current, driver = pending.pop()
        port = module.output_port(current)
        if port is not None:
            ports.append(port)
        for index, pin in module.loads().get(current, []):
            master, _, pins = module.instances[index]
            if (index, pin) == driver:
                continue
            if not (re.match(through, master) and pin == "A"):
                reached.append((index, pin))
            elif "Y" in pins and module.net(pins["Y"]) not in nets:
                nets.add(module.net(pins["Y"]))
                pending.append((module.net(pins["Y"]), (index, "Y")))
    return reached, ports, nets


# STIMULUS
def pattern(length, generator):
    """A random burst, then zeros. Once the chain is flushed only the burst toggles it, which keeps
    the simulation of the whole top short, and a wrong delay or polarity still misplaces it."""
    burst = [generator.randrange(2) for _ in range(BURST)]
    burst[0], burst[-1] = 1, 1
    return burst + [0] * (length - BURST)


def write_bench(path, module, cycles, chain_count):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        bounds = module.ranges.get(port)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'}{width} {port};")
        connections.append(f".{port}({port})")
    lines.append(f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle, samples;")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] != "input" or port == "scan_in":
            continue
        value = "1'b1" if port in ("test_mode", "scan_en") + RESETS else "0"
        lines.append(f"    {port} = {value};")
    lines += [
        '    $readmemb("pattern.mem", pattern);',
        '    samples = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #2 scan_in = pattern[cycle];",
        '      #2 $fwrite(samples, "%b\\n", scan_out);',
    ]
    clocks = [port for port in SCAN_CLOCKS if port in module.directions]
    lines.append("      #1 " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines.append("      #3 " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines += ["      #2;", "    end", "    $fclose(samples);", "    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# MEASUREMENT
def matches(samples, stimulus, delay, polarity):
    for t in range(delay, len(samples)):
        if samples[t] not in "01" or int(samples[t]) != stimulus[t - delay] ^ polarity:
            return False
    return True


def measure(samples, stimulus, window):
    for delay in range(0, len(samples) - window + 1):
        for polarity in (0, 1):
            if matches(samples, stimulus, delay, polarity):
                return delay, polarity
    return None, None


def main():
    arguments = parse_arguments()
    started = time.time()
    require(arguments.netlist, "netlist")
    require(arguments.chains, "chain definitions")
    os.makedirs(arguments.out, exist_ok=True)

    masters = {}
    modules = {}
    tile_chains = {}
    if arguments.block == "lsg_top":
        require(arguments.tile_netlist, "tile netlist")
        require(arguments.tile_chains, "tile chain definitions")
        modules.update(netlist.read(arguments.tile_netlist, masters))
        tile_chains = netlist.read_chains(arguments.tile_chains)
    modules.update(netlist.read(arguments.netlist, masters))
    if arguments.block not in modules:
        sys.exit(f"scan_shift: {arguments.netlist} has no module {arguments.block}")
    design = modules[arguments.block]
    definitions = netlist.read_chains(arguments.chains)
    chain_count = len(definitions)
    if sorted(definitions) != list(range(chain_count)) or len(design.bits("scan_in")) != chain_count:
        sys.exit(f"scan_shift: {arguments.chains} defines chains {sorted(definitions)}, and the netlist has "
                 f"{len(design.bits('scan_in'))} scan inputs")
    print(f"parsed {arguments.netlist}: {len(design.instances)} instances, {chain_count} chains "
          f"({time.time() - started:.0f} s)")

    # SCAN INPUT FAN-OUT
    # The func, capture and bist constraints cut setup paths from scan_in*, since those modes hold
    # scan_en low. That holds only while every pin a scan input reaches is selected by scan_en high:
    # the SI pin of an SDFH whose SE is on scan_en (the cell's next state is SI while SE is high), the
    # scan input of a tile whose scan_en is on scan_en, or a lockup latch that feeds only such pins.
    # A tile is a black box here; its own run of this check shows that its scan inputs reach only SI pins.
    fan_out_started = time.time()
    blocks = {name for name in modules if name != arguments.block}
    if design.directions.get("scan_en") != "input":
        sys.exit(f"scan_shift: {arguments.block} has no scan_en input, so its scan input fan-out cannot be checked")
    _, _, enable_nets = fan_out(design, "scan_en", r"^(BUF|HB)")
    counts = {"scan flop SI": 0, "tile scan_in": 0, "lockup latch D": 0}
    fan_out_problems = []
    for bit in design.bits("scan_in"):
        reached, ports, _ = fan_out(design, bit, r"^(BUF|HB|INV)")
        if not reached:
            fan_out_problems.append(f"{bit} reaches no pin")
        fan_out_problems += [f"{bit} reaches the output port {port}" for port in ports]
        pending = [(index, pin, None) for index, pin in reached]
        while pending:
            index, pin, latch = pending.pop()
            master, name, pins = design.instances[index]
            through = f" through the lockup latch {netlist.plain(latch)}" if latch else ""
            where = f"{bit}{through} reaches {netlist.plain(name)}/{pin} ({master})"
            if master.startswith("SDFH") and pin == "SI":
                counts["scan flop SI"] += 1
                if design.net(pins.get("SE", "")) not in enable_nets:
                    fan_out_problems.append(f"{where}, whose SE is on {pins.get('SE', 'no net')}, "
                                            f"not on scan_en through buffers")
            elif master in blocks and re.match(r"^scan_in\[\d+\]$", pin):
                counts["tile scan_in"] += 1
                if design.net(pins.get("scan_en", "")) not in enable_nets:
                    fan_out_problems.append(f"{where}, whose scan_en is on {pins.get('scan_en', 'no net')}, "
                                            f"not on scan_en through buffers")
            elif re.match(r"^(DLL|DHL)", master) and pin == "D" and latch is None:
                counts["lockup latch D"] += 1
                latch_reached, latch_ports, _ = fan_out(design, pins.get("Q", ""), r"^(BUF|HB|INV)", (index, "Q"))
                fan_out_problems += [f"{where}, which reaches the output port {port}" for port in latch_ports]
                pending += [(load, load_pin, name) for load, load_pin in latch_reached]
            else:
                fan_out_problems.append(f"{where}, which scan_en does not select")
    reached_counts = ", ".join(f"{count} {kind} pins" for kind, count in counts.items())
    print(f"scan input fan-out: {reached_counts} reached from {chain_count} scan inputs, {len(fan_out_problems)} "
          f"problems ({time.time() - fan_out_started:.1f} s)")
    if fan_out_problems:
        for problem in fan_out_problems:
            print(f"FAIL {problem}")
        sys.exit(f"scan_shift: the scan inputs of {arguments.block} reach pins that scan_en does not select, so "
                 f"the setup false path from scan_in* in modes func, capture and bist does not hold")

    # NETLIST TRACE
    problems = []
    block_chains = {}
    for name in blocks:
        for k in tile_chains:
            block_chains[(name, k)] = netlist.trace_chain(modules[name], k, set(), {})
            if name == "lsg_tile":
                problems += [f"tile {problem}" for problem in compare_chain(
                    k, tile_chains[k], *block_chains[(name, k)], {})]
    if tile_chains:
        print(f"tile netlist {arguments.tile_netlist}: {len(tile_chains)} chains traced against "
              f"{arguments.tile_chains}, {len(problems)} disagreements")
    tile_lengths = {k: chain["length"] for k, chain in tile_chains.items()}
    for k in range(chain_count):
        traced = netlist.trace_chain(design, k, blocks, block_chains)
        chain_problems = compare_chain(k, definitions[k], *traced, tile_lengths)
        problems += chain_problems
        lockups = sum(1 for element in traced[0] if element[0] == "lockup")
        print(f"chain {k}: netlist {'disagrees with' if chain_problems else 'agrees with'} the definitions, "
              f"{lockups} lockup latches at this level")

    # CELL MODELS
    used = set()
    for module in modules.values():
        used.update(master for master, _, _ in module.instances)
    used -= set(modules)
    macro_models = {os.path.splitext(os.path.basename(path))[0]: path for path in arguments.model}
    used -= set(macro_models)
    cells_file = os.path.join(arguments.out, "cells.v")
    missing = cell_models.write(cells_file, used, os.path.join(arguments.out, "cells.log"))
    if missing:
        sys.exit(f"scan_shift: no model for {', '.join(sorted(missing))}")

    # SHIFT
    longest = max(chain["length"] for chain in definitions.values())
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    stimulus = [pattern(cycles, generator) for _ in range(chain_count)]
    with open(os.path.join(arguments.out, "pattern.mem"), "w") as handle:
        for t in range(cycles):
            handle.write("".join(str(stimulus[k][t]) for k in reversed(range(chain_count))) + "\n")
    write_bench(os.path.join(arguments.out, "bench.v"), design, cycles, chain_count)

    sources = [os.path.abspath(path) for path in
               [os.path.join(arguments.out, "bench.v"), cells_file] + arguments.model +
               ([arguments.tile_netlist] if arguments.block == "lsg_top" else []) + [arguments.netlist]]
    compile_started = time.time()
    with open(os.path.join(arguments.out, "compile.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench"] + sources,
                                cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"scan_shift: iverilog failed, see {arguments.out}/compile.log")
    simulation_started = time.time()
    with open(os.path.join(arguments.out, "simulation.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"scan_shift: vvp failed, see {arguments.out}/simulation.log")
    finished = time.time()
    with open(os.path.join(arguments.out, "scan_out.txt")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != chain_count for row in rows):
        sys.exit(f"scan_shift: {arguments.out}/scan_out.txt holds {len(rows)} samples, not {cycles}")

    # CHECK
    for k in range(chain_count):
        samples = "".join(row[chain_count - 1 - k] for row in rows)
        length = definitions[k]["length"]
        polarity = length % 2
        unknown = [t for t in range(length, cycles) if samples[t] not in "01"]
        wrong = [t for t in range(length, cycles)
                 if samples[t] in "01" and int(samples[t]) != stimulus[k][t - length] ^ polarity]
        measured, measured_polarity = measure(samples, stimulus[k], BURST)
        if measured is None:
            found = "no delay matches the scan input"
        else:
            found = f"{measured} cycles, {'inverting' if measured_polarity else 'not inverting'}"
        print(f"chain {k}: length {length} defined, measured {found}")
        if unknown:
            problems.append(f"chain {k}: scan_out[{k}] is {samples[unknown[0]]} in cycle {unknown[0]} after "
                            f"the flush ({len(unknown)} unknown samples)")
        if wrong:
            problems.append(f"chain {k}: scan_out[{k}] differs from scan_in[{k}] delayed by {length} in "
                            f"{len(wrong)} cycles, first in cycle {wrong[0]}")

    print(f"run time: parse, trace and models {compile_started - started:.0f} s, compile "
          f"{simulation_started - compile_started:.0f} s, simulation {finished - simulation_started:.0f} s "
          f"({cycles} shift cycles)")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"scan_shift: {arguments.block} fails {len(problems)} checks")
        sys.exit(1)
    print(f"scan_shift: every chain of {arguments.block} shifts its definition's length")


if __name__ == "__main__":
    main()
