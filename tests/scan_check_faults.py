#!/usr/bin/env python3
# ============================================================================
# scan_check_faults.py : floorplan and scan checks against faulty layouts
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(PROJECT, "scripts"))
import check_floorplan as floorplan  # noqa: E402

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault is made from the good layout of the level and must make the
# named figure of the floorplan check miss, while it passes on the good one.
FAULTS = [
    ("macro_turned", "macros_not_upright"),
    ("pin_on_wrong_edge", "pins_off_their_edge"),
    ("cell_in_keep_out", "cells_in_keep_out"),
    ("wire_above_top", "layers_above_top"),
    ("flop_without_scan", "flops_without_scan"),
    ("chain_cut", "broken_chains"),
    ("core_too_large", "utilization_pct"),
]


def replace_line(text, pattern, build):
    """Replaces the first component or pin line that PATTERN matches."""
    match = re.search(pattern, text, re.M)
    if match is None:
        raise LookupError(pattern)
    return text[:match.start()] + build(match) + text[match.end():]


def make_fault(kind, level, text, design, masters, chain):
    """Returns the faulty DEF text."""
    units = design["units"]
    macro = next(name for name, c in design["components"].items()
                 if masters[c["master"]]["class"] == "BLOCK")
    macro_x, macro_y = design["components"][macro]["location"]
    escaped = re.escape(macro)

    if kind == "macro_turned":
        text = replace_line(text, rf"^    - {escaped} .*\) (N|FN) ;$",
                            lambda m: m.group(0)[:-len(m.group(1)) - 2] + "E ;")
    elif kind == "pin_on_wrong_edge":
        x1, y1, x2, y2 = design["die"]
        name = next(n for n, p in sorted(design["pins"].items())
                    if p["use"] == "SIGNAL" and p["location"] is not None)
        x, y, _ = design["pins"][name]["location"]
        flip_x = min(x - x1, x2 - x) < min(y - y1, y2 - y)

        def mirrored(match):
            px, py = int(match.group(2)), int(match.group(3))
            if flip_x:
                px = int(x1 + x2) - px
            else:
                py = int(y1 + y2) - py
            return f"{match.group(1)}        + PLACED ( {px} {py} ) {match.group(4)} ;"

        text = replace_line(
            text, rf"^(    - {re.escape(name)} \+ NET .*?\n(?:      .*\n)*?)        \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;$",
            mirrored)
    elif kind == "cell_in_keep_out":
        cell = next(name for name, c in design["components"].items()
                    if c["master"].startswith("SDF") and c["status"] == "PLACED")
        text = replace_line(text, rf"^    - {re.escape(cell)} (\S+) (.*)\+ PLACED \( -?\d+ -?\d+ \) (\w+) ;$",
                            lambda m: f"    - {cell} {m.group(1)} {m.group(2)}+ PLACED "
                                      f"( {int(macro_x - 0.5 * units)} {int(macro_y + 2 * units)} ) {m.group(3)} ;")
    elif kind == "wire_above_top":
        start = text.index("\nNETS ")
        end = text.index(" + USE SIGNAL", start)
        layers = []
        floorplan.read_lef(os.path.join(platform_dir(), "lef", "asap7_tech_1x_201209.lef"), {}, layers)
        above = layers[layers.index(floorplan.TARGETS[level]["top_layer"]) + 1]
        text = text[:end] + f" + ROUTED {above} ( 1000 1000 ) ( 9000 * )" + text[end:]
    elif kind == "flop_without_scan":
        flop = chain[len(chain) // 2]
        text = replace_line(text, rf"^    - {re.escape(flop)} SDFHx(\d)_(\w+) ",
                            lambda m: f"    - {flop} DFFHQNx{m.group(1)}_{m.group(2)} ")
    elif kind == "chain_cut":
        flop = chain[len(chain) // 2]
        connection = f" ( {flop} SI )"
        if connection not in text:
            raise LookupError(connection)
        text = text.replace(connection, "", 1)
    elif kind == "core_too_large":
        text = re.sub(r"^(ROW \S+ \S+ -?\d+ -?\d+ \w+ DO )(\d+)",
                      lambda m: f"{m.group(1)}{int(m.group(2)) * 13 // 10}", text, flags=re.M)
    return text


def platform_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_check(level, def_file, config, chains):
    result = subprocess.run(
        [sys.executable, os.path.join(PROJECT, "scripts", "check_floorplan.py"), level, def_file,
         "--config", config, "--chains", chains], capture_output=True, text=True)
    missed = set(re.findall(r"^MISS\s+(\w+)", result.stdout, re.M))
    return result.returncode, missed, result.stdout + result.stderr


def cut_netlist(netlist_file, chain, path):
    """Copy of the netlist in which the middle flop of a chain is bypassed."""
    text = open(netlist_file).read()

    def instance(name):
        plain = name.replace("\\", "")
        pattern = rf"^\s*SDF\w+\s+(?:\\{re.escape(plain)} |{re.escape(plain)})\s*\((.*?)\);"
        match = re.search(pattern, text, re.M | re.S)
        if match is None:
            raise LookupError(plain)
        return match

    middle = len(chain) // 2
    before = instance(chain[middle - 1])
    source = re.search(r"\.SI\(([^()]*?)\)", before.group(1)).group(1)
    target = instance(chain[middle])
    body = re.sub(r"\.SI\(([^()]*?)\)", f".SI({source})", target.group(1), count=1)
    text = text[:target.start(1)] + body + text[target.end(1):]
    with open(path, "w") as netlist:
        netlist.write(text)


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a placed level against the checks.")
    parser.add_argument("level", choices=sorted(floorplan.TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True, help="scratch folder for the faulty copies")
    parser.add_argument("--simulator", default="icarus")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    masters = {}
    layers = []
    settings = floorplan.read_settings(arguments.config, platform_dir())
    for lef in ([os.path.join(platform_dir(), "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
                + settings.get("ADDITIONAL_LEFS", "").split()):
        floorplan.read_lef(lef, masters, layers)
    design = floorplan.read_def(arguments.def_file)
    netlist = floorplan.Netlist(design, masters)
    ports_in = {n for n, p in design["pins"].items() if p["direction"] == "INPUT"}
    with open(arguments.chains) as listing:
        numbers = [int(line.split("\t")[0]) for line in listing.readlines()[1:] if line.strip()]
    chain, _, _, _ = floorplan.trace_chain(netlist, f"scan_out[{numbers[0]}]", ports_in)
    text = open(arguments.def_file).read()

    passed = 0
    failed = 0
    code, good_misses, _ = run_check(arguments.level, arguments.def_file, arguments.config, arguments.chains)
    print(f"good layout: exit {code}, missed {', '.join(sorted(good_misses)) or 'nothing'}")

    # Floorplan check
    for kind, figure in FAULTS:
        if kind == "core_too_large" and floorplan.TARGETS[arguments.level]["utilization_pct"] is None:
            print(f"n/a   {kind:20} no utilization target at this level")
            continue
        if figure in good_misses:
            print(f"FAIL  {kind:20} not judged: {figure} misses on the good layout too")
            failed += 1
            continue
        faulty = make_fault(kind, arguments.level, text, design, masters, chain)
        path = os.path.join(work, f"{kind}.def")
        with open(path, "w") as layout:
            layout.write(faulty)
        code, misses, _ = run_check(arguments.level, path, arguments.config, arguments.chains)
        caught = code == 1 and figure in misses
        print(f"{'pass' if caught else 'FAIL'}  {kind:20} exit {code}, missed {', '.join(sorted(misses))}")
        passed += caught
        failed += not caught

    # Shift simulation
    cut = os.path.join(work, "chain_cut.v")
    cut_netlist(arguments.netlist, chain, cut)
    result = subprocess.run(
        [sys.executable, os.path.join(PROJECT, "scripts", "scan_shift.py"), arguments.level,
         "--netlist", cut, "--def", arguments.def_file, "--chains", arguments.chains,
         "--config", arguments.config, "--work", os.path.join(work, "shift"),
         "--simulator", arguments.simulator], capture_output=True, text=True)
    chain_failed = re.search(rf"^FAIL\s+chain\s+{numbers[0]}\b", result.stdout, re.M) is not None
    others_passed = all(re.search(rf"^pass\s+chain\s+{number}\b", result.stdout, re.M)
                        for number in numbers[1:])
    caught = result.returncode == 1 and chain_failed and others_passed
    print(f"{'pass' if caught else 'FAIL'}  {'shift_bypassed_flop':20} exit {result.returncode}")
    for line in result.stdout.splitlines():
        print(f"      {line}")
    passed += caught
    failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
