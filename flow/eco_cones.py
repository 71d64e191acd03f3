#!/usr/bin/env python3
"""Cones that a functional ECO carries from a new netlist into a routed layout.

Compares the synthesized netlists of the release and of the patched RTL. The targets are the
registers that only the new netlist has, and the macro input bits whose driver changes between a
tie cell and logic. Every gate between a target and the registers, ports and macro outputs that
feed it is listed, with each of its pins as a new net or as a reference to the start layout, and
written as a Tcl file for the layout script.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    sys.exit(f"eco_cones: {message}")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            fail(f"no module in {path}")
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output"):
                match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
                continue
            if head in ("wire", "assign"):
                if head == "assign":
                    fail(f"assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"cannot read statement: {statement[:80]}")
            master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                bits = self.split_bus(net)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if net is None:
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    @staticmethod
    def split_bus(net):
        net = net.strip()
        if not net:
            return [None]
        if net.startswith("{"):
            return [Netlist.clean(part) for part in net[1:-1].split(",")]
        return [Netlist.clean(net)]

    @staticmethod
    def clean(net):
        net = net.strip()
        if net.startswith("\\"):
            net = net[1:].strip()
        if re.match(r"^\d+'b[01]$", net):
            fail(f"constant {net} on a pin is not handled")
        return net

    def kind(self, name):
        master = self.cells[name][0]
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if TIE.match(master):
            return "tie"
        if not master.endswith(("_R", "_L", "_SL")):
            return "macro"
        return "gate"


def register_key(name):
    return name.split("$")[0]


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="Tcl file for the layout script")
    args = parser.parse_args()

    release = Netlist(args.release)
    patched = Netlist(args.patched)
    release_registers = {register_key(name): name for name in release.cells if release.kind(name) == "flop"}
    patched_registers = {register_key(name): name for name in patched.cells if patched.kind(name) == "flop"}
    missing = sorted(set(release_registers) - set(patched_registers))
    if missing:
        fail(f"{len(missing)} registers of the release are gone, such as {missing[0]}")

    # Targets: new registers and macro input bits whose driver changes kind
    new_registers = sorted(patched_registers[key] for key in set(patched_registers) - set(release_registers))
    macro_pins = []
    for name, (master, connections) in patched.cells.items():
        if patched.kind(name) != "macro":
            continue
        if name not in release.cells:
            fail(f"macro {name} is not in the release")
        release_connections = release.cells[name][1]
        for pin, net in connections.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                continue
            old_driver = release.driver.get(release_connections.get(pin))
            new_driver = patched.driver.get(net)
            old_tie = old_driver is not None and old_driver[0] != "port" and release.kind(old_driver[0]) == "tie"
            new_tie = new_driver is not None and new_driver[0] != "port" and patched.kind(new_driver[0]) == "tie"
            if old_tie and not new_tie:
                macro_pins.append((name, pin, net))
            elif new_tie and not old_tie:
                fail(f"{name}/{pin} becomes a constant, which this script does not carry")

    # Fan-in cones down to registers, ports, macro outputs and clock gates
    gates = []
    seen = set()
    references = {}
    new_nets = set()

    def reference(net):
        driver = patched.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        kind = patched.kind(instance)
        if kind == "flop":
            if instance in new_registers:
                new_nets.add(net)
                return ("new", net)
            key = register_key(instance)
            return ("register", release_registers[key], pin)
        if kind == "macro":
            return ("macro", instance, pin)
        if kind == "clock_gate":
            return ("clock", instance, pin)
        new_nets.add(net)
        walk(instance)
        return ("new", net)

    def walk(instance):
        if instance in seen:
            return
        seen.add(instance)
        master, connections = patched.cells[instance]
        pins = {}
        for pin, net in connections.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                new_nets.add(net)
                pins[pin] = ("new", net)
            else:
                pins[pin] = reference(net)
        gates.append((instance, master, pins))

    flops = []
    for name in new_registers:
        master, connections = patched.cells[name]
        pins = {}
        for pin, net in connections.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                new_nets.add(net)
                pins[pin] = ("new", net)
            else:
                pins[pin] = reference(net)
        if pins.get("CLK", ("",))[0] not in ("clock", "port"):
            fail(f"clock of {name} comes from {pins.get('CLK')}, not from a clock gate or port")
        flops.append((name, master, pins))
    macro_refs = [(name, pin, reference(net)) for name, pin, net in macro_pins]

    # Tcl for the layout script
    def ref_tcl(ref):
        if ref[0] == "new":
            return f"new {tcl_quote('eco_' + ref[1])}"
        return " ".join(tcl_quote(part) for part in ref)

    lines = [
        "# Generated by flow/eco_cones.py: the cones that the ECO carries into the layout",
        f"# release {args.release}, patched {args.patched}",
        f"# {len(flops)} registers, {len(gates)} gates, {len(macro_refs)} macro pins, {len(new_nets)} nets",
        "set eco_flops {}",
        "set eco_gates {}",
        "set eco_macro_pins {}",
    ]
    for name, master, pins in flops:
        body = " ".join(f"{pin} {{{ref_tcl(ref)}}}" for pin, ref in sorted(pins.items()))
        lines.append(f"lappend eco_flops [list {tcl_quote(name)} {master} {{{body}}}]")
    for name, master, pins in gates:
        body = " ".join(f"{pin} {{{ref_tcl(ref)}}}" for pin, ref in sorted(pins.items()))
        lines.append(f"lappend eco_gates [list {tcl_quote('eco_' + name)} {master} {{{body}}}]")
    for name, pin, ref in macro_refs:
        lines.append(f"lappend eco_macro_pins [list {tcl_quote(name)} {tcl_quote(pin)} {{{ref_tcl(ref)}}}]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for _, master, _ in gates:
        masters[master] += 1
    print(f"eco_cones: {len(flops)} new registers, {len(gates)} gates, {len(macro_refs)} macro pins, {len(new_nets)} new nets")
    for name, pin, ref in macro_refs:
        print(f"eco_cones: macro pin {name}/{pin} from {ref}")
    for name, _, pins in flops:
        print(f"eco_cones: register {name} clocked from {pins['CLK']}")


if __name__ == "__main__":
    main()
