#!/usr/bin/env python3
"""Through latency of the bus pipes"""

import argparse
import itertools
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

KIT_LIBERTY = (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
               / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")

FLOPS = 3
BUSES = {"pix": 92, "res": 32}
# Bits of the result word that the merger may replace
MERGED_BITS = range(0, 30)
MUX_DEPTH = 4
MUX_CELLS_MAX = 4
MUX_LEAVES_MAX = 12

FLOP = re.compile(r"sg13g2_s?df\w*")
TIE_HIGH = re.compile(r"sg13g2_tiehi\w*")
CLOCK_PORT = "clk"


class Fault(Exception):
    pass


# Read the cell functions of the kit, as Python expressions over pin names
def cell_functions(path):
    functions = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match[1], None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match[1]
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = python_expression(match[1])
    return functions


def python_expression(text):
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    return compile(text.strip(), text.strip(), "eval")


class Tracer:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.muxes = []

    # Walk back from a net through buffers and inverters
    def through_buffers(self, net):
        inverted = 0
        for _ in range(1000):
            net = self.netlist.source(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return net, inverted, None, None
            instance, pin, _ = driver
            if gate_netlist.BUFFER.match(instance.cell):
                net = instance.net("A")
            elif gate_netlist.INVERTER.match(instance.cell):
                net = instance.net("A")
                inverted ^= 1
            else:
                return net, inverted, instance, pin
        raise Fault(f"loop of buffers at {net}")

    # Check the clock and reset pins of a through flop
    def check_flop(self, instance):
        clock, _, gate, _ = self.through_buffers(instance.net("CLK"))
        if gate is not None or clock != CLOCK_PORT:
            raise Fault(f"{instance.name} is clocked from {gate.name if gate else clock}, not straight from {CLOCK_PORT}")
        for pin in ("RESET_B", "SET_B"):
            if pin in instance.pins:
                net, inverted, driver, _ = self.through_buffers(instance.net(pin))
                if driver is None or not TIE_HIGH.match(driver.cell) or inverted:
                    raise Fault(f"{instance.name} has its {pin} on {net}, so the through flop can be cleared")

    # Walk back from a net to a bus input, counting flops and merging
    # cones, and return the port, the flop count and the inversion parity
    def walk(self, net, merging_allowed, depth=0):
        if depth > FLOPS + 2:
            raise Fault(f"more than {FLOPS} flops before {net}")
        net, inverted, instance, pin = self.through_buffers(net)
        if instance is None:
            return net, 0, inverted, 0
        if FLOP.match(instance.cell):
            self.check_flop(instance)
            port, flops, parity, muxes = self.walk(instance.net("D"), merging_allowed, depth + 1)
            return port, flops + 1, parity ^ inverted ^ (pin == "Q_N"), muxes
        if merging_allowed:
            reached = []
            cone = self.cone(instance)
            for leaf in self.flop_outputs(cone):
                try:
                    port, flops, parity, muxes = self.walk(leaf, False, depth)
                except Fault:
                    continue
                if port in self.netlist.inputs:
                    reached.append((leaf, (port, flops, parity ^ inverted, muxes + 1)))
            if len(reached) != 1:
                raise Fault(f"the logic at {instance.name} takes {len(reached)} bus inputs, not one")
            leaf, result = reached[0]
            self.check_mux(instance, pin, leaf, cone)
            self.muxes.append(instance.name)
            return result
        raise Fault(f"{instance.cell} {instance.name} on the path at {net}")

    # Collect the combinational cells a few levels back from a cell
    def cone(self, root):
        cells = {root.name: root}
        level = [root]
        for _ in range(MUX_DEPTH - 1):
            following = []
            for instance in level:
                for driver in self.input_drivers(instance):
                    if driver and driver.name not in cells and self.combinational(driver):
                        cells[driver.name] = driver
                        following.append(driver)
            level = following
        return cells

    def input_drivers(self, instance):
        outputs = gate_netlist.MACRO_OUTPUTS | set(self.functions.get(instance.cell, {}))
        for pin, nets in instance.pins.items():
            if pin not in outputs:
                driver = self.netlist.drivers.get(self.netlist.source(nets[0]))
                yield driver[0] if driver else None

    def combinational(self, instance):
        return (instance.cell in self.functions and not FLOP.match(instance.cell)
                and not gate_netlist.BUFFER.match(instance.cell) and not TIE_HIGH.match(instance.cell))

    # Return the nets on the edge of a cone that come from flops
    def flop_outputs(self, cone):
        nets = []
        for instance in cone.values():
            outputs = set(self.functions.get(instance.cell, {}))
            for pin, wires in instance.pins.items():
                if pin in outputs:
                    continue
                net = self.netlist.source(wires[0])
                _, _, driver, _ = self.through_buffers(net)
                if driver is not None and FLOP.match(driver.cell) and net not in nets:
                    nets.append(net)
        return nets

    # Require that the cells from the through input to the merging point
    # either pass that input unchanged or ignore it, whatever their other
    # inputs, so that they act as a mux
    def check_mux(self, root, root_pin, leaf, cone):
        path = {}
        for instance in cone.values():
            if self.reaches(instance, leaf, cone):
                path[instance.name] = instance
        if len(path) > MUX_CELLS_MAX:
            raise Fault(f"{len(path)} cells between the bus and {root.name}, more than a mux")
        outputs = {name: set(self.functions[instance.cell]) for name, instance in path.items()}
        leaves = []
        for name, instance in path.items():
            for pin, wires in instance.pins.items():
                net = self.netlist.source(wires[0])
                driver = self.netlist.drivers.get(net)
                inside = driver and driver[0].name in path
                if pin not in outputs[name] and not inside and net not in leaves and net != leaf:
                    leaves.append(net)
        if len(leaves) > MUX_LEAVES_MAX:
            raise Fault(f"{len(leaves)} side inputs between the bus and {root.name}, more than a mux")

        def evaluate(values, instance, pin):
            inputs = {}
            for input_pin, nets in instance.pins.items():
                if input_pin == pin:
                    continue
                net = self.netlist.source(nets[0])
                if net in values:
                    inputs[input_pin] = values[net]
                else:
                    driver, driver_pin, _ = self.netlist.drivers[net]
                    inputs[input_pin] = evaluate(values, driver, driver_pin)
            return bool(eval(self.functions[instance.cell][pin], {}, inputs))

        passes = 0
        for setting in itertools.product((False, True), repeat=len(leaves)):
            values = dict(zip(leaves, setting))
            low = evaluate({**values, leaf: False}, root, root_pin)
            high = evaluate({**values, leaf: True}, root, root_pin)
            if (low, high) == (False, True):
                passes += 1
            elif low != high:
                raise Fault(f"{root.name} inverts the bus for some setting of {', '.join(leaves)}")
        if not passes:
            raise Fault(f"{root.name} never passes the bus")

    def reaches(self, instance, leaf, cone, depth=0):
        if depth > MUX_DEPTH:
            return False
        outputs = set(self.functions[instance.cell])
        for pin, wires in instance.pins.items():
            if pin in outputs:
                continue
            net = self.netlist.source(wires[0])
            if net == leaf:
                return True
            driver = self.netlist.drivers.get(net)
            if driver and driver[0].name in cone and self.reaches(driver[0], leaf, cone, depth + 1):
                return True
        return False


def check(netlist_path, functions):
    print(f"through: reading {netlist_path}", flush=True)
    outputs = gate_netlist.cell_outputs()
    netlist = gate_netlist.Netlist(netlist_path, outputs)
    tracer = Tracer(netlist, functions)
    failures = []
    counted = 0
    for bus, width in BUSES.items():
        print(f"through: tracing {bus}_out back to {bus}_in, {width} bits", flush=True)
        for bit in range(width):
            target = f"{bus}_out[{bit}]"
            expected = f"{bus}_in[{bit}]"
            merging = bus == "res" and bit in MERGED_BITS
            counted += 1
            try:
                if target not in netlist.outputs:
                    raise Fault(f"no port {target}")
                port, flops, parity, _ = tracer.walk(target, merging)
                if port != expected:
                    raise Fault(f"reaches {port}")
                if flops != FLOPS:
                    raise Fault(f"passes {flops} flops")
                if parity:
                    raise Fault("is inverted")
            except Fault as fault:
                failures.append(f"{target} {fault}")
    print(f"through: {len(tracer.muxes)} merging cones on res bits {MERGED_BITS.start} to {MERGED_BITS.stop - 1}", flush=True)
    for failure in failures[:10]:
        print(f"  FAIL  {failure}")
    if len(failures) > 10:
        print(f"  FAIL  and {len(failures) - 10} more")
    state = "pass" if not failures else "FAIL"
    print(f"  {state}  through_flops          "
          f"{counted - len(failures)} of {counted} bits through exactly {FLOPS} flops (limit all bits)")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description="Hold every bus bit of the final netlist to three flops from port to port.")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", default=str(KIT_LIBERTY), help="kit Liberty with the cell functions")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.liberty):
        if not Path(path).is_file():
            print(f"  FAIL  no file {path}")
            print("through target FAIL")
            return 1
    try:
        failures = check(arguments.netlist, cell_functions(arguments.liberty))
    except (gate_netlist.NetlistError, SyntaxError) as error:
        print(f"  FAIL  not read: {error}")
        failures = 1
    print(f"through target {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
