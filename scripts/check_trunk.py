#!/usr/bin/env python3
"""Clock trunk layers and reserved M7 tracks of a pce DEF."""
import argparse
import gzip
import math
import os
import re
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRUNK_LAYERS = ("M6", "M7")
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "CKBUF", "HB")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "STYLES",
                    "SLOTS", "BLOCKAGES", "COMPONENTMASKSHIFT"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "TECHNOLOGY",
                     "HISTORY", "ROW", "GCELLGRID", "NAMESCASESENSITIVE"}


class ParseError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def transform(rect, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    mapped = []
    for x, y in corners:
        mapped.append({"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                       "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient])
    (a, b), (c, d) = mapped
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def read_tech_lef(path, units):
    """Routing layer order and widths, and the fixed vias' metal rectangles, in DEF units."""
    layers, widths, vias = [], {}, {}
    layer = via = via_layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) >= 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
            layers.append(layer)
        elif words[0] == "WIDTH" and layer and layer in layers and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = defaultdict(list)
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            values = [round(float(value) * units) for value in words[1:5]]
            vias[via][via_layer].append(tuple(values))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = via_layer = None
    return layers, widths, vias


def statements(path):
    """DEF statements as token lists, with the line each one starts on."""
    opener = gzip.open if path.endswith(".gz") else open
    tokens = []
    start = 0
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens:
                start = number
                if words[0] == "END":
                    yield number, words
                    continue
            if '"' in line:
                words = re.findall(r'"[^"]*"|\S+', line)
            for word in words:
                if word == ";":
                    yield start, tokens
                    tokens = []
                    start = number
                else:
                    tokens.append(word)
    if tokens:
        raise ParseError(f"line {start}: statement without ';' at the end of the file")


class Checker:
    def __init__(self, args):
        self.args = args
        self.units = None
        self.layer_order = []
        self.widths = {}
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins_of = defaultdict(dict)
        self.connections = {}
        self.wiring = {}
        self.use = {}
        self.violations = []
        self.unparsed = []
        self.m7_shapes = defaultdict(int)
        self.stubs = []
        self.die = None

        settings = read_settings(args.settings)
        self.m7_pitch_um = float(settings["m7_pitch"])
        self.m7_offset_um = float(settings["m7_offset"])
        self.m7_every = int(settings["m7_reserved_every"])
        self.m7_phase = int(settings["m7_reserved_phase"])

    # Reserved M7 tracks
    def setup_tracks(self):
        pitch = round(self.m7_pitch_um * self.units)
        self.track_first = round(self.m7_offset_um * self.units) + self.m7_phase * pitch
        self.track_period = pitch * self.m7_every
        self.track_half = self.widths["M7"] // 2

    def reserved_hit(self, x1, x2):
        """First reserved track whose own footprint overlaps the span x1..x2, or None."""
        first, period, half = self.track_first, self.track_period, self.track_half
        k = math.floor((x1 - half - first) / period) + 1
        track = first + k * period
        if track - half < x2 and track >= first:
            return track
        if k < 0 and first - half < x2 and first + half > x1:
            return first
        return None

    def m7_shape(self, rect, net, kind, where):
        x1, y1, x2, y2 = rect
        self.m7_shapes[kind] += 1
        track = self.reserved_hit(x1, x2)
        if track is not None:
            u = self.units
            self.violation(f"reserved M7 track at x={track / u:.3f}: {kind} {net} M7 shape "
                           f"x {x1 / u:.3f}..{x2 / u:.3f} y {y1 / u:.3f}..{y2 / u:.3f} ({where})")

    def violation(self, text):
        self.violations.append(text)
        print(f"check_trunk: VIOLATION {text}")

    def unparsable(self, line, text):
        self.unparsed.append(f"line {line}: {text}")
        print(f"check_trunk: UNPARSED line {line}: {text}")

    # Via definitions of the DEF
    def read_via(self, line, tokens):
        name = tokens[1]
        shapes = defaultdict(list)
        fields = {}
        i = 2
        while i < len(tokens):
            if tokens[i] != "+":
                raise ParseError(f"via {name}: '{tokens[i]}'")
            key = tokens[i + 1]
            if key == "RECT":
                layer = tokens[i + 2]
                values = [int(v) for v in tokens[i + 3:i + 11] if v not in "()"]
                shapes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
                i += 11
                if i < len(tokens) and tokens[i] != "+":
                    raise ParseError(f"via {name}: RECT with a mask or more points")
                continue
            if key == "POLYGON":
                layer = tokens[i + 2]
                j = i + 3
                points = []
                while j < len(tokens) and tokens[j] != "+":
                    if tokens[j] == "(":
                        points.append((int(tokens[j + 1]), int(tokens[j + 2])))
                        j += 4
                    else:
                        j += 1
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
                i = j
                continue
            j = i + 2
            values = []
            while j < len(tokens) and tokens[j] != "+":
                values.append(tokens[j])
                j += 1
            fields[key] = values
            i = j
        if "VIARULE" in fields:
            cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            bx, by, tx, ty = (int(v) for v in fields["ENCLOSURE"])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            ox, oy = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
            obx, oby, otx, oty = (int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"]))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            shapes[bottom].append((ox + obx - width // 2 - bx, oy + oby - height // 2 - by,
                                   ox + obx + width // 2 + bx, oy + oby + height // 2 + by))
            shapes[top].append((ox + otx - width // 2 - tx, oy + oty - height // 2 - ty,
                                ox + otx + width // 2 + tx, oy + oty + height // 2 + ty))
        if not shapes:
            raise ParseError(f"via {name}: no shapes")
        self.vias[name] = shapes

    def read_rule(self, tokens):
        widths = {}
        i = 2
        while i < len(tokens):
            if tokens[i] == "+" and tokens[i + 1] == "LAYER":
                layer = tokens[i + 2]
                j = i + 3
                while j < len(tokens) and tokens[j] != "+":
                    if tokens[j] == "WIDTH":
                        widths[layer] = int(tokens[j + 1])
                    j += 1
                i = j
            else:
                i += 1
        self.rules[tokens[1]] = widths

    # Pins: each port's shapes, moved to its placement
    def read_pin(self, line, tokens):
        name = tokens[1]
        ports = [[]]
        placements = [None]
        i = 2
        while i < len(tokens):
            token = tokens[i]
            if token == "+" and tokens[i + 1] == "PORT":
                ports.append([])
                placements.append(None)
                i += 2
            elif token == "+" and tokens[i + 1] == "LAYER":
                layer = tokens[i + 2]
                j = i + 3
                while tokens[j] != "(":
                    j += 2
                x1, y1, x2, y2 = int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6])
                ports[-1].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                i = j + 8
            elif token == "+" and tokens[i + 1] in ("PLACED", "FIXED", "COVER"):
                placements[-1] = (int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
                i += 7
            elif token == "+" and tokens[i + 1] in ("POLYGON", "VIA"):
                self.unparsable(line, f"pin {name}: {tokens[i + 1]} shapes are not read")
                return
            else:
                i += 1
        for shapes, placement in zip(ports, placements):
            if shapes and placement is None:
                self.unparsable(line, f"pin {name}: a port without placement")
                continue
            for layer, rect in shapes:
                if layer != "M7":
                    continue
                x, y, orient = placement
                a, b, c, d = transform(rect, orient)
                self.m7_shape((a + x, b + y, c + x, d + y), name, "pin", f"line {line}")

    # Routing of a net, regular or special
    def read_routing(self, line, net, tokens, i, special, kind, rule_widths):
        """Read wiring from its first layer name up to the next '+' field; return that index."""
        summary = self.wiring.setdefault(net, defaultdict(lambda: [0, 0, None]))
        n = len(tokens)

        def record(rect, layer_name, length, where):
            if layer_name == "M7":
                self.m7_shape(rect, net, kind, where)
            entry = summary[layer_name]
            entry[0] += 1
            if length >= entry[1]:
                entry[1] = length
                entry[2] = rect

        def begin(i):
            layer = tokens[i]
            i += 1
            if special:
                width = int(tokens[i])
                i += 1
            else:
                width = rule_widths.get(layer, self.widths.get(layer))
            if width is None:
                raise ParseError(f"net {net}: unknown layer {layer}")
            while i < n:
                if tokens[i] == "+" and i + 1 < n and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    i += 3
                elif tokens[i] == "TAPER":
                    i += 1
                elif tokens[i] in ("TAPERRULE", "STYLE"):
                    i += 2
                else:
                    break
            return i, layer, width

        i, layer, width = begin(i)
        ext = None if special else width // 2
        last = None
        while i < n:
            token = tokens[i]
            if token == "NEW":
                i, layer, width = begin(i + 1)
                ext = None if special else width // 2
                last = None
                continue
            if token == "(":
                x = last[0] if tokens[i + 1] == "*" else int(tokens[i + 1])
                y = last[1] if tokens[i + 2] == "*" else int(tokens[i + 2])
                point_ext = ext
                if tokens[i + 3] != ")":
                    point_ext = int(tokens[i + 3])
                    i += 5
                else:
                    i += 4
                if last is not None:
                    (x1, y1), (x2, y2) = last, (x, y)
                    if x1 != x2 and y1 != y2:
                        raise ParseError(f"net {net}: diagonal wire")
                    reach = point_ext or 0
                    half = width // 2
                    if x1 == x2:
                        rect = (x1 - half, min(y1, y2) - reach, x1 + half, max(y1, y2) + reach)
                    else:
                        rect = (min(x1, x2) - reach, y1 - half, max(x1, x2) + reach, y1 + half)
                    record(rect, layer, abs(x2 - x1) + abs(y2 - y1), f"line {line}")
                last = (x, y)
                continue
            if token == "MASK":
                i += 2
                continue
            if token == "VIRTUAL":
                last = (int(tokens[i + 2]), int(tokens[i + 3]))
                i += 5
                continue
            if token == "RECT" and not special:
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                rect = (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2), last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))
                record(rect, layer, 0, f"line {line}")
                i += 7
                continue
            if token == "+":
                return i
            if token in self.vias:
                shapes = self.vias[token]
                orient = "N"
                repeat = (1, 1, 0, 0)
                i += 1
                if i < n and tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                if i < n and tokens[i] == "DO":
                    repeat = (int(tokens[i + 1]), int(tokens[i + 3]), int(tokens[i + 5]), int(tokens[i + 6]))
                    i += 7
                if last is None:
                    raise ParseError(f"net {net}: via {token} without a point")
                columns, rows, step_x, step_y = repeat
                for via_layer, rects in shapes.items():
                    if via_layer != "M7":
                        continue
                    for rect in rects:
                        a, b, c, d = transform(rect, orient)
                        for column in range(columns):
                            for row in range(rows):
                                x = last[0] + column * step_x
                                y = last[1] + row * step_y
                                self.m7_shape((a + x, b + y, c + x, d + y), net, kind, f"line {line}, via {token}")
                metals = [name for name in shapes if name in self.layer_order]
                others = [name for name in metals if name != layer]
                if len(others) == 1:
                    layer = others[0]
                    width = width if special else rule_widths.get(layer, self.widths.get(layer))
                continue
            raise ParseError(f"net {net}: unexpected '{token}' in the routing")
        return i

    def read_net(self, line, tokens, special):
        net = tokens[1]
        connections = []
        use = "SIGNAL"
        rule_widths = {}
        i = 2
        n = len(tokens)
        while i < n and tokens[i] == "(":
            end = tokens.index(")", i)
            connections.append((tokens[i + 1], tokens[i + 2]))
            i = end + 1
        if special:
            kind = "power"
        else:
            for j in range(i, n - 1):
                if tokens[j] == "+" and tokens[j + 1] == "USE":
                    use = tokens[j + 2]
                elif tokens[j] == "+" and tokens[j + 1] == "NONDEFAULTRULE":
                    rule_widths = self.rules.get(tokens[j + 2], {})
            kind = {"POWER": "power", "GROUND": "power", "CLOCK": "clock"}.get(use, "signal")
        if not special:
            self.connections[net] = connections
            self.use[net] = use
            for component, pin in connections:
                master = self.components.get(component)
                if master and master.startswith(BUFFER_PREFIXES):
                    self.pins_of[component][pin] = net
        while i < n:
            if tokens[i] != "+":
                raise ParseError(f"net {net}: unexpected '{tokens[i]}'")
            key = tokens[i + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i = self.read_routing(line, net, tokens, i + 2, special, kind, rule_widths)
            elif key == "SHIELD":
                i = self.read_routing(line, net, tokens, i + 3, True, kind, rule_widths)
            elif key == "RECT" and special:
                layer = tokens[i + 2]
                values = [int(v) for v in tokens[i + 3:i + 11] if v not in "()"]
                rect = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                if layer == "M7":
                    self.m7_shape(rect, net, kind, f"line {line}")
                i += 11
            elif key in ("POLYGON", "VIA") and special:
                raise ParseError(f"special net {net}: {key} shapes are not read")
            elif key in ("SUBNET", "VPIN"):
                raise ParseError(f"net {net}: {key} is not read")
            else:
                i += 2
                while i < n and tokens[i] != "+":
                    i += 1

    def read_fill(self, line, tokens):
        if tokens[1] != "LAYER":
            return
        layer = tokens[2]
        values = [int(v) for v in tokens if re.fullmatch(r"-?\d+", v)]
        for k in range(0, len(values) - 3, 4):
            x1, y1, x2, y2 = values[k:k + 4]
            if layer == "M7":
                self.m7_shape((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "fill", "fill", f"line {line}")

    def read_tracks(self, line, tokens):
        # TRACKS X start DO count STEP step [MASK n [SAMEMASK]] LAYER names
        if "M7" not in tokens[tokens.index("LAYER") + 1:] or tokens[1] != "X":
            return
        start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
        for index in range(count):
            x = start + index * step
            if (x - self.track_first) % self.track_period == 0:
                self.violation(f"reserved M7 track at x={x / self.units:.3f} is a routing track (line {line})")
                return

    def run(self):
        section = None
        started = time.time()
        for line, tokens in statements(self.args.def_file):
            try:
                if section:
                    if tokens[0] == "END":
                        if tokens[1] != section:
                            raise ParseError(f"END {tokens[1]} inside {section}")
                        section = None
                    elif section in SKIPPED_SECTIONS:
                        pass
                    elif tokens[0] != "-":
                        raise ParseError(f"'{tokens[0]}' in {section}")
                    elif section == "VIAS":
                        self.read_via(line, tokens)
                    elif section == "NONDEFAULTRULES":
                        self.read_rule(tokens)
                    elif section == "COMPONENTS":
                        self.components[tokens[1]] = tokens[2]
                    elif section == "PINS":
                        self.read_pin(line, tokens)
                    elif section == "SPECIALNETS":
                        self.read_net(line, tokens, True)
                    elif section == "NETS":
                        self.read_net(line, tokens, False)
                    elif section == "FILLS":
                        self.read_fill(line, tokens)
                    continue
                keyword = tokens[0]
                if keyword == "UNITS":
                    self.units = int(tokens[3])
                    self.layer_order, self.widths, tech_vias = read_tech_lef(self.args.tech_lef, self.units)
                    self.vias.update(tech_vias)
                    self.setup_tracks()
                elif keyword == "DIEAREA":
                    values = [int(v) for v in tokens if re.fullmatch(r"-?\d+", v)]
                    self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif keyword == "TRACKS":
                    self.read_tracks(line, tokens)
                elif keyword == "END" and tokens[1] == "DESIGN":
                    break
                elif keyword in SKIPPED_SECTIONS or keyword in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS",
                                                                "SPECIALNETS", "NETS", "FILLS"):
                    if self.units is None:
                        raise ParseError(f"{keyword} before UNITS")
                    section = keyword
                elif keyword in HEADER_STATEMENTS or keyword == "PROPERTY":
                    pass
                else:
                    raise ParseError(f"unknown statement '{keyword}'")
            except (ParseError, IndexError, ValueError, KeyError) as error:
                self.unparsable(line, f"{error.__class__.__name__}: {error}")
        else:
            self.unparsable(0, "no END DESIGN")
        print(f"check_trunk: read {self.args.def_file} in {time.time() - started:.1f} s: "
              f"{len(self.components)} components, {len(self.connections)} nets")

    # Clock trees from the ports through buffers and inverters
    def check_trunks(self):
        drivers = {}
        for net, connections in self.connections.items():
            for component, pin in connections:
                if pin == "Y" and self.components.get(component, "").startswith(BUFFER_PREFIXES):
                    drivers[net] = component
        port_nets = {}
        for net, connections in self.connections.items():
            for component, pin in connections:
                if component == "PIN" and pin in self.args.clock:
                    port_nets[pin] = net
        trunk_nets, leaf_nets = {}, {}
        for clock in self.args.clock:
            if clock not in port_nets:
                self.violation(f"clock port {clock} is on no net")
                continue
            queue = [port_nets[clock]]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                loads = [(c, p) for c, p in self.connections.get(net, [])
                         if c != "PIN" and drivers.get(net) != c]
                buffered = [(c, p) for c, p in loads
                            if p == "A" and self.components.get(c, "").startswith(BUFFER_PREFIXES)]
                if loads and len(buffered) == len(loads):
                    trunk_nets[net] = clock
                else:
                    leaf_nets[net] = clock
                for component, _ in buffered:
                    output = self.pins_of[component].get("Y")
                    if output:
                        queue.append(output)
        print(f"check_trunk: trunk nets are the nets from a clock port through buffers and inverters whose every "
              f"load is another buffer or inverter; a net with any other load (a flop, clock gate or SRAM clock "
              f"pin, or logic) is a leaf net and ends the trunk")
        for clock in self.args.clock:
            trunks = sum(1 for c in trunk_nets.values() if c == clock)
            leaves = sum(1 for c in leaf_nets.values() if c == clock)
            print(f"check_trunk: {clock}: {trunks} trunk nets, {leaves} leaf nets")

        if not trunk_nets:
            if self.args.before_tree:
                print("check_trunk: no clock trunk in this DEF (before the clock tree): trunk layers NOT CHECKED")
            else:
                self.violation("no clock trunk net found")
            return
        stub_limit = round(self.args.stub_um * self.units)
        trunk_levels = [self.layer_order.index(name) for name in TRUNK_LAYERS]
        for net in sorted(trunk_nets):
            summary = self.wiring.get(net)
            if not summary:
                if self.args.before_tree:
                    continue
                self.violation(f"trunk net {net} ({trunk_nets[net]}) has no wiring")
                continue
            for layer, (count, longest, rect) in sorted(summary.items()):
                if layer in TRUNK_LAYERS:
                    continue
                level = self.layer_order.index(layer) if layer in self.layer_order else -1
                u = self.units
                where = f"x {rect[0] / u:.3f}..{rect[2] / u:.3f} y {rect[1] / u:.3f}..{rect[3] / u:.3f}"
                if level < min(trunk_levels) and longest <= stub_limit:
                    self.stubs.append((longest, net, layer))
                    continue
                self.violation(f"trunk net {net} ({trunk_nets[net]}) has {count} wires on {layer}, "
                               f"the longest {longest / u:.3f} um at {where}")

    def report(self):
        print(f"check_trunk: reserved M7 tracks at x = {self.track_first / self.units:.3f} + "
              f"k * {self.track_period / self.units:.3f} um, footprint {2 * self.track_half / self.units:.3f} um wide")
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(self.m7_shapes.items())) or "none"
        print(f"check_trunk: M7 shapes checked: {kinds}")
        if self.stubs:
            longest = max(self.stubs)
            print(f"check_trunk: {len(self.stubs)} trunk access stubs below M6, up to {self.args.stub_um} um "
                  f"(longest {longest[0] / self.units:.3f} um on {longest[2]}, net {longest[1]})")
        print(f"check_trunk: {len(self.violations)} violations, {len(self.unparsed)} unparsed statements")
        if self.violations or self.unparsed:
            print("check_trunk: FAIL")
            return 1
        print("check_trunk: PASS")
        return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--clock", action="append", help="clock port (default clk and ring_clk)")
    parser.add_argument("--stub-um", type=float, default=0.5,
                        help="longest trunk wire below M6 that counts as pin access")
    parser.add_argument("--before-tree", action="store_true",
                        help="the DEF has no clock tree yet: check the M7 tracks only")
    args = parser.parse_args()
    args.clock = args.clock or ["clk", "ring_clk"]
    if not args.tech_lef or not os.path.exists(args.tech_lef):
        print(f"check_trunk: FAIL no technology LEF ({args.tech_lef})")
        return 1
    checker = Checker(args)
    try:
        checker.run()
    except (OSError, ParseError) as error:
        print(f"check_trunk: FAIL {error}")
        return 1
    if checker.units is None:
        print("check_trunk: FAIL no UNITS statement")
        return 1
    checker.check_trunks()
    return checker.report()


if __name__ == "__main__":
    sys.exit(main())
