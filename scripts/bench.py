#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ICG_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def passed(log):
    # Verilator's own closing lines start with "- ".
    lines = [line.strip() for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    trouble = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line]
    return bool(lines) and not trouble and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/bench")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="run names or plusargs containing this text")
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    config = tomllib.loads(Path("signoff/rdoq.toml").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    icg_model = str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / ICG_MODEL)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # BUILD
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"],
               "-j", str(args.jobs), "--Mdir", str(out / "obj"),
               *design["files"], *models, icg_model, *bench["files"]]
    with open(out / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        print(f"bench: build failed, see {out / 'build.log'}")
        print("0 passed, 1 failed")
        return 1

    # RUNS
    program = out / "obj" / f"V{bench['top']}"
    results = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        if args.only and args.only not in name:
            continue
        start = time.monotonic()
        try:
            done = subprocess.run([str(program), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"],
                                  capture_output=True, text=True, timeout=300)
            text, code = done.stdout + done.stderr, done.returncode
        except subprocess.TimeoutExpired as expired:
            text, code = (expired.stdout or b"").decode(errors="replace") + "\nbench: timed out after 300 s\n", -1
        (out / f"{name}.log").write_text(text)
        ok = code == 0 and passed(text)
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<50} {time.monotonic() - start:6.1f} s")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
