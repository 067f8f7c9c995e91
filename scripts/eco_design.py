#!/usr/bin/env python3
"""Design file of the patched copy: the base's, with its sources in the copy."""
import json
import os
import sys

base_file, source_dir, output = sys.argv[1:4]
design = json.load(open(base_file))
design["files"] = [os.path.join(source_dir, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(source_dir, name) for name in design["bench"]["files"]]
for name in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(name):
        sys.exit(f"{name} is missing from the copy")

# Runs that the patched bench adds, one line of plusargs each
for tests_file in sys.argv[4:]:
    design["bench"]["plusargs"] += [line.strip() for line in open(tests_file) if line.strip()]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
