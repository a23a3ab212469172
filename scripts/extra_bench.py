#!/usr/bin/env python3
# ============================================================================
# extra_bench.py : build and run a second bench of a sign-off configuration
# ============================================================================
# Sign-off's bench check runs only the design's bench, and a second bench
# ([[extra_bench]]) runs there only inside the coverage and mutant checks.
# This script runs one such bench on the RTL as those checks would: it takes
# the design files of the configuration's design.json, the kit's SRAM models
# and the project's cell models, builds with the bench build command of the
# tool settings (BENCH_BUILD) and runs every plusargs entry with the first
# clock's +period_ns added last. A run passes when its output holds BENCH PASS
# and no BENCH FAIL and it exits 0 in time. A missing file, a failed build, a
# crash or a time-out fails the script. The build is kept while its command
# and the contents of its files are unchanged.
#
#   python3 scripts/extra_bench.py --config signoff/orc_top.toml \
#       --top orc_output_stall_tb --out build/checks/stall_bench [--jobs N]

import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODELS = ["tests/orc_cell_models.v"] + [
    f"{SRAM_MODELS}/RM_IHPSG13_{name}.v"
    for name in ("1P_core_behavioral_bm_bist", "2P_core_behavioral_bm_bist_ideal", "1P_512x32_c2_bm_bist",
                 "1P_512x64_c2_bm_bist", "1P_256x64_c2_bm_bist", "2P_512x32_c2_bm_bist")]
RUN_SECONDS = 300
SHOWN = 6


class Problem(Exception):
    pass


def expand(path):
    full = os.path.expandvars(path)
    if "$" in full:
        raise Problem(f"{path}: a variable is not set")
    return os.path.realpath(os.path.join(REPO, full))


def bench_entry(config_path, top):
    with open(os.path.join(REPO, config_path), "rb") as handle:
        config = tomllib.load(handle)
    entries = [entry for entry in config.get("extra_bench", []) if entry.get("top") == top]
    if len(entries) != 1:
        raise Problem(f"{config_path}: {len(entries)} [[extra_bench]] entries with top {top}, expected 1")
    entry = entries[0]
    if not entry.get("plusargs"):
        raise Problem(f"{config_path}: the [[extra_bench]] of {top} lists no plusargs")
    design_path = config.get("design", "design.json")
    with open(os.path.join(REPO, design_path)) as handle:
        design = json.load(handle)
    return entry, design


def build(out, top, files, jobs):
    if not os.environ.get("BENCH_BUILD"):
        raise Problem("BENCH_BUILD, the bench build command of the tool settings, is not set")
    command = shlex.split(os.environ["BENCH_BUILD"])
    if jobs:
        command += ["--build-jobs", str(jobs)]
    command += ["--top-module", top, "--Mdir", os.path.join(out, "obj"), "-o", "bench",
                "-f", os.path.join(out, "files.f")]
    digest = hashlib.sha256(shlex.join(command).encode())
    for path in files:
        if not os.path.isfile(path):
            raise Problem(f"{path} not found")
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    key = digest.hexdigest()
    binary = os.path.join(out, "obj", "bench")
    key_path = os.path.join(out, "build.key")
    if os.path.exists(key_path) and open(key_path).read().strip() == key and os.access(binary, os.X_OK):
        print(f"build: inputs unchanged, kept {binary}")
        return binary
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    began = time.monotonic()
    with open(os.path.join(out, "build.log"), "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=REPO, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.access(binary, os.X_OK):
        raise Problem(f"build failed (exit {status}), see {out}/build.log")
    with open(key_path, "w") as handle:
        handle.write(key + "\n")
    print(f"build: {time.monotonic() - began:.0f} s, {binary}")
    return binary


def run(binary, out, plusargs, period):
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    log_path = os.path.join(out, f"run.{name}.log")
    command = ([binary] + shlex.split(os.environ.get("BENCH_RUN_SEED", "")) + plusargs.split()
               + [f"+period_ns={period:g}"])
    began = time.monotonic()
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=REPO, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log_path) as log:
        lines = log.read().splitlines()
    if status != 0:
        verdict = f"FAIL (exit {status})"
    elif "BENCH FAIL" in lines:
        verdict = "FAIL (BENCH FAIL)"
    elif "BENCH PASS" not in lines:
        verdict = "FAIL (no BENCH line)"
    else:
        verdict = "pass"
    print(f"run {name}: {verdict}, {time.monotonic() - began:.1f} s, log {log_path}")
    if verdict != "pass":
        shown = [line for line in lines if line.startswith("FAIL")][:SHOWN]
        for line in shown or lines[-SHOWN:]:
            print(f"  {line}")
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser(description="build and run a second bench of a sign-off configuration")
    parser.add_argument("--config", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=0)
    arguments = parser.parse_args()
    out = os.path.join(REPO, arguments.out)
    try:
        entry, design = bench_entry(arguments.config, arguments.top)
        if entry.get("inc") or entry.get("defines") or design.get("inc") or design.get("defines"):
            raise Problem("include folders and defines are not handled")
        files = [expand(path) for path in MODELS + design["files"] + entry["files"]]
        files = list(dict.fromkeys(files))
        period = float(design["clocks"][0]["period_ns"])
        binary = build(out, arguments.top, files, arguments.jobs)
    except (Problem, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"extra bench {arguments.top}: FAIL, {error}")
        return 1
    passed = sum(run(binary, out, plusargs, period) for plusargs in entry["plusargs"])
    total = len(entry["plusargs"])
    verdict = "pass" if passed == total else "FAIL"
    print(f"extra bench {arguments.top}: {verdict}, {passed} of {total} runs passed")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
