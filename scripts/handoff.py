#!/usr/bin/env python3
"""Usage: handoff.py LEVEL OUT --build DIR --signoff DIR --sim DIR --modes MODES --rails RAILS --supply VOLTS
  --upf FILE --netlists FILES --key STAGE=KEY [--key STAGE=KEY ...]"""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ["slow", "typ", "fast"]
BENCHES = ["power", "bist"]
STAGE_OUTPUTS = {"finish": "6_final.odb", "gds": "6_final.gds", "handoff": "final/{level}.lef"}


class Error(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signature(path):
    status = os.stat(path)
    return status.st_ino, status.st_size, status.st_mtime_ns


def run(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Error(f"{command[0]}: {error}")
    if result.returncode != 0:
        raise Error(f"{' '.join(command)} exits {result.returncode}: {(result.stderr or result.stdout).strip()}")
    return result.stdout


def flow_settings(level):
    script = ("source flow/%s.tcl\n"
              "foreach mode [lsort [array names mode_sdc]] { puts [concat mode $mode $mode_sdc($mode)] }\n"
              "foreach block $blocks { puts [list block $block] }\n") % level
    modes, blocks = {}, []
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Error(f"tclsh: {error}")
    if result.returncode != 0:
        raise Error(f"flow/{level}.tcl does not source: {result.stderr.strip()}")
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "mode":
            modes[words[1]] = words[2:]
        elif len(words) == 2 and words[0] == "block":
            blocks.append(words[1])
        else:
            raise Error(f"flow/{level}.tcl: line not parsed: {line}")
    return modes, blocks


def corner_names():
    names = dict(re.findall(r"^set corner_suffix\((\w+)\) \{(\S+)\}", open("flow/common.tcl").read(), re.M))
    missing = [corner for corner in CORNERS if corner not in names]
    if missing:
        raise Error(f"flow/common.tcl gives no corner_suffix for {' '.join(missing)}")
    return names


class Handoff:
    def __init__(self, args):
        self.args = args
        self.level = args.level
        self.folder = f"{args.build}/{args.level}"
        self.database = f"{self.folder}/6_final.odb"
        self.problems = []
        self.files = []
        self.generated = []
        self.verdict = None

    def refuse(self, path, reason):
        if f"{path}: {reason}" not in self.problems:
            self.problems.append(f"{path}: {reason}")

    def present(self, path):
        if os.path.isfile(path):
            return True
        self.refuse(path, "missing")
        return False

    def not_older(self, path, reference):
        if self.present(path) and self.present(reference) \
                and os.stat(path).st_mtime_ns < os.stat(reference).st_mtime_ns:
            self.refuse(path, f"older than {reference}")

    def same(self, path, reference):
        if self.present(path) and self.present(reference) and sha256(path) != sha256(reference):
            self.refuse(path, f"differs from {reference}")

    def add(self, name, sources, step):
        self.files.append((name, sources, step))

    def check_keys(self):
        for entry in self.args.key:
            stage, _, key = entry.partition("=")
            if stage not in STAGE_OUTPUTS or not key:
                raise Error(f"--key {entry}: a stage of {' '.join(STAGE_OUTPUTS)} and its key are needed")
            output = f"{self.folder}/{STAGE_OUTPUTS[stage].format(level=self.level)}"
            key_file = f"{self.folder}/{stage}.key"
            if not (self.present(output) and self.present(key_file)):
                continue
            if open(key_file).read().strip() != key:
                self.refuse(output, f"built from other sources than the tree's ({key_file} holds another key)")
            elif os.stat(output).st_mtime_ns < os.stat(key_file).st_mtime_ns:
                self.refuse(output, f"older than {key_file}, so its sources changed after it was written")

    def check_signoff(self):
        report = f"{self.args.signoff}/report.json"
        if not self.present(report):
            return
        try:
            record = json.load(open(report))
            inputs = record["inputs"]
            self.verdict = f"{record['verdict']} release {str(record['release']).lower()}"
        except (ValueError, KeyError, TypeError) as error:
            self.refuse(report, f"not read: {error}")
            return
        for needed in (f"build/{self.level}/6_final.odb", f"build/{self.level}/6_final.gds"):
            if needed not in inputs:
                self.refuse(report, f"records no {needed}")

        # the run's parasitics and ir hold only for the inputs that it read
        for recorded, digest in sorted(inputs.items()):
            path = self.args.build + recorded[len("build"):] if recorded.startswith("build/") else recorded
            if self.present(path) and sha256(path) != digest:
                self.refuse(path, f"differs from the file that the sign-off run read ({report})")

    def plan(self):
        level, folder, final = self.level, self.folder, f"{self.folder}/final"
        modes, blocks = flow_settings(level)
        suffix = corner_names()
        self.present(self.database)
        self.check_keys()
        self.check_signoff()

        # flow views
        self.same(f"{final}/6_final.gds", f"{folder}/6_final.gds")
        self.not_older(f"{folder}/6_final.gds", self.database)
        self.add(f"{level}.gds", [f"{final}/6_final.gds"], "gds")
        self.not_older(f"{final}/{level}.lef", self.database)
        self.add(f"{level}.lef", [f"{final}/{level}.lef"], "views")
        for corner in CORNERS:
            self.not_older(f"{final}/{level}_{corner}.lib", self.database)
            self.add(f"{level}_{corner}.lib", [f"{final}/{level}_{corner}.lib"], "views")
        self.same(f"{final}/6_final.v", f"{folder}/6_final.v")
        self.not_older(f"{folder}/6_final.v", self.database)
        self.add(f"{level}.v", [f"{final}/6_final.v"], "finish")
        for block in blocks:
            self.not_older(self.database, f"{self.args.build}/{block}/final/{block}.lef")

        # sign-off extraction, one file a corner
        for corner in CORNERS:
            spef = f"{self.args.signoff}/parasitics/{suffix[corner]}.spef"
            self.not_older(spef, self.database)
            self.add(f"{level}_{corner}.spef", [spef], "signoff:parasitics")

        # constraints and power intent
        wanted = self.args.modes.split()
        if sorted(wanted) != sorted(modes):
            self.refuse(f"flow/{level}.tcl", f"mode_sdc gives {' '.join(sorted(modes))}, the Makefile {' '.join(wanted)}")
        for mode in wanted:
            sources = modes.get(mode, [])
            for source in sources:
                self.present(source)
            self.add(f"{level}_{mode}.sdc", sources, f"mode_sdc({mode})")
        self.present(self.args.upf)
        self.add(os.path.basename(self.args.upf), [self.args.upf], "upf")

        # drop maps, drawn again from the run's static analysis
        for rail in self.args.rails.split():
            self.not_older(f"{self.args.signoff}/ir/{rail}.voltage.csv", self.database)
            for kind in ("png", "txt"):
                self.generated.append((f"ir/{rail}.{kind}", "signoff:ir+ir_map.py"))

        # netlist simulations of both levels
        for bench in BENCHES:
            log = f"{self.args.sim}/{bench}.log"
            for netlist in self.args.netlists.split():
                self.not_older(log, netlist)
            if os.path.isfile(log):
                lines = open(log, errors="replace").read().splitlines()
                if "PASS" not in lines or any(line.startswith("FAIL") for line in lines):
                    self.refuse(log, "no PASS line, or a FAIL line")
            self.add(f"sim/{bench}.log", [log], f"sims-final:sim-{bench}")

    def collect(self, out):
        os.makedirs(f"{out}/ir")
        os.makedirs(f"{out}/sim")
        for name, sources, _ in self.files:
            before = [signature(source) for source in sources]
            with open(f"{out}/{name}", "wb") as target:
                for source in sources:
                    with open(source, "rb") as handle:
                        shutil.copyfileobj(handle, target)
            if [signature(source) for source in sources] != before:
                self.refuse(sources[0], "changed while it was copied")

        rails = self.args.rails.split()
        print(run([sys.executable, "-B", "scripts/ir_map.py", f"{self.args.signoff}/ir", self.args.supply,
                   f"{out}/ir"] + rails), end="")
        for name, _ in self.generated:
            self.present(f"{out}/{name}")

    def manifest(self, out):
        commit = run(["git", "rev-parse", "HEAD"]).strip()
        changes = run(["git", "status", "--porcelain"]).splitlines()
        rows = [(name, step) for name, _, step in self.files] + self.generated
        with open(f"{out}/MANIFEST", "w") as handle:
            handle.write(f"level {self.level}\n")
            handle.write(f"commit {commit} {'dirty' if changes else 'clean'}\n")
            for change in changes:
                handle.write(f"changed {change}\n")
            handle.write(f"signoff {self.verdict}\n\n")
            handle.write("file size sha256 step\n")
            for name, step in sorted(rows):
                path = f"{out}/{name}"
                handle.write(f"{name} {os.path.getsize(path)} {sha256(path)} {step}\n")
        listed = {name for name, _ in rows} | {"MANIFEST"}
        for root, _, names in os.walk(out):
            for name in names:
                relative = os.path.relpath(f"{root}/{name}", out)
                if relative not in listed:
                    self.refuse(f"{out}/{relative}", "not in the MANIFEST")
        return len(rows)

    def refused(self, when):
        for problem in self.problems:
            print(f"HANDOFF FAIL: {problem}")
        print(f"HANDOFF FAIL: {self.level} refused {when}, {len(self.problems)} problems")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level")
    parser.add_argument("out")
    for option in ("build", "signoff", "sim", "modes", "rails", "supply", "upf", "netlists"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("--key", action="append", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        print(f"HANDOFF ERROR: {args.out} exists already")
        return 2

    handoff = Handoff(args)
    try:
        handoff.plan()
        if handoff.problems:
            handoff.refused("before collecting")
            return 1
        handoff.collect(args.out)
        count = 0 if handoff.problems else handoff.manifest(args.out)
    except (Error, OSError) as error:
        print(f"HANDOFF ERROR: {error}")
        shutil.rmtree(args.out, ignore_errors=True)
        return 2
    if handoff.problems:
        shutil.rmtree(args.out, ignore_errors=True)
        handoff.refused("while collecting")
        return 1
    print(f"handoff {args.level}: {count} files and the MANIFEST, sign-off {handoff.verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
