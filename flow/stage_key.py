#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"
STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]

# first stage that reads each setting of flow/config.mk
FIRST_READER = {
    "synth": """
        PDV_ROOT PDV_FLOW DESIGN_NAME DESIGN_NICKNAME PLATFORM VERILOG_FILES SDC_FILE
        PDV_SCAN_EN_FREE ADDITIONAL_LEFS ADDITIONAL_LIBS CORNER CORNERS SLOW_LIB_FILES
        FAST_LIB_FILES ASAP7_USE_VT SYNTH_SCRIPT SYNTH_KEEP_MODULES ABC_CLOCK_PERIOD_IN_PS
        PDV_LEAF_GATE_MIN_FLOPS SYNTH_ARGS ADDER_MAP_FILE DONT_USE_CELLS
    """,
    "floorplan": """
        PDV_FUNC_SDC PDV_SHIFT_SDC PDV_CORE_SIZE PDV_TARGET_UTILIZATION PDV_CORE_MARGIN
        PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL PDV_GATE_EARLY FOOTPRINT_TCL MACRO_PLACEMENT_TCL
        PDV_MACRO_CHANNEL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PDN_TCL POST_PDN_TCL PLACE_DENSITY
        TNS_END_PERCENT HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN
        MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_REPORT_METRICS
    """,
    "place": """
        GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL
        PDV_SCAN_CHAINS
    """,
    "cts": """
        PRE_CTS_TCL CTS_ARGS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL PDV_LEAF_BAND PDV_CHAIN_BUFFER PDV_HOLD_BUFFER
        PDV_SLVT_SHARE
    """,
    "route": """
        PRE_GLOBAL_ROUTE_TCL MIN_CLK_ROUTING_LAYER PDV_LAYER_ADJUSTMENT POST_GLOBAL_ROUTE_TCL
        PDV_GRT_WNS_LIMIT PDV_CLOCK_SLEW_LIMIT PDV_CLOCK_SPLIT_UM PDV_CLOCK_CENTRE_UM PDV_FREE_GRT_LEAD PDV_LEAF_SIZES PDV_LEAF_GRT_SLEW
        SKIP_ANTENNA_REPAIR
        SKIP_ANTENNA_REPAIR_POST_DRT FILL_CELLS POST_FILLCELL_TCL
    """,
    "final": """
        GDS_ALLOW_EMPTY PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
    """,
}
SETTING_STAGE = {name: stage for stage, names in FIRST_READER.items() for name in names.split()}

# The thread count is left out of every key, so that a work folder can be continued with
# fewer threads on a loaded machine without rerunning the flow.
RUN_SETTINGS = {"NUM_CORES"}

# stage of each step name in the ORFS variable list
ORFS_STEP_STAGE = {"All stages": "synth", "grt": "route"}

# tools that a stage runs, beyond those of earlier stages
STAGE_TOOLS = {"synth": [["yosys", "-V"], ["openroad", "-version"]], "final": [["klayout", "-v"]]}

# results whose presence means the stage finished
STAGE_RESULTS = {
    "synth": ["results/1_synth.odb", "results/1_synth.sdc"],
    "floorplan": ["results/2_floorplan.odb", "results/2_floorplan.sdc"],
    "place": ["results/3_place.odb", "results/3_place.sdc"],
    "cts": ["results/4_cts.odb", "results/4_cts.sdc"],
    "route": ["results/5_route.odb", "results/5_route.sdc"],
    "final": ["results/6_final.odb", "results/6_final.sdc", "results/6_final.v",
              "results/6_final.gds", "logs/6_report.log"],
}

# ORFS files without the stage number in front of their name
STAGE_EXTRA_FILES = {
    "synth": ["results/clock_period.txt", "results/mem*.json", "reports/synth_*",
              "reports/keep.txt", "objects/abc.constr", "objects/copyright.txt"],
    "floorplan": ["objects/rtlmp"],
    "place": [],
    "cts": [],
    "route": ["results/route.guide", "results/output_guide.mod", "results/updated_clks.sdc",
              "results/maze.log", "reports/congestion*.rpt", "reports/grt_antennas.log"],
    "final": ["reports/final_*", "reports/cts_*.webp*", "reports/VDD.rpt", "reports/VSS.rpt",
              "objects/klayout*.lyt", "objects/klayout_tech.lef"],
}
WORK_FOLDERS = ["results", "logs", "reports", "objects"]


class StageError(Exception):
    pass


def digest(data):
    return hashlib.sha256(data).hexdigest()


def read_settings(config):
    settings = []
    lines = config.read_text().splitlines()
    number = 0
    while number < len(lines):
        start = number
        text = lines[number]
        while text.endswith("\\"):
            number += 1
            if number == len(lines):
                raise StageError(f"{config}:{start + 1}: continuation at the end of the file")
            text = text[:-1] + " " + lines[number]
        number += 1
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)(.*)", text)
        if not match:
            raise StageError(f"{config}:{start + 1}: line not understood: {text.strip()}")
        name, operator, value = match.groups()
        if name not in SETTING_STAGE and name not in RUN_SETTINGS:
            raise StageError(f"{config}:{start + 1}: {name} has no stage in the table of {Path(__file__).name}")
        settings.append((name, operator, " ".join(value.split())))
    for name in ("PLATFORM", "DESIGN_NICKNAME"):
        if not any(setting[0] == name and re.fullmatch(r"\w+", setting[2]) for setting in settings):
            raise StageError(f"{config}: {name} must be set to a plain name")
    return settings


def orfs_variable_stages(flow_home):
    stages = {}
    name = None
    in_stages = False
    for line in (flow_home / "scripts" / "variables.yaml").read_text().splitlines():
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*):\s*", line)
        if match:
            name = match.group(1)
            stages[name] = []
            in_stages = False
        elif re.fullmatch(r"  stages:\s*", line):
            in_stages = True
        elif in_stages and re.fullmatch(r"    - .*", line):
            step = line.strip()[2:].strip()
            stage = ORFS_STEP_STAGE.get(step, step)
            if stage in STAGES and name is not None:
                stages[name].append(stage)
        elif not line.startswith("    "):
            in_stages = False
    if not stages:
        raise StageError(f"no variables found in {flow_home}/scripts/variables.yaml")
    return stages


# A setting must not count later than the first stage that ORFS lets read it.
def check_table(orfs_stages):
    for name, stage in SETTING_STAGE.items():
        read = orfs_stages.get(name)
        if read and min(STAGES.index(step) for step in read) < STAGES.index(stage):
            first = min(read, key=STAGES.index)
            raise StageError(f"ORFS reads {name} from {first} on, the table counts it from {stage}")


# nor later than the first stage whose own scripts read it
def check_scripts(first_stage):
    for path, stage in first_stage.items():
        for name in sorted(set(re.findall(r"env\((\w+)\)", path.read_text(errors="replace")))):
            if name in SETTING_STAGE and STAGES.index(SETTING_STAGE[name]) > STAGES.index(stage):
                raise StageError(f"{display_name(path)} ({stage}) reads {name}, "
                                 f"which the table counts from {SETTING_STAGE[name]}")


def named_files(value):
    files = []
    for variable, part in re.findall(r"\$\((PDV_ROOT|PDV_FLOW)\)/([^\s)]+)", value):
        pattern = ("flow/" if variable == "PDV_FLOW" else "") + part
        if any(character in pattern for character in "*?["):
            found = sorted(path for path in ROOT.glob(pattern) if path.is_file())
            if not found:
                raise StageError(f"no file matches {pattern}")
            files += found
        elif (ROOT / pattern).is_file():
            files.append(ROOT / pattern)
        elif not (ROOT / pattern).is_dir():
            raise StageError(f"{pattern} is named in the settings but does not exist")
    return files


# Scripts and constraints that a file sources or runs, named bare (beside it) or by absolute
# path. Names under an environment variable belong to ORFS, whose files are hashed whole.
def referenced_files(path):
    if path.suffix not in (".tcl", ".sdc"):
        return []
    found = []
    text = path.read_text(errors="replace")
    for name in re.findall(r"(?<![\w$/.)}-])(/?[\w./-]+\.(?:tcl|sdc))\b", text):
        candidate = Path(name) if name.startswith("/") else path.parent / name
        if candidate.is_file() and candidate.resolve() != path.resolve():
            found.append(candidate)
    return found


def display_name(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def tree_digest(folders):
    lines = []
    for folder in folders:
        if folder.is_file():
            lines.append(f"{folder.name} {digest(folder.read_bytes())}")
            continue
        if not folder.is_dir():
            raise StageError(f"{folder} does not exist")
        for path in sorted(folder.rglob("*")):
            if path.is_file() and "__pycache__" not in path.parts and path.suffix != ".pyc":
                lines.append(f"{path.relative_to(folder.parent)} {digest(path.read_bytes())}")
    return digest("\n".join(lines).encode())


def tool_version(command):
    if shutil.which(command[0]) is None:
        raise StageError(f"{command[0]} is not installed")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise StageError(f"{' '.join(command)} timed out")
    text = " ".join((run.stdout + run.stderr).split())
    if run.returncode != 0 or not text:
        raise StageError(f"{' '.join(command)} failed: {text}")
    return text


def orfs_digest(flow_home, platform):
    if (flow_home.parent / ".git").exists() or (flow_home / ".git").exists():
        commit = subprocess.run(["git", "-C", str(flow_home), "rev-parse", "HEAD"],
                                capture_output=True, text=True)
        changes = subprocess.run(["git", "-C", str(flow_home), "status", "--porcelain", "."],
                                 capture_output=True, text=True)
        if commit.returncode == 0 and changes.returncode == 0 and not changes.stdout.strip():
            return "commit " + commit.stdout.strip()
    folders = [flow_home / "Makefile", flow_home / "scripts", flow_home / "util",
               flow_home / "platforms" / platform, flow_home / "platforms" / "common"]
    return "files " + tree_digest(folders)


def stage_manifests(flow_home, dont_use, command_line):
    settings = read_settings(CONFIG)
    orfs_stages = orfs_variable_stages(flow_home)
    check_table(orfs_stages)
    values = {name: value for name, _, value in settings}
    if values.get("PDV_FLOW") != "$(PDV_ROOT)/flow":
        raise StageError("PDV_FLOW is expected to be $(PDV_ROOT)/flow")

    inputs = {stage: [] for stage in STAGES}
    first_stage = {}

    # Files are named as the project names them, so that a key does not depend on where the
    # build folder's link points.
    def add_file(path, stage):
        path = Path(os.path.abspath(path))
        if path in first_stage and STAGES.index(first_stage[path]) <= STAGES.index(stage):
            return
        first_stage[path] = stage
        for reference in referenced_files(path):
            add_file(reference, stage)

    for name, operator, value in settings:
        if name in RUN_SETTINGS:
            continue
        stage = SETTING_STAGE[name]
        inputs[stage].append(f"setting {name} {operator} {value}")
        for path in named_files(value):
            add_file(path, stage)
    inputs["synth"].append(f"setting DONT_USE_CELLS (make line) = {' '.join(dont_use.split())}")

    # settings given on the make command line
    for name in sorted(set(command_line.split())):
        if name in RUN_SETTINGS:
            continue
        if name in SETTING_STAGE:
            value = " ".join(os.environ.get(name, "").split())
            inputs[SETTING_STAGE[name]].append(f"setting {name} (command line) = {value}")
        elif name in orfs_stages:
            raise StageError(f"{name} is set on the make command line but has no stage in the table")

    check_scripts(first_stage)
    for path, stage in first_stage.items():
        inputs[stage].append(f"file {display_name(path)} {digest(path.read_bytes())}")

    inputs["synth"].append(f"orfs {orfs_digest(flow_home, values['PLATFORM'])}")
    for stage, commands in STAGE_TOOLS.items():
        for command in commands:
            inputs[stage].append(f"tool {command[0]} {tool_version(command)}")

    manifests = {}
    previous = None
    for stage in STAGES:
        lines = [f"stage {stage}"] + ([f"after {previous}"] if previous else []) + sorted(inputs[stage])
        text = "\n".join(lines) + "\n"
        previous = digest(text.encode())
        manifests[stage] = (previous, text)
    return manifests, values


class WorkFolder:
    def __init__(self, work, values):
        self.work = work
        self.stamps = work / "stamps"
        self.design = Path(values["PLATFORM"], values["DESIGN_NICKNAME"], "base")

    def folder(self, name):
        return self.work / name / self.design

    def stamp(self, stage, kind):
        return self.stamps / f"{stage}.{kind}"

    def read_key(self, stage, kind):
        path = self.stamp(stage, kind)
        return path.read_text().split("\n", 1)[0].removeprefix("key ") if path.is_file() else None

    def finished(self, stage):
        return all(self.folder(entry.split("/")[0]).joinpath(entry.split("/")[1]).is_file()
                   for entry in STAGE_RESULTS[stage])

    def remove_from(self, stage):
        later = STAGES[STAGES.index(stage):]
        numbers = {str(STAGES.index(name) + 1) for name in later}
        patterns = [entry for name in later for entry in STAGE_EXTRA_FILES[name]]
        removed = 0
        for name in WORK_FOLDERS:
            folder = self.folder(name)
            if not folder.is_dir():
                continue
            for path in sorted(folder.iterdir()):
                number = re.match(r"(\d)_", path.name)
                if (number and number.group(1) in numbers) or any(
                        Path(name, path.name).match(pattern) for pattern in patterns):
                    if path.is_dir() and not path.is_symlink():
                        shutil.rmtree(path)
                    else:
                        path.unlink()
                    removed += 1
        for name in later:
            for kind in ("key", "pending"):
                self.stamp(name, kind).unlink(missing_ok=True)
        return removed


def changed_inputs(old_text, new_text):
    old = set(old_text.splitlines()[1:])
    new = set(new_text.splitlines())
    names = {"earlier stage" if line.startswith("after ") else " ".join(line.split()[:2])
             for line in old ^ new}
    return ", ".join(sorted(names))


def start(args, manifests, values):
    work = WorkFolder(Path(args.work), values)
    key, text = manifests[args.stage]
    stamped = work.read_key(args.stage, "key")
    if stamped == key and work.finished(args.stage):
        work.stamp(args.stage, "pending").unlink(missing_ok=True)
        print(f"stage {args.stage}: inputs unchanged, key {key[:12]}", file=sys.stderr)
        return
    if stamped is None and work.read_key(args.stage, "pending") == key:
        print(f"stage {args.stage}: resumes the unfinished run of key {key[:12]}", file=sys.stderr)
        return
    if stamped is None:
        reason = "no stamp"
    elif stamped != key:
        reason = "changed " + changed_inputs(work.stamp(args.stage, "key").read_text(), text)
    else:
        reason = "results missing"
    removed = work.remove_from(args.stage)
    work.stamps.mkdir(parents=True, exist_ok=True)
    work.stamp(args.stage, "pending").write_text(f"key {key}\n{text}")
    print(f"stage {args.stage}: {reason}, key {key[:12]}, {removed} files of this and later stages removed",
          file=sys.stderr)


# The key written is the one computed before the stage ran, so that an input edited during
# a run makes the next run differ.
def stamp(args, values):
    work = WorkFolder(Path(args.work), values)
    pending = work.stamp(args.stage, "pending")
    if not work.finished(args.stage):
        raise StageError(f"{args.stage} has not written {' '.join(STAGE_RESULTS[args.stage])}")
    if pending.is_file():
        pending.replace(work.stamp(args.stage, "key"))
    elif work.read_key(args.stage, "key") is None:
        raise StageError(f"{args.stage} has neither a stamp nor a run in progress")


def main():
    parser = argparse.ArgumentParser(description="Keys of the flow stages over the content of their inputs.")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--work", help="work folder of the flow (build/flow)")
    parser.add_argument("--dont-use", default="", help="DONT_USE_CELLS as the make line gives it")
    parser.add_argument("--command-line", default="", help="names of the variables set on the make command line")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("keys", help="print the key of every stage")
    for name in ("start", "stamp"):
        command = commands.add_parser(name)
        command.add_argument("stage", choices=STAGES)
    args = parser.parse_args()

    try:
        if args.command != "keys" and not args.work:
            raise StageError("--work is needed")
        if args.command == "stamp":
            stamp(args, {name: value for name, _, value in read_settings(CONFIG)})
            return
        manifests, values = stage_manifests(Path(args.flow_home), args.dont_use, args.command_line)
        if args.command == "keys":
            for stage in STAGES:
                print(stage, manifests[stage][0])
        else:
            start(args, manifests, values)
    except (StageError, OSError) as error:
        print(f"stage_key: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
