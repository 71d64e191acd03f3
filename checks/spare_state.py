"""Free or used: the state of each spare cell, read from a DEF's nets."""

import sys
from fnmatch import fnmatchcase

# Import the readers without leaving a bytecode cache in checks/
sys.dont_write_bytecode = True
from spare_distance import CheckFailure
from spare_gates import read_def, read_lef_pins

TIES = ("TIEHI*", "TIELO*")
TIE_LOW = ("TIELO*",)
CLOCK_GATES = ("ICG*",)


def matches(master, globs):
    return any(fnmatchcase(master, glob) for glob in globs)


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pins = {}
        for (instance, pin), net in design.pin_net.items():
            self.pins.setdefault(instance, {})[pin] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.ports.get(pin)
            if port is None:
                raise CheckFailure(f"a net connects port {pin}, which is not in PINS")
            return port["direction"]
        master = self.design.masters.get(instance)
        if master is None:
            raise CheckFailure(f"a net connects {instance}, which is not in COMPONENTS")
        if master not in self.lef:
            raise CheckFailure(f"master {master} of {instance} is in none of the LEFs")
        if pin not in self.lef[master]:
            raise CheckFailure(f"{master} of {instance} has no pin {pin} in the LEFs")
        if self.lef[master][pin] is None:
            raise CheckFailure(f"pin {pin} of {master} has no DIRECTION in the LEFs")
        return self.lef[master][pin]

    def drivers(self, net):
        found = []
        for instance, pin in self.design.nets[net]:
            direction = self.direction(instance, pin)

            # A port without a direction may drive its net, so it counts as a driver
            if instance == "PIN" and direction in (None, "INPUT", "INOUT"):
                found.append((instance, pin))
            elif instance != "PIN" and direction in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    def describe(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return f"port {pin}"
        return f"{instance} ({self.design.masters[instance]}) {pin}"

    def tied(self, instance, pin, globs):
        """Why the pin's net is not driven by exactly one cell of globs, or nothing when it is."""
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            return f"{pin} is on no net"
        drivers = self.drivers(net)
        if not drivers:
            return f"{pin} is on net {net}, which has no driver"
        if len(drivers) > 1:
            return f"{pin} is on net {net}, which has {len(drivers)} drivers"
        driver = drivers[0]
        if driver[0] == "PIN" or not matches(self.design.masters[driver[0]], globs):
            return f"{pin} is on net {net}, driven by {self.describe(driver)}"
        return ""

    def loads(self, instance, pin):
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            return []
        return [connection for connection in self.design.nets[net] if connection != (instance, pin)]


def kind_of(master, pins):
    if matches(master, TIES):
        return "tie"
    if matches(master, CLOCK_GATES):
        return "gate"
    if "CLK" in pins and "D" in pins:
        return "flop"
    return "logic"


def judge(netlist, instance, prefix):
    """Kind of the spare and the reasons that it is used, none when it is free."""
    master = netlist.design.masters[instance]
    if master not in netlist.lef:
        raise CheckFailure(f"master {master} of {instance} is in none of the LEFs")
    pins = netlist.lef[master]
    for pin in netlist.pins.get(instance, {}):
        netlist.direction(instance, pin)
    kind = kind_of(master, pins)
    reasons = []

    if kind == "flop":
        reasons.append(netlist.tied(instance, "D", TIES))
    elif kind == "gate":
        reasons.append(netlist.tied(instance, "ENA", TIE_LOW))

    # A tie stays free while it holds only inputs of cells named as spares
    elif kind == "tie":
        for pin in sorted(pins):
            if pins[pin] != "OUTPUT":
                continue
            for load in netlist.loads(instance, pin):
                spare_input = (load[0] != "PIN" and load[0].startswith(prefix)
                               and netlist.direction(*load) == "INPUT")
                if not spare_input:
                    reasons.append(f"{pin} drives {netlist.describe(load)}")

    else:
        for pin in sorted(pins):
            if pins[pin] is None:
                raise CheckFailure(f"pin {pin} of {master} has no DIRECTION in the LEFs")
            if pins[pin] == "INPUT":
                reasons.append(netlist.tied(instance, pin, TIES))
            elif pins[pin] == "OUTPUT":
                reasons.extend(f"{pin} drives {netlist.describe(load)}" for load in netlist.loads(instance, pin))
            elif pin in netlist.pins.get(instance, {}):
                reasons.append(f"{pin} is on net {netlist.pins[instance][pin]}")
    return kind, [reason for reason in reasons if reason]


def read_states(def_file, lef_files, prefix):
    """Each spare's kind, state and the first reason that it is used."""
    lef = read_lef_pins(lef_files)
    design = read_def(def_file)
    netlist = Netlist(design, lef)
    states = {}
    for instance in sorted(design.masters):
        if not instance.startswith(prefix):
            continue
        kind, reasons = judge(netlist, instance, prefix)
        reason = reasons[0] if reasons else ""
        if len(reasons) > 1:
            reason += f" (and {len(reasons) - 1} more)"
        states[instance] = {"kind": kind, "state": "used" if reasons else "free", "reason": reason}
    return states
