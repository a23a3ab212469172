#!/usr/bin/env python3
# ============================================================================
# lp_hold.py : hold-value check runs on the 1.3 RTL
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import queue
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HOLD_FILES = ["tb_lp/orc_lp_hold_check.sv", "tb_lp/orc_lp_hold.sv"]
KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref"
SRAMS = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_{name}.v"
         for name in ("1P_core_behavioral_bm_bist", "2P_core_behavioral_bm_bist_ideal", "1P_512x32_c2_bm_bist",
                      "1P_512x64_c2_bm_bist", "1P_256x64_c2_bm_bist", "2P_512x32_c2_bm_bist")]
CELLS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"]

# The two-state build takes the clock gate cell from the project's model,
# the four-state runs take the kit's cell models as library files.
MODELS = ["tests/orc_cell_models.v"] + SRAMS
KIT_MODELS = [f"-v {path}" for path in SRAMS + CELLS]
ABORT_SCRIPT = "scripts/abort_bench.sh"
ABORT_RUNS = [("rtl", "pass", []),
              ("rtl_bld_valid_in_build", "fail", ["-c", "bld_valid_in_build", "-a", "u_store.a_start_store"])]
WORKLOAD = "+test=workload +case=workload"
RUN_SECONDS = 1800
SHOWN = 6

# The fault: one result buffer entry of the merge left out of its enable.
FAULT_SCOPE = "dut.u_merge"
FAULT_GROUP = "t1_entry[2][5]"
FAULT_TEXT = "t1_entry_en[t][i] = res_valid[t] && (write_index_q[t] == INDEX_W'(i));"
FAULT_EDIT = "t1_entry_en[t][i] = res_valid[t] && (write_index_q[t] == INDEX_W'(i)) && !((t == 2) && (i == 5));"
FAULT_RUN = "+test=directed +cases=big_cluster,overflow_tile"

LINE = re.compile(r"^LPHOLD (\S+) group=(\S+) width=(\d+) clocked=(\d+) enabled=(\d+) changed=(\d+) "
                  r"unknown=(\d+) fails=(\d+)$")


class Problem(Exception):
    pass


# ----------------------------------------------------------------------------
# Groups expected from every unit
# ----------------------------------------------------------------------------
def tile_groups(prefix):
    groups = [(f"{prefix}.u_scan", f"g1_fifo[{i}]") for i in range(8)]
    groups += [(f"{prefix}.u_scan", f"g3_bucket[{i}]") for i in range(8)]
    groups += [(f"{prefix}.g_ctx[{c}].u_ctx", f"g2_level[{l}]") for c in range(2) for l in range(16)]
    groups += [(f"{prefix}.u_arb", f"{name}[{b}]") for name in ("g4_leaf_din", "g5_node_rd", "g5_leaf_rd")
               for b in range(2)]
    groups += [(f"{prefix}.u_store", name) for name in ("g6_ccnt", "g6_nxt", "g6_perm", "g6_entry", "g6_store")]
    groups += [(prefix, "g7_result")]
    return groups


def top_groups():
    groups = []
    for tile in range(4):
        groups += tile_groups(f"dut.u_tile{tile}")
    groups += [("dut.u_merge", f"t1_entry[{t}][{i}]") for t in range(4) for i in range(8)]
    groups += [("dut.u_merge", "t2_out")]
    groups += [("dut.u_labeler", f"t3_spare[{i}]") for i in range(3)] + [("dut.u_labeler", "t3_lb_data")]
    groups += [("dut.u_frontier", f"t4_buffer[{i}]") for i in range(2)]
    return groups


EXPECTED = {"orc_tb": top_groups(), "orc_tile_tb": tile_groups("dut")}


def read_counts(lines, bench):
    """The summary lines of a run, and what is wrong with them."""
    counts = {}
    problems = []
    for line in lines:
        match = LINE.match(line)
        if match:
            key = (match.group(1), match.group(2))
            if key in counts:
                problems.append(f"{key[0]} {key[1]} reported twice")
            counts[key] = [int(value) for value in match.groups()[2:]]
    expected = EXPECTED[bench]
    missing = [key for key in expected if key not in counts]
    extra = [key for key in counts if key not in expected]
    if missing:
        problems.append(f"{len(missing)} of {len(expected)} summary lines missing, first {' '.join(missing[0])}")
    if extra:
        problems.append(f"unexpected summary line {' '.join(extra[0])}")
    failing = [key for key, values in counts.items() if values[5] != 0]
    if failing:
        problems.append("hold failures in " + ", ".join(f"{scope} {group} ({counts[(scope, group)][5]})"
                                                        for scope, group in failing[:SHOWN]))
    reports = [line for line in lines if line.startswith("LPHOLD FAIL")]
    if reports and not failing:
        problems.append("a hold failure printed without a failing summary")
    return counts, problems, reports


# ----------------------------------------------------------------------------
# Bench sets of the 1.3 sign-off configurations
# ----------------------------------------------------------------------------
# The top's bench runs, those of the tile configuration (the same bench with
# the top read from tb/orc_top_ports.sv), and each extra bench of the tile.
def read_sets(arguments):
    with open(os.path.join(REPO, arguments.top_design)) as handle:
        top = json.load(handle)
    with open(os.path.join(REPO, arguments.tile_design)) as handle:
        tile = json.load(handle)
    with open(os.path.join(REPO, arguments.tile_config), "rb") as handle:
        config = tomllib.load(handle)
    sets = [("top", top["bench"]["top"], top["files"], top["bench"]["files"], top["bench"]["plusargs"],
             top["clocks"][0]["period_ns"]),
            ("tile_top", tile["bench"]["top"], tile["files"], tile["bench"]["files"], tile["bench"]["plusargs"],
             tile["clocks"][0]["period_ns"])]
    for number, extra in enumerate(config.get("extra_bench", [])):
        name = "tile" if number == 0 else f"tile{number}"
        sets.append((name, extra["top"], tile["files"], extra["files"], extra["plusargs"],
                     tile["clocks"][0]["period_ns"]))
    for name, bench, *_ in sets:
        if bench not in EXPECTED:
            raise Problem(f"bench {bench} of set {name} has no list of groups")
    return sets, tile["files"]


def file_list(paths):
    unique = []
    for path in paths:
        full = os.path.realpath(os.path.join(REPO, os.path.expandvars(path)))
        if not os.path.isfile(full):
            raise Problem(f"{path} not found")
        if full not in unique:
            unique.append(full)
    return unique


def build(folder, bench, design_files, bench_files, hold_files):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = file_list(MODELS + design_files + hold_files + bench_files)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(os.environ["BENCH_BUILD"]) + ["--top-module", bench, "--Mdir", os.path.join(folder, "obj"),
                                                         "-o", "bench", "-f", os.path.join(folder, "files.f")]
    began = time.monotonic()
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=REPO, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.access(binary, os.X_OK):
        raise Problem(f"build of {bench} failed, see {folder}/build.log")
    return binary, time.monotonic() - began


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Every run holds one of the first JOBS processors for itself, so that no
# more simulator threads run at once than there are jobs, whatever threads
# the simulator starts.
def confined(command, log_path, processors, **options):
    processor = processors.get()
    try:
        began = time.monotonic()
        with open(log_path, "w") as log:
            log.write(shlex.join(command) + "\n")
            log.flush()
            try:
                status = subprocess.run(command, cwd=REPO, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=RUN_SECONDS, preexec_fn=lambda: os.sched_setaffinity(0, {processor}),
                                        **options).returncode
            except subprocess.TimeoutExpired:
                status = "timeout"
        return status, time.monotonic() - began
    finally:
        processors.put(processor)


def judge_bench(status, log_path, bench):
    with open(log_path) as log:
        lines = log.read().splitlines()
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("BENCH FAIL" if "BENCH FAIL" in lines else "no BENCH line")
    counts, hold_problems, reports = read_counts(lines, bench)
    return counts, problems + hold_problems, reports


# Two-state run of sign-off's bench build
def bench_run(binary, bench, plusargs, period, log_path, processors):
    command = [binary] + shlex.split(os.environ.get("BENCH_RUN_SEED", "")) + plusargs.split() + \
              [f"+period_ns={period:g}"]
    status, seconds = confined(command, log_path, processors)
    return judge_bench(status, log_path, bench) + (seconds,)


# Four-state run, from an unknown start
def four_list(folder, design_files, bench_files, hold_files):
    os.makedirs(folder, exist_ok=True)
    files = ["+define+FUNCTIONAL"] + file_list(design_files + hold_files) + \
            [os.path.expandvars(line) for line in KIT_MODELS] + file_list(bench_files)
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path


def four_run(files, bench, plusargs, period, log_path, processors):
    command = shlex.split(os.environ["FOUR_STATE_SIM"]) + ["-f", files, "--top", bench] + plusargs.split() + \
              [f"+period_ns={period:g}"]
    status, seconds = confined(command, log_path, processors)
    return judge_bench(status, log_path, bench) + (seconds,)


# The project's abort bench in the four-state simulator, with the check's
# files behind the tile's RTL
def abort_run(out, name, expect, options, tb_dir, tile_files, hold_files, processors):
    sources = file_list(tile_files) + file_list(hold_files)
    command = [os.path.join(REPO, ABORT_SCRIPT)] + options + [out, name, expect, tb_dir] + sources
    verdict_path = os.path.join(out, f"{name}.verdict")
    status, seconds = confined(command, verdict_path, processors)
    with open(verdict_path) as handle:
        verdict = [line for line in handle.read().splitlines() if line.startswith("abort bench ")]
    with open(os.path.join(out, name, "run.log")) as log:
        lines = log.read().splitlines()
    problems = [] if status == 0 else [verdict[-1] if verdict else f"abort bench exit {status}"]
    counts, hold_problems, reports = read_counts(lines, "orc_tile_tb")
    return counts, problems + hold_problems, reports, seconds


def check_environment():
    for name in ("BENCH_BUILD", "FOUR_STATE_SIM"):
        if not os.environ.get(name):
            raise Problem(f"{name} of the tool settings is not set")
        if not shutil.which(shlex.split(os.environ[name])[0]):
            raise Problem(f"simulator '{shlex.split(os.environ[name])[0]}' of {name} not found")
    if not os.environ.get("PDK_ROOT"):
        raise Problem("PDK_ROOT is not set")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def write_counts(path, rows):
    with open(path, "w") as handle:
        handle.write("run\tscope\tgroup\twidth\tclocked\tenabled\tchanged\tunknown\tfails\n")
        for run, counts in rows:
            for (scope, group), values in sorted(counts.items()):
                handle.write("\t".join([run, scope, group] + [str(value) for value in values]) + "\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_run(arguments):
    out = os.path.join(REPO, arguments.out)
    hold_files = [HOLD_FILES[0], arguments.binds or HOLD_FILES[1]]
    check_environment()
    sets, tile_files = read_sets(arguments)
    os.makedirs(out, exist_ok=True)
    processors = queue.Queue()
    for processor in sorted(os.sched_getaffinity(0))[:arguments.jobs]:
        processors.put(processor)

    builds = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = {pool.submit(build, os.path.join(out, "bench", name), bench, design_files, bench_files,
                            hold_files): name
                for name, bench, design_files, bench_files, _, _ in sets}
        for job in concurrent.futures.as_completed(jobs):
            builds[jobs[job]] = job.result()
    for name in sorted(builds):
        print(f"lp-hold: built {name} in {builds[name][1]:.0f} s")

    tile_bench = [bench_set for bench_set in sets if bench_set[1] == "orc_tile_tb"]
    if not tile_bench:
        raise Problem("no tile bench among the sets, so no folder for the abort bench")
    tb_dir = os.path.join(REPO, os.path.dirname(tile_bench[0][3][0]))
    abort_out = os.path.join(out, "abort_bench")
    os.makedirs(abort_out, exist_ok=True)

    runs = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = {}
        for name, bench, design_files, bench_files, plusargs_list, period in sets:
            files = four_list(os.path.join(out, "four", name), design_files, bench_files, hold_files)
            for plusargs in plusargs_list:
                log_path = os.path.join(out, "bench", name, f"run.{run_name(plusargs)}.log")
                job = pool.submit(bench_run, builds[name][0], bench, plusargs, period, log_path, processors)
                jobs[job] = (f"bench/{name}/{run_name(plusargs)}", plusargs, name)
                log_path = os.path.join(out, "four", name, f"run.{run_name(plusargs)}.log")
                job = pool.submit(four_run, files, bench, plusargs, period, log_path, processors)
                jobs[job] = (f"four/{name}/{run_name(plusargs)}", plusargs, name)
        for name, expect, options in ABORT_RUNS:
            job = pool.submit(abort_run, abort_out, name, expect, options, tb_dir, tile_files, hold_files,
                              processors)
            jobs[job] = (f"four/abort_bench/{name}", "", "abort_bench")
        for job in concurrent.futures.as_completed(jobs):
            label, plusargs, name = jobs[job]
            counts, problems, reports, seconds = job.result()
            runs.append((label, counts, problems, reports, seconds, plusargs, name))

    runs.sort(key=lambda run: run[0])
    write_counts(os.path.join(out, "counts.tsv"), [(run[0], run[1]) for run in runs])
    workload = [run for run in runs if run[0].startswith("bench/top/") and run[5] == WORKLOAD]
    if not workload:
        raise Problem("no workload run in the top's bench runs")
    write_counts(os.path.join(out, "workload.tsv"), [(workload[0][0], workload[0][1])])

    failed = 0
    report = []
    for label, counts, problems, reports, seconds, _, _ in runs:
        state = "FAIL" if problems else "pass"
        failed += bool(problems)
        report.append(f"{state}  {label}  {len(counts)} groups  {seconds:.0f} s")
        report += [f"  {problem}" for problem in problems] + [f"  {line}" for line in reports[:SHOWN]]
    verdict = f"lp-hold: {'FAIL' if failed else 'PASS'}, {len(runs) - failed} of {len(runs)} runs pass"
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(report + [verdict]) + "\n")
    print("\n".join(report))
    print(verdict)
    return 1 if failed else 0


def command_fault(arguments):
    out = os.path.join(REPO, arguments.out, "fault")
    check_environment()
    sets, _ = read_sets(arguments)
    name, bench, design_files, bench_files, _, period = sets[0]

    # scratch copy of the binds with the fault
    os.makedirs(arguments.scratch, exist_ok=True)
    with open(os.path.join(REPO, HOLD_FILES[1])) as handle:
        text = handle.read()
    if text.count(FAULT_TEXT) != 1:
        raise Problem(f"{HOLD_FILES[1]}: the enable of t1_entry was not found once")
    faulty = os.path.join(arguments.scratch, "orc_lp_hold.sv")
    with open(faulty, "w") as handle:
        handle.write(text.replace(FAULT_TEXT, FAULT_EDIT))

    binary, _ = build(os.path.join(out, "bench"), bench, design_files, bench_files, [HOLD_FILES[0], faulty])
    log_path = os.path.join(out, f"run.{run_name(FAULT_RUN)}.log")
    processors = queue.Queue()
    processors.put(sorted(os.sched_getaffinity(0))[0])
    counts, problems, reports, seconds = bench_run(binary, bench, FAULT_RUN, period, log_path, processors)
    key = (FAULT_SCOPE, FAULT_GROUP)
    others = [problem for problem in problems if not problem.startswith("hold failures in")]
    wrong = [line for line in reports if f" {FAULT_SCOPE} group={FAULT_GROUP} " not in line]
    fired = counts.get(key, [0] * 6)[5]
    for line in reports[:SHOWN]:
        print(f"  {line}")
    if others or wrong or fired == 0 or any(values[5] for other, values in counts.items() if other != key):
        print(f"lp-hold fault: FAIL, {FAULT_GROUP} of {FAULT_SCOPE} without entry [2][5] was not caught alone "
              f"({'; '.join(others + wrong[:1]) or f'{fired} failures'}), see {log_path}")
        return 1
    print(f"lp-hold fault: pass, {FAULT_SCOPE} {FAULT_GROUP} fails {fired} times with its enable left out, "
          f"every other group holds, {seconds:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hold-value check runs on the 1.3 RTL")
    parser.add_argument("command", choices=["run", "fault"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--tile-design", required=True)
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--scratch")
    parser.add_argument("--binds", help="another copy of the bind file, for a trial")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    try:
        if arguments.command == "fault":
            if not arguments.scratch:
                raise Problem("the fault needs --scratch")
            return command_fault(arguments)
        return command_run(arguments)
    except Problem as problem:
        print(f"lp-hold: FAIL, {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
