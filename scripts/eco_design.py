#!/usr/bin/env python3
"""Design file of the patched copy: the base's, with its sources in the copy."""
import json
import os
import sys

RUN_LIMIT = 12

base_file, source_dir, output = sys.argv[1:4]
design = json.load(open(base_file))
design["files"] = [os.path.join(source_dir, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(source_dir, name) for name in design["bench"]["files"]]
for name in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(name):
        sys.exit(f"{name} is missing from the copy")

# Runs of the patched bench, one line of plusargs each
# A line that starts with the plusargs of a base run takes that run's place,
# so the bench can extend a run instead of adding one. Any other line is a
# new run.
runs = design["bench"]["plusargs"]
for tests_file in sys.argv[4:]:
    for line in open(tests_file):
        words = line.split()
        if not words:
            continue
        extended = [run for run in runs if run.split() == words[:len(run.split())]]
        if extended:
            runs[runs.index(max(extended, key=len))] = " ".join(words)
        else:
            runs.append(" ".join(words))

# Sign-off takes twelve runs at most
if len(runs) > RUN_LIMIT:
    sys.exit(f"{output}: {len(runs)} bench runs, more than {RUN_LIMIT}")

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
