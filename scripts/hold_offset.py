#!/usr/bin/env python3
# ============================================================================
# hold_offset.py : transit at a 200 ppm offset without idle words
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402
from sim_models import ROOT, fail  # noqa: E402

BUILD_SECONDS = 900
RUN_SECONDS = 300
PERIOD_NS = 0.85334
LANES = ("txe", "txw")


def build(out):
    rtl, bench, top, include = sim_models.design_files()
    return sim_models.verilator_build(out, top, "bench_sim", rtl, bench, include, timeout=BUILD_SECONDS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/scripts/hold_offset"))
    parser.add_argument("--bench", help="a testbench binary already built from this checkout")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = Path(args.bench).resolve() if args.bench else build(out)
    if not binary.is_file():
        fail(f"no testbench binary at {binary}")

    # ---------------------------------------------------------------- run
    plusargs = ["+test=hold_offset", f"+period_ns={PERIOD_NS}"]
    log = out / "hold_offset.log"
    code, text, last = sim_models.run_bench(binary, plusargs, log, RUN_SECONDS)
    lost = {lane: re.findall(rf"^FIGURE transit_frames_lost_{lane} (\d+)$", text, re.M) for lane in LANES}
    first_loss = re.findall(r"^FIGURE transit_first_loss_us (\S+)$", text, re.M)
    errors = re.findall(r"^ERROR .*$", text, re.M)
    for line in errors[:10]:
        print(line)

    # ---------------------------------------------------------------- verdict
    problems = []
    if any(len(found) != 1 for found in lost.values()):
        problems.append("lost-frame figures missing or repeated")
        figures = "no figures"
    else:
        counts = {lane: int(found[0]) for lane, found in lost.items()}
        figures = ", ".join(f"{counts[lane]} transit frames lost or changed on {lane}" for lane in LANES)
        if first_loss:
            figures += f", first at {first_loss[0]} us into the stream"
        if any(counts.values()):
            problems.append(figures)
    if code != 0:
        problems.append(f"simulator exit code {code}")
    if last not in ("BENCH PASS", "BENCH FAIL"):
        problems.append(f"no verdict, last line '{last}'")
    elif last != "BENCH PASS" or errors:
        problems.append(f"{last} with {len(errors)} errors (log {log})")
    for lane in LANES:
        print(f"FIGURE transit_frames_lost_{lane} {lost[lane][0] if len(lost[lane]) == 1 else None}")
    print(f"FIGURE transit_first_loss_us {first_loss[0] if first_loss else None}")
    if problems:
        fail("receive clocks 200 ppm fast on a stream without idle words: " + "; ".join(problems))
    print(f"PASS receive clocks 200 ppm fast on a stream without idle words: {figures}")
    return 0


if __name__ == "__main__":
    sim_models.run_main(main)
