#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SLEW = "selftest_buffer/Y                    320.00  334.97  -14.97 (VIOLATED)\n"
VIOLATION = "violation type: Short\n\tsrcs: net:selftest_a net:selftest_b\n\tbbox = (10.0000, 20.0000) - " \
    "(10.0720, 20.0180) on Layer M2\n"

# each stage's reports of its two routings, the log lines that say it routed again, and those of a stage
# that stopped before it could say
STAGES = {
    "6_route": {"reports": ("6_route.drc", "6_route_hold.drc"), "lines": "hold on extracted wires",
                "again": ["hold on extracted wires: 3.0 ps against a margin of 5 ps",
                          "hold on extracted wires after the hold buffers: 5.2 ps"],
                "stopped": ["hold on extracted wires: 3.0 ps against a margin of 5 ps"]},
    "9_eco": {"reports": ("9_eco.drc", "9_eco_late.drc"), "lines": "nets of late new registers' fan-in",
              "again": ["nets of late new registers' fan-in 12"], "stopped": []},
}


# the routed DEF without its wires, which the cases share, since metrics reads only its cells and outline
def cells_only(source, target):
    section = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if section is None and words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = words[0]
            elif section is None:
                out.write(line)
            elif words[:2] == ["END", section]:
                section = None


def scratch_layout(build, folder, stage, case):
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "reports").mkdir(parents=True)
    (folder / "logs").mkdir()
    (folder / "6_route.def").symlink_to((folder.parent / "6_route.def").resolve())
    for mode in ("func", "shift"):
        name = f"timing_{mode}.txt"
        if name in case.get("timing", {}):
            text = (build / "reports" / name).read_text()
            for key, value in case["timing"][name].items():
                text = re.sub(rf"^{key} .*$", f"{key} {value}", text, flags=re.M)
            (folder / "reports" / name).write_text(text)
        elif name not in case.get("drop", ()):
            (folder / "reports" / name).symlink_to((build / "reports" / name).resolve())
    for mode in ("func", "shift"):
        name = f"8_report_{mode}.log"
        if name not in case.get("drop", ()):
            (folder / "logs" / name).write_text((build / "logs" / name).read_text() + case.get(name, ""))
    kept = [line for line in (build / "logs" / f"{stage}.log").read_text().splitlines()
            if not line.startswith(STAGES[stage]["lines"])]
    (folder / "logs" / f"{stage}.log").write_text("\n".join(kept + STAGES[stage][case.get("log", "again")]) + "\n")
    first, last = STAGES[stage]["reports"]
    for name, text in ((first, ""), (last, case.get("last", ""))):
        if name not in case.get("drop", ()):
            (folder / "reports" / name).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--scratch", type=Path, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--gate", action="append", default=[], help="option passed to scripts/ci_gate.py")
    args = parser.parse_args()
    stages = [stage for stage in STAGES if (args.build / "logs" / f"{stage}.log").exists()]
    if len(stages) != 1:
        print(f"gate selftest FAIL: {args.build}/logs holds {len(stages)} routing logs, not one")
        return 1
    stage = stages[0]
    last = STAGES[stage]["reports"][1]
    args.scratch.mkdir(parents=True, exist_ok=True)
    cells_only(args.build / "6_route.def", args.scratch / "6_route.def")

    # every case has a clean first report; each names the figure that metrics must write and the gate's line
    cases = [
        {"name": "violation only in the last report", "last": VIOLATION,
         "figure": "drc_violations 1", "verdict": "FAIL   flow_drc_violations"},
        {"name": "last report missing", "drop": [last],
         "figure": "drc_violations missing", "verdict": "unread drc_violations missing"},
        {"name": "line of another form in the last report", "last": VIOLATION + "total violations 1\n",
         "figure": "drc_violations unparsed", "verdict": "unread drc_violations unparsed"},
        {"name": "log of a stage that stopped before the second routing", "log": "stopped", "last": VIOLATION,
         "figure": "drc_violations unknown", "verdict": "unread drc_violations unknown"},
        {"name": "shift timing report missing", "drop": ["timing_shift.txt"],
         "figure": "shift_timing_report missing", "verdict": "unread shift_timing_report missing"},
        {"name": "pin over the slew limit in the functional report", "8_report_func.log": SLEW,
         "figure": "func_electrical_violations 1", "verdict": "FAIL   flow_func_electrical_violations"},
        {"name": "shift report's log missing", "drop": ["8_report_shift.log"],
         "figure": "shift_electrical_violations missing", "verdict": "unread shift_electrical_violations missing"},
        {"name": "clock without timed paths", "timing": {"timing_func.txt": {"setup_wns_clk_ctrl_ps": "nan"}},
         "figure": "func_setup_wns_clk_ctrl_ps nan", "verdict": "unread func_setup_wns_clk_ctrl_ps nan"},
    ]
    missed = []
    for number, case in enumerate(cases, 1):
        folder = args.scratch / f"case{number}"
        scratch_layout(args.build, folder, stage, case)
        metrics = subprocess.run([sys.executable, "flow/metrics.py", str(folder)], capture_output=True, text=True)
        (folder / "metrics.txt").write_text(metrics.stdout)
        gate = subprocess.run([sys.executable, "scripts/ci_gate.py", str(folder / "metrics.txt"), args.pending,
                               *args.gate], capture_output=True, text=True)
        (folder / "gate.log").write_text(gate.stdout + gate.stderr)
        read = case["figure"] in metrics.stdout.splitlines()
        rejected = gate.returncode != 0 and any(line.startswith(case["verdict"]) for line in gate.stdout.splitlines())
        print(f"{'rejected' if read and rejected else 'MISSED  '} {stage} {case['name']}: "
              f"{case['figure'] if read else 'metrics exit ' + str(metrics.returncode)}, gate exit {gate.returncode}")
        if not (read and rejected):
            missed.append(case["name"])
            print(metrics.stderr + gate.stdout, end="")
    if missed:
        print(f"gate selftest FAIL: {len(missed)} of {len(cases)} bad copies of {args.build} not rejected as expected")
        return 1
    print(f"gate selftest PASS: the gate rejected all {len(cases)} bad copies of {args.build}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
