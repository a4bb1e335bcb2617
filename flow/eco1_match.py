#!/usr/bin/env python3
"""Find the frozen netlist's nets that the status merge ECO reuses."""

import argparse
import gzip
import random
import re
import sys

# Read the cell functions
# Each cell's output function comes from the slow Liberty views. Cells without a function (flops, clock gates,
# macros, fill) drive leaves, which get random values.


def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    for cell in sequential:
        functions[cell] = {}
    return functions


def python_expression(function):
    if function.strip() in ("1", "0"):
        return "mask" if function.strip() == "1" else "0"
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"value['\1']", expression)
    return "(" + expression.strip() + ")"


# Read the netlist

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout"):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        instances.append((cell, name, connections))
    return instances


# Simulate random vectors
# All nets are evaluated at once as integers of WIDTH bits, one bit a vector. Forced leaves take a given value.

class Simulator:
    def __init__(self, instances, functions, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.gates = []
        self.drivers = {}
        self.leaves = {}
        self.instance_of = {}
        compiled = {}
        for cell, name, connections in instances:
            cell_functions = functions.get(cell, {})
            self.instance_of[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in cell_functions:
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = compile(python_expression(cell_functions[pin]), key[0], "eval")
                    self.drivers[net] = (name, pin, compiled[key], connections)
        for cell, name, connections in instances:
            for pin, net in connections.items():
                if pin in ("QN", "Q", "GCLK") or re.match(r"r[dw]_out|RD_OUT|rd_out", pin):
                    if net not in self.drivers:
                        self.leaves[net] = name
        self.order = self.topological_order()

    def topological_order(self):
        order = []
        state = {}
        for net in self.drivers:
            if state.get(net):
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                name, pin, code, connections = self.drivers[current]
                for input_pin, input_net in connections.items():
                    if input_net in self.drivers and input_pin != pin and not state.get(input_net):
                        stack.append((input_net, False))
        return order

    def leaf_values(self):
        # Draw the vectors in blocks of different densities, so that cases that need many leaves alike, such as
        # a pick with every lower request bit clear, come up often enough to be told apart.
        densities = (0.5, 0.03, 0.97, 0.2, 0.8, 0.5)
        block = self.width // len(densities)
        values = {}
        for net in self.leaves:
            value = 0
            for index, density in enumerate(densities):
                bits = 0
                for bit in range(block):
                    if self.random.random() < density:
                        bits |= 1 << bit
                value |= bits << (index * block)
            values[net] = value
        return values

    def evaluate(self, leaf_values, forced=None):
        values = dict(leaf_values)
        if forced:
            values.update(forced)
        mask = self.mask
        for net in self.order:
            if forced and net in forced:
                continue
            name, pin, code, connections = self.drivers[net]
            value = {}
            for input_pin, input_net in connections.items():
                if input_pin == pin:
                    continue
                if input_net in values:
                    value[input_pin] = values[input_net]
                elif input_net in ("1'b1", "1'h1"):
                    value[input_pin] = mask
                else:
                    value[input_pin] = 0
            values[net] = eval(code, {}, {"value": value, "mask": mask}) & mask
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plan")
    parser.add_argument("--queues", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=12288)
    args = parser.parse_args()

    print(f"eco1_match: reading {args.netlist}")
    functions = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    simulator = Simulator(instances, functions, args.width, 1)
    print(f"eco1_match: {len(instances)} instances, {len(simulator.drivers)} driven nets, {len(simulator.leaves)} leaves")

    # Find the registers by name
    def register(name):
        for instance, (cell, connections) in simulator.instance_of.items():
            if instance.lstrip("\\").split("$")[0] == name:
                return instance, connections
        sys.exit(f"eco1_match: FAIL no register {name}")

    queues = args.queues
    ports = [(0, 0, 2), (1, 2, queues - 2)]
    requested = [register(f"u_status.requested[{q}]") for q in range(queues)]
    valid = register("u_decode.status_request_valid")
    reset = register("u_reset_control.core_reset")
    status_item = [register(f"u_crossbar.g_port[{p}].status_item") for p in range(2)]
    status_granted = [register(f"u_crossbar.status_granted[{p}]") for p in range(2)]
    packet_valid = [register(f"u_status.g_port[{p}].packet_valid") for p in range(2)]

    # Evaluate with the request, the grant and the reset off
    # A flop's QN is the leaf, so an input held at 0 has its QN forced high.
    leaves = simulator.leaf_values()
    ones = simulator.mask
    forced = {valid[1]["QN"]: ones, reset[1]["QN"]: ones}
    for p in range(2):
        forced[status_granted[p][1]["QN"]] = ones
    base = simulator.evaluate(leaves, {reset[1]["QN"]: ones})
    quiet = simulator.evaluate(leaves, forced)
    print("eco1_match: simulated", args.width, "random vectors, with and without a status request")

    # Taken and packet free on each port
    # With no grant, the crossbar's status item keeps only what is not taken, so taken is item and not kept.
    plan = []
    for p, first, count in ports:
        item_q = quiet[status_item[p][1]["QN"]] ^ ones
        kept = quiet[status_item[p][1]["D"]]
        taken = item_q & ~kept & ones
        packet = quiet[packet_valid[p][1]["QN"]] ^ ones
        free = (~packet | taken) & ones
        matches = [net for net, value in quiet.items() if net in simulator.drivers and value == free and base[net] == free]
        inverse = [net for net, value in quiet.items()
                   if net in simulator.drivers and value == free ^ ones and base[net] == free ^ ones]
        print(f"eco1_match: port {p}: {len(matches)} nets carry packet free, {len(inverse)} its inverse")
        if matches:
            plan.append(f"set packet_free({p}) {{{matches[0]}}}")
        elif inverse:
            plan.append(f"set packet_busy({p}) {{{inverse[0]}}}")
        else:
            sys.exit(f"eco1_match: FAIL no net carries packet free on port {p}")

    # Keep term of each request bit
    # Without a request, the bit's next state is its keep term, the bit and not its pick. A net that equals it
    # wherever the bit is set and reset is off serves as the pick's complement.
    for q in range(queues):
        name, connections = requested[q]
        held = quiet[connections["QN"]] ^ ones
        keep = quiet[connections["D"]]
        care = held
        candidates = []
        for net, value in base.items():
            if net not in simulator.drivers or net == connections["D"]:
                continue
            if (value ^ keep) & care == 0:
                candidates.append((0, net))
            elif (value ^ keep ^ ones) & care == 0:
                candidates.append((1, net))
        positive = [net for inverted, net in candidates if not inverted]
        print(f"eco1_match: queue {q}: {len(positive)} nets carry the keep term, {len(candidates) - len(positive)} its inverse")
        if not positive:
            sys.exit(f"eco1_match: FAIL no net carries the keep term of queue {q}")
        fanin = set(simulator.drivers[connections['D']][3].values())
        positive.sort(key=lambda net: (net not in fanin, net))
        if len(positive) > 1:
            print(f"eco1_match: queue {q}: nets {' '.join(positive)} alike, {positive[0]} taken")
        plan.append(f"set keep_term({q}) {{{positive[0]}}}")

    with open(args.plan, "w") as out:
        out.write("# Nets of the frozen netlist that the status merge ECO reuses, written by eco1_match.py\n")
        out.write("\n".join(plan) + "\n")
    print(f"eco1_match: wrote {args.plan}")


if __name__ == "__main__":
    main()
