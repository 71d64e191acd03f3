#!/usr/bin/env python3
"""Spare flops behind spare clock gates: their clocks, enables and tied scan pins, read from a DEF."""

import argparse
import re
import sys
from fnmatch import fnmatchcase, translate
from pathlib import Path

# Import the shared failure without leaving a bytecode cache in checks/
sys.dont_write_bytecode = True
from spare_distance import CheckFailure

READ = re.compile(r"(COMPONENTS|PINS|NETS)\s+(\d+)\s*;")
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS",
           "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES", "PINPROPERTIES", "BEGINEXT"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
               "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "FIXEDBUMP"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRE_OPTIONS = {"SHAPE", "MASK", "RECT", "VIRTUAL", "STYLE"}
BUFFERS = ("BUF*", "HB*")
# Repair may put inverter pairs on the scan enable
INVERTERS = ("INV*",)
TIE_LOW = "TIELO*"


class Fault(Exception):
    pass


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                macro = pin = None
                for number, line in enumerate(handle, 1):
                    words = line.split("#", 1)[0].split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) == 2 and macro is None:
                        macro = words[1]
                        masters[macro] = {}
                    elif macro is None:
                        continue
                    elif words[0] == "PIN" and len(words) == 2 and pin is None:
                        pin = words[1]
                        masters[macro][pin] = None
                    elif words[0] == "DIRECTION" and pin is not None:
                        if len(words) < 3 or words[-1] != ";":
                            raise CheckFailure(f"{path}:{number}: cannot parse the DIRECTION line")
                        masters[macro][pin] = words[1]
                    elif words[0] == "END" and len(words) == 2:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None
                if macro is not None:
                    raise CheckFailure(f"{path} ends inside MACRO {macro}")
        except OSError as error:
            raise CheckFailure(f"cannot read {path}: {error.strerror}") from None
        except UnicodeDecodeError:
            raise CheckFailure(f"{path} is not a text LEF") from None
    return masters


class Design:
    def __init__(self):
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def add_component(design, statement, where):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or words[2] in ("+", ";"):
        raise CheckFailure(f"{where}: cannot parse the component '{statement[:100]}'")
    if words[1] in design.masters:
        raise CheckFailure(f"{where}: {words[1]} is in COMPONENTS twice")
    design.masters[words[1]] = words[2]


def add_port(design, statement, where):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise CheckFailure(f"{where}: cannot parse the pin '{statement[:100]}'")
    if words[1] in design.ports:
        raise CheckFailure(f"{where}: pin {words[1]} is in PINS twice")
    net = direction = None
    for i in range(2, len(words) - 1):
        if words[i] == "+" and words[i + 1] == "NET" and i + 2 < len(words):
            net = words[i + 2]
        elif words[i] == "+" and words[i + 1] == "DIRECTION" and i + 2 < len(words):
            direction = words[i + 2]
    if net is None:
        raise CheckFailure(f"{where}: pin {words[1]} has no + NET")
    design.ports[words[1]] = {"net": net, "direction": direction}


def read_def(path):
    design = Design()
    declared = {}
    counted = {}
    section = None
    statement = ""
    start = 0
    net = None
    connecting = wiring = False
    try:
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text[0] == "#":
                    continue

                # Routing takes most lines of a routed DEF, so it goes first and cheaply
                if net is not None and not connecting:
                    if text.startswith("NEW ") or text[0] == "(":
                        if not wiring:
                            raise CheckFailure(f"{path}:{number}: cannot parse '{text[:100]}' in net {net}")
                        if "+" in text or ";" in text[:-1]:
                            wiring = net_options(text.split(), path, number, net, wiring)
                    elif text[0] == "+" or text == ";":
                        wiring = net_options(text.split(), path, number, net, wiring)
                    elif text.startswith("- ") or text == "END NETS":
                        raise CheckFailure(f"{path}:{start}: net {net} has no closing ;")
                    else:
                        raise CheckFailure(f"{path}:{number}: cannot parse '{text[:100]}' in net {net}")
                    if text.endswith(";"):
                        net = None
                    continue

                # Nets, one statement at a time: connections, then options and wiring
                if section == "NETS":
                    if net is None:
                        if text == "END NETS":
                            section = None
                            continue
                        words = text.split()
                        if words[0] != "-" or len(words) < 2:
                            raise CheckFailure(f"{path}:{number}: cannot parse '{text[:100]}' in NETS")
                        net = words[1]
                        if net in design.nets:
                            raise CheckFailure(f"{path}:{number}: net {net} is in NETS twice")
                        design.nets[net] = []
                        counted["NETS"] += 1
                        start = number
                        connecting, wiring = True, False
                        words = words[2:]
                    else:
                        words = text.split()
                    rest = connect(design, net, words, path, number)
                    if rest:
                        connecting = False
                        wiring = net_options(rest, path, number, net, wiring)
                    if text.endswith(";"):
                        net = None
                    continue

                # Components and pins, one statement at a time; a statement may span lines
                if section in ("COMPONENTS", "PINS"):
                    if statement and (text == f"END {section}" or text.startswith("- ")):
                        raise CheckFailure(f"{path}:{start}: the statement has no closing ;")
                    if text == f"END {section}":
                        section = None
                        continue
                    if not statement:
                        start = number
                    statement = f"{statement} {text}" if statement else text
                    if statement.endswith(";"):
                        counted[section] += 1
                        if section == "COMPONENTS":
                            add_component(design, statement, f"{path}:{start}")
                        else:
                            add_port(design, statement, f"{path}:{start}")
                        statement = ""
                    continue

                if section is not None:
                    if text == section or text.startswith(f"{section} "):
                        section = None
                    continue
                keyword = text.split(None, 1)[0]
                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    match = READ.fullmatch(text)
                    if not match or keyword in declared:
                        raise CheckFailure(f"{path}:{number}: cannot parse '{text[:100]}'")
                    declared[keyword] = int(match.group(2))
                    counted[keyword] = 0
                    section = keyword
                elif keyword in SKIPPED:
                    section = "ENDEXT" if keyword == "BEGINEXT" else f"END {keyword}"
    except OSError as error:
        raise CheckFailure(f"cannot read {path}: {error.strerror}") from None
    except UnicodeDecodeError:
        raise CheckFailure(f"{path} is not a text DEF") from None

    if net is not None or section in ("COMPONENTS", "PINS", "NETS"):
        raise CheckFailure(f"{path} ends inside its {section or 'NETS'} section")
    for keyword in ("COMPONENTS", "PINS", "NETS"):
        if keyword not in declared:
            raise CheckFailure(f"{path} has no {keyword} section")
        if counted[keyword] != declared[keyword]:
            raise CheckFailure(f"{path} lists {counted[keyword]} {keyword.lower()} where its {keyword} line "
                               f"says {declared[keyword]}")
    return design


def connect(design, net, words, path, number):
    """Record the connections at the head of words and return the words after them."""
    i = 0
    while i < len(words) and words[i] == "(":
        if words[i + 3:i + 4] == [")"]:
            end = i + 4
        elif words[i + 3:i + 6] == ["+", "SYNTHESIZED", ")"]:
            end = i + 6
        else:
            raise CheckFailure(f"{path}:{number}: cannot parse a connection of net {net}")
        instance, pin = words[i + 1], words[i + 2]
        if instance == "*":
            raise CheckFailure(f"{path}:{number}: net {net} connects ( * {pin} ), which this check "
                               f"cannot follow")
        if (instance, pin) in design.pin_net:
            raise CheckFailure(f"{path}:{number}: {instance} {pin} is on nets {design.pin_net[instance, pin]} "
                               f"and {net}")
        design.pin_net[instance, pin] = net
        design.nets[net].append((instance, pin))
        i = end
    return words[i:]


def net_options(words, path, number, net, wiring):
    """Check the keywords after each + and tell whether the statement is in its wiring."""
    if words[0] not in ("+", ";", "NEW", "("):
        raise CheckFailure(f"{path}:{number}: cannot parse '{' '.join(words)[:100]}' in net {net}")
    for i, word in enumerate(words):
        if word == ";" and i != len(words) - 1:
            raise CheckFailure(f"{path}:{number}: net {net} goes on after its closing ;")
        if word != "+":
            continue
        keyword = words[i + 1] if i + 1 < len(words) else ""
        if keyword in WIRING:
            wiring = True
        elif keyword in NET_OPTIONS:
            wiring = False
        elif not (wiring and keyword in WIRE_OPTIONS):
            raise CheckFailure(f"{path}:{number}: net {net} has an option '+ {keyword}' that this check "
                               f"does not read")
    return wiring


class Tracer:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef

    def describe(self, driver):
        instance, pin = driver
        if instance == "PIN":
            return f"port {pin}"
        return f"{instance} ({self.design.masters[instance]}) {pin}"

    def master(self, driver):
        return None if driver[0] == "PIN" else self.design.masters[driver[0]]

    def driver(self, net):
        found = []
        for instance, pin in self.design.nets[net]:
            if instance == "PIN":
                port = self.design.ports.get(pin)
                if port is None:
                    raise Fault(f"net {net} connects port {pin}, which is not in PINS")
                if port["direction"] == "INPUT":
                    found.append((instance, pin))
                continue
            master = self.design.masters.get(instance)
            if master is None:
                raise Fault(f"net {net} connects {instance}, which is not in COMPONENTS")
            if master not in self.lef:
                raise Fault(f"master {master} of {instance} is in none of the LEFs")
            if pin not in self.lef[master]:
                raise Fault(f"{master} of {instance} has no pin {pin} in the LEFs")
            if self.lef[master][pin] == "OUTPUT":
                found.append((instance, pin))
        if not found:
            raise Fault(f"net {net} has no driver")
        if len(found) > 1:
            raise Fault(f"net {net} has {len(found)} drivers: {', '.join(map(self.describe, found))}")
        return found[0]

    def pin_driver(self, instance, pin):
        net = self.design.pin_net.get((instance, pin))
        if net is None:
            raise Fault(f"{pin} of {instance} is on no net")
        return self.driver(net)

    def source(self, instance, pin):
        """The driver of a pin's net, traced up through buffers, and the number of buffers passed."""
        passed = []
        inverted = False
        driver = self.pin_driver(instance, pin)
        while driver[0] != "PIN" and any(fnmatchcase(self.master(driver), glob) for glob in BUFFERS + INVERTERS):
            if driver[0] in passed:
                raise Fault(f"{pin} of {instance} is fed by a loop of buffers through {driver[0]}")
            passed.append(driver[0])
            if any(fnmatchcase(self.master(driver), glob) for glob in INVERTERS):
                inverted = not inverted
            driver = self.pin_driver(driver[0], "A")
        if inverted:
            raise Fault(f"{pin} of {instance} is fed through an odd number of inverters from {self.describe(driver)}")
        return driver, len(passed)

    def through(self, driver, buffers):
        text = self.describe(driver)
        return f"{text} through {buffers} buffer{'s' * (buffers != 1)}" if buffers else text


def check(arguments, output):
    lef = read_lef_pins(arguments.lef)
    design = read_def(arguments.def_file)
    name = Path(arguments.def_file).name
    tracer = Tracer(design, lef)

    flop_match = re.compile(translate(arguments.flops)).match
    gate_match = re.compile(translate(arguments.gates)).match
    flops = sorted(instance for instance in design.masters if flop_match(instance))
    gates = sorted(instance for instance in design.masters if gate_match(instance))
    if not flops:
        raise CheckFailure(f"{name} has no instance named {arguments.flops}")
    for port in (arguments.clock, arguments.scan_enable):
        if design.ports.get(port, {}).get("direction") != "INPUT":
            raise CheckFailure(f"{name} has no input port {port}")

    faults = []
    if not gates:
        faults.append(f"{name} has no instance named {arguments.gates}")
    for gate in arguments.open:
        if gate not in gates:
            faults.append(f"--open names {gate}, which is no instance named {arguments.gates}")

    # Clock of each flop, up through buffers to a spare gate's output
    behind = {gate: [] for gate in gates}
    gate_of = {}
    for flop in flops:
        try:
            driver, buffers = tracer.source(flop, "CLK")
        except Fault as fault:
            faults.append(f"{flop} is behind no spare clock gate: {fault}")
            continue
        if driver[0] in behind and driver[1] == "GCLK":
            behind[driver[0]].append(flop)
            gate_of[flop] = driver[0]
        else:
            faults.append(f"{flop} is behind no spare clock gate: its clock comes from "
                          f"{tracer.through(driver, buffers)}")

    # Enable, scan enable and clock of each gate
    enables = {}
    for gate in gates:
        try:
            driver = tracer.pin_driver(gate, "ENA")
        except Fault as fault:
            faults.append(f"enable of {gate} is not on a tie-low: {fault}")
            continue
        enables[gate] = tracer.master(driver) or f"port {driver[1]}"
        tied = driver[0] != "PIN" and fnmatchcase(enables[gate], TIE_LOW)
        if gate in arguments.open and tied:
            faults.append(f"{gate} is named open but its enable is on a tie-low, {tracer.describe(driver)}")
        elif gate not in arguments.open and not tied:
            faults.append(f"enable of {gate} is not on a tie-low: it comes from {tracer.describe(driver)}")

        for pin, port in (("SE", arguments.scan_enable), ("CLK", arguments.clock)):
            try:
                driver, buffers = tracer.source(gate, pin)
            except Fault as fault:
                faults.append(f"{pin} of {gate} does not come from port {port}: {fault}")
                continue
            if driver != ("PIN", port):
                faults.append(f"{pin} of {gate} does not come from port {port} but from "
                              f"{tracer.through(driver, buffers)}")
        if not behind[gate]:
            faults.append(f"{gate} clocks no instance named {arguments.flops}")
        elif arguments.flops_per_gate and len(behind[gate]) != arguments.flops_per_gate:
            faults.append(f"{gate} clocks {len(behind[gate])} instances named {arguments.flops}, "
                          f"not {arguments.flops_per_gate}")

    # Scan pins of each flop on a tie-low; the data pin is only reported
    data = {}
    for flop in flops:
        for pin in ("SI", "SE"):
            try:
                driver = tracer.pin_driver(flop, pin)
            except Fault as fault:
                faults.append(f"{pin} of {flop} is not on a tie-low: {fault}")
                continue
            if driver[0] == "PIN" or not fnmatchcase(tracer.master(driver), TIE_LOW):
                faults.append(f"{pin} of {flop} is not on a tie-low: it comes from {tracer.describe(driver)}")
        try:
            driver = tracer.pin_driver(flop, "D")
            tied = driver[0] != "PIN" and fnmatchcase(tracer.master(driver), TIE_LOW)
            data[flop] = "tie-low" if tied else tracer.describe(driver)
        except Fault as fault:
            data[flop] = str(fault)

    output(f"spare_gates: {name}, {len(flops)} instances named {arguments.flops}, {len(gates)} named "
           f"{arguments.gates}, clock {arguments.clock}, scan enable {arguments.scan_enable}")
    output(f"{'gate':24s} {'flops':>5s} {'enable_driver':24s} {'state':6s} flops_behind")
    for gate in gates:
        state = "open" if gate in arguments.open else "closed"
        output(f"{gate:24s} {len(behind[gate]):5d} {enables.get(gate, '-'):24s} {state:6s} "
               f"{' '.join(behind[gate]) or '-'}")
    output(f"{'flop':24s} {'gate':24s} data_pin")
    for flop in flops:
        output(f"{flop:24s} {gate_of.get(flop, '-'):24s} {data[flop]}")

    if faults:
        for fault in faults:
            output(f"spare_gates: fault: {fault}")
        shown = "; ".join(faults[:3])
        more = f" (and {len(faults) - 3} more)" if len(faults) > 3 else ""
        raise CheckFailure(f"{len(faults)} fault{'s' * (len(faults) > 1)}: {shown}{more}")
    closed = sum(gate not in arguments.open for gate in gates)
    output(f"spare_gates: PASS: {len(flops)} spare flops behind {len(gates)} spare clock gates, {closed} closed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flops", default="spare_*_dff_*", metavar="GLOB")
    parser.add_argument("--gates", default="spare_*_cg", metavar="GLOB")
    parser.add_argument("--clock", default="clk", metavar="PORT")
    parser.add_argument("--scan-enable", default="scan_en", metavar="PORT")
    parser.add_argument("--open", nargs="+", default=[], metavar="GATE")
    parser.add_argument("--flops-per-gate", type=int, default=0, metavar="N")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []

    def output(line):
        print(line)
        lines.append(line)

    failure = None
    try:
        check(arguments, output)
    except CheckFailure as error:
        failure = f"spare_gates: FAIL: {error}"
        lines.append(failure)
    if arguments.report:
        try:
            Path(arguments.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            failure = failure or f"spare_gates: FAIL: cannot write {arguments.report}: {error.strerror}"
    if failure:
        print(failure, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
