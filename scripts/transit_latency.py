#!/usr/bin/env python3
# ============================================================================
# transit_latency.py : transit latency by instrumented simulation
# ============================================================================

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402
from sim_models import ROOT, fail  # noqa: E402

LIMIT = 15
JOBS = 3
BUILD_SECONDS = 900
RUN_SECONDS = 240

# Words that wait for their follower, and so meet the late-follower case
WAITING_KINDS = ("compensation_held", "fcs_straddle")

# mode, receive offset in ppm, receive phase as a fraction of a core period
RUNS = [(mode, ppm, phase)
        for mode in ("func25", "func10")
        for ppm in (200.0, -200.0)
        for phase in (0.0, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875)]


def build(out, replace):
    rtl, _, _, _ = sim_models.design_files()
    for path in replace:
        names = [Path(item).name for item in rtl]
        if Path(path).name not in names:
            fail(f"--replace {path}: no design file of that name")
        rtl[names.index(Path(path).name)] = str(Path(path).resolve())
    binary = sim_models.verilator_build(out, "latency_tb", "latency_sim", rtl, [str(ROOT / "tests/latency_tb.sv")],
                                        jobs=JOBS, timeout=BUILD_SECONDS)
    return binary


def run(binary, out, mode, ppm, phase):
    name = f"{mode}_{'p' if ppm > 0 else 'm'}{abs(int(ppm))}_{int(phase * 1000):03d}"
    args = [str(binary), f"+ppm={ppm}", f"+phase={phase}", "+repeat=6",
            f"+cases={ROOT / 'tests/cases/latency_frames.txt'}"]
    if mode == "func10":
        args.append("+ten_g")
    log = out / f"{name}.log"
    try:
        status = subprocess.run(args, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = status.stdout + status.stderr
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return name, None, [f"{name}: time-out after {RUN_SECONDS} s"], {}, {}
    log.write_text(text)

    problems = []
    result = re.search(r"^RESULT words (\d+) max (-?\d+) errors (\d+)", text, re.M)
    if status.returncode != 0:
        problems.append(f"{name}: simulator exit code {status.returncode}")
    if not result:
        problems.append(f"{name}: no RESULT line (log {log})")
        return name, None, problems, {}, {}
    words, worst, errors = (int(value) for value in result.groups())
    if errors:
        problems.append(f"{name}: {errors} errors, first: "
                        + "; ".join(re.findall(r"^ERROR (.*)$", text, re.M)[:3]))
    if words == 0:
        problems.append(f"{name}: no word measured")
    # figures by word kind, untagged (vlan 0) and tagged (vlan 1)
    kinds = {}
    for kind, vlan, value, late in re.findall(r"^KIND (\S+) vlan (\d) max (-?\d+) late_follower (\d+)", text, re.M):
        kinds[(kind, int(vlan))] = (int(value), int(late))
    for vlan in (0, 1):
        if kinds.get(("compensation_held", vlan), (-1, 0))[0] < 0:
            problems.append(f"{name}: no compensation_held word measured with vlan {vlan}")
    worst_line = re.search(r"^WORST (.*)$", text, re.M)
    extra = {"words": words,
             "worst": worst_line.group(1) if worst_line else "",
             "spacing": " ".join(f"{gap}:{count}" for gap, count in
                                 re.findall(r"^SPACING (\d+) (\d+)", text, re.M))}
    return name, worst, problems, kinds, extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/scripts/latency"))
    parser.add_argument("--replace", action="append", default=[],
                        help="use this file in place of the design file of the same name")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = build(out, args.replace)

    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(lambda item: run(binary, out, *item), RUNS))

    problems = []
    worst = -1
    summary = {}
    for name, figure, run_problems, kinds, extra in results:
        problems += run_problems
        if figure is None:
            continue
        mode = name.split("_")[0]
        for (kind, vlan), (value, late) in kinds.items():
            peak, count = summary.get((mode, kind, vlan), (-1, 0))
            summary[(mode, kind, vlan)] = (max(peak, value), count + late)
        held = "/".join(str(kinds.get(("compensation_held", vlan), (-1, 0))[0]) for vlan in (0, 1))
        print(f"run {name:17s} words {extra['words']:6d} max {figure:3d}  held untagged/tagged {held}  "
              f"worst {extra['worst']}  read spacing {extra['spacing']}")
        worst = max(worst, figure)

    # The worst case is a waiting word whose follower came a cycle late,
    # so each mode must meet it with and without a tag.
    print(f"{'mode':7s} {'kind':18s} {'vlan':>4s} {'max':>4s} {'late followers':>15s}")
    for (mode, kind, vlan), (peak, count) in sorted(summary.items()):
        print(f"{mode:7s} {kind:18s} {vlan:4d} {peak:4d} {count:15d}")
    for mode in ("func25", "func10"):
        for kind in WAITING_KINDS:
            for vlan in (0, 1):
                if summary.get((mode, kind, vlan), (-1, 0))[1] == 0:
                    problems.append(f"{mode}: no {kind} word with vlan {vlan} met a late follower, "
                                    "so the worst case was not reached")

    for problem in problems:
        print(f"ERROR {problem}")
    if worst < 0:
        fail("no latency measured")
    print(f"FIGURE transit_latency_cycles {worst}")
    (out / "figure.txt").write_text(f"transit_latency_cycles {worst}\n")
    if problems:
        fail(f"{len(problems)} run problems")
    if worst > LIMIT:
        fail(f"transit latency {worst} cycles, over the limit of {LIMIT}")
    held = max(peak for (mode, kind, vlan), (peak, count) in summary.items() if kind == "compensation_held")
    print(f"PASS transit latency {worst} cycles, held compensation word {held} (limit {LIMIT})")
    return 0


if __name__ == "__main__":
    sim_models.run_main(main)
