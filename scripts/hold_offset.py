#!/usr/bin/env python3
# ============================================================================
# hold_offset.py : transit at a 200 ppm offset behind an add frame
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
LANES = ("txe", "txw")

# a 2048-byte frame without idle words takes 258 port words at 200 ppm fast
FRAME_US = 258 * 2.56e-3 * (1 - 200e-6)

# 400 back-to-back 2048-byte frames on both lanes, each case a bench run,
# behind an add frame taken on the idle lane or offered 0, 100, 400 and
# 1000 core cycles after the first /S/. Spaced as the relay sends them the
# stream loses nothing. Without idle words it is absorbed only while the
# hold buffer has room, and no frame may be lost within the first 300
# frames behind an add frame on the idle lane, or 150 behind one offered.
CASES = {
    "relay": (["+spacing=relay"], None),
    "relay_offer_0_100": (["+spacing=relay", "+offer_e=0", "+offer_w=100"], None),
    "relay_offer_400_1000": (["+spacing=relay", "+offer_e=400", "+offer_w=1000"], None),
    "idle": ([], 300),
    "offer_0_100": (["+offer_e=0", "+offer_w=100"], 150),
    "offer_400_1000": (["+offer_e=400", "+offer_w=1000"], 150),
}


def build(out):
    rtl, bench, top, include = sim_models.design_files()
    return sim_models.verilator_build(out, top, "bench_sim", rtl, bench + [str(sim_models.HOLD_PROBE)], include,
                                      timeout=BUILD_SECONDS)


def main():
    parser = argparse.ArgumentParser(description="Transit at a 200 ppm offset behind an add frame")
    parser.add_argument("--out", default=str(ROOT / "build/scripts/hold_offset"))
    parser.add_argument("--bench", help="a testbench binary already built from this checkout with "
                                        "tests/hold_probe.sv among its sources, as this script builds it")
    parser.add_argument("--jobs", type=int, default=4, help="bench runs at once, one case each")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = Path(args.bench).resolve() if args.bench else build(out)
    if not binary.is_file():
        fail(f"no testbench binary at {binary}")

    # ---------------------------------------------------------------- run
    runs = [(name, ["+test=hold_offset", f"+period_ns={PERIOD_NS}", *extra], room,
             out / f"hold_offset_{name}.log")
            for name, (extra, room) in CASES.items()]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda run: sim_models.run_bench(binary, run[1], run[3], RUN_SECONDS), runs))

    # ---------------------------------------------------------------- verdict
    problems = []
    lost = {lane: 0 for lane in LANES}
    peaks = {"e": 0, "w": 0}
    first_loss = []
    first_frames = {}
    for (name, _, room, log), (code, text, _) in zip(runs, results):
        errors = re.findall(r"^ERROR .*$", text, re.M)
        for line in errors[:5]:
            print(f"{name}: {line}")
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        counts = {lane: re.findall(rf"^FIGURE transit_frames_lost_{lane} (\d+)$", text, re.M) for lane in LANES}
        loss = re.findall(r"^FIGURE transit_first_loss_us (\d+\.\d|none)$", text, re.M)
        case_peaks = sim_models.hold_peaks(text)
        for side, found in case_peaks.items():
            if len(found) != 1:
                problems.append(f"{name}: hold buffer peak of egress {side} missing or repeated")
            else:
                peaks[side] = max(peaks[side], found[0])
        if any(len(found) != 1 for found in counts.values()) or len(loss) != 1:
            problems.append(f"{name}: lost-frame figures missing or repeated")
        else:
            case_lost = {lane: int(counts[lane][0]) for lane in LANES}
            for lane in LANES:
                lost[lane] += case_lost[lane]
            line = f"{name}: " + ", ".join(f"{case_lost[lane]} lost on {lane}" for lane in LANES)
            if (loss[0] == "none") != (sum(case_lost.values()) == 0):
                problems.append(f"{name}: first loss {loss[0]} against {sum(case_lost.values())} frames lost")
            elif loss[0] != "none":
                first_loss.append(float(loss[0]))
                frames = round(float(loss[0]) / FRAME_US)
                first_frames[name] = frames
                line += f", the first at {loss[0]} us ({frames} frames in)"
                if room is None:
                    problems.append(f"{name}: {sum(case_lost.values())} transit frames lost from a stream spaced as the relay sends it")
                elif frames < room:
                    problems.append(f"{name}: first transit frame lost {frames} frames into the stream, within the first {room}")
            print(line + ", hold buffer peaks "
                  + " and ".join(str(found[0]) if len(found) == 1 else "missing" for found in case_peaks.values()))
        if code != 0:
            problems.append(f"{name}: simulator exit code {code}")
        if len(verdicts) != 1:
            problems.append(f"{name}: no verdict (log {log})")
        elif verdicts[0] != "PASS" or errors:
            problems.append(f"{name}: BENCH {verdicts[0]} with {len(errors)} errors (log {log})")

    figures = ", ".join(f"{lost[lane]} transit frames lost or changed on {lane}" for lane in LANES)
    if first_frames:
        figures += ", the first loss " + ", ".join(f"{frames} frames into {name}" for name, frames in first_frames.items())
    figures += f" over {len(runs)} cases, hold buffer peaks {peaks['e']} and {peaks['w']} words"
    for side, peak in peaks.items():
        if peak > sim_models.HOLD_WORDS:
            problems.append(f"hold buffer of egress {side} at {peak} words, over its {sim_models.HOLD_WORDS}")
    for lane in LANES:
        print(f"FIGURE transit_frames_lost_{lane} {lost[lane]}")
    print(f"FIGURE transit_first_loss_us {f'{min(first_loss):.1f}' if first_loss else None}")
    for side, peak in peaks.items():
        print(f"FIGURE hold_peak_words_{side} {peak}")
    if problems:
        fail("receive clocks 200 ppm fast on back-to-back 2048-byte transit: " + "; ".join(problems))
    print(f"PASS receive clocks 200 ppm fast on back-to-back 2048-byte transit: {figures}")
    return 0


if __name__ == "__main__":
    sim_models.run_main(main)
