#!/usr/bin/env python3
"""LLRT hand-off view check"""
import hashlib
import math
import os
import re
import subprocess
import sys
import threading
import time

import klayout.db as kdb

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
# The models are written less the parent's driver delay at each pin, so with
# the SDC's drivers they give flat timing's slacks but for the parent's own
# clock reconvergence credit on the core_clk driver, 0.53 ps at SS on run
# 017's database (doc/integration.rst)
TOLERANCE_PS = 2.0
STARTED = time.time()


def setting(name, default=""):
    value = os.environ.get(name, "")
    return value if value else default


def progress(message):
    print(f"check_views: {message} ({time.time() - STARTED:.0f} s)", flush=True)


class ViewError(Exception):
    pass


# Netlist ports

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def netlist_ports(path, module):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                for bit in bits(name.strip(), None if msb is None else int(msb), None if lsb is None else int(lsb)):
                    ports[bit] = direction
    if not ports:
        raise ViewError(f"no port of module {module} in {path}")
    return ports


# LEF abstract

def lef_macro(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not match:
        raise ViewError(f"no MACRO in {path}")
    name, body = match.groups()
    macro = {"name": name, "size": None, "pins": {}, "obs": []}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(body.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and pin is None and section is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "END" and pin is not None and section is None and len(words) > 1 and words[1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword in ("PORT", "OBS"):
            section = keyword
            layer = None
        elif keyword == "END" and section is not None and len(words) == 1:
            section = None
        elif keyword == "LAYER" and section is not None:
            layer = words[1]
        elif keyword == "RECT" and section is not None and layer is not None:
            box = tuple(float(value) for value in words[-4:])
            (pin["shapes"] if section == "PORT" else macro["obs"]).append((layer, box))
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE"):
            continue
        else:
            raise ViewError(f"{path}: line {number} of MACRO {name} not understood: {line}")
    if macro["size"] is None:
        raise ViewError(f"{path}: MACRO {name} has no SIZE")
    return macro


def tech_layers(path):
    layers = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if match:
                layers.append(match.group(1))
    if "M7" not in layers:
        raise ViewError(f"no layer M7 in {path}")
    return layers


def layer_map(path):
    with open(path) as stream:
        text = stream.read()
    found = dict((name, (int(layer), int(datatype)))
                 for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text))
    if not found:
        raise ViewError(f"no layer map in {path}")
    return found


# Liberty model

def liberty_pins(path, cell, related=None):
    pins = {}
    pg_pins = set()
    stack = []
    bus = None
    types = {}
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*([^;]+);|\}', text):
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            group, name = stack[-1]
            if group == "type":
                types[name] = {}
            elif group == "bus" and len(stack) == 3:
                bus = {"name": name, "direction": None, "type": None, "bits": []}
            elif group == "pin" and len(stack) in (3, 4):
                pins[name] = None
                if bus is not None:
                    bus["bits"].append(name)
            elif group == "pg_pin":
                pg_pins.add(name)
        elif match.group(3):
            if not stack:
                continue
            key, value = match.group(3), match.group(4).strip().strip('"')
            group, name = stack[-1]
            if group == "type":
                types[name][key] = value
            elif group == "bus" and key == "direction":
                bus["direction"] = value
            elif group == "bus" and key == "bus_type":
                bus["type"] = value
            elif group == "pin" and key == "direction":
                pins[name] = value
            elif group == "timing" and key == "related_pin" and related is not None and stack[-2][0] == "pin":
                related.setdefault(stack[-2][1], set()).add(value)
        else:
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            group, name = stack.pop()
            if group == "bus" and len(stack) == 2:
                if not bus["bits"]:
                    kind = types.get(bus["type"], {})
                    if "bit_from" not in kind:
                        raise ViewError(f"{path}: bus {name} has no pins and no type")
                    for bit in bits(name, int(kind["bit_from"]), int(kind["bit_to"])):
                        pins[bit] = bus["direction"]
                for bit in bus["bits"]:
                    if pins[bit] is None:
                        pins[bit] = bus["direction"]
                bus = None
            elif group == "cell" and name == cell:
                return pins, pg_pins
            elif group == "cell":
                pins, pg_pins = {}, set()
                if related is not None:
                    related.clear()
    raise ViewError(f"no cell {cell} in {path}")


# Checks

class Checker:
    def __init__(self):
        self.failed = []
        self.passed = []

    def item(self, name, function, *arguments):
        progress(f"checking {name}")
        try:
            problems = function(*arguments)
        except (ViewError, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
            problems = [f"could not run: {error}"]
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:60]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 60:
                print(f"FAIL {name}: ... and {len(problems) - 60} more")
        else:
            self.passed.append(name)
            print(f"PASS {name}")
        sys.stdout.flush()


def figure(name, value, unit):
    print(f"FIGURE {name} {value} {unit}", flush=True)


def compare_ports(expected, found, what):
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{name} ({expected[name]}) is missing from {what}")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{what} has {name} ({found[name]}), which the netlist lacks")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            problems.append(f"{name} is {found[name]} in {what}, {expected[name]} in the netlist")
    return problems


def outline(context):
    """Read the database's outline and notch, both in um."""
    path = os.path.join(context["work"], "outline.txt")
    corners = None
    ports = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "outline":
                values = [float(value) for value in words[1:]]
                corners = list(zip(values[0::2], values[1::2]))
            elif words[0] == "port":
                ports[words[1]] = (words[2], words[3])
    if not corners:
        raise ViewError(f"no outline in {path}")
    if len(corners) > 1 and corners[0] == corners[-1]:
        corners = corners[:-1]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in corners if box[0] < x < box[2] and box[1] < y < box[3]]
    missing = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3]) if (x, y) not in corners]
    notch = None
    if len(corners) == 6 and len(inner) == 1 and len(missing) == 1:
        (ix, iy), (mx, my) = inner[0], missing[0]
        notch = (min(ix, mx), min(iy, my), max(ix, mx), max(iy, my))
    context.update(corners=corners, box=box, notch=notch, database_ports=ports)


def check_netlist(context):
    ports = context["database_ports"]
    found = {name: kind.lower() for name, (kind, signal) in ports.items() if signal not in ("POWER", "GROUND")}
    return compare_ports(found, context["netlist"], "the netlist view")


def check_copies(context):
    problems = []
    for view, result in (("llrt.v", "6_final.v"), ("llrt.spef", "6_final.spef"), ("llrt.gds", "6_final.gds")):
        digests = []
        for path in (os.path.join(context["views"], view), os.path.join(context["results"], result)):
            digest = hashlib.sha256()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 22), b""):
                    digest.update(block)
            digests.append(digest.hexdigest())
        if digests[0] != digests[1]:
            problems.append(f"{view} is not the final database's {result}")
    return problems


def check_lef_pins(context):
    macro = context["lef"]
    problems = []
    if macro["name"] != context["module"]:
        problems.append(f"the LEF macro is {macro['name']}, the netlist's module {context['module']}")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signals = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals[name] = directions.get(pin["direction"], str(pin["direction"]))
        if not pin["shapes"]:
            problems.append(f"LEF pin {name} has no shape")
    problems += compare_ports(context["netlist"], signals, "the LEF")
    return problems


def region(boxes, scale=1000):
    shapes = kdb.Region()
    for x1, y1, x2, y2 in boxes:
        shapes.insert(kdb.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
    shapes.merge()
    return shapes


def check_lef_outline(context):
    macro = context["lef"]
    problems = []
    box, notch = context["box"], context["notch"]
    width, height = box[2] - box[0], box[3] - box[1]
    if abs(macro["size"][0] - width) > 1e-3 or abs(macro["size"][1] - height) > 1e-3:
        problems.append(f"LEF SIZE {macro['size'][0]} x {macro['size'][1]} um, "
                        f"die outline {width:.3f} x {height:.3f} um")
    if notch is None:
        problems.append(f"the die outline {context['corners']} is not an L with one notch")
        return problems

    # Cover the L on every routing layer up to M7, and leave the notch open on
    # every layer for the capture PHY and its routes to the lane pins
    shape = kdb.Region(kdb.Polygon([kdb.Point(round(x * 1000), round(y * 1000)) for x, y in context["corners"]]))
    layers = context["tech_layers"]
    top = layers.index("M7")
    routing = [name for name in layers[:top + 1] if re.fullmatch(r"M\d+", name)]
    for name in routing:
        left = shape - region([b for layer, b in macro["obs"] if layer == name])
        if not left.is_empty():
            problems.append(f"the L is not covered by an obstruction on {name} "
                            f"({left.area() / 1e6:.3f} um2 open)")
    for name in sorted({layer for layer, _ in macro["obs"]}):
        inside = region([notch]) & region([b for layer, b in macro["obs"] if layer == name])
        if not inside.is_empty():
            problems.append(f"the LEF obstructs {inside.area() / 1e6:.3f} um2 of the notch on {name}")

    # Keep every shape at or below M7
    above = set(layers[top + 1:])
    for layer in sorted({layer for layer, _ in macro["obs"]} & above):
        problems.append(f"the LEF has an obstruction on {layer}, above M7")
    for name, pin in sorted(macro["pins"].items()):
        for layer in sorted({layer for layer, _ in pin["shapes"]} & above):
            problems.append(f"pin {name} has a shape on {layer}, above M7")

    # Put the supply pins on M7
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"the LEF has no {use} pin {name}")
            continue
        layers_used = sorted({layer for layer, _ in pin["shapes"]})
        if layers_used != ["M7"]:
            problems.append(f"supply pin {name} is on {', '.join(layers_used) or 'no layer'}, not on M7 alone")
        figure(f"lef_{name.lower()}_straps", len(pin["shapes"]), "straps")

    # Keep every signal pin on the edge of the L, outside the notch
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pins = region([b for _, b in pin["shapes"]])
        if not (pins - shape).is_empty():
            problems.append(f"pin {name} lies outside the L")
        elif (pins.sized(1) - shape).is_empty():
            problems.append(f"pin {name} does not reach the edge of the L")
    return problems


def print_outline(context):
    macro = context["lef"]
    figure("lef_width_um", f"{macro['size'][0]:.2f}", "um")
    figure("lef_height_um", f"{macro['size'][1]:.2f}", "um")
    notch = context["notch"]
    if notch:
        figure("notch_width_um", f"{notch[2] - notch[0]:.2f}", "um")
        figure("notch_height_um", f"{notch[3] - notch[1]:.2f}", "um")
        figure("notch_corner_um", f"{notch[2]:.2f},{notch[3]:.2f}", "um")
    box = context["box"]
    area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2)
                   in zip(context["corners"], context["corners"][1:] + context["corners"][:1]))) / 2
    figure("outline_box_area_um2", f"{(box[2] - box[0]) * (box[3] - box[1]):.1f}", "um2")
    figure("outline_l_area_um2", f"{area:.1f}", "um2")


def check_gds(context):
    problems = []
    mapping = context["layer_map"]
    layout = kdb.Layout()
    layout.read(os.path.join(context["views"], "llrt.gds"))
    tops = layout.top_cells()
    macro = context["lef"]
    if len(tops) != 1 or tops[0].name != macro["name"]:
        return [f"the GDS top cell is {[cell.name for cell in tops]}, not {macro['name']}"]
    top = tops[0]
    scale = 1 / layout.dbu

    # Collect the top cell's labels and pin shapes by layer name
    labels = {}
    pin_boxes = {}
    for name, (number, datatype) in mapping.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if name.endswith(".LABEL") and shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((name[:-6], text.x, text.y))
            elif name.endswith(".PIN") and shape.is_box():
                box = shape.box
                pin_boxes.setdefault(name[:-4], set()).add((box.left, box.bottom, box.right, box.top))
    progress(f"read {sum(len(found) for found in labels.values())} labels from the GDS")

    # Match each LEF pin with a label on its layer, inside its shape
    for name, pin in sorted(macro["pins"].items()):
        found = labels.get(name, [])
        placed = False
        for layer, box in pin["shapes"]:
            x1, y1, x2, y2 = (round(value * scale) for value in box)
            for label_layer, x, y in found:
                if label_layer == layer and x1 <= x <= x2 and y1 <= y <= y2:
                    placed = True
            if (x1, y1, x2, y2) not in pin_boxes.get(layer, set()):
                problems.append(f"pin {name}: no {layer}.PIN shape at {box}")
        if not found:
            problems.append(f"pin {name} has no label in the GDS")
        elif not placed:
            where = ", ".join(f"{layer} at {x / scale:.3f}, {y / scale:.3f}" for layer, x, y in found[:3])
            problems.append(f"pin {name}: label on {where}, outside its LEF shapes "
                            f"{pin['shapes'][0][0]} {pin['shapes'][0][1]}")
    for name in sorted(set(labels) - set(macro["pins"])):
        problems.append(f"the GDS has a label {name}, which is no LEF pin")

    # Match the boundary with the LEF size
    boundary = layout.find_layer(*mapping["DIEAREA"]) if "DIEAREA" in mapping else None
    if boundary is None:
        problems.append("the GDS has no DIEAREA layer")
    else:
        box = top.bbox_per_layer(boundary)
        size = (box.width() / scale, box.height() / scale)
        if abs(size[0] - macro["size"][0]) > 1e-3 or abs(size[1] - macro["size"][1]) > 1e-3:
            problems.append(f"the GDS boundary is {size[0]} x {size[1]} um, the LEF {macro['size']}")
    return problems


def check_lane_pins(context):
    problems = []
    macro = context["lef"]
    path = os.path.join(context["views"], "llrt_lane_pins.csv")
    rows = {}
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if lines[0] != "lane,signal,bit,edge,position_um,x_um,y_um":
        return [f"{path} has the header {lines[0]}"]
    for line in lines[1:]:
        lane, signal, bit, edge, position, x, y = line.split(",")
        name = {"lclk": f"lclk_{lane}", "rst_n": f"lane_{lane}_rst_n"}.get(signal, f"lane_{lane}_{signal}[{bit}]")
        rows[name] = (lane, edge, float(position), float(x), float(y))
    notch = context["notch"]
    for name, pin in sorted(macro["pins"].items()):
        match = re.fullmatch(r"lane_([ab][01])_(data|ctrl)\[\d+\]|lclk_([ab][01])|lane_([ab][01])_rst_n", name)
        if not match:
            continue
        if name not in rows:
            problems.append(f"{name} is a lane pin of the LEF, but not in the lane pin order")
            continue
        lane, edge, position, x, y = rows.pop(name)
        x1, y1, x2, y2 = pin["shapes"][0][1]
        if abs((x1 + x2) / 2 - x) > 1e-3 or abs((y1 + y2) / 2 - y) > 1e-3:
            problems.append(f"{name} is at {x}, {y} in the lane pin order, at {(x1 + x2) / 2}, {(y1 + y2) / 2} in the LEF")
        expected = "notch_horizontal" if lane.startswith("a") else "notch_vertical"
        along = x if lane.startswith("a") else y
        if edge != expected or abs(position - along) > 1e-3:
            problems.append(f"{name} is on {edge} at {position} um, expected {expected} at {along} um")
        if notch and expected == "notch_horizontal" and abs(y1 - notch[3]) > 1e-3 and abs(y2 - notch[3]) > 1e-3:
            problems.append(f"{name} is not on the notch's horizontal edge")
        if notch and expected == "notch_vertical" and abs(x1 - notch[2]) > 1e-3 and abs(x2 - notch[2]) > 1e-3:
            problems.append(f"{name} is not on the notch's vertical edge")
    for name in sorted(rows):
        problems.append(f"{name} is in the lane pin order, but not a LEF pin")
    return problems


def check_liberty(context, path):
    cell = context["module"]
    pins, pg_pins = liberty_pins(path, cell)
    problems = []
    supplies = {name for name, pin in context["lef"]["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(supplies & set(pins)):
        problems.append(f"supply {name} is a signal pin ({pins.pop(name)}), not a pg_pin")
    problems += compare_ports(context["netlist"], pins, os.path.basename(path))
    return problems


# Timing

def session(context, arguments, log_name):
    """Run one session and echo its progress lines: OpenROAD for the database, OpenSTA for the model."""
    tool = setting("VIEWS_STA", "sta") if arguments["VIEWS_STEP"] == "model" else setting("VIEWS_OPENROAD", "openroad")
    command = tool.split() + ["-threads", context["threads"], "-no_init", "-exit",
                              os.path.join(SCRIPTS, "check_views.tcl")]
    environment = dict(os.environ, VIEWS_WORK=context["work"], **arguments)
    log_path = os.path.join(context["work"], log_name)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        timer = threading.Timer(float(setting("VIEWS_TIMEOUT", "3600")), process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("check_views:") or line.startswith("[ERROR"):
                    print("  " + line.rstrip(), flush=True)
            status = process.wait()
        finally:
            timer.cancel()
    if status < 0:
        raise ViewError(f"the {arguments['VIEWS_STEP']} session was stopped after VIEWS_TIMEOUT, see {log_path}")
    if status != 0:
        raise ViewError(f"the {arguments['VIEWS_STEP']} session exited with {status}, see {log_path}")
    return log_path


def words(line):
    """Split an SDC line into words, keeping bracketed and braced groups whole."""
    found, depth, current = [], 0, ""
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if current:
        found.append(current)
    return found


def objects(word):
    """Return the kinds and names of the objects that a word names."""
    found = re.findall(r"\[(get_\w+|all_\w+)(?:\s+(?:\{([^}]*)\}|([^\]]*)))?\]", word)
    return [(kind, (braced or bare).split()) for kind, braced, bare in found]


def option(items, name):
    return items[items.index(name) + 1] if name in items else None


def model_constraints(context, mode, corner):
    """Write the boundary constraints of the model session from the flat session's."""
    references = {}
    with open(os.path.join(context["work"], f"references_{mode}_{corner}.txt")) as stream:
        for line in stream:
            pin, clock, late, early = line.split()
            references[pin] = (float(late), float(early))
            figure(f"reference_{clock}_{mode}_{corner}", f"{float(late):.1f}/{float(early):.1f}",
                   f"ps late/early at {pin}")
    with open(os.path.join(context["work"], f"flat_{mode}_{corner}.sdc")) as stream:
        text = stream.read().replace("\\\n", " ")
    clocks = {}
    kept = []
    left = 0
    port_kinds = ("get_ports", "all_inputs", "all_outputs")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        items = words(line)
        command = items[0]
        named = [entry for word in items[1:] for entry in objects(word)]
        internal = [kind for kind, _ in named if kind not in port_kinds + ("get_clocks",)]
        if command == "current_design":
            continue
        if command == "create_clock":
            name = option(items, "-name")
            wave = option(items, "-waveform")
            period = float(option(items, "-period"))
            wave = [float(value) for value in wave.strip("{}").split()] if wave else [0.0, period / 2]
            clocks[name] = {"period": period, "waveform": wave, "port": named[0][1][0], "virtual": False}
            kept.append(line)
        elif command == "create_generated_clock":
            name = option(items, "-name")
            divide = int(option(items, "-divide_by") or 0)
            if not divide or {"-multiply_by", "-edges", "-invert", "-duty_cycle"} & set(items):
                raise ViewError(f"line {number}: only -divide_by is understood: {line}")
            source_kind, source = objects(option(items, "-source"))[0]
            source = source[0]
            master = option(items, "-master_clock")
            master = objects(master)[0][1][0] if master else None
            root = next((clock for clock, info in clocks.items()
                         if info.get("target") == source or (source_kind == "get_ports" and info["port"] == source
                                                             and (master in (None, clock)))), None)
            if root is None:
                raise ViewError(f"line {number}: no clock at the source of {name}")
            base = clocks[root]
            total = divide * base.get("divide", 1)
            origin = base.get("origin", root)
            period = clocks[origin]["period"] * total
            offset = clocks[origin]["waveform"][0]
            target_kind, target = named[-1]
            entry = {"period": period, "waveform": [offset, offset + period / 2], "divide": total,
                     "origin": origin, "target": target[0], "port": None, "virtual": target_kind != "get_ports"}
            clocks[name] = entry
            if entry["virtual"]:
                kept.append(f"create_clock -name {name} -period {period:.4f} "
                            f"-waveform {{{entry['waveform'][0]:.4f} {entry['waveform'][1]:.4f}}}")
            else:
                kept.append(f"create_generated_clock -name {name} -source [get_ports {{{clocks[origin]['port']}}}] "
                            f"-master_clock [get_clocks {{{origin}}}] -divide_by {total} [get_ports {{{target[0]}}}]")
        elif command == "set_propagated_clock":
            if not clocks[named[0][1][0]]["virtual"]:
                kept.append(line)
        elif command == "set_clock_uncertainty":
            kept.append(line)
        elif command in ("set_case_analysis", "set_driving_cell", "set_load"):
            if internal:
                left += 1
            else:
                kept.append(line)
        elif command == "set_timing_derate":
            if named:
                left += 1
            else:
                kept.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(items[1])
            reference = option(items, "-reference_pin")
            if reference:
                pin = objects(reference)[0][1][0]
                if pin not in references:
                    raise ViewError(f"line {number}: no arrival for the reference pin {pin}")
                late, early = references[pin]
                shift = late if "-max" in items else early
                value = value + shift if command == "set_input_delay" else value - shift
                at = items.index("-reference_pin")
                items = items[:at] + items[at + 2:]
            kept.append(" ".join([command, f"{value:.4f}"] + items[2:]))
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            if internal:
                left += 1
            else:
                kept.append(line)
        else:
            raise ViewError(f"line {number} of the flat constraints not understood: {line[:120]}")

    # Launch the outputs of a divided clock on its edges alone
    # The model's arcs to such an output start at the root clock's pin, which
    # a parent session takes on every edge of the root clock. The outputs
    # whose every launch clock in the flat timing is one divided clock get a
    # multicycle path from the root clock, of the division for setup and one
    # less for hold, as doc/integration.rst gives the integrator.
    divided = {}
    for name, (launches, _, _) in read_outputs(context, mode, corner).items():
        found = [clocks.get(clock) for clock in launches]
        if not all(info and info.get("divide", 1) > 1 for info in found):
            continue
        roots = {(info["origin"], info["divide"]) for info in found}
        if len(roots) == 1:
            divided.setdefault(roots.pop(), []).append(name)
    for (origin, divide), names in sorted(divided.items()):
        pins = " ".join(f"u_block/{name}" for name in sorted(names, key=port_order))
        kept.append(f"set_multicycle_path -setup -start {divide} -from [get_clocks {{{origin}}}] "
                    f"-through [get_pins {{{pins}}}]")
        kept.append(f"set_multicycle_path -hold -start {divide - 1} -from [get_clocks {{{origin}}}] "
                    f"-through [get_pins {{{pins}}}]")
        figure(f"multicycle_outputs_{mode}_{corner}", len(names), f"outputs launched by {origin} divided by {divide}")

    path = os.path.join(context["work"], f"model_{mode}_{corner}.sdc")
    with open(path, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    clock_ports = {info["port"] for info in clocks.values() if info["port"]}
    clock_outputs = {info["target"]: clocks[info["origin"]]["port"] for info in clocks.values()
                     if info.get("target") and not info["virtual"]}
    clock_ports |= set(clock_outputs)
    virtual = sorted(name for name, info in clocks.items() if info["virtual"])
    progress(f"wrote {path}: {len(kept)} lines, {left} on objects inside the block left out, "
             f"virtual clocks {', '.join(virtual) or 'none'}")
    return path, clock_ports, clock_outputs


def read_outputs(context, mode, corner):
    """Read each timed output's launch clocks and clock reconvergence credits from the flat session."""
    path = os.path.join(context["work"], f"outputs_flat_{mode}_{corner}.txt")
    outputs = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ViewError(f"{path}: line {number} not understood: {line.strip()}")
            outputs[fields[0]] = (fields[1].split(","), float(fields[2]), float(fields[3]))
    if not outputs:
        raise ViewError(f"no timed output in {path}")
    return outputs


def wrapper(context):
    path = os.path.join(context["work"], "wrapper.v")
    groups = {}
    for name, direction in context["netlist"].items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"module llrt_views ({', '.join(groups)});"]
    for base, (direction, indices) in groups.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in groups)
    lines += [f"  {context['module']} u_block ({connections});", "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            name, direction, setup, hold = line.split()
            slacks[name] = (direction, float(setup) if setup != "INF" else math.inf,
                            float(hold) if hold != "INF" else math.inf)
    if not slacks:
        raise ViewError(f"no slack in {path}")
    return slacks


def check_timing(context, mode, corner):
    problems = []
    libs = context["libs"][corner]
    model = os.path.join(context["views"], f"llrt_{mode}_{corner}.lib")
    if not os.path.isfile(model):
        return [f"no model {model}"]
    sdc = context["sdc"][mode]
    session(context, {"VIEWS_STEP": "flat", "VIEWS_MODE": mode, "VIEWS_CORNER": corner, "VIEWS_LIBS": libs,
                       "VIEWS_DB": context["db"], "VIEWS_SPEF": context["spef"], "VIEWS_SDC": sdc},
             f"flat_{mode}_{corner}.log")
    constraints, clock_ports, clock_outputs = model_constraints(context, mode, corner)

    # Ask the model for an arc from each forwarded clock's source
    with open(os.path.join(context["work"], f"clock_outputs_{mode}_{corner}.txt")) as stream:
        for line in stream:
            port, clock, late, early = line.split()
            figure(f"clock_at_{port}_{mode}_{corner}", f"{float(late):.1f}/{float(early):.1f}",
                   f"ps late/early, {clock} flat")
    related = {}
    liberty_pins(model, context["module"], related)
    for port, source in sorted(clock_outputs.items()):
        if source not in related.get(port, set()):
            problems.append(f"{port} carries a clock generated from {source}, but the model has no arc from "
                            f"{source} to it (related pins: {', '.join(sorted(related.get(port, []))) or 'none'})")

    session(context, {"VIEWS_STEP": "model", "VIEWS_MODE": mode, "VIEWS_CORNER": corner, "VIEWS_LIBS": libs,
                       "VIEWS_MODEL": model, "VIEWS_WRAPPER": context["wrapper"], "VIEWS_SDC": constraints},
             f"model_{mode}_{corner}.log")
    flat = read_slacks(os.path.join(context["work"], f"slacks_flat_{mode}_{corner}.txt"))
    timed = read_slacks(os.path.join(context["work"], f"slacks_model_{mode}_{corner}.txt"))

    # Compare each port's worst setup and hold slack
    tolerance = context["tolerance"]
    outputs = read_outputs(context, mode, corner)
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    rows = []
    groups = {}
    credited = []
    for name in sorted(context["netlist"], key=port_order):
        if name in clock_ports:
            continue
        if name not in flat or name not in timed:
            problems.append(f"{name} is missing from the {'flat' if name not in flat else 'model'} session")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        for index, side in ((1, "setup"), (2, "hold")):
            reference, found = flat[name][index], timed[name][index]
            rows.append(f"{name},{side},{reference},{found}")
            if math.isinf(reference) and math.isinf(found):
                continue
            if math.isinf(found):
                groups.setdefault((base, side, "flat only"), []).append((name, reference, found))
                continue
            if math.isinf(reference):
                groups.setdefault((base, side, "model only"), []).append((name, reference, found))
                continue
            difference = found - reference
            credit = outputs[name][index] if name in outputs else 0.0
            if credit > 0 and -(credit + tolerance) <= difference < -tolerance:
                # A parent session cannot share the block's clock path between
                # two of the model's arcs, so it loses this output's clock
                # reconvergence credit, on the pessimistic side alone.
                credited.append((name, side, difference, credit))
                continue
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, name)
            if abs(difference) > tolerance:
                groups.setdefault((base, side, "beyond"), []).append((name, reference, found))
    with open(os.path.join(context["work"], f"compare_{mode}_{corner}.csv"), "w") as stream:
        stream.write("port,check,flat_ps,model_ps\n" + "\n".join(rows) + "\n")

    # Report the mismatches by bus
    for (base, side, kind), ports in groups.items():
        count = sum(1 for name in context["netlist"]
                    if re.sub(r"\[\d+\]$", "", name) == base and name not in clock_ports)
        if kind == "flat only":
            problems.append(f"{base} {side}: {len(ports)} of {count} bits timed flat, no timed path in the model "
                            f"(flat {min(p[1] for p in ports):.1f} ps worst)")
        elif kind == "model only":
            problems.append(f"{base} {side}: {len(ports)} of {count} bits timed by the model alone")
        else:
            differences = [p[2] - p[1] for p in ports]
            name, reference, found = max(ports, key=lambda p: abs(p[2] - p[1]))
            problems.append(f"{base} {side}: {len(ports)} of {count} bits beyond {tolerance:g} ps, model minus flat "
                            f"{min(differences):+.1f} to {max(differences):+.1f} ps "
                            f"(worst {name}: {reference:.1f} ps flat, {found:.1f} ps model)")
    for side, (difference, name) in worst.items():
        figure(f"slack_difference_{mode}_{corner}_{side}", f"{difference:+.2f}", f"ps ({name})")
    for side in ("setup", "hold"):
        found = [entry for entry in credited if entry[1] == side]
        if found:
            name, _, difference, credit = min(found, key=lambda entry: entry[2])
            figure(f"credit_lost_{mode}_{corner}_{side}", f"{len(found)}",
                   f"outputs pessimistic by their clock reconvergence credit, worst {name} {difference:+.1f} ps "
                   f"against a credit of {credit:.1f} ps")
    figure(f"checks_without_model_arc_{mode}_{corner}",
           sum(len(ports) for (_, _, kind), ports in groups.items() if kind == "flat only"), "checks")
    return problems


def port_order(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_sdc_view(context, mode, corner):
    written = os.path.join(context["work"], f"flat_{mode}_{corner}.sdc")
    view = os.path.join(context["views"], f"llrt_{mode}.sdc")
    with open(written) as stream:
        expected = [line.rstrip() for line in stream if not line.startswith("#")]
    with open(view) as stream:
        found = [line.rstrip() for line in stream if not line.startswith("#")]
    for number, (left, right) in enumerate(zip(expected, found), 1):
        if left != right:
            return [f"{os.path.basename(view)} differs from the constraints as read on the final database "
                    f"at line {number}: {right[:100]!r} against {left[:100]!r}"]
    if len(expected) != len(found):
        return [f"{os.path.basename(view)} has {len(found)} lines, the constraints as read {len(expected)}"]
    return []


def damage(views, target):
    """Copy the views with one LEF pin removed, one moved and one Liberty port removed."""
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(views):
        link = os.path.join(target, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(views, name), link)

    # Remove trc_a_valid from the LEF and move lane_a0_data[5] by 1 um along its edge
    with open(os.path.join(views, "llrt.lef")) as stream:
        text = stream.read()
    text, removed = re.subn(r"\n  PIN trc_a_valid\n.*?\n  END trc_a_valid", "", text, flags=re.S)
    match = re.search(r"(\n  PIN lane_a0_data\[5\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, flags=re.S)
    if removed != 1 or not match:
        raise ViewError("the LEF has no trc_a_valid or lane_a0_data[5] to damage")
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    moved = f"{match.group(1)}{x1 + 1:.3f} {y1} {x2 + 1:.3f} {y2}"
    text = text[:match.start()] + moved + text[match.end():]
    os.remove(os.path.join(target, "llrt.lef"))
    with open(os.path.join(target, "llrt.lef"), "w") as stream:
        stream.write(text)

    # Remove s_axi_awvalid from the slow functional model
    with open(os.path.join(views, "llrt_func_slow.lib")) as stream:
        text = stream.read()
    start = text.find('pin("s_axi_awvalid")')
    if start < 0:
        raise ViewError("the model has no s_axi_awvalid to damage")
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    os.remove(os.path.join(target, "llrt_func_slow.lib"))
    with open(os.path.join(target, "llrt_func_slow.lib"), "w") as stream:
        stream.write(text[:start] + text[end + 1:])

    # Make the slow shift model's setup margin of timebase[0] 20 ps larger
    with open(os.path.join(views, "llrt_shift_slow.lib")) as stream:
        text = stream.read()
    match = re.search(r'pin\("timebase\[0\]"\) \{.*?timing_type : setup_rising;.*?values\("(\S+)"\)', text, flags=re.S)
    if not match:
        raise ViewError("the slow shift model has no setup margin of timebase[0] to damage")
    margin = float(match.group(1))
    text = text[:match.start(1)] + f"{margin + 20:.5f}" + text[match.end(1):]
    os.remove(os.path.join(target, "llrt_shift_slow.lib"))
    with open(os.path.join(target, "llrt_shift_slow.lib"), "w") as stream:
        stream.write(text)
    print(f"check_views: damaged copy in {target}: trc_a_valid removed from llrt.lef, lane_a0_data[5] "
          f"moved from x {x1} to {x1 + 1:.3f} um, s_axi_awvalid removed from llrt_func_slow.lib, "
          f"the setup margin of timebase[0] in llrt_shift_slow.lib moved from {margin} to {margin + 20:.5f} ps")


def main():
    root = os.path.dirname(SCRIPTS)
    views = os.path.abspath(setting("VIEWS_DIR", os.path.join(root, "build/handoff")))
    results = os.path.abspath(setting("VIEWS_RESULTS", os.path.join(root, "build/flow/results/asap7/llrt/base")))
    work = os.path.abspath(setting("VIEWS_WORK", os.path.join(root, "build/check_views")))
    flow_home = setting("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms/asap7")
    modes = setting("VIEWS_MODES", "func shift").split()
    corners = setting("VIEWS_CORNERS", "slow fast").split()
    items = setting("VIEWS_ITEMS", "netlist copies lef gds lanes liberty timing sdc").split()
    figures_only = "--figures" in sys.argv[1:]
    if "--damage" in sys.argv[1:]:
        damage(views, os.path.abspath(sys.argv[sys.argv.index("--damage") + 1]))
        return 0
    tolerance = float(setting("VIEWS_TOLERANCE_PS", str(TOLERANCE_PS)))
    if tolerance > TOLERANCE_PS:
        print(f"FAIL VIEWS_TOLERANCE_PS={tolerance} is looser than the stated {TOLERANCE_PS} ps")
        return 1
    os.makedirs(work, exist_ok=True)
    context = {
        "views": views, "results": results, "work": work, "module": "llrt", "tolerance": tolerance,
        "threads": setting("VIEWS_THREADS", "2"),
        "db": os.path.join(results, "6_final.odb"), "spef": os.path.join(results, "6_final.spef"),
        "sdc": {mode: os.path.abspath(setting(f"VIEWS_SDC_{mode.upper()}",
                                              os.path.join(root, f"constraints/llrt_{mode}.sdc"))) for mode in modes},
        "libs": {corner: setting(f"VIEWS_LIBS_{corner.upper()}") for corner in corners},
    }
    progress(f"views {views}, database {results}, scratch {work}")
    checker = Checker()

    # Read the views that every item needs
    try:
        session(context, {"VIEWS_STEP": "outline", "VIEWS_DB": context["db"]}, "outline.log")
        outline(context)
        context["lef"] = lef_macro(os.path.join(views, "llrt.lef"))
        context["tech_layers"] = tech_layers(setting("VIEWS_TECH_LEF",
                                                     os.path.join(platform, "lef/asap7_tech_1x_201209.lef")))
        context["layer_map"] = layer_map(setting("VIEWS_LAYER_MAP", os.path.join(platform, "KLayout/asap7.lyt")))
        context["netlist"] = netlist_ports(os.path.join(views, "llrt.v"), context["module"])
    except (ViewError, OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"FAIL inputs: {error}")
        print("check_views: FAIL, the views could not be read")
        return 1
    progress(f"{len(context['netlist'])} netlist ports, {len(context['lef']['pins'])} LEF pins")
    print_outline(context)
    if figures_only:
        return 0

    if "netlist" in items:
        checker.item("netlist ports against the database", check_netlist, context)
    if "copies" in items:
        checker.item("netlist, SPEF and GDS views against the final database", check_copies, context)
    if "lef" in items:
        checker.item("LEF pins against the netlist", check_lef_pins, context)
        checker.item("LEF size, notch, layers and supply pins", check_lef_outline, context)
    if "gds" in items:
        checker.item("GDS pin labels against the LEF", check_gds, context)
    if "lanes" in items:
        checker.item("lane pin order against the LEF", check_lane_pins, context)
    if "liberty" in items:
        for mode in modes:
            for corner in corners:
                path = os.path.join(views, f"llrt_{mode}_{corner}.lib")
                checker.item(f"Liberty ports of llrt_{mode}_{corner}.lib", check_liberty, context, path)
    if "timing" in items:
        context["wrapper"] = wrapper(context)
        for mode in modes:
            for corner in corners:
                if not context["libs"][corner]:
                    checker.item(f"timing {mode} {corner}", lambda: [f"VIEWS_LIBS_{corner.upper()} is not set"])
                    continue
                checker.item(f"port slacks of llrt_{mode}_{corner}.lib against flat timing, "
                             f"within {tolerance:g} ps", check_timing, context, mode, corner)
                if "sdc" in items and corner == corners[0]:
                    checker.item(f"SDC view llrt_{mode}.sdc against the constraints as read",
                                 check_sdc_view, context, mode, corner)

    # Judge the run
    left_out = set("netlist copies lef gds lanes liberty timing sdc".split()) - set(items)
    if "timing" not in items:
        left_out.add("sdc")
    left_out = sorted(left_out)
    if modes != ["func", "shift"] or corners != ["slow", "fast"]:
        left_out.append(f"modes {' '.join(modes)}, corners {' '.join(corners)}")
    print(f"check_views: {len(checker.passed)} passed, {len(checker.failed)} failed")
    for name in checker.failed:
        print(f"check_views: failed: {name}")
    if checker.failed:
        print("check_views: FAIL")
        return 1
    if left_out:
        print(f"check_views: PARTIAL, left out: {', '.join(left_out)}")
        return 2
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
