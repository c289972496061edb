#!/usr/bin/env python3
"""Scan chain tracer of a stitched pce netlist."""
import argparse
import json
import re
import sys
import time

CHAINS = 17
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
REPORT = re.compile(r"chain\s+(\d+) on (\S+)\s+(\d+) flops, last (\S+)")


class NetlistError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise NetlistError(f"{path}: no module")
    body = module[3]
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins_text = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in PIN.findall(pins_text):
            pins[pin] = net
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not net.startswith("{"):
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    for target, source in ASSIGN.findall(body):
        if target in drivers:
            raise NetlistError(f"net {target} is assigned and driven by {drivers[target][0]}")
        drivers[target] = ("assign", source)
    return text, instances, drivers


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def trace_chain(index, instances, drivers):
    """Walk back from scan_out[index] to scan_in[index] through buffers, hold delay cells, inverters and flops."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen:
            raise NetlistError(f"chain {index}: loop at net {net}")
        seen.add(net)
        if net.startswith("scan_in["):
            raise NetlistError(f"chain {index}: reaches {net}")
        if net not in drivers:
            raise NetlistError(f"chain {index}: net {net} has no driver after {len(flops)} flops")
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if is_scan_flop(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
        elif (cell.startswith("BUF") or cell.startswith("HB")) and pin == "Y":
            net = pins.get("A")
        elif (cell.startswith("INV") or cell.startswith("CKINV")) and pin == "Y":
            inversions += 1
            net = pins.get("A")
        else:
            raise NetlistError(f"chain {index}: net {net} is driven by {cell} {name} pin {pin}")
        if net is None:
            raise NetlistError(f"chain {index}: {name} has no input connection")
    flops.reverse()
    return {"index": index, "length": len(flops), "inverted": inversions % 2, "flops": flops}


def read_report(path):
    chains = {}
    for line in open(path):
        match = REPORT.search(line)
        if match:
            chains[int(match[1])] = {"clock": match[2], "length": int(match[3]), "last": match[4]}
    return chains


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def trace(args):
    started = time.time()
    print(f"scan: reading {args.netlist}")
    try:
        _, instances, drivers = read_netlist(args.netlist)
    except NetlistError as error:
        print(f"scan: FAIL {error}")
        return 1
    scan_flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
    print(f"scan: {len(instances)} instances, {len(scan_flops)} scan flops ({time.time() - started:.1f} s)")

    report = read_report(args.report) if args.report else None
    if report is not None and len(report) != CHAINS:
        print(f"scan: FAIL the scan report {args.report} lists {len(report)} chains, {CHAINS} expected")
        return 1

    failures = 0
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        try:
            chain = trace_chain(index, instances, drivers)
        except NetlistError as error:
            print(f"scan: FAIL {error}")
            failures += 1
            continue
        for flop in chain["flops"]:
            if flop in on_chain:
                print(f"scan: FAIL {flop} is on chains {on_chain[flop]} and {index}")
                failures += 1
            on_chain[flop] = index
        line = f"scan: chain {index:2d} {chain['length']:5d} flops, {'inverted' if chain['inverted'] else 'true'} at scan_out"
        if report is not None:
            expected = report[index]
            last = unescape(chain["flops"][-1]) if chain["flops"] else "-"
            if expected["length"] != chain["length"]:
                line += f", FAIL scan report has {expected['length']} flops"
                failures += 1
            elif unescape(expected["last"]).replace("\\", "") != last.replace("\\", ""):
                line += f", FAIL scan report ends on {expected['last']}"
                failures += 1
            else:
                line += ", as the scan report"
        print(line)
        chains.append(chain)

    missing = scan_flops - set(on_chain)
    if missing:
        print(f"scan: FAIL {len(missing)} scan flops are on no chain, first {sorted(missing)[0]}")
        failures += 1
    if args.out:
        with open(args.out, "w") as table:
            for chain in chains:
                table.write(f"{chain['index']} {chain['length']} {chain['inverted']}\n")
        with open(args.out + ".json", "w") as detail:
            json.dump(chains, detail)
        print(f"scan: wrote {args.out}")
    print(f"scan: {len(chains)} of {CHAINS} chains traced, {len(on_chain)} flops, {failures} failures")
    return 1 if failures or len(chains) != CHAINS else 0


def swap(args):
    """Copy the netlist with the SI pins of two flops swapped, one on each of two chains."""
    chains = json.load(open(args.chains + ".json"))
    first, second = chains[args.first], chains[args.second]
    position = min(first["length"], second["length"]) // 2
    flop_a, flop_b = first["flops"][position], second["flops"][position]
    text, instances, _ = read_netlist(args.netlist)
    net_a, net_b = instances[flop_a][1]["SI"], instances[flop_b][1]["SI"]
    replaced = 0
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        if match[2] in (flop_a, flop_b):
            new_net = net_b if match[2] == flop_a else net_a
            body = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({new_net})", match[0])
            pieces.append(text[last:match.start()])
            pieces.append(body)
            last = match.end()
            replaced += 1
    pieces.append(text[last:])
    if replaced != 2:
        print(f"scan: FAIL swapped {replaced} SI pins, 2 expected")
        return 1
    open(args.out, "w").write("".join(pieces))
    print(f"scan: {args.out} has SI of {flop_a} (chain {args.first}) and {flop_b} (chain {args.second}), "
          f"flop {position} of each, swapped")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--report", help="layout log with the stitch report")
    trace_parser.add_argument("--out", help="chain table for the testbench")
    swap_parser = commands.add_parser("swap")
    swap_parser.add_argument("netlist")
    swap_parser.add_argument("out")
    swap_parser.add_argument("--chains", required=True)
    swap_parser.add_argument("--first", type=int, default=0)
    swap_parser.add_argument("--second", type=int, default=1)
    args = parser.parse_args()
    return trace(args) if args.command == "trace" else swap(args)


if __name__ == "__main__":
    sys.exit(main())
