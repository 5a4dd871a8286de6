# ------------------------------------------------------------------------
# damage_views.py : a view set with one view damaged
# ------------------------------------------------------------------------

import os
import re
import sys

DESIGN = "slider_ioat"


def cut(text, fraction):
    return text[: int(len(text) * fraction)]


def drop_pin(text):
    # One signal pin of the abstract, as if the writer had lost it
    damaged, count = re.subn(r"^  PIN mem_arvalid\n.*?^  END mem_arvalid\n", "", text, flags=re.S | re.M)
    return damaged if count == 1 else None


def obstruct_notch(text):
    # The notch obstructed again on M5, as the routed database marks it
    damaged, count = re.subn(r"^(    LAYER M5 ;\n)", r"\1     RECT  99.9 99.9 199.8 199.8 ;\n", text, count=1, flags=re.M)
    return damaged if count == 1 else None


def square_outline(text):
    # The outline written as the bounding box
    damaged, count = re.subn(r"^     POLYGON  [^;]*;$", "     RECT  0 0 199.8 199.8 ;", text, flags=re.M)
    return damaged if count == 1 else None


def drop_arcs(text):
    # The clock-to-output arcs of one output, leaving the pin itself
    match = re.search(r'^    pin\("ch_rsp_valid"\) \{\n(.*?)^    \}\n', text, re.S | re.M)
    if not match or "timing()" not in match.group(1):
        return None
    body = match.group(1).split("      timing()")[0]
    return text[: match.start(1)] + body + text[match.end(1):]


def faster_output(text):
    # A clock-to-output 20 ps faster at mem_arvalid, the rest of the model kept
    match = re.search(r'^    pin\("mem_arvalid"\) \{\n(.*?)^    \}\n', text, re.S | re.M)
    if not match:
        return None

    def shift(table):
        values = [float(value) - 20.0 for value in table.group(2).split(",")]
        return table.group(1) + ", ".join(f"{value:.5f}" for value in values) + '")'

    body, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"\)',
                          shift, match.group(1))
    if count == 0:
        return None
    return text[: match.start(1)] + body + text[match.end(1):]


def drop_delays(text):
    # The output budget of ring_out_valid
    damaged, count = re.subn(r"^set_output_delay .*\[get_ports \{ring_out_valid\}\]\n", "", text, flags=re.M)
    return damaged if count else None


def swap_pins(text):
    lines = text.splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if not line.startswith("#"))
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    return "".join(lines)


# View, file damaged, how, and whether the file is binary
DAMAGES = {
    "gds":       (f"{DESIGN}.gds", lambda data: cut(data, 0.5), True),
    "lef":       (f"{DESIGN}.lef", drop_pin, False),
    "lef-notch": (f"{DESIGN}.lef", obstruct_notch, False),
    "lef-box":   (f"{DESIGN}.lef", square_outline, False),
    "liberty":   (f"{DESIGN}_TT.lib", drop_arcs, False),
    "model":     (f"{DESIGN}_SS.lib", faster_output, False),
    "netlist":   (f"{DESIGN}.v", lambda text: cut(text, 0.7), False),
    "spef":      (f"{DESIGN}_FF.spef", lambda text: cut(text, 0.9), False),
    "sdc":       (f"{DESIGN}_shift_TT.sdc", drop_delays, False),
    "pin_order": (f"{DESIGN}_pin_order.txt", swap_pins, False),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in DAMAGES:
        print(f"usage: damage_views.py {{{','.join(DAMAGES)}}} GOOD_FOLDER BAD_FOLDER")
        return 2
    view, good, bad = sys.argv[1:]
    name, damage, binary = DAMAGES[view]
    if not os.path.isfile(os.path.join(good, name)):
        print(f"damage_views: no {name} in {good}")
        return 1

    os.makedirs(bad, exist_ok=True)
    for entry in os.listdir(good):
        if entry != name:
            os.symlink(os.path.abspath(os.path.join(good, entry)), os.path.join(bad, entry))

    mode = "b" if binary else ""
    with open(os.path.join(good, name), "r" + mode) as file:
        damaged = damage(file.read())
    if damaged is None:
        print(f"damage_views: {name} has nothing to damage")
        return 1
    with open(os.path.join(bad, name), "w" + mode) as file:
        file.write(damaged)
    print(f"damage_views: {view} damaged in {os.path.join(bad, name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
