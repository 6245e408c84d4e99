#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ARCHIVED = ["rtl", "models", "designs", "design.json", "tb", "signoff"]
BENCH_DEBUG = ROOT / "tb" / "bench_debug.py"
DUT_SCOPE = ("bench_trace", "bench", "dut")
SCALES = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class CannotRun(Exception):
    pass


def load_level(root, config_path):
    path = root / config_path
    if not path.is_file():
        raise CannotRun(f"missing configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    design_path = root / config["design"]
    if not design_path.is_file():
        raise CannotRun(f"missing design {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    return config, design


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else re.sub(r"[^A-Za-z0-9_]+", "_", plusargs).strip("_")


def extract_reference(commit, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit] + ARCHIVED, capture_output=True)
    if archive.returncode != 0:
        raise CannotRun(f"git archive {commit} failed: {archive.stderr.decode().strip()}")
    unpacked = subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, capture_output=True)
    if unpacked.returncode != 0:
        raise CannotRun(f"the archive of {commit} does not unpack: {unpacked.stderr.decode().strip()}")


# the top module's ports, and the names beside them at the same level that the trace must leave out
# a copy, so that edits to the tree during the runs reach neither build
def copy_candidate(root, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for path in ARCHIVED:
        if (root / path).is_dir():
            shutil.copytree(root / path, folder / path)
        else:
            shutil.copy2(root / path, folder / path)


def top_names(root, config, design, folder):
    files = []
    for macro in config.get("macro", []):
        files += [path for path in macro.get("model", []) if path not in files]
    files += ["models/kit_cells.sv"] + design["files"]
    missing = [path for path in files if not (root / path).is_file()]
    if missing:
        raise CannotRun(f"missing source {root / missing[0]}")
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--json-only", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(folder), "--top-module", design["top"]] + files
    with open(folder / "verilator.log", "w") as handle:
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    tree_path = folder / f"V{design['top']}.tree.json"
    if result.returncode != 0 or not tree_path.is_file():
        errors = [line for line in (folder / "verilator.log").read_text().splitlines() if line.startswith("%Error")]
        raise CannotRun(f"verilator could not read the design of {root} ({errors[0] if errors else 'no message'}), "
                        f"see {folder / 'verilator.log'}")
    with open(tree_path) as handle:
        tree = json.load(handle)
    tops = [module for module in tree["modulesp"] if module.get("origName") == design["top"]]
    if len(tops) != 1:
        raise CannotRun(f"{len(tops)} modules named {design['top']} in {tree_path}")
    ports = []
    others = []
    for statement in tops[0].get("stmtsp", []):
        if statement.get("type") != "VAR":
            continue
        if statement.get("varType") == "PORT":
            ports.append(statement["origName"])
        else:
            others.append(statement["origName"])
    if not ports:
        raise CannotRun(f"no ports found on {design['top']}")
    return ports, others


class Version:
    def __init__(self, label, root, arguments, folder):
        self.label = label
        self.root = root
        self.arguments = arguments
        self.folder = folder
        self.config, self.design = load_level(root, arguments.config)
        self.runs = list(self.design["bench"]["plusargs"])
        self.traces = {}
        self.failures = {}
        self.period_ns = None
        self.ports = []
        self.build_seconds = 0.0

    def trace_run(self, binary, plusargs, tail, name=None):
        name = name or run_name(plusargs)
        trace = self.folder / "trace.vcd"
        trace.unlink(missing_ok=True)
        log = self.folder / f"{name}.log"
        command = [str(binary)] + plusargs.split() + tail
        try:
            with open(log, "w") as handle:
                handle.write(" ".join(command) + "\n")
                handle.flush()
                result = subprocess.run(command, cwd=self.root, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=self.arguments.timeout)
        except subprocess.TimeoutExpired:
            self.failures[plusargs] = f"the run did not end within {self.arguments.timeout:.0f} s, see {log}"
            return
        self.finish_run(plusargs, result.returncode, trace, log)

    def finish_run(self, plusargs, returncode, trace, log):
        text = log.read_text(errors="replace")
        if returncode != 0:
            self.failures[plusargs] = f"the run ended with exit {returncode}, see {log}"
        elif "BENCH PASS" not in text.splitlines():
            verdict = [line for line in text.splitlines() if line.startswith("BENCH ")]
            self.failures[plusargs] = f"the bench did not pass ({verdict[0] if verdict else 'no verdict'}), see {log}"
        if not trace.is_file() or trace.stat().st_size == 0:
            self.failures.setdefault(plusargs, f"the run left no trace, see {log}")
            return
        kept = log.with_suffix(".vcd")
        trace.replace(kept)
        self.traces[plusargs] = kept

    # one build by bench_debug for the first run, and its binary for the others
    def trace_all(self, jobs):
        if self.folder.exists():
            shutil.rmtree(self.folder)
        self.folder.mkdir(parents=True)
        self.ports, others = top_names(self.root, self.config, self.design, self.folder / "ports")
        trace = self.folder / "trace.vcd"
        first = self.runs[0]
        log = self.folder / f"{run_name(first)}.log"
        command = [sys.executable, str(BENCH_DEBUG), "--config", self.arguments.config, "--run", first,
                   "--out", str(self.folder / "bench"), "--jobs", str(jobs), "--timeout", str(self.arguments.timeout),
                   "--trace", str(trace), "--trace-scope", "dut", "--trace-off", "dut.*.*"]
        for name in others:
            command += ["--trace-off", f"dut.{name}"]
        started = time.monotonic()
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=self.root, stdout=handle, stderr=subprocess.STDOUT)
        self.build_seconds = time.monotonic() - started
        binary = self.folder / "bench" / "obj" / "bench"
        lines = log.read_text(errors="replace").splitlines()
        launch = [line.split() for line in lines if line.startswith(str(binary) + " ")]
        if not binary.is_file() or not launch:
            raise CannotRun(f"the {self.label} bench was not built (exit {result.returncode}), see {log}")
        tail = launch[0][1 + len(first.split()):]
        periods = [word.split("=", 1)[1] for word in tail if word.startswith("+period_ns=")]
        if launch[0][1:1 + len(first.split())] != first.split() or len(periods) != 1:
            raise CannotRun(f"unparsed run command {' '.join(launch[0])!r} in {log}")
        self.period_ns = float(periods[0])
        self.finish_run(first, result.returncode, trace, log)
        for plusargs in self.runs[1:]:
            self.trace_run(binary, plusargs, tail)

        # the random start state is not the same on two builds, so the reference runs it once more on another seed
        if self.label == "reference":
            for plusargs in filter(random_start, self.runs):
                self.trace_run(binary, other_seed(plusargs), tail, f"{run_name(plusargs)}_other_seed")
        return self


def read_header(stream, path):
    scopes = []
    signals = {}
    outside = []
    scale = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(stream).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise CannotRun(f"unparsed timescale {text!r} in {path}")
            scale = int(match.group(1)) * SCALES[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise CannotRun(f"unparsed line {line.strip()!r} in {path}")
            width = int(words[2])
            code = words[3]
            name = words[4]
            if tuple(scopes) != DUT_SCOPE:
                outside.append(".".join(scopes[len(DUT_SCOPE) - 1:] + [name]))
                continue
            signals[name] = (code, width)
        elif words[0] == "$enddefinitions":
            if scale is None:
                raise CannotRun(f"{path} gives no timescale")
            return signals, outside, scale
    raise CannotRun(f"{path} ends inside its header")


def changes(stream, path):
    moment = None
    values = []
    for line in stream:
        head = line[:1]
        if head == "#":
            if moment is not None:
                yield moment, values
            text = line[1:].strip()
            if not text.isdigit():
                raise CannotRun(f"unparsed line {line.strip()!r} in {path}")
            moment = int(text)
            values = []
        elif head in "01xzXZ":
            values.append((line[1:].strip(), head.lower()))
        elif head in "bB":
            words = line[1:].split()
            if len(words) != 2:
                raise CannotRun(f"unparsed line {line.strip()!r} in {path}")
            values.append((words[1], words[0].lower()))
        elif line.strip() in ("", "$dumpvars", "$end"):
            continue
        else:
            raise CannotRun(f"unparsed line {line.strip()!r} in {path}")
    if moment is not None:
        yield moment, values


def widen(text, width):
    if len(text) > width:
        raise CannotRun(f"value {text} is wider than {width} bits")
    fill = text[0] if text[0] in "xz" else "0"
    return fill * (width - len(text)) + text


def shown(text):
    if len(text) == 1 or set(text) - {"0", "1"}:
        return text if len(text) == 1 else "b" + text
    return "0x%0*x" % ((len(text) + 3) // 4, int(text, 2))


class Side:
    def __init__(self, path):
        self.path = path
        self.stream = open(path)
        self.signals, self.outside, self.scale = read_header(self.stream, path)
        self.names = {}
        for name, (code, width) in self.signals.items():
            self.names.setdefault(code, []).append(name)
        self.values = {name: "x" * width for name, (code, width) in self.signals.items()}
        self.events = changes(self.stream, path)
        self.moment, self.pending = next(self.events, (None, None))
        self.first = self.moment
        self.last = self.moment

    def step(self, moment, changed):
        if self.moment != moment:
            return
        for code, text in self.pending:
            for name in self.names.get(code, []):
                self.values[name] = widen(text, self.signals[name][1])
                changed.add(name)
        self.last = moment
        self.moment, self.pending = next(self.events, (None, None))


def header_faults(side, label, ports):
    faults = []
    if side.outside:
        faults.append(f"{label} traces {len(side.outside)} signals outside the ports, {side.outside[0]} first")
    extra = sorted(set(side.signals) - set(ports))
    if extra:
        faults.append(f"{label} traces {len(extra)} signals at dut that are not ports, {extra[0]} first")
    absent = sorted(set(ports) - set(side.signals))
    if absent:
        faults.append(f"{label} trace lacks {len(absent)} ports, {absent[0]} first")
    return faults


def random_start(plusargs):
    match = re.search(r"\+verilator\+rand\+reset\+(\d+)", plusargs)
    return match is not None and match.group(1) != "0"


def other_seed(plusargs):
    match = re.search(r"\+verilator\+seed\+(\d+)", plusargs)
    if match is None:
        return plusargs + " +verilator+seed+1"
    return plusargs.replace(match.group(0), f"+verilator+seed+{int(match.group(1)) + 1}")


# returns the verdict line of one run and whether it passed
def compare_run(plusargs, reference, candidate, period_ns):
    name = run_name(plusargs)
    ref = Side(reference.traces[plusargs])
    cand = Side(candidate.traces[plusargs])
    faults = header_faults(ref, "reference", reference.ports) + header_faults(cand, "candidate", candidate.ports)
    only_ref = sorted(set(ref.signals) - set(cand.signals))
    only_cand = sorted(set(cand.signals) - set(ref.signals))
    if only_ref:
        faults.append(f"{len(only_ref)} signals only on the reference, {only_ref[0]} first")
    if only_cand:
        faults.append(f"{len(only_cand)} signals only on the candidate, {only_cand[0]} first")
    if ref.scale != cand.scale:
        faults.append(f"timescales differ, {ref.scale} s against {cand.scale} s")
    common = sorted(set(ref.signals) & set(cand.signals))
    widths = [signal for signal in common if ref.signals[signal][1] != cand.signals[signal][1]]
    if widths:
        signal = widths[0]
        faults.append(f"{signal} is {ref.signals[signal][1]} bits on the reference "
                      f"and {cand.signals[signal][1]} on the candidate")
    empty = [side.path for side in (ref, cand) if side.first is None]
    if empty:
        faults.append(f"{empty[0]} holds no time stamp")
    if faults:
        return f"{name}: FAIL {'; '.join(faults)}", False

    def at(moment):
        seconds = moment * ref.scale
        return f"{seconds * 1e9:.3f} ns (cycle {int(seconds * 1e9 / period_ns)})"

    # where the reference's own two seeds differ, the value comes from the random start state
    other = None
    if random_start(plusargs):
        seeded = reference.traces.get(other_seed(plusargs))
        if seeded is None:
            return f"{name}: FAIL random start state, and the reference has no trace on another seed", False
        other = Side(seeded)
        if set(other.signals) != set(ref.signals) or other.first is None:
            return f"{name}: FAIL the reference's trace on another seed holds other signals", False
    sides = [side for side in (ref, cand, other) if side is not None]
    start_state = []
    difference = None
    while difference is None and any(side.moment is not None for side in sides):
        moment = min(side.moment for side in sides if side.moment is not None)
        changed = set()
        for side in sides:
            side.step(moment, changed)
        for signal in sorted(changed):
            if ref.values[signal] == cand.values[signal]:
                continue
            found = (signal, moment, ref.values[signal], cand.values[signal])
            if other is not None and other.values[signal] != ref.values[signal]:
                start_state.append(found)
            else:
                difference = found
                break
    for side in sides:
        side.stream.close()

    notes = []
    if other is not None:
        notes.append(f"random start state, so the reference ran again with {other_seed(plusargs).split()[-1]}")
        if start_state:
            signal, moment, ref_value, cand_value = start_state[0]
            notes.append(f"{len(start_state)} differences where the two seeds also differ are start-state values and "
                         f"not counted, the first {signal} at {at(moment)} ({shown(ref_value)} on the reference, "
                         f"{shown(cand_value)} on the candidate)")
        else:
            notes.append("no difference from the start state")
    if difference:
        signal, moment, ref_value, cand_value = difference
        return (f"{name}: {len(common)} ports, compared from {at(ref.first)}; FAIL at {at(moment)}: {signal} is "
                f"{shown(ref_value)} on the reference and {shown(cand_value)} on the candidate"
                + "".join(f"; {note}" for note in notes)), False
    span = f"{len(common)} ports, {at(ref.first)} to {at(ref.last)}"
    if ref.last != cand.last:
        return f"{name}: {span}; FAIL the candidate's trace ends at {at(cand.last)}", False
    return f"{name}: {span}; PASS" + "".join(f"; {note}" for note in notes), True


def describe_candidate(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0 or root != ROOT:
        return str(root)
    status = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--"] + ARCHIVED,
                            capture_output=True, text=True)
    edited = len(status.stdout.splitlines())
    return f"{root} (HEAD {head.stdout.strip()}, {edited} files edited or new in {', '.join(ARCHIVED)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="signoff/bus_group.toml or signoff/chromite_gw.toml")
    parser.add_argument("--reference", required=True, help="git commit of the reference RTL")
    parser.add_argument("--candidate", type=Path, default=ROOT, help="tree of the candidate RTL")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, shared by the two builds")
    parser.add_argument("--timeout", type=float, default=900, help="seconds per run")
    arguments = parser.parse_args()
    level = Path(arguments.config).stem
    out = (arguments.out or ROOT / "build" / "own_checks" / "port_trace" / level).resolve()
    candidate_root = arguments.candidate.resolve()
    started = time.monotonic()

    missing = [path for path in ARCHIVED if not (candidate_root / path).exists()]
    if missing:
        raise CannotRun(f"the candidate {candidate_root} has no {missing[0]}")
    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not installed")
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", arguments.reference + "^{commit}"],
                            capture_output=True, text=True)
    if commit.returncode != 0:
        raise CannotRun(f"no commit {arguments.reference}")
    extract_reference(arguments.reference, out / "reference_tree")
    copy_candidate(candidate_root, out / "candidate_tree")
    print(f"port trace compare: {level}, reference {commit.stdout.strip()} against candidate "
          f"{describe_candidate(candidate_root)}", flush=True)

    reference = Version("reference", out / "reference_tree", arguments, out / "reference")
    candidate = Version("candidate", out / "candidate_tree", arguments, out / "candidate")
    if reference.runs != candidate.runs:
        raise CannotRun(f"the two versions list different runs: {reference.runs} and {candidate.runs}")

    # both versions at once, each with half the compile jobs
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = max(1, arguments.jobs // 2)
        futures = [pool.submit(version.trace_all, jobs) for version in (reference, candidate)]
        for future in futures:
            future.result()
    print(f"port trace compare: built and ran in {time.monotonic() - started:.0f} s (build and first run "
          f"{reference.build_seconds:.0f} s on the reference, {candidate.build_seconds:.0f} s on the candidate), "
          f"core period {reference.period_ns} ns", flush=True)
    print(f"port trace compare: whole runs traced at the bench's dut ({reference.design['top']}) with "
          f"--trace-off 'dut.*.*' for everything below it and one --trace-off for each name at dut that is no "
          f"port; each trace's header must hold exactly the {len(reference.ports)} ports", flush=True)

    failed = []
    for plusargs in reference.runs:
        name = run_name(plusargs)
        faults = [f"{version.label} {version.failures[plusargs]}" for version in (reference, candidate)
                  if plusargs in version.failures]
        if other_seed(plusargs) in reference.failures:
            faults.append(f"reference on another seed {reference.failures[other_seed(plusargs)]}")
        if faults:
            failed.append(name)
            print(f"port trace compare: {name}: FAIL {'; '.join(faults)}", flush=True)
            if any(plusargs not in version.traces for version in (reference, candidate)):
                continue
        line, passed = compare_run(plusargs, reference, candidate, reference.period_ns)
        if not passed and name not in failed:
            failed.append(name)
        print(f"port trace compare: {line}", flush=True)

    seconds = time.monotonic() - started
    if failed:
        print(f"port trace compare: FAIL, {len(failed)} of {len(reference.runs)} runs of {level} "
              f"({', '.join(failed)}), {seconds:.0f} s")
        return 1
    print(f"port trace compare: {len(reference.runs)} runs of {level} match, {seconds:.0f} s")
    print("port trace compare: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"port trace compare: FAIL cannot run: {error}")
        sys.exit(1)
