# ============================================================================
# sim_models.py : kit simulation models and design file lists
# ============================================================================

import json
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_VERILOG = Path(FLOW_HOME) / "platforms/asap7/verilog"
KIT_CELLS = KIT_VERILOG / "stdcell"

# kit behavioural files, read in place
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]

OR_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+(?:_[A-Za-z0-9]+)*?)_ASAP7_75t_(R|L|SL|SRAM)\b")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def kit_cell_files():
    files = [KIT_CELLS / name for name in CELL_FILES]
    for path in files:
        if not path.is_file():
            fail(f"kit cell model missing: {path}")
    return [str(path) for path in files]


# ---------------------------------------------------------------- fake RAMs
# The kit models OR a write into the old word, which no real memory does,
# so each is copied with a plain write. Their specify blocks hold only
# zero delays and placeholder checks, which Icarus cannot parse, and go.
def macro_models(out_dir):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in MACROS:
        source = KIT_VERILOG / f"{name}.v"
        if not source.is_file():
            fail(f"kit SRAM model missing: {source}")
        text = source.read_text()
        if text.count(OR_WRITE) != 1:
            fail(f"{source}: write line not found once")
        target = out_dir / f"{name}.v"
        text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text.replace(OR_WRITE, PLAIN_WRITE), flags=re.S)
        target.write_text(text)
        paths.append(str(target))
    return paths


# ---------------------------------------------------------------- threshold variants
# The kit models exist for RVT only. LVT, SLVT and SRAM cells behave alike,
# so each is a wrapper of its RVT model.
def _rvt_headers():
    headers = {}
    for path in kit_cell_files():
        lines = Path(path).read_text(errors="replace").splitlines()
        for number, line in enumerate(lines):
            found = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", line)
            if not found:
                continue
            base = found.group(1)
            ports = [port.strip() for port in found.group(2).split(",") if port.strip()]
            directions = {}
            for decl in lines[number + 1:number + 12]:
                match = re.match(r"\s*(input|output)\s+([^;]+);", decl)
                if match:
                    for port in match.group(2).split(","):
                        directions[port.strip()] = match.group(1)
            headers[base] = (ports, directions)
    return headers


def cell_wrappers(design_files, out_path):
    used = set()
    for path in design_files:
        text = Path(path).read_text(errors="replace")
        for base, vt in CELL_NAME.findall(text):
            if vt != "R":
                used.add((base, vt))
    headers = _rvt_headers()
    blocks = []
    for base, vt in sorted(used):
        if base not in headers:
            # physical-only cells have no ports and no model
            if re.match(r"(TAPCELL|FILLER|DECAP)", base):
                blocks.append(f"module {base}_ASAP7_75t_{vt};\nendmodule\n")
                continue
            fail(f"no RVT model for {base}_ASAP7_75t_{vt}")
        ports, directions = headers[base]
        lines = [f"module {base}_ASAP7_75t_{vt} ({', '.join(ports)});"]
        for port in ports:
            lines.append(f"  {directions.get(port, 'input')} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
        lines.append("endmodule\n")
        blocks.append("\n".join(lines))
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text("`timescale 1ns/1ps\n" + "\n".join(blocks))
    return str(out_path)


# ---------------------------------------------------------------- design and bench files
def design_files():
    config = ROOT / "design.json"
    if config.is_file():
        design = json.loads(config.read_text())
        files = [str(ROOT / name) for name in design["files"]]
        bench = design.get("bench") or {}
        bench_files = [str(ROOT / name) for name in bench.get("files", [])]
        top = bench.get("top") or "calendula_rly_tb"
        include = [str(ROOT / name) for name in (design.get("inc") or []) + (bench.get("inc") or [])]
        return files, bench_files, top, include
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    package = ROOT / "rtl/rly_pkg.sv"
    if package not in rtl:
        fail("rtl/rly_pkg.sv missing")
    files = [str(package)] + [str(path) for path in rtl if path != package]
    bench_files = [str(path) for path in sorted((ROOT / "model").glob("*.sv"))]
    tb = sorted((ROOT / "tb").glob("*.sv"))
    packages = [path for path in tb if path.name.endswith("_pkg.sv")]
    bench_files += [str(path) for path in packages + [path for path in tb if path not in packages]]
    return files, bench_files, "calendula_rly_tb", []


# ---------------------------------------------------------------- hold buffer probe
# The hold checks bind tests/hold_probe.sv into both egress merges, which
# then print the highest hold buffer count of each at the end of the run.
# The sign-off bench is built without it.
HOLD_PROBE = ROOT / "tests/hold_probe.sv"
HOLD_WORDS = 256


def hold_peaks(text):
    return {side: [int(value) for value in re.findall(rf"^FIGURE hold_peak_words_{side} (\d+)$", text, re.M)]
            for side in ("e", "w")}


# A tool that runs past its time is stopped with every process it started.
def run_tool(command, log=None, timeout=600, cwd=ROOT):
    handle = open(log, "w") if log else subprocess.PIPE
    process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"{Path(command[0]).name} timed out after {timeout} s")
    finally:
        if log:
            handle.close()
    return process.returncode, (Path(log).read_text(errors="replace") if log else output)


# Verilator build of a bench over the RTL with the kit's models; the
# binary is out/obj/NAME.
def verilator_build(out, top, name, rtl, sources, include=(), jobs=3, timeout=900, options=()):
    for path in rtl + sources:
        if not Path(path).is_file():
            fail(f"missing source {path}")
    macros = macro_models(out / "models")
    cells = kit_cell_files()
    wrappers = cell_wrappers(rtl, out / "models/cell_variants.v")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-j", str(jobs), "--top-module", top, "-Mdir", str(out / "obj"), "-o", name, *options,
               *[f"-I{path}" for path in include],
               *rtl, *sources, *macros, *cells, wrappers]
    log = out / "build.log"
    status, _ = run_tool(command, log, timeout=timeout)
    binary = out / "obj" / name
    if status != 0 or not binary.is_file():
        print("".join(log.read_text().splitlines(True)[-20:]))
        fail(f"Verilator build of {top} failed (log {log})")
    return binary


# One run of a bench binary from the project's root. Verilator's closing
# report follows $finish, so the bench's own last line is the one before it.
def run_bench(binary, plusargs, log, timeout):
    try:
        status = subprocess.run([str(binary), *plusargs], cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(plusargs)} timed out after {timeout} s")
    text = status.stdout + status.stderr
    Path(log).write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return status.returncode, text, (lines[-1].strip() if lines else "")


def run_main(main):
    try:
        code = main()
    except CheckError as error:
        print(f"FAIL {error}")
        code = 1
    except Exception as error:  # a crash of the check is a failure
        print(f"FAIL check crashed: {error!r}")
        code = 1
    sys.exit(code)
