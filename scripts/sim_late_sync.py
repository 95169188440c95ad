#!/usr/bin/env python3
# START trials of the testbench with synchronizers that resolve late, from a top that forces their first stages

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Late on one side, on both, and mixed across a crossing's flag and toggle
SETS = ["core", "fabric", "core,fabric", "start,done", "core_reset,core_active", "fabric_reset"]
TESTS = ["+test=core_reset_start +case=one_word +seed=9", "+test=fabric_reset_start +case=three_word +seed=10"]

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
design = json.loads(Path("design.json").read_text())
bench = design["bench"]
sources = [*arguments.models, *design["files"], *bench["files"], "tb/late_sync_tb.sv"]

# The bench's main process is one long function, so it is compiled without optimisation, which takes a minute
# against several.
build = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", str(arguments.jobs),
         "--MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--Mdir", str(work / "obj"), "--top-module", "edec_late_tb",
         "-o", "late_sync", *sources]
with open(work / "build.log", "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
        print(f"sim_late_sync: the build failed, see {work / 'build.log'}")
        sys.exit(1)

period = design["clocks"][0]["period_ns"]


def run(index, plusargs, late):
    log = work / f"run{index}.log"
    argv = [str(work / "obj" / "late_sync"), *plusargs.split(), f"+late_sync={late}", f"+period_ns={period}"]
    with open(log, "w") as handle:
        subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT)
    verdicts = [line for line in log.read_text().splitlines() if line.startswith("BENCH")]
    verdict = verdicts[0] if verdicts else "BENCH FAIL: no verdict"
    return f"{'PASS' if verdict == 'BENCH PASS' else 'FAIL'} {plusargs} +late_sync={late}: {verdict} ({log})"


runs = [(plusargs, late) for late in SETS for plusargs in TESTS]
with ThreadPoolExecutor(arguments.jobs) as pool:
    results = list(pool.map(lambda item: run(item[0], *item[1]), enumerate(runs)))
for result in results:
    print(result)
if any(result.startswith("FAIL") for result in results):
    print("sim_late_sync: fail")
    sys.exit(1)
print("sim_late_sync: pass")
