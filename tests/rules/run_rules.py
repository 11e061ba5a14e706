#!/usr/bin/env python3
# Run from the project's root, which holds design.json.

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
MACROS = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")

# run name, image, plusargs, longest first
RUNS = (
    ("modes", "bench", ["+test=modes", "+rules_dones"]),
    ("workload", "bench", ["+test=workload", "+rules_dones"]),
    ("core_reset", "bench", ["+test=core_reset"]),
    ("repeat", "repeat", ["+case=deep_notch", "+rules_dones"]),
    ("idle", "bench", ["+test=idle", "+rules_idle_cycles=15000"]),
)
RUN_SECONDS = 300
BUILD_SECONDS = 600


class CannotRun(Exception):
    pass


def say(text):
    print(text, flush=True)


def models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    files = [library / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in MACROS]
    files.append(library / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files += [library / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    for path in files:
        if not path.is_file():
            raise CannotRun(f"model {path} does not exist")
    return files


def sources(rtl):
    design = json.loads((PROJECT / "design.json").read_text())
    files = [Path(rtl) / Path(name).name for name in design["files"]]
    bench = [PROJECT / name for name in design["bench"]["files"]]
    for path in files + bench:
        if not path.is_file():
            raise CannotRun(f"source {path} does not exist")
    return files, bench, design["bench"]["top"]


# Every optimisation is off: the main bench's initial block becomes one C++ function of about
# 100,000 lines, which takes minutes to compile optimised and half a minute without.
def build(image, top, inputs, folder, jobs):
    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not on PATH")
    objects = folder / image
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(objects), "--top-module", top, "-o", "sim", *map(str, inputs)]
    log = folder / f"build_{image}.log"
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=PROJECT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the {image} build ran past {BUILD_SECONDS} s (log {log})")
    if result.returncode != 0 or not (objects / "sim").is_file():
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        raise CannotRun(f"the {image} build failed (log {log}): {errors[0] if errors else 'no %Error line'}")
    return time.monotonic() - started


def build_images(rtl, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    files, bench, bench_top = sources(rtl)
    shared = [*models(), HERE / "rules_pkg.sv", *files, HERE / "rules_monitors.sv", HERE / "rules_bind.sv"]
    images = {"bench": (bench_top, shared + bench), "repeat": ("rules_repeat", shared + [HERE / "rules_repeat.sv"])}
    with ThreadPoolExecutor(len(images)) as pool:
        futures = {image: pool.submit(build, image, top, inputs, folder, max(1, jobs // len(images)))
                   for image, (top, inputs) in images.items()}
        seconds = {image: future.result() for image, future in futures.items()}
    say("rules: built " + ", ".join(f"{image} in {seconds[image]:.0f} s" for image in images))


# a run passes when the rules' verdict is its last line and, for the main bench, the bench passed too
def run(name, image, plusargs, folder):
    log = folder / f"{name}.log"
    command = [str(folder / image / "sim"), "+verilator+seed+1", "+verilator+quiet", *plusargs]
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=PROJECT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        output = result.stdout
        problem = None if result.returncode == 0 else f"exit code {result.returncode}"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        output = output if isinstance(output, str) else output.decode(errors="replace")
        problem = f"ran past {RUN_SECONDS} s"
    seconds = time.monotonic() - started
    log.write_text(output)
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith(("RULE FAIL", "BENCH FAIL"))]
    if problem is None and (not lines or lines[-1] != "RULES PASS"):
        problem = "no RULES PASS as its last line"
    if problem is None and image == "bench" and "BENCH PASS" not in lines:
        problem = "no BENCH PASS"
    first = failures[0] if failures else problem
    rules = [line for line in lines if line.startswith("RULE FAIL")]
    return {"name": name, "passed": not failures and problem is None, "first": first, "seconds": seconds,
            "rule": rules[0] if rules else None, "log": log}


def run_all(folder, jobs):
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda entry: run(*entry, folder), RUNS))
    for result in results:
        verdict = "passes" if result["passed"] else f"FAILS: {result['first']}"
        say(f"rules: {result['name']} {verdict} ({result['seconds']:.0f} s, log {result['log']})")
    return results


def bench(arguments):
    folder = Path(arguments.build)
    build_images(PROJECT / "rtl", folder, arguments.jobs)
    results = run_all(folder, arguments.jobs)
    failed = [result for result in results if not result["passed"]]
    say(f"rules: {len(results) - len(failed)} of {len(results)} runs pass")
    return not failed


# each patch is applied to a copy of rtl/, and the bench must fail on it with a rule's own failure
def survivors(arguments):
    patches = sorted((HERE / "survivors").glob("*.patch"))
    if not patches:
        raise CannotRun(f"no patches in {HERE / 'survivors'}")
    caught = 0
    for patch in patches:
        folder = Path(arguments.build) / "survivors" / patch.stem
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copytree(PROJECT / "rtl", folder / "rtl")
        applied = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(folder), "-i",
                                  str(patch)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if applied.returncode != 0:
            say(f"survivor {patch.stem}: the patch does not apply: {applied.stdout.strip()}")
            continue
        say(f"survivor {patch.stem}: {patch.read_text().splitlines()[0]}")
        try:
            build_images(folder / "rtl", folder, arguments.jobs)
        except CannotRun as error:
            say(f"survivor {patch.stem}: {error}")
            continue
        results = run_all(folder, arguments.jobs)
        hits = [result for result in results if result["rule"]]
        if hits:
            caught += 1
            say(f"survivor {patch.stem}: caught by {', '.join(hit['name'] for hit in hits)}; first failing line, "
                f"{hits[0]['name']}: {hits[0]['rule']}")
        else:
            say(f"survivor {patch.stem}: NOT CAUGHT, every run passes its rules")
    say(f"rules: {caught} of {len(patches)} survivors caught")
    return caught == len(patches)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/rules")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--survivors", action="store_true", help="run the bench on each patched copy of rtl/")
    arguments = parser.parse_args()
    try:
        passed = survivors(arguments) if arguments.survivors else bench(arguments)
    except CannotRun as error:
        say(f"rules: cannot run: {error}")
        passed = False
    if arguments.survivors:
        say("SURVIVORS CAUGHT" if passed else "SURVIVORS MISSED")
    else:
        say("RULES PASS" if passed else "RULES FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
