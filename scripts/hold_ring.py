#!/usr/bin/env python3
# ============================================================================
# hold_ring.py : frame loss through a chain of relays
# ============================================================================

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402
from sim_models import ROOT, CheckError, fail  # noqa: E402

BUILD_JOBS = 4
BUILD_SECONDS = 900
RUN_SECONDS = 1800
RELAYS = 5
RELAYS_MAX = 7
FRAMES = 1200
SOURCE_PPM = 100

# the transit frame in progress and one more already on its way
TRANSIT_AHEAD = 2

# The chain's evaluation is about 1.5 times faster with the model at -O3.
BUILD_OPTIONS = ["-MAKEFLAGS", "OPT_FAST=-O3"]


# ---------------------------------------------------------------- cases
# transmit clock of each relay in ppm, and its add traffic: one 2048-byte
# frame offered at each time in us, or frames back to back without end.
# The source's gaps average 12 bytes as 802.3 gives, or with relay
# spacing follow the relay's own rule of an idle word after every eighth
# frame.
def alternating(relays, first):
    return [first if k % 2 == 0 else -first for k in range(relays)]


def offers(relays):
    return {k: [5.0 + 25.0 * k] for k in range(relays)}


# A relay whose transmit clock is slower than its receive clock has its
# frame offered first, because its backlog soon holds the transmit FIFO
# above 11 words and the frame then waits for the end of the stream. The
# others follow upstream from the last relay 33 us apart, so that a run
# without idle words from upstream reaches each relay while it still
# drains its own add frame.
def upstream_offers(tx_ppm):
    receive_ppm = [SOURCE_PPM] + tx_ppm[:-1]
    times = {}
    later = 6.0
    for k in reversed(range(len(tx_ppm))):
        if tx_ppm[k] < receive_ppm[k]:
            times[k] = [5.0]
        else:
            times[k] = [later]
            later += 33.0
    return times


def spaced(tx_ppm):
    return {"tx_ppm": tx_ppm, "offers": upstream_offers(tx_ppm), "relay_spacing": True}


# Every add frame is taken within 2 us, the slow last relay's first and
# the others upstream 0.3 us apart, so that each relay still holds its own
# frame when the run without idle words from upstream arrives. Seven
# relays, because an RTL that leaves out the kept idle word above a fixed
# mark lengthens such a run by about 64 frames at each relay, and five
# relays in series are too few to fill the last one's buffer.
def long_tail(relays):
    times = {k: [5.0 + 0.3 * (RELAYS_MAX - 1 - k)] for k in range(RELAYS_MAX)}
    return {"relays": RELAYS_MAX, "tx_ppm": [100] * (RELAYS_MAX - 1) + [-100], "offers": times,
            "relay_spacing": True}


CASES = {
    "slow_tail": lambda relays: {"tx_ppm": [100] * (relays - 1) + [-100], "offers": offers(relays)},
    "alternate": lambda relays: {"tx_ppm": alternating(relays, 100), "offers": offers(relays)},
    "saturated": lambda relays: {"tx_ppm": alternating(relays, -100), "flood": 2048},
    "short_adds": lambda relays: {"tx_ppm": [100] * (relays - 1) + [-100], "flood": 64},
    "spaced_tail": lambda relays: spaced([100] * (relays - 1) + [-100]),
    "spaced_alternate": lambda relays: spaced(alternating(relays, 100)),
    "long_tail": long_tail,
}


def plusargs(case, relays, frames, extra):
    args = [f"+relays={relays}", f"+frames={frames}", f"+source_ppm={SOURCE_PPM}",
            "+tx_ppm=" + ",".join(str(value) for value in case["tx_ppm"])]
    if "flood" in case:
        args += ["+add_flood", f"+add_bytes={case['flood']}"]
    if case.get("relay_spacing"):
        args.append("+relay_spacing")
    for relay, times in case.get("offers", {}).items():
        args.append(f"+add_us_r{relay + 1}=" + ",".join(f"{value:g}" for value in times))
    return args + list(extra)


# ---------------------------------------------------------------- figures
def origins(relays):
    return ["source"] + [f"r{k}" for k in range(1, relays + 1)]


def figure_names(relays):
    names = ["relays", "frames_sent", "frames_received", "frames_unknown", "frames_out_of_order", "first_loss_us"]
    for origin in origins(relays):
        names += [f"frames_sent_{origin}", f"frames_lost_{origin}", f"frames_changed_{origin}"]
    for k in range(1, relays + 1):
        names += [f"hold_peak_words_e_r{k}", f"idle_less_run_frames_r{k}", f"bad_fcs_frames_r{k}",
                  f"add_frame_us_r{k}", f"add_overtaken_frames_r{k}"]
    return names


# Every figure must appear exactly once with a value of its kind, and no
# other figure may appear.
def read_figures(text, relays, problems):
    found = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, re.M):
        found.setdefault(name, []).append(value)
    figures = {}
    missing = []
    for name in figure_names(relays):
        values = found.pop(name, [])
        if len(values) != 1:
            missing.append(name if not values else f"{name} (repeated)")
            continue
        value = values[0]
        if name == "first_loss_us" or name.startswith("add_frame_us_"):
            if not re.fullmatch(r"\d+(\.\d+)?", value) and not (value == "none" and name == "first_loss_us"):
                problems.append(f"figure {name} unreadable: {value}")
                continue
            figures[name] = None if value == "none" else float(value)
        elif re.fullmatch(r"\d+", value):
            figures[name] = int(value)
        else:
            problems.append(f"figure {name} unreadable: {value}")
    if missing:
        problems.append(f"{len(missing)} figures missing or repeated: {', '.join(missing[:6])}"
                        + (", ..." if len(missing) > 6 else ""))
    if found:
        problems.append(f"unexpected figures: {', '.join(found)}")
    return figures


def judge(name, case, relays, frames, result):
    code, text, last, seconds = result
    problems = []
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    if code != 0:
        problems.append(f"simulator exit code {code}")
    if len(verdicts) != 1:
        problems.append("no verdict" if not verdicts else "more than one verdict")
    elif last != f"BENCH {verdicts[0]}":
        problems.append("verdict is not the bench's last line")
    figures = read_figures(text, relays, problems)
    if len(figures) != len(figure_names(relays)):
        return None, problems

    if figures["relays"] != relays:
        problems.append(f"{figures['relays']} relays run, {relays} asked")
    sent = sum(figures[f"frames_sent_{origin}"] for origin in origins(relays))
    if figures["frames_sent"] != sent:
        problems.append(f"frames_sent {figures['frames_sent']} is not the sum {sent} over the origins")
    if figures["frames_sent_source"] != frames:
        problems.append(f"{figures['frames_sent_source']} source frames sent of {frames}")
    for k in range(1, relays + 1):
        taken = figures[f"frames_sent_r{k}"]
        wanted = len(case.get("offers", {}).get(k - 1, []))
        if "flood" in case and taken == 0:
            problems.append(f"relay {k} took no add frame")
        elif "flood" not in case and taken != wanted:
            problems.append(f"relay {k} took {taken} add frames of {wanted} offered")
        if figures[f"hold_peak_words_e_r{k}"] > sim_models.HOLD_WORDS:
            problems.append(f"relay {k} hold buffer at {figures[f'hold_peak_words_e_r{k}']} words")

    lost = sum(figures[f"frames_lost_{origin}"] for origin in origins(relays))
    changed = sum(figures[f"frames_changed_{origin}"] for origin in origins(relays))
    if lost or changed or figures["frames_unknown"] or figures["frames_out_of_order"]:
        by_origin = ", ".join(f"{origin} {figures[f'frames_lost_{origin}']}+{figures[f'frames_changed_{origin}']}"
                              for origin in origins(relays)
                              if figures[f"frames_lost_{origin}"] or figures[f"frames_changed_{origin}"])
        problems.append(f"{lost} frames lost and {changed} changed ({by_origin or 'none by origin'}), "
                        f"{figures['frames_unknown']} unknown, {figures['frames_out_of_order']} out of order")
    if figures["frames_received"] != figures["frames_sent"]:
        problems.append(f"{figures['frames_received']} frames received of {figures['frames_sent']}")
    if verdicts == ["PASS"] and problems:
        problems.append("BENCH PASS despite the above")
    figures["lost"] = lost
    figures["changed"] = changed
    figures["seconds"] = seconds
    return figures, problems


def run_case(binary, name, args, log):
    start = time.monotonic()
    try:
        code, text, last = sim_models.run_bench(binary, args, log, RUN_SECONDS)
    except CheckError as error:
        code, text, last = -1, "", ""
        Path(log).write_text(f"{error}\n")
    return code, text, last, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Frame loss through a chain of relays")
    parser.add_argument("--out", default=str(ROOT / "build/scripts/hold_ring"))
    parser.add_argument("--bench", help="a binary of tests/ring_tb.sv already built from this checkout")
    parser.add_argument("--rtl", help="folder whose files of the same names replace rtl/ in the build")
    parser.add_argument("--jobs", type=int, default=4, help="bench runs at once, one case each")
    parser.add_argument("--cases", default=",".join(CASES), help="comma-separated case names")
    parser.add_argument("--relays", type=int, default=RELAYS,
                        help=f"relays in the chain, 1 to {RELAYS_MAX}, where a case does not set its own")
    parser.add_argument("--frames", type=int, default=FRAMES, help="source frames a case")
    parser.add_argument("--plusarg", action="append", default=[], help="extra bench plusarg, for every case")
    args = parser.parse_args()

    names = [name for name in args.cases.split(",") if name]
    for name in names:
        if name not in CASES:
            fail(f"unknown case {name}")
    if not 1 <= args.relays <= RELAYS_MAX:
        fail(f"--relays {args.relays} outside 1 to {RELAYS_MAX}")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.bench:
        binary = Path(args.bench).resolve()
    else:
        rtl, _, _, include = sim_models.design_files()
        if args.rtl:
            rtl = [str(Path(args.rtl).resolve() / Path(path).name) for path in rtl]
        sources = [str(ROOT / "model/rly_model_pkg.sv"), str(ROOT / "tests/ring_tb.sv")]
        binary = sim_models.verilator_build(out, "ring_tb", "ring_sim", rtl, sources, include, jobs=BUILD_JOBS,
                                            timeout=BUILD_SECONDS, options=BUILD_OPTIONS)
    if not binary.is_file():
        fail(f"no bench binary at {binary}")

    # ---------------------------------------------------------------- run
    cases = {name: CASES[name](args.relays) for name in names}
    chains = {name: cases[name].get("relays", args.relays) for name in names}
    runs = [(name, plusargs(cases[name], chains[name], args.frames, args.plusarg), out / f"hold_ring_{name}.log")
            for name in names]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda run: run_case(binary, *run), runs))

    # ---------------------------------------------------------------- verdict
    problems = []
    totals = {"sent": 0, "received": 0, "lost": 0, "changed": 0}
    first_loss = []
    peak = 0
    longest = 0
    notes = 0
    for (name, _, log), result in zip(runs, results):
        figures, case_problems = judge(name, cases[name], chains[name], args.frames, result)
        for line in re.findall(r"^ERROR .*$", result[1], re.M)[:5]:
            print(f"{name}: {line}")
        if figures:
            relays = range(1, chains[name] + 1)
            peaks = [figures[f"hold_peak_words_e_r{k}"] for k in relays]
            runs_without_idle = [figures[f"idle_less_run_frames_r{k}"] for k in relays]
            add_times = [figures[f"add_frame_us_r{k}"] for k in relays]
            overtaken = [figures[f"add_overtaken_frames_r{k}"] for k in relays]
            totals["sent"] += figures["frames_sent"]
            totals["received"] += figures["frames_received"]
            totals["lost"] += figures["lost"]
            totals["changed"] += figures["changed"]
            if figures["first_loss_us"] is not None:
                first_loss.append((figures["first_loss_us"], name))
            peak = max([peak] + peaks)
            longest = max([longest] + runs_without_idle)
            loss = figures["first_loss_us"]
            print(f"{name}: {figures['frames_sent']} sent, {figures['frames_received']} received, "
                  f"{figures['lost']} lost, {figures['changed']} changed"
                  + (f", first at {loss:.1f} us" if loss is not None else "")
                  + f", hold peaks {'/'.join(map(str, peaks))}, runs without idle "
                  + "/".join(map(str, runs_without_idle)) + ", add frames taken within "
                  + "/".join(f"{value:.1f}" for value in add_times) + " us with "
                  + "/".join(map(str, overtaken)) + f" transit frames sent ahead, {result[3]:.0f} s")
            # Not a verdict: the order of an add frame against transit that
            # arrives after its sop word is taken is read two ways.
            late = [f"relay {k} sent {count}" for k, count in zip(relays, overtaken) if count > TRANSIT_AHEAD]
            if late:
                print(f"{name}: NOTE {', '.join(late)} transit frames ahead of an add frame after taking its sop word")
                notes += 1
        else:
            print(f"{name}: no figures, {result[3]:.0f} s")
        problems += [f"{name}: {problem} (log {log})" for problem in case_problems]

    print(f"FIGURE frames_sent {totals['sent']}")
    print(f"FIGURE frames_received {totals['received']}")
    print(f"FIGURE frames_lost {totals['lost']}")
    print(f"FIGURE frames_changed {totals['changed']}")
    print(f"FIGURE first_loss_us {f'{min(first_loss)[0]:.1f}' if first_loss else None}")
    print(f"FIGURE hold_peak_words_e {peak}")
    print(f"FIGURE idle_less_run_frames {longest}")
    for problem in problems:
        print(f"ERROR {problem}")
    lengths = " and ".join(str(length) for length in sorted(set(chains.values())))
    summary = (f"{len(runs)} cases through {lengths} relays: {totals['lost']} frames lost and "
               f"{totals['changed']} changed of {totals['sent']}")
    if first_loss:
        summary += f", first at {min(first_loss)[0]:.1f} us in {min(first_loss)[1]}"
    summary += f", hold buffer peak {peak} words, longest run without idle {longest} frames"
    if notes:
        summary += f", add frames held behind later transit in {notes} cases"
    if problems:
        fail(f"{summary}; {len(problems)} problems")
    print(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sim_models.run_main(main)
