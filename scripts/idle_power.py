#!/usr/bin/env python3
# ====================================================================
# idle_power.py   idle over full-load standard-cell power
# ====================================================================

# Run as: idle_power.py simulate --db DB --work DIR [--design JSON]
#         idle_power.py measure --db DB [--spef SPEF] --work DIR [--idle VCD] [--workload VCD]

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0
# SRAM outputs and pad nets have no extracted parasitics, a few dozen
# drivers in all, so a share above this means the SPEF is another netlist's.
UNEXTRACTED_MAX_PCT = 1.0
THREADS = 4
BUILD_TIMEOUT = 3600
SIM_TIMEOUT = 3600
POWER_TIMEOUT = 1800
RUNS = ("workload", "idle")
SCOPE = "sre_power_top/tb/dut"

MODELS = "scripts/idle_power_models.v"
TOP = "scripts/idle_power_top.sv"
POWER_TCL = "scripts/idle_power.tcl"
SDC = "constraints/sre_chip_func.sdc"
DESIGN = "design.json"

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
          "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# Physical-only masters: fill, decap, bond pads, pad fillers and corners
PHYSICAL_TYPES = "CORE_SPACER COVER PAD_SPACER"

NETLIST_TCL = """\
read_db {db}
set removed {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] in {{{types}}}}} {{
      lappend removed [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $removed {netlist}
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}")


def kit_paths():
    platform = os.environ.get("PLATFORM_DIR")
    pdk = os.environ.get("PDK_ROOT")
    if not platform or not pdk:
        raise CheckError("PLATFORM_DIR or PDK_ROOT not set")
    return platform, pdk


def typical_liberty():
    platform, pdk = kit_paths()
    files = [f"{platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    files += [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib"
              for macro in MACROS]
    for path in files:
        if not os.path.exists(path):
            raise CheckError(f"{path} missing")
    return files


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)


# --------------------------------------------------------------------
# Gate-level simulation of both windows
# --------------------------------------------------------------------

def read_design(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"{path} unreadable: {error}")


def core_period(design, path):
    periods = [clock.get("period_ns") for clock in design.get("clocks", [])
               if clock.get("port") == "clk_core"]
    if len(periods) != 1 or not periods[0]:
        raise CheckError(f"{path} gives no clk_core period")
    return periods[0]


def bench_files(design, path):
    packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
    bench = design.get("bench", {})
    if bench.get("top") != "sre_chip_tb":
        raise CheckError(f"{path} names bench top {bench.get('top')}, not sre_chip_tb")
    files = packages + bench.get("files", [])
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        raise CheckError(f"bench files of {path} missing: {' '.join(missing)}")
    return files


def cell_models(work):
    liberty = typical_liberty()[:2]
    raw = f"{work}/liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in liberty)
    run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {raw}"], f"{work}/yosys.log",
        BUILD_TIMEOUT, env=dict(os.environ, TMPDIR="/tmp"))

    # The own models replace whatever Liberty gives for the same cells.
    own = set(module_names(MODELS))
    kept = []
    skipping = False
    for line in open(raw):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            skipping = match.group(1) in own
        if not skipping:
            kept.append(line)
        if skipping and line.strip() == "endmodule":
            skipping = False
    cells = f"{work}/cells.v"
    with open(cells, "w") as out:
        out.writelines(kept)
    return cells


# The VCD reader of the installed OpenSTA takes the identifier of a real
# value change for a time stamp when it begins with #, and stops (stoll).
# Verilator hands out such identifiers as any others, so those of real
# variables are renamed. A file without one is left as it is.
def rename_real_codes(vcd):
    codes = set()
    renamed = {}
    with open(vcd) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$var"] and len(words) > 3:
                codes.add(words[3])
                if words[1] == "real" and words[3].startswith("#"):
                    renamed[words[3]] = None
            if words[:1] == ["$enddefinitions"]:
                break
    if not renamed:
        return 0

    spare = [chr(code) for code in range(33, 127) if chr(code) not in "#$01xXzZbBrR"]
    for old in renamed:
        renamed[old] = next(first + old[1:] for first in spare if first + old[1:] not in codes)
        codes.add(renamed[old])

    header = True
    with open(vcd) as source, open(f"{vcd}.new", "w") as out:
        for line in source:
            words = line.split()
            if header and words[:2] == ["$var", "real"] and words[3] in renamed:
                line = line.replace(f" {words[3]} ", f" {renamed[words[3]]} ", 1)
            elif header and words[:1] == ["$enddefinitions"]:
                header = False
            elif line.startswith("r") and len(words) == 2 and words[1] in renamed:
                line = f"{words[0]} {renamed[words[1]]}\n"
            out.write(line)
    os.replace(f"{vcd}.new", vcd)
    return len(renamed)


def simulate(args):
    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.db):
        raise CheckError(f"database {args.db} missing")
    design = read_design(args.design)
    bench = bench_files(design, args.design)
    period = core_period(design, args.design)

    netlist = f"{args.work}/sre_chip.v"
    tcl = f"{args.work}/netlist.tcl"
    with open(tcl, "w") as out:
        out.write(NETLIST_TCL.format(db=args.db, types=PHYSICAL_TYPES, netlist=netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), tcl],
        f"{args.work}/netlist.log", BUILD_TIMEOUT)

    cells = cell_models(args.work)
    modeled = set(module_names(cells)) | set(module_names(MODELS))
    used = set(re.findall(r"^\s+(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M))
    missing = sorted(used - modeled - {"sre_chip"})
    if missing:
        raise CheckError(f"no simulation model for {' '.join(missing)}")

    binary = f"{args.work}/obj/sim"
    run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(THREADS),
         "--Mdir", f"{args.work}/obj", "-o", "sim", "--top-module", "sre_power_top",
         *bench, cells, MODELS, netlist, TOP],
        f"{args.work}/verilator.log", BUILD_TIMEOUT)

    def window(name):
        log = f"{args.work}/{name}.log"
        vcd = f"{args.work}/{name}.vcd"
        if os.path.exists(vcd):
            os.remove(vcd)
        run([os.path.abspath(binary), f"+test={name}", f"+period_ns={period}",
             f"+power_window={name}", f"+power_file={os.path.abspath(vcd)}"], log, SIM_TIMEOUT)
        text = open(log).read()
        for marker in ("BENCH FAIL", "POWER FAIL"):
            if marker in text:
                line = next(line for line in text.splitlines() if marker in line)
                raise CheckError(f"{name} run: {line}")
        if not re.search(rf"POWER WINDOW {name} closes", text) or not os.path.exists(vcd):
            raise CheckError(f"{name} run ended without its window, see {log}")
        count = rename_real_codes(vcd)
        if count:
            print(f"{name} window: {count} real identifiers renamed for the VCD reader")
        return name

    # Each simulation runs on one thread, so both run side by side.
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for name in pool.map(window, RUNS):
            print(f"{name} window simulated, {args.work}/{name}.vcd")


# --------------------------------------------------------------------
# Power of both windows
# --------------------------------------------------------------------

def window_ns(log):
    match = re.search(r"POWER WINDOW \w+ closes at [\d.]+ ns after ([\d.]+) ns", open(log).read())
    if not match:
        raise CheckError(f"no window length in {log}")
    return float(match.group(1))


def annotation(path):
    counts = {}
    for line in open(path):
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if "vcd" not in counts or total == 0:
        raise CheckError(f"no VCD annotation in {path}")
    return 100.0 * counts["vcd"] / total


def power_sums(path):
    # Instance names keep their bus escapes, which JSON does not allow.
    try:
        entries = json.loads(open(path).read().replace("\\", "\\\\"))
    except (OSError, ValueError) as error:
        raise CheckError(f"{path} unreadable: {error}")
    if not entries:
        raise CheckError(f"{path} lists no instance")
    sums = {key: 0.0 for key in ("internal", "switching", "leakage", "total")}
    for entry in entries:
        for key in sums:
            sums[key] += float(entry[key])
    sums["count"] = len(entries)
    return sums


def power(args, name, vcd):
    prefix = f"{args.work}/{name}_power"
    env = dict(os.environ, INPUT_DB=args.db, LIBERTY=" ".join(typical_liberty()),
               SDC_FILE=SDC, VCD=vcd, SCOPE=SCOPE, REPORT=prefix, SPEF=args.spef or "")
    # Two of these run side by side, so each takes half the threads.
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS // 2), POWER_TCL],
        f"{prefix}.log", POWER_TIMEOUT, env=env)
    result = {kind: power_sums(f"{prefix}.{kind}.json") for kind in ("standard", "macro", "pad")}
    result["annotated"] = annotation(f"{prefix}.annotation")
    if args.spef:
        text = open(f"{prefix}.parasitics").read()
        match = re.search(r"Found (\d+) unannotated drivers", text)
        if not match:
            raise CheckError(f"no parasitic annotation count in {prefix}.parasitics")
        result["unextracted"] = 100.0 * int(match.group(1)) / result["standard"]["count"]
    return result


def measure(args):
    for path in (args.db, args.spef):
        if path and not os.path.exists(path):
            raise CheckError(f"{path} missing")
    activity = {
        "workload": args.workload or f"{args.work}/workload.vcd",
        "idle": args.idle or f"{args.work}/idle.vcd",
    }
    for name, path in activity.items():
        if not os.path.exists(path):
            raise CheckError(f"{name} activity {path} missing")

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(power, args, name, path) for name, path in activity.items()}
        results = {name: future.result() for name, future in futures.items()}

    final = args.spef is not None
    parasitics = f"extracted parasitics ({args.spef})" if final else "placement estimates"
    print(f"standard-cell power of {args.db}, typical corner, {parasitics}")
    for name in RUNS:
        print(f"{name + ' activity':<18} {activity[name]}")
    print(f"{'run':<10} {'window_ns':>10} {'annotated':>9} {'internal_mW':>12} {'switching_mW':>12} "
          f"{'leakage_mW':>11} {'total_mW':>9} {'macros_mW':>9} {'pads_mW':>8}")
    for name in RUNS:
        log = os.path.splitext(activity[name])[0] + ".log"
        length = window_ns(log) if os.path.exists(log) else float("nan")
        result = results[name]
        cells = result["standard"]
        print(f"{name:<10} {length:>10.1f} {result['annotated']:>8.1f}% "
              f"{cells['internal'] * 1e3:>12.3f} {cells['switching'] * 1e3:>12.3f} "
              f"{cells['leakage'] * 1e3:>11.4f} {cells['total'] * 1e3:>9.3f} "
              f"{result['macro']['total'] * 1e3:>9.3f} {result['pad']['total'] * 1e3:>8.3f}")

    failures = []
    for name in RUNS:
        if results[name].get("unextracted", 0.0) > UNEXTRACTED_MAX_PCT:
            failures.append(f"{name}: {results[name]['unextracted']:.1f}% of the drivers have no "
                            f"parasitics in {args.spef}")
        if results[name]["annotated"] < ANNOTATED_MIN_PCT:
            failures.append(f"{name}: only {results[name]['annotated']:.1f}% of the pins have "
                            f"simulated activity")
    load = results["workload"]["standard"]["total"]
    idle = results["idle"]["standard"]["total"]
    if load <= 0:
        failures.append("full-load standard-cell power is zero")
        ratio = float("nan")
    else:
        ratio = 100.0 * idle / load
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{'idle over full load':<24} {ratio:>7.2f} %   limit {LIMIT_PCT:.0f} %   {verdict}")
    if verdict == "FAIL":
        failures.append(f"idle standard-cell power is {ratio:.2f}% of full load, above "
                        f"{LIMIT_PCT:.0f}%")
    if not final:
        failures.append("no extracted parasitics: the figure counts only on the final "
                        "netlist with extracted parasitics")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["simulate", "measure"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--idle")
    parser.add_argument("--workload")
    parser.add_argument("--design", default=DESIGN)
    args = parser.parse_args()
    try:
        if args.step == "simulate":
            simulate(args)
            sys.exit(0)
        sys.exit(measure(args))
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
