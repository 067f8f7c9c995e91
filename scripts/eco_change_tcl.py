#!/usr/bin/env python3
"""The change description as Tcl lists, for the layout stage that builds it."""
import json
import sys

change = json.load(open(sys.argv[1]))


def words(*items):
    return " ".join("{" + str(item) + "}" for item in items)


for flop in change["flops"]:
    print("flop " + words(flop["register"], flop["kind"], flop["d"], flop["qn"], flop["clock_reference"]))
for gate in change["gates"]:
    pins = " ".join(words(pin, net) for pin, net in sorted(gate["inputs"].items()))
    print("gate " + words(gate["name"], gate["kind"], gate["output"]) + " {" + pins + "}")
for connection in change["connections"]:
    print("connect " + words(connection["instance"], connection["pin"], connection["old_net"], connection["net"]))
