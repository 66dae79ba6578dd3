#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
MARGIN = 100                    # cycles shifted beyond the longest chain
TIMEOUT = 600                   # seconds for each tool run

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)]
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTERS = re.compile(r"sg13g2_inv_\w+")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+")
LOCKUPS = re.compile(r"sg13g2_dl[lh]\w+")


class Failure(Exception):
    pass


def verdict(passed, text):
    print(f"scan-sim: {'PASS' if passed else 'FAIL'}, {text}")
    return 0 if passed else 1


def run(command, log):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {TIMEOUT} s (log {log})")
    except OSError as error:
        raise Failure(f"{command[0]} cannot run: {error}")
    if result.returncode:
        tail = "".join(open(log).readlines()[-15:])
        print(tail, end="")
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log})")


# NETLIST
def write_netlist(odb, out):
    if not odb.is_file():
        raise Failure(f"{odb} is missing")
    copy = out / "design.odb"
    shutil.copyfile(odb, copy)
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {copy}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)], out / "write_netlist.log")
    copy.unlink()
    return netlist


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    instances = {}
    loads = {}
    for match in instance.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {port: net_name(net) for port, net in pin.findall(pins)}
        instances[name] = (master, connections)
        for port, net in connections.items():
            loads.setdefault(net, []).append((name, port))
    if not instances:
        raise Failure(f"{path} holds no cell instances")
    return instances, loads


# CHAIN TRACE
# From each net, buffers, inverters and the lockup latch are followed to the next scan
# input. Exactly one scan input or scan_out port must be reached, or the chain is broken.
def next_stage(net, instances, loads):
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for name, pin in loads.get(net, []):
            master, connections = instances[name]
            if SCAN_FLOPS.fullmatch(master) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif LOCKUPS.fullmatch(master) and pin == "D":
                pending.append((connections["Q"], inverted))
            elif BUFFERS.fullmatch(master) and pin == "A":
                pending.append((connections["X"], inverted))
            elif INVERTERS.fullmatch(master) and pin == "A":
                pending.append((connections["Y"], inverted ^ 1))
    return found


def trace_chain(chain, instances, loads):
    flops = []
    net = f"scan_in[{chain}]"
    inverted = 0
    while True:
        found = next_stage(net, instances, loads)
        if len(found) != 1:
            after = f"after {flops[-1]}" if flops else f"from scan_in[{chain}]"
            what = "reaches no scan input" if not found else f"fans out to {len(found)} scan inputs"
            raise Failure(f"chain {chain} {what} {after} (flop {len(flops)})")
        kind, target, stage_inverted = found[0]
        inverted ^= stage_inverted
        if kind == "port":
            if target != chain:
                raise Failure(f"chain {chain} ends on scan_out[{target}]")
            return flops, inverted
        if target in flops:
            raise Failure(f"chain {chain} loops back to {target}")
        flops.append(target)
        net = instances[target][1]["Q"]


def trace_chains(instances, loads):
    chains = []
    problems = []
    for chain in range(CHAINS):
        try:
            chains.append(trace_chain(chain, instances, loads))
        except Failure as error:
            chains.append(None)
            problems.append(str(error))
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOPS.fullmatch(master)}
    on_chains = [flop for chain in chains if chain for flop in chain[0]]
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flop lies on two chains")
    if all(chains):
        missing = scan_flops - set(on_chains)
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
        shortest = len(scan_flops) // CHAINS
        lengths = [len(chain[0]) for chain in chains]
        if min(lengths) < shortest or max(lengths) > shortest + 1:
            problems.append(f"chains of {min(lengths)} to {max(lengths)} flops for {len(scan_flops)} in all")
    return chains, scan_flops, problems


# CELL MODELS
# The kit's flops and latches get 100 ps on Q and Q_N. With zero delay, a flop behind
# the clock gates or the clock tree would sample its neighbour's new value.
def write_cell_models(out):
    for path in [CELL_MODELS, CELL_PRIMITIVES] + SRAM_MODELS:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    text = CELL_MODELS.read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    delayed = 0
    for index, module in enumerate(modules):
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", module) and not module.startswith("module sg13g2_slgcp"):
            module, count = re.subn(r"^(\s*)(buf|not)\s*\(\s*(Q|Q_N)\s*,", r"\1\2 #0.1 (\3,", module, flags=re.M)
            delayed += count
            modules[index] = module
    if not delayed:
        raise Failure(f"no flop outputs found in {CELL_MODELS}")
    models = out / "cells.v"
    models.write_text("".join(modules))
    return models


# SELF-TEST
# The middle scan flop of the netlist gets its scan enable tied low, as a broken enable
# net would leave it. Tracing still finds the chain through its SD pins, so only the
# simulation can tell.
def spoil(netlist, out):
    text = netlist.read_text()
    flops = list(re.finditer(r"(sg13g2_sdf\w+\s+\S+\s*\()([^;]*?)(\.SCE\()([^()]*)(\))", text))
    if not flops:
        raise Failure("self-test: no scan flop with an SCE pin in the netlist")
    flop = flops[len(flops) // 2]
    start, end = flop.span(4)
    print(f"scan-sim: self-test, SCE of the flop at offset {start} tied low")
    spoiled = out / "spoiled.v"
    spoiled.write_text(text[:start] + "1'b0" + text[end:])
    return spoiled


# SHIFT SIMULATION
# Each chain gets a pseudo-random stream of its own, so a chain that is a flop short or
# long, or that carries another chain's bits, matches at no lag.
def make_streams(cycles):
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        streams.append([generator.getrandbits(1) for _ in range(cycles)])
    return streams


def simulate(netlist, models, streams, cycles, out):
    stimulus = out / "stimulus.hex"
    with open(stimulus, "w") as file:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            file.write(f"{word:02x}\n")
    program = out / "scan_shift.vvp"
    sources = [BENCH, netlist.resolve(), models, CELL_PRIMITIVES] + SRAM_MODELS
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(program)] + [str(s) for s in sources],
        out / "compile.log")
    capture = out / "capture.txt"
    capture.unlink(missing_ok=True)
    run(["vvp", "-n", str(program), f"+cycles={cycles}", f"+stimulus={stimulus}", f"+capture={capture}"],
        out / "simulate.log")
    if not capture.is_file():
        raise Failure("the bench wrote no capture")
    lines = capture.read_text().split()
    if len(lines) != cycles:
        raise Failure(f"the bench captured {len(lines)} of {cycles} cycles")
    return [[line[CHAINS - 1 - chain] for line in lines] for chain in range(CHAINS)]


# The delay from scan_in to scan_out is the one lag at which every later bit matches.
def measure_lag(stream, captured, inverted):
    cycles = len(stream)
    lags = []
    for lag in range(cycles - MARGIN // 2):
        if all(captured[cycle] == str(stream[cycle - lag] ^ inverted) for cycle in range(lag, cycles)):
            lags.append(lag)
    return lags


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain")
    parser.add_argument("--stage", default="place", help="database build/csi_top/STAGE.odb")
    parser.add_argument("--odb", type=Path, help="database to read instead of the stage's")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate instead of a database")
    parser.add_argument("--out", type=Path, help="work folder, build/scan-sim/STAGE by default")
    parser.add_argument("--spoil", action="store_true",
                        help="self-test: tie one scan flop's scan enable low in the netlist; the check must fail")
    args = parser.parse_args()

    out = (args.out or ROOT / "build" / "scan-sim" / ("netlist" if args.netlist else args.stage)).resolve()
    out.mkdir(parents=True, exist_ok=True)
    odb = args.odb or ROOT / "build" / "csi_top" / f"{args.stage}.odb"
    source = args.netlist if args.netlist else odb
    try:
        netlist = args.netlist if args.netlist else write_netlist(odb, out)
        if not netlist.is_file():
            raise Failure(f"{netlist} is missing")
        if args.spoil:
            netlist = spoil(netlist, out)
        instances, loads = read_netlist(netlist)
        chains, scan_flops, problems = trace_chains(instances, loads)
        models = write_cell_models(out)
        longest = max([len(chain[0]) for chain in chains if chain] + [-(-len(scan_flops) // CHAINS)])
        cycles = longest + MARGIN
        streams = make_streams(cycles)
        captured = simulate(netlist, models, streams, cycles, out)
    except Failure as error:
        return verdict(False, f"{source}: {error}")

    print(f"{source}: {len(instances)} cells, {len(scan_flops)} scan flops, {cycles} shift cycles")
    print(f"{'chain':>5} {'traced':>7} {'shifted':>8}  result")
    lengths = []
    for chain in range(CHAINS):
        traced = chains[chain]
        inverted = traced[1] if traced else 0
        lags = measure_lag(streams[chain], captured[chain], inverted)
        unknown = sum(bit not in "01" for bit in captured[chain][-MARGIN:])
        shifted = lags[0] if len(lags) == 1 else None
        if traced and shifted == len(traced[0]):
            result = "ok" + (" (inverting)" if inverted else "")
            lengths.append(shifted)
        else:
            result = "no lag matches" if not lags else f"lags {lags[:4]}"
            for other in range(CHAINS):
                carried = measure_lag(streams[other], captured[chain], inverted) if other != chain else []
                if len(carried) == 1:
                    result += f", carries the stream of scan_in[{other}] after {carried[0]} cycles"
            if unknown:
                result += f", {unknown} unknown bits in the last {MARGIN} cycles"
            problems.append(f"chain {chain} does not shift at its traced length")
        print(f"{chain:>5} {len(traced[0]) if traced else '-':>7} {shifted if shifted is not None else '-':>8}  {result}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        return verdict(False, f"{source}: {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
    return verdict(True, f"{source}: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
                         f"return their streams at exactly their length")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        sys.exit(verdict(False, f"the script stopped: {type(error).__name__}: {error}"))
