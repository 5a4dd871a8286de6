#!/usr/bin/env python3
# ------------------------------------------------------------------------
# integration_figures.py : prints the integration notes' table figures from a build
# ------------------------------------------------------------------------

import argparse
import datetime
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(REPOSITORY, "views"))

import check_views  # noqa: E402

DESIGN = "slider_ioat"
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "ring_clk"]
LOAD_FF = 10.0
KIT = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
MACROS = 10

INPUT_GROUPS = [
    ("ch_req_*", lambda name: name.startswith("ch_req_")),
    ("ch_rsp_ready", lambda name: name == "ch_rsp_ready"),
    ("mem_arready", lambda name: name == "mem_arready"),
    ("mem_r*", lambda name: name.startswith("mem_r")),
    ("qui_*", lambda name: name.startswith("qui_")),
    ("ring_in_*", lambda name: name.startswith("ring_in_")),
    ("scan_in[14:0]", lambda name: re.fullmatch(r"scan_in\[(\d|1[0-4])\]", name)),
    ("scan_in[15]", lambda name: name == "scan_in[15]"),
]

OUTPUT_GROUPS = [
    ("ch_req_ready", lambda name: name == "ch_req_ready"),
    ("ch_rsp_*", lambda name: name.startswith("ch_rsp_")),
    ("mem_ar*", lambda name: name.startswith("mem_ar")),
    ("mem_rready", lambda name: name == "mem_rready"),
    ("qui_ack, qui_purge_*", lambda name: name.startswith("qui_")),
    ("ring_out_*", lambda name: name.startswith("ring_out_")),
    ("scan_out[14:0]", lambda name: re.fullmatch(r"scan_out\[(\d|1[0-4])\]", name)),
    ("scan_out[15]", lambda name: name == "scan_out[15]"),
]


# ------------------------------------------------------------------------
# Build layout
# ------------------------------------------------------------------------

class Build:
    def __init__(self, folder, revision):
        self.folder = folder
        self.revision = revision
        self.views = os.path.join(folder, "views", revision)
        self.views_work = os.path.join(folder, "views", f"{revision}_work")
        self.results = os.path.join(folder, "flow", "results", "asap7", DESIGN, revision)
        self.signoff = os.path.join(folder, "signoff", "full" if revision == "base" else "final_full")
        self.scripts = os.path.join(folder, "scripts", *([] if revision == "base" else ["final"]))

    def view(self, name):
        return os.path.join(self.views, name)

    def report(self):
        with open(os.path.join(self.signoff, "report.json")) as file:
            return json.load(file)


def read(path):
    with open(path, errors="replace") as file:
        return file.read()


def title(text):
    print()
    print(text)
    print("-" * len(text))


def row(*cells, widths=None):
    widths = widths or [34] + [14] * (len(cells) - 1)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())


# ------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------

def lef_pins(text):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        use = re.search(r"USE (\w+) ;", body).group(1)
        pins[match.group(1)] = {"use": use, "shapes": shapes}
    return pins


def pin_edge(box, size):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "West"
    if y0 == 0:
        return "South"
    if y1 == size:
        return "North"
    return "East" if x1 == size else "inside"


def print_lef(build):
    text = read(build.view(f"{DESIGN}.lef"))
    size = float(re.search(r"SIZE (\S+) BY", text).group(1))
    pins = lef_pins(text)
    order = [line.split()[-1] for line in read(build.view(f"{DESIGN}_pin_order.txt")).splitlines()
             if line.strip() and not line.startswith("#")]

    title("3.1 Signal pins by edge (abstract LEF)")
    row("Edge", "Pins", "Layers", "Span", "Groups in order", widths=[7, 6, 10, 24, 40])
    edges = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        layer, box = pin["shapes"][0]
        edges.setdefault(pin_edge(box, size), []).append((name, layer, box))
    for edge in ["West", "South", "North", "East", "inside"]:
        if edge not in edges:
            continue
        members = edges[edge]
        along = 1 if edge == "West" else 0
        low = min(box[along] for _, _, box in members)
        high = max(box[along + 2] for _, _, box in members)
        layers = sorted({layer for _, layer, _ in members})
        ranked = sorted(members, key=lambda member: member[2][along])
        groups = []
        for name, _, _ in ranked:
            group = re.sub(r"\[\d+\]$", "", name)
            group = "_".join(group.split("_")[:2]) if group.count("_") > 1 else group
            if not groups or groups[-1] != group:
                groups.append(group)
        axis = "y" if along else "x"
        row(edge, len(members), "/".join(layers), f"{axis} = {low:.3f} to {high:.3f}",
            ", ".join(groups), widths=[7, 6, 10, 24, 40])
    widths = sorted({(layer, round(min(box[2] - box[0], box[3] - box[1]), 3),
                      round(max(box[2] - box[0], box[3] - box[1]), 3))
                     for members in edges.values() for _, layer, box in members})
    for layer, width, depth in widths:
        print(f"{layer}: {width} um wide, {depth} um deep")
    ordered = [name for name in order if name in pins]
    print(f"pin order file lists {len(order)} pins, {len(ordered)} of them in the LEF")
    layer, box = pins["clk"]["shapes"][0]
    print(f"clk on the {pin_edge(box, size)} edge, {layer} at {box}")

    title("3.2 M9 supply straps (abstract LEF)")
    row("Rail", "West edges (um)", "Extent in y (um)", widths=[6, 50, 20])
    for rail in ["VDD", "VSS"]:
        straps = sorted(box for layer, box in pins[rail]["shapes"] if layer == "M9")
        extents = {}
        for box in straps:
            extents.setdefault((box[1], box[3]), []).append(box[0])
        for (bottom, top), lefts in sorted(extents.items(), key=lambda item: -item[0][1]):
            row(rail, ", ".join(f"{left:g}" for left in lefts), f"{bottom:g} to {top:g}", widths=[6, 50, 20])
        print(f"{rail}: {len(straps)} M9 straps {straps[0][2] - straps[0][0]:.2f} um wide, "
              f"{sum(1 for layer, _ in pins[rail]['shapes'] if layer == 'M8')} on M8")


def lef_obstructions(text):
    body = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S).group(1)
    layers = {}
    for line in body.splitlines():
        line = line.strip()
        if line.startswith("LAYER "):
            layer = layers.setdefault(line.split()[1], [])
        elif line.startswith("RECT "):
            layer.append(line)
    return layers


def print_lef_against(build, other):
    title(f"8.2 Abstract LEF against {other}")
    ours, theirs = read(build.view(f"{DESIGN}.lef")), read(other)
    other_pins = lef_pins(theirs)
    pins = [name for name, pin in lef_pins(ours).items() if other_pins.get(name) != pin]
    print(f"{len(pins)} pins differ{': ' + ', '.join(pins[:5]) if pins else ''}")
    obstructions = lef_obstructions(ours), lef_obstructions(theirs)
    layers = [layer for layer in sorted(set(obstructions[0]) | set(obstructions[1]))
              if obstructions[0].get(layer) != obstructions[1].get(layer)]
    print(f"obstructions differ on {', '.join(layers) or 'no layer'}")


# ------------------------------------------------------------------------
# SDC views
# ------------------------------------------------------------------------

def register_name(pin):
    return re.sub(r"\$_\w+/\w+$", "", pin).replace("\\", "")


def print_references(build):
    title("4.2 Reference registers (functional SDC views)")
    row("Corner", "clk", "ring_clk", widths=[7, 54, 36])
    for corner in CORNERS:
        text = read(build.view(f"{DESIGN}_func_{corner}.sdc"))
        found = {}
        for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^}]+)\}\]",
                                     text):
            found.setdefault(clock, set()).add(register_name(pin))
        row(corner, *[" / ".join(sorted(found.get(clock, {"none"}))) for clock in CLOCKS], widths=[7, 54, 36])
        effective = os.path.join(build.signoff, "timing", "func", corner, "effective.sdc")
        if os.path.isfile(effective):
            read_by_signoff = {register_name(pin) for pin in
                               re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", read(effective))}
            same = read_by_signoff == set().union(*found.values())
            print(f"        sign-off's {corner} SDC refers to {'the same' if same else 'other'} registers")


# ------------------------------------------------------------------------
# Liberty models
# ------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def liberty(build, corner, kind=""):
    text = read(build.view(f"{DESIGN}_{corner}{kind}.lib"))
    pins = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.M | re.S):
        name, body = match.groups()
        arcs = []
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc_body = arc.group(1)
            kind = re.search(r"timing_type : (\w+);", arc_body).group(1)
            related = (re.search(r'related_pin : "(\w+)";', arc_body) or [None, None])[1]
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{(.*?)\}", arc_body, re.S):
                table_name, _, table_body = table.groups()
                index = re.search(r'index_1\("([^"]*)"\)', table_body)
                values = numbers(re.search(r'values\("([^"]*)"\)', table_body).group(1))
                tables[table_name] = (numbers(index.group(1)) if index else None, values)
            arcs.append({"kind": kind, "related": related, "tables": tables})
        direction = re.search(r"direction : (\w+);", body).group(1)
        pins[name] = {"direction": direction, "arcs": arcs}
    area = float(re.search(r"^\s*area : ([\d.]+)", text, re.M).group(1))
    return pins, area


def at_load(table, load=LOAD_FF):
    index, values = table
    if index is None:
        return values[0]
    for left in range(len(index) - 1):
        if index[left] <= load <= index[left + 1]:
            share = (load - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    raise ValueError(f"load {load} outside {index}")


# The worst of a group is its largest requirement, over rise and fall
def constraint(pin, kind):
    values = [at_load(table) for arc in pin["arcs"] if arc["kind"] == kind
              for name, table in arc["tables"].items() if name.endswith("_constraint")]
    return max(values) if values else None


def clock_to_output(pin, pick=max):
    values = [at_load(arc["tables"][name]) for arc in pin["arcs"] if arc["kind"] == "rising_edge"
              for name in ("cell_rise", "cell_fall") if name in arc["tables"]]
    return pick(values) if values else None


def grouped(pins, groups, direction):
    for label, member in groups:
        names = [name for name, pin in pins.items() if pin["direction"] == direction and member(name)]
        yield label, names


def related_clock(pins, names):
    return ", ".join(sorted({arc["related"] for name in names for arc in pins[name]["arcs"] if arc["related"]}))


def print_liberty(build, models, early_models):
    title("4.3 Worst setup and hold at each input group (ps, Liberty)")
    row("Inputs", "Clock", *[f"Setup {corner}" for corner in CORNERS], *[f"Hold {corner}" for corner in CORNERS],
        widths=[26, 10] + [9] * 6)
    pins = models["SS"][0]
    for label, names in grouped(pins, INPUT_GROUPS, "input"):
        timed = [name for name in names if constraint(pins[name], "setup_rising") is not None]
        cells = []
        for kind in ("setup_rising", "hold_rising"):
            for corner in CORNERS:
                corner_pins = models[corner][0]
                cells.append(f"{max(constraint(corner_pins[name], kind) for name in timed):.1f}")
        row(f"{label} ({len(timed)} pins)", related_clock(pins, timed), *cells, widths=[26, 10] + [9] * 6)

    title("4.3 Latest clock-to-output at 10 fF (ps, Liberty)")
    row("Outputs", "Clock", *CORNERS, widths=[38, 10, 8, 8, 8])
    for label, names in grouped(pins, OUTPUT_GROUPS, "output"):
        timed = [name for name in names if clock_to_output(pins[name]) is not None]
        cells = [f"{max(clock_to_output(models[corner][0][name]) for name in timed):.1f}" for corner in CORNERS]
        row(f"{label} ({len(timed)} timed pins)", related_clock(pins, timed), *cells, widths=[38, 10, 8, 8, 8])

    title("4.3 Earliest clock-to-output at 10 fF (ps, early Liberty)")
    row("Outputs", "Clock", *CORNERS, widths=[38, 10, 8, 8, 8])
    for label, names in grouped(pins, OUTPUT_GROUPS, "output"):
        timed = [name for name in names if clock_to_output(pins[name]) is not None]
        cells = [f"{min(clock_to_output(early_models[corner][0][name], min) for name in timed):.1f}"
                 for corner in CORNERS]
        row(f"{label} ({len(timed)} timed pins)", related_clock(pins, timed), *cells, widths=[38, 10, 8, 8, 8])

    title("4.4 Insertion delay, rising edge (ps, Liberty)")
    row("Clock", *[f"{corner} {end}" for corner in CORNERS for end in ("min", "max")], widths=[10] + [8] * 6)
    for clock in CLOCKS:
        cells = []
        for corner in CORNERS:
            arcs = {arc["kind"]: arc for arc in models[corner][0][clock]["arcs"]}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                cells.append(f"{at_load(arcs[kind]['tables']['cell_rise']):.1f}")
        row(clock, *cells, widths=[10] + [8] * 6)

    title("8.1 Model area (Liberty)")
    for corner in CORNERS:
        print(f"{corner}: {models[corner][1]:.1f} um2")


# ------------------------------------------------------------------------
# Output arrival files
# ------------------------------------------------------------------------

def arrivals(build, corner):
    text = read(build.view(f"{DESIGN}_{corner}_outputs.txt"))
    means = {clock: float(value) for clock, value in re.findall(r"^# Mean clock arrival of (\w+): ([\d.]+)$", text, re.M)}
    macros = int(re.search(r"^# SRAM pins on a port path: (\d+)$", text, re.M).group(1))
    ports = {}
    for line in text.splitlines():
        if line.strip() and not line.startswith("#"):
            name, early, late = line.split()
            ports[name] = (float(early), float(late))
    return means, macros, ports


def print_arrivals(build, outputs):
    title("4.4 Mean clock arrival (ps, output arrival files)")
    row("Clock", *CORNERS, widths=[10, 8, 8, 8])
    for clock in CLOCKS:
        row(clock, *[f"{outputs[corner][0][clock]:.1f}" for corner in CORNERS], widths=[10, 8, 8, 8])


def print_model_check(build):
    title("4.5 Models against the block (ps, model slack less block slack, make views)")
    for corner in CORNERS:
        text = read(os.path.join(build.views_work, "models", f"{DESIGN}_{corner}.models"))
        for line in re.findall(r"^# ((?:setup|hold) \w+ .*)$", text, re.M):
            print(f"{corner} {line}")


# ------------------------------------------------------------------------
# OpenSTA sessions
# ------------------------------------------------------------------------

def corner_libraries(build, corner):
    libraries = []
    for threshold in ("LVT", "SLVT"):
        libraries += [f"{KIT}/asap7sc7p5t_AO_{threshold}_{corner}_nldm_211120.lib.gz",
                      f"{KIT}/asap7sc7p5t_INVBUF_{threshold}_{corner}_nldm_220122.lib.gz",
                      f"{KIT}/asap7sc7p5t_OA_{threshold}_{corner}_nldm_211120.lib.gz",
                      f"{KIT}/asap7sc7p5t_SIMPLE_{threshold}_{corner}_nldm_211120.lib.gz",
                      os.path.join(build.views_work, "lib", f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib")]
    return libraries + [f"{KIT}/fakeram_256x128.lib"]


def openroad(script, environment):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, script)]
    result = subprocess.run(command, cwd=REPOSITORY, env={**os.environ, **environment},
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(insertion|utilization|FAIL) ", line)]
    if result.returncode or any(line.startswith("FAIL") for line in lines):
        sys.exit(f"{script} failed ({result.returncode}): {' '.join(lines[-3:]) or result.stderr[-400:]}")
    return lines


def print_sessions(build):
    title("4.4 Ends of the insertion delay, without derating (ps, OpenSTA on the routed block)")
    for corner in CORNERS:
        environment = {"FIGURES_ODB": os.path.join(build.results, "6_final.odb"),
                       "FIGURES_SPEF": os.path.join(build.results, "6_final.spef"),
                       "FIGURES_LIBS": " ".join(corner_libraries(build, corner)),
                       "FIGURES_CORNER": corner}
        for line in openroad("integration_figures.tcl", environment):
            fields = line.split()
            if fields[0] == "insertion":
                _, _, clock, end, value, kind, pin = fields
                print(f"{corner} {clock:9} {end} {value:>7} {kind:9} {pin}")


def print_utilization(build):
    title("9 Utilization over the L (cells less fill and decap, over the L core less macros)")
    for stage in ("3_place", "6_final"):
        odb = os.path.join(build.results, f"{stage}.odb")
        for line in openroad("integration_utilization.tcl", {"FIGURES_ODB": odb}):
            print(f"{stage}: {line.split(' ', 1)[1]}")


# ------------------------------------------------------------------------
# Own checks, sign-off and views
# ------------------------------------------------------------------------

def print_clock_report(build):
    title("4.4 Clock report with the sign-off driver (ps)")
    for corner, log in (("SS", "slow"), ("FF", "fast")):
        text = read(os.path.join(build.scripts, "clock_report", f"{log}.log"))
        for clock, flops, figures, skew in re.findall(
                r"^\w+ (\w+) \w+: (\d+) flip-flops, insertion ([\d. /]+) ps \(min / mean / max\), skew ([\d.]+) ps",
                text, re.M):
            print(f"{corner} {clock:9} registers {figures}, skew {skew}, {flops} flip-flops")
        srams = [(float(value), float(lead), name) for name, value, lead in re.findall(
            r"^\w+ clk \w+ SRAM: (\S+) at ([\d.]+) ps, (-?[\d.]+) ps ahead", text, re.M)]
        if srams:
            print(f"{corner} clk       SRAM clock pins {min(srams)[0]:.1f} to {max(srams)[0]:.1f}, "
                  f"lead {min(lead for _, lead, _ in srams):.1f} to {max(lead for _, lead, _ in srams):.1f}")


def print_scan(build):
    title("6 Scan chains (scan shift on the routed block)")
    text = read(os.path.join(build.scripts, "scan_shift", "scan_shift.log"))
    chains = re.findall(r"^PASS chain (\d+): (\d+) flip-flops", text, re.M)
    lengths = {}
    for chain, length in chains:
        lengths.setdefault(int(length), []).append(int(chain))
    for length, members in sorted(lengths.items()):
        print(f"{length} flip-flops: chains {', '.join(str(chain) for chain in members)}")
    print(re.search(r"^scan_shift: .*$", text, re.M).group(0))


def print_signoff(build, report):
    figures = report["figures"]
    items = {(check, item["name"]): item["text"] for check, body in report["checks"].items()
             for item in body["items"]}

    title("7 Static IR drop and power (sign-off run)")
    for rail in ("VDD", "VSS"):
        text = items[("ir", f"drop/{rail}")]
        percent, millivolts = re.match(r"([\d.]+) % .*?, ([\d.]+) mV", text).groups()
        print(f"{rail}: {float(millivolts):.2f} mV, {float(percent):.2f}% of 0.7 V, "
              f"hub share at most {3 - float(percent):.2f}% ({21 - float(millivolts):.2f} mV)")
    print(f"power {figures['power_mw']:.1f} mW, SRAMs {figures['macro_power_mw']:.1f} mW")

    title("4.4 Clock-pin slew at TT (sign-off run)")
    print(items[("clocks", "slew/func/TT")])

    title("9 Cells (sign-off run)")
    print(f"after synthesis {figures['synth_cells'] + MACROS:,} with the {MACROS} SRAM macros, "
          f"routed {figures['placed_cells']:,}")

    title("8.2 Rebuilt check (sign-off run)")
    for (check, name), text in items.items():
        if check == "rebuilt":
            print(f"{name}: {text[:90]}")
    print(f"verdict {report['verdict']}")


def print_view_check(build):
    title("8.2 View check")
    order = check_views.pin_order(os.path.join(REPOSITORY, "flow", "pin_order.txt"))
    context = {"work": build.views_work, "pin_order": os.path.join(REPOSITORY, "flow", "pin_order.txt"),
               "odb": os.path.join(build.results, "6_final.odb"),
               "tech_lef": "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"}
    checks = [("gds", check_views.check_gds), ("lef", check_views.check_lef), ("liberty", check_views.check_liberty),
              ("netlist", check_views.check_netlist), ("spef", check_views.check_spef),
              ("sdc", check_views.check_sdc), ("pin_order", check_views.check_pin_order)]
    for view, check in checks:
        try:
            result = check(build.views, order, context)
        except check_views.Failure as failure:
            result = [("", False, str(failure))]
        except ImportError as error:
            result = [("", False, f"not checked: {error}")]
        if isinstance(result, str):
            result = [("", True, result)]
        for item, passed, text in result:
            print(f"{'PASS' if passed else 'FAIL'} {view} {item}: {text}".replace("  ", " "))


def print_damaged_views(build):
    title("8.2 Views check on damaged views")
    folder = os.path.join(build.views_work, "damaged")
    logs = sorted(name for name in os.listdir(folder) if name.endswith(".log")) if os.path.isdir(folder) else []
    for name in logs:
        damage = name[:-4]
        rejected = re.search(rf"^FAIL {damage.split('-')[0]}\b.*$", read(os.path.join(folder, name)), re.M)
        print(f"{damage}: {'rejected, ' + rejected.group(0) if rejected else 'not rejected'}")
    if not logs:
        print("no damaged views in this build")


def print_view_times(build):
    title("8.2 Time of each view (logs and file times)")
    logs = {}
    for name in sorted(os.listdir(build.views_work)):
        if name.endswith(".log"):
            found = re.search(r" in (\d+) s", read(os.path.join(build.views_work, name)))
            if found:
                logs[name[:-4]] = int(found.group(1))
    groups = {"LEF": [], "Liberty": [], "SDC": []}
    for name, seconds in logs.items():
        key = "LEF" if name.endswith(".lef") else "Liberty" if name.endswith(".lib") else "SDC"
        groups[key].append(seconds)
    for key, values in groups.items():
        if values:
            print(f"{key}: {min(values)} to {max(values)} s ({len(values)} views)")
    times = sorted((os.path.getmtime(os.path.join(build.views, name)), name) for name in os.listdir(build.views))
    first, last = times[0], times[-1]
    stamp = datetime.datetime.fromtimestamp
    print(f"first view {first[1]} at {stamp(first[0]):%H:%M:%S}, last {last[1]} at {stamp(last[0]):%H:%M:%S}, "
          f"{last[0] - first[0]:.0f} s apart")
    starts = sorted((os.path.getmtime(os.path.join(build.views_work, name + ".log")) - seconds, name)
                    for name, seconds in logs.items())
    ends = {name: os.path.getmtime(os.path.join(build.views_work, name + ".log")) for name in logs}
    overlaps = sum(1 for (start, name), (next_start, _) in zip(starts, starts[1:]) if next_start < ends[name] - 1)
    print(f"{overlaps} of {len(starts) - 1} timed views started before the one before them ended")
    signoff_start = min(os.path.getmtime(os.path.join(build.signoff, name)) for name in os.listdir(build.signoff))
    if signoff_start > last[0]:
        print(f"sign-off folder started {signoff_start - last[0]:.0f} s after the last view")


def print_sram_paths(outputs):
    title("10 SRAM pins on a port path (output arrival files)")
    print(", ".join(f"{corner} {outputs[corner][1]}" for corner in CORNERS))


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Print the figures of the integration notes' tables from a build.")
    parser.add_argument("revision", choices=["base", "final"])
    parser.add_argument("build", help="build folder of a flow run")
    parser.add_argument("--lef-against", help="another abstract LEF to compare pins and obstructions with")
    parser.add_argument("--no-sessions", action="store_true",
                        help="leave out the OpenSTA and database figures, which take a few minutes")
    arguments = parser.parse_args()
    build = Build(os.path.abspath(arguments.build), arguments.revision)
    if not os.path.isdir(build.views):
        sys.exit(f"no views folder {build.views}")

    print(f"Figures of the {arguments.revision} revision from {build.folder}")
    models = {corner: liberty(build, corner) for corner in CORNERS}
    early_models = {corner: liberty(build, corner, "_early") for corner in CORNERS}
    outputs = {corner: arrivals(build, corner) for corner in CORNERS}
    report = build.report()

    print_lef(build)
    print_references(build)
    print_liberty(build, models, early_models)
    print_arrivals(build, outputs)
    print_model_check(build)
    print_clock_report(build)
    print_scan(build)
    print_signoff(build, report)
    print_view_check(build)
    if arguments.lef_against:
        print_lef_against(build, arguments.lef_against)
    print_damaged_views(build)
    print_view_times(build)
    print_sram_paths(outputs)
    if not arguments.no_sessions:
        print_sessions(build)
        print_utilization(build)
    return 0


if __name__ == "__main__":
    sys.exit(main())
