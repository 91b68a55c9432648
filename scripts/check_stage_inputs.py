#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from stage_inputs import FLOW_STAGES, REQUIRED, PLATFORM, DESIGN

CHECKOUT = ["Makefile", "rtl", "constraints", "flow", "eco", "scripts/stage_inputs.py"]
SETTING = "DONT_USE_CELLS=*x1p*_ASAP7*"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# a change of content that each case makes, and the stage at which the restamp must stop
CASES = [
    {"name": "unchanged", "change": None, "stop": None},
    {"name": "global_route_hook", "change": "flow/pre_global_route.tcl", "stop": "grt"},
    {"name": "rtl", "change": "rtl/bernina_cse.sv", "stop": "synth"},
    {"name": "flow_config", "change": "flow/config.mk", "stop": "synth"},
    {"name": "flow_config_after_build", "change": "flow/config.mk", "stop": "synth", "built_after_checkout": True},
    {"name": "sourced_place_script", "change": "flow/scan_ends.tcl", "stop": "place"},
    {"name": "unrecorded_clock_tree", "change": None, "drop_record": "cts", "stop": "cts", "kept": [],
     "redo": "synth", "says": "cts has no record, every date is left to make"},
    {"name": "placement_in_part", "change": None, "until": "results/3_3_place_gp.odb", "stop": "place",
     "kept": ["synth", "floorplan", "place"], "redo": "place",
     "says": "place is built up to results/3_3_place_gp.odb, make goes on from there"},
    {"name": "repair_unchanged", "stage": "route-repair", "change": None, "current": True},
    {"name": "repair_script", "stage": "route-repair", "change": "flow/route_repair.tcl", "current": False},
    {"name": "repair_start", "stage": "route-repair", "change": "start", "current": False},
    {"name": "repair_after_place_hook", "stage": "route-repair", "change": "flow/post_place.tcl", "current": False},
    {"name": "eco_unchanged", "stage": "eco", "change": None, "current": True},
    {"name": "eco_script", "stage": "eco", "change": "eco/eco.tcl", "current": False},
    {"name": "eco_patched_rtl", "stage": "eco", "change": "eco_rtl", "current": False},
    {"name": "eco_after_repair_script", "stage": "eco", "change": "flow/route_repair.tcl", "current": False},
]

# databases that each of the project's own stages reads, by variant
STARTS = {"route-repair": [("base", "results/6_final.odb"), ("base", "results/6_final.sdc"),
                           ("base", "results/6_final.spef")],
          "eco": [("repaired", "results/6_final.odb"), ("repaired", "results/6_final.sdc"),
                  ("base", "results/1_synth.odb"), ("eco", "results/1_synth.odb")]}

# stand-in files of each stage beyond the make chain
EXTRA_FILES = {"synth": ["logs/1_2_yosys.log", "reports/synth_stat.txt", "objects/copyright.txt"],
               "floorplan": ["logs/2_1_floorplan.log"], "place": ["logs/3_3_place_gp.log"],
               "cts": ["logs/4_1_cts.log"], "grt": ["logs/5_1_grt.log", "results/route.guide"],
               "route": ["logs/5_2_route.log", "reports/5_route_drc.rpt"],
               "final": ["reports/final_all.webp.png", "results/6_final.spef"]}


def copy_checkout(target):
    if target.exists():
        shutil.rmtree(target)
    for part in CHECKOUT:
        source = ROOT / part
        if source.is_dir():
            shutil.copytree(source, target / part, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (target / part).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, target / part)
    now = time.time_ns()
    for file in target.rglob("*"):
        os.utime(file, ns=(now, now))


def variant_path(work, name, variant="base"):
    folder, rest = name.split("/", 1)
    return work / folder / PLATFORM / DESIGN / variant / rest


# stand-ins of a built base variant and its repair, a day old, each stage after the one ahead of it
def make_results(work):
    start = time.time_ns() - 86400 * 10**9
    index = 0
    stages = [(stage, "base") for stage in FLOW_STAGES] + [("route-repair", "repaired"), ("synth", "eco"),
                                                           ("eco", "eco")]
    for stage, variant in stages:
        for name in REQUIRED[stage] + EXTRA_FILES.get(stage, []):
            path = variant_path(work, name, variant)
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(name)
            stamp = start + index * 10**9
            os.utime(path, ns=(stamp, stamp))
            index += 1


def project_arguments(stage, work, eco_rtl):
    if stage == "route-repair":
        arguments = ["--kind", "route-repair", "--variant", "repaired"]
    else:
        arguments = ["--kind", "eco", "--variant", "eco", "--rtl", str(eco_rtl)]
    for variant, name in STARTS[stage]:
        arguments += ["--start", str(variant_path(work, name, variant))]
    return arguments


def stage_inputs(checkout, work, *arguments):
    command = [sys.executable, str(checkout / "scripts/stage_inputs.py"), *arguments, "--work", str(work),
               "--setting", SETTING]
    return subprocess.run(command, capture_output=True, text=True)


# The stage of each step that the flow's make would run for its final report. Each step calls make
# again, which -n would still run, so the steps are printed in its place.
def flow_steps(checkout, work):
    command = ["make", "-n", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile",
               f"DESIGN_CONFIG={checkout}/flow/config.mk", f"WORK_HOME={work}", "FLOW_VARIANT=base",
               "UNSET_AND_MAKE=echo redo", str(variant_path(work, "logs/6_report.log"))]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make -n returned {result.returncode}: {result.stderr.strip()[-400:]}")
    steps = []
    for line in result.stdout.splitlines():
        match = re.match(r"^echo redo do-(\S+)", line)
        if "clock_period.txt" in line or (match and match.group(1).startswith("yosys")):
            steps.append("synth")
        elif match:
            step = match.group(1)
            prefix = {"1": "synth", "2": "floorplan", "3": "place", "4": "cts", "6": "final"}
            steps.append("grt" if step.startswith("5_1") else "route" if step.startswith("5_")
                         else prefix[step[0]])
    return steps


def dates(work):
    return {path: path.stat().st_mtime_ns for path in work.rglob("*") if path.is_file()}


def prepare(case, scratch, recorded):
    checkout = scratch / f"checkout_{case['name']}"
    work = scratch / f"work_{case['name']}"
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(recorded, work)
    time.sleep(0.01)
    copy_checkout(checkout)
    if case.get("drop_record"):
        variant_path(work, f"results/.inputs/{case['drop_record']}").unlink()

    # a stage built up to a file, as global placement alone leaves it
    if case.get("until"):
        names = REQUIRED[case["stop"]]
        for name in names[names.index(case["until"]) + 1:]:
            variant_path(work, name).unlink()
        result = stage_inputs(checkout, work, "record", "--stage", case["stop"], "--until", case["until"])
        if result.returncode != 0:
            raise RuntimeError(f"record --until returned {result.returncode}: {result.stderr.strip()}")

    # results built on the same day as the checkout, so that make alone sees nothing to redo
    if case.get("built_after_checkout"):
        newest_source = max(path.stat().st_mtime_ns for path in checkout.rglob("*"))
        files = [path for path in work.rglob("*") if path.is_file()]
        shift = newest_source - min(path.stat().st_mtime_ns for path in files) + 10**9
        for path in files:
            stamp = path.stat().st_mtime_ns + shift
            os.utime(path, ns=(stamp, stamp))

    eco_rtl = scratch / f"eco_rtl_{case['name']}"
    if eco_rtl.exists():
        shutil.rmtree(eco_rtl)
    shutil.copytree(scratch / "eco_rtl", eco_rtl)
    if case["change"] == "start":
        variant, name = STARTS[case.get("stage", "route-repair")][0]
        with open(variant_path(work, name, variant), "a") as stream:
            stream.write("routed again")
    elif case["change"] == "eco_rtl":
        with open(eco_rtl / "bernina_cse.sv", "a") as stream:
            stream.write("\n// changed\n")
    elif case["change"]:
        with open(checkout / case["change"], "a") as stream:
            stream.write("\n// changed\n" if case["change"].endswith(".sv") else "\n# changed\n")
    return checkout, work, eco_rtl


# the repair after routing and the ECO, each skipped exactly while its record holds
def run_project_case(case, scratch, recorded):
    stage = case["stage"]
    checkout, work, eco_rtl = prepare(case, scratch, recorded)
    result = stage_inputs(checkout, work, "current", "--stage", stage, *project_arguments(stage, work, eco_rtl))
    if result.returncode not in (0, 1):
        return [f"current returned {result.returncode}: {result.stderr.strip()}"]
    if case["current"]:
        if result.returncode != 0 or f"{stage} is current" not in result.stdout:
            return [f"the stage is run, expected to be skipped: {result.stdout.strip()}"]
        return []
    if result.returncode != 1:
        return [f"the stage is skipped, expected to run: {result.stdout.strip()}"]
    if not re.search(rf"{stage} is run, since .* changed", result.stdout):
        return [f"no line names a change: {result.stdout.strip()}"]
    return []


def run_case(case, scratch, recorded):
    if case.get("stage") in STARTS:
        return run_project_case(case, scratch, recorded)
    checkout, work, _ = prepare(case, scratch, recorded)
    newest_source = max(path.stat().st_mtime_ns for path in checkout.rglob("*"))
    before = dates(work)

    result = stage_inputs(checkout, work, "restamp")
    if result.returncode != 0:
        return [f"restamp returned {result.returncode}: {result.stderr.strip()}"]
    faults = []
    stop = case["stop"]
    expected = case.get("kept", FLOW_STAGES if stop is None else FLOW_STAGES[:FLOW_STAGES.index(stop)])
    kept = re.findall(r"^stage inputs: (\S+) kept", result.stdout, re.M)
    if kept != expected:
        faults.append(f"stages kept {kept or 'none'}, expected {expected or 'none'}")
    says = case.get("says")
    if says is None and stop is not None:
        says = f"{stop} is redone" + (f", since .*{re.escape(case['change'])} changed" if case["change"] else "")
    if says and not re.search(rf"^stage inputs: {says}", result.stdout, re.M):
        faults.append(f"no line says '{says}'")

    # kept stages dated after the sources, in stage order; later stages untouched
    after = dates(work)
    previous = newest_source
    for stage in FLOW_STAGES:
        stamps = [after[variant_path(work, name)] for name in REQUIRED[stage] if variant_path(work, name) in after]
        if stage in expected:
            if min(stamps) <= previous:
                faults.append(f"{stage} is not dated after the sources and the stage ahead of it")
            previous = max(stamps)
        elif stop is not None and (FLOW_STAGES.index(stage) > FLOW_STAGES.index(stop) or not case["change"]):
            moved = [name for name in REQUIRED[stage] if variant_path(work, name) in after and
                     after[variant_path(work, name)] != before[variant_path(work, name)]]
            if moved:
                faults.append(f"{stage} was touched ({moved[0]})")

    steps = flow_steps(checkout, work)
    first = steps[0] if steps else None
    redo = case.get("redo", stop)
    if first != redo:
        faults.append(f"the flow's make starts at {first or 'nothing'}, expected {redo or 'nothing'}")
    if redo is not None and any(FLOW_STAGES.index(step) < FLOW_STAGES.index(redo) for step in steps):
        faults.append(f"the flow's make redoes a stage ahead of {redo}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Restamp of stand-in results after a fresh checkout.")
    parser.add_argument("scratch")
    parser.add_argument("--cases", help="JSON list of cases in place of the standard ones")
    args = parser.parse_args()
    cases = json.loads(Path(args.cases).read_text()) if args.cases else CASES

    scratch = Path(args.scratch).resolve()
    if scratch.exists():
        shutil.rmtree(scratch)
    recorded = scratch / "recorded"
    copy_checkout(scratch / "checkout")
    make_results(recorded)
    shutil.copytree(ROOT / "rtl", scratch / "eco_rtl")
    with open(scratch / "eco_rtl/bernina_cse.sv", "a") as stream:
        stream.write("\n// patched\n")
    records = [["--stage", "final"],
               ["--stage", "route-repair", *project_arguments("route-repair", recorded, None)],
               ["--stage", "eco", *project_arguments("eco", recorded, scratch / "eco_rtl")]]
    for arguments in records:
        result = stage_inputs(scratch / "checkout", recorded, "record", *arguments)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(f"FAIL record {arguments[1]}: {result.stderr.strip()}")
            return 1

    failed = 0
    for case in cases:
        try:
            faults = run_case(case, scratch, recorded)
        except (RuntimeError, OSError, KeyError, IndexError) as error:
            faults = [f"did not run: {error}"]
        if faults:
            failed += 1
            print(f"FAIL {case['name']}: {'; '.join(faults)}")
        else:
            print(f"PASS {case['name']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
