#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every chain of a placed level
# ============================================================================

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

PROJECT = floorplan.PROJECT
CELL_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_SUFFIXES = ("R", "L", "SL")
EXTRA_CYCLES = 256
HALF_PERIOD_NS = 5

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------


def expected_chains(level, def_file, chain_file, masters):
    """Port, length and output polarity of each own chain. The length comes
    from the stitcher's list, the polarity from the layout: every kit scan
    flop inverts (its only output is QN), and so does every inverter that
    the flow put between two of them."""
    design = floorplan.read_def(def_file)
    netlist = floorplan.Netlist(design, masters)
    ports_in = {name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}
    chains = []
    with open(chain_file) as listing:
        for row in csv.DictReader(listing, delimiter="\t"):
            number = int(row["chain"])
            members, _, _, inversions = floorplan.trace_chain(netlist, f"scan_out[{number}]", ports_in)
            chains.append({
                "port": number,
                "length": int(row["length"]),
                "polarity": (len(members) + inversions) % 2,
            })
    if not chains:
        sys.exit(f"scan_shift: {chain_file} lists no chain")
    return chains


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def cell_models(work, platform):
    """Run-time copies of the kit's cell models, one per threshold voltage."""
    source = os.path.join(platform, "verilog", "stdcell")
    files = []
    defined = set()
    for family in CELL_FAMILIES:
        name = next(f for f in os.listdir(source) if f.startswith(f"asap7sc7p5t_{family}_RVT_TT"))
        text = open(os.path.join(source, name)).read()
        for suffix in VT_SUFFIXES:
            copy = os.path.join(work, f"cells_{family}_{suffix}.v")
            with open(copy, "w") as model:
                model.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
            files.append(copy)
            defined.update(re.findall(r"^\s*module\s+(\w+)", open(copy).read(), re.M))
    return files, defined


def stub_models(work, used, defined, masters):
    """Empty shells for macros and physical cells, which hold no chain."""
    path = os.path.join(work, "stubs.v")
    with open(path, "w") as stubs:
        for name in sorted(used - defined):
            master = masters.get(name)
            if master is None:
                sys.exit(f"scan_shift: no model and no LEF for {name}")
            buses = {}
            for pin, data in master["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
                entry = buses.setdefault(base, {"direction": data["direction"], "bits": []})
                if bit is not None:
                    entry["bits"].append(bit)
            if buses and master["class"] != "BLOCK":
                sys.exit(f"scan_shift: {name} has pins but no model")
            declarations = []
            for base, entry in buses.items():
                width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
                direction = "output" if entry["direction"] == "OUTPUT" else "input"
                declarations.append(f"  {direction} {width}{base}")
            stubs.write(f"module {name} (\n" + ",\n".join(declarations) + "\n);\n")
            for base, entry in buses.items():
                if entry["direction"] == "OUTPUT":
                    stubs.write(f"  assign {base} = '0;\n")
            stubs.write("endmodule\n\n")
    return path


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def top_ports(netlist_file, level):
    ports = []
    inside = False
    with open(netlist_file) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{level}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;\s]+)\s*;", line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        sys.exit(f"scan_shift: module {level} not found in {netlist_file}")
    return ports


def testbench(path, level, ports, chains):
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lines = [
        "module scan_shift_tb;",
        "",
        "  // Ports",
    ]
    connections = []
    for direction, width, name in ports:
        kind = "wire " if direction == "output" else "logic"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name} ({name})")
    lines += [
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Chains",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  int          port     [CHAINS];",
        "  int          length   [CHAINS];",
        "  bit          polarity [CHAINS];",
        "  bit          sent    [CHAINS][CYCLES];",
        "  int          errors  [CHAINS];",
        "  int          checked [CHAINS];",
        "  logic [31:0] lfsr    [CHAINS];",
        "",
        "  // Clock",
        "  initial clk = 1'b0;",
        f"  always #{HALF_PERIOD_NS} clk = !clk;",
        "",
        "  // Shift",
        "  initial begin",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    port[{index}] = {chain['port']};")
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    polarity[{index}] = 1'b{chain['polarity']};")
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk",):
            lines.append(f"    {name} = '0;")
    lines += [
        "    scan_en = 1'b1;",
        "    rst_n = 1'b1;" if any(name == "rst_n" for _, _, name in ports) else "",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      lfsr[k] = 32'h1d87_2f35 ^ (32'h9e37_79b9 * (k + 1));",
        "    end",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        if (cycle >= length[k]) begin",
        "          checked[k]++;",
        "          if (scan_out[port[k]] !== (sent[k][cycle - length[k]] ^ polarity[k])) begin",
        "            errors[k]++;",
        "          end",
        "        end",
        "        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};",
        "        sent[k][cycle] = lfsr[k][0];",
        "        scan_in[port[k]] = lfsr[k][0];",
        "      end",
        "    end",
        "",
        "    // Results",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      $display(\"chain %0d length %0d checked %0d errors %0d\", port[k], length[k], checked[k], errors[k]);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(line for line in lines if line is not None) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(simulator, work, sources, threads):
    if simulator == "verilator":
        build = [
            "verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
            "--x-initial", "unique", "--x-assign", "unique",
            "-j", str(threads), "--Mdir", os.path.join(work, "obj"),
        ] + sources
        run = [os.path.join(work, "obj", "Vscan_shift_tb"), "+verilator+rand+reset+2",
               "+verilator+seed+7"]
    else:
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(work, "bench.vvp")] + sources
        run = ["vvp", "-n", os.path.join(work, "bench.vvp")]
    compiled = subprocess.run(build, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        sys.exit(f"scan_shift: the testbench does not build, see {work}/build.log")
    ran = subprocess.run(run, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(ran.stdout + ran.stderr)
    return ran.returncode, ran.stdout


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every chain of a placed level.")
    parser.add_argument("level", choices=sorted(floorplan.TARGETS))
    parser.add_argument("--netlist", help="placed netlist (default build/LEVEL/LEVEL_placed.v)")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/LEVEL_placed.def)")
    parser.add_argument("--chains", help="chain list (default build/LEVEL/scan_chains.tsv)")
    parser.add_argument("--config", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's view")
    parser.add_argument("--work", help="scratch folder (default build/LEVEL/scan_shift)")
    # Icarus is the default because Verilator let a shift skip one flop of
    # the kit's primitive-based models, where the flop before it also
    # enables the lite clock gate. Icarus keeps their event order.
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    level = arguments.level
    build = os.path.join(PROJECT, "build", level)
    netlist_file = arguments.netlist or os.path.join(build, f"{level}_placed.v")
    def_file = arguments.def_file or os.path.join(build, f"{level}_placed.def")
    chain_file = arguments.chains or os.path.join(build, "scan_chains.tsv")
    config = arguments.config or os.path.join(PROJECT, "flow", level, "config.mk")
    work = os.path.abspath(arguments.work or os.path.join(build, "scan_shift"))
    for path in (netlist_file, def_file, chain_file, config):
        if not os.path.exists(path):
            sys.exit(f"scan_shift: {path} is missing")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = floorplan.read_settings(config, platform)
    masters = {}
    layers = []
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_SUFFIXES]
    for lef in lefs + settings.get("ADDITIONAL_LEFS", "").split() + arguments.lef:
        floorplan.read_lef(lef, masters, layers)

    chains = expected_chains(level, def_file, chain_file, masters)
    models, defined = cell_models(work, platform)
    used = set()
    with open(netlist_file) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z]\w*)\s+\S+\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                used.add(match.group(1))
    stubs = stub_models(work, used, defined, masters)
    bench = os.path.join(work, "scan_shift_tb.sv")
    testbench(bench, level, top_ports(netlist_file, level), chains)

    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    code, output = simulate(arguments.simulator, work, [bench, netlist_file, stubs] + models, arguments.threads)
    results = {int(m.group(1)): (int(m.group(2)), int(m.group(3)), int(m.group(4)))
               for m in re.finditer(r"chain (\d+) length (\d+) checked (\d+) errors (\d+)", output)}
    passed = 0
    failed = 0
    for chain in chains:
        result = results.get(chain["port"])
        if result is None:
            print(f"FAIL  chain {chain['port']:2}  no result (simulator exit {code})")
            failed += 1
            continue
        length, checked, errors = result
        good = code == 0 and checked == cycles - chain["length"] and errors == 0
        print(f"{'pass' if good else 'FAIL'}  chain {chain['port']:2}  length {length:6}"
              f"  polarity {chain['polarity']}  {checked} bits checked, {errors} wrong")
        passed += good
        failed += not good
    print(f"scan_shift {level}: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
