# ------------------------------------------------------------------------
# check_views.py : completeness of the hand-off views
# ------------------------------------------------------------------------

import argparse
import filecmp
import os
import re
import sys

DESIGN = "slider_ioat"
CORNERS = {"SS": (0.63, 100.0), "TT": (0.7, 25.0), "FF": (0.77, 0.0)}
MODES = {"func": "0", "shift": "1"}
CLOCKS = ["clk", "ring_clk"]
RESETS = ["rst_n", "por_n", "ring_rst_n"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
VIEWS = ["gds", "lef", "liberty", "netlist", "spef", "sdc", "pin_order"]


class Failure(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path, errors="replace") as file:
        return file.read()


def pin_order(path):
    order = []
    for line in read(path).splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            edge, layer, name = line.split()
            order.append((edge, layer, name))
    return order


def bits(declaration):
    # "[63:0] ch_req_vaddr" or "clk", as the netlist declares them
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", declaration)
    high, low, name = match.groups()
    if high is None:
        return [name]
    step = 1 if int(low) <= int(high) else -1
    return [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]


# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

def netlist_ports(path):
    text = read(path)
    header = re.search(rf"^module {DESIGN}\s*\(", text, re.M)
    start = text.find(");", header.end()) if header else -1
    end = text.find("\nendmodule", start)
    if start < 0 or end < 0:
        raise Failure(f"no whole module {DESIGN} in {os.path.basename(path)}")
    body = text[start + 2:end]
    directions = {}
    for direction, declaration in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
        for name in bits(declaration):
            directions[name] = direction
    macros = len(re.findall(r"^\s*fakeram_256x128\s", body, re.M))
    return directions, macros, text, body


def check_netlist(views, order, context):
    directions, macros, text, body = netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    expected = {name for _, _, name in order}
    missing = sorted(expected - set(directions))
    extra = sorted(set(directions) - expected)
    if missing or extra:
        raise Failure(f"ports differ from the pin order: missing {missing[:5]}, extra {extra[:5]}")
    if not text.rstrip().endswith("endmodule"):
        raise Failure("the file does not end with endmodule")
    if macros != 10:
        raise Failure(f"{macros} fakeram_256x128 instances, not 10")
    instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(", body, re.M))
    return f"{len(directions)} ports as in the pin order, {instances} instances, {macros} SRAM macros"


# ------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------

def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        shapes = re.findall(r"LAYER (\S+) ;((?:\s+RECT[^;]+;)+)", body)
        rects = [(layer, [float(value) for value in rect.split()])
                 for layer, block in shapes for rect in re.findall(r"RECT\s+([^;]+);", block)]
        use = re.search(r"USE (\S+) ;", body)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        pins[name] = {"rects": rects, "use": use and use.group(1), "direction": direction and direction.group(1)}
    return pins


def check_lef_pins(views, order, context):
    text = read(os.path.join(views, f"{DESIGN}.lef"))
    if not re.search(rf"^END {DESIGN}\s*\nEND LIBRARY", text, re.M):
        raise Failure("no END of the macro and library")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        raise Failure("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    context["size"] = (width, height)
    pins = lef_pins(text)

    problems = []
    position = {}
    for edge, layer, name in order:
        if name not in pins:
            problems.append(f"{name} missing")
            continue
        pin_layer, (x0, y0, x1, y1) = pins[name]["rects"][0]
        on_edge = {"west": x0 == 0.0, "south": y0 == 0.0, "north": y1 == height and x1 <= width / 2}[edge]
        if pin_layer != layer or not on_edge:
            problems.append(f"{name} on {pin_layer} at ({x0}, {y0}), not on the {edge} edge on {layer}")
        position[name] = (y0 + y1) / 2 if edge == "west" else (x0 + x1) / 2
    for edge in ("west", "south", "north"):
        placed = [position[name] for side, _, name in order if side == edge and name in position]
        if any(later <= earlier for earlier, later in zip(placed, placed[1:])):
            problems.append(f"{edge} pins out of the pin order")
    shapes = {}
    for supply, use in SUPPLIES.items():
        if supply not in pins or pins[supply]["use"] != use:
            problems.append(f"no {supply} pin of use {use}")
            continue
        shapes[supply] = sum(1 for layer, _ in pins[supply]["rects"] if layer == "M9")
        if shapes[supply] == 0:
            problems.append(f"{supply} has no M9 shape")
    extra = sorted(set(pins) - {name for _, _, name in order} - set(SUPPLIES))
    if extra:
        problems.append(f"pins outside the pin order: {extra[:5]}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    lacking = [f"M{index}" for index in range(1, 10) if f"M{index}" not in layers]
    if lacking:
        problems.append(f"no obstruction on {', '.join(lacking)}")
    if problems:
        raise Failure("; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    return (f"{len(order)} signal pins on their edges and layers in the pin order, "
            f"VDD and VSS with {shapes['VDD']} and {shapes['VSS']} M9 shapes, obstructions on M1 to M9, "
            f"{width} x {height} um")


def corners(values):
    # Corners of a closed or open polygon, without repeats or straight runs
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    changed = True
    while changed and len(points) > 3:
        changed = False
        for index in range(len(points)):
            (ax, ay), (bx, by), (cx, cy) = points[index - 1], points[index], points[(index + 1) % len(points)]
            if (bx - ax) * (cy - by) == (by - ay) * (cx - bx):
                points.pop(index)
                changed = True
                break
    return points


def inside(points, x, y):
    crossings = 0
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) <= y < max(ay, by) and ax > x:
            crossings += 1
    return crossings % 2 == 1


def outside_boxes(points):
    # The bounding box less the polygon, as one rectangle per band and span
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    boxes = []
    for bottom, top in zip(ys, ys[1:]):
        for left, right in zip(xs, xs[1:]):
            if not inside(points, (left + right) / 2, (bottom + top) / 2):
                boxes.append((left, bottom, right, top))
    return boxes


def grid(boxes, polygons):
    # Grid lines through every edge of the boxes and polygons
    xs = sorted({value for box in boxes for value in box[0::2]} | {x for points in polygons for x, _ in points})
    ys = sorted({value for box in boxes for value in box[1::2]} | {y for points in polygons for _, y in points})
    return xs, ys


def covered(boxes, xs, ys):
    return {(x, y) for x, x1 in zip(xs, xs[1:]) for y, y1 in zip(ys, ys[1:])
            if any(box[0] <= x and x1 <= box[2] and box[1] <= y and y1 <= box[3] for box in boxes)}


def enclosed(points, xs, ys):
    return {(x, y) for x, x1 in zip(xs, xs[1:]) for y, y1 in zip(ys, ys[1:])
            if inside(points, (x + x1) / 2, (y + y1) / 2)}


def read_back(views, context):
    import shutil
    import subprocess

    for key, what in (("odb", "routed database"), ("tech_lef", "technology LEF")):
        if not context.get(key) or not os.path.isfile(context[key]):
            raise Failure(f"no {what} to read the abstract against ({context.get(key)})")
    if not shutil.which("openroad"):
        raise Failure("no openroad to read the abstract back")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_abstract.tcl")
    environment = dict(os.environ, VIEWS_LEF=os.path.join(views, f"{DESIGN}.lef"), VIEWS_ODB=context["odb"],
                       VIEWS_TECH_LEF=context["tech_lef"])
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                             env=environment, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise Failure("the read-back session did not end in 300 s")
    lines = run.stdout.splitlines()
    errors = [line for line in lines + run.stderr.splitlines() if "ERROR" in line or line.startswith("FAIL")]
    if run.returncode != 0 or errors or "readback end" not in lines:
        last = (errors or lines or run.stderr.splitlines() or ["no output"])[-1]
        raise Failure(f"read-back session ended with status {run.returncode}: {last[:100]}")

    found = {"obstruction": [], "polygon": [], "pin": [], "die": [], "core": []}
    for line in lines:
        words = line.split()
        if words[:1] != ["readback"] or words[1] == "end":
            continue
        kind, values = words[1], words[2:]
        try:
            if kind == "obstruction":
                found[kind].append((values[0], [int(value) for value in values[1:5]]))
            elif kind == "polygon":
                found[kind].append((values[0], []))
            elif kind == "corner" and found["polygon"]:
                found["polygon"][-1][1].extend(int(value) for value in values[:2])
            elif kind in ("die", "core"):
                found[kind].extend(int(value) for value in values[:2])
            elif kind == "pin":
                found[kind].append((values[0], values[1], [int(value) for value in values[2:6]]))
            elif kind in ("plain", "dbu", "routed_dbu", "size"):
                found[kind] = [int(value) for value in values]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"unparsed read-back line: {line[:80]}")
    missing = [kind for kind in ("plain", "dbu", "routed_dbu", "size", "die", "core") if not found.get(kind)]
    if missing:
        raise Failure(f"the read-back session gave no {', '.join(missing)}")
    return found


def check_lef_outline(views, context):
    found = read_back(views, context)
    if found["dbu"] != found["routed_dbu"]:
        raise Failure(f"{found['dbu']} database units per micron in the abstract, {found['routed_dbu']} routed")
    micron = found["dbu"][0]
    die = corners(found["die"])
    overlap = [box for layer, box in found["obstruction"] if layer == "OVERLAP"]
    polygons = [corners(points) for layer, points in found["polygon"] if layer == "OVERLAP"]

    def text(points):
        return " ".join(f"({x / micron:g}, {y / micron:g})" for x, y in points)

    problems = []
    xs, ys = grid(overlap, [die])
    if not overlap:
        problems.append("no OVERLAP obstruction read back")
    elif covered(overlap, xs, ys) != enclosed(die, xs, ys):
        shapes = [f"polygon {text(points)}" for points in polygons] or \
                 [f"rectangle {text([box[:2], box[2:]])}" for box in overlap]
        problems.append(f"the OVERLAP outline ({', '.join(shapes)}) is not the routed block's die polygon {text(die)}")
    box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    if box[:2] != (0, 0) or found["size"] != [box[2], box[3]]:
        problems.append(f"SIZE {found['size']} is not the die polygon's box {box}")
    core = corners(found["core"])
    xs, ys = grid([], [die, core])
    if not enclosed(core, xs, ys) <= enclosed(die, xs, ys):
        problems.append("the routed core polygon leaves the die polygon")

    notch = outside_boxes(die)
    entering = {}
    shapes = [(f"obstruction on {layer}", shape) for layer, shape in found["obstruction"] if layer != "OVERLAP"]
    shapes += [(f"{name} pin on {layer}", shape) for name, layer, shape in found["pin"]]
    for what, (x0, y0, x1, y1) in shapes:
        if any(x0 < right and left < x1 and y0 < top and bottom < y1 for left, bottom, right, top in notch):
            entering[what] = entering.get(what, 0) + 1
    if entering:
        listed = ", ".join(f"{what} ({count})" for what, count in sorted(entering.items()))
        problems.append(f"shapes in the notch: {listed}")
    kept = len(found["obstruction"]) - len(overlap)
    if found["plain"] != [kept]:
        problems.append(f"a technology without OVERLAP keeps {found['plain'][0]} of the {kept} other obstructions")
    if problems:
        raise Failure("; ".join(problems))

    layers = {}
    for layer, _ in found["obstruction"]:
        layers[layer] = layers.get(layer, 0) + 1
    outline = text(polygons[0] if polygons else die)
    notch_text = ", ".join(f"x {left / micron:g} to {right / micron:g} by y {bottom / micron:g} to {top / micron:g}"
                           for left, bottom, right, top in notch)
    summary = (f"OVERLAP {outline} equal to the routed die polygon, SIZE its box, the core inside it; "
               f"no obstruction or pin shape in the notch ({notch_text} um); "
               f"all {kept} other obstructions kept without an OVERLAP layer")
    listing = ", ".join(f"{layer} {count}" for layer, count in layers.items())
    return summary, f"{len(found['pin'])} pin shapes, obstructions by layer: {listing}"


def check_lef(views, order, context):
    results = []
    try:
        results.append(("", True, check_lef_pins(views, order, context)))
    except Failure as failure:
        results.append(("", False, str(failure)))
    try:
        outline, listing = check_lef_outline(views, context)
        results += [("outline", True, outline), ("read-back", True, listing)]
    except Failure as failure:
        results.append(("outline", False, str(failure)))
    return results


# ------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------

def liberty_pins(text):
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins[name] = {
            "direction": (re.search(r"direction : (\w+);", body) or [None, None])[1],
            "arcs": re.findall(r'timing\(\)\s*\{\s*(?:related_pin : "(\w+)";\s*)?(?:timing_sense : \w+;\s*)?timing_type : (\w+);',
                               body),
        }
    return pins


def liberty_file(views, corner, library):
    text = read(os.path.join(views, f"{library}.lib"))
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        raise Failure(f"{library}.lib: braces do not balance: the file is cut short")
    if not re.search(rf"^library \({library}\)", text, re.M):
        raise Failure(f"no library {library}")
    if not re.search(rf'cell \("{DESIGN}"\)', text):
        raise Failure(f"{library}.lib: no cell {DESIGN}")
    voltage, temperature = CORNERS[corner]
    found = re.search(r"nom_voltage\s*:\s*(\S+);", text), re.search(r"nom_temperature\s*:\s*(\S+);", text)
    if not all(found) or float(found[0].group(1)) != voltage or float(found[1].group(1)) != temperature:
        raise Failure(f"{library}.lib: not written at {corner} ({voltage} V, {temperature} C)")
    return text


def output_delays(text):
    # {(pin, table): values} of the clock-to-output tables
    delays = {}
    for name, body in re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.M | re.S):
        for table, values in re.findall(r'(cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', body):
            delays[(name, table)] = [float(value) for value in values.split(",")]
    return delays


def check_liberty_corner(views, work, order, corner):
    text = liberty_file(views, corner, f"{DESIGN}_{corner}")
    early_text = liberty_file(views, corner, f"{DESIGN}_{corner}_early")

    pins = liberty_pins(text)
    early_pins = liberty_pins(early_text)
    expected = [name for _, _, name in order] + list(SUPPLIES)
    missing = [name for name in expected if name not in pins]
    timed = read(os.path.join(work, f"{DESIGN}_{corner}.timed")).split()
    if len(timed) < 100:
        raise Failure(f"only {len(timed)} timed ports listed by the writing session")
    unarced = [name for name in timed if name in pins and not pins[name]["arcs"]]
    unarced += [f"{name} (early)" for name in timed if name in pins and not early_pins.get(name, {}).get("arcs")]
    clocks = [clock for clock in CLOCKS if clock in pins and
              {"min_clock_tree_path", "max_clock_tree_path"} - {kind for _, kind in pins[clock]["arcs"]}]
    arrivals = {}
    report = read(os.path.join(views, f"{DESIGN}_{corner}_outputs.txt"))
    if not re.search(r"^# SRAM pins on a port path: \d+$", report, re.M):
        raise Failure(f"{DESIGN}_{corner}_outputs.txt does not count the SRAM pins on port paths")
    means = re.findall(r"^# Mean clock arrival of (\w+): ([\d.]+)$", report, re.M)
    if sorted(clock for clock, _ in means) != sorted(CLOCKS) or min(float(value) for _, value in means) <= 0:
        raise Failure(f"{DESIGN}_{corner}_outputs.txt lacks a mean clock arrival of each clock")
    for line in report.splitlines():
        if line.strip() and not line.startswith("#"):
            name, early, late = line.split()
            arrivals[name] = (float(early), float(late))
    outputs = [name for name in timed if name in pins and pins[name]["direction"] == "output"]
    unlisted = [name for name in outputs if name not in arrivals or arrivals[name][0] > arrivals[name][1]]
    problems = []
    if missing:
        problems.append(f"pins missing: {', '.join(missing[:5])}")
    if unlisted:
        problems.append(f"outputs without an early and a late arrival: {', '.join(unlisted[:5])}")
    if unarced:
        problems.append(f"timed ports without an arc: {', '.join(unarced[:5])}")
    if clocks:
        problems.append(f"no insertion delay on {', '.join(clocks)}")
    if sorted(early_pins) != sorted(pins):
        problems.append("the early model's pins differ from the late model's")
    late_delays, early_delays = output_delays(text), output_delays(early_text)
    later = [name for (name, table), values in early_delays.items()
             if len(values) != len(late_delays.get((name, table), [])) or
             any(first > second for first, second in zip(values, late_delays.get((name, table), [])))]
    if later or not early_delays:
        problems.append(f"early clock-to-output missing or after the late one at {', '.join(sorted(set(later))[:5])}")
    if problems:
        raise Failure("; ".join(problems))
    arcs = sum(len(pin["arcs"]) for pin in pins.values())
    return (f"{len(pins)} pins, {arcs} arcs, an arc at each of {len(timed)} timed ports, insertion delay on both "
            f"clocks, early and late arrival at {len(outputs)} outputs, early model no later at "
            f"{len({name for name, _ in early_delays})} outputs")


def check_liberty(views, order, context):
    results = []
    for corner in CORNERS:
        try:
            results.append((corner, True, check_liberty_corner(views, context["work"], order, corner)))
        except Failure as failure:
            results.append((corner, False, str(failure)))
    return results


# ------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------

def check_spef_corner(views, order, corner):
    path = os.path.join(views, f"{DESIGN}_{corner}.spef")
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    design = nets = ends = 0
    ports = set()
    section = None
    last = ""
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"') == DESIGN
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif line.startswith("*"):
                section = None
            elif section == "ports" and line.strip():
                ports.add(line.split()[0])
            if line.strip():
                last = line.strip()
    if not design:
        raise Failure(f"no *DESIGN {DESIGN}")
    if nets == 0 or nets != ends or last != "*END":
        raise Failure(f"{nets} nets and {ends} ends, last line '{last[:40]}': the file is cut short")
    missing = [name for _, _, name in order if name not in ports]
    if missing:
        raise Failure(f"ports missing: {', '.join(missing[:5])}")
    return f"{nets} nets, each closed, {len(ports)} ports"


def check_spef(views, order, context):
    results = []
    for corner in CORNERS:
        try:
            results.append((corner, True, check_spef_corner(views, order, corner)))
        except Failure as failure:
            results.append((corner, False, str(failure)))
    return results


# ------------------------------------------------------------------------
# Mode SDC
# ------------------------------------------------------------------------

def sdc_commands(text):
    # One entry a command, with its continuation lines joined
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def check_sdc_file(views, order, mode, corner, directions):
    commands = sdc_commands(read(os.path.join(views, f"{DESIGN}_{mode}_{corner}.sdc")))
    clocks, held, delays, driven, loaded, bounded = set(), set(), {}, set(), set(), set()
    for command in commands:
        words = command.split()
        if not words:
            continue
        ports = re.findall(r"get_ports \{([^}]+)\}", command)
        if words[0] == "create_clock":
            clocks.add(words[2])
        elif words[0] == "set_case_analysis" and words[1] == MODES[mode]:
            held.update(ports)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            side = "-min" if "-min" in words else "-max" if "-max" in words else "both"
            for port in ports:
                delays.setdefault((words[0][4:-6], port), set()).add(side)
        elif words[0] == "set_driving_cell":
            driven.update(ports)
        elif words[0] == "set_load":
            loaded.update(ports)
        elif words[0] == "set_max_delay":
            bounded.update(ports)

    problems = [f"no clock {clock}" for clock in CLOCKS if clock not in clocks]
    problems += [f"{port} not held at {MODES[mode]}" for port in ("scan_en", "test_mode") if port not in held]
    unbounded = []
    for _, _, name in order:
        if name in CLOCKS:
            continue
        if name in RESETS:
            if name not in bounded:
                unbounded.append(name)
            continue
        kind = "input" if directions.get(name) == "input" else "output"
        sides = delays.get((kind, name), set())
        if not ("both" in sides or {"-min", "-max"} <= sides):
            unbounded.append(name)
        elif name not in (driven if kind == "input" else loaded):
            unbounded.append(name)
    if unbounded:
        problems.append(f"{len(unbounded)} ports without their delay, driver or load: {', '.join(unbounded[:5])}")
    if problems:
        raise Failure("; ".join(problems))
    return f"both clocks, case analysis at {MODES[mode]}, every port bounded"


def check_sdc(views, order, context):
    directions = netlist_ports(os.path.join(views, f"{DESIGN}.v"))[0]
    results = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                results.append((f"{mode} {corner}", True, check_sdc_file(views, order, mode, corner, directions)))
            except Failure as failure:
                results.append((f"{mode} {corner}", False, str(failure)))
    return results


# ------------------------------------------------------------------------
# GDS and pin order
# ------------------------------------------------------------------------

def check_gds(views, order, context):
    import klayout.db

    path = os.path.join(views, f"{DESIGN}.gds")
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"klayout cannot read it: {str(error).splitlines()[0][:80]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        raise Failure(f"top cells {tops}, not {DESIGN}")
    top = layout.top_cell()
    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    lef = lef_size(views)
    if box.left != 0 or box.bottom != 0 or size != lef:
        raise Failure(f"bounding box {box}, the LEF's SIZE is {lef}")
    macros = sum(1 for instance in top.each_inst() if instance.cell.name == "fakeram_256x128")
    netlist_macros = netlist_ports(os.path.join(views, f"{DESIGN}.v"))[1]
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
            labels.add(shape.text_string)
    unlabelled = [name for name in [name for _, _, name in order] + list(SUPPLIES) if name not in labels]
    if macros != netlist_macros or unlabelled:
        raise Failure(f"{macros} SRAM macros against {netlist_macros} in the netlist, "
                      f"pins without a label: {', '.join(unlabelled[:5]) or 'none'}")
    return f"top cell {DESIGN}, {size[0]} x {size[1]} um as the LEF, {macros} SRAM macros, a label on every pin"


def lef_size(views):
    text = read(os.path.join(views, f"{DESIGN}.lef"))
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        raise Failure("the LEF has no SIZE to compare with")
    return (float(size.group(1)), float(size.group(2)))


def check_pin_order(views, order, context):
    path = os.path.join(views, f"{DESIGN}_pin_order.txt")
    read(path)
    if not filecmp.cmp(path, context["pin_order"], shallow=False):
        raise Failure(f"differs from {context['pin_order']}")
    return f"equal to {context['pin_order']}, {len(order)} pins"


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--work", required=True, help="folder of the timed-port lists")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--odb", help="routed database, whose outline the abstract must have")
    parser.add_argument("--tech-lef", help="technology LEF to read the abstract with")
    parser.add_argument("--only", nargs="*", choices=VIEWS, default=VIEWS)
    arguments = parser.parse_args()

    try:
        order = pin_order(arguments.pin_order)
    except (Failure, ValueError) as failure:
        print(f"FAIL setup: pin order {arguments.pin_order}: {failure}")
        return 2
    context = {"work": arguments.work, "pin_order": arguments.pin_order, "odb": arguments.odb,
               "tech_lef": arguments.tech_lef}
    checks = {"gds": check_gds, "lef": check_lef, "liberty": check_liberty, "netlist": check_netlist,
              "spef": check_spef, "sdc": check_sdc, "pin_order": check_pin_order}

    failures = 0
    for view in arguments.only:
        try:
            result = checks[view](arguments.views, order, context)
        except Failure as failure:
            result = [("", False, str(failure))]
        except Exception as error:
            result = [("", False, f"check crashed: {type(error).__name__}: {error}")]
        if isinstance(result, str):
            result = [("", True, result)]
        for item, passed, text in result:
            label = f"{view} {item}".strip()
            print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")
            failures += not passed
    print(f"views: {failures} failed" if failures else "views: all pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
