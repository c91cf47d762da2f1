#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

# The bench files come from the tree that holds this script, which may be the patched copy in the build
# folder; paths on the command line are taken from the current directory, the project root under make.
SOURCE = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TOP = "sadr_eq"
CHAINS = 8
SMP_CHAIN = 7
BROKEN_CHAIN = 3
MODEL_DIR = SOURCE / "tb" / "models"
MACRO_MODELS = MODEL_DIR / "sadr_sram_models.sv"
MACRO_PACKAGE = SOURCE / "tb" / "sadr_macro_pkg.sv"
REPORT_LIMIT = 10


class CheckError(Exception):
    pass


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} failed with code {process.returncode}, see {log}:\n  " + "\n  ".join(tail))
    return time.time() - start


# liberty

def liberty_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position):
    attributes, groups = {}, []
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] not in (";", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            if tokens[position] == ";":
                position += 1
            attributes[name] = " ".join(value)
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                body, position = liberty_group(tokens, position + 1)
                groups.append((name, arguments, body))
            elif tokens[position] == ";":
                position += 1
        else:
            raise CheckError(f"liberty: unexpected token {tokens[position]!r} after {name!r}")
    return (attributes, groups), position + 1


def read_liberty(path):
    tokens = liberty_tokens(path)
    if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
        raise CheckError(f"{path} is not a Liberty library")
    (_, groups), _ = liberty_group(tokens, 5)
    cells = {}
    for kind, arguments, (attributes, body) in groups:
        if kind != "cell":
            continue
        cell = {"pins": {}, "ff": None, "latch": False, "scan": {}, "gate": {}}
        cell["gate_cell"] = "clock_gating_integrated_cell" in attributes
        for group_kind, group_arguments, (group_attributes, group_body) in body:
            if group_kind == "pin":
                for pin in group_arguments:
                    cell["pins"][pin] = group_attributes
                    for role in ("clock_gate_clock_pin", "clock_gate_out_pin", "clock_gate_test_pin"):
                        if group_attributes.get(role, "false") == "true":
                            cell["gate"][role] = pin
            elif group_kind == "ff":
                cell["ff"] = group_attributes.get("clocked_on", "")
            elif group_kind in ("latch", "statetable"):
                cell["latch"] = True
            elif group_kind == "test_cell":
                for test_kind, test_arguments, (test_attributes, _) in group_body:
                    if test_kind == "pin" and "signal_type" in test_attributes:
                        for pin in test_arguments:
                            cell["scan"].setdefault(test_attributes["signal_type"], []).append(pin)
        cells[arguments[0]] = cell
    return cells


def classify(cell):
    if cell["scan"] and cell["ff"] is not None:
        return "scan_flop"
    if cell["ff"] is not None:
        return "flop"
    if cell["gate_cell"]:
        return "clock_gate"
    if cell["latch"]:
        return "latch"
    inputs = [pin for pin, pin_attributes in cell["pins"].items() if pin_attributes.get("direction") == "input"]
    outputs = [pin for pin, pin_attributes in cell["pins"].items() if pin_attributes.get("direction") == "output"]
    if not inputs and len(outputs) == 1 and cell["pins"][outputs[0]].get("function") in ("0", "1"):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


# netlist

class Netlist:
    def __init__(self, design, cells):
        module = design["modules"].get(TOP)
        if module is None:
            raise CheckError(f"no module {TOP} in the netlist")
        self.library = cells
        self.cells = module["cells"]
        self.ports = module["ports"]
        for port in ("scan_in", "scan_out", "scan_en", "core_clk", "smp_clk"):
            if port not in self.ports:
                raise CheckError(f"the netlist has no port {port}")
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        unknown = set()
        for name, cell in self.cells.items():
            if cell["type"] not in cells:
                if not cell["type"].startswith("RM_"):
                    unknown.add(cell["type"])
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(pin, []):
                        self.driver[bit] = ("cell", name, pin)
        if unknown:
            raise CheckError("cells missing from the Liberty library: " + ", ".join(sorted(unknown)))
        self.kind = {name: classify(cells[cell["type"]]) for name, cell in self.cells.items() if cell["type"] in cells}

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin, [])
        return bits[0] if bits else "z"

    def only_input(self, name):
        pins = self.library[self.cells[name]["type"]]["pins"]
        return next(pin for pin, pin_attributes in pins.items() if pin_attributes.get("direction") == "input")

    # source of a bit, through buffers and inverters
    def back(self, bit):
        inverted = False
        passed = []
        while True:
            if isinstance(bit, str):
                return ("constant", bit), inverted, passed
            source = self.driver.get(bit)
            if source is None:
                return ("undriven", bit), inverted, passed
            if source[0] == "port":
                return source, inverted, passed
            _, name, pin = source
            kind = self.kind.get(name, "macro")
            if kind not in ("buffer", "inverter"):
                return ("cell", name, pin, kind), inverted, passed
            inverted ^= kind == "inverter"
            passed.append(name)
            bit = self.pin_bit(name, self.only_input(name))
            if len(passed) > 1000:
                return ("loop", name), inverted, passed

    def clock_root(self, bit):
        inverted = False
        gates = 0
        while True:
            source, through_inverter, _ = self.back(bit)
            inverted ^= through_inverter
            if source[0] == "cell" and source[3] == "clock_gate":
                gate = self.library[self.cells[source[1]]["type"]]["gate"]
                bit = self.pin_bit(source[1], gate["clock_gate_clock_pin"])
                gates += 1
                if gates > 20:
                    return "a clock gate loop", inverted
                continue
            if source[0] == "port":
                return source[1], inverted
            return describe(source), inverted


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}[{source[2]}]"
    if source[0] == "cell":
        return f"{source[3]} {source[1]} pin {source[2]}"
    if source[0] == "constant":
        return f"constant {source[1]}"
    return f"{source[0]} {source[1]}"


def scan_pins(cell):
    scan = cell["scan"]
    return scan["test_scan_in"][0], scan["test_scan_enable"][0], scan.get("test_scan_out", []), scan.get("test_scan_out_inverted", [])


def trace_chains(netlist):
    chains = []
    problems = []
    on_chain = set()
    scan_in_bits = netlist.ports["scan_in"]["bits"]
    scan_out_bits = netlist.ports["scan_out"]["bits"]
    if len(scan_in_bits) != CHAINS or len(scan_out_bits) != CHAINS:
        raise CheckError(f"scan_in and scan_out must have {CHAINS} bits")

    for index in range(CHAINS):
        flops = []
        inverted = False
        buffers = 0
        bit = scan_out_bits[index]
        status = None
        while status is None:
            source, through_inverter, passed = netlist.back(bit)
            inverted ^= through_inverter
            buffers += len(passed)
            if source[0] == "port" and source[1] == "scan_in" and source[2] == index:
                status = "complete"
            elif source[0] == "cell" and source[3] == "scan_flop":
                name, pin = source[1], source[2]
                scan_in_pin, _, outputs, inverted_outputs = scan_pins(netlist.library[netlist.cells[name]["type"]])
                if pin not in outputs + inverted_outputs:
                    status = f"reaches {name} pin {pin}, which is not a scan output"
                elif name in on_chain:
                    status = f"meets {name} a second time"
                else:
                    inverted ^= pin in inverted_outputs
                    flops.append(name)
                    on_chain.add(name)
                    bit = netlist.pin_bit(name, scan_in_pin)
            else:
                status = "reaches " + describe(source)
        flops.reverse()
        if status != "complete":
            where = f"ahead of {flops[0]}" if flops else "at scan_out"
            problems.append(f"chain {index} is broken {where}: it {status} instead of scan_in[{index}]")
        if not flops:
            problems.append(f"chain {index} holds no flop")
        chains.append({"index": index, "flops": flops, "inverted": inverted, "buffers": buffers,
                       "complete": status == "complete"})

    # clocks and shift enable
    expected = {index: "smp_clk" if index == SMP_CHAIN else "core_clk" for index in range(CHAINS)}
    for chain in chains:
        roots = {}
        for name in chain["flops"]:
            cell = netlist.library[netlist.cells[name]["type"]]
            _, enable_pin, _, _ = scan_pins(cell)
            source, inverted, _ = netlist.back(netlist.pin_bit(name, enable_pin))
            if source[:2] != ("port", "scan_en") or inverted:
                problems.append(f"chain {chain['index']}: {name} takes its shift enable from {describe(source)}"
                                + (", inverted" if inverted else ""))
            clock_pin = cell["ff"].lstrip("!")
            root, inverted = netlist.clock_root(netlist.pin_bit(name, clock_pin))
            inverted ^= cell["ff"].startswith("!")
            roots.setdefault((root, inverted), []).append(name)
        chain["clock"] = ", ".join(f"{root}{' falling' if inverted else ''}" for root, inverted in roots)
        for (root, inverted), names in roots.items():
            if root != expected[chain["index"]] or inverted:
                problems.append(f"chain {chain['index']}: {len(names)} flops on {root}"
                                f"{' falling edge' if inverted else ''}, such as {names[0]}, where "
                                f"{expected[chain['index']]} rising is expected")

    # flops off the chains
    scan_flops = [name for name, kind in netlist.kind.items() if kind == "scan_flop"]
    plain_flops = [name for name, kind in netlist.kind.items() if kind == "flop"]
    off_chain = sorted(set(scan_flops) - on_chain)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, such as " + ", ".join(off_chain[:3]))
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, such as " + ", ".join(sorted(plain_flops)[:3]))
    return chains, problems, len(scan_flops)


# yosys and verilator

def yosys_script(path, commands):
    Path(path).write_text("\n".join(commands) + "\n")
    return ["yosys", "-q", "-l", str(Path(path).with_suffix(".log")), "-s", str(path)]


# the middle flop of one chain gets its scan input tied low
def break_link(design, library, chains, out):
    flops = chains[BROKEN_CHAIN]["flops"]
    if len(flops) < 3:
        raise CheckError(f"chain {BROKEN_CHAIN} is too short to break")
    victim = flops[len(flops) // 2]
    cell = design["modules"][TOP]["cells"][victim]
    scan_in_pin, _, _, _ = scan_pins(library[cell["type"]])
    cell["connections"][scan_in_pin] = ["0"]
    with open(out, "w") as stream:
        json.dump(design, stream)
    return victim


def main():
    parser = argparse.ArgumentParser(description="traces the scan chains of a netlist and shifts a pattern through each")
    parser.add_argument("netlist", help="gate netlist, or a database to write one from")
    parser.add_argument("--out", default="build/scan_sim")
    parser.add_argument("--negative", action="store_true", help="break one chain link and expect the check to fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--loads", type=int, default=4, help="chain loads, each followed by a capture")
    parser.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()
    started = time.time()

    if arguments.loads < 1:
        raise CheckError("--loads must be at least 1")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    stdcell_lib = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    core_model = sram_dir / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    netlist_file = Path(arguments.netlist).resolve()
    for path in (stdcell_lib, sram_dir, core_model, MACRO_MODELS, MACRO_PACKAGE, netlist_file):
        if not path.exists():
            raise CheckError(f"{path} not found")
    sram_libs = sorted(str(path) for path in (sram_dir / "lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))

    # a database is written out as a netlist first
    if netlist_file.suffix == ".odb":
        if shutil.which("openroad") is None:
            raise CheckError("openroad is not installed")
        database = netlist_file
        netlist_file = out / (database.stem + ".v")
        (out / "write_verilog.tcl").write_text(f"read_db {database}\nwrite_verilog {netlist_file}\n")
        seconds = run(["openroad", "-no_init", "-exit", "-threads", "4", str(out / "write_verilog.tcl")],
                      out / "write_verilog.log", arguments.timeout)
        print(f"scan_sim: {database} written to {netlist_file} in {seconds:.0f} s")

    # flat netlist for the trace
    library = read_liberty(stdcell_lib)
    read_libraries = [f"read_liberty -lib {stdcell_lib}"] + [f"read_liberty -lib {path}" for path in sram_libs]
    seconds = run(yosys_script(out / "flatten.ys", read_libraries + [
        f"read_verilog {netlist_file}",
        f"hierarchy -check -top {TOP}",
        "setattr -mod -unset keep_hierarchy",
        "flatten -noscopeinfo",
        f"write_json {out / 'netlist.json'}",
    ]), out / "flatten.out", arguments.timeout)
    print(f"scan_sim: {netlist_file} read and flattened in {seconds:.0f} s")
    design = json.loads((out / "netlist.json").read_text())
    netlist = Netlist(design, library)
    chains, problems, scan_flops = trace_chains(netlist)

    simulated = netlist_file
    if arguments.negative:
        if problems:
            raise CheckError("the netlist must pass before it can be broken:\n  " + "\n  ".join(problems))
        victim = break_link(design, library, chains, out / "broken.json")
        simulated = out / "broken.v"
        run(yosys_script(out / "broken.ys", [
            f"read_json {out / 'broken.json'}",
            f"write_verilog -noattr {simulated}",
        ]), out / "broken.out", arguments.timeout)
        print(f"scan_sim: scan input of {victim} on chain {BROKEN_CHAIN} tied low in {simulated}")
        netlist = Netlist(json.loads((out / "broken.json").read_text()), library)
        chains, problems, scan_flops = trace_chains(netlist)

    # chain report
    print(f"scan_sim: {scan_flops} scan flops")
    print(f"{'chain':>5}  {'flops':>6}  {'buffers':>7}  {'inverted':>8}  clock")
    for chain in chains:
        print(f"{chain['index']:>5}  {len(chain['flops']):>6}  {chain['buffers']:>7}  "
              f"{'yes' if chain['inverted'] else 'no':>8}  {chain['clock'] or '-'}")
    (out / "chains.txt").write_text("".join(
        f"chain {chain['index']} {name}\n" for chain in chains for name in chain["flops"]))
    for problem in problems[:REPORT_LIMIT]:
        print(f"scan_sim: {problem}")
    if len(problems) > REPORT_LIMIT:
        print(f"scan_sim: {len(problems) - REPORT_LIMIT} more problems")

    # cell models
    run(yosys_script(out / "cells.ys", [
        f"read_liberty -ignore_miss_func {stdcell_lib}",
        f"write_verilog -noattr {out / 'cells.v'}",
    ]), out / "cells.out", arguments.timeout)
    # the macros are the bench's models over the kit's array, which carry the A_BIST_EN pin rule
    modelled = set(re.findall(r"^module (\w+)", (out / "cells.v").read_text(), flags=re.M))
    macro_types = set(re.findall(r"^module (\w+)", MACRO_MODELS.read_text(), flags=re.M))
    used = {cell["type"] for cell in netlist.cells.values()}
    macros = sum(cell["type"].startswith("RM_") for cell in netlist.cells.values())
    models = [MACRO_MODELS, core_model]
    missing = []
    for cell_type in sorted(used - modelled):
        if cell_type.startswith("RM_"):
            if cell_type not in macro_types:
                missing.append(f"{cell_type} in {MACRO_MODELS}")
        elif (MODEL_DIR / f"{cell_type}.v").exists():
            models.append(MODEL_DIR / f"{cell_type}.v")
        else:
            missing.append(str(MODEL_DIR / f"{cell_type}.v"))
    if missing:
        raise CheckError("no simulation model: " + ", ".join(missing))
    if not macros:
        raise CheckError("the netlist holds no macro, so the A_BIST_EN rules would judge nothing")

    # shift simulation
    if any(not chain["flops"] for chain in chains):
        raise CheckError("a chain without flops cannot be shifted")
    seconds = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-j", "4", "+define+FUNCTIONAL", "--top-module", "scan_sim_tb", "-Mdir", str(out / "obj"),
                   str(MACRO_PACKAGE), str(HERE / "scan_sim_tb.sv"), str(simulated), str(out / "cells.v")]
                  + [str(path) for path in models],
                  out / "build.log", arguments.timeout)
    print(f"scan_sim: Verilator build in {seconds:.0f} s")
    plusargs = [f"+seed={arguments.seed}", f"+loads={arguments.loads}"]
    for chain in chains:
        plusargs += [f"+length{chain['index']}={len(chain['flops'])}", f"+invert{chain['index']}={int(chain['inverted'])}"]
    seconds = run([str(out / "obj" / "Vscan_sim_tb")] + plusargs, out / "sim.log", arguments.timeout)
    print(f"scan_sim: simulation in {seconds:.0f} s")

    verdict = None
    shifted = {}
    rules = None
    stops = []
    unparsed = []
    for line in (out / "sim.log").read_text(errors="replace").splitlines():
        match = re.match(r"scan_sim: chain (\d+) length (\d+) shifts (\d+) errors (\d+)$", line)
        summary = re.match(r"scan_sim: macros (\d+) fewest edges (\d+) changes next to an access (\d+) "
                           r"edges with A_BIST_EN high (\d+)$", line)
        if match:
            shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(4)))
            print(line)
        elif summary:
            rules = tuple(int(group) for group in summary.groups())
        elif line.startswith("BENCH FAIL: "):
            stops.append(line)
            print(f"scan_sim: macro model: {line}")
        elif line in ("SCAN_SIM PASS", "SCAN_SIM FAIL"):
            verdict = line
        elif line.startswith("scan_sim: "):
            print(line)
        elif not line.startswith("- "):
            unparsed.append(line)
    if unparsed:
        raise CheckError(f"unexpected simulator output in {out / 'sim.log'}: {unparsed[0]!r}")
    unloaded = sorted(shifted) == list(range(CHAINS))
    if verdict is None or rules is None or not (unloaded or stops):
        raise CheckError(f"the simulation did not finish, see {out / 'sim.log'}")
    for chain in chains:
        if chain["index"] in shifted and shifted[chain["index"]][0] != len(chain["flops"]):
            raise CheckError(f"chain {chain['index']} was simulated at the wrong length")

    # the bench's datasheet rule repeats the macro models' one, which ends the run at its first violation
    watched, fewest, changes, high_edges = rules
    if watched != macros:
        raise CheckError(f"the A_BIST_EN rules watched {watched} of the netlist's {macros} macros")
    if bool(stops) != bool(changes):
        raise CheckError(f"the bench saw {changes} A_BIST_EN changes next to an access where the macro models "
                         f"stopped the run {len(stops)} times, see {out / 'sim.log'}")

    failed_chains = [index for index, (_, errors) in shifted.items() if errors]
    reasons = []
    if problems:
        reasons.append(f"{len(problems)} chain problems")
    if failed_chains:
        reasons.append(f"shift errors on chains {failed_chains}")
    if not unloaded:
        reasons.append("the run ended before the chains were unloaded")
    elif fewest < (arguments.loads + 1) * max(len(chain["flops"]) for chain in chains):
        reasons.append(f"a macro saw only {fewest} clock edges, too few for the rules to judge the run")
    if changes:
        reasons.append(f"A_BIST_EN changed next to an access at {changes} macro clock edges (datasheet rule)")
    if high_edges:
        reasons.append(f"A_BIST_EN high at {high_edges} macro clock edges (held low in scan mode)")
    if verdict != "SCAN_SIM PASS" and not reasons:
        reasons.append(f"the bench ended {verdict}")
    passed = not reasons
    print(f"scan_sim: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops on chains, "
          f"{len(problems)} problems, shift errors on chains {failed_chains or 'none'}"
          f"{'' if unloaded else ' (not unloaded)'}, {macros} macros with at least {fewest} clock edges, A_BIST_EN "
          f"changes next to an access {changes}, edges with A_BIST_EN high {high_edges}, {time.time() - started:.0f} s")

    if arguments.negative:
        caught = BROKEN_CHAIN in failed_chains and any(f"chain {BROKEN_CHAIN} is broken" in problem for problem in problems)
        if caught:
            print("scan_sim: negative run failed as expected")
        else:
            print("scan_sim: negative run was not caught" + ("" if unloaded else ", as it ended before the unload"))
        return 0 if caught and not passed else 1
    print("scan_sim: PASS" if passed else "scan_sim: FAIL, " + "; ".join(reasons))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_sim: FAIL, {error}")
        sys.exit(1)
