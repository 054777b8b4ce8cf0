import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))
import netlist  # noqa: E402


def ports(path, module):
    masters = {}
    modules = netlist.read(path, masters)
    if module not in modules:
        raise SystemExit(f"{path} has no module {module}")
    design = modules[module]
    found = {}
    for port in design.ports:
        name = netlist.plain(port)
        direction = design.directions.get(port)
        if direction is None:
            raise SystemExit(f"{path}: port {name} has no direction")
        for bit in design.bits(port):
            found[netlist.plain(bit)] = direction
    return found


# LEF PINS
# Supply pins (USE POWER or GROUND) have no port in the netlist and are reported apart.
def lef_pins(path, macro):
    found = {}
    supplies = {}
    inside = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1]
            elif inside == macro and words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif inside == macro and pin and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif inside == macro and pin and words[0] == "USE":
                pin["use"] = words[1]
            elif inside == macro and pin and words[:2] == ["END", pin["name"]]:
                if pin["direction"] is None:
                    raise SystemExit(f"{path}:{number}: pin {pin['name']} has no direction")
                target = supplies if pin["use"] in ("POWER", "GROUND") else found
                target[pin["name"]] = pin["direction"]
                pin = None
            elif inside and words[:2] == ["END", inside]:
                inside = None
    return found, supplies


# LIBERTY PINS
# A group is a pin, a bus or anything else. A bus gives its bits from its bus type, and the pins
# inside a bus are its bits again, so they are not counted twice.
def liberty_pins(path, cell):
    text = open(path).read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise SystemExit(f"{path} has no cell {cell}")
    bus_types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        fields = dict(re.findall(r'(\w+)\s*:\s*"?([^;"]+)"?\s*;', match.group(2)))
        bus_types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    token = re.compile(r'\b(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{|\bbus_type\s*:\s*"?(\w+)"?\s*;'
                       r'|\bdirection\s*:\s*"?(\w+)"?\s*;|(\{)|(\})')
    found = {}
    groups = [{"kind": "cell"}]
    for match in token.finditer(text, start.end()):
        kind, name, bus_type, direction, opening, closing = match.groups()
        if kind:
            groups.append({"kind": kind, "name": name})
        elif opening:
            groups.append({"kind": "other"})
        elif bus_type:
            groups[-1]["bus_type"] = bus_type
        elif direction:
            groups[-1]["direction"] = direction
        elif closing:
            group = groups.pop()
            if not groups:
                break
            if group["kind"] == "pin" and groups[-1]["kind"] != "bus":
                found[group["name"]] = group.get("direction")
            elif group["kind"] == "bus":
                if group.get("bus_type") not in bus_types:
                    raise SystemExit(f"{path}: bus {group['name']} has no type")
                first, last = bus_types[group["bus_type"]]
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    found[f"{group['name']}[{bit}]"] = group.get("direction")
    return found


def compare(what, view, reference, problems):
    for name in sorted(set(reference) - set(view)):
        problems.append(f"{what} has no pin {name}")
    for name in sorted(set(view) - set(reference)):
        problems.append(f"{what} has pin {name}, which the netlist does not")
    for name in sorted(set(view) & set(reference)):
        if view[name] != reference[name]:
            problems.append(f"{what} pin {name} is {view[name]}, the netlist port is {reference[name]}")


def check_pins(arguments):
    reference = ports(arguments.netlist, arguments.block)
    print(f"{arguments.netlist}: {len(reference)} port bits")
    problems = []
    supply_names = {"VDD", "VSS"}
    for lef in arguments.lef:
        found, supplies = lef_pins(lef, arguments.block)
        supply_names |= set(supplies)
        print(f"{lef}: {len(found)} signal pins, supply pins {', '.join(sorted(supplies)) or 'none'}")
        if not found:
            problems.append(f"{lef} has no macro {arguments.block} or no signal pin")
        compare(lef, found, reference, problems)
    # The timing model declares the supplies as input pins with no timing, and they are set apart.
    for liberty in arguments.liberty:
        found = liberty_pins(liberty, arguments.block)
        supplies = sorted(name for name in found if name in supply_names and name not in reference)
        for name in supplies:
            del found[name]
        print(f"{liberty}: {len(found)} signal pins, supply pins {', '.join(supplies) or 'none'}")
        compare(liberty, found, reference, problems)
    return problems


# GDS
# A cell without shapes or instances, or one that is referenced and not defined, is missing. The
# SRAM macros have no layout in the kit, so their cells are empty by design and are listed apart.
def check_gds(arguments):
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.gds)
    problems = []
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    print(f"{arguments.gds}: {layout.cells()} cells, top cells {', '.join(tops)}")
    if tops != [arguments.block]:
        problems.append(f"{arguments.gds} has top cells {tops}, not exactly {arguments.block}")
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            problems.append(f"{arguments.gds}: cell {cell.name} is referenced and not defined")
        elif cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"  empty by design: {cell.name}")
            else:
                problems.append(f"{arguments.gds}: cell {cell.name} is empty")
    # A kept area (the NoC band on M6) must hold no shape of its layer at any level of the hierarchy.
    top = layout.cell(arguments.block)
    for kept in arguments.free:
        match = re.fullmatch(r"(\d+)/(\d+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", kept)
        if not match or top is None:
            problems.append(f"--free {kept} is no LAYER/DATATYPE:X0,Y0,X1,Y1 on a GDS with its top cell")
            continue
        layer = layout.find_layer(int(match.group(1)), int(match.group(2)))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[2:])
        area = db.DBox(x0 + 0.001, y0 + 0.001, x1 - 0.001, y1 - 0.001)
        shapes = []
        if layer is not None:
            iterator = top.begin_shapes_rec_overlapping(layer, area)
            while not iterator.at_end():
                shapes.append(iterator.shape().dbbox().transformed(iterator.dtrans()))
                iterator.next()
        print(f"  kept area {kept}: {len(shapes)} shapes")
        if shapes:
            problems.append(f"{arguments.gds}: {len(shapes)} shapes on {match.group(1)}/{match.group(2)} in the kept "
                            f"area {x0},{y0} to {x1},{y1}, first {shapes[0]}")
    if arguments.lef:
        if top is not None:
            macro_size = None
            for line in open(arguments.lef):
                words = line.split()
                if words[:1] == ["SIZE"]:
                    macro_size = (float(words[1]), float(words[3]))
                    break
            box = top.dbbox()
            print(f"  top cell box {box.width():.3f} x {box.height():.3f} um, LEF size {macro_size}")
            if macro_size and (box.width() > macro_size[0] + 0.001 or box.height() > macro_size[1] + 0.001):
                problems.append(f"{arguments.gds}: top cell {box} is larger than the LEF size {macro_size}")
    return problems


# SCAN CHAINS
# The chain file lists the flops in shift order and the lockup latches at a change of clock domain.
# The lockups at the tile boundaries are found in the netlist, which is traced from every scan
# input and must agree with the file flop by flop.
def sdc_clocks_and_constants(path):
    clocks = {}
    constants = {}
    with open(path) as handle:
        for line in handle:
            clock = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            case = re.match(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", line)
            if clock:
                clocks[clock.group(1)] = float(clock.group(2))
            elif case:
                for port in case.group(2).split():
                    constants[port] = int(case.group(1))
    return clocks, constants


def write_chains(arguments):
    masters = {}
    modules = {}
    tile_chains = {}
    if arguments.tile_netlist:
        modules.update(netlist.read(arguments.tile_netlist, masters))
        tile_chains = netlist.read_chains(arguments.tile_chains)
    modules.update(netlist.read(arguments.netlist, masters))
    design = modules[arguments.block]
    blocks = {name for name in modules if name != arguments.block}
    block_chains = {}
    for name in blocks:
        for k in tile_chains:
            block_chains[(name, k)] = netlist.trace_chain(modules[name], k, set(), {})

    definitions = netlist.read_chains(arguments.chains)
    problems = []
    chains = []
    for k in sorted(definitions):
        definition = definitions[k]
        traced, inverters, error = netlist.trace_chain(design, k, blocks, block_chains)
        if error:
            problems.append(f"chain {k}: {error}")
        listed = [element[1] for element in definition["elements"] if element[0] == "flop"]
        found = [element[1] for element in traced if element[0] == "flop"]
        if listed != found:
            problems.append(f"chain {k}: the netlist's flop order differs from {arguments.chains}")
        listed_blocks = [element[1:] for element in definition["elements"] if element[0] == "block"]
        found_blocks = [element[1:3] for element in traced if element[0] == "block"]
        if listed_blocks != found_blocks:
            problems.append(f"chain {k}: the netlist passes {found_blocks}, the file lists {listed_blocks}")
        domains = {element[1]: element for element in definition["elements"] if element[0] == "lockup"}

        elements = []
        lockups = []
        flops = 0
        position = 0
        for element in traced:
            if element[0] == "flop":
                elements.append({"flop": element[1]})
                flops += 1
                position += 1
            elif element[0] == "lockup":
                entry = {"lockup": element[1], "after_bit": position}
                raw = next((line for line in open(arguments.chains)
                            if line.strip().startswith(element[1] + " (")), None)
                if raw:
                    entry["crossing"] = re.search(r"\((.*)\)", raw).group(1)
                else:
                    entry["crossing"] = "into a tile chain"
                elements.append(entry)
                lockups.append(entry)
            else:
                _, instance, segment, inner = element
                length = sum(1 for item in inner if item[0] == "flop")
                elements.append({"tile": instance, "tile_chain": segment, "length": length})
                flops += length
                position += length
        for entry, following in zip(elements, elements[1:] + [None]):
            if entry.get("crossing") == "into a tile chain" and following and "tile" in following:
                entry["crossing"] = f"into {following['tile']} chain {following['tile_chain']}"
        clocks = ["clk"]
        for entry in lockups:
            crossing = re.match(r"\S+ \S+ to (\S+) (\S+)$", entry["crossing"])
            if crossing and crossing.group(1) not in clocks:
                clocks.append(crossing.group(1))
        if flops != definition["length"]:
            problems.append(f"chain {k}: {flops} flops traced, the file gives length {definition['length']}")
        listed_lockups = set(domains)
        if not listed_lockups <= {entry["lockup"] for entry in lockups}:
            problems.append(f"chain {k}: lockups {sorted(listed_lockups)} of the file are not on the traced chain")
        chains.append({"chain": k, "scan_in": definition["in"], "scan_out": definition["out"],
                       "length": definition["length"], "shift_clocks": clocks, "inverters_on_path": inverters,
                       "scan_out_inverted": (flops + inverters) % 2 == 1,
                       "lockup_latches": lockups, "order": elements})

    shift_clocks, shift_constants = sdc_clocks_and_constants(arguments.shift_sdc)
    _, capture_constants = sdc_clocks_and_constants(arguments.capture_sdc)
    if not shift_clocks or "scan_en" not in shift_constants or "test_mode" not in shift_constants:
        problems.append(f"{arguments.shift_sdc} gives no shift clock or no scan_en and test_mode values")
    result = {
        "block": arguments.block,
        "chain_count": len(chains),
        "order_note": "order runs from scan_in to scan_out; a tile entry stands for that tile's chain in "
                      "lsg_tile_scan.json; every scan flop passes its bit on from QN, so scan_out is scan_in delayed by the length and inverted when "
                      "scan_out_inverted is true",
        "time_unit": "ps",
        "shift": {"clocks_period": shift_clocks, "constants": shift_constants,
                  "constraints": os.path.basename(arguments.shift_sdc)},
        "capture": {"constants": capture_constants, "constraints": os.path.basename(arguments.capture_sdc)},
        "chains": chains,
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    print(f"wrote {arguments.out}: {len(chains)} chains, lengths {[chain['length'] for chain in chains]}, "
          f"{sum(len(chain['lockup_latches']) for chain in chains)} lockup latches")
    return problems


# HAND-OFF TREE
# Every view is read back by the tool that consumes it: sta for the netlists with their Liberty,
# SPEF and SDC (a session per mode and corner), KLayout for the GDS, and this script for the LEF
# and Liberty pins and the scan chain files. A view named in --skip is reported as not checked.
LEVELS = {"lsg_tile": ["func", "shift", "capture", "reset_capture"], "lsg_top": ["func", "shift", "capture", "reset_capture", "bist"]}
CORNERS = ["SS", "TT", "FF"]

# M6 (60/0) in the NoC band: the third of each tile at its spine edge (flow/lsg_tile/floorplan.tcl),
# and at the top over each tile row and its channels (flow/lsg_top/floorplan.tcl), in um.
NOC_BANDS = {"lsg_tile": ["60/0:0,0,131.76,21.96"],
             "lsg_top": ["60/0:39.312,140.13,584.4,162.09", "60/0:39.312,45.81,584.4,67.77"]}


def check_scan_file(path, netlist_path, block):
    problems = []
    reference = ports(netlist_path, block)
    data = json.load(open(path))
    chains = data.get("chains", [])
    inputs = [name for name in reference if name.startswith("scan_in[")]
    if len(chains) != len(inputs) or data.get("chain_count") != len(chains):
        problems.append(f"{path}: {len(chains)} chains for {len(inputs)} scan inputs")
    for chain in chains:
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            if reference.get(chain.get(key)) != direction:
                problems.append(f"{path}: chain {chain.get('chain')} {key} {chain.get(key)} is no {direction} port")
        if not chain.get("length") or not chain.get("order"):
            problems.append(f"{path}: chain {chain.get('chain')} has no length or order")
    for key in ("scan_en", "test_mode"):
        if data.get("shift", {}).get("constants", {}).get(key) is None:
            problems.append(f"{path}: no {key} value in shift")
    return problems


def run_job(job, logs, timeout):
    name, command, environment = job
    log = os.path.join(logs, name.replace(" ", "_") + ".log")
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **environment), cwd=REPOSITORY).returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {timeout} s"
        except OSError as error:
            status = f"did not start: {error}"
    return name, status, log, time.time() - started


def check_tree(arguments):
    root = arguments.dir
    skip = set(arguments.skip)
    os.makedirs(arguments.logs, exist_ok=True)
    problems = []
    not_checked = sorted(skip)
    jobs = []
    script = os.path.abspath(__file__)
    for block, modes in LEVELS.items():
        folder = os.path.join(root, block)
        netlist_path = os.path.join(folder, f"{block}.v")
        libs = [os.path.join(folder, f"{block}_{corner}.lib") for corner in CORNERS]
        lef = os.path.join(folder, f"{block}.lef")
        gds = os.path.join(folder, f"{block}.gds")
        expected = [netlist_path] + [os.path.join(folder, f"{block}_{corner}.spef") for corner in CORNERS]
        expected += [os.path.join(folder, f"{block}_{mode}.sdc") for mode in modes]
        expected += [os.path.join(folder, f"{block}_scan.json")]
        expected += [] if f"{block}.lib" in skip else libs
        expected += [] if f"{block}.lef" in skip else [lef]
        expected += [] if f"{block}.gds" in skip else [gds]
        for path in expected:
            if not os.path.isfile(path):
                problems.append(f"{path} is missing")

        pins = [sys.executable, script, "pins", "--block", block, "--netlist", netlist_path]
        if f"{block}.lef" not in skip:
            pins += ["--lef", lef]
        if f"{block}.lib" not in skip:
            pins += [item for lib in libs for item in ("--liberty", lib)]
        if len(pins) > 7:
            jobs.append((f"pins {block}", pins, {}))
        if f"{block}.gds" not in skip:
            command = [sys.executable, script, "gds", "--block", block, "--gds", gds]
            if f"{block}.lef" not in skip:
                command += ["--lef", lef]
            command += [item for band in NOC_BANDS[block] for item in ("--free", band)]
            if block == "lsg_top":
                command += ["--allow-empty", "fakeram.*"]
            jobs.append((f"gds {block}", command, {}))
        for mode in modes:
            for corner in CORNERS:
                environment = {
                    "BLOCK": block, "CORNER": corner, "NETLIST": netlist_path,
                    "SPEF": os.path.join(folder, f"{block}_{corner}.spef"),
                    "SDC": os.path.join(folder, f"{block}_{mode}.sdc"),
                    "MACRO_LIBS": os.path.join(root, "lsg_tile", f"lsg_tile_{corner}.lib") if block == "lsg_top" else ""}
                jobs.append((f"sta {block} {mode} {corner}",
                             ["sta", "-no_init", "-exit", os.path.join(REPOSITORY, "scripts", "handoff_check.tcl")],
                             environment))
        scan = os.path.join(folder, f"{block}_scan.json")
        if os.path.isfile(scan) and os.path.isfile(netlist_path):
            scan_problems = check_scan_file(scan, netlist_path, block)
            print(f"{'FAIL' if scan_problems else 'PASS'} scan {block}: {scan}")
            problems += scan_problems
    for document in ("bist_procedure.rst", "integration.rst"):
        if not os.path.isfile(os.path.join(root, document)):
            problems.append(f"{os.path.join(root, document)} is missing")

    failed_jobs = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, status, log, seconds in pool.map(lambda job: run_job(job, arguments.logs, arguments.timeout), jobs):
            lines = open(log, errors="replace").read().splitlines()
            verdict = [line for line in lines if line.startswith("handoff_check")]
            if status == 0 and verdict and "passes" in verdict[-1]:
                print(f"PASS {name} ({seconds:.0f} s)")
                continue
            failed_jobs += 1
            print(f"FAIL {name} ({seconds:.0f} s, exit {status}, log {log})")
            for line in [line for line in lines if line.startswith("FAIL") or (line.startswith("  ") and not line.startswith("  no load"))][:12]:
                print(f"    {line}")
            if not verdict:
                print("    the session gave no verdict")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"handoff_check {root}: {len(jobs) - failed_jobs} of {len(jobs)} sessions pass, "
          f"{len(problems)} other faults, not checked: {', '.join(not_checked) or 'none'}")
    return ["session"] * failed_jobs + problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--block", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--lef", action="append", default=[])
    pins.add_argument("--liberty", action="append", default=[])
    gds = commands.add_parser("gds")
    gds.add_argument("--block", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef")
    gds.add_argument("--allow-empty")
    gds.add_argument("--free", action="append", default=[])
    chains = commands.add_parser("chains")
    chains.add_argument("--block", required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--chains", required=True)
    chains.add_argument("--tile-netlist")
    chains.add_argument("--tile-chains")
    chains.add_argument("--shift-sdc", required=True)
    chains.add_argument("--capture-sdc", required=True)
    chains.add_argument("--out", required=True)
    tree = commands.add_parser("tree")
    tree.add_argument("--dir", required=True)
    tree.add_argument("--logs", required=True)
    tree.add_argument("--jobs", type=int, default=4)
    tree.add_argument("--timeout", type=int, default=1800)
    tree.add_argument("--skip", action="append", default=[], choices=["lsg_top.gds", "lsg_top.lef", "lsg_top.lib"])
    tree.add_argument("--block", default="tree")
    arguments = parser.parse_args()

    if arguments.command == "tree":
        problems = check_tree(arguments)
        return 1 if problems else 0
    inputs = [value for key, value in vars(arguments).items()
              if key not in ("command", "block", "out", "allow_empty", "free") and value]
    for item in inputs:
        for path in (item if isinstance(item, list) else [item]):
            if not os.path.isfile(path):
                print(f"FAIL {path} is missing")
                return 1
    if arguments.command == "pins" and not arguments.lef and not arguments.liberty:
        print("FAIL pins: no LEF or Liberty view to compare")
        return 1
    check = {"pins": check_pins, "gds": check_gds, "chains": write_chains}[arguments.command]
    problems = check(arguments)
    for problem in problems[:50]:
        print(f"FAIL {problem}")
    if len(problems) > 50:
        print(f"FAIL and {len(problems) - 50} more")
    print(f"handoff_check {arguments.command} {arguments.block}: "
          f"{'fails ' + str(len(problems)) + ' checks' if problems else 'passes'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
