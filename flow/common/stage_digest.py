#!/usr/bin/env python3
"""Stage input digest"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

import yaml

# Stages of the root Makefile against the stage names of the flow's variables
FLOW_STAGES = {
    "synth": ["synth"],
    "floorplan": ["floorplan"],
    "global_place": ["place"],
    "place": ["place"],
    "cts": ["cts"],
    "grt": ["grt"],
    "route": ["grt", "route"],
    "final": ["final"],
    "abstract": ["final"],
}


def stage_variables(flow_home, stage):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as file:
        known = yaml.safe_load(file)
    chosen = []
    for name, entry in known.items():
        stages = entry.get("stages", ["All stages"])
        if "All stages" in stages or set(stages) & set(FLOW_STAGES[stage]):
            chosen.append(name)
    return chosen, set(known)


def project_variables(config):
    names = []
    pending = [config]
    while pending:
        path = pending.pop()
        with open(path) as file:
            text = file.read()
        names += re.findall(r"^export\s+(\w+)", text, re.M)
        for include in re.findall(r"^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", text, re.M):
            pending.append(os.path.normpath(os.path.join(os.path.dirname(path), include)))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=sorted(FLOW_STAGES))
    parser.add_argument("--config", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("make_arguments", nargs="*")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # Collect the flow's variables of this stage and the project's own
    names, known = stage_variables(flow_home, args.stage)
    if args.stage != "synth":
        names += [name for name in project_variables(args.config) if name not in known]
    names = sorted(set(names))

    # Ask the flow for their values
    command = ["make", "-s", "--no-print-directory", "-C", flow_home,
               "DESIGN_CONFIG=" + args.config] + args.make_arguments
    command += ["print-" + name for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.stderr.write(result.stderr)
        sys.exit(result.returncode)

    # Hash the values and the content of every project file that they name
    # Paths count from the checkout, so that a clone with the same content gives the same digest
    digest = hashlib.sha256()
    root = os.path.realpath(args.root)
    given = os.path.abspath(args.root)
    for line in sorted(result.stdout.splitlines()):
        portable = line.replace(root + os.sep, "<root>/").replace(given + os.sep, "<root>/")
        portable = re.sub("(^|\\s)(" + re.escape(root) + "|" + re.escape(given) + ")$", "\\1<root>", portable)
        digest.update(portable.encode() + b"\n")
        for word in line.split()[1:]:
            path = os.path.realpath(word)
            if path.startswith(root + os.sep) and os.path.isfile(path):
                hash_file(digest, path, root, set())
    print(digest.hexdigest())


def hash_file(digest, path, root, seen):
    # Hash a project file, and the project files that it sources by PROJECT_ROOT, such as the
    # constraints that a level's flow SDC reads
    seen.add(path)
    with open(path, "rb") as file:
        content = file.read()
    digest.update(hashlib.sha256(content).digest())
    for name in re.findall(rb"\$::env\(PROJECT_ROOT\)/([\w./-]+)", content):
        included = os.path.realpath(os.path.join(root, name.decode()))
        if included not in seen and os.path.isfile(included):
            digest.update(name + b"\n")
            hash_file(digest, included, root, seen)


if __name__ == "__main__":
    main()
