#!/usr/bin/env python3
"""Finds the net of a flat gate netlist that is high exactly while bus_addr addresses CONFIG."""
import argparse
import random
import re
import sys

CONFIG_WORD = 1  # CONFIG at byte address 0x004
ADDRESS_BITS = 10
REPEATS = 4
OUTPUTS = ("Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK")


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
        cell = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            expression = pin.group(2).replace("*", " & ").replace("+", " | ").replace("!", " ~")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression).strip()
            functions.setdefault(cell, {})[pin.group(1)] = compile(expression, cell, "eval")
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)) if net.strip()}
        cells[match.group(2)] = (match.group(1), pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    cells = read_netlist(args.netlist)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)

    # STIMULUS
    # Every address, each with REPEATS random states of every other register and port.
    samples = (1 << ADDRESS_BITS) * REPEATS
    mask = (1 << samples) - 1
    rng = random.Random(1)
    values = {}
    for cell, pins in cells.values():
        if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            values[pins.get("L_HI", pins.get("L_LO"))] = mask if cell == "sg13g2_tiehi" else 0
        elif cell not in functions:
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                    values[net] = rng.getrandbits(samples)
    addresses = [sample % (1 << ADDRESS_BITS) for sample in range(samples)]
    for bit in range(ADDRESS_BITS):
        register = f"\\bus_addr[{bit}]"
        if register not in values:
            sys.exit(f"find_decode: no register output {register}")
        values[register] = sum(1 << sample for sample, address in enumerate(addresses) if address >> bit & 1)
    target = sum(1 << sample for sample, address in enumerate(addresses) if address == CONFIG_WORD)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = rng.getrandbits(samples)
                stack.pop()
                continue
            name, output = drivers[current]
            cell, pins = cells[name]
            missing = [n for p, n in pins.items() if p not in OUTPUTS and n not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[n] for p, n in pins.items() if p not in OUTPUTS}
            values[current] = eval(functions[cell][output], {}, {"v": inputs}) & mask
            stack.pop()
        return values[net]

    # SEARCH
    # Every net in the fan-in of the read-data registers, as far as the first registers.
    found = []
    seen = set()
    queue = []
    for bit in range(32):
        register = f"\\bus_rdata[{bit}]$_DFF_P_"
        if register not in cells:
            sys.exit(f"find_decode: no register {register}")
        queue.append(cells[register][1]["D"])
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if evaluate(net) == target:
            found.append(net)
        if net in drivers:
            cell, pins = cells[drivers[net][0]]
            if cell in functions:
                queue.extend(n for p, n in pins.items() if p not in OUTPUTS)
    if not found:
        sys.exit(f"find_decode: none of {len(seen)} nets is the CONFIG decode")
    found.sort()
    print(f"find_decode: {len(seen)} nets evaluated on {samples} samples; CONFIG decode: {' '.join(found)}")
    with open(args.out, "w") as file:
        file.write(found[0] + "\n")


if __name__ == "__main__":
    main()
