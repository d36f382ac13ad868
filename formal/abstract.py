#!/usr/bin/env python3
# Cycle model of one copy for the mutant proofs

import argparse
import json
import sys

FLIP_FLOPS = {
    "$dff": "$dffe",
    "$dffe": "$dffe",
    "$adff": "$adffe",
    "$adffe": "$adffe",
    "$aldff": "$aldffe",
    "$aldffe": "$aldffe",
    "$dffsr": "$dffsre",
    "$dffsre": "$dffsre",
}
CLOCK_GATE = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"


def binary(value, width=32):
    return format(value, "0{}b".format(width))


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            bit
            for item in list(self.ports.values()) + list(module["netnames"].values())
            for bit in item["bits"]
            if isinstance(bit, int)
        )
        self.count = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def add(self, kind, parameters, inputs, output_width=1):
        self.count += 1
        name = "$formal${}".format(self.count)
        outputs = {"Y": self.bits(output_width)}
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": dict(
                {port: "input" for port in inputs}, **{port: "output" for port in outputs}
            ),
            "connections": dict(inputs, **outputs),
        }
        return outputs["Y"]

    def gate(self, kind, *operands):
        widths = {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)}
        if kind == "$not":
            return self.add(kind, widths, {"A": operands[0]})[0]
        widths.update({"B_SIGNED": binary(0), "B_WIDTH": binary(1)})
        return self.add(kind, widths, {"A": operands[0], "B": operands[1]})[0]

    def mask(self, bits, enable):
        width = len(bits)
        widths = {"A_SIGNED": binary(0), "A_WIDTH": binary(width), "B_SIGNED": binary(0),
                  "B_WIDTH": binary(width), "Y_WIDTH": binary(width)}
        return self.add("$and", widths, {"A": bits, "B": [enable] * width}, width)

    def all_of(self, signals):
        signals = [signal for signal in signals if signal != "1"]
        if "0" in signals:
            return "0"
        if not signals:
            return "1"
        result = signals[0]
        for signal in signals[1:]:
            result = self.gate("$and", [result], [signal])
        return result

    def register(self, data, enable, clock, init=None):
        self.count += 1
        name = "$formal${}".format(self.count)
        width = len(data)
        output = self.bits(width)
        if init is not None:
            self.module["netnames"][name + "$q"] = {
                "hide_name": 1,
                "bits": output,
                "attributes": {"init": binary(init, width)},
            }
        self.cells[name] = {
            "hide_name": 1,
            "type": "$dffe",
            "parameters": {
                "WIDTH": binary(width),
                "CLK_POLARITY": binary(1, 1),
                "EN_POLARITY": binary(1, 1),
            },
            "attributes": {},
            "port_directions": {"CLK": "input", "EN": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [clock], "EN": [enable], "D": data, "Q": output},
        }
        return output

    def replace_bits(self, mapping, skip=()):
        for name, cell in self.cells.items():
            if name in skip:
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    cell["connections"][port] = [mapping.get(bit, bit) for bit in bits]
        for port in self.ports.values():
            if port["direction"] == "output":
                port["bits"] = [mapping.get(bit, bit) for bit in port["bits"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="rosefinch")
    parser.add_argument("--clocks", default="clk cfg_clk")
    parser.add_argument("--resets", default="rst_n cfg_rst_n")
    parser.add_argument("--tie-low", default="scan_en scan_mode")
    parser.add_argument("--reset-steps", type=int, default=4)
    parser.add_argument("--outputs", help="outputs to keep, for a search at the ports alone")
    arguments = parser.parse_args()

    with open(arguments.input) as stream:
        design = json.load(stream)
    net = Netlist(design["modules"][arguments.top])
    clocks = arguments.clocks.split()
    print("abstract: {} cells in {}".format(len(net.cells), arguments.input))

    # Tie the scan controls low
    mapping = {}
    for name in arguments.tie_low.split():
        for bit in net.ports.pop(name)["bits"]:
            mapping[bit] = "0"
    net.replace_bits(mapping)

    # Add the step clock
    step_clock = net.bits(1)[0]
    net.ports["formal_step"] = {"direction": "input", "bits": [step_clock]}

    # Hold both resets and tick both clocks for the first steps. The chain needs its
    # start value as an attribute, because opt replaces a register of unknown start
    # that loads a constant by that constant.
    done = "1"
    for _ in range(arguments.reset_steps):
        done = net.register([done], "1", step_clock, init=0)[0]
    mapping = {}
    first = net.count
    for name in arguments.resets.split():
        bit = net.ports[name]["bits"][0]
        mapping[bit] = net.gate("$and", [bit], [done])
    held_resets = {"$formal${}".format(number) for number in range(first + 1, net.count + 1)}
    resetting = net.gate("$not", [done])
    ticks = {}
    for name in clocks:
        bit = net.ports[name]["bits"][0]
        ticks[bit] = net.gate("$or", [bit], [resetting])
    net.replace_bits(mapping, held_resets)

    # Map each gated clock to its clock and enables
    gates = {}
    for name in [name for name, cell in net.cells.items() if cell["type"] == CLOCK_GATE]:
        cell = net.cells.pop(name)
        pins = cell["connections"]
        enable = net.gate("$or", pins["GATE"], pins["SCE"])
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
    print("abstract: {} clock gates taken as enables".format(len(gates)))

    def clock_of(bit):
        if bit in ("0", "1"):
            return ["0"]
        enables = []
        while bit in gates:
            bit, enable = gates[bit]
            enables.append(enable)
        if bit not in ticks:
            sys.exit("abstract: clock bit {} is neither a clock port nor a gated clock".format(bit))
        return enables + [ticks[bit]]

    # Clock every flip-flop by the step clock, with its ticks as enables
    converted = 0
    for name, cell in list(net.cells.items()):
        kind = cell["type"]
        if kind not in FLIP_FLOPS:
            if kind.startswith("$") and ("ff" in kind or "latch" in kind or kind == "$sr"):
                sys.exit("abstract: {} is a {}, which the model does not take".format(name, kind))
            continue
        pins = cell["connections"]
        if pins["CLK"] == [step_clock]:
            continue
        parameters = cell["parameters"]
        if int(parameters["CLK_POLARITY"], 2) != 1:
            sys.exit("abstract: {} is clocked on the falling edge".format(name))
        enables = clock_of(pins["CLK"][0])
        if "EN" in pins:
            enable = pins["EN"][0]
            if int(parameters["EN_POLARITY"], 2) != 1:
                enable = net.gate("$not", [enable])
            enables.append(enable)
        cell["type"] = FLIP_FLOPS[kind]
        parameters["EN_POLARITY"] = binary(1, 1)
        pins["EN"] = [net.all_of(enables)]
        pins["CLK"] = [step_clock]
        cell["port_directions"]["EN"] = "input"
        converted += 1
    print("abstract: {} flip-flops on the step clock".format(converted))

    # Cut each macro. Each pin becomes an output wherever the macro uses it, and each
    # read loads a value from an input, which both copies share. The output also loads
    # one in every reset step, because the macro's output has no reset and may hold any
    # word at power-up.
    macros = [name for name, cell in net.cells.items() if cell["type"].startswith(MACRO_PREFIX)]
    for name in macros:
        cell = net.cells.pop(name)
        pins = cell["connections"]
        directions = cell["port_directions"]
        used = {}
        for side in sorted({pin.split("_")[0] for pin in pins}):
            tick = clock_of(pins[side + "_CLK"][0])
            write = net.all_of(tick + pins[side + "_MEN"] + pins[side + "_WEN"])
            read = net.all_of(tick + pins[side + "_MEN"] + pins[side + "_REN"])
            access = net.gate("$or", [write], [read])
            mask = net.mask(pins[side + "_BM"], write)
            used.update({
                side + "_CLK": None,
                side + "_MEN": None,
                side + "_WEN": [write],
                side + "_REN": [read],
                side + "_ADDR": net.mask(pins[side + "_ADDR"], access),
                side + "_BM": mask,
                side + "_DIN": net.add("$and", {"A_SIGNED": binary(0), "A_WIDTH": binary(len(mask)),
                                                "B_SIGNED": binary(0), "B_WIDTH": binary(len(mask)),
                                                "Y_WIDTH": binary(len(mask))},
                                       {"A": pins[side + "_DIN"], "B": mask}, len(mask)),
            })
            dout = pins[side + "_DOUT"]
            value = net.bits(len(dout))
            net.ports["{}:{}".format(name, side + "_DOUT")] = {"direction": "input", "bits": value}
            held = net.register(value, net.gate("$or", [read], [resetting]), step_clock)
            net.replace_bits(dict(zip(dout, held)))
        for pin, bits in sorted(pins.items()):
            if directions[pin] == "output":
                continue
            bits = used.get(pin, bits)
            if bits is not None:
                net.ports["{}:{}".format(name, pin)] = {"direction": "output", "bits": bits}
    print("abstract: {} macros cut at their pins".format(len(macros)))

    # Check that no logic reads a clock as data
    for name, cell in net.cells.items():
        if name.startswith("$formal$"):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output" and set(bits) & set(ticks):
                sys.exit("abstract: {} reads a clock at {}".format(name, port))

    # Keep the named outputs alone
    if arguments.outputs:
        kept = arguments.outputs.split()
        for name in [name for name, port in net.ports.items() if port["direction"] == "output"]:
            if name not in kept:
                del net.ports[name]
        print("abstract: outputs kept: {}".format(" ".join(kept)))

    with open(arguments.output, "w") as stream:
        json.dump(design, stream)
    print("abstract: wrote {}".format(arguments.output))


if __name__ == "__main__":
    main()
