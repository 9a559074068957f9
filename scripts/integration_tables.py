#!/usr/bin/env python3
"""Write doc/integration_tables.rst, the generated tables of the integration notes.

The tables carry the figures that move with the layout: outline, pins and
supply straps from the abstract LEF, blockages, clock insertion delay from the
Liberty views, clock arrival at the port registers from the hand-off timing
session, the repeater set's use and tie-offs from the top's netlist, and the
files of each hand-off folder. Everything is read from the hand-off folders
that `make handoff` collects (build/handoff/REVISION/LEVEL).

    python3 scripts/integration_tables.py [--handoff build/handoff] [--out doc/integration_tables.rst]
"""

import argparse
import collections
import os
import re
import sys

LEVELS = ("lewis_rvc", "rvc_bank")
REVISIONS = ("base", "eco")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
# The clock tree path of a view is read at this input transition.
CLOCK_TRANSITION_PS = 20.0


# LEF

def read_lef(path):
    """Return size, pins {name: (direction, use, [(layer, x0, y0, x1, y1)])} and obstructions."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", "", []]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = (layer,) + tuple(float(value) for value in words[1:5])
                if pin:
                    pins[pin][2].append(rect)
                elif in_obs:
                    obstructions.append(rect)
    return size, pins, obstructions


def side_of(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    if x0 <= 0.001:
        return "west"
    if x1 >= width - 0.001:
        return "east"
    if y0 <= 0.001:
        return "south"
    if y1 >= height - 0.001:
        return "north"
    return "area"


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_groups(pins, size):
    """Signal pins by side and bus: {side: {bus: [(along, index, layer)]}}."""
    sides = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, (direction, use, rects) in pins.items():
        if use in ("POWER", "GROUND") or not rects:
            continue
        rect = rects[0]
        side = side_of(rect, size)
        along = (rect[1] + rect[3]) / 2 if side in ("south", "north", "area") else (rect[2] + rect[4]) / 2
        bus, index = bus_of(name)
        sides[side][bus].append((along, index, rect[0], direction))
    return sides


def order_words(entries, side):
    """How a bus's bits run along its edge."""
    indexed = sorted((along, index) for along, index, *_ in entries if index is not None)
    if len(indexed) < 2:
        return ""
    indices = [index for _, index in indexed]
    if indices == sorted(indices):
        return "ascending " + ("eastwards" if side in ("south", "north", "area") else "northwards")
    if indices == sorted(indices, reverse=True):
        return "ascending " + ("westwards" if side in ("south", "north", "area") else "southwards")
    return "interleaved"


def pin_table(pins, size, sides_wanted):
    sides = pin_groups(pins, size)
    rows = []
    for side in sides_wanted:
        if side not in sides:
            continue
        groups = sides[side]
        # North to south on the long edges, west to east on the short ones.
        descending = side in ("west", "east")
        for bus in sorted(groups, key=lambda bus: max(e[0] for e in groups[bus]) if descending
                          else min(e[0] for e in groups[bus]), reverse=descending):
            entries = groups[bus]
            layers = sorted({entry[2] for entry in entries}, key=SIGNAL_LAYERS.index)
            low = min(entry[0] for entry in entries)
            high = max(entry[0] for entry in entries)
            directions = sorted({entry[3].lower() for entry in entries})
            span = f"{high:.2f} to {low:.2f}" if descending else f"{low:.2f} to {high:.2f}"
            name = f"``{bus}``" + (f" [{len(entries)}]" if entries[0][1] is not None else "")
            rows.append([side, name, "/".join(directions), ", ".join(layers), span, order_words(entries, side)])
    return rows


def supply_table(pins, size):
    rows = []
    for name, (direction, use, rects) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        by_layer = collections.defaultdict(list)
        for rect in rects:
            by_layer[rect[0]].append(rect)
        for layer in sorted(by_layer, key=lambda layer: SIGNAL_LAYERS.index(layer) if layer in SIGNAL_LAYERS else 99):
            pieces = by_layer[layer]
            inner = [rect for rect in pieces if side_of(rect, size) == "area"]
            edge = len(pieces) - len(inner)
            if inner:
                # Upright straps, cut into pieces in a bank's abstract: join pieces by x.
                straps = collections.defaultdict(list)
                for _, x0, y0, x1, y1 in inner:
                    straps[(round(x0, 3), round(x1, 3))].append((y0, y1))
                upright = all(max(y1 for _, y1 in spans) - min(y0 for y0, _ in spans) > (x1 - x0)
                              for (x0, x1), spans in straps.items())
                if upright:
                    centres = sorted((x0 + x1) / 2 for x0, x1 in straps)
                    widths = sorted({round(x1 - x0, 3) for x0, x1 in straps})
                    y_low = min(y0 for spans in straps.values() for y0, _ in spans)
                    y_high = max(y1 for spans in straps.values() for _, y1 in spans)
                    what = (f"{len(straps)} upright straps, {'/'.join(f'{w:g}' for w in widths)} um wide, "
                            f"y {y_low:.2f} to {y_high:.2f}, centres at x = "
                            + ", ".join(f"{x:.2f}" for x in centres))
                    if len(inner) > len(straps):
                        what += f" (each cut into pieces, {len(inner)} in all)"
                else:
                    what = f"{len(inner)} shapes inside the outline"
                rows.append([f"``{name}``", layer, what])
            if edge:
                rows.append([f"``{name}``", layer, f"{edge} ends of rails or straps at the outline (abutment only)"])
    return rows


def obstruction_table(obstructions, size):
    area = size[0] * size[1]
    by_layer = collections.defaultdict(list)
    for rect in obstructions:
        by_layer[rect[0]].append(rect)
    rows = []
    for layer in SIGNAL_LAYERS:
        if layer not in by_layer:
            continue
        covered = sum((x1 - x0) * (y1 - y0) for _, x0, y0, x1, y1 in by_layer[layer])
        share = min(100.0, 100.0 * covered / area)
        rows.append((layer, len(by_layer[layer]), share))
    return rows


# LIBERTY

def clock_tree_paths(path):
    """{pin: {'min': (rise, fall), 'max': (rise, fall)}} at CLOCK_TRANSITION_PS, and the nominal conditions."""
    templates = {}
    text = open(path).read()
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    conditions = {key: float(value) for key, value in
                  re.findall(r"nom_(voltage|temperature)\s*:\s*([-0-9.]+)", text)}
    found = {}
    for timing in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", text):
        pin = re.findall(r'pin\("?([\w\[\]]+)"?\)\s*\{', text[max(0, timing.start() - 20000):timing.start()])
        if not pin:
            continue
        values = []
        group = text[timing.end():timing.end() + 2000]
        for edge in ("cell_rise", "cell_fall"):
            table = re.search(edge + r'\((\w+)\)\s*\{\s*values\("([^"]*)"\)', group)
            if not table:
                values.append(None)
                continue
            points = [float(value) for value in table.group(2).split(",")]
            values.append(interpolate(templates.get(table.group(1), []), points, CLOCK_TRANSITION_PS))
        found.setdefault(pin[-1], {})[timing.group(1)] = values
    return found, conditions


def interpolate(index, values, x):
    if len(index) != len(values) or not index:
        return values[0] if values else None
    for position in range(1, len(index)):
        if x <= index[position]:
            x0, x1 = index[position - 1], index[position]
            y0, y1 = values[position - 1], values[position]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


# HAND-OFF TIMING SESSION

def port_clocks(path):
    """[(clock, corner, registers, earliest, mean, latest, spread, offset)] from LEVEL_MODE.clocks.txt."""
    rows = []
    if not os.path.exists(path):
        return rows
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        rows.append((words[0], words[1], int(words[2])) + tuple(float(word) for word in words[3:8]))
    return rows


# NETLIST

def read_instances(path):
    """{instance: (cell, {pin: [nets, most significant bit first]})} of a flat Verilog netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [net.strip() for net in expression.strip("{}").split(",")]
            else:
                nets = [expression] if expression else []
            pins[pin] = nets
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


OUTPUT_PINS = {"Y", "L", "H", "QN", "Q", "CON", "SN", "GCLK"}


def repeater_use(path):
    """Per bank instance and repeater field: bits, bits driven by the top, bits tied, outputs with a load.

    A tied input is one whose driver, through buffers, is a tie cell. Also
    returns how the tied inputs are driven: {(tie cell count, loads per tie, buffer cells): ...}.
    """
    instances = read_instances(path)
    banks = sorted(name for name, (cell, _) in instances.items() if cell == "rvc_bank")
    driver = {}
    loads = collections.Counter()
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            bank_output = cell == "rvc_bank" and (pin.endswith("_out") or pin.startswith(("rsp_", "pres_", "scan_out")))
            for net in nets:
                if pin in OUTPUT_PINS or bank_output:
                    driver[net] = name
                else:
                    loads[net] += 1
    rows = []
    ties = collections.Counter()
    buffers = collections.Counter()
    for bank in banks:
        pins = instances[bank][1]
        for field in ("thru_away", "thru_toward"):
            inputs = pins.get(f"{field}_in", [])
            outputs = pins.get(f"{field}_out", [])
            tied = 0
            for net in inputs:
                chain = []
                for _ in range(4):
                    source = driver.get(net)
                    if source is None:
                        break
                    cell, source_pins = instances[source]
                    if cell.startswith("TIE"):
                        tied += 1
                        ties[source] += 1
                        for buffer in chain:
                            buffers[buffer] += 1
                        break
                    if not cell.startswith("BUF") or "A" not in source_pins:
                        break
                    chain.append(cell)
                    net = source_pins["A"][0]
            used_outputs = sum(1 for net in outputs if net and loads[net] > 0)
            rows.append([f"``{bank}``", f"``{field}``", len(inputs), len(inputs) - tied, tied, used_outputs])
    shares = collections.Counter(ties.values())
    return rows, len(ties), shares, buffers


# RST

def table(header, rows, widths=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def manifest_line(folder, prefix):
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.exists(path):
        return ""
    for line in open(path):
        if line.strip().startswith(prefix):
            return line.strip()
    return ""


def manifest_digest(folder, name):
    """The SHA-256 that MANIFEST.txt gives for one file of the folder."""
    lines = open(os.path.join(folder, "MANIFEST.txt")).read().splitlines()
    for position, line in enumerate(lines):
        if line.strip() == name:
            for following in lines[position + 1:position + 4]:
                match = re.search(r"sha256 ([0-9a-f]+)", following)
                if match:
                    return match.group(1)
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    args = parser.parse_args()

    folder = {(revision, level): os.path.join(args.handoff, revision, level)
              for revision in REVISIONS for level in LEVELS}
    missing = [path for path in folder.values() if not os.path.exists(os.path.join(path, "MANIFEST.txt"))]
    if missing:
        sys.exit("integration_tables.py: no hand-off folder at " + ", ".join(missing) + "; run make handoff")

    out = [
        ".. GENERATED FILE: written by scripts/integration_tables.py from the hand-off folders",
        "   (make handoff, then make integration-tables). Do not edit; change the layout or the script.",
        "",
    ]

    # SOURCES
    out += ["Builds read", "-----------", ""]
    out += ["Each folder's ``MANIFEST.txt`` names the commit it was collected at and the make stage of",
            "each file with the hash of that stage's inputs. A DEF's SHA-256 ties the folder to the",
            "sign-off runs that read the same DEF (their ``report.json`` lists their inputs' SHA-256).", ""]
    rows = []
    for (revision, level), path in folder.items():
        commit = manifest_line(path, "Collected by").rsplit(" ", 1)[-1]
        layout = manifest_line(path, "layout").split(None, 1)[-1].split(";")[0]
        rows.append([revision, f"``{level}``", commit, layout, manifest_digest(path, f"{level}.def")[:12]])
    out += table(["Revision", "Level", "Commit", "Layout stage", "DEF SHA-256"], rows) + [""]

    # OUTLINE AND PINS OF THE TOP
    def same_abstract(level):
        """Whether both revisions' LEFs give the same outline, pins and supply pins."""
        views = [read_lef(os.path.join(folder[(revision, level)], f"{level}.lef")) for revision in REVISIONS]
        return all(view[0] == views[0][0] and view[1] == views[0][1] for view in views[1:])

    size, pins, obstructions = read_lef(os.path.join(folder[("base", "lewis_rvc")], "lewis_rvc.lef"))
    supply = supply_table(pins, size)
    out += ["Outline and supply pins of ``lewis_rvc``", "----------------------------------------", ""]
    out += [f"Outline {size[0]:g} x {size[1]:g} um ({size[0] * size[1]:,.1f} um2), from ``lewis_rvc.lef`` of the "
            f"base revision. The ECO revision's abstract has "
            + ("the same outline, pins and supply pins." if same_abstract("lewis_rvc")
               else "a different outline or pins: see its LEF."),
            ""]
    out += table(["Net", "Layer", "Pin shapes"], supply) + [""]

    out += ["Signal pins of ``lewis_rvc``", "----------------------------", ""]
    out += ["Positions in um along the edge: y on the west and east edges (north end first), x on the south",
            "edge. Groups are listed in the order in which they meet the edge, north to south or west to east.", ""]
    out += table(["Edge", "Pins", "Dir.", "Layers", "Span (um)", "Bit order"],
                 pin_table(pins, size, ("west", "east", "south", "north", "area"))) + [""]

    out += ["Blockages", "---------", ""]
    rows = []
    for level in LEVELS:
        level_size, _, level_obstructions = read_lef(os.path.join(folder[("base", level)], f"{level}.lef"))
        for layer, count, share in obstruction_table(level_obstructions, level_size):
            rows.append([f"``{level}``", layer, count, f"{share:.0f}%"])
    out += ["Blockages of each abstract (base revision): the share of the outline that its OBS shapes cover",
            "on each routing layer. Pins and supply straps stand in gaps of these shapes.", ""]
    out += table(["Level", "Layer", "OBS shapes", "Outline covered"], rows) + [""]

    # BANK PINS
    size_bank, pins_bank, _ = read_lef(os.path.join(folder[("base", "rvc_bank")], "rvc_bank.lef"))
    out += ["Pins of ``rvc_bank``", "--------------------", ""]
    out += [f"Outline {size_bank[0]:g} x {size_bank[1]:g} um, from ``rvc_bank.lef`` of the base revision; the ECO",
            "revision's abstract has " + ("the same outline, pins and supply pins." if same_abstract("rvc_bank")
                                          else "a different outline or pins: see its LEF.")
            + " The repeater pins (``thru_*``) are area pins inside the outline; the others stand on the",
            "south edge.", ""]
    out += table(["Edge", "Pins", "Dir.", "Layers", "Span (um)", "Bit order"],
                 pin_table(pins_bank, size_bank, ("south", "west", "east", "north", "area"))) + [""]
    out += table(["Net", "Layer", "Pin shapes"], supply_table(pins_bank, size_bank)) + [""]

    # CLOCKS
    out += ["Clock insertion delay and skew at the ports", "-------------------------------------------", ""]
    out += [f"Insertion delay: the clock tree path of each Liberty view (``min_clock_tree_path`` and",
            f"``max_clock_tree_path`` of the clock pin, rising edge, at {CLOCK_TRANSITION_PS:g} ps input transition).",
            "Port registers: the clock arrival at the registers that a port reaches through combinational",
            "cells alone, midway between early and late, as the hand-off timing session of the func mode",
            "found it (``LEVEL_func.clocks.txt``). Spread is the latest less the earliest; off mean is the",
            "largest distance of one of them from the mean, which is how sign-off's port skew counts.",
            "All times in ps.", ""]
    rows = []
    for revision in REVISIONS:
        for level in LEVELS:
            path = folder[(revision, level)]
            arrivals = {(clock, corner): rest for clock, corner, *rest in port_clocks(
                os.path.join(path, f"{level}_func.clocks.txt"))}
            for corner, label in CORNERS:
                paths, conditions = clock_tree_paths(os.path.join(path, f"{level}_{corner}.lib"))
                for clock in sorted(paths):
                    tree = paths[clock]
                    low = tree.get("min", [None])[0]
                    high = tree.get("max", [None])[0]
                    key = (clock, {"slow": "ss", "typical": "tt", "fast": "ff"}[corner])
                    if key in arrivals:
                        count, earliest, mean, latest, spread, offset = arrivals[key]
                        port = [count, f"{earliest:.1f} / {mean:.1f} / {latest:.1f}", f"{spread:.1f}", f"{offset:.1f}"]
                    else:
                        port = ["", "", "", ""]
                    rows.append([revision, f"``{level}``", f"``{clock}``",
                                 f"{label} {conditions.get('voltage', 0):.2f} V {conditions.get('temperature', 0):g} C",
                                 f"{low:.1f}" if low is not None else "", f"{high:.1f}" if high is not None else ""]
                                + port)
    out += table(["Rev.", "Level", "Clock", "Corner", "Tree min", "Tree max", "Port regs",
                  "Earliest / mean / latest", "Spread", "Off mean"], rows) + [""]

    # REPEATERS
    out += ["Repeater set in the top", "-----------------------", ""]
    for revision in REVISIONS:
        rows, tie_cells, shares, buffers = repeater_use(os.path.join(folder[(revision, "lewis_rvc")], "lewis_rvc.v"))
        tied = sum(row[4] for row in rows)
        if revision == "base":
            base_rows = rows
            sharing = ("each serving one input" if set(shares) == {1} else
                       ", ".join(f"{count:,} serving {loads} input{'s' if loads > 1 else ''}"
                                 for loads, count in sorted(shares.items())))
            through = ", ".join(f"{count:,} ``{cell}``" for cell, count in buffers.most_common())
            out += ["Use of each bank's repeater bits in the top's final netlist (base revision): inputs that a",
                    "net of the top drives, inputs tied low (a tie cell, directly or through buffers), and",
                    "outputs that reach a load of the top.", "",
                    f"The {tied:,} tied inputs hang from {tie_cells:,} tie cells ({sharing}), "
                    + (f"through {through} between tie cell and input." if through else "directly."), ""]
            out += table(["Bank", "Field", "Bits", "Driven", "Tied low", "Outputs used"], rows) + [""]
        else:
            out += ["The ECO revision's netlist has " +
                    ("the same use of every bank's repeater bits." if rows == base_rows
                     else "a different use of the repeater bits: " + "; ".join(
                         f"{row[0]} {row[1]} {row[3]} driven, {row[4]} tied" for row in rows) + "."), ""]

    # FILES
    out += ["Size of each folder", "-------------------", ""]
    out += ["Each folder's ``MANIFEST.txt`` lists every file with what it is, its size and its SHA-256.",
            "The three SPEF files of a folder are one file under three names, counted once here.", ""]
    rows = []
    for (revision, level), path in folder.items():
        names = sorted(os.listdir(path))
        sizes = {name: os.path.getsize(os.path.join(path, name)) for name in names}
        inodes = {os.stat(os.path.join(path, name)).st_ino: sizes[name] for name in names}
        rows.append([revision, f"``{level}``", len(names), f"{sum(inodes.values()) / 1e6:,.0f}",
                     f"{sizes.get(f'{level}.gds', 0) / 1e6:,.0f}", f"{sizes.get(f'{level}_slow.spef', 0) / 1e6:,.0f}",
                     f"{sizes.get(f'{level}.odb', 0) / 1e6:,.0f}"])
    out += table(["Rev.", "Level", "Files", "MB in all", "GDS MB", "SPEF MB", "Database MB"], rows) + [""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
