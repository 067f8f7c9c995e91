#!/usr/bin/env python3
"""Damaged copy of a change description, for the self-check of the change derivation."""
import json
import sys

mode, source, output = sys.argv[1:4]
change = json.load(open(source))
if mode == "unhooked":
    # The read register of the ring node changes only for one address, which random patterns rarely reach.
    connections = [connection for connection in change["connections"] if "ring_out_data" in connection["instance"]]
    if not connections:
        sys.exit("no ring_out_data connection to drop")
    change["connections"].remove(connections[0])
elif mode == "swapped":
    gates = [gate for gate in change["gates"] if gate["kind"] == "ao22"]
    if not gates:
        sys.exit("no ao22 gate to damage")
    pins = gates[0]["inputs"]
    pins["A1"], pins["B1"] = pins["B1"], pins["A1"]
else:
    sys.exit(f"unknown damage {mode}")
with open(output, "w") as file:
    json.dump(change, file, indent=2)
