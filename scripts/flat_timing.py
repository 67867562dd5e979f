#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the array at both corners and modes
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(PROJECT, "scripts", "flat_timing.tcl")

LEVELS = ("checker_array", "checker_tile", "shared_icache")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
GROUPS = ("tile", "cache", "top_to_partition", "partition_to_top",
          "partition_to_partition", "top", "port")
REPORTS = ("summary.tsv", "annotation.rpt", "paths_setup.rpt", "paths_hold.rpt",
           "clocks.rpt", "unconstrained.rpt", "check_setup.rpt")

# Setup is judged at SS only, hold at SS and FF, as the requirements ask.
# Setup at FF is still reported.
JUDGED = {"SS": ("setup", "hold"), "FF": ("hold",)}

MET = 0
NEGATIVE = 1
NOT_RUN = 2

# Timer messages that mean the netlists and parasitics do not match.
FATAL_WARNINGS = re.compile(r"^(Warning|Error)( \d+)?: .*"
                            r"(not found|unknown|black box|no such|undefined)", re.IGNORECASE)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def missing_inputs(inputs):
    wanted = [os.path.join(PROJECT, "constraints", f"checker_array_{mode}.sdc") for mode in MODES]
    for level in LEVELS:
        wanted.append(os.path.join(inputs, level, "layout", "final.v"))
        for corner in CORNERS:
            wanted.append(os.path.join(inputs, level, "parasitics", f"{corner}.spef"))
    wanted.append(SCRIPT)
    return [path for path in wanted if not os.path.isfile(path)]


# ----------------------------------------------------------------------------
# Parasitics across the partition pins
# ----------------------------------------------------------------------------

# The top's SPEF ends each net at a partition pin, and the partition's SPEF
# starts the same net at its port. The timer does not join the two, so the
# loads and drivers behind the pin get no wire delay. Each top net that
# reaches a partition pin is given the partition's port net here, with its
# nodes renamed into the instance. Coupling capacitance of the joined part
# is grounded at its own node, as the timer treats it anyway.

PARTITIONS = {"u_tile0": "checker_tile", "u_tile1": "checker_tile", "u_tile2": "checker_tile",
              "u_tile3": "checker_tile", "u_icache": "shared_icache"}
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class PortNet:
    def __init__(self, token):
        self.token = token
        self.ports = []
        self.pins = []
        self.caps = []
        self.resistors = []


def read_header_and_names(handle, header, names):
    for line in handle:
        words = line.split()
        if words and words[0] in HEADER_KEYS:
            header[words[0]] = " ".join(words[1:])
        elif words and words[0] == "*NAME_MAP":
            break
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not words[0].startswith("*") or words[0] in ("*PORTS", "*D_NET"):
            return line
        names[words[0]] = words[1]
    return ""


def read_port_nets(path):
    """Port nets of a partition's SPEF, keyed by port name."""
    header, names = {}, {}
    nets = {}
    with open(path) as handle:
        line = read_header_and_names(handle, header, names)
        current = None
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*D_NET":
                current = PortNet(words[1])
                section = None
            elif current is None:
                continue
            elif key == "*CONN" or key == "*CAP" or key == "*RES":
                section = key
            elif key == "*END":
                if current.ports:
                    for port in current.ports:
                        nets.setdefault(port, []).append(current)
                current = None
            elif section == "*CONN" and key == "*P":
                current.ports.append(names.get(words[1], words[1]))
            elif section == "*CONN" and key == "*I":
                current.pins.append(words[1:])
            elif section == "*CAP":
                current.caps.append(words[1:])
            elif section == "*RES":
                current.resistors.append(words[1:])
    return header, names, nets


def renamer(instance, names, net, top_pins):
    """Node names of one partition net as the top file must write them."""
    own = {net.token} | {names.get(net.token, net.token)}
    pins = {pin[0] for pin in net.pins}

    def rename(node):
        base, colon, suffix = node.rpartition(":")
        if not colon:
            port = names.get(node, node)
            return top_pins.get((instance, port))
        return f"{instance}/{names.get(base, base)}:{suffix}"

    def local(node):
        base, colon, _ = node.rpartition(":")
        if not colon:
            return names.get(node, node) in net.ports
        return base in own or node in pins

    return rename, local


def join_net(instance, names, net, top_pins, counts):
    """Lines to add to a top D_NET for one partition port net, and their capacitance."""
    rename, local = renamer(instance, names, net, top_pins)
    conn, caps, resistors = [], [], []
    total = 0.0
    for pin in net.pins:
        conn.append("*I " + " ".join([rename(pin[0])] + pin[1:]))
    for entry in net.caps:
        if len(entry) == 2:
            node, value = entry
        else:
            first, second, value = entry
            node = first if local(first) else second if local(second) else None
            if node is None:
                continue
        caps.append((rename(node), value))
        total += float(value)
    for first, second, value in (entry[:3] for entry in net.resistors):
        resistors.append((rename(first), rename(second), value))
    if any(node is None for node, _ in caps) or any(None in pair[:2] for pair in resistors):
        counts["unjoined"] += 1
        return [], [], [], 0.0
    counts["joined"] += 1
    return conn, caps, resistors, total


def stitch(inputs, corner, output):
    counts = {"joined": 0, "unjoined": 0, "shared": 0}
    partitions = {}
    header = {}
    for level in sorted(set(PARTITIONS.values())):
        path = os.path.join(inputs, level, "parasitics", f"{corner}.spef")
        partitions[level] = read_port_nets(path)
    top_path = os.path.join(inputs, "checker_array", "parasitics", f"{corner}.spef")

    with open(top_path) as handle, open(output, "w") as out:
        names = {}
        in_names = False
        block = None
        for line in handle:
            words = line.split()
            if block is None:
                if words and words[0] in HEADER_KEYS:
                    header[words[0]] = " ".join(words[1:])
                if words and words[0] == "*NAME_MAP":
                    in_names = True
                elif words and in_names and words[0].startswith("*") and len(words) == 2:
                    names[words[0]] = words[1]
                elif words and words[0] in ("*PORTS", "*D_NET"):
                    in_names = False
                if words and words[0] == "*D_NET":
                    block = [line]
                    continue
                out.write(line)
                continue
            block.append(line)
            if words and words[0] == "*END":
                out.writelines(join_block(block, names, partitions, counts))
                block = None

    for level, (partition_header, _, _) in partitions.items():
        for key in HEADER_KEYS:
            if partition_header.get(key) != header.get(key):
                raise ValueError(f"{level} SPEF has {key} {partition_header.get(key)}, "
                                 f"the top's {header.get(key)}")
    return counts


def join_block(block, names, partitions, counts):
    top_pins = {}
    for line in block:
        words = line.split()
        if len(words) >= 2 and words[0] == "*I":
            base, _, pin = words[1].rpartition(":")
            instance = names.get(base, base)
            if instance in PARTITIONS:
                top_pins[(instance, pin)] = words[1]
    if not top_pins:
        return block

    conn, caps, resistors, total = [], [], [], 0.0
    for (instance, pin) in list(top_pins):
        _, partition_names, nets = partitions[PARTITIONS[instance]]
        for net in nets.get(pin, []):
            if len(net.ports) > 1:
                counts["shared"] += 1
                continue
            more = join_net(instance, partition_names, net, top_pins, counts)
            conn += more[0]
            caps += more[1]
            resistors += more[2]
            total += more[3]
    if not conn and not caps:
        return block

    added = {"*CONN": conn, "*CAP": caps, "*RES": resistors}
    head = block[0].split()
    result = [f"{head[0]} {head[1]} {float(head[2]) + total:g}\n"]
    section = None
    index = 0
    for line in block[1:]:
        words = line.split()
        key = words[0] if words else ""
        if key in ("*CONN", "*CAP", "*RES", "*END"):
            if section:
                result += entries(section, added.pop(section, []), index)
            if key == "*END":
                for name in ("*CAP", "*RES"):
                    if added.get(name):
                        result.append(name + "\n")
                        result += entries(name, added.pop(name), 0)
            elif key == "*RES" and added.get("*CAP"):
                result.append("*CAP\n")
                result += entries("*CAP", added.pop("*CAP"), 0)
            section = key if key != "*END" else None
            index = 0
        elif words and words[0].isdigit():
            index = int(words[0])
        result.append(line)
    return result


def entries(section, items, index):
    if section == "*CONN":
        return [item + "\n" for item in items]
    return [" ".join([str(index + number + 1), *item]) + "\n" for number, item in enumerate(items)]


# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------


def run_case(timer, threads, script, inputs, top_spef, folder, corner, mode):
    os.makedirs(folder, exist_ok=True)
    for name in REPORTS:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)

    environment = dict(os.environ, FLAT_PROJECT=PROJECT, FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_INPUTS=inputs, FLAT_TOP_SPEF=top_spef, FLAT_REPORTS=folder)
    command = [timer, "-no_splash", "-no_init", "-threads", str(threads), "-exit", script]
    started = time.time()
    with open(os.path.join(folder, "sta.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, env=environment, stdout=log,
                                       stderr=subprocess.STDOUT, cwd=folder)
        except OSError as error:
            return {"problems": [f"cannot start {timer}: {error}"]}
        _, status, usage = os.wait4(process.pid, 0)
        process.returncode = os.waitstatus_to_exitcode(status)
    result = {
        "seconds": time.time() - started,
        "memory_gb": usage.ru_maxrss / 1024.0 / 1024.0,
        "status": process.returncode,
        "problems": [],
    }
    read_summary(folder, result)
    check_case(folder, result)
    return result


def read_summary(folder, result):
    result["rows"] = []
    path = os.path.join(folder, "summary.tsv")
    if os.path.isfile(path):
        with open(path) as handle:
            result["rows"] = [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def check_case(folder, result):
    problems = result["problems"]
    rows = result["rows"]
    keys = {row[0] for row in rows}

    with open(os.path.join(folder, "sta.log")) as log:
        for line in log:
            if FATAL_WARNINGS.match(line):
                problems.append("timer: " + line.strip())
                break

    # A session that stopped early is reported by its reason alone.
    stopped = [row[1] for row in rows if row[0] == "error"]
    if result["status"] != 0 or "end" not in keys:
        problems.append(f"timer exited with {result['status']}" + ("" if "end" in keys else ", before the end"))
        problems += stopped
        return

    for name in REPORTS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"report {name} missing or empty")
    slack = {row[1] for row in rows if row[0] == "slack"}
    for side in ("max", "min"):
        if side not in slack:
            problems.append(f"no {side} slack in the summary")
    grouped = {(row[1], row[2]) for row in rows if row[0] == "group"}
    for check in ("setup", "hold"):
        for group in GROUPS:
            if (check, group) not in grouped:
                problems.append(f"no {check} line for group {group}")
    for key in ("annotation", "unconstrained", "latency", "unresolved"):
        if key not in keys:
            problems.append(f"no {key} line in the summary")


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------


def value(result, key, *where, column=None):
    for row in result.get("rows", []):
        if row[0] == key and tuple(row[1:1 + len(where)]) == where:
            return row[column] if column is not None else row[1 + len(where)]
    return "-"


def latency(result, region, kind):
    for row in result.get("rows", []):
        if row[:3] == ["latency", region, kind]:
            return f"{float(row[6]):.0f}/{float(row[7]):.0f}"
    return "-"


def verdict(corner, result):
    if result["problems"]:
        return "not run"
    failed = []
    for check, side in (("setup", "max"), ("hold", "min")):
        worst = value(result, "slack", side)
        if check in JUDGED[corner] and float(worst) < 0:
            failed.append(check)
    return "negative " + "+".join(failed) if failed else "met"


def print_table(results):
    cases = list(results)
    rows = [("verdict", [verdict(corner, results[(corner, mode)]) for corner, mode in cases])]
    for check, side in (("setup", "max"), ("hold", "min")):
        rows.append((f"{check} WNS (ps)", [value(results[case], "slack", side) for case in cases]))
        rows.append((f"{check} TNS (ps)", [value(results[case], "slack", side, column=3) for case in cases]))
    for check in ("setup", "hold"):
        for group in GROUPS:
            rows.append((f"{check} {group}", [value(results[case], "group", check, group, column=4)
                                              for case in cases]))
    for region in ("top", "u_icache", "u_tile0", "u_tile1", "u_tile2", "u_tile3"):
        for kind in ("flop", "sram"):
            rows.append((f"{region} {kind} late mean/spread",
                         [latency(results[case], region, kind) for case in cases]))
    rows.append(("port reference clk (ps)", [value(results[case], "reference", "clk", column=3)
                                             for case in cases]))
    rows.append(("registers without clock", [str(sum(int(row[2]) for row in results[case].get("rows", [])
                                                     if row[0] == "unclocked")) for case in cases]))
    rows.append(("unconstrained endpoints", [value(results[case], "unconstrained") for case in cases]))
    rows.append(("unannotated, no load", [value(results[case], "annotation", column=3) for case in cases]))
    rows.append(("partly annotated ties", [value(results[case], "annotation", column=4) for case in cases]))
    rows.append(("unannotated, other", [value(results[case], "annotation", column=5) for case in cases]))
    rows.append(("run time (s)", [f"{results[case].get('seconds', 0):.0f}" for case in cases]))
    rows.append(("peak memory (GB)", [f"{results[case].get('memory_gb', 0):.1f}" for case in cases]))

    names = [f"{corner} {mode}" for corner, mode in cases]
    width = max(len(label) for label, _ in rows)
    columns = [max(len(name), *(len(row[1][index]) for row in rows)) for index, name in enumerate(names)]
    print(" ".join([" " * width] + [name.rjust(size) for name, size in zip(names, columns)]))
    for label, values in rows:
        print(" ".join([label.ljust(width)] + [text.rjust(size) for text, size in zip(values, columns)]))
    print("Setup is judged at SS, hold at SS and FF; setup at FF is shown only.")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--inputs DIR] [--jobs N] [--threads N] [--timer PATH] REPORTS\n"
              "exit status: 0 every judged slack met, 1 ran with negative slack, 2 could not run",
        description="Times the checker array flat, partitions included, at SS and FF in the func "
                    "and shift modes.")
    parser.add_argument("reports", help="folder for the reports, one subfolder per case")
    parser.add_argument("--inputs", default=os.path.join(PROJECT, "build", "signoff"),
                        help="folder with one sign-off output folder per level (default build/signoff)")
    parser.add_argument("--jobs", type=int, default=2, help="cases run at once (default 2)")
    parser.add_argument("--threads", type=int, default=1, help="timer threads per case (default 1)")
    parser.add_argument("--timer", default=os.environ.get("STA", "sta"), help="OpenSTA binary (default $STA or sta)")
    arguments = parser.parse_args()

    inputs = os.path.abspath(arguments.inputs)
    reports = os.path.abspath(arguments.reports)
    missing = missing_inputs(inputs)
    if missing:
        for path in missing:
            print(f"flat_timing: missing input {path}", file=sys.stderr)
        print("flat_timing: could not run", file=sys.stderr)
        return NOT_RUN

    spefs = {}
    os.makedirs(os.path.join(reports, "parasitics"), exist_ok=True)
    for corner in CORNERS:
        spefs[corner] = os.path.join(reports, "parasitics", f"checker_array_{corner}.spef")
        try:
            counts = stitch(inputs, corner, spefs[corner])
        except (OSError, ValueError) as error:
            print(f"flat_timing: joining the {corner} parasitics failed: {error}", file=sys.stderr)
            return NOT_RUN
        print(f"flat_timing: {corner} top nets joined to {counts['joined']} partition port nets, "
              f"{counts['unjoined']} not joined, {counts['shared']} shared by several ports left out")
        if counts["unjoined"]:
            print("flat_timing: could not run", file=sys.stderr)
            return NOT_RUN

    # The timer reads its script line by line while it runs, so each run
    # takes a copy that an edit in the work tree cannot reach.
    script = os.path.join(reports, "flat_timing.tcl")
    shutil.copyfile(SCRIPT, script)

    cases = [(corner, mode) for corner in CORNERS for mode in MODES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {case: pool.submit(run_case, arguments.timer, arguments.threads, script, inputs, spefs[case[0]],
                                     os.path.join(reports, f"{case[0]}_{case[1]}"), *case)
                   for case in cases}
        results = {case: futures[case].result() for case in cases}
    for (corner, mode), result in results.items():
        for problem in result["problems"]:
            print(f"flat_timing: {corner} {mode}: {problem}", file=sys.stderr)

    print_table(results)

    if any(result["problems"] for result in results.values()):
        print("flat_timing: could not run every case")
        return NOT_RUN
    if any(verdict(corner, results[(corner, mode)]) != "met" for corner, mode in results):
        print("flat_timing: ran, slack negative")
        return NEGATIVE
    print("flat_timing: every judged slack met")
    return MET


if __name__ == "__main__":
    sys.exit(main())
