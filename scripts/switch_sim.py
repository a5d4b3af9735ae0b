#!/usr/bin/env python3
# ============================================================================
# switch_sim.py : mode switching run of the testbench
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402
from sim_models import ROOT, fail  # noqa: E402

MIN_SWITCHES = 40
MIN_PHASE_PS = 427
BUILD_SECONDS = 900
RUN_SECONDS = 300


def first_clock_period():
    config = ROOT / "design.json"
    if config.is_file():
        clocks = json.loads(config.read_text()).get("clocks") or []
        if clocks and clocks[0].get("period_ns"):
            return clocks[0]["period_ns"]
    return 0.85334


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/scripts/switch"))
    parser.add_argument("--replace", action="append", default=[],
                        help="use this file in place of the design file of the same name")
    parser.add_argument("--seed", type=int, default=None)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    figures = out / "figures.txt"
    figures.unlink(missing_ok=True)

    # ---------------------------------------------------------------- build
    rtl, bench, top, include = sim_models.design_files()
    names = [Path(item).name for item in rtl]
    for path in args.replace:
        if Path(path).name not in names:
            fail(f"--replace {path}: no design file of that name")
        rtl[names.index(Path(path).name)] = str(Path(path).resolve())
    binary = sim_models.verilator_build(out, top, "bench_sim", rtl, bench, include, timeout=BUILD_SECONDS)

    # ---------------------------------------------------------------- run
    plusargs = ["+test=switch"]
    if args.seed is not None:
        plusargs.append(f"+seed={args.seed}")
    plusargs.append(f"+period_ns={first_clock_period()}")
    log = out / "switch.log"
    code, text, last = sim_models.run_bench(binary, plusargs, log, RUN_SECONDS)
    phase = re.findall(r"^FIGURE min_core_clk_phase_ps (-?\d+)", text, re.M)
    switches = re.findall(r"^FIGURE mode_switches (-?\d+)", text, re.M)

    problems = []
    if code != 0:
        problems.append(f"simulator exit code {code}")
    if last != "BENCH PASS":
        problems.append(f"last line is '{last}', not BENCH PASS")
    if re.search(r"BENCH FAIL|%Error|Assertion failed", text):
        problems.append("the log holds a failure")
    if len(phase) != 1 or len(switches) != 1:
        problems.append("figures missing or repeated")
    phase_ps = int(phase[-1]) if phase else None
    switch_count = int(switches[-1]) if switches else None
    if phase_ps is not None and phase_ps < MIN_PHASE_PS:
        problems.append(f"min_core_clk_phase_ps {phase_ps} under {MIN_PHASE_PS}")
    if switch_count is not None and switch_count < MIN_SWITCHES:
        problems.append(f"mode_switches {switch_count} under {MIN_SWITCHES}")

    verdict = "FAIL" if problems else "PASS"
    figures.write_text(f"test               switch {' '.join(plusargs)}\n"
                       f"min_core_clk_phase_ps {phase_ps}\n"
                       f"mode_switches      {switch_count}\n"
                       f"bench              {last}\n"
                       f"verdict            {verdict}\n")
    for line in re.findall(r"^(?:FIGURE|ERROR|FAIL|fail).*$", text, re.M)[:20]:
        print(line)
    print(f"FIGURE min_core_clk_phase_ps {phase_ps}")
    print(f"FIGURE mode_switches {switch_count}")
    print(f"record {figures}")
    if problems:
        fail("; ".join(problems))
    print(f"PASS switching simulation: {switch_count} switches, shortest core_clk phase {phase_ps} ps")
    return 0


if __name__ == "__main__":
    sim_models.run_main(main)
