#!/usr/bin/env python3
# ============================================================================
# write_job.py : eqcheck job file for one level
# ============================================================================

import argparse


def quoted(values):
    return "[" + ", ".join("'%s'" % value for value in values) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--golden-x", choices=["free", "dont_care"],
                        default="free")
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    constants = ", ".join(
        "%s: %s" % tuple(item.split("=", 1)) for item in args.constant)

    lines = [
        "input_paths:",
        "  - %s" % quoted([args.golden, args.boxes]),
        "  - %s" % quoted([args.netlist, args.boxes]),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.lib),
        "",
        "# Claim",
        "mode: replace",
        "golden_x: %s" % args.golden_x,
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
    ]
    if constants:
        lines.append("constants: {%s}" % constants)
    if args.ignore_cell:
        lines.append("ignored_cells: %s" % quoted(args.ignore_cell))
    lines += [
        "",
        "# Search",
    ]
    if args.hints:
        lines.append("hints: %s" % quoted(args.hints))
    lines += [
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
