#!/usr/bin/env python3
# ============================================================================
# hold_offers.py : add frames offered behind short transit frames
# ============================================================================

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402
from sim_models import ROOT, fail  # noqa: E402

BUILD_SECONDS = 900
RUN_SECONDS = 600
PERIOD_NS = 0.85334
STEPS = 90
LANES = ("txe", "txw")


def build(out):
    rtl, bench, top, include = sim_models.design_files()
    return sim_models.verilator_build(out, top, "bench_sim", rtl, bench + [str(sim_models.HOLD_PROBE)], include,
                                      timeout=BUILD_SECONDS)


def figure(name, text):
    return [int(value) for value in re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)]


def main():
    parser = argparse.ArgumentParser(description="Hold buffer against add frames offered behind short transit frames")
    parser.add_argument("--out", default=str(ROOT / "build/scripts/hold_offers"))
    parser.add_argument("--bench", help="a testbench binary already built from this checkout with "
                                        "tests/hold_probe.sv among its sources, as this script builds it")
    parser.add_argument("--jobs", type=int, default=4, help="bench runs at once, each on its share of the steps")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = Path(args.bench).resolve() if args.bench else build(out)
    if not binary.is_file():
        fail(f"no testbench binary at {binary}")

    # ---------------------------------------------------------------- run
    # The bench seeds every step from its number, so the steps split into
    # runs of their own without changing a draw.
    jobs = max(1, min(args.jobs, STEPS))
    bounds = [STEPS * k // jobs for k in range(jobs + 1)]
    runs = []
    for k in range(jobs):
        plusargs = ["+test=hold_offers", f"+period_ns={PERIOD_NS}", f"+first_step={bounds[k]}",
                    f"+steps={bounds[k + 1] - bounds[k]}"]
        runs.append((plusargs, out / f"hold_offers_{k}.log"))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda run: sim_models.run_bench(binary, run[0], run[1], RUN_SECONDS), runs))

    # ---------------------------------------------------------------- verdict
    problems = []
    lost = {lane: 0 for lane in LANES}
    peaks = {"e": 0, "w": 0}
    draws = 0
    behind = 0
    for (plusargs, log), (code, text, _) in zip(runs, results):
        errors = re.findall(r"^ERROR .*$", text, re.M)
        for line in errors[:5]:
            print(f"{log.name}: {line}")
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        counts = {lane: figure(f"transit_frames_lost_{lane}", text) for lane in LANES}
        run_draws = figure("hold_offer_draws", text)
        run_behind = figure("add_frames_behind_short", text)
        if any(len(found) != 1 for found in counts.values()) or len(run_draws) != 1 or len(run_behind) != 1:
            problems.append(f"figures missing or repeated in {log}")
        else:
            for lane in LANES:
                lost[lane] += counts[lane][0]
            draws += run_draws[0]
            behind += run_behind[0]
        for side, found in sim_models.hold_peaks(text).items():
            if len(found) != 1:
                problems.append(f"hold buffer peak of egress {side} missing or repeated in {log}")
            else:
                peaks[side] = max(peaks[side], found[0])
        if code != 0:
            problems.append(f"simulator exit code {code} ({log})")
        if len(verdicts) != 1:
            problems.append(f"no verdict in {log}")
        elif verdicts[0] != "PASS" or errors:
            problems.append(f"BENCH {verdicts[0]} with {len(errors)} errors (log {log})")

    figures = ", ".join(f"{lost[lane]} transit frames lost or changed on {lane}" for lane in LANES)
    figures += f", {behind} of {draws} add frames right behind the short frame"
    figures += f", hold buffer peaks {peaks['e']} and {peaks['w']} words"
    if any(lost.values()):
        problems.append(figures)
    for side, peak in peaks.items():
        if peak > sim_models.HOLD_WORDS:
            problems.append(f"hold buffer of egress {side} at {peak} words, over its {sim_models.HOLD_WORDS}")
    if draws != 2 * STEPS:
        problems.append(f"{draws} draws made, {2 * STEPS} planned")
    if behind == 0:
        problems.append("no add frame left right behind a short transit frame")
    for lane in LANES:
        print(f"FIGURE transit_frames_lost_{lane} {lost[lane]}")
    print(f"FIGURE hold_offer_draws {draws}")
    print(f"FIGURE add_frames_behind_short {behind}")
    for side, peak in peaks.items():
        print(f"FIGURE hold_peak_words_{side} {peak}")
    if problems:
        fail("add frames offered behind short transit frames: " + "; ".join(problems))
    print(f"PASS add frames offered behind short transit frames: {figures}")
    return 0


if __name__ == "__main__":
    sim_models.run_main(main)
