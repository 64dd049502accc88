# Netlist simulation support

import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIGNOFF_TB = ROOT / "tb" / "signoff"
CLOCK_GATE_MODEL = SIGNOFF_TB / "ICGx1_ASAP7_75t_R.v"
MACRO_MODELS = [ROOT / "rtl" / "models" / name for name in (
    "fakeram7_256x32.sv", "fakeregfile_128x64.sv", "fakeram7_64x256.sv",
    "fakeram7_128x64.sv", "fakeram_256x64.sv")]

# Cells without signal pins, simulated as empty modules
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")

# Clock gates of every size and threshold voltage: the kit gives each the same latch and AND
# (a clock_gating_integrated_cell with the statetable "CLK ENA SE"), so each is simulated by
# the ICGx1_ASAP7_75t_R model. The top's tree makes a gate that drives two registers or more
# an ICGx4_ASAP7_75t_R.
CLOCK_GATES = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")

INSTANCE_START = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class SimError(Exception):
    pass


def fail(message):
    raise SimError(message)


def step(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not installed")
    return path


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path


class Netlist:
    """One flat module as OpenROAD's write_verilog or Yosys writes it."""

    def __init__(self, path):
        self.path = need_file(path, "netlist")
        self.module = None
        self.instances = []
        module_count = 0
        current = None
        with open(self.path) as handle:
            for line in handle:
                if line.startswith("module "):
                    module_count += 1
                    self.module = line.split()[1].split("(")[0]
                    continue
                if current is not None:
                    current[2].append(line)
                    if line.rstrip().endswith(");"):
                        self._add(current)
                        current = None
                    continue
                match = INSTANCE_START.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                    current = (match.group(1), match.group(2), [match.group(3)])
                    if line.rstrip().endswith(");"):
                        self._add(current)
                        current = None
        if module_count != 1 or self.module is None:
            fail(f"{self.path}: expected one flat module, found {module_count}")
        if not self.instances:
            fail(f"{self.path}: no instance parsed")

    def _add(self, entry):
        master, name, text = entry
        pins = {pin: net for pin, net in PIN.findall(" ".join(text))}
        self.instances.append((master, name, pins))

    def masters(self):
        return sorted({master for master, _, _ in self.instances})

    def flops(self):
        """Edge-triggered cells, as (master, instance, output pin, output net)."""
        found = []
        for master, name, pins in self.instances:
            if re.match(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_", master):
                pin = "QN" if "QN" in pins else "Q"
                if pin not in pins:
                    fail(f"{self.path}: flop {name} has no connected output")
                found.append((master, name, pin, pins[pin]))
        return found

    def find(self, pattern):
        """Instances whose name, without escapes, matches a regular expression."""
        regex = re.compile(pattern)
        return [(master, name, pins) for master, name, pins in self.instances
                if regex.search(name.replace("\\", ""))]


def verilog_name(name):
    """A hierarchical path element as Verilog source must spell it."""
    if name.startswith("\\"):
        return name + " "
    return name


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    if not folder.is_dir():
        fail(f"Liberty folder {folder} is missing (set FLOW_HOME)")
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for threshold in ("LVT", "RVT", "SLVT"):
            matches = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not matches:
                fail(f"no typical Liberty file for {group} {threshold} in {folder}")
            files.append(matches[0])
    return files


def build_cells(work):
    """Write Verilog models of the kit's cells from its Liberty files, once per build folder."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    target = work / "asap7_cells.v"
    sources = liberty_files()
    if target.is_file() and target.stat().st_mtime > max(path.stat().st_mtime for path in sources):
        return target
    yosys = need_tool("yosys")
    commands = " ".join(f"read_liberty -ignore_miss_func {path};" for path in sources)
    commands += f" opt_clean -purge; write_verilog -noattr {target}.tmp"
    step(f"writing cell models from {len(sources)} Liberty files")
    result = subprocess.run([yosys, "-q", "-p", commands], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty files:\n{result.stderr[-2000:]}")
    os.replace(f"{target}.tmp", target)
    return target


def defined_modules(paths):
    names = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    names.add(match.group(1))
    return names


def model_files(work, netlists, more_sources=()):
    """Cell, clock gate and macro models for the netlists; fails on a cell without a model."""
    work = Path(work)
    cells = build_cells(work)
    sources = [cells, need_file(CLOCK_GATE_MODEL, "clock gate model")]
    sources += [need_file(path, "macro model") for path in MACRO_MODELS]
    known = defined_modules(sources + list(more_sources))
    known.update(netlist.module for netlist in netlists)
    physical = []
    gates = []
    missing = []
    for netlist in netlists:
        for master in netlist.masters():
            if master in known:
                continue
            if PHYSICAL_CELLS.match(master):
                physical.append(master)
            elif CLOCK_GATES.match(master):
                gates.append(master)
            else:
                missing.append(master)
    if missing:
        fail("no simulation model for " + ", ".join(sorted(set(missing))))
    empty = work / "physical_cells.v"
    with open(empty, "w") as handle:
        handle.write("// Empty models of cells without signal pins, written by tb/signoff/sim_netlist.py\n")
        for master in sorted(set(physical)):
            handle.write(f"module {master} ();\nendmodule\n")
    sized = work / "clock_gates.v"
    with open(sized, "w") as handle:
        handle.write("// Clock gates of other sizes as the ICGx1_ASAP7_75t_R model, written by tb/signoff/sim_netlist.py\n")
        for master in sorted(set(gates)):
            handle.write(f"module {master} (CLK, ENA, SE, GCLK);\n  input CLK;\n  input ENA;\n  input SE;\n"
                         "  output GCLK;\n\n  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         "endmodule\n")
    return sources + [empty, sized]


def run_logged(command, log, timeout, echo=(), cwd=None):
    """Run a tool with its output in a log, printing the lines that start with an echo prefix as
    they come. Fails on a non-zero exit or a time-out."""
    step("running " + " ".join(str(part) for part in command[:3]) + (" ..." if len(command) > 3 else ""))
    start = time.time()
    lines = []
    # Line-buffer the simulator's output, so that its progress shows as it runs
    prefix = ["stdbuf", "-oL"] if echo and shutil.which("stdbuf") else []
    with open(log, "w") as handle:
        process = subprocess.Popen(prefix + [str(part) for part in command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace", cwd=cwd)
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo and line.startswith(tuple(echo)):
                print(line, end="", flush=True)
            if time.time() - start > timeout:
                process.kill()
                process.wait()
                fail(f"{Path(str(command[0])).name} ran past {timeout} s (log {log})")
        process.wait()
    seconds = time.time() - start
    if process.returncode != 0:
        fail(f"{Path(str(command[0])).name} exited with {process.returncode} (log {log}):\n"
             + "\n".join(lines[-15:]))
    step(f"{Path(str(command[0])).name} took {seconds:.0f} s")
    return lines


def main_wrapper(body, label):
    """Run a check; a check that cannot run ends in its FAIL line."""
    try:
        status = body()
    except SimError as error:
        print(f"error: {error}", flush=True)
        print(f"{label} FAIL: the check could not run", flush=True)
        status = 1
    sys.exit(status)


def flop_include(netlist, path, scope, symbol, with_names=True):
    """Write a Verilog include that gathers the outputs of every flop of a netlist into one vector
    `symbol`, with `symbol`_COUNT and a function `symbol`_name(index)."""
    flops = netlist.flops()
    if not flops:
        fail(f"{netlist.path} has no flop")
    with open(path, "w") as handle:
        handle.write(f"// Flop outputs of {netlist.module}, written by tb/signoff/sim_netlist.py from {netlist.path}\n")
        handle.write(f"localparam int {symbol.upper()}_COUNT = {len(flops)};\n")
        handle.write(f"wire [{len(flops) - 1}:0] {symbol};\n")
        for index, (_, name, pin, _) in enumerate(flops):
            handle.write(f"assign {symbol}[{index}] = {scope}.{verilog_name(name)}.{pin};\n")
        if with_names:
            handle.write(f"function automatic string {symbol}_name(int index);\n  case (index)\n")
            for index, (_, name, _, _) in enumerate(flops):
                plain = name.replace("\\", "").replace('"', "'")
                handle.write(f"    {index}: return \"{plain}\";\n")
            handle.write("    default: return \"?\";\n  endcase\nendfunction\n")
    return flops


def design_sources(kind):
    """RTL files of the top (`top`) or of the lane (`lane`) from design.json."""
    import json
    config = json.loads(need_file(ROOT / "design.json", "design configuration").read_text())
    files = [ROOT / name for name in config["files"]]
    if kind == "lane":
        files = [path for path in files
                 if "/lane/" in str(path) or "/common/" in str(path) or path.name in ("mem_program.sv", "mem_column.sv")]
    for path in files:
        need_file(path, "RTL file")
    return files
