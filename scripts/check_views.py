#!/usr/bin/env python3
"""Check uqa's hand-off views against each other and against the block's own port timing."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "scan")

# sky130 layers (the kit's KLayout layer properties): drawing 20, pin 16, label 5
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL, PIN = 5, 16

# Edges and layers of the signal pins (the floorplan's bands)
PIN_RULES = [
    (r"rx_.*|alloc_.*|clk|rst_n", "west", {"met3"}),
    (r"reg_.*", "north", {"met2", "met4"}),
    (r"test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "east", {"met3"}),
]
GRID_LAYERS = {"met4", "met5"}
OBSTRUCTED = ("met1", "met2", "met3", "met4")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tap|fill|decap|diode)\w*")

# Agreement of the model with the block: 20 ps or 2%, whichever is larger
BAR_NS = 0.020
BAR_SHARE = 0.02
OUTPUT_LOAD_PF = 0.020


class Results:
    def __init__(self, report):
        self.report = report
        self.failed = False

    def line(self, text):
        self.report.write(text + "\n")

    def item(self, ok, name, text, failures=()):
        verdict = "PASS" if ok else "FAIL"
        self.failed |= not ok
        print(f"{verdict} {name}: {text}")
        self.line(f"{verdict} {name}: {text}")
        for failure in failures:
            self.line(f"    {failure}")
        for failure in list(failures)[:10]:
            print(f"    {failure}")
        if len(failures) > 10:
            print(f"    ... {len(failures) - 10} more in the report")


# LEF
def read_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None}
    pin = None
    layer = None
    section = None
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rects": []}
            section = "pin"
        elif key == "END" and section == "pin" and len(words) > 1 and pin and words[1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            section = None
        elif key == "OBS":
            section = "obs"
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return macro


def edges_of(rect, size, tolerance=1e-3):
    x0, y0, x1, y1 = rect
    width, height = size
    found = set()
    if abs(x0) < tolerance:
        found.add("west")
    if abs(x1 - width) < tolerance:
        found.add("east")
    if abs(y0) < tolerance:
        found.add("south")
    if abs(y1 - height) < tolerance:
        found.add("north")
    return found


def check_lef(lef, results):
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    failures = []
    for name, pin in sorted(signal.items()):
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            failures.append(f"{name}: no edge rule for this name")
            continue
        _, edge, layers = rule
        shapes = [(layer, rect, edges_of(rect, lef["size"])) for layer, rect in pin["rects"]]
        placed = ", ".join(f"{layer} {'/'.join(sorted(sides)) or 'inside'}" for layer, _, sides in shapes)
        results.line(f"    pin {name}: {placed}")
        if not shapes or not all(layer in layers and edge in sides for layer, _, sides in shapes):
            failures.append(f"{name}: {placed or 'no shape'}, expected {edge} edge on {'/'.join(sorted(layers))}")
    results.item(not failures, "lef pins", f"{len(signal)} signal pins on their edges and layers, "
                 f"{len(failures)} misplaced", failures)

    failures = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            failures.append(f"{name}: no pin")
            continue
        layers = {layer for layer, _ in pin["rects"]}
        counts = ", ".join(f"{layer} {sum(1 for other, _ in pin['rects'] if other == layer)}" for layer in sorted(layers))
        results.line(f"    {name} {pin['use']}: {counts}")
        if pin["use"] != use or not GRID_LAYERS <= layers:
            failures.append(f"{name}: use {pin['use']}, shapes on {counts}; expected {use} on "
                            f"{' and '.join(sorted(GRID_LAYERS))}")
    results.item(not failures, "lef power", "VDD and VSS pins on the grid layers (met4, met5)"
                 if not failures else "power pins missing or off the grid layers", failures)

    width, height = lef["size"]
    failures = []
    shares = []
    for layer in OBSTRUCTED:
        rects = lef["obs"].get(layer, [])
        covered = union_area(rects)
        share = covered / (width * height)
        shares.append(f"{layer} {share:.1%}")
        if not rects:
            failures.append(f"{layer}: no obstruction")
    results.item(not failures, "lef obstructions", "share of the die obstructed: " + ", ".join(shares) +
                 f" (also on {', '.join(sorted(set(lef['obs']) - set(OBSTRUCTED))) or 'no other layer'})", failures)
    return signal


def union_area(rects):
    import klayout.db as db
    region = db.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
    return region.merged().area() / 1e6


# GDS
def read_gds_labels(path):
    import klayout.db as db
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layer_map = db.LayerMap()
    logical = 0
    for number in GDS_LAYERS.values():
        for datatype in (LABEL, PIN):
            layer_map.map(db.LayerInfo(number, datatype), logical, db.LayerInfo(number, datatype))
            logical += 1
    options.layer_map = layer_map
    layout = db.Layout()
    layout.read(str(path), options)
    tops = layout.top_cells()
    top = next((cell for cell in tops if cell.name == "uqa"), None)
    if top is None:
        raise ValueError(f"{path}: no top cell uqa (top cells {[cell.name for cell in tops]})")
    labels = []
    pins = {}
    for name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                point = shape.text_pos
                labels.append((shape.text_string, name, point.x * layout.dbu, point.y * layout.dbu))
        index = layout.find_layer(number, PIN)
        if index is not None:
            pins[name] = db.Region(top.shapes(index))
    return labels, pins, layout.dbu


def check_labels(lef, signal, gds_path, results):
    import klayout.db as db
    labels, pin_shapes, dbu = read_gds_labels(gds_path)
    by_name = {}
    for label in labels:
        by_name.setdefault(label[0], []).append(label)

    failures = []
    for name, pin in sorted(signal.items()):
        matched = None
        for text, layer, x, y in by_name.get(name, []):
            for pin_layer, (x0, y0, x1, y1) in pin["rects"]:
                if layer == pin_layer and x0 <= x <= x1 and y0 <= y <= y1:
                    matched = (layer, x, y)
        if matched is None:
            found = ", ".join(f"{layer} ({x:.3f}, {y:.3f})" for _, layer, x, y in by_name.get(name, [])) or "none"
            failures.append(f"{name}: no label on its layer inside its LEF rectangle (labels: {found})")
            continue
        layer, x, y = matched
        point = db.Point(round(x / dbu), round(y / dbu))
        on_pin = layer in pin_shapes and not pin_shapes[layer].interacting(db.Region(db.Box(point, point).enlarged(1))).is_empty()
        results.line(f"    label {name}: {layer} ({x:.3f}, {y:.3f}), on a {layer}.pin shape: {'yes' if on_pin else 'no'}")
        if not on_pin:
            failures.append(f"{name}: label at {layer} ({x:.3f}, {y:.3f}) lies on no {layer}.pin shape ({GDS_LAYERS[layer]}/{PIN})")
    results.item(not failures, "gds labels", f"{len(signal) - len(failures)} of {len(signal)} LEF signal pins "
                 "have a label of their name on their layer inside their rectangle", failures)

    failures = []
    for text, layer, x, y in labels:
        pin = lef["pins"].get(text)
        if pin is None:
            failures.append(f"label {text} on {layer} at ({x:.3f}, {y:.3f}) has no LEF pin")
        elif pin["use"] in ("POWER", "GROUND") and not any(
                pin_layer == layer and r[0] <= x <= r[2] and r[1] <= y <= r[3] for pin_layer, r in pin["rects"]):
            failures.append(f"label {text} on {layer} at ({x:.3f}, {y:.3f}) lies outside its LEF pin's shapes")
    counts = ", ".join(f"{layer} {sum(1 for label in labels if label[1] == layer)}" for layer in GDS_LAYERS
                       if any(label[1] == layer for label in labels))
    results.item(not failures, "gds label names", f"{len(labels)} labels in the top cell ({counts or 'none'}), "
                 f"{len(failures)} without a LEF pin", failures)


# Liberty
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        if match.group(1):
            continue
        token = match.group(2) or match.group(3) or match.group(4)
        if token:
            yield token


def parse_liberty(path):
    """Groups as (name, args, attributes, children); attributes keep their last value."""
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0

    def group(name, args):
        nonlocal position
        attributes, children = {}, []
        while True:
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[key] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes[key] = values
            else:
                raise ValueError(f"{path}: unexpected token {tokens[position]!r} after {key!r}")

    if tokens[0] != "library":
        raise ValueError(f"{path}: no library group")
    position = 1
    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def model_figures(path):
    """{(kind, port, rf, clock, edge): ns} for the checks and clock-to-output arcs of cell uqa."""
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == ["uqa"]]
    if not cells:
        raise ValueError(f"{path}: no cell uqa")
    figures = {}
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grand for grand in child[3] if grand[0] == "pin")
    kinds = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
             "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
             "rising_edge": ("clock_to_output", "rise"), "falling_edge": ("clock_to_output", "fall")}
    directions = {}
    for pin in pins:
        port = pin[1][0]
        directions[port] = pin[2].get("direction")
        for timing in (child for child in pin[3] if child[0] == "timing"):
            timing_type = timing[2].get("timing_type")
            if timing_type not in kinds:
                continue
            kind, edge = kinds[timing_type]
            clock = timing[2]["related_pin"]
            for table in timing[3]:
                if kind == "clock_to_output" and table[0] in ("cell_rise", "cell_fall"):
                    rf = table[0].split("_")[1]
                    values = numbers(table[2]["values"])
                    axis = numbers(table[2]["index_1"]) if "index_1" in table[2] else [0.0]
                    figures[(kind, port, rf, clock, edge)] = interpolate(axis, values, OUTPUT_LOAD_PF)
                elif kind != "clock_to_output" and table[0] in ("rise_constraint", "fall_constraint"):
                    rf = table[0].split("_")[0]
                    figures[(kind, port, rf, clock, edge)] = numbers(table[2]["values"])[0]
    return figures, directions


def block_figures(path):
    """{derate: {(kind, port, rf, clock, edge): (ns, pin)}} and the (kind, port, rf) without a path."""
    figures = {"constraints": {}, "none": {}}
    missing = {"constraints": set(), "none": set()}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise ValueError(f"{path}: incomplete (no end line)")
    for line in lines:
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8 or words[5] not in figures:
            raise ValueError(f"{path}: unparsed line {line!r}")
        kind, port, rf, clock, edge, derate, value, pin = words
        if value == "none":
            missing[derate].add((kind, port, rf))
        else:
            figures[derate][(kind, port, rf, clock, edge)] = (float(value), pin)
    return figures, missing


def compare_timing(corner, liberty, timing, results, derate):
    model, directions = model_figures(liberty)
    block, missing = block_figures(timing)
    block, missing = block[derate], missing[derate]
    failures = []
    compared = 0
    worst = (0.0, None)
    label = {"none": "model", "constraints": "derates"}[derate]
    for key in sorted(set(model) | set(block)):
        kind, port, rf, clock, edge = key
        if kind == "clock_to_output" and directions.get(port) != "output":
            continue
        name = f"{corner} {port} {kind} {rf} ({clock} {edge})"
        if key not in model:
            text = f"{name}: model has no arc, block {block[key][0]:.3f} ns at {block[key][1]}"
            failures.append(text)
            results.line(f"FAIL {label} {text}")
            continue
        if key not in block:
            text = f"{name}: model {model[key]:.3f} ns, block has no such path"
            failures.append(text)
            results.line(f"FAIL {label} {text}")
            continue
        compared += 1
        own, pin = block[key]
        difference = model[key] - own
        bar = max(BAR_NS, BAR_SHARE * abs(own))
        ok = abs(difference) <= bar
        text = (f"{name}: model {model[key]:.3f} ns, block {own:.3f} ns ({pin}), "
                f"difference {difference * 1000:+.0f} ps, bar {bar * 1000:.0f} ps")
        results.line(f"{'PASS' if ok else 'FAIL'} {label} {text}")
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if not ok:
            failures.append(text)
    for kind, port, rf in sorted(missing):
        if not any(key[:3] == (kind, port, rf) for key in model):
            results.line(f"PASS {label} {corner} {port} {kind} {rf}: no path in the block and no arc in the model")
    terms = ("the block without derates, as write_timing_model times it" if derate == "none"
             else "the block with the constraints' derates")
    summary = (f"{compared} port figures against {terms}, {len(failures)} off by more than the bar"
               + (f", largest difference {worst[0] * 1000:+.0f} ps at {worst[1]}" if worst[1] else ""))
    results.item(not failures and compared > 0, f"{label} {corner}", summary, failures)


# Files
def check_files(views, corners, results):
    expected = ["uqa.gds", "uqa.lef", "uqa.v", "uqa_physical.v"]
    expected += [f"uqa_{mode}.sdc" for mode in MODES]
    expected += [f"uqa_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    results.item(not missing, "files", f"{len(expected) - len(missing)} of {len(expected)} views present",
                 [f"{name}: missing or empty" for name in missing])

    failures = []
    for mode in MODES:
        path = views / f"uqa_{mode}.sdc"
        if path.is_file():
            text = path.read_text()
            clocks = sorted(set(re.findall(r"create_clock -name (\S+)", text)))
            results.line(f"    {path.name}: clocks {' '.join(clocks)}")
            if clocks != ["clk", "reg_clk", "rx_clk"]:
                failures.append(f"{path.name}: clocks {clocks}")
    results.item(not failures, "sdc", "both modes define clk, rx_clk and reg_clk", failures)

    failures = []
    counts = {}
    for name in ("uqa.v", "uqa_physical.v"):
        path = views / name
        if not path.is_file():
            continue
        text = path.read_text()
        if not re.search(r"^module uqa\b", text, re.M):
            failures.append(f"{name}: no module uqa")
        counts[name] = len(re.findall(r"^\s*" + PHYSICAL.pattern + r"\s", text, re.M))
        results.line(f"    {name}: {counts[name]} tap, fill, decap or diode instances")
    if counts.get("uqa.v"):
        failures.append(f"uqa.v: {counts['uqa.v']} physical cells")
    if "uqa_physical.v" in counts and not counts["uqa_physical.v"]:
        failures.append("uqa_physical.v: no physical cells")
    results.item(not failures and len(counts) == 2, "netlists",
                 ", ".join(f"{name} {count} physical cells" for name, count in counts.items()), failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", type=Path)
    parser.add_argument("--lef", type=Path, help="abstract to check instead of VIEWS/uqa.lef")
    parser.add_argument("--liberty-dir", type=Path, help="folder of uqa_CORNER.lib instead of VIEWS")
    parser.add_argument("--timing-dir", default="build/views/check", type=Path,
                        help="folder of port_timing_CORNER.txt from scripts/check_views.tcl")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--only", nargs="+", choices=("files", "layout", "timing"),
                        default=["files", "layout", "timing"])
    parser.add_argument("--report", default="build/views/check/check_views.rpt", type=Path)
    args = parser.parse_args()

    args.report.parent.mkdir(parents=True, exist_ok=True)
    with open(args.report, "w") as report:
        report.write("uqa hand-off views check, written by scripts/check_views.py\n")
        results = Results(report)

        def guarded(name, step):
            try:
                step()
            except Exception as error:
                results.item(False, name, f"could not run: {type(error).__name__}: {error}")

        if "files" in args.only:
            guarded("files", lambda: check_files(args.views, args.corners, results))
        if "layout" in args.only:
            def layout():
                lef = read_lef(args.lef or args.views / "uqa.lef")
                signal = check_lef(lef, results)
                check_labels(lef, signal, args.views / "uqa.gds", results)
            guarded("layout", layout)
        if "timing" in args.only:
            for corner in args.corners:
                liberty = (args.liberty_dir or args.views) / f"uqa_{corner}.lib"
                timing = args.timing_dir / f"port_timing_{corner}.txt"
                for derate in ("none", "constraints"):
                    guarded(f"timing {corner}", lambda: compare_timing(corner, liberty, timing, results, derate))
        print(f"{'FAIL' if results.failed else 'PASS'} views: report {args.report}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
