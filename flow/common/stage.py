#!/usr/bin/env python3
"""Run a flow stage of `make signoff` only when the content of its inputs has changed.

    stage.py [--manifest flow/stages.toml] [--lane DIR] [--top DIR] [--overrides TEXT]
             run STAGE -- COMMAND...
    stage.py ... status

A stage's key is a SHA-256 over the tools' versions, the make variables given on the command
line (--overrides), the content of each of its files (flow/stages.toml) and the content of
the outputs of the stages named in its `after`. When the stage's stamp (stamps/STAGE.json in
its level's build folder) holds the same key and every output still has the content that the
stamp recorded, the stage is up to date and COMMAND is not run. Otherwise the stamp is
removed, COMMAND runs, and a new stamp is written once it has ended with status 0 and every
output exists. A stage whose earlier stage has no valid stamp fails, as does a manifest that
names a missing file or an unknown stage, or a tool whose version cannot be read.
"""

import argparse
import glob
import hashlib
import shutil
import json
import os
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


class StageError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_versions(flow_home):
    """Versions of the tools and the flow scripts that every stage runs."""
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"], ["signoff", "--version"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise StageError(f"cannot read the version of {command[0]}: {error}")
        text = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode != 0 or not text:
            raise StageError(f"cannot read the version of {command[0]} (status {result.returncode})")
        lines.append(f"tool {command[0]} {text[0].strip()}")
    # The flow scripts and the platform's settings, since the flow's install carries no version.
    names = []
    for folder in ("scripts", "util"):
        base = os.path.join(flow_home, folder)
        if not os.path.isdir(base):
            continue
        for directory, subfolders, files in os.walk(base):
            subfolders[:] = sorted(d for d in subfolders if d != "__pycache__")
            names += [os.path.join(directory, f) for f in files
                      if f.endswith((".tcl", ".py", ".mk", ".sh"))]
    names += [os.path.join(flow_home, "Makefile"),
              os.path.join(flow_home, "platforms", "asap7", "config.mk")]
    for name in sorted(names):
        if not os.path.isfile(name):
            raise StageError(f"flow file {name} is missing")
        lines.append(f"flow {os.path.relpath(name, flow_home)} {file_digest(name)}")
    return lines


def level_of(name):
    return name.split("-", 1)[0]


def files_under(folder):
    path = os.path.join(ROOT, folder)
    if os.path.isfile(path):
        return [folder]
    if not os.path.isdir(path):
        raise StageError(f"input {folder} does not exist")
    found = []
    for directory, subfolders, files in os.walk(path):
        subfolders[:] = sorted(d for d in subfolders if d != "__pycache__")
        for name in files:
            if not name.endswith(".pyc"):
                found.append(os.path.relpath(os.path.join(directory, name), ROOT))
    return found


class Manifest:
    def __init__(self, path, work):
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        self.ignore = set(data.get("ignore", []))
        unknown = set(data) - {"stage", "ignore"}
        if unknown:
            raise StageError(f"{path}: unknown keys {sorted(unknown)}")
        self.stages = data.get("stage", [])
        if not self.stages:
            raise StageError(f"{path} names no stage")
        self.by_name = {}
        for stage in self.stages:
            name = stage.get("name")
            if not name or name in self.by_name:
                raise StageError(f"{path}: stage without a name or named twice ({name})")
            if level_of(name) not in work:
                raise StageError(f"{path}: stage {name} belongs to no known level")
            unknown = set(stage) - {"name", "after", "files", "rest", "unread", "clean", "outputs"}
            if unknown:
                raise StageError(f"{path}: stage {name} has unknown keys {sorted(unknown)}")
            if not stage.get("outputs"):
                raise StageError(f"{path}: stage {name} names no output")
            for earlier in stage.get("after", []):
                if earlier not in self.by_name:
                    raise StageError(f"{path}: stage {name} follows {earlier}, which is not an earlier stage")
            self.by_name[name] = stage
        self.work = work

    def inputs(self, name):
        stage = self.by_name[name]
        claimed = set()
        for other in self.stages:
            if level_of(other["name"]) == level_of(name):
                for entry in other.get("files", []):
                    claimed.update(files_under(entry))
        own = set()
        for entry in stage.get("files", []):
            own.update(files_under(entry))
        unread = set()
        for entry in stage.get("unread", []):
            found = files_under(entry)
            if not found:
                raise StageError(f"stage {name}: unread entry {entry} names no file")
            unread.update(found)
        for entry in stage.get("rest", []):
            own.update(f for f in files_under(entry) if f not in claimed and f not in unread)
        return sorted(own - self.ignore)

    def clean(self, name):
        return [entry.format(**self.work) for entry in self.by_name[name].get("clean", [])]

    def outputs(self, name):
        return [entry.format(**self.work) for entry in self.by_name[name]["outputs"]]

    def record_name(self, name, output):
        """An output's name in a stamp: its path in the level's build folder, so that the
        folder can move."""
        return os.path.relpath(output, self.work[level_of(name)])

    def stamp_path(self, name):
        return os.path.join(self.work[level_of(name)], "stamps", f"{name}.json")


def read_stamp(manifest, name):
    path = manifest.stamp_path(name)
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def stamp_valid(manifest, name, stamp):
    """Name the first output whose content differs from the stamp's record, else ''."""
    for output in manifest.outputs(name):
        if not os.path.isfile(output):
            return f"{output} is missing"
        if stamp["outputs"].get(manifest.record_name(name, output)) != file_digest(output):
            return f"{output} has changed since the stage ended"
    return ""


def stage_key(manifest, name, tools, overrides):
    lines = [f"stage {name}"] + tools + [f"overrides {overrides.strip()}"]
    for path in manifest.inputs(name):
        lines.append(f"file {path} {file_digest(os.path.join(ROOT, path))}")
    for earlier in manifest.by_name[name].get("after", []):
        stamp = read_stamp(manifest, earlier)
        if stamp is None:
            raise StageError(f"stage {name}: the stage before it, {earlier}, has no stamp")
        problem = stamp_valid(manifest, earlier, stamp)
        if problem:
            raise StageError(f"stage {name}: the stage before it, {earlier}, is not current: {problem}")
        for output in manifest.outputs(earlier):
            lines.append(f"after {earlier} {os.path.basename(output)} {stamp['outputs'][manifest.record_name(earlier, output)]}")
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def status(manifest, name, tools, overrides):
    stamp = read_stamp(manifest, name)
    try:
        key = stage_key(manifest, name, tools, overrides)
    except StageError as error:
        return f"waits ({error})"
    if stamp is None:
        return "to run (no stamp)"
    if stamp.get("key") != key:
        return "to run (inputs changed)"
    problem = stamp_valid(manifest, name, stamp)
    if problem:
        return f"to run ({problem})"
    return f"up to date (ended {stamp.get('ended', '?')})"


def make_dry_run():
    """True under make -n, -t or -q, where a stage's command only prints or touches."""
    words = os.environ.get("MAKEFLAGS", "").split()
    if not words or "=" in words[0] or words[0].startswith("--"):
        return False
    return bool(set(words[0].lstrip("-")) & set("ntq"))


def run(manifest, name, tools, overrides, command):
    key = stage_key(manifest, name, tools, overrides)
    stamp = read_stamp(manifest, name)
    if stamp is not None and stamp.get("key") == key and not stamp_valid(manifest, name, stamp):
        print(f"stage {name}: up to date, key {key[:12]}, ended {stamp.get('ended', '?')}; not run")
        return 0
    if make_dry_run():
        print(f"stage {name}: would run (key {key[:12]}): {' '.join(command)}; make -n, -t or -q given, so nothing is run or stamped")
        return 0
    path = manifest.stamp_path(name)
    if os.path.exists(path):
        os.remove(path)
    for pattern in manifest.clean(name):
        for found in sorted(glob.glob(pattern)):
            print(f"stage {name}: removing {found}")
            if os.path.isdir(found) and not os.path.islink(found):
                shutil.rmtree(found)
            else:
                os.remove(found)
    print(f"stage {name}: key {key[:12]}, running: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: FAIL, the command ended with status {result.returncode}; no stamp written")
        return result.returncode or 1
    outputs = {}
    for output in manifest.outputs(name):
        if not os.path.isfile(output):
            print(f"stage {name}: FAIL, the command ended but {output} is missing; no stamp written")
            return 1
        outputs[manifest.record_name(name, output)] = file_digest(output)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump({"stage": name, "key": key, "ended": time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime()),
                   "outputs": outputs}, handle, indent=1)
        handle.write("\n")
    print(f"stage {name}: done, stamp {path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--manifest", default=os.path.join(ROOT, "flow", "stages.toml"))
    parser.add_argument("--lane", default=os.path.join(ROOT, "build", "lane"), help="lane build folder")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "top"), help="top build folder")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--overrides", default="", help="make variables given on the command line")
    parser.add_argument("action", choices=["run", "status"])
    parser.add_argument("stage", nargs="?")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    try:
        manifest = Manifest(args.manifest, {"lane": os.path.abspath(args.lane), "top": os.path.abspath(args.top)})
        tools = tool_versions(args.flow_home)
        if args.action == "status":
            names = [args.stage] if args.stage else [s["name"] for s in manifest.stages]
            for name in names:
                if name not in manifest.by_name:
                    raise StageError(f"no stage {name} in {args.manifest}")
                print(f"{name:16} {status(manifest, name, tools, args.overrides)}")
            return 0
        if args.stage not in manifest.by_name:
            raise StageError(f"no stage {args.stage} in {args.manifest}")
        command = args.command[1:] if args.command[:1] == ["--"] else args.command
        if not command:
            raise StageError(f"stage {args.stage}: no command given")
        return run(manifest, args.stage, tools, args.overrides, command)
    except (StageError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"stage: FAIL, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
