import argparse
import gzip
import hashlib
import multiprocessing
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "fabric_clk")
PASS_FILTER = re.compile(r"^(- |FIGURE |$)")


class TraceError(Exception):
    pass


# RUN FILES
def run_files(side, kind, name, bench_folder):
    folder = side / (bench_folder if kind == "bench" else "pairing/runs")
    return {
        "trace": folder / f"{name}.trace.gz",
        "log": folder / f"{name}.log",
        "status": folder / f"{name}.status",
    }


# pass lines
def passed(kind, name, log):
    if not log.is_file():
        return False
    lines = log.read_text(errors="replace").splitlines()
    if kind == "bench":
        own = [line for line in lines if not PASS_FILTER.match(line)]
        return not any(line.startswith("BENCH FAIL") for line in lines) and bool(own) and own[-1] == "BENCH PASS"
    return f"PAIRING PASS {name}" in lines and not any(line.startswith("PAIRING FAIL") for line in lines)


def exit_status(path):
    if not path.is_file():
        return "no status file"
    text = path.read_text().strip()
    if text != "0":
        return f"exit status {text or 'empty'}"
    return None


# TRACE READING
def parse_ports(line, path):
    words = line.split()
    if len(words) < 2 or words[0] != "ports":
        raise TraceError(f"{path}: first line is not the port list")
    ports = []
    for word in words[1:]:
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*):(input|output|inout):([1-9][0-9]*)", word)
        if not match:
            raise TraceError(f"{path}: port {word!r} not understood")
        ports.append((match.group(1), match.group(2), int(match.group(3))))
    names = [name for name, _, _ in ports]
    if len(set(names)) != len(names):
        raise TraceError(f"{path}: a port is listed twice")
    return ports


def line_pattern(ports):
    # Each value has exactly the digits of its port's width, so a width or count change cannot parse.
    values = "".join(f" ([0-9a-fxzXZ]{{{(width + 3) // 4}}})" for _, _, width in ports)
    return re.compile(r"(0|[1-9][0-9]*) (" + "|".join(CLOCKS) + ")" + values)


class Trace:
    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise TraceError(f"{path} is missing")
        if path.stat().st_size == 0:
            raise TraceError(f"{path} is empty")
        self.handle = gzip.open(path, "rt", encoding="ascii", newline="\n")
        first = self.handle.readline()
        if not first:
            raise TraceError(f"{path} has no lines")
        self.ports = parse_ports(first, path)
        self.pattern = line_pattern(self.ports)
        self.edges = 0
        self.line_number = 1
        self.last_time = -1
        self.ended = False

    # next edge, None after the end
    def next_edge(self):
        if self.ended:
            return None
        line = self.handle.readline()
        self.line_number += 1
        if not line:
            raise TraceError(f"{self.path} stops after {self.edges} edges without its end line: the run did not reach its end")
        if not line.endswith("\n"):
            raise TraceError(f"{self.path} line {self.line_number} is cut short")
        line = line[:-1]
        match = self.pattern.fullmatch(line)
        if match:
            time = int(match.group(1))
            if time < self.last_time:
                raise TraceError(f"{self.path} line {self.line_number}: time goes back from {self.last_time} to {time}")
            self.last_time = time
            self.edges += 1
            return line, match
        words = line.split()
        if len(words) == 3 and words[0] == "end" and words[1].isdigit() and words[2].isdigit():
            if int(words[2]) != self.edges:
                raise TraceError(f"{self.path}: end line counts {words[2]} edges, the trace has {self.edges}")
            if int(words[1]) < self.last_time:
                raise TraceError(f"{self.path}: end line time {words[1]} is before the last edge")
            if self.handle.readline():
                raise TraceError(f"{self.path} has lines after its end line")
            self.ended = True
            return None
        raise TraceError(f"{self.path} line {self.line_number} not understood: {line[:120]!r}")

    def close(self):
        self.handle.close()


# port lists
def port_list_difference(reference, new):
    reference_names = {name: (direction, width) for name, direction, width in reference}
    new_names = {name: (direction, width) for name, direction, width in new}
    notes = []
    dropped = [name for name in reference_names if name not in new_names]
    added = [name for name in new_names if name not in reference_names]
    if dropped:
        notes.append("dropped " + ", ".join(dropped))
    if added:
        notes.append("added " + ", ".join(added))
    for name, (direction, width) in reference_names.items():
        if name in new_names and new_names[name] != (direction, width):
            new_direction, new_width = new_names[name]
            notes.append(f"{name} {direction} {width} bits, now {new_direction} {new_width} bits")
    if not notes:
        notes.append("same ports in another order")
    return "port lists differ: " + "; ".join(notes)


# ONE RUN
def compare_run(job):
    kind, name, reference_side, new_side, bench_folder = job
    result = {"kind": kind, "name": name, "edges": 0, "ports": 0, "errors": [], "difference": None,
              "differing_edges": 0, "compared": 0, "passed": {}}
    # verdicts and exit statuses
    sides = {"reference": Path(reference_side), "new": Path(new_side)}
    files = {side: run_files(folder, kind, name, bench_folder) for side, folder in sides.items()}
    for side in sides:
        result["passed"][side] = passed(kind, name, files[side]["log"])
        problem = exit_status(files[side]["status"])
        if problem:
            result["errors"].append(f"{side} run: {problem}, see {files[side]['log']}")
    if not result["passed"]["reference"]:
        result["errors"].append(f"the reference run did not pass, see {files['reference']['log']}")

    traces = {}
    try:
        for side in sides:
            traces[side] = Trace(files[side]["trace"])
        reference, new = traces["reference"], traces["new"]
        same_ports = reference.ports == new.ports
        result["ports"] = len(reference.ports)
        if not same_ports:
            result["difference"] = port_list_difference(reference.ports, new.ports)
        names = [port for port, _, _ in reference.ports]

        # edge by edge
        # Both traces are read to their end lines, so every line is parsed even after a difference.
        while True:
            reference_edge = reference.next_edge()
            new_edge = new.next_edge()
            if reference_edge is None or new_edge is None:
                break
            if not same_ports:
                continue
            result["compared"] += 1
            if reference_edge[0] == new_edge[0]:
                continue
            result["differing_edges"] += 1
            if result["difference"] is None:
                result["difference"] = first_difference(result["compared"], names, reference_edge[1], new_edge[1])
        while reference_edge is not None:
            reference_edge = reference.next_edge()
        while new_edge is not None:
            new_edge = new.next_edge()

        # edge counts
        result["edges"] = reference.edges
        if reference.edges == 0 or new.edges == 0:
            result["errors"].append(f"no edges: reference {reference.edges}, new {new.edges}")
        if reference.edges != new.edges and same_ports:
            count = f"reference has {reference.edges} edges, new {new.edges}"
            if result["difference"] is None:
                result["difference"] = f"{count}, equal over the first {result['compared']}"
            else:
                result["difference"] += f"; {count}"
    except TraceError as error:
        result["errors"].append(str(error))
    except (OSError, EOFError, UnicodeDecodeError) as error:
        result["errors"].append(f"cannot read a trace: {type(error).__name__}: {error}")
    finally:
        for trace in traces.values():
            trace.close()

    if result["difference"] is None and not result["passed"]["new"]:
        result["difference"] = "traces equal, but the new run did not pass"
    return result


# first differing port
def first_difference(edge, names, reference, new):
    if reference.group(1) != new.group(1) or reference.group(2) != new.group(2):
        return (f"differ at edge {edge}: reference {reference.group(1)} ps {reference.group(2)}, "
                f"new {new.group(1)} ps {new.group(2)}")
    for index, name in enumerate(names):
        if reference.group(index + 3) != new.group(index + 3):
            return (f"differ at edge {edge} ({reference.group(1)} ps, {reference.group(2)}): {name} "
                    f"reference {reference.group(index + 3)}, new {new.group(index + 3)}")
    return f"differ at edge {edge}: lines differ outside the values"


# report words
def run_label(kind, name):
    return f"bench +test={name}" if kind == "bench" else f"pairing +run={name}"


def verdict_words(result):
    words = {True: "passed", False: "did not pass"}
    return f"reference {words[result['passed']['reference']]}, new {words[result['passed']['new']]}"


def rtl_digest(folder):
    files = sorted(Path(folder).glob("*.v"))
    if not files:
        return "no RTL files"
    digest = hashlib.sha256()
    for path in files:
        digest.update(path.name.encode() + b"\0" + path.read_bytes() + b"\0")
    return f"{len(files)} files, sha256 {digest.hexdigest()[:16]}"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="build folder of the reference side")
    parser.add_argument("--new", required=True, help="build folder of the side compared with it")
    parser.add_argument("--reference-name", required=True)
    parser.add_argument("--new-name", required=True)
    parser.add_argument("--reference-rtl", required=True)
    parser.add_argument("--new-rtl", required=True)
    parser.add_argument("--bench-folder", required=True, help="folder of the bench runs inside each side")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("runs", nargs="+", help="bench:NAME or pairing:NAME")
    options = parser.parse_args()

    # run list
    jobs = []
    for run in options.runs:
        kind, _, name = run.partition(":")
        if kind not in ("bench", "pairing") or not name:
            print(f"trace compare: run {run!r} is not bench:NAME or pairing:NAME")
            return 2
        jobs.append((kind, name, options.reference, options.new, options.bench_folder))

    # comparisons
    equal = differ = errors = edges = 0
    with multiprocessing.Pool(max(1, options.jobs)) as pool:
        for result in pool.imap(compare_run, jobs):
            label = run_label(result["kind"], result["name"])
            counts = f"{result['edges']} edges, {result['ports']} ports"
            if result["errors"]:
                errors += 1
                print(f"{label}: ERROR {'; '.join(result['errors'])}; {verdict_words(result)}", flush=True)
                continue
            edges += result["compared"]
            if result["difference"] is None:
                equal += 1
                print(f"{label}: {counts}, equal; {verdict_words(result)}", flush=True)
            else:
                differ += 1
                spread = {0: "", 1: " (1 edge differs)"}.get(result["differing_edges"], f" ({result['differing_edges']} edges differ)")
                print(f"{label}: {counts}, {result['difference']}{spread}; {verdict_words(result)}", flush=True)

    status = 0 if equal == len(jobs) else (2 if errors else 1)
    print(f"trace compare: reference {options.reference_name} ({rtl_digest(options.reference_rtl)}) against "
          f"{options.new_name} ({rtl_digest(options.new_rtl)}): {len(jobs)} runs, {equal} equal, {differ} differ, "
          f"{errors} in error; {edges} edges compared; {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
