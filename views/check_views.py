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


def check_lef(views, order, context):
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
    parser.add_argument("--only", nargs="*", choices=VIEWS, default=VIEWS)
    arguments = parser.parse_args()

    try:
        order = pin_order(arguments.pin_order)
    except (Failure, ValueError) as failure:
        print(f"FAIL setup: pin order {arguments.pin_order}: {failure}")
        return 2
    context = {"work": arguments.work, "pin_order": arguments.pin_order}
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
