#!/usr/bin/env python3
# ============================================================================
# stage.py : content digests that decide which layout stages rerun
# ============================================================================
"""Decide whether a stage of one level must run again.

    stage.py check LEVEL STAGE [--files FILE ...]   exit 0 if up to date, 1 if not
    stage.py record LEVEL STAGE                     mark the checked stage as built

A stage's digest covers the digest of the stage before it, the content of
the files given with --files, and the flow variables that the stage reads,
with every file that a variable names hashed by content. The variables come
from the flow's own dump (vars.sh) of the level.
"""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

import yaml

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final", "gds", "views"]

# Stage of the flow's variable list that each stage of ours reads.
FLOW_STAGE = {
    "floorplan": "floorplan",
    "place": "place",
    "cts": "cts",
    "grt": "grt",
    "route": "route",
    "final": "final",
    "gds": "final",
    "views": "generate_abstract",
}

# Variables whose first use the flow's list files too early, or not at all.
FIRST_USE = {
    "PLACE_DENSITY": "place",
    "HOLD_SLACK_MARGIN": "place",
    "SETUP_SLACK_MARGIN": "place",
    "TNS_END_PERCENT": "place",
    "ROUTING_LAYER_ADJUSTMENT": "grt",
    "FUNCTIONAL_SDC": "cts",
    "TIE_OUTPUTS_TCL": "route",
    "ROUTE_ECO_HOLD_MARGIN": "route",
    "ROUTE_ECO_DRC_CALLS": "route",
    "ROUTE_ECO_ROUNDS": "route",
    "ROUTE_ECO_ROUTED_REPAIR": "route",
    "CLOCK_BALANCE_TCL": "cts",
    "SKIP_REPORT_METRICS": None,
}

# Variables that name the run's own folders or threads, not its content.
IGNORED = re.compile(r"^(WORK_HOME|RESULTS_DIR|LOG_DIR|REPORTS_DIR|OBJECTS_DIR|NUM_CORES|"
                     r"LAYOUT_THREADS|OPENROAD_ARGS|GENERATE_ARTIFACTS_ON_FAILURE|MAKEFLAGS|MFLAGS|MAKELEVEL|PROJECT_DIR|"
                     r"FLOW_DIR|DESIGN_CONFIG|ISSUE_VARIABLES.*|UNSET_VARIABLES_NAMES|TIME_.*)$")


def flow_dir(level, kind):
    return PROJECT / "build" / level / kind / "asap7" / level / "base"


def stamp(level, stage, suffix):
    folder = PROJECT / "build" / level / "stamps"
    folder.mkdir(parents=True, exist_ok=True)
    return folder / f"{stage}.{suffix}"


def read_variables(level):
    path = flow_dir(level, "objects") / "vars.sh"
    variables = {}
    for line in path.read_text().splitlines():
        match = re.match(r'^export (\w+)="(.*)"$', line)
        if match:
            variables[match.group(1)] = match.group(2).replace("${FLOW_HOME}", str(FLOW_HOME))
    return variables


def first_stages():
    known = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    order = [FLOW_STAGE[name] for name in STAGES if name in FLOW_STAGE]
    first = {}
    for name, entry in known.items():
        listed = [stage for stage in order if stage in entry.get("stages", [])]
        if "All stages" in entry.get("stages", []) or not entry.get("stages"):
            first[name] = "floorplan"
        elif listed:
            first[name] = listed[0]
    first.update({name: (FLOW_STAGE.get(stage) if stage else None) for name, stage in FIRST_USE.items()})
    return first


def produced(level, path):
    """True for a file that the level's own layout writes; only its
    synthesized netlist is an input."""
    own = (PROJECT / "build" / level).resolve()
    path = Path(path).resolve()
    return own in path.parents and (own / "synth") not in path.parents


def hash_file(digest, path, listing=None):
    digest.update(str(path).encode())
    own = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
            own.update(block)
    if listing is not None:
        listing.append(f"file {path} {own.hexdigest()[:16]}")


def stage_digest(level, stage, files, listing):
    digest = hashlib.sha256()
    index = STAGES.index(stage)
    # The floorplan starts from the netlist, which comes in with --files.
    if index > 0 and stage != "floorplan":
        before = stamp(level, STAGES[index - 1], "digest")
        if not before.exists():
            sys.exit(f"stage.py: {level} {STAGES[index - 1]} has not been built")
        digest.update(before.read_bytes())
        listing.append(f"stage {STAGES[index - 1]} {before.read_text()[:16]}")
    for name in files:
        hash_file(digest, name, listing)

    if stage in FLOW_STAGE:
        first = first_stages()
        wanted = FLOW_STAGE[stage]
        for name, value in sorted(read_variables(level).items()):
            if IGNORED.match(name) or first.get(name, "floorplan") != wanted:
                continue
            digest.update(f"{name}={value}\n".encode())
            listing.append(f"variable {name}={value}")
            for word in value.split():
                if os.path.isfile(word) and not produced(level, word):
                    hash_file(digest, word, listing)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("level")
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--output", help="file that the stage makes")
    args = parser.parse_args()

    built = stamp(args.level, args.stage, "digest")
    pending = stamp(args.level, args.stage, "pending")
    if args.action == "record":
        if not pending.exists():
            sys.exit(f"stage.py: {args.level} {args.stage} was not checked before it ran")
        pending.replace(built)
        return 0

    # The inputs are listed beside the digest, so that a rerun can be traced
    # to the input that changed.
    listing = []
    digest = stage_digest(args.level, args.stage, args.files, listing)
    pending.write_text(digest)
    stamp(args.level, args.stage, "inputs").write_text("\n".join(listing) + "\n")
    fresh = built.exists() and built.read_text() == digest
    if fresh and args.output and not os.path.exists(args.output):
        fresh = False
    print(f"{args.level} {args.stage}: {'up to date' if fresh else 'to be built'}")
    return 0 if fresh else 1


if __name__ == "__main__":
    sys.exit(main())
