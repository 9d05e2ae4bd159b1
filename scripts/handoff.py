#!/usr/bin/env python3
"""Hand-off folder of the hardened levels."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT_ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
import compare_pins  # noqa: E402
import scan_shift  # noqa: E402

# Corners: the sign-off command's name and the flow's name of the views
CORNERS = [("SS", "slow"), ("TT", "typ"), ("FF", "fast")]
MODES = ["func", "shift"]
MANIFEST_COLUMNS = ["file", "bytes", "sha256", "generator", "source", "run", "commit", "commit_from", "date", "judged_by"]
SCAN_COLUMNS = ["chain", "clock", "length", "inverting", "level_flops", "partition_flops", "partitions", "scan_in",
                "scan_out", "shift_enable", "shift_enable_active", "clock_gate_test_enable", "shift_clock",
                "shift_period_ns"]


def relative(path):
    path = os.path.abspath(path)
    inside = os.path.commonpath([path, PROJECT_ROOT]) == PROJECT_ROOT
    return os.path.relpath(path, PROJECT_ROOT) if inside else path


def file_date(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def working_tree():
    """Commit of the working tree, and whether tracked files differ from it."""
    def git(*arguments):
        return subprocess.run(["git", "-C", PROJECT_ROOT] + list(arguments), capture_output=True, text=True, check=True).stdout
    try:
        commit = git("rev-parse", "--short=12", "HEAD").strip()
        changed = bool(git("status", "--porcelain", "--untracked-files=no").strip())
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit("handoff: the commit of the working tree cannot be read: %s" % error)
    return commit, "working tree, with uncommitted changes" if changed else "working tree"


def find_commit(report):
    """A commit recorded anywhere in a sign-off report, if it holds one."""
    if isinstance(report, dict):
        for key, value in report.items():
            if key.lower() in ("commit", "git_commit") and isinstance(value, str) and re.fullmatch(r"[0-9a-f]{7,40}", value):
                return value
            found = find_commit(value)
            if found:
                return found
    elif isinstance(report, list):
        for value in report:
            found = find_commit(value)
            if found:
                return found
    return None


class Level:
    """One level's inputs, the files it hands off and the faults found."""

    def __init__(self, prefix, name, run, revision, eco=False):
        self.prefix = prefix
        self.name = name
        self.run = run
        self.revision = revision
        self.eco = eco
        # The ECO's layouts, sign-off runs and make targets carry names of their own
        self.run_folder = "rev_%s%s" % (revision, "_eco" if eco else "")
        self.signoff_name = "%s%s" % (name, "_eco" if eco else "")
        self.make_final = "make %s-%s REVISION=%s" % (prefix, "eco" if eco else "final", revision)
        self.make_views = "make %s-%s REVISION=%s" % (prefix, "eco" if eco else "views", revision)
        self.make_sdc = "make %s-%shandoff-sdc REVISION=%s" % (prefix, "eco-" if eco else "", revision)
        self.results = os.path.join(run, "results")
        self.views = os.path.join(run, "views")
        self.constraints = os.path.join(PROJECT_ROOT, "constraints", name)
        self.files = []
        self.external = []
        self.mode_files = {}
        self.problems = []
        self.judged = {}
        self.run_label = "no sign-off run read (HANDOFF_SPEF=flow)"

    def need(self, path, what, hint):
        if not os.path.isfile(path):
            self.problems.append("missing %s: %s (%s)" % (what, relative(path), hint))
            return False
        return True

    def add(self, path, target, generator, commit=None):
        self.files.append({"path": path, "target": target, "generator": generator, "commit": commit})

    def layout(self):
        hint = self.make_final
        for suffix, what in (("v", "final netlist"), ("def", "final DEF"), ("gds", "final GDS")):
            path = os.path.join(self.results, "6_final.%s" % suffix)
            if self.need(path, what, hint):
                self.add(path, "%s.%s" % (self.name, suffix), "layout flow, final stage (%s)" % hint)

    def timing_views(self):
        hint = self.make_views
        path = os.path.join(self.views, "%s.lef" % self.name)
        if self.need(path, "abstract LEF", hint):
            self.add(path, "%s.lef" % self.name, "flow/common/write_views.tcl, slow corner session (%s)" % hint)
        for corner, view in CORNERS:
            path = os.path.join(self.views, "%s_%s.lib" % (self.name, view))
            if self.need(path, "Liberty at %s" % corner, hint):
                self.add(path, "%s_%s.lib" % (self.name, corner),
                         "flow/common/write_views.tcl, %s corner session (%s)" % (view, hint))

    def parasitics(self, source, signoff_dir, tree):
        if source == "flow":
            path = os.path.join(self.results, "6_final.spef")
            if self.need(path, "the flow's SPEF", self.make_final):
                self.add(path, "%s_flow.spef" % self.name,
                         "layout flow, final stage: one extraction for every corner, not the sign-off command's "
                         "(HANDOFF_SPEF=flow)")
            return

        # Take the parasitics only from a finished sign-off run of this very layout
        folder = os.path.join(signoff_dir, "%s-rev_%s" % (self.signoff_name, self.revision))
        command = "signoff run signoff/%s.toml -D revision=rev_%s" % (self.signoff_name, self.revision)
        hint = "written by a whole sign-off run, %s; HANDOFF_SPEF=flow takes the flow's single SPEF instead" % command
        found = [self.need(os.path.join(folder, "parasitics", "%s.spef" % corner), "parasitics at %s" % corner, hint)
                 for corner, _ in CORNERS]
        report_path = os.path.join(folder, "report.json")
        if not self.need(report_path, "sign-off report", "written when the sign-off run that extracts the SPEF ends"):
            return
        try:
            report = json.load(open(report_path))
        except (OSError, ValueError) as error:
            self.problems.append("sign-off report %s cannot be read: %s" % (relative(report_path), error))
            return
        for path, digest in report.get("inputs", {}).items():
            self.judged[os.path.normpath(path)] = (digest, relative(report_path))
        layout_def = os.path.join(self.results, "6_final.def")
        suffix = "%s/%s/results/6_final.def" % (self.name, self.run_folder)
        judged = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(suffix)]
        if not judged:
            self.problems.append("sign-off report %s names no layout %s, so its SPEF cannot be matched to it"
                                 % (relative(report_path), suffix))
            return
        if os.path.isfile(layout_def) and judged[0] != sha256(layout_def):
            self.problems.append("the SPEF in %s comes from another layout than %s (sha256 differs from the sign-off report)"
                                 % (relative(folder), relative(layout_def)))
            return
        commit = find_commit(report)
        recorded = (commit, "sign-off report") if commit else (tree[0], "%s; the sign-off report holds no commit" % tree[1])
        verdict = report.get("verdict", "unknown")
        self.run_label = "%s, verdict %s%s" % (command, verdict, ", with the release bars" if report.get("release") else "")
        for (corner, _), present in zip(CORNERS, found):
            if present:
                self.add(os.path.join(folder, "parasitics", "%s.spef" % corner), "%s_%s.spef" % (self.name, corner),
                         "sign-off command, extraction at %s (%s, verdict %s)" % (corner, command, verdict), recorded)

    def sdc(self):
        """Each mode's constraints and every file they source."""
        for mode in MODES:
            path = os.path.join(self.constraints, "%s.sdc" % mode)
            if not self.need(path, "constraints of mode %s" % mode, "committed file"):
                continue
            self.mode_files[mode] = self.follow(path)
        for path in sorted({path for paths in self.mode_files.values() for path in paths}):
            self.add(path, "constraints/%s" % os.path.basename(path), "committed constraints")
        # The same constraints resolved on the final layout, readable alone
        hint = self.make_sdc
        for mode in MODES:
            path = os.path.join(self.run, "handoff_sdc", "%s.sdc" % mode)
            if self.need(path, "resolved constraints of mode %s" % mode, hint):
                self.add(path, "%s_%s.sdc" % (self.name, mode),
                         "flow/common/write_sdc.tcl: constraints/%s/%s.sdc read on the final layout at the slow "
                         "corner and written resolved (%s)" % (self.name, mode, hint))

    def follow(self, path, seen=None):
        seen = seen if seen is not None else []
        if path in seen:
            return seen
        seen.append(path)
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0] != "source":
                continue
            match = re.match(r"^\s*source\s+\[file join \$constraints_dir (\S+)\]\s*$", line)
            if match:
                sourced = os.path.join(os.path.dirname(path), match.group(1))
                if self.need(sourced, "constraints sourced by %s" % relative(path), "committed file"):
                    self.follow(sourced, seen)
            elif len(words) == 2 and os.path.isabs(words[1]):
                if words[1] not in self.external and self.need(words[1], "file sourced by %s" % relative(path), "outside the project"):
                    self.external.append(words[1])
            else:
                self.problems.append("%s:%d: cannot follow '%s'" % (relative(path), number, line.strip()))
        return seen

    def shift_settings(self):
        """Shift enable, its active level and each clock's shift period, from
        the shift mode's constraints."""
        files = self.mode_files.get("shift")
        if not files:
            return None
        values = {}
        clocks = {}
        enable = None
        for path in files:
            for line in open(path):
                match = re.match(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
                match = re.match(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]", line)
                if match:
                    clocks[match.group(3)] = match.group(2)
                match = re.match(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]", line)
                if match:
                    enable = (match.group(2), "high" if match.group(1) == "1" else "low")
        periods = {}
        for port, period in clocks.items():
            if period.startswith("$"):
                period = values.get(period[1:])
            try:
                periods[port] = float(period)
            except (TypeError, ValueError):
                self.problems.append("shift mode of %s: the period of clock %s cannot be read" % (self.name, port))
        if enable is None:
            self.problems.append("shift mode of %s: no set_case_analysis on a port, so the shift enable is unknown" % self.name)
        return enable, periods

    def time_unit_ns(self):
        path = os.path.join(self.views, "%s_slow.lib" % self.name)
        if not os.path.isfile(path):
            return None
        with open(path) as stream:
            for line in stream:
                match = re.search(r'time_unit\s*:\s*"(\d+)(ps|ns)"', line)
                if match:
                    return float(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
        self.problems.append("%s holds no time_unit" % relative(path))
        return None

    def instances(self, module):
        path = os.path.join(self.results, "6_final.v")
        if not os.path.isfile(path):
            return 0
        pattern = re.compile(r"^\s*%s\s+\S+\s*\(" % re.escape(module))
        with open(path) as stream:
            return sum(1 for line in stream if pattern.match(line))


def scan_rows(level, partition, shift):
    """One row a chain, with the level's own flops and those of the
    partitions it threads, as the scan shift check expects them."""
    report = os.path.join(level.run, "reports", "scan_chains.rpt")
    if not level.need(report, "scan chain report", "written when the chains are stitched, make %s-global-place" % level.prefix):
        return None
    chains = scan_shift.read_report(report)
    inner = {}
    copies = 0
    if partition is not None:
        copies = level.instances(partition.name)
        partition_report = os.path.join(partition.run, "reports", "scan_chains.rpt")
        if copies and level.need(partition_report, "scan chain report of %s" % partition.name, "make %s-global-place" % partition.prefix):
            inner = scan_shift.read_report(partition_report)
    unit = level.time_unit_ns()
    if shift is None or unit is None or shift[0] is None:
        return None
    (enable, active), periods = shift

    pins = {}
    layout_def = os.path.join(level.results, "6_final.def")
    if os.path.isfile(layout_def):
        try:
            pins = compare_pins.read_pins(layout_def)["pins"]
        except compare_pins.DefError as error:
            level.problems.append(str(error))
            return None
    rows = []
    for chain in sorted(chains):
        clock, flops = chains[chain]
        inside = inner[chain][1] if chain in inner else 0
        ports = ["scan_in[%d]" % chain, "scan_out[%d]" % chain]
        for port in ports + [enable, clock]:
            if pins and port not in pins:
                level.problems.append("chain %d of %s: no pin %s in %s" % (chain, level.name, port, relative(layout_def)))
        if clock not in periods:
            level.problems.append("chain %d of %s: clock %s has no period in the shift mode" % (chain, level.name, clock))
            continue
        # Every stage is a scan flop with only an inverting output, and
        # nothing else on a chain inverts (the scan shift check tests both)
        length = flops + inside * copies
        rows.append({"chain": chain, "clock": clock, "length": length, "inverting": "yes" if length % 2 else "no",
                     "level_flops": flops,
                     "partition_flops": inside, "partitions": copies if inside else 0,
                     "scan_in": ports[0], "scan_out": ports[1], "shift_enable": enable, "shift_enable_active": active,
                     "clock_gate_test_enable": enable, "shift_clock": clock,
                     "shift_period_ns": "%g" % (periods[clock] * unit)})
    return rows


def copy(source, target):
    """Copy a file and return its size and sha256."""
    digest = hashlib.sha256()
    size = 0
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
            writer.write(block)
            size += len(block)
    return size, digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True, help="hand-off folder of the revision")
    parser.add_argument("--level", action="append", required=True,
                        help="PREFIX:NAME:RUN of a level, partition first, for example chan:anadyr_chan:build/anadyr_chan/rev_a")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off command")
    parser.add_argument("--eco", action="store_true",
                        help="the levels are the revision's ECO layouts, judged by the ECO's sign-off runs")
    parser.add_argument("--spef", choices=["signoff", "flow"], default="signoff",
                        help="parasitics from the sign-off command at each corner, or the flow's single SPEF")
    args = parser.parse_args()

    commit, commit_from = working_tree()
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    levels = []
    for text in args.level:
        prefix, name, run = text.split(":", 2)
        levels.append(Level(prefix, name, os.path.abspath(run), args.revision, args.eco))
    print("handoff: revision %s%s, commit %s (%s), parasitics from %s" % (
        args.revision, " ECO" if args.eco else "", commit, commit_from, "the sign-off command" if args.spef == "signoff" else "the flow"))

    # Gather every input of every level before writing anything
    scan = {}
    for index, level in enumerate(levels):
        level.layout()
        level.timing_views()
        level.parasitics(args.spef, args.signoff, (commit, commit_from))
        level.sdc()
        partition = next((other for other in levels[:index] if level.instances(other.name)), None)
        scan[level.name] = scan_rows(level, partition, level.shift_settings())
        print("handoff: %s: %d files found, %d problems" % (level.name, len(level.files), len(level.problems)))

    # Check that every file a sign-off run read is handed off as it was judged
    judged = {path: entry for level in levels for path, entry in level.judged.items()}
    for level in levels:
        for entry in level.files:
            source = relative(entry["path"])
            if source in judged:
                digest, report = judged[source]
                entry["judged_by"] = report
                if sha256(entry["path"]) != digest:
                    level.problems.append("%s differs from the file that the sign-off run judged (%s)" % (source, report))

    problems = [(level.name, text) for level in levels for text in level.problems]
    if problems:
        for name, text in problems:
            print("handoff: %s: %s" % (name, text))
        print("handoff: FAIL, %d input%s missing or unusable; nothing was written"
              % (len(problems), "" if len(problems) == 1 else "s"))
        return 1

    partial = args.out.rstrip("/") + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    for level in levels:
        folder = os.path.join(partial, level.name)
        os.makedirs(os.path.join(folder, "constraints"))
        rows = []
        for entry in level.files:
            size, digest = copy(entry["path"], os.path.join(folder, entry["target"]))
            source_commit, source_from = entry["commit"] or (commit, commit_from)
            rows.append({"file": entry["target"], "bytes": size, "sha256": digest, "generator": entry["generator"],
                         "source": relative(entry["path"]), "run": level.run_label,
                         "commit": source_commit, "commit_from": source_from,
                         "date": file_date(entry["path"]), "judged_by": entry.get("judged_by", "")})
            print("handoff: %s/%s (%.1f MB)" % (level.name, entry["target"], size / 1e6))

        # Write the scan chain description
        scan_path = os.path.join(folder, "scan_chains.csv")
        with open(scan_path, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=SCAN_COLUMNS)
            writer.writeheader()
            writer.writerows(scan[level.name])
        rows.append({"file": "scan_chains.csv", "bytes": os.path.getsize(scan_path), "sha256": sha256(scan_path),
                     "generator": "scripts/handoff.py, from reports/scan_chains.rpt and the shift mode's constraints",
                     "source": relative(os.path.join(level.run, "reports", "scan_chains.rpt")),
                     "run": level.run_label, "commit": commit, "commit_from": commit_from, "date": now})
        print("handoff: %s/scan_chains.csv (%d chains)" % (level.name, len(scan[level.name])))

        # List what the constraints source from outside the folder
        for path in level.external:
            rows.append({"file": "external:%s" % path, "bytes": os.path.getsize(path), "sha256": sha256(path),
                         "generator": "not in the folder: sourced by the constraints, which need it to be read",
                         "source": path, "commit": "", "commit_from": "", "date": file_date(path)})

        with open(os.path.join(folder, "manifest.csv"), "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=MANIFEST_COLUMNS)
            writer.writeheader()
            writer.writerows(rows)
        print("handoff: %s/manifest.csv (%d entries)" % (level.name, len(rows)))

    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(partial, args.out)
    print("handoff: PASS, %s written" % relative(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
