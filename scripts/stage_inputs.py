#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = "asap7"
DESIGN = "bernina_cse"

FLOW_STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final"]
PROJECT_STAGES = ["route-repair", "eco"]
KINDS = {
    "flow": FLOW_STAGES,
    "route-repair": ["route-repair"],
    "eco": ["synth", "eco"],
}

# files of each flow stage by folder; a file goes to the latest stage whose pattern it matches
STAGE_FILES = {
    "synth": {"results": ["1_*", "clock_period.txt", "mem*.json"], "logs": ["1_*"],
              "reports": ["synth_*"], "objects": ["*"]},
    "floorplan": {"results": ["2_*"], "logs": ["2_*"], "reports": ["2_*"]},
    "place": {"results": ["3_*"], "logs": ["3_*"], "reports": ["3_*"]},
    "cts": {"results": ["4_*"], "logs": ["4_*"], "reports": ["4_*"]},
    "grt": {"results": ["5_1_*", "route.guide"], "logs": ["5_1_*"], "reports": ["5_1_*", "congestion*"]},
    "route": {"results": ["5_2_*", "5_3_*", "5_route*"], "logs": ["5_2_*", "5_3_*"],
              "reports": ["5_route*", "drt_*"]},
    "final": {"results": ["6_*"], "logs": ["6_*"], "reports": ["6_*", "final_*", "cts_*"],
              "objects": ["klayout*"]},
}

# every file in the flow's make chain of a stage; one that is missing makes the stage not current
REQUIRED = {
    "synth": ["results/clock_period.txt", "results/1_1_yosys_canonicalize.rtlil", "results/1_2_yosys.v",
              "results/1_2_yosys.sdc", "results/1_synth.odb", "results/1_synth.sdc"],
    "floorplan": ["results/2_1_floorplan.odb", "results/2_1_floorplan.sdc", "results/2_2_floorplan_macro.odb",
                  "results/2_3_floorplan_tapcell.odb", "results/2_4_floorplan_pdn.odb",
                  "results/2_floorplan.odb", "results/2_floorplan.sdc"],
    "place": ["results/3_1_place_gp_skip_io.odb", "results/3_2_place_iop.odb", "results/3_3_place_gp.odb",
              "results/3_4_place_resized.odb", "results/3_5_place_dp.odb", "results/3_place.odb",
              "results/3_place.sdc"],
    "cts": ["results/4_1_cts.odb", "results/4_cts.odb", "results/4_cts.sdc"],
    "grt": ["results/5_1_grt.odb", "results/5_1_grt.sdc"],
    "route": ["results/5_2_route.odb", "results/5_3_fillcell.odb", "results/5_route.odb", "results/5_route.sdc"],
    "final": ["results/6_1_fill.odb", "results/6_1_fill.sdc", "results/6_final.sdc", "logs/6_report.log",
              "results/6_final.odb", "results/6_final.v", "results/6_final.def", "results/6_1_merged.gds",
              "results/6_final.gds", "objects/klayout_tech.lef", "objects/klayout.lyt"],
    "route-repair": ["results/6_1_fill.odb", "results/6_final.sdc", "logs/6_report.log",
                     "results/6_final.odb", "results/6_final.gds"],
    "eco": ["results/6_1_fill.odb", "results/6_final.sdc", "logs/6_report.log",
            "results/6_final.odb", "results/6_final.gds"],
}

# the run scripts and the Makefile targets of each of the project's own stages
PROJECT_SCRIPTS = {"route-repair": ["flow/route_repair.tcl"], "eco": ["eco/eco.tcl", "eco/eco_route.tcl"]}
PROJECT_TARGETS = {"route-repair": ["do-route-repair-stage"], "eco": ["do-eco-stage", "do-eco-edit", "do-eco-route"]}

# The gate-level checks read results and feed nothing back into the flow.
NOT_FLOW_INPUTS = {"flow/checks.mk"}

# folders, and thread counts, so that a stage built at another count is kept
IGNORED_SETTINGS = {"NUM_CORES", "ROUTE_CORES", "FLOW_VARIANT", "WORK_HOME", "FLOW_HOME", "DESIGN_CONFIG",
                    "CSE_ROOT", "RESULTS_DIR", "LOG_DIR", "REPORTS_DIR", "OBJECTS_DIR", "TMPDIR"}

FLOW_HOME_PARTS = ["Makefile", "scripts", "util", f"platforms/{PLATFORM}", "platforms/common"]
TOOLS = {"openroad": ["openroad", "-version"], "yosys": ["yosys", "-V"], "klayout": ["klayout", "-v"]}
ORFS_FOLDERS = {"SCRIPTS_DIR", "PLATFORM_DIR", "UTILS_DIR"}
# platform files named by their own variable, inside the platform folder that synthesis covers
PLATFORM_FILES = {"FASTROUTE_TCL"}

# date given to the files of a stage whose inputs changed, so that make redoes it
STALE_TIME_NS = 946684800 * 10**9
STEP_NS = 1000


class InputError(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_files(path):
    if path.is_file():
        return [path]
    files = []
    for folder, subfolders, names in os.walk(path):
        subfolders[:] = sorted(name for name in subfolders if name != "__pycache__")
        files += [Path(folder) / name for name in sorted(names) if not name.endswith(".pyc")]
    return files


def tree_hash(path):
    digest = hashlib.sha256()
    for file in tree_files(path):
        digest.update(f"{file.relative_to(path) if file != path else file.name}\0{file_hash(file)}\n".encode())
    return digest.hexdigest()


def chain_hash(inputs):
    digest = hashlib.sha256()
    for name in sorted(inputs):
        digest.update(f"{name}\0{inputs[name]}\n".encode())
    return digest.hexdigest()


def repository_name(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def logical_lines(text):
    return text.replace("\\\n", " ").splitlines()


class Project:
    def __init__(self, flow_home, rtl, settings, work):
        self.flow_home = Path(flow_home)
        self.work = work
        self.rtl = Path(rtl)
        self.settings = settings
        self.makefile = (ROOT / "Makefile").read_text()
        self.config = self.read_config()
        self.stage_tags = self.read_stage_tags()
        self.owner = self.assign_files()

    # config.mk: variable and the repository files that it names
    def read_config(self):
        config = {}
        assignment = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=(.*)$")
        for line in logical_lines((ROOT / "flow/config.mk").read_text()):
            match = assignment.match(line)
            if not match:
                continue
            name, value = match.groups()
            paths = re.findall(r"\$\(CSE_ROOT\)/([\w./-]+)", value)
            config.setdefault(name, [])
            config[name] += [path for path in paths if "*" not in path]
        return config

    # flow stages that read each variable, as OpenROAD-flow-scripts lists them
    def read_stage_tags(self):
        tags = {}
        name = None
        in_stages = False
        for line in (self.flow_home / "scripts/variables.yaml").read_text().splitlines():
            match = re.match(r"^([A-Z][A-Z0-9_]*):\s*$", line)
            if match:
                name, in_stages = match.group(1), False
                tags[name] = []
            elif re.match(r"^  stages:", line):
                in_stages = True
            elif re.match(r"^  \S", line):
                in_stages = False
            elif in_stages and name:
                match = re.match(r"^    - (\S+)", line)
                if match:
                    tags[name].append(match.group(1))
        if not tags:
            raise InputError(f"no variables read from {self.flow_home}/scripts/variables.yaml")
        return tags

    def variable_stage(self, name):
        stages = [tag for tag in self.stage_tags.get(name, []) if tag in FLOW_STAGES]
        if not stages or "All" in self.stage_tags.get(name, []):
            return "synth"
        return min(stages, key=FLOW_STAGES.index)

    # the file and every file that it sources, followed to the end
    def follow(self, path, seen=None):
        seen = set() if seen is None else seen
        if path in seen:
            return []
        seen.add(path)
        found = [path]
        if path.suffix not in (".tcl", ".sdc"):
            return found
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = re.match(r"^\s*(?:log_cmd\s+)?source\s+(.+?)\s*$", line)
            if not match:
                continue
            target = self.source_target(path.parent, match.group(1).strip())
            if target is None:
                raise InputError(f"{repository_name(path)}:{number}: cannot follow '{line.strip()}'")
            if target != "flow":
                found += self.follow(target, seen)
        return found

    def source_target(self, folder, argument):
        match = re.fullmatch(r"\[file join \[file dirname \[info script\]\] ([\w./-]+)\]", argument)
        if match:
            return folder / match.group(1)
        match = re.fullmatch(r"\[file join \$::env\(CSE_ROOT\) ([\w./ -]+)\]", argument)
        if match:
            return ROOT.joinpath(*match.group(1).split())
        match = re.fullmatch(r"\$::env\((\w+)\)(/[\w./-]+)?", argument)
        if match:
            name, rest = match.groups()
            if name in ORFS_FOLDERS or name in PLATFORM_FILES:
                return "flow"
            paths = self.config.get(name, [])
            if rest is None and len(paths) == 1:
                return ROOT / paths[0]
            return None
        if re.fullmatch(r"/[\w./-]+", argument):
            return Path(argument)
        return None

    # Each file belongs to the earliest stage that reads it. A file of flow/ that no stage is seen
    # to read goes to synthesis, so that a change of it redoes everything.
    def assign_files(self):
        readers = {}

        def claim(stage, path):
            for file in self.expand(path):
                for found in self.follow(file):
                    readers.setdefault(Path(os.path.abspath(found)), set()).add(stage)

        for path in ("rtl", "constraints", "flow/config.mk"):
            claim("synth", ROOT / path)
        for name, paths in self.config.items():
            for path in paths:
                claim(self.variable_stage(name), ROOT / path)
        for stage in PROJECT_STAGES:
            for script in PROJECT_SCRIPTS[stage]:
                claim(stage, ROOT / script)
        claim("eco", ROOT / "eco")
        for file in tree_files(ROOT / "flow"):
            if repository_name(file) not in NOT_FLOW_INPUTS and Path(os.path.abspath(file)) not in readers:
                claim("synth", file)
        order = FLOW_STAGES + PROJECT_STAGES
        return {file: min(stages, key=order.index) for file, stages in readers.items()}

    def expand(self, path):
        path = Path(os.path.abspath(path))
        if not path.exists():
            raise InputError(f"{repository_name(path)} is named as an input but does not exist")
        return tree_files(path) if path.is_dir() else [path]

    def work_name(self, path):
        path = Path(os.path.abspath(path))
        try:
            return str(path.relative_to(Path(os.path.abspath(self.work))))
        except ValueError:
            return repository_name(path)

    def flow_home_hash(self):
        digest = hashlib.sha256()
        for part in FLOW_HOME_PARTS:
            path = self.flow_home / part
            if not path.exists():
                raise InputError(f"{path} does not exist")
            digest.update(f"{part}\0{tree_hash(path)}\n".encode())
        return digest.hexdigest()

    def tool_versions(self):
        versions = {}
        for name, command in TOOLS.items():
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise InputError(f"'{' '.join(command)}' did not run: {error}")
            if result.returncode != 0:
                raise InputError(f"'{' '.join(command)}' returned {result.returncode}")
            versions[f"tool {name}"] = hashlib.sha256(result.stdout.strip().encode()).hexdigest()
        return versions

    def makefile_text(self, pattern):
        lines = logical_lines(self.makefile)
        for index, line in enumerate(lines):
            if re.match(pattern, line):
                body = [line]
                for following in lines[index + 1:]:
                    if not following.startswith("\t"):
                        break
                    body.append(following)
                return hashlib.sha256("\n".join(body).encode()).hexdigest()
        raise InputError(f"no '{pattern}' in the Makefile")

    def environment_settings(self):
        names = set(self.stage_tags) | set(self.config) | {"GANG_WIDTH"}
        settings = {}
        for name in sorted(names - IGNORED_SETTINGS):
            if name in os.environ:
                settings[f"setting {name}"] = hashlib.sha256(os.environ[name].encode()).hexdigest()
        for name, value in self.settings.items():
            settings[f"setting {name}"] = hashlib.sha256(value.encode()).hexdigest()
        return settings

    def own_files(self, stage):
        return {repository_name(file): file_hash(file) for file, owner in self.owner.items() if owner == stage}

    def synth_inputs(self):
        inputs = self.own_files("synth")
        if self.rtl.resolve() != (ROOT / "rtl").resolve():
            inputs = {name: value for name, value in inputs.items() if not name.startswith("rtl/")}
            if not self.rtl.is_dir():
                raise InputError(f"no RTL folder {self.rtl}")
            for file in tree_files(self.rtl):
                inputs[f"rtl/{file.relative_to(self.rtl).as_posix()}"] = file_hash(file)
        inputs.update(self.tool_versions())
        inputs["OpenROAD-flow-scripts"] = self.flow_home_hash()
        inputs["Makefile ORFS"] = self.makefile_text(r"^ORFS\s*=")
        inputs["Makefile DONT_USE"] = self.makefile_text(r"^DONT_USE\s*[:?]?=")
        inputs.update(self.environment_settings())
        return inputs

    # inputs of every stage of a flow variant, each stage chained to the one ahead of it
    def flow_chain(self):
        chain = {}
        previous = None
        for stage in FLOW_STAGES:
            inputs = self.synth_inputs() if stage == "synth" else self.own_files(stage)
            if previous is not None:
                inputs["stage " + previous] = chain[previous]["digest"]
            chain[stage] = {"digest": chain_hash(inputs), "inputs": inputs}
            previous = stage
        return chain

    # a start database is named within the build folder, which a checkout reaches through its own link
    def project_inputs(self, stage, starts):
        inputs = self.own_files(stage)
        for target in PROJECT_TARGETS[stage]:
            inputs["Makefile " + target] = self.makefile_text(rf"^([^:=#]*\s)?{re.escape(target)}(\s[^:=]*)?:(?!=)")
        for start in starts:
            if not Path(start).is_file():
                raise InputError(f"start file {start} does not exist")
            inputs["start " + self.work_name(start)] = file_hash(start)
        return inputs

    def chain(self, kind, starts, through=None):
        if kind == "flow":
            return self.flow_chain()
        if kind == "eco" and through == "synth":
            synth = self.synth_inputs()
            return {"synth": {"digest": chain_hash(synth), "inputs": synth}}
        base = Project(self.flow_home, ROOT / "rtl", self.settings, self.work).flow_chain()
        repair = self.project_inputs("route-repair", starts if kind == "route-repair" else [])
        repair["stage final"] = base["final"]["digest"]
        if kind == "route-repair":
            return {"route-repair": {"digest": chain_hash(repair), "inputs": repair}}
        synth = self.synth_inputs()
        eco = self.project_inputs("eco", starts)
        eco["stage synth"] = chain_hash(synth)
        eco["stage route-repair"] = chain_hash({name: value for name, value in repair.items()
                                                if not name.startswith("start ")})
        return {"synth": {"digest": chain_hash(synth), "inputs": synth},
                "eco": {"digest": chain_hash(eco), "inputs": eco}}


class Variant:
    def __init__(self, work, name):
        self.folders = {folder: Path(work) / folder / PLATFORM / DESIGN / name
                        for folder in ("results", "logs", "reports", "objects")}
        self.records = self.folders["results"] / ".inputs"

    def record(self, stage):
        path = self.records / stage
        if not path.exists():
            return None
        return json.loads(path.read_text())

    def write(self, stage, entry):
        self.records.mkdir(parents=True, exist_ok=True)
        (self.records / stage).write_text(json.dumps(dict(stage=stage, **entry), indent=1, sort_keys=True) + "\n")

    def path(self, name):
        folder, rest = name.split("/", 1)
        return self.folders[folder] / rest

    # the files that a stage's record covers, the whole make chain unless it was built in part
    def required(self, stage, stored=None):
        return stored.get("built", REQUIRED[stage]) if stored else REQUIRED[stage]

    def missing(self, stage, stored=None):
        return [name for name in self.required(stage, stored) if not self.path(name).is_file()]

    def required_times(self, stage, stored=None):
        return [self.path(name).stat().st_mtime_ns for name in self.required(stage, stored)]

    # files of each flow stage, in the order of their dates
    def stage_files(self, stages):
        files = {stage: [] for stage in stages}
        for folder, path in self.folders.items():
            if not path.is_dir():
                continue
            candidates = tree_files(path) if folder == "objects" else [file for file in path.iterdir() if file.is_file()]
            for file in candidates:
                name = file.relative_to(path).as_posix()
                for stage in reversed(FLOW_STAGES):
                    if any(fnmatch.fnmatch(name, pattern) for pattern in STAGE_FILES[stage].get(folder, [])):
                        if stage in files:
                            files[stage].append(file)
                        break
        return {stage: sorted(found, key=lambda file: file.stat().st_mtime_ns) for stage, found in files.items()}


def changes(stored, current):
    before, after = stored["inputs"], current["inputs"]
    names = [name for name in sorted(set(before) | set(after)) if before.get(name) != after.get(name)]
    described = []
    for name in names:
        if name not in before:
            described.append(f"{name} added")
        elif name not in after:
            described.append(f"{name} removed")
        else:
            described.append(f"{name} changed")
    return ", ".join(described[:8]) + (f" and {len(described) - 8} more" if len(described) > 8 else "")


def restamp(project, variant, kind, starts):
    stages = [stage for stage in KINDS[kind] if stage in FLOW_STAGES]
    if not stages:
        raise InputError(f"a {kind} variant has no stage of the flow to restamp")
    chain = project.chain(kind, starts, stages[-1])
    files = variant.stage_files(stages)
    kept = []
    stop = "every stage is current"
    previous_time = None
    for stage in stages:
        stored = variant.record(stage)
        missing = variant.missing(stage, stored)
        if missing:
            stop = f"{stage} is not built ({missing[0]} is missing), make redoes it"
            break
        # Results built before records were kept are left to make as they stand, since dating the
        # stages ahead of them would make the flow redo them.
        times = variant.required_times(stage, stored)
        if stored is None:
            if previous_time is None or min(times) >= previous_time:
                kept = []
                stop = f"{stage} has no record, every date is left to make"
            else:
                stop = f"{stage} has no record and was built before the stage ahead of it, make redoes it"
            break
        if stored["digest"] != chain[stage]["digest"]:
            for file in files[stage]:
                os.utime(file, ns=(STALE_TIME_NS, STALE_TIME_NS))
            stop = f"{stage} is redone, since {changes(stored, chain[stage])}"
            break
        if previous_time is not None and min(times) < previous_time:
            stop = f"{stage} was built before the stage ahead of it, make redoes it"
            break
        previous_time = max(times)
        kept.append(stage)
        if "built" in stored:
            stop = f"{stage} is built up to {stored['built'][-1]}, make goes on from there"
            break

    # strictly increasing dates, stage by stage, each stage's files in their own order
    now = time.time_ns()
    index = 0
    for stage in kept:
        for file in files[stage]:
            os.utime(file, ns=(now + index * STEP_NS, now + index * STEP_NS))
            index += 1
        print(f"stage inputs: {stage} kept ({chain[stage]['digest'][:12]})")
    print(f"stage inputs: {stop}")
    return 0


def record(project, variant, kind, starts, through, until):
    stages = KINDS[kind]
    if through not in stages:
        raise InputError(f"{through} is not a stage of a {kind} variant ({', '.join(stages)})")
    if until is not None and until not in REQUIRED[through]:
        raise InputError(f"{until} is not a file of {through} ({', '.join(REQUIRED[through])})")
    chain = project.chain(kind, starts, through)
    renewed = False
    for stage in stages[:stages.index(through) + 1]:
        stored = variant.record(stage)
        entry = dict(chain[stage])
        whole = stored is not None and stored["digest"] == entry["digest"] and "built" not in stored \
            and not variant.missing(stage)
        if stage == through and until is not None and not whole:
            entry["built"] = REQUIRED[stage][:REQUIRED[stage].index(until) + 1]
        missing = variant.missing(stage, entry)
        if missing:
            raise InputError(f"{stage} cannot be recorded, {missing[0]} is missing")
        renewed |= stored is None or stored["digest"] != chain[stage]["digest"]
        variant.write(stage, entry)
        print(f"stage inputs: {stage} recorded ({chain[stage]['digest'][:12]})")
    if renewed:
        for stage in stages[stages.index(through) + 1:]:
            (variant.records / stage).unlink(missing_ok=True)
    return 0


def current(project, variant, kind, starts, stage):
    if stage not in KINDS[kind]:
        raise InputError(f"{stage} is not a stage of a {kind} variant ({', '.join(KINDS[kind])})")
    missing = [start for start in starts if not Path(start).is_file()]
    if missing:
        print(f"stage inputs: {stage} is run, its start file {missing[0]} is missing")
        return 1
    chain = project.chain(kind, starts)
    stored = variant.record(stage)
    built = variant.missing(stage)
    if built:
        print(f"stage inputs: {stage} is run, {built[0]} is missing")
        return 1
    if stored is None:
        print(f"stage inputs: {stage} is run, it has no record")
        return 1
    if stored["digest"] != chain[stage]["digest"]:
        print(f"stage inputs: {stage} is run, since {changes(stored, chain[stage])}")
        return 1
    print(f"stage inputs: {stage} is current ({chain[stage]['digest'][:12]}) and is skipped")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Stage records by the content of their inputs.")
    parser.add_argument("action", choices=["record", "restamp", "current"])
    parser.add_argument("--work", default=str(ROOT / "build/flow"))
    parser.add_argument("--variant", default="base")
    parser.add_argument("--kind", choices=sorted(KINDS), default="flow")
    parser.add_argument("--stage", help="the stage to record through, or to judge with current")
    parser.add_argument("--until", help="the last file of a stage that was built in part, to record")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--start", action="append", default=[], help="a database that a project stage reads")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE given to the flow")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    settings = {}
    for setting in args.setting:
        name, equals, value = setting.partition("=")
        if not equals:
            parser.error(f"--setting {setting} is not NAME=VALUE")
        settings[name] = value
    try:
        project = Project(args.flow_home, args.rtl, settings, args.work)
        variant = Variant(args.work, args.variant)
        if args.action == "restamp":
            return restamp(project, variant, args.kind, args.start)
        if args.stage is None:
            parser.error(f"{args.action} needs --stage")
        if args.action == "record":
            return record(project, variant, args.kind, args.start, args.stage, args.until)
        return current(project, variant, args.kind, args.start, args.stage)
    except (InputError, OSError, ValueError) as error:
        print(f"stage inputs: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
