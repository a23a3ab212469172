#!/usr/bin/env python3
# ============================================================================
# trace_compare.py : port traces of the derivative against release 1.3
# ============================================================================

import argparse
import bisect
import concurrent.futures
import glob
import hashlib
import json
import os
import re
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
TRACE_FILES = {"top": ["tb_lp/orc_port_trace.sv", "tb_lp/orc_top_trace_bind.sv"],
               "tile": ["tb_lp/orc_port_trace.sv", "tb_lp/orc_tile_trace_bind.sv"]}
BENCH_LEVEL = {"orc_tb": "top", "orc_tile_tb": "tile"}
DOMAINS = {"top": ["clk", "rp_clk"], "tile": ["clk"]}
RESETS = {"clk": "rst_n", "rp_clk": "rp_rst_n"}

# Data outputs and the output that qualifies each (interface sections 3, 4.1
# and 6). Every other output is compared in every cycle.
QUALIFIERS = {"lb_data": "lb_valid", "rp_rdata": "rp_ack",
              "res_kind": "res_valid", "res_point": "res_valid", "res_slot": "res_valid"}

# The benches' watchdogs end a hung run, so the limit only catches a
# simulator that stops advancing.
SHOWN = 8
RUN_SECONDS = 1800
DESIGN_NAMES = {"ref": "1.3", "lp": "derivative"}


class Problem(Exception):
    pass


# ----------------------------------------------------------------------------
# Ports of the interface
# ----------------------------------------------------------------------------
# Table 1 (orc_top) and Table 4 (orc_tile) of doc/interface.rst give the name,
# direction, width and, at the top, the clock of every port.
def interface_ports(level):
    with open(os.path.join(REPO, "doc/interface.rst")) as handle:
        text = handle.read()
    bounds = {"top": ("1 Top-level ports\n", "2 Point stream\n"), "tile": ("6 Search tile\n", "6.1 Point code\n")}
    first, last = bounds[level]
    if first not in text or last not in text:
        raise Problem(f"doc/interface.rst: port table of {level} not found")
    section = text[text.index(first):text.index(last)]
    ports = {}
    for line in section.splitlines():
        match = re.match(r"^([a-z_]+(?:, [a-z_]+)*)\s+(in|out)\s+(\d+)\s+(\S+)", line)
        if match:
            for name in match.group(1).split(", "):
                ports[name] = (match.group(2), int(match.group(3)), match.group(4) if level == "top" else "clk")
    if not ports:
        raise Problem(f"doc/interface.rst: no ports read for {level}")
    return ports


def port_roles(level, traces):
    ports = interface_ports(level)
    roles = {}
    for domain, trace in traces.items():
        for name, width in trace.fields:
            if name not in ports:
                raise Problem(f"{trace.path}: field {name} is no port of the interface")
            direction, expected, clock = ports[name]
            if width != expected:
                raise Problem(f"{trace.path}: {name} is {width} bits wide, the interface gives {expected}")
            if clock not in (domain, "-"):
                raise Problem(f"{trace.path}: {name} belongs to {clock}, not to {domain}")
            if name in roles:
                raise Problem(f"{trace.path}: {name} traced twice")
            role = "input" if direction == "in" else "data" if name in QUALIFIERS else "control"
            roles[name] = (domain, role)
    missing = sorted(set(ports) - set(roles) - set(DOMAINS[level]))
    if missing:
        raise Problem(f"ports not traced: {', '.join(missing)}")
    return roles


# ----------------------------------------------------------------------------
# Trace files
# ----------------------------------------------------------------------------
# A trace holds the values at every change and the number of edges. The
# value of a cycle is that of the last change at or before it.
class Trace:
    def __init__(self, path=None):
        self.path = path
        self.fields = []
        self.cycles = []
        self.values = []
        self.end = None
        self.cut = False
        if path:
            self.read(path)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise Problem(f"{path}: {error.strerror}")
        with handle:
            header = handle.readline().split()
            if not header or header[0] != "fields":
                raise Problem(f"{path}: no field line")
            for item in header[1:]:
                name, width = item.split(":")
                self.fields.append((name, int(width)))
            self.layout()
            digits = (self.width + 3) // 4
            for number, line in enumerate(handle, 2):
                words = line.split()
                if len(words) == 2 and words[0] == "end":
                    self.end = int(words[1])
                    break
                if len(words) != 2 or len(words[1]) != digits or not words[0].isdigit():
                    raise Problem(f"{path}:{number}: line not read: {line.strip()[:60]}")
                try:
                    value = int(words[1], 16)
                except ValueError:
                    raise Problem(f"{path}:{number}: value not read (unknown bits?): {words[1]}")
                cycle = int(words[0])
                if self.cycles and cycle <= self.cycles[-1]:
                    raise Problem(f"{path}:{number}: cycle {cycle} out of order")
                self.cycles.append(cycle)
                self.values.append(value)
        if not self.cycles:
            raise Problem(f"{path}: no values")
        # A run stopped by an error writes no end line. Its trace is compared
        # up to its last line and fails the run as cut short.
        self.cut = self.end is None
        if self.cut:
            self.end = self.cycles[-1] + 1
        if self.cycles[0] != 0 or self.cycles[-1] >= self.end:
            raise Problem(f"{path}: changes do not lie within edges 0 to {self.end - 1}")

    def layout(self):
        self.slices = {}
        shift = sum(width for _, width in self.fields)
        self.width = shift
        for name, width in self.fields:
            shift -= width
            self.slices[name] = (shift, (1 << width) - 1)

    def field(self, value, name):
        shift, mask = self.slices[name]
        return (value >> shift) & mask

    def index(self, cycle):
        return bisect.bisect_right(self.cycles, cycle) - 1

    def at(self, cycle):
        return self.values[self.index(cycle)]

    def write(self, path):
        digits = (self.width + 3) // 4
        with open(path, "w") as handle:
            handle.write("fields " + " ".join(f"{name}:{width}" for name, width in self.fields) + "\n")
            for cycle, value in zip(self.cycles, self.values):
                handle.write(f"{cycle} {value:0{digits}x}\n")
            handle.write(f"end {self.end}\n")

    # Edits for the self-tests
    def split(self, cycle):
        position = self.index(cycle)
        if cycle < self.end and self.cycles[position] != cycle:
            self.cycles.insert(position + 1, cycle)
            self.values.insert(position + 1, self.values[position])

    def set_field(self, cycle, name, value):
        self.split(cycle + 1)
        self.split(cycle)
        position = self.index(cycle)
        shift, mask = self.slices[name]
        self.values[position] = (self.values[position] & ~(mask << shift)) | ((value & mask) << shift)

    def delay(self):
        self.cycles = [0] + [cycle + 1 for cycle in self.cycles if cycle + 1 < self.end]
        self.values = [self.values[0]] + self.values[:len(self.cycles) - 1]


def ranges(trace, name, start, stop):
    """(first, last + 1, value) of each run of one field between start and stop."""
    runs = []
    for position in range(max(trace.index(start), 0), len(trace.cycles)):
        first = max(trace.cycles[position], start)
        if first >= stop:
            break
        after = trace.cycles[position + 1] if position + 1 < len(trace.cycles) else trace.end
        value = trace.field(trace.values[position], name)
        if runs and runs[-1][2] == value:
            runs[-1][1] = min(after, stop)
        else:
            runs.append([first, min(after, stop), value])
    return runs


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# A domain is compared from the first edge that samples its reset low after
# two edges that sampled it high. The two-flop synchronizer is then high, so
# the assertion reaches every flop, and from that edge on the interface
# defines the outputs (held low in reset). Earlier edges, which a random
# start leaves undefined, are not compared.
def first_defined(trace, reset):
    high = 0
    for first, after, value in ranges(trace, reset, 0, trace.end):
        if value:
            high += after - first
        elif high >= 2:
            return first
        else:
            high = 0
    return None


def compare_domain(domain, reference, derivative, roles, result):
    start = first_defined(reference, RESETS[domain])
    if start is None:
        raise Problem(f"{domain}: {RESETS[domain]} never acted in the 1.3 trace")
    if reference.fields != derivative.fields:
        raise Problem(f"{domain}: the traces hold different fields")
    for design, trace in (("1.3", reference), ("derivative", derivative)):
        if trace.cut:
            result["problems"].append(f"{domain}: the {design} trace stops at edge {trace.end} without its end line")
    if derivative.end != reference.end and not (reference.cut or derivative.cut):
        result["problems"].append(f"{domain}: {derivative.end} edges in the derivative's trace, {reference.end} in 1.3's")
    stop = min(reference.end, derivative.end)
    names = [name for name, _ in reference.fields]
    data = [(name, QUALIFIERS[name]) for name in names if roles[name][1] == "data"]
    result["start"][domain] = start
    result["edges"][domain] = reference.end
    for name, _ in data:
        result["compared"].setdefault(name, 0)

    cuts = sorted({start} | {cycle for cycle in reference.cycles + derivative.cycles if start < cycle < stop})
    for position, first in enumerate(cuts):
        after = cuts[position + 1] if position + 1 < len(cuts) else stop
        if first >= stop:
            break
        expected = reference.at(first)
        seen = derivative.at(first)
        for name, qualifier in data:
            if reference.field(expected, qualifier):
                result["compared"][name] += after - first
        if expected == seen:
            continue
        for name in names:
            if roles[name][1] == "data" and not reference.field(expected, QUALIFIERS[name]):
                continue
            want = reference.field(expected, name)
            got = derivative.field(seen, name)
            if want != got:
                result["differing"][name] = result["differing"].get(name, 0) + after - first
                result["differences"].append((first, domain, name, want, got))


def compare_run(level, reference_prefix, derivative_prefix):
    result = {"start": {}, "edges": {}, "compared": {}, "differing": {}, "differences": [], "problems": [],
              "roles": {}}
    try:
        references = {domain: Trace(f"{reference_prefix}.{domain}") for domain in DOMAINS[level]}
        derivatives = {domain: Trace(f"{derivative_prefix}.{domain}") for domain in DOMAINS[level]}
        roles = port_roles(level, references)
        result["roles"] = {name: role for name, (_, role) in roles.items()}
        for domain in DOMAINS[level]:
            compare_domain(domain, references[domain], derivatives[domain], roles, result)
    except Problem as problem:
        result["problems"].append(str(problem))
    for name, cycles in result["compared"].items():
        if cycles == 0:
            result["problems"].append(f"{name} compared in no cycle")
    result["differences"].sort(key=lambda item: item[0])
    result["passed"] = not result["problems"] and not result["differences"]
    return result


def describe(result):
    lines = []
    starts = ", ".join(f"{domain} from edge {start} of {result['edges'][domain]}"
                       for domain, start in result["start"].items())
    counts = ", ".join(f"{name} {cycles}" for name, cycles in result["compared"].items())
    if starts:
        lines.append(f"  compared {starts}; data cycles {counts}")
    for problem in result["problems"]:
        lines.append(f"  FAIL {problem}")
    if result["differing"]:
        lines.append("  FAIL differing cycles " + ", ".join(f"{name} {count}"
                                                      for name, count in sorted(result["differing"].items())))
    # Edges of the two clocks do not line up, so each domain lists its own.
    for domain in result["start"]:
        found = [item for item in result["differences"] if item[1] == domain]
        for cycle, _, name, want, got in found[:SHOWN]:
            lines.append(f"  FAIL {domain} edge {cycle} {name}: 1.3 {want:x}, derivative {got:x}")
        if len(found) > SHOWN:
            lines.append(f"  FAIL {len(found) - SHOWN} further differences at {domain} not printed")
    return lines


# ----------------------------------------------------------------------------
# Bench builds and runs
# ----------------------------------------------------------------------------
# The sets of bench runs of the 1.3 sign-off configurations: the top's bench
# runs, those of the tile configuration (the same bench, with the top read
# from tb/orc_top_ports.sv) and each extra bench of the tile. Runs that the
# derivative's configurations add are made too.
def read_sets(top_design, tile_design, tile_config):
    with open(os.path.join(REPO, top_design)) as handle:
        top = json.load(handle)
    with open(os.path.join(REPO, tile_design)) as handle:
        tile = json.load(handle)
    with open(os.path.join(REPO, tile_config), "rb") as handle:
        config = tomllib.load(handle)
    sets = [("top", top["bench"]["top"], top["files"], top["bench"]["files"], top["bench"]["plusargs"],
             top["clocks"][0]["period_ns"]),
            ("tile_top", tile["bench"]["top"], tile["files"], tile["bench"]["files"], tile["bench"]["plusargs"],
             tile["clocks"][0]["period_ns"])]
    for number, extra in enumerate(config.get("extra_bench", [])):
        name = "tile" if number == 0 else f"tile{number}"
        sets.append((name, extra["top"], tile["files"], extra["files"], extra["plusargs"],
                     tile["clocks"][0]["period_ns"]))
    return sets


def load_sets(arguments):
    sets = read_sets(arguments.top_design, arguments.tile_design, arguments.tile_config)
    if arguments.derivative_configs:
        derivative = {bench_set[0]: bench_set for bench_set in read_sets(*arguments.derivative_configs)}
        for name, bench, _, _, plusargs, period in sets:
            if name in derivative:
                plusargs += [item for item in derivative[name][4] if item not in plusargs]
                if derivative[name][1] != bench or derivative[name][5] != period:
                    raise Problem(f"set {name}: the derivative's bench or period differs from 1.3's")
        extra = sorted(set(derivative) - {bench_set[0] for bench_set in sets})
        if extra:
            raise Problem(f"the derivative's configurations add bench sets {', '.join(extra)}")
    for name, bench, *_ in sets:
        if bench not in BENCH_LEVEL:
            raise Problem(f"bench {bench} of set {name} has no port trace")
    return sets


def source_file(path, design, arguments):
    """The file of a design's list for one design: RTL and the top's model from its own copy."""
    path = os.path.expandvars(path)
    prefix = arguments.reference_src.rstrip("/") + "/"
    if not path.startswith(prefix):
        return path
    relative = path[len(prefix):]
    if design == "lp" and (relative.startswith("rtl/") or relative == "tb/orc_top_ports.sv"):
        return os.path.join(arguments.derivative_src, relative)
    return os.path.join(arguments.reference_src, relative)


# A build is kept while its command and the contents of its files are those
# of the key stored beside it.
def build(out, design, bench_set, arguments):
    name, bench, design_files, bench_files, _, _ = bench_set
    if design == "ref" and arguments.reference_builds:
        folder = os.path.join(REPO, arguments.reference_builds, name)
    else:
        folder = os.path.join(out, "bench", design, name)
    files = [os.path.expandvars(path) for path in MODELS]
    if design == "lp":
        known = {os.path.basename(path) for path in glob.glob(os.path.join(arguments.reference_src, "rtl/*.sv"))}
        added = sorted(path for path in glob.glob(os.path.join(arguments.derivative_src, "rtl/*.sv"))
                       if os.path.basename(path) not in known)
    else:
        added = []
    listed = [source_file(path, design, arguments) for path in design_files]
    files += listed[:1] + added + listed[1:]
    files += TRACE_FILES[BENCH_LEVEL[bench]]
    files += [source_file(path, design, arguments) for path in bench_files]
    seen = set()
    unique = []
    for path in files:
        full = os.path.realpath(os.path.join(REPO, path))
        if not os.path.isfile(full):
            raise Problem(f"{name} ({DESIGN_NAMES[design]}): {path} not found")
        if full not in seen:
            seen.add(full)
            unique.append(full)
    command = shlex.split(os.environ["BENCH_BUILD"]) + ["--top-module", bench, "--Mdir", os.path.join(folder, "obj"),
                                                         "-o", "bench", "-f", os.path.join(folder, "files.f")]
    digest = hashlib.sha256(shlex.join(command).encode())
    for path in unique:
        with open(path, "rb") as handle:
            digest.update(path.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    key = digest.hexdigest()
    binary = os.path.join(folder, "obj", "bench")
    key_path = os.path.join(folder, "build.key")
    if os.path.exists(key_path) and open(key_path).read().strip() == key and os.access(binary, os.X_OK):
        return binary, None

    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(unique) + "\n")
    began = time.monotonic()
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=REPO, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.access(binary, os.X_OK):
        raise Problem(f"{name} ({DESIGN_NAMES[design]}): build failed, see {folder}/build.log")
    with open(key_path, "w") as handle:
        handle.write(key + "\n")
    return binary, time.monotonic() - began


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(binary, plusargs, period, prefix):
    command = ([binary] + shlex.split(os.environ.get("BENCH_RUN_SEED", "")) + plusargs.split()
               + [f"+period_ns={period:g}", f"+port_trace={prefix}"])
    for stale in glob.glob(prefix + ".*"):
        os.remove(stale)
    began = time.monotonic()
    with open(prefix + ".log", "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=REPO, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(prefix + ".log") as log:
        lines = log.read().splitlines()
    if status != 0:
        verdict = f"exit {status}"
    elif "BENCH FAIL" in lines or "BENCH PASS" not in lines:
        verdict = "BENCH FAIL" if "BENCH FAIL" in lines else "no BENCH line"
    else:
        verdict = "BENCH PASS"
    return verdict, time.monotonic() - began


def check_environment():
    if not os.environ.get("BENCH_BUILD"):
        raise Problem("BENCH_BUILD, the bench build command of the tool settings, is not set")
    tool = shlex.split(os.environ["BENCH_BUILD"])[0]
    if not shutil.which(tool):
        raise Problem(f"simulator '{tool}' not found")
    if not os.environ.get("PDK_ROOT"):
        raise Problem("PDK_ROOT is not set")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_run(arguments):
    out = os.path.join(REPO, arguments.out)
    check_environment()
    sets = load_sets(arguments)
    standing_in = os.path.realpath(arguments.derivative_src) == os.path.realpath(arguments.reference_src)
    print(f"trace: 1.3 from {arguments.reference_src}, derivative from {arguments.derivative_src}"
          + (" (the 1.3 copy stands in)" if standing_in else ""))
    os.makedirs(out, exist_ok=True)

    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        jobs = {pool.submit(build, out, design, bench_set, arguments): (design, bench_set[0])
                for bench_set in sets for design in ("ref", "lp")}
        for job in concurrent.futures.as_completed(jobs):
            binaries[jobs[job]] = job.result()
    for (design, name), (_, seconds) in sorted(binaries.items()):
        made = "kept, sources unchanged" if seconds is None else f"{seconds:.0f} s"
        print(f"trace build {name} ({DESIGN_NAMES[design]}): {made}")

    runs = []
    for name, bench, _, _, plusargs_list, period in sets:
        for plusargs in plusargs_list:
            runs.append((f"{name}/{run_name(plusargs)}", name, BENCH_LEVEL[bench], plusargs, period))
    wanted = arguments.runs.split() if arguments.runs else None
    if wanted:
        runs = [run for run in runs if any(re.search(pattern, run[0]) for pattern in wanted)]
        if not runs:
            raise Problem(f"no run matches {arguments.runs}")

    # Longest first, from the times of the run before
    times_path = os.path.join(out, "times.json")
    before = {}
    if os.path.exists(times_path):
        with open(times_path) as handle:
            before = json.load(handle)
    runs.sort(key=lambda run: -before.get(run[0], 0.0))

    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        jobs = {}
        for label, name, level, plusargs, period in runs:
            folder = os.path.join(out, "runs", label.replace("/", os.sep))
            os.makedirs(folder, exist_ok=True)
            for design in ("ref", "lp"):
                job = pool.submit(simulate, binaries[(design, name)][0], plusargs, period,
                                  os.path.join(folder, design))
                jobs[job] = (label, design)
        for job in concurrent.futures.as_completed(jobs):
            label, design = jobs[job]
            outcomes[(label, design)] = job.result()

    failed = 0
    lines = []
    times = {}
    for label, name, level, plusargs, period in sorted(runs):
        folder = os.path.join(out, "runs", label.replace("/", os.sep))
        result = compare_run(level, os.path.join(folder, "ref"), os.path.join(folder, "lp"))
        (reference_verdict, reference_seconds) = outcomes[(label, "ref")]
        (derivative_verdict, derivative_seconds) = outcomes[(label, "lp")]
        times[label] = max(reference_seconds, derivative_seconds)
        for design, verdict in (("ref", reference_verdict), ("lp", derivative_verdict)):
            if verdict != "BENCH PASS":
                result["problems"].insert(0, f"{DESIGN_NAMES[design]} run: {verdict}, see {folder}/{design}.log")
                result["passed"] = False
        verdict = "pass" if result["passed"] else "FAIL"
        failed += not result["passed"]
        lines.append(f"trace {label}: {verdict}, {reference_seconds:.1f} s and {derivative_seconds:.1f} s")
        lines += describe(result)
        with open(os.path.join(folder, "result.json"), "w") as handle:
            json.dump({key: value for key, value in result.items() if key != "differences"}
                      | {"differences": result["differences"][:100], "seconds": [reference_seconds,
                                                                                 derivative_seconds]},
                      handle, indent=1)
    lines.append(f"trace: {len(runs) - failed} passed, {failed} failed")
    lines.append(f"trace: {'pass' if failed == 0 else 'FAIL'}")
    print("\n".join(lines))
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if not wanted:
        with open(times_path, "w") as handle:
            json.dump(times, handle, indent=1)
    return 1 if failed else 0


# The self-tests edit a recorded 1.3 trace, never the design, and compare the
# copy with the original. Each names the verdict it must get.
def command_selftest(arguments):
    out = os.path.join(REPO, arguments.out)
    check_environment()
    arguments.derivative_src = arguments.reference_src
    sets = {bench_set[0]: bench_set for bench_set in load_sets(arguments)}
    cases = [("top", "top", arguments.top_run, "lb_data"), ("tile", "tile", arguments.tile_run, "res_point")]
    for name, _, plusargs, _ in cases:
        if plusargs not in sets[name][4]:
            raise Problem(f"'{plusargs}' is not a sign-off run of set {name}")
    with concurrent.futures.ThreadPoolExecutor(len(cases)) as pool:
        jobs = {name: pool.submit(build, out, "ref", sets[name], arguments) for name, *_ in cases}
        binaries = {name: job.result()[0] for name, job in jobs.items()}
    status = 0
    for name, level, plusargs, port in cases:
        bench_set = sets[name]
        binary = binaries[name]
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        prefix = os.path.join(folder, "recorded")
        verdict, seconds = simulate(binary, plusargs, bench_set[5], prefix)
        if verdict != "BENCH PASS":
            raise Problem(f"{name} {plusargs}: {verdict}, see {prefix}.log")
        print(f"trace self-test {name}: recorded {plusargs} in {seconds:.1f} s")
        status |= selftest_level(level, prefix, folder, port)
    print(f"trace self-test: {'pass' if status == 0 else 'FAIL'}")
    return status


def selftest_level(level, prefix, folder, port):
    domain = "clk"
    qualifier = QUALIFIERS[port]
    original = Trace(f"{prefix}.{domain}")
    start = first_defined(original, RESETS[domain])
    if start is None or start == 0:
        raise Problem(f"{prefix}.{domain}: no edge before the reset acted")
    high = [run for run in ranges(original, qualifier, start, original.end) if run[2]]
    low = [run for run in ranges(original, qualifier, start, original.end) if not run[2]]
    if not high or not low:
        raise Problem(f"{prefix}.{domain}: {qualifier} is never both high and low")
    busy = high[len(high) // 2][0]
    idle = low[len(low) // 2][0]
    control = {"lb_data": "lb_valid", "res_point": "res_valid"}[port]

    def flip(cycle):
        def edit(trace):
            trace.set_field(cycle, port, trace.field(trace.at(cycle), port) ^ 1)
        return edit

    def before_reset(trace):
        trace.set_field(start - 1, control, trace.field(trace.at(start - 1), control) ^ 1)

    # A failure must show where it was made: the flipped bit first, and for
    # the delay an output as well as the inputs.
    tests = [("flip under valid", flip(busy), False, (busy, port)),
             ("flip with valid low", flip(idle), True, None),
             ("delay by one cycle", Trace.delay, False, "output"),
             ("output before reset", before_reset, True, None)]
    status = 0
    for number, (title, edit, passes, first) in enumerate(tests, 1):
        edited = f"{folder}/edit{number}"
        for other in DOMAINS[level]:
            trace = Trace(f"{prefix}.{other}")
            if other == domain:
                edit(trace)
            trace.write(f"{edited}.{other}")
        result = compare_run(level, prefix, edited)
        differences = [(cycle, name) for cycle, _, name, _, _ in result["differences"]]
        outputs = [(cycle, name) for cycle, name in differences if result["roles"].get(name) != "input"]
        shown = differences[:1] + [item for item in outputs[:1] if item not in differences[:1]]
        detail = result["problems"] + [f"{name} edge {cycle}" for cycle, name in shown]
        right = result["passed"] == passes
        if right and first == "output" and not outputs:
            right = False
            detail.insert(0, "no output differs")
        elif right and isinstance(first, tuple) and differences[:1] != [first]:
            right = False
            detail.insert(0, f"first difference is not {port} at edge {first[0]}")
        expected = "pass" if passes else "FAIL"
        got = "pass" if result["passed"] else "FAIL"
        where = f" at edge {busy if number == 1 else idle}" if number <= 2 else ""
        if right:
            print(f"trace self-test {level} {title}{where}: {got} as expected"
                  + (f" ({'; '.join(detail)})" if detail else ""))
        else:
            print(f"trace self-test {level} {title}{where}: FAIL, {got} where {expected} was expected"
                  + (f" ({'; '.join(detail)})" if detail else ""))
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description="Port traces of the derivative RTL against release 1.3.")
    parser.add_argument("command", choices=["run", "selftest"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference-src", required=True)
    parser.add_argument("--derivative-src")
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--tile-design", required=True)
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--derivative-configs", nargs=3, metavar=("TOP_DESIGN", "TILE_DESIGN", "TILE_CONFIG"),
                        help="the derivative's sign-off files, whose further runs are made too")
    parser.add_argument("--reference-builds", help="folder of the 1.3 bench builds, kept across outputs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--runs", default="", help="patterns of the run names to make, all by default")
    parser.add_argument("--top-run", default="+test=reset_transfer +seed=5 +verilator+rand+reset+2")
    parser.add_argument("--tile-run", default="+test=tile +seed=1")
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            if not arguments.derivative_src:
                raise Problem("--derivative-src is not given")
            return command_run(arguments)
        return command_selftest(arguments)
    except Problem as problem:
        print(f"trace: FAIL, {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
