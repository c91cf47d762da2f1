#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
NEGATIVE_PATCH = ROOT / "tests" / "cases" / "reset_sim_bist_done.sed"
NEGATIVE_FILE = "sadr_mbist.sv"
NEGATIVE_OUTPUT = "bist_done"


class CheckError(Exception):
    pass


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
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


# a copy of the RTL with one reset removed by the sed script under tests/cases
def patched_rtl(out):
    if shutil.which("sed") is None:
        raise CheckError("sed is not installed")
    if not NEGATIVE_PATCH.exists():
        raise CheckError(f"{NEGATIVE_PATCH} not found")
    rtl = out / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    rtl.mkdir(parents=True)
    for source in sorted((ROOT / "rtl").glob("*.sv")):
        shutil.copy(source, rtl / source.name)
    original = (rtl / NEGATIVE_FILE).read_text().splitlines()
    run(["sed", "-i", "-f", str(NEGATIVE_PATCH), str(rtl / NEGATIVE_FILE)], out / "patch.log", 60)
    patched = (rtl / NEGATIVE_FILE).read_text().splitlines()
    if len(original) - len(patched) != 1:
        raise CheckError(f"{NEGATIVE_PATCH.name} removed {len(original) - len(patched)} lines of {NEGATIVE_FILE}, not one")
    removed = next(line for line, kept in zip(original, patched + [None]) if line != kept)
    print(f"reset_sim: removed from {NEGATIVE_FILE}: {removed.strip()}")
    return sorted(rtl.glob("*.sv"))


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of sadr_eq in Icarus Verilog")
    parser.add_argument("--netlist", help="gate netlist, or a database to write one from, in place of the RTL")
    parser.add_argument("--negative", action="store_true", help="remove a reset from the RTL and expect the check to fail")
    parser.add_argument("--out", default="build/reset_sim")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    started = time.time()

    name = "negative" if arguments.negative else Path(arguments.netlist).stem if arguments.netlist else "rtl"
    out = (ROOT / arguments.out / name).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    stdcell_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

    # design
    if arguments.netlist:
        netlist = (ROOT / arguments.netlist).resolve()
        if not netlist.exists():
            raise CheckError(f"{netlist} not found")
        if netlist.suffix == ".odb":
            if shutil.which("openroad") is None:
                raise CheckError("openroad is not installed")
            database = netlist
            netlist = out / (database.stem + ".v")
            (out / "write_verilog.tcl").write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
            run(["openroad", "-no_init", "-exit", "-threads", "4", str(out / "write_verilog.tcl")],
                out / "write_verilog.log", arguments.timeout)
        sources = [netlist]
    elif arguments.negative:
        sources = patched_rtl(out)
    else:
        sources = sorted((ROOT / "rtl").glob("*.sv"))
        if not sources:
            raise CheckError("no RTL in rtl/")

    # kit models: every SRAM shape that the design names, and the standard cells with their primitives
    shapes = set()
    for source in sources:
        shapes.update(re.findall(r"\b(RM_IHPSG13_\w+)\s", source.read_text()))
    models = [sram_dir / f"{shape}.v" for shape in sorted(shapes)]
    if any(shape.startswith("RM_IHPSG13_1P") for shape in shapes):
        models.append(sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models += [stdcell_dir / "sg13g2_stdcell.v", stdcell_dir / "sg13g2_udp.v"]
    missing = [str(path) for path in models if not path.exists()]
    if missing:
        raise CheckError("not found: " + ", ".join(missing))

    # compile and run
    binary = out / "reset_sim.vvp"
    seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_sim_tb", "-o", str(binary),
                   str(HERE / "reset_sim_tb.sv")] + [str(path) for path in sources + models],
                  out / "compile.log", arguments.timeout)
    notes = [line for line in (out / "compile.log").read_text(errors="replace").splitlines() if line.strip()]
    known = [line for line in notes if re.search(r": sorry: (ifnone with an edge-sensitive path|constant selects in always_\*)", line)]
    unexpected = [line for line in notes if line not in known]
    if unexpected:
        raise CheckError(f"unexpected compiler message in {out / 'compile.log'}: {unexpected[0]}")
    print(f"reset_sim: {name} compiled in {seconds:.0f} s, {len(sources)} design files, {len(known)} known notes")
    seconds = run(["vvp", "-n", str(binary)], out / "sim.log", arguments.timeout)
    print(f"reset_sim: {name} simulated in {seconds:.0f} s")

    verdict = None
    unknown_outputs = set()
    for line in (out / "sim.log").read_text(errors="replace").splitlines():
        if line in ("RESET_SIM PASS", "RESET_SIM FAIL"):
            verdict = line
        elif line.startswith("reset_sim: "):
            print(line)
            if line.startswith("reset_sim: unknown control output"):
                unknown_outputs.update(re.findall(r"(\w+)=[01]*[xz]", line))
        elif not re.search(r": \$finish called at \d+", line):
            raise CheckError(f"unexpected simulator output in {out / 'sim.log'}: {line!r}")
    if verdict is None:
        raise CheckError(f"the simulation did not finish, see {out / 'sim.log'}")
    print(f"reset_sim: {name} {verdict.split()[-1]}, {time.time() - started:.0f} s")

    if arguments.negative:
        caught = verdict == "RESET_SIM FAIL" and NEGATIVE_OUTPUT in unknown_outputs
        print(f"reset_sim: negative run {'failed as expected' if caught else 'was not caught'}"
              f" (unknown outputs: {', '.join(sorted(unknown_outputs)) or 'none'})")
        return 0 if caught else 1
    return 0 if verdict == "RESET_SIM PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_sim: FAIL, {error}")
        sys.exit(1)
