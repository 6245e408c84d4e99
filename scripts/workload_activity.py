#!/usr/bin/env python3
import argparse
import json
import re
import tomllib
import subprocess
import sys
from pathlib import Path

# A minimum tunnel frame and its gap take 21 core cycles on the line, and the
# TX side of the far end pauses one cycle in 33 for its gearbox.
FRAME_CYCLES = 21 * 33 / 32
FRAME_END = "bench_trace/bench/dut/u_mac_rx/m_last"
STEADY_SHARE = 0.95


class CannotRun(Exception):
    pass


def run_bench(args, trace):
    command = [sys.executable, "tb/bench_debug.py", "--config", args.config, "--run", args.run,
               "--out", str(args.out / "bench"), "--jobs", str(min(args.jobs, 4)), "--timeout", str(args.timeout),
               "--trace", str(trace), "--trace-scope", "dut"]
    if not args.whole_run:
        command += ["--trace-window", str(args.first), str(args.cycles)]
    for pattern in args.trace_off:
        command += ["--trace-off", pattern]
    trace.unlink(missing_ok=True)
    log_path = args.out / "bench.log"
    with open(log_path, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    log = log_path.read_text()
    failures = [line for line in log.splitlines() if re.match(r"BENCH (ERROR|FAIL)", line)]
    if failures:
        raise CannotRun(f"the bench reported {failures[0]!r} before the window closed; see {log_path}")
    window = "BENCH PASS" if args.whole_run else f"trace of cycles {args.first} to {args.first + args.cycles}"
    if result.returncode != 0 or window not in log:
        raise CannotRun(f"the {args.run} run stopped before the window closed (exit {result.returncode}); see {log_path}")


def read_header(stream):
    scopes = []
    variables = {}
    scale = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(stream).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise CannotRun(f"unparsed timescale {text!r}")
            scale = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                           "fs": 1e-15}[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and words[1] != "real":
            width = int(words[2])
            code = words[3]
            name = words[4]
            bits = [name] if width == 1 else []
            if width > 1:
                match = re.match(r"\[(-?\d+):(-?\d+)\]$", words[5])
                if not match:
                    raise CannotRun(f"unparsed range in {line.strip()!r}")
                msb, lsb = int(match.group(1)), int(match.group(2))
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            variables.setdefault(code, []).append(("/".join(scopes), bits))
        elif words[0] == "$enddefinitions":
            if scale is None:
                raise CannotRun("the trace gives no timescale")
            return variables, scale
    raise CannotRun("the trace ends inside its header")


# per bit of each code: transitions, time high, and the time of its last change
def count(path):
    with open(path) as stream:
        variables, scale = read_header(stream)
        widths = {code: len(entries[0][1]) for code, entries in variables.items()}
        values = {}
        transitions = {code: [0] * width for code, width in widths.items()}
        high = {code: [0] * width for code, width in widths.items()}
        changed = {code: [0] * width for code, width in widths.items()}
        time = None
        start = None

        def change(code, text):
            if code not in widths:
                return
            if not set(text) <= {"0", "1"}:
                raise CannotRun(f"{code} takes the value {text!r} at {time}; the trace must be two-state")
            value = int(text, 2)
            old = values.get(code)
            values[code] = value
            if old is None:
                changed[code] = [time] * widths[code]
                return
            difference = old ^ value
            while difference:
                lowest = difference & -difference
                bit = lowest.bit_length() - 1
                if old & lowest:
                    high[code][bit] += time - changed[code][bit]
                transitions[code][bit] += 1
                changed[code][bit] = time
                difference ^= lowest

        for line in stream:
            head = line[0]
            if head == "#" and line[1:].strip().isdigit():
                time = int(line[1:])
                if start is None:
                    start = time
            elif head in "01xzXZ" and len(line.split()) == 1:
                change(line[1:].strip(), head)
            elif head in "bB" and len(line.split()) == 2:
                text, code = line[1:].split()
                change(code, text)
            elif head in "rRs$\n" and line.endswith("\n"):
                continue
            else:
                raise CannotRun(f"unparsed trace line {line.strip()!r}")
    if time is None or time == start:
        raise CannotRun(f"{path} holds no time span")
    missing = [code for code in widths if code not in values]
    if missing:
        raise CannotRun(f"{len(missing)} traced signals never take a value, {missing[0]} first")

    # bit 0 of a value is the last name of its range
    counts = {}
    for code, width in widths.items():
        for bit in range(width):
            if values[code] >> bit & 1:
                high[code][bit] += time - changed[code][bit]
        counts[code] = [(transitions[code][bit], high[code][bit]) for bit in reversed(range(width))]
    return variables, counts, start, time, scale


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_saif(path, design, variables, counts, duration, scale_ps):
    tree = {}
    for code, entries in variables.items():
        for scope, bits in entries:
            node = tree
            for part in scope.split("/"):
                node = node.setdefault(part, {})
            nets = node.setdefault("", {})
            for name, figures in zip(bits, counts[code]):
                nets[name] = figures
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{design}")',
             '(PROGRAM_NAME "workload_activity.py")', "(DIVIDER / )", f"(TIMESCALE {scale_ps} ps)",
             f"(DURATION {duration})"]

    def emit(node, depth):
        pad = " " * depth
        nets = node.get("", {})
        if nets:
            lines.append(f"{pad}(NET")
            for name, (transitions, high) in sorted(nets.items()):
                lines.append(f"{pad} ({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TC {transitions}))")
            lines.append(f"{pad})")
        for child in sorted(key for key in node if key):
            lines.append(f"{pad}(INSTANCE {saif_name(child)}")
            emit(node[child], depth + 1)
            lines.append(f"{pad})")

    emit(tree, 1)
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/chromite_gw.toml")
    parser.add_argument("--run", default="test=workload")
    parser.add_argument("--first", type=int, default=5000, help="first traced core cycle")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--whole-run", action="store_true", help="trace the run from start to end, not a window")
    parser.add_argument("--line-rate", action="store_true",
                        help="require the back-to-back received frames of the workload in the window")
    parser.add_argument("--trace-off", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--period-ns", type=float, help="core clock period, where the design's first clock has none")
    parser.add_argument("--trace", type=Path, help="reduce this trace and run no bench")
    parser.add_argument("--out", type=Path, default=Path("build/own_checks/ir/activity"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    saif = args.out / "workload.saif"
    saif.unlink(missing_ok=True)

    trace = args.trace
    if trace is None:
        trace = args.out / "workload.vcd"
        run_bench(args, trace)
    if not trace.is_file() or trace.stat().st_size == 0:
        raise CannotRun(f"missing or empty trace {trace}")
    variables, counts, start, end, scale = count(trace)
    scale_ps = round(scale / 1e-12)
    if scale_ps < 1 or abs(scale_ps * 1e-12 - scale) > 1e-18:
        raise CannotRun(f"timescale of {scale} s is not whole picoseconds")
    duration = end - start
    config = tomllib.loads(Path(args.config).read_text())
    design = json.loads(Path(config["design"]).read_text())
    period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    if args.whole_run and not period_ns:
        raise CannotRun(f"{config['design']} gives no clock period; give --period-ns")
    cycles = round(duration * scale / (period_ns * 1e-9)) if args.whole_run else args.cycles
    period = duration * scale / cycles
    bits = sum(len(entries[0][1]) for entries in variables.values())
    first = 0 if args.whole_run else args.first
    summary = (f"{args.run}, cycles {first} to {first + cycles} ({duration * scale * 1e9:.1f} ns), "
               f"{bits} traced bits")

    # the window must lie in the back-to-back frames of the workload
    if args.line_rate:
        ends = [counts[code][0][0] for code, entries in variables.items()
                for scope, bits in entries if f"{scope}/{bits[0]}" == FRAME_END]
        if not ends:
            raise CannotRun(f"the trace has no {FRAME_END}")
        frames = ends[0] // 2
        expected = cycles / FRAME_CYCLES
        summary += f", {frames} frames received of {expected:.0f} at line rate"
        if frames < STEADY_SHARE * expected:
            raise CannotRun(f"{summary}; under {STEADY_SHARE:.0%}, so the window is not in the sustained traffic")

    write_saif(saif, design["top"], variables, counts, duration, scale_ps)
    print(f"workload activity: {summary}, core period {period * 1e9:.3f} ns")
    print(f"workload activity: PASS, {saif}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"workload activity: FAIL cannot run: {error}")
        sys.exit(1)
