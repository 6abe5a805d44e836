import argparse
import json
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True, help="the flow's log folder for the design, holding base/ and eco/")
parser.add_argument("--results", required=True, help="the flow's results folder for the design")
parser.add_argument("--drc", required=True, help="the ECO's last detailed-route violation report")
args = parser.parse_args()

# FINAL REPORT FIGURES
# Both variants' final reports extract their routed database in the same way, so their
# figures compare. A missing report or figure stops the check.
KEYS = {
    "setup": "finish__timing__setup__ws",
    "hold": "finish__timing__hold__ws",
    "slew": "finish__timing__drv__max_slew",
    "capacitance": "finish__timing__drv__max_cap",
}


def figures(variant):
    report = Path(args.logs) / variant / "6_report.json"
    metrics = json.loads(report.read_text())
    missing = [key for key in KEYS.values() if key not in metrics]
    if missing:
        sys.exit(f"eco choice: {report} has no {', '.join(missing)}")
    return {name: float(metrics[key]) for name, key in KEYS.items()}


base = figures("base")
eco = figures("eco")

# ANTENNA NETS
# The routing stage and the ECO each leave the report of their final antenna check beside
# the ECO's detailed-route report, with a "Net:" line for each net over a rule.
def antenna_nets(name):
    report = Path(args.drc).with_name(name)
    if not report.is_file():
        sys.exit(f"eco choice: no antenna report {report}")
    return float(sum(line.startswith("Net:") for line in report.read_text().splitlines()))


base["antennas"] = antenna_nets("drt_antennas.log")
eco["antennas"] = antenna_nets("eco_antennas.log")

# CHOICE
# The ECO's database is kept when it is no worse than its input: slack at least the
# input's or 50 ps, and no more slew, capacitance or antenna misses. Otherwise the
# input's final files stand in the eco variant's place, so that sign-off and the views
# read the better database.
worse = []
for name in ("setup", "hold"):
    if eco[name] < min(base[name], 0.05):
        worse.append(f"{name} slack {eco[name]:.3f} ns against {base[name]:.3f}")
for name in ("slew", "capacitance"):
    if eco[name] > base[name]:
        worse.append(f"{name} misses {eco[name]:.0f} against {base[name]:.0f}")
if eco["antennas"] > base["antennas"]:
    worse.append(f"{eco['antennas']:.0f} antenna nets against {base['antennas']:.0f}")

# A clean detailed route leaves its violation report empty
drc = Path(args.drc)
if not drc.is_file():
    sys.exit(f"eco choice: no detailed-route report {drc}")
violations = drc.read_text().count("violation type")
if violations:
    worse.append(f"{violations} detailed-route violations left")

line = ", ".join(f"{name} {eco[name]:g} (input {base[name]:g})" for name in eco)
refusal = Path(args.results) / "eco" / "eco_refused.txt"
if not worse:
    refusal.unlink(missing_ok=True)
    print(f"eco choice: the ECO's database is kept: {line}")
    sys.exit(0)

print(f"eco choice: the ECO's database is worse than its input ({'; '.join(worse)}), so the input's final files are used")
source = Path(args.results) / "base"
target = Path(args.results) / "eco"
for name in ("6_final.odb", "6_final.def", "6_final.gds", "6_final.v", "6_final.sdc", "6_final.spef"):
    shutil.copyfile(source / name, target / name)
refusal.write_text("; ".join(worse) + "\n")
