#!/usr/bin/env python3
# Run from the repository root: python3 scripts/check_reset_x.py [--root DIR] [--out DIR]

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CONTROL_OUTPUTS = (
    "beam_valid",
    "scan_out",
    "s_axi_awready",
    "s_axi_wready",
    "s_axi_bvalid",
    "s_axi_bresp",
    "s_axi_arready",
    "s_axi_rvalid",
    "s_axi_rresp",
)
EVENTS = ("rst_n_rise", "axi_aresetn_rise", "core_judged", "axi_judged", "trigger")
LEAST_SAMPLES = 1000
COMPILE_TIMEOUT_S = 120
RUN_TIMEOUT_S = 300

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent))
parser.add_argument("--out", default=None)
args = parser.parse_args()

root = Path(args.root).resolve()
out = Path(args.out).resolve() if args.out else root / "build" / "checks" / "reset_x"


def fail(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


# tools and sources
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
kit_sources = [
    kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]

file_list = root / "rtl" / "files.f"
if not file_list.is_file():
    fail(f"{file_list} missing")
rtl_sources = [root / line.strip() for line in file_list.read_text().splitlines() if line.strip()]
harness = root / "tests" / "cases" / "reset_x" / "reset_x_tb.sv"

for source in kit_sources + rtl_sources + [harness]:
    if not source.is_file():
        fail(f"{source} missing")

# compile and run
out.mkdir(parents=True, exist_ok=True)
image = out / "reset_x.vvp"
compile_log = out / "compile.log"
run_log = out / "run.log"
image.unlink(missing_ok=True)

command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(image)]
command += [str(source) for source in rtl_sources + kit_sources + [harness]]
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"iverilog timed out after {COMPILE_TIMEOUT_S} s")
compile_log.write_text(result.stdout + result.stderr)
if result.returncode != 0 or not image.is_file():
    fail(f"iverilog exited with {result.returncode}, see {compile_log}")

try:
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"vvp timed out after {RUN_TIMEOUT_S} s")
run_log.write_text(result.stdout + result.stderr)
if result.returncode != 0:
    fail(f"vvp exited with {result.returncode}, see {run_log}")

# parse, every line must be known
events = {}
outputs = {}
done = False
problems = []
for line in result.stdout.splitlines():
    if match := re.fullmatch(r"EVENT (\w+) (\d+)", line):
        events[match.group(1)] = int(match.group(2))
    elif match := re.fullmatch(r"OUTPUT (\w+) samples=(\d+) unknown=(\d+) high=(\d+) first=(-?\d+)", line):
        outputs[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    elif re.fullmatch(r"DONE \d+", line):
        done = True
    elif re.fullmatch(r".*\$finish called at \d+ \(\w+\)", line):
        pass
    else:
        problems.append(f"unparsed line in {run_log}: {line!r}")
for line in result.stderr.splitlines():
    problems.append(f"simulator error output: {line!r}")

if not done:
    problems.append("simulation did not reach its end")
for event in EVENTS:
    if event not in events:
        problems.append(f"event {event} missing")

# verdicts
failed = bool(problems)
for name in CONTROL_OUTPUTS:
    if name not in outputs:
        print(f"FAIL {name:14s} not reported")
        failed = True
        continue
    samples, unknown, high, first = outputs[name]
    if samples < LEAST_SAMPLES:
        print(f"FAIL {name:14s} only {samples} samples judged, {LEAST_SAMPLES} needed")
        failed = True
    elif unknown:
        print(f"FAIL {name:14s} X or Z in {unknown} of {samples} samples, first at {first} ns")
        failed = True
    else:
        print(f"pass {name:14s} known in all {samples} samples")

if "beam_valid" in outputs and outputs["beam_valid"][2] == 0:
    problems.append("beam_valid never rose, so the trigger was not taken")
for problem in problems:
    print(f"FAIL {problem}")

if events:
    print("events (ns): " + ", ".join(f"{name} {time}" for name, time in events.items()))
print("FAIL" if failed or problems else "PASS")
sys.exit(1 if failed or problems else 0)
