#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py  Scan chain trace and shift simulation of one level
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"

# Kit models that Verilator reads as they are
KIT_CELLS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL_CELLS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Sequential cells that take the bench's own models
MODELS = {
    "SDFHx1":      "SDFHx1_model",
    "ICGx1":       "ICGx1_model",
    "DFFHQNx1":    "DFFHQNx1_model",
    "DFFASRHQNx1": "DFFASRHQNx1_model",
}

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-PINMISSING"]


def run(command, log, **options):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, **options).returncode


def tail(log, lines=20):
    text = Path(log).read_text(errors="replace").splitlines()
    print("\n".join(text[-lines:]))


def settings_chains(level):
    script = f"source flow/{level}/settings.tcl; puts [join $scan_chains]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0 or not result.stdout.split():
        sys.exit(f"Scan flush: FAIL  no scan_chains in flow/{level}/settings.tcl\n{result.stderr}")
    return result.stdout.strip()


# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

def check_cells(out, threads):
    build = out / "cell_check"
    command = ["verilator", "--binary", "--timing", *VERILATOR_WARNINGS, "-j", str(threads),
               "--Mdir", str(build), "--top-module", "cell_check_tb",
               str(ROOT / "tb/scan/cell_check_tb.sv"), str(ROOT / "tb/scan/scan_cells.sv"),
               str(CELL_DIR / SEQUENTIAL_CELLS)]
    log = out / "cell_check_build.log"
    if run(command, log) != 0:
        tail(log)
        return False
    log = out / "cell_check.log"
    run([str(build / "Vcell_check_tb")], log)
    lines = [line for line in Path(log).read_text().splitlines() if line.startswith("CELLS ")]
    print(lines[-1] if lines else "CELLS FAIL  no result line")
    return bool(lines) and lines[-1].startswith("CELLS PASS")


def trace(database, out, level, chains, override, lefs=(), part=None):
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["chains.txt", "netlist.v", "netlist_sim.v"]:
        (out / stale).unlink(missing_ok=True)
    environment = dict(os.environ, DATABASE=str(database), SCAN_DIR=str(out), SCAN_CHAINS=chains,
                       SCAN_OVERRIDE=str(override or ""), SCAN_SETTINGS=f"flow/{level}/settings.tcl",
                       SCAN_LEFS=" ".join(str(lef) for lef in lefs))
    if part:
        environment.update(SCAN_PART_CELL=part[0], SCAN_PART_CHAINS=str(part[1]))
    log = out / "trace.log"
    run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/scan_flush.tcl")],
        log, env=environment)
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        if re.match(r"(Override|Scan flip-flops|Partition chains|Chain |FAIL |Trace:)", line):
            print(line)
    verdicts = [line for line in lines if line.startswith("Trace: ")]
    if not verdicts or not (out / "chains.txt").is_file() or not (out / "netlist.v").is_file():
        print(f"Trace: FAIL  no verdict, see {log}")
        tail(log)
        return None, False
    found = []
    for line in (out / "chains.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        chain, clock, length, inversions = line.split()[:4]
        found.append((int(chain), clock, int(length), int(inversions)))
    return found, verdicts[-1] == "Trace: PASS"


# Every flavour maps to the kit's RVT model of the same cell
def simulation_netlist(source, target):
    text = source.read_text()

    # Taps, fillers and decaps have no function, and the kit has no model for
    # every one of them
    physical = re.compile(r"^[ \t]*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);[ \t]*\n", re.M)
    text = physical.sub("", text)

    # Verilog gives nets and instances one name space and the database does
    # not, so a net named like an instance is renamed for the simulator
    instances = set(re.findall(r"^\s*\w+\s+(\w+)\s*\(", text, re.M))
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    shared = sorted(instances & wires)
    if shared:
        print(f"Netlist {source.name}: {len(shared)} nets named like an instance, renamed, first {shared[0]}")
        names = "|".join(re.escape(name) for name in shared)
        text = re.sub(rf"(?<![\w$\\])({names})(?![\w$])", r"\1_net", text)
        text = re.sub(rf"^(\s*\w+\s+)({names})_net(\s*\()", r"\1\2\3", text, flags=re.M)

    cell = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(?:SL|L|R)\b", re.M)
    unknown = set()

    def rename(match):
        indent, base = match.groups()
        if base in MODELS:
            return indent + MODELS[base]
        if base.startswith(("SDF", "DFF", "ICG", "DHL", "DLL")):
            unknown.add(base)
        return f"{indent}{base}_ASAP7_75t_R"

    text = cell.sub(rename, text)
    if unknown:
        print(f"FAIL  no simulation model for {', '.join(sorted(unknown))}")
        return None
    target.write_text(text)
    return target


# Kit cells, own models, SRAM models and the netlists, in Verilator's order
def cell_sources(netlists):
    sources = [str(CELL_DIR / name) for name in KIT_CELLS]
    sources += sorted(str(path) for path in (ROOT / "macros").glob("*.sv"))
    sources += [str(ROOT / "tb/scan/scan_cells.sv")]
    return sources + [str(netlist) for netlist in netlists]


def build_bench(out, netlists, top, chain_count, threads):
    build = out / "obj"
    sources = cell_sources(netlists) + [str(ROOT / "tb/scan/scan_flush_tb.sv")]
    command = ["verilator", "--binary", "--timing", *VERILATOR_WARNINGS, "-j", str(threads),
               "--Mdir", str(build), "--top-module", "scan_flush_tb",
               f"+define+SCAN_TOP={top}", f"+define+SCAN_CHAINS={chain_count}",
               "-CFLAGS", "-O1", *sources]
    log = out / "bench_build.log"
    start = time.monotonic()
    if run(command, log) != 0:
        tail(log)
        return None
    print(f"Bench build: {time.monotonic() - start:.0f} s")
    return build / "Vscan_flush_tb"


def flush(bench, out, chain, clock, length, inversions):
    log = out / f"flush_{chain}.log"
    start = time.monotonic()
    run([str(bench), f"+chain={chain}", f"+length={length}", f"+inversions={inversions}", f"+clock={clock}"], log)
    print(f"Chain {chain} run: {time.monotonic() - start:.1f} s")
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("Chain ", "FLUSH ")):
            print(line)
    results = [line for line in lines if line.startswith("FLUSH ")]
    if not results:
        print(f"FLUSH FAIL  chain {chain}: no result line")
        tail(log)
        return False
    return results[-1].startswith("FLUSH PASS")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--database", required=True, type=Path, help="database (.odb) or netlist (.v)")
    parser.add_argument("--level", default="rf_part")
    parser.add_argument("--chains", help="chain and clock pairs, by default scan_chains of the settings")
    parser.add_argument("--part-database", type=Path, help="partition database or netlist, for a top level")
    parser.add_argument("--part-level", default="rf_part")
    parser.add_argument("--part-lef", type=Path, help="partition abstract, to link a top netlist")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--override", type=Path, help="Tcl sourced after the database is read")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out = (arguments.out or ROOT / "build/scan" / arguments.level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    inputs = [arguments.database] + ([arguments.part_database] if arguments.part_database else [])
    if arguments.part_database and arguments.database.suffix == ".v":
        inputs.append(arguments.part_lef or Path("no partition abstract given (--part-lef)"))
    for path in inputs:
        if not path.is_file():
            print(f"Scan flush: FAIL  no file {path}")
            return 1
    start = time.monotonic()

    if not check_cells(out, arguments.threads):
        print("Scan flush: FAIL  cell models differ from the kit")
        return 1

    # The partition's chains are traced in its own netlist first, and the top
    # trace takes each of them as one element
    part = None
    netlists = []
    if arguments.part_database:
        part_out = out / arguments.part_level
        part_found, part_traced = trace(arguments.part_database.resolve(), part_out, arguments.part_level,
                                        settings_chains(arguments.part_level), None)
        if not part_traced:
            print("Scan flush: FAIL  partition chain trace")
            return 1
        part = (arguments.part_level, part_out / "chains.txt")
        netlists.append(simulation_netlist(part_out / "netlist.v", part_out / "netlist_sim.v"))

    chains = arguments.chains or settings_chains(arguments.level)
    lefs = [arguments.part_lef.resolve()] if part and arguments.part_lef else []
    found, traced = trace(arguments.database.resolve(), out, arguments.level, chains,
                          arguments.override and arguments.override.resolve(), lefs, part)
    if not found:
        print("Scan flush: FAIL  chain trace")
        return 1

    netlists.insert(0, simulation_netlist(out / "netlist.v", out / "netlist_sim.v"))
    bench = all(netlists) and build_bench(out, netlists, arguments.level, len(chains.split()) // 2,
                                          arguments.threads)
    if not bench:
        print("Scan flush: FAIL  bench build")
        return 1

    flushed = [flush(bench, out, *entry) for entry in found]
    expected = len(chains.split()) // 2
    flip_flops = sum(entry[2] for entry in found)
    passed = traced and all(flushed) and len(found) == expected
    print(f"Scan flush: {'PASS' if passed else 'FAIL'}  {flushed.count(True)} of {expected} chains flushed, "
          f"{flip_flops} flip-flops{'' if traced else ', trace failed'}, {time.monotonic() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
