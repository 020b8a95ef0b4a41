#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import sys
import time

import yaml

# ORFS stages in order, with the results each one writes
STAGES = [
    ("synth", ["clock_period.txt", "1_*", "mem*.json"]),
    ("floorplan", ["2_*"]),
    ("place", ["3_*"]),
    ("cts", ["4_*"]),
    ("grt", ["5_1_*"]),
    ("route", ["5_2_*", "5_3_*", "5_route*"]),
    ("final", ["6_*"]),
]


def fail(message):
    sys.exit(f"stage_hash: {message}")


def read_variables(path):
    variables = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export (\w+)=(.*)$", line.rstrip("\n"))
            if not match:
                continue
            words = shlex.split(match.group(2)) if match.group(2) else [""]
            variables[match.group(1)] = " ".join(words)
    if not variables:
        fail(f"{path}: no variables")
    return variables


def variable_stages(path):
    with open(path) as handle:
        described = yaml.safe_load(handle)
    first = STAGES[0][0]
    stages = {}
    for name, entry in described.items():
        listed = entry.get("stages", ["All stages"])
        known = [stage for stage, _ in STAGES if stage in listed]
        stages[name] = known[0] if known and "All stages" not in listed else first
    return stages


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# A word that names a file outside the installed flow stands for its content. The flow's own
# results (clock_period.txt among synthesis's inputs) don't exist yet when a fresh build is
# first prepared, so they are named only.
def setting(name, value, installed, products):
    words = []
    for word in value.split():
        path = word.replace("${FLOW_HOME}", installed)
        inside = [os.path.realpath(folder) + os.sep for folder in [installed] + products]
        if os.path.isfile(path) and not any(os.path.realpath(path).startswith(folder) for folder in inside):
            words.append(f"{os.path.basename(path)}@{file_digest(path)}")
        else:
            words.append(word)
    return f"{name}={' '.join(words)}"


# The layouts merged into the GDS are described without a stage, but only the final stage
# reads them: a slice's GDS that appeared after the route removed a routed top with them.
MERGE_ONLY = {"GDS_FILES", "GDSOAS_FILES", "ADDITIONAL_GDSOAS"}


# an own variable named after a stage, such as SLICE_SETUP_MARGIN_GRT, belongs to that stage
def own_stage(name):
    for stage, _ in STAGES:
        if name.endswith("_" + stage.upper()):
            return stage
    return STAGES[0][0]


def stage_index(stage):
    return [name for name, _ in STAGES].index(stage)


# Hook scripts join the stage of the variable that names them. A script that another one
# sources joins the earliest stage of the scripts that mention it, either by folder and name
# or, in its own folder, by name alone. Scripts that nothing reaches are not part of the flow.
def script_stages(variables, stages_of, installed):
    config = variables.get("DESIGN_CONFIG")
    if not config:
        return {}
    flow = os.path.dirname(os.path.dirname(config))
    scripts = sorted(path for path in glob.glob(os.path.join(flow, "*", "*"))
                     if os.path.isfile(path) and not path.endswith(".mk"))
    stage_of = {}
    for name, value in variables.items():
        stage = stages_of.get(name) or own_stage(name)
        for word in value.split():
            path = os.path.realpath(word.replace("${FLOW_HOME}", installed))
            for script in scripts:
                if os.path.realpath(script) == path:
                    if script not in stage_of or stage_index(stage) < stage_index(stage_of[script]):
                        stage_of[script] = stage
    texts = {}
    for script in scripts:
        with open(script, errors="replace") as handle:
            texts[script] = handle.read()
    changed = True
    while changed:
        changed = False
        for source, stage in list(stage_of.items()):
            for script in scripts:
                folder = os.path.basename(os.path.dirname(script))
                name = os.path.basename(script)
                mentioned = f"{folder}/{name}" in texts[source] or (
                    os.path.dirname(script) == os.path.dirname(source)
                    and re.search(rf"(?<![\w.-]){re.escape(name)}(?![\w.-])", texts[source]))
                if script != source and mentioned and (
                        script not in stage_of or stage_index(stage) < stage_index(stage_of[script])):
                    stage_of[script] = stage
                    changed = True
    return stage_of


# Variables that name the flow's own results change as the results appear, so they are left out.
def describes_results(name):
    return name.startswith("RESULTS_") or name in {"GDS_FINAL_FILE", "GDS_MERGED_FILE", "SDC_FILE_CLOCK_PERIOD"}


def stage_hashes(variables, stages_of, installed):
    per_stage = {stage: [] for stage, _ in STAGES}
    products = [variables[name] for name in ("RESULTS_DIR", "OBJECTS_DIR", "REPORTS_DIR", "LOG_DIR") if variables.get(name)]
    for name in sorted(set(variables) - {"DESIGN_CONFIG"}):
        if describes_results(name):
            continue
        stage = "final" if name in MERGE_ONLY else stages_of.get(name) or own_stage(name)
        per_stage[stage].append(setting(name, variables[name], installed, products))
    hooks = {}
    for script, stage in script_stages(variables, stages_of, installed).items():
        folder = os.path.basename(os.path.dirname(script))
        hooks.setdefault(stage, []).append(f"{folder}/{os.path.basename(script)}@{file_digest(script)}")
    for stage, names in hooks.items():
        per_stage[stage].append("hooks=" + " ".join(sorted(names)))
    chain = hashlib.sha256()
    hashes = {}
    for stage, _ in STAGES:
        chain.update(f"stage {stage}\n".encode())
        for line in per_stage[stage]:
            chain.update(f"{line}\n".encode())
        hashes[stage] = chain.hexdigest()
    return hashes, per_stage


def outputs(results, patterns):
    found = set()
    for pattern in patterns:
        found.update(path for path in glob.glob(os.path.join(results, pattern)) if os.path.isfile(path))
    return sorted(found, key=os.path.getmtime)


def hash_path(results, stage):
    return os.path.join(results, f".stage_{stage}.sha256")


def stored(results, stage):
    path = hash_path(results, stage)
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


def settings_path(results, stage):
    return os.path.join(results, f".stage_{stage}.settings")


def stored_settings(results, stage):
    if not os.path.isfile(settings_path(results, stage)):
        return None
    with open(settings_path(results, stage)) as handle:
        return {line for line in handle.read().splitlines() if not describes_results(line.split("=", 1)[0])}


# Records made before the flow's own results were named only give them as NAME@DIGEST; such a
# word and the result's path both read as the bare name.
def named_only(lines, products):
    plain = set()
    for line in lines:
        name, _, value = line.partition("=")
        words = []
        for word in value.split():
            if word.startswith("/") and any(f"/{folder}/" in word for folder in ("results", "objects", "reports", "logs")):
                word = os.path.basename(word)
            elif word.split("@")[0] in products:
                word = word.split("@")[0]
            words.append(word)
        plain.add(f"{name}={' '.join(words)}")
    return plain


# A stage is judged by its recorded settings where they exist, so that records made before a
# variable was left out still hold, and by its hash otherwise.
def changed(results, stage, hashes, per_stage):
    before = stored_settings(results, stage)
    if before is not None and stage != "final":
        before = {line for line in before if line.split("=", 1)[0] not in MERGE_ONLY}
    if before is not None:
        products = {os.path.basename(word) for line in per_stage[stage] for word in line.partition("=")[2].split()
                    if word.startswith("/") and any(f"/{folder}/" in word for folder in ("results", "objects", "reports", "logs"))}
        return named_only(before, products) != named_only(per_stage[stage], products)
    return stored(results, stage) != hashes[stage]


def prepare(results, hashes, per_stage):
    stale = False
    moment = time.time()
    for stage, patterns in STAGES:
        files = outputs(results, patterns)
        if not stale and files and changed(results, stage, hashes, per_stage):
            print(f"stage_hash: {stage} inputs changed, removing it and every later stage")
            before = stored_settings(results, stage) or set()
            for line in sorted(set(per_stage[stage]) - before):
                print(f"stage_hash:   now {line[:200]}")
            stale = True
        if stale:
            for path in files + [hash_path(results, stage), settings_path(results, stage)]:
                if os.path.exists(path):
                    os.remove(path)
            continue
        for path in files:
            moment += 0.001
            os.utime(path, (moment, moment))
        if files:
            print(f"stage_hash: {stage} unchanged, {len(files)} results kept")


# the flow ran on the inputs as they were at prepare, so record those
def pending_path(results):
    return os.path.join(results, ".stage_pending.json")


def record(results, hashes, per_stage):
    if os.path.isfile(pending_path(results)):
        with open(pending_path(results)) as handle:
            hashes, per_stage = json.load(handle)
        os.remove(pending_path(results))
    else:
        print("stage_hash: no hashes from prepare, recording the inputs as they are now")
    for stage, patterns in STAGES:
        if outputs(results, patterns):
            with open(hash_path(results, stage), "w") as handle:
                handle.write(hashes[stage] + "\n")
            with open(settings_path(results, stage), "w") as handle:
                handle.write("".join(f"{line}\n" for line in per_stage[stage]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "record", "show"])
    parser.add_argument("--variables", required=True, help="vars.sh written by the flow's 'make vars'")
    parser.add_argument("--results", required=True)
    parser.add_argument("--flow", default=os.environ.get("FLOW_HOME"))
    args = parser.parse_args()
    if not args.flow:
        fail("FLOW_HOME is not set")

    variables = read_variables(args.variables)
    stages_of = variable_stages(os.path.join(args.flow, "scripts", "variables.yaml"))
    hashes, per_stage = stage_hashes(variables, stages_of, args.flow)
    os.makedirs(args.results, exist_ok=True)
    if args.action == "prepare":
        prepare(args.results, hashes, per_stage)
        with open(pending_path(args.results), "w") as handle:
            json.dump([hashes, per_stage], handle)
    elif args.action == "record":
        record(args.results, hashes, per_stage)
    else:
        for stage, _ in STAGES:
            print(f"{stage} {hashes[stage]}")
            for line in per_stage[stage]:
                print(f"  {line[:160]}")


if __name__ == "__main__":
    main()
