# Flat sta sessions of the whole design

import argparse
import concurrent.futures
import os
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
CELL_GROUPS = ["AO_{vt}VT_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
               "OA_{vt}VT_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz"]
SEQUENTIAL = "SEQ_{vt}VT_{corner}_nldm_220123.lib"
FLAVORS = ["R", "L", "SL"]
SRAMS = ["fakeram7_256x32", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64"]
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
ROLES = {"SS": "slow", "FF": "fast", "TT": "typical"}


class Check:
    """Progress lines, failures and the final verdict of one script."""

    def __init__(self, name):
        self.name = name
        self.failures = []
        self.start = time.time()

    def note(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        self.failures.append(message)
        self.note(f"FAIL {message}")

    def finish(self, figure):
        passed = not self.failures
        minutes = (time.time() - self.start) / 60.0
        self.note(f"{minutes:.1f} min")
        print(f"{'PASS' if passed else 'FAIL'} {self.name}: {figure}", flush=True)
        sys.exit(0 if passed else 1)


def add_design_arguments(parser, corners, modes):
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist (signoff's layout/final.v)")
    parser.add_argument("--lane-netlist", required=True, help="the lane's final netlist")
    parser.add_argument("--top-spef", required=True, help="the top's SPEF, {corner} standing for SS, FF or TT")
    parser.add_argument("--lane-spef", required=True, help="the lane's SPEF, {corner} as above")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC", help=f"mode and its top SDC; default: {modes}")
    parser.add_argument("--corners", nargs="+", default=corners, choices=sorted(ROLES))
    parser.add_argument("--top", default="volute_rtx")
    parser.add_argument("--lane", default="volute_lane", help="the lane's module")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances expected in the top")
    parser.add_argument("--out", required=True, help="work folder for logs")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout-min", type=float, default=60.0)
    parser.add_argument("--memory-gb", type=float, default=16.0, help="address space cap for each session")


def parse_modes(check, entries, default):
    modes = {}
    for entry in entries or default:
        name, _, sdc = entry.partition("=")
        if not name or not sdc:
            check.fail(f"mode {entry!r} is not NAME=SDC")
            continue
        modes[name] = sdc
    return modes


def require_files(check, paths):
    for path in paths:
        if not Path(path).is_file():
            check.fail(f"no file {path}")
    if check.failures:
        check.finish("inputs missing")


def corner_libraries(check, corner, out):
    """The kit's libraries for one corner, the sequential ones with the clock gate's arc made unconditional.

    OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1 by case analysis
    (scan_en in scan_shift), which would leave every gated register untimed, so the arc's when
    condition is dropped in a copy under the work folder.
    """
    libraries = []
    patched = Path(out) / "liberty"
    patched.mkdir(parents=True, exist_ok=True)
    for flavor in FLAVORS:
        for group in CELL_GROUPS:
            libraries.append(LIBRARY_DIR / ("asap7sc7p5t_" + group.format(vt=flavor, corner=corner)))
        original = LIBRARY_DIR / ("asap7sc7p5t_" + SEQUENTIAL.format(vt=flavor, corner=corner))
        copy = patched / original.name
        if original.is_file() and not copy.is_file():
            text = original.read_text()
            if ICG_CONDITION not in text:
                check.fail(f"{original}: no clock gate arc condition to drop; the kit has changed")
            copy.write_text(text.replace(ICG_CONDITION, ""))
        libraries.append(copy)
    libraries += [LIBRARY_DIR / f"{sram}.lib" for sram in SRAMS]
    for library in libraries:
        if not library.is_file():
            check.fail(f"no library {library}")
    return [str(library) for library in libraries]


def session_environment(args, mode, sdc, corner, libraries):
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_TOP": args.top,
        "FLAT_LANE": args.lane,
        "FLAT_LANES": str(args.lanes),
        "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
        "FLAT_LANE_NETLIST": str(Path(args.lane_netlist).resolve()),
        "FLAT_TOP_SPEF": str(Path(args.top_spef.format(corner=corner)).resolve()),
        "FLAT_LANE_SPEF": str(Path(args.lane_spef.format(corner=corner)).resolve()),
        "FLAT_SDC": str(Path(sdc).resolve()),
        "FLAT_SRAMS": " ".join(SRAMS),
        "FLAT_DESIGN_TCL": str(HERE / "flat_design.tcl"),
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": ROLES[corner],
    })
    return environment


def run_session(check, script, environment, log, args):
    """Runs one sta session and returns its 'result' lines, or None when it failed."""
    sta = shutil.which("sta")
    if sta is None:
        check.fail("no sta on the PATH")
        return None
    cap = int(args.memory_gb * 2**30)

    def limit():
        resource.setrlimit(resource.RLIMIT_AS, (cap, cap))

    started = time.time()
    check.note(f"{Path(log).name} running")
    with open(log, "w") as output:
        try:
            status = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout_min * 60, preexec_fn=limit).returncode
        except subprocess.TimeoutExpired:
            check.fail(f"{log}: timed out after {args.timeout_min:g} min")
            return None
    text = Path(log).read_text(errors="replace")
    if status != 0 or "flat: session done" not in text:
        last = [line for line in text.splitlines() if line.strip()][-3:]
        check.fail(f"{log}: session ended with status {status}: {' | '.join(last)}")
        return None
    check.note(f"{Path(log).name} done in {(time.time() - started) / 60.0:.1f} min")
    return [line.split()[1:] for line in text.splitlines() if line.startswith("result ")]


def run_sessions(check, args, script, modes, corners):
    """One session for each mode and corner; returns {(mode, corner): result lines}."""
    Path(args.out).mkdir(parents=True, exist_ok=True)
    jobs = {}
    for corner in corners:
        libraries = corner_libraries(check, corner, args.out)
        for path in (args.top_spef.format(corner=corner), args.lane_spef.format(corner=corner)):
            if not Path(path).is_file():
                check.fail(f"no file {path}")
        for mode, sdc in modes.items():
            jobs[(mode, corner)] = session_environment(args, mode, sdc, corner, libraries)
    if check.failures:
        check.finish("inputs missing")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {}
        for (mode, corner), environment in jobs.items():
            log = Path(args.out) / f"{Path(script).stem}_{mode}_{corner}.log"
            check.note(f"{mode} at {corner} queued, log {log}")
            futures[pool.submit(run_session, check, script, environment, log, args)] = (mode, corner)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


def number(check, text, what):
    try:
        return float(text)
    except ValueError:
        check.fail(f"{what}: cannot read {text!r}")
        return None


def base_parser(description):
    return argparse.ArgumentParser(description=description)
