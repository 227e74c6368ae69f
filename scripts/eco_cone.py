#!/usr/bin/env python3
import argparse
import random
import re
import sys

sys.setrecursionlimit(200000)

WIDTH = 256
MASK = (1 << WIDTH) - 1
OUTPUTS = ("Q", "X", "Y", "L_HI", "L_LO", "GCLK")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (kind.startswith("RM_") and pin.startswith("A_DOUT")):
                drivers[net] = (name, pin)
    return cells, drivers


def sequential(kind):
    return kind.startswith("RM_") or any(part in kind for part in ("dfr", "sdf", "dll", "dlh", "lgcp"))


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if found and cell:
            text = found.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
            text = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r'v["\1"]', text).strip()
            functions[(cell, pin)] = compile(text, text, "eval")
    return functions


def register_key(cell_name):
    return re.sub(r"\$_\w+$", "", cell_name)


class Values:
    """Random values on every register output and port, and what the gates make of them."""

    def __init__(self, netlist, functions, inverted, biased, seed):
        self.cells, self.drivers = netlist
        self.functions = functions
        self.inverted = inverted
        self.biased = biased
        self.seed = seed
        self.values = {}

    def source(self, key):
        generator = random.Random("%s/%d" % (key, self.seed))
        word = generator.getrandbits(WIDTH)
        if any(pattern in key for pattern in self.biased):
            for _ in range(3):
                word &= generator.getrandbits(WIDTH)
        return word

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net not in self.drivers:
            value = self.source("port " + net)
        else:
            name, pin = self.drivers[net]
            kind, pins = self.cells[name]
            if sequential(kind) or (kind, pin) not in self.functions:
                value = self.source(register_key(name) + "/" + pin)
            else:
                v = dict((input_pin, self.net(input_net)) for input_pin, input_net in pins.items()
                         if not (input_net in self.drivers and self.drivers[input_net][0] == name))
                value = eval(self.functions[(kind, pin)]) & MASK
        self.values[net] = value
        return value

    def bit(self, register):
        stored = self.source(register + "/Q")
        return ~stored & MASK if register in self.inverted else stored

    def zero(self, register, width):
        word = 0
        for index in range(width):
            word |= self.bit("%s[%d]" % (register, index))
        return ~word & MASK


def support(netlist, net, memo):
    cells, drivers = netlist
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    if net not in drivers:
        found = frozenset(["port " + net])
    else:
        name, _ = drivers[net]
        kind, pins = cells[name]
        if sequential(kind):
            found = frozenset([register_key(name)])
        else:
            found = frozenset()
            for input_net in pins.values():
                if not (input_net in drivers and drivers[input_net][0] == name):
                    found |= support(netlist, input_net, memo)
    memo[net] = found
    return found


def evaluate(expression, values, other=None):
    scope = {"bit": values.bit, "zero": values.zero, "net": (other or values).net}
    return eval(expression, scope) & MASK


def main():
    parser = argparse.ArgumentParser(
        description="changed OLD NEW: registers whose D input reads other registers or ports in NEW; "
                    "match NETLIST EXPR: nets equal to EXPR or its complement; "
                    "check OLD NEW REGISTER EXPR: REGISTER's D input in NEW against EXPR over nets of OLD. "
                    "EXPR is Python over bit(register), zero(register, width) and net(name) on random words.")
    parser.add_argument("mode", choices=("changed", "match", "check"))
    parser.add_argument("arguments", nargs="+")
    parser.add_argument("--liberty", help="Liberty file whose functions the gates follow")
    parser.add_argument("--registers", help="synthesis's record of registers, for the inverted ones")
    parser.add_argument("--bias", action="append", default=[], help="registers mostly 0, by part of their name")
    parser.add_argument("--seeds", type=int, default=4)
    options = parser.parse_args()

    if options.mode == "changed":
        old, new = (read_netlist(path) for path in options.arguments[:2])
        old_memo, new_memo = {}, {}
        count = 0
        for name, (kind, pins) in sorted(new[0].items()):
            if not sequential(kind) or "D" not in pins or name not in old[0]:
                continue
            before = support(old, old[0][name][1]["D"], old_memo)
            after = support(new, pins["D"], new_memo)
            if before != after:
                count += 1
                print("changed %s: reads %s, no longer %s" % (register_key(name), " ".join(sorted(after - before)[:6]),
                                                                  " ".join(sorted(before - after)[:6])))
        print("%d registers read other registers or ports" % count)
        return 0

    functions = read_functions(options.liberty)
    inverted = set()
    if options.registers:
        for line in open(options.registers):
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 4 and fields[4] == "inverted":
                inverted.add(fields[0])

    if options.mode == "match":
        netlist = read_netlist(options.arguments[0])
        expression = options.arguments[1]
        candidates = None
        for seed in range(options.seeds):
            values = Values(netlist, functions, inverted, options.bias, seed)
            target = evaluate(expression, values)
            if target in (0, MASK):
                print("seed %d: the expression is constant on these values, widen --bias" % seed)
                return 1
            found = set()
            for net in netlist[1]:
                value = values.net(net)
                if value == target:
                    found.add((net, "equal"))
                elif value == ~target & MASK:
                    found.add((net, "complement"))
            candidates = found if candidates is None else candidates & found
        for net, relation in sorted(candidates):
            print("%s %s, driven by %s" % (relation, net, netlist[1][net][0]))
        print("%d nets on %d seeds" % (len(candidates), options.seeds))
        return 0 if candidates else 1

    old, new = (read_netlist(path) for path in options.arguments[:2])
    register, expression = options.arguments[2], options.arguments[3]
    cell = [name for name in new[0] if register_key(name) == register]
    if len(cell) != 1 or cell[0] not in old[0]:
        print("no single register %s in both netlists" % register)
        return 1
    # "same" stands for the register's own D input in OLD
    if expression == "same":
        expression = "net(%r)" % old[0][cell[0]][1]["D"]
    for seed in range(options.seeds):
        old_values = Values(old, functions, inverted, options.bias, seed)
        new_values = Values(new, functions, inverted, options.bias, seed)
        wanted = new_values.net(new[0][cell[0]][1]["D"])
        built = evaluate(expression, old_values)
        if wanted != built:
            print("seed %d: %d of %d values differ" % (seed, bin(wanted ^ built).count("1"), WIDTH))
            return 1
    print("equal on %d seeds of %d values" % (options.seeds, WIDTH))
    return 0


if __name__ == "__main__":
    sys.exit(main())
