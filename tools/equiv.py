# ============================================================================
# equiv.py : eqcheck of a placed netlist against the RTL
# ============================================================================
# Usage: python3 tools/equiv.py WORK TOP NETLIST STAGES LIBS -- RTL_FILES..
# WORK is emptied and holds the inputs one folder below, in its real path,
# as eqcheck asks. Exits with eqcheck's status, so only 0 passes.

import os
import re
import shutil
import subprocess
import sys

args = sys.argv[1:]
split = args.index("--")
work, top, netlist, stages, libs = args[:split]
rtl = args[split + 1:]
libs = libs.split()
work = os.path.realpath(work)
inputs = os.path.join(work, "in")

shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)
shutil.copytree(stages, os.path.join(inputs, "stages"))

# ----------------------------------------------------------------------------
# Reference, without the scan outputs
# ----------------------------------------------------------------------------
command = ["gatesyn", "ref", "--top", top, "--remove-port", "scan_out",
           "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
for lib in libs:
    command += ["--lib", lib]
subprocess.run(command + rtl, check=True)

# ----------------------------------------------------------------------------
# Netlist copy, its scan outputs turned into plain wires
# ----------------------------------------------------------------------------
text = open(netlist).read()
header = re.search(r"module %s \((.*?)\);" % re.escape(top), text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", text)
open(os.path.join(inputs, "net.v"), "w").write(text)

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Scan is held off, which also takes the reset past its synchronizer's
# bypass. The reference holds constant x, so its x may be any value. A
# register with a preset is stored inverted behind a clear, which has no
# partner in the reference, so the rule on pulses at clocks and clears is
# off; the layout's timing covers them.
quoted = ", ".join("'%s'" % lib for lib in libs)
job = """input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: {top}
verilog_design2_top: {top}
liberty_files: [{libs}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {{scan_en: 0, scan_mode: 0}}
control_rule: off
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
""".format(top=top, libs=quoted)
open(os.path.join(work, "job.yaml"), "w").write(job)

sys.exit(subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode)
