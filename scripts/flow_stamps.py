import argparse
import hashlib
import json
import os
import re
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# STAGES
# Each stage's digest covers the previous stage's digest, the project files that the
# stage reads and its section of flow/config.mk. The STAGE INPUTS section only tells
# make what to watch, so it belongs to no stage.
STAGES = [
    ("synth", ["design.json", "rtl files", "constraints/*.sdc", "scripts/flow_views.py"],
     ["", "SOURCES", "SRAM VIEWS", "CORNERS", "SYNTHESIS"]),
    ("floorplan", ["flow/die_area.tcl", "flow/floorplan.tcl", "flow/scan_replace.tcl", "flow/tapcell.tcl",
                   "flow/pdn.tcl", "flow/supply_pins.tcl"], ["FLOORPLAN"]),
    ("place", ["flow/pre_global_place.tcl", "flow/read_capture.tcl", "flow/post_global_place.tcl",
               "flow/gray_regions.tcl", "flow/scan_stitch.tcl", "flow/reset_trees.tcl", "flow/fanout_tree.tcl",
               "flow/padding.tcl"], ["PLACEMENT"]),
    ("cts", ["flow/clock_tree.tcl", "flow/clock_balance.tcl", "flow/post_cts.tcl", "flow/reset_delays.tcl"],
     ["CLOCK TREE"]),
    ("grt", ["flow/pre_global_route.tcl", "flow/post_global_route.tcl"], ["ROUTING"]),
    ("route", [], ["DETAILED ROUTING"]),
    ("finish", [], []),
    ("eco", ["flow/eco.tcl", "scripts/eco_choice.py", "signoff/csitx.toml", "signoff/csitx.limits.toml"], []),
]
UNTRACKED_SECTIONS = {"STAGE INPUTS"}

# Files of the base variant by stage, from the names that ORFS gives them
BASE_FILES = [
    ("synth", r"^(1_|clock_period\.txt|mem\.json|abc\.constr|copyright\.txt)"),
    ("floorplan", r"^2_"),
    ("place", r"^3_"),
    ("cts", r"^4_"),
    ("grt", r"^(5_1_|route\.guide)"),
    ("route", r"^(5_2_|5_3_|5_route)"),
    ("finish", r"^(6_1_|6_final|6_report|klayout)"),
    ("eco", r"^6_eco"),
]


def config_sections():
    sections = {"": []}
    name = ""
    for line in (PROJECT / "flow/config.mk").read_text().splitlines():
        heading = re.fullmatch(r"# ([A-Z][A-Z ]+)", line)
        if heading:
            name = heading.group(1)
            sections.setdefault(name, [])
        sections[name].append(line)
    return sections


def stage_inputs(patterns):
    files = []
    for pattern in patterns:
        if pattern == "rtl files":
            files += json.loads((PROJECT / "design.json").read_text())["files"]
        elif "*" in pattern:
            found = sorted(str(path.relative_to(PROJECT)) for path in PROJECT.glob(pattern))
            if not found:
                sys.exit(f"flow_stamps: no file matches {pattern}")
            files += found
        else:
            files.append(pattern)
    return files


def digests():
    sections = config_sections()
    assigned = {name for _, _, names in STAGES for name in names} | UNTRACKED_SECTIONS
    unknown = set(sections) - assigned
    if unknown:
        sys.exit(f"flow_stamps: config.mk section {sorted(unknown)} belongs to no stage")
    listed = {file for _, patterns, _ in STAGES for file in stage_inputs(patterns)}
    for script in sorted((PROJECT / "flow").glob("*.tcl")):
        if str(script.relative_to(PROJECT)) not in listed:
            sys.exit(f"flow_stamps: {script.name} belongs to no stage")

    result = {}
    previous = ""
    for stage, patterns, names in STAGES:
        hasher = hashlib.sha256(previous.encode())
        for file in stage_inputs(patterns):
            hasher.update(file.encode() + b"\0" + (PROJECT / file).read_bytes())
        for name in names:
            hasher.update("\n".join(sections[name]).encode())
        previous = hasher.hexdigest()
        result[stage] = previous
    return result


def stage_files(work):
    files = {stage: [] for stage, _, _ in STAGES}
    for kind in ("results", "logs", "objects"):
        folder = work / kind / "sky130hd/csitx/base"
        if not folder.is_dir():
            continue
        for path in sorted(folder.iterdir()):
            if not path.is_file():
                continue
            for stage, pattern in BASE_FILES:
                if re.match(pattern, path.name):
                    files[stage].append(path)
                    break
    files["synth"] += sorted(path for path in (work / "views").glob("*") if path.is_file())
    for kind in ("results", "logs", "objects", "reports"):
        folder = work / kind / "sky130hd/csitx/eco"
        if folder.is_dir():
            files["eco"] += sorted(path for path in folder.rglob("*") if path.is_file())
    return files


KEY_FILES = {
    "synth": "base/1_synth.odb", "floorplan": "base/2_floorplan.odb", "place": "base/3_place.odb",
    "cts": "base/4_cts.odb", "grt": "base/5_1_grt.odb", "route": "base/5_route.odb",
    "finish": "base/6_final.gds", "eco": "eco/6_final.gds",
}


def key_file(work, stage):
    return work / "results/sky130hd/csitx" / KEY_FILES[stage]


def matches(work, stamps, stage, digest):
    stamp = stamps / stage
    return stamp.is_file() and stamp.read_text().strip() == digest and key_file(work, stage).is_file()


# RESTORE
# A stage whose digest matches its stamp keeps its files, which are touched in their
# own order after the checkout's, so that make finds them current. From the first stage
# that differs on, files are set to the epoch and stamps removed, so that make redoes them.
def restore(work, stamps):
    current = digests()
    fresh = []
    stale = False
    for stage, _, _ in STAGES:
        if not stale and matches(work, stamps, stage, current[stage]):
            fresh.append(stage)
            continue
        stale = True
        (stamps / stage).unlink(missing_ok=True)
    files = stage_files(work)
    kept = sorted((path for stage in fresh for path in files[stage]), key=lambda path: path.stat().st_mtime_ns)
    start = time.time_ns()
    for index, path in enumerate(kept):
        os.utime(path, ns=(start + index * 1000, start + index * 1000))
    for stage, _, _ in STAGES:
        if stage not in fresh:
            for path in files[stage]:
                os.utime(path, (0, 0))
    print(f"flow_stamps: current {' '.join(fresh) or 'none'}")


# RECORD
# After a run, each stage whose key result was written since the epoch gets its
# digest, in order, up to the first stage that has none.
def record(work, stamps):
    current = digests()
    stamps.mkdir(parents=True, exist_ok=True)
    recorded = []
    for stage, _, _ in STAGES:
        path = key_file(work, stage)
        if not path.is_file() or path.stat().st_mtime == 0:
            break
        (stamps / stage).write_text(current[stage] + "\n")
        recorded.append(stage)
    print(f"flow_stamps: recorded {' '.join(recorded) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["restore", "record", "fresh"])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--stage")
    args = parser.parse_args()
    stamps = args.work / "stamps"
    if args.action == "restore":
        restore(args.work, stamps)
    elif args.action == "record":
        record(args.work, stamps)
    else:
        sys.exit(0 if matches(args.work, stamps, args.stage, digests()[args.stage]) else 1)


main()
