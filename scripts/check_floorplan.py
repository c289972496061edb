#!/usr/bin/env python3
"""Floorplan and scan check of a placed pce DEF against the layout settings."""
import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

FLUSH_OR_CHANNEL_UM = 14.0
UTILIZATION_RANGE = (55.0, 68.0)
SCAN_CHAINS = 17
CLK_CHAINS = 16
CHAIN_LIMIT = 1000 * 1.05
PIN_EDGES = {"west": "left", "north": "top", "east": "right", "south": "bottom"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match[1]] = match[2].strip("{}").split()
    return settings


def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+)", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry, re.S)
        if match:
            pins[match[1]] = (match[2], int(match[3]) / units, int(match[4]) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2])
    return units, die, rows, components, pins, nets


def read_pending(path):
    """Own keys (no colon) of the open-items list, with their reasons."""
    rows = {}
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Check:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.failed_keys = set()

    def result(self, ok, message, key=None):
        listed = key in self.pending
        if not ok and listed:
            print("OPEN " + message + f" (listed as {key})")
            self.failed_keys.add(key)
            return
        print(("PASS " if ok else "FAIL ") + message)
        if not ok:
            self.failures += 1

    def stale_rows(self):
        """A listed own key under which nothing failed must be removed."""
        for key in sorted(self.pending):
            if key.startswith("floorplan_") and key not in self.failed_keys:
                print(f"FAIL pending row {key} lists nothing that fails; remove it")
                self.failures += 1


def mutate(case, settings, components, pins):
    for name, value in case.get("settings", {}).items():
        settings[name] = value.split()
    for pattern, orient in case.get("macro_orient", {}).items():
        for name in fnmatch.filter(components, pattern):
            master, x, y, _ = components[name]
            components[name] = (master, x, y, orient)
    for pattern, (dx, dy) in case.get("macro_shift", {}).items():
        for name in fnmatch.filter(components, pattern):
            master, x, y, orient = components[name]
            components[name] = (master, x + dx, y + dy, orient)
    for name, (x, y) in case.get("pin_move", {}).items():
        pins[name] = (pins[name][0], x, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--mutate", help="JSON file of deliberate faults applied before checking")
    parser.add_argument("--pending", default="signoff/pending", help="open items; own keys have no colon")
    args = parser.parse_args()

    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    sizes, directions = read_lef(lefs)
    settings = read_settings(args.settings)
    units, die, rows, components, pins, nets = read_def(args.def_file)
    if args.mutate:
        mutate(json.load(open(args.mutate)), settings, components, pins)
    print(f"check_floorplan: {args.def_file}, {len(components)} components, {len(pins)} pins")
    # Planted faults are judged without the open-items list
    check = Check({} if args.mutate else read_pending(args.pending))

    # Core from the rows, macros from their LEF class size
    row_height = float(settings["row_height"][0])
    core = (min(x for x, _ in rows) / units, min(y for _, y in rows) / units,
            die[2] - (min(x for x, _ in rows) / units - die[0]),
            max(y for _, y in rows) / units + row_height)
    macros = {name: c for name, c in components.items() if c[0].startswith("fakeram")}

    # Utilization
    target = float(settings["target_utilization"][0])
    check.result(abs(target - 0.60) < 0.005, f"target utilization {target:.2f} is 0.60")
    area = 0.0
    for master, *_ in components.values():
        if master not in sizes:
            check.result(False, f"no LEF size for {master}")
            return 1
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    check.result(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 f"placed utilization {utilization:.1f}% within {UTILIZATION_RANGE[0]:.0f}..{UTILIZATION_RANGE[1]:.0f}%",
                 "floorplan_utilization")
    width, height = core[2] - core[0], core[3] - core[1]
    check.result(abs(width / height - float(settings["width_over_height"][0])) < 0.03,
                 f"core {width:.1f} x {height:.1f} um, {width / height:.2f}:1")

    # Macros: orientation, edges and channels
    check.result(len(macros) == 15, f"{len(macros)} macros, 15 planned")
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        w, h = sizes[master]
        boxes[name] = (x, y, x + w, y + h)
        check.result(orient in ("N", "FN"), f"macro {name} orientation {orient}")
        for side, gap in (("west", x - core[0]), ("south", y - core[1]),
                          ("east", core[2] - x - w), ("north", core[3] - y - h)):
            ok = abs(gap) < 0.01 or gap >= FLUSH_OR_CHANNEL_UM - 0.01
            if not ok or abs(gap) < 0.01:
                check.result(ok, f"macro {name} {side} edge gap {gap:.2f} um (flush or >= 14)")
    # A gap inside both macros' halos has no rows, so it holds no cells and needs no channel width
    rowless_gap = 2 * float(settings["macro_halo"][0]) + 0.01
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        for second in names[index + 1:]:
            b = boxes[second]
            x_gap = max(b[0] - a[2], a[0] - b[2])
            y_gap = max(b[1] - a[3], a[1] - b[3])
            # Abutting macros give a gap of zero, less the rounding of their widths in microns
            if x_gap < -0.0005 and y_gap < -0.0005:
                check.result(False, f"macros {first} and {second} overlap")
            elif y_gap < 0 < x_gap + 0.01 and x_gap < FLUSH_OR_CHANNEL_UM - 0.01 and x_gap > rowless_gap:
                check.result(False, f"channel {x_gap:.2f} um between {first} and {second}")
            elif x_gap < 0 < y_gap + 0.01 and y_gap < FLUSH_OR_CHANNEL_UM - 0.01 and y_gap > rowless_gap:
                check.result(False, f"channel {y_gap:.2f} um between {first} and {second}")

    # Pins by edge
    wrong = []
    for name, (_, x, y) in pins.items():
        for side in PIN_EDGES:
            patterns = settings[f"{side}_ports"]
            if any(fnmatch.fnmatchcase(re.sub(r"\[.*", "", name), p) or fnmatchcase_bus(name, p) for p in patterns):
                edge = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                        "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}[side]
                if not edge:
                    wrong.append(f"{name} not on the {side} edge ({x:.1f}, {y:.1f})")
                break
        else:
            if not name.startswith(("VDD", "VSS")):
                wrong.append(f"{name} has no planned edge")
    check.result(not wrong, f"pins on their edges ({len(wrong)} misplaced{': ' + wrong[0] if wrong else ''})")

    # Routing layers
    for kind in ("signal_layers", "clock_layers"):
        low, high = settings[kind]
        levels = [int(layer[1:]) for layer in (low, high)]
        check.result(1 <= levels[0] <= levels[1] <= 7, f"{kind} {low}..{high} within M1..M7")

    # Scan chains
    pins_of = defaultdict(list)
    for net, members in nets.items():
        for inst, pin in members:
            pins_of[(inst, pin)].append(net)
    net_of = {key: value[0] for key, value in pins_of.items()}
    port_net = {name: net for name, (net, _, _) in pins.items()}

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if name_direction(pin) == "INPUT":
                    return ("PIN", pin)
                continue
            master = components[inst][0]
            if directions[master].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def name_direction(port):
        return "INPUT" if not port.startswith(("scan_out", "luma_ready", "pred_req_valid", "pred_req_data",
                                               "pred_rsp_ready", "src_tready", "verdict_valid", "verdict_data",
                                               "ring_out")) else "OUTPUT"

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    chains_found = 0
    for index in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        expected = "clk" if index < CLK_CHAINS else "ring_clk"
        length, clocks, last, seen = 0, set(), None, set()
        while net is not None and net not in seen:
            seen.add(net)
            sinks, ends, frontier = [], [], [net]
            while frontier:
                current = frontier.pop()
                for inst, pin in nets.get(current, []):
                    if inst == "PIN":
                        ends.append((current, pin))
                    elif pin == "SI" and components[inst][0].startswith("SDFH"):
                        sinks.append(inst)
                    elif pin == "A" and components[inst][0].startswith(("BUF", "HB", "INV", "CKINV")):
                        frontier.append(net_of.get((inst, "Y")))
            if any(pin == f"scan_out[{index}]" for _, pin in ends):
                net = [n for n, pin in ends if pin == f"scan_out[{index}]"][0]
                break
            if len(sinks) != 1:
                break
            length += 1
            last = sinks[0]
            clocks.add(clock_of(last))
            net = net_of.get((last, "QN"))
        ends_at_port = net is not None and any(i == "PIN" and p == f"scan_out[{index}]" for i, p in nets.get(net, []))
        d_net = net_of.get((last, "D")) if last else None
        fed_by_port = d_net is not None and any(i == "PIN" for i, _ in nets.get(d_net, []))
        ok = (length > 0 and ends_at_port and clocks == {expected} and not fed_by_port)
        check.result(ok, f"chain {index}: {length} flops on {','.join(sorted(str(c) for c in clocks))}"
                         f" (want {expected}), ends at scan_out[{index}] {ends_at_port},"
                         f" last flop fed by a port {fed_by_port}")
        check.result(length <= CHAIN_LIMIT, f"chain {index}: {length} flops, at most {CHAIN_LIMIT:.0f}",
                     "floorplan_chain_length")
        chains_found += ok
    check.result(chains_found == SCAN_CHAINS, f"{chains_found} of {SCAN_CHAINS} scan chains good")

    if not args.mutate:
        check.stale_rows()
    print(f"check_floorplan: {check.failures} failures")
    return 1 if check.failures else 0


def fnmatchcase_bus(name, pattern):
    return fnmatch.fnmatchcase(name, pattern)


if __name__ == "__main__":
    sys.exit(main())
