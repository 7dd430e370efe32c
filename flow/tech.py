#!/usr/bin/env python3
"""Technology set-up for the uqa flow, built from the installed sky130A kit."""

import argparse
import os
import re
import statistics
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIB = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%s.lib"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAM_DIR = f"{PDK}/sky130A/libs.ref/sky130_sram_macros"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
RCX_RULES = f"{PDK}/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"
# Sign-off extracts every corner with the via resistances of the nominal LEF
TECH_LEF = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
RC_FIT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layer_rc_fit.tcl")
CORNER_RULES = {"slow": "max", "fast": "min"}
PLATFORM_CONFIG = f"{FLOW_HOME}/platforms/sky130hd/config.mk"

# Routing layers as OpenRCX numbers them (li1 is 1), with width and pitch
# from the platform's technology LEF and track set-up.
LAYERS = {
    "li1": (1, 0.17, 0.46),
    "met1": (2, 0.14, 0.34),
    "met2": (3, 0.14, 0.46),
    "met3": (4, 0.30, 0.68),
    "met4": (5, 0.30, 0.92),
    "met5": (6, 1.60, 3.40),
}
VIAS = ["mcon", "via", "via2", "via3", "via4"]

# Share of the neighbouring tracks taken in a routed block, for the fit
TRACK_OCCUPANCY = 0.5

# Reference point for comparing cell delays: input slew and load
REFERENCE_SLEW = 0.08
REFERENCE_LOAD = 0.004

# Hold buffers are at least this much slower than the median plain buffer at
# the fast corner, and clock cells at most this far apart in rise and fall
HOLD_DELAY_RATIO = 1.5
CLOCK_IMBALANCE = 0.25

# Setup margin components in ns, by stage (see the flow document), with
# their evidence from scripts/estimate_margins.py (make estimate-margins) on
# r17's detailed route of the frozen netlist, timed with the table fitted to
# r18's final route. Each margin covers the 90th percentile of the optimism
# over the endpoints that the stage sees at 0 to 1 ns, and the stage slack
# that the stage gave each endpoint failing with extraction.
MARGIN_PARTS = {
    #            skew   wire RC  legalize  hold fix
    "place":    ((0.40,  0.20,    0.05,     0.05),
                 "90th percentiles of ideal less propagated clocks (0.39) and of the whole (0.58); "
                 "the failing endpoints had at most +0.61"),
    "cts":      ((0.00,  0.25,    0.05,     0.05),
                 "90th percentile of the Steiner estimate, 0.23; the failing endpoints had at most +0.21"),
    "grt":      ((0.00,  0.12,    0.00,     0.03),
                 "worst of the guide estimate, 0.12; the failing endpoints had at most -0.48"),
    "drt":      ((0.00,  0.03,    0.00,     0.00),
                 "not measured; the stage extracts as sign-off does"),
}


def parse_liberty(path):
    """Cells of a Liberty file: area, attributes, pins and the first delay arc."""
    cells = {}
    cell = pin = table = None
    depth = cell_depth = pin_depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": {}, "area": 0.0, "attrs": set(),
                    "rise": None, "fall": None}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text)
            if match and pin is None:
                pin = {"direction": None, "function": None, "clock": False}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
            match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                key, value = match.groups()
                if key == "area" and pin is None:
                    cell["area"] = float(value)
                elif key in ("dont_use", "dont_touch") and value == "true":
                    cell["attrs"].add(key)
                elif key == "clock_gating_integrated_cell":
                    cell["attrs"].add("icg")
                elif key == "three_state":
                    cell["attrs"].add("tristate")
                elif pin is not None and key in ("direction", "function"):
                    pin[key] = value
                elif pin is not None and key == "max_capacitance":
                    pin["max_capacitance"] = float(value)
                elif pin is not None and key == "clock" and value == "true":
                    pin["clock"] = True
            match = re.match(r'(cell_rise|cell_fall)\s*\(', text)
            if match and pin is not None and cell[match.group(1)[5:]] is None:
                table = {"kind": match.group(1)[5:], "index": [], "values": []}
            if table is not None:
                index = re.match(r'index_[12]\s*\(\s*"([^"]*)"', text)
                if index:
                    table["index"].append([float(v) for v in index.group(1).split(",")])
                if text.startswith("values") or (table["values"] and text.startswith('"')):
                    row = re.search(r'"([^"]*)"', text)
                    table["values"].append([float(v) for v in row.group(1).split(",")])
                    if not text.rstrip("\\ ").endswith(","):
                        cell[table["kind"]] = table
                        table = None
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def lookup(table, slew, load):
    """Bilinear interpolation in a delay table."""
    slews, loads = table["index"]
    values = table["values"]

    def bracket(axis, x):
        for i in range(len(axis) - 1):
            if x <= axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(slews, slew), bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * tl
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * tl
    return low + (high - low) * ts


def single_stage(cell, function):
    """True for a one-input cell whose output function is the input (or its inverse)."""
    inputs = [n for n, p in cell["pins"].items() if p["direction"] == "input"]
    outputs = [p for p in cell["pins"].values() if p["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "tristate" in cell["attrs"]:
        return False
    expected = function.replace("A", inputs[0])
    return outputs[0]["function"] and outputs[0]["function"].replace(" ", "") in (expected, f"({expected})")


def platform_dont_use():
    text = open(PLATFORM_CONFIG).read().replace("\\\n", " ")
    names = []
    for match in re.finditer(r"DONT_USE_CELLS\s*\+?=\s*(.*)", text):
        names += match.group(1).split()
    return names


def fit_layer(rules, number, width, pitch):
    """Capacitance (pF/um) and resistance (kohm/um) of a minimum-width wire."""
    below = f"Metal {number} OVER {number - 1} UNDER {number + 1}"
    over = f"Metal {number} OVER {number - 1}"
    for key in (below, over, f"Metal {number} OVER 0"):
        table = rules.get(key)
        if table:
            break
    table = [row for row in table if abs(row[0]) > 0]
    near = min(table, key=lambda row: abs(row[0] - (pitch - width)))
    far = table[-1]
    # Each side has a neighbour one track away for TRACK_OCCUPANCY of the
    # length and none for the rest, and coupling counts once to ground.
    packed = near[2] + 2 * near[1]
    alone = far[2] + 2 * far[1]
    capacitance = TRACK_OCCUPANCY * packed + (1 - TRACK_OCCUPANCY) * alone
    return capacitance, near[3], key


def read_rules(path):
    rules = {}
    key = None
    for line in open(path):
        text = line.strip()
        if text.startswith("Metal") and "RESOVER" not in text and "WIDTH" not in text:
            words = text.split()
            if len(words) >= 4 and words[3].isdigit():
                key = text
                rules[key] = []
                continue
        if text.startswith("Metal"):
            key = None
            continue
        if key and re.match(r"^[\d.]+ [\d.e+-]+ [\d.e+-]+ [\d.e+-]+$", text):
            rules[key].append([float(v) for v in text.split()])
        if text.startswith("END DIST"):
            key = None
    return rules


def via_resistances(path):
    found = {}
    layer = None
    for line in open(path):
        match = re.match(r"LAYER (\S+)\s*$", line.strip())
        if match:
            layer = match.group(1)
        match = re.match(r"RESISTANCE ([\d.]+) ;", line.strip())
        if match and layer in VIAS:
            found[layer] = float(match.group(1))
    return found


def kit_rc(corner):
    """Per-layer RC from the corner's extraction rules and the via resistances,
    in ohm/um, fF/um and ohm."""
    rules = read_rules(RCX_RULES.replace(".max.calibre", f".{CORNER_RULES[corner]}.calibre"))
    layers = {}
    for layer, (number, width, pitch) in LAYERS.items():
        capacitance, resistance, source = fit_layer(rules, number, width, pitch)
        layers[layer] = (resistance * 1000, capacitance * 1000, source)
    vias = via_resistances(TECH_LEF)
    missing = [via for via in VIAS if via not in vias]
    if missing:
        sys.exit(f"tech: no resistance for {' '.join(missing)} in {TECH_LEF}")
    return layers, vias


def read_fit(corner, path=RC_FIT):
    """set_layer_rc values of one corner of the committed fit, in ohm/um, fF/um and ohm."""
    layers, vias = {}, {}
    for number, line in enumerate(open(path), 1):
        text = line.split(";#")[0].strip()
        if not text or text.startswith("#") or text.startswith("set_wire_rc"):
            continue
        words = text.split()
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] != "set_layer_rc" or len(words) % 2 == 0:
            sys.exit(f"tech: {path}:{number}: unparsed line: {text}")
        if options.get("-corner") != corner:
            continue
        if "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]) * 1000, float(options["-capacitance"]) * 1000)
        elif "-via" in options:
            vias[options["-via"]] = float(options["-resistance"]) * 1000
    missing = [name for name in LAYERS if name not in layers] + [name for name in VIAS if name not in vias]
    if missing:
        sys.exit(f"tech: {path} has no {corner} value for {' '.join(missing)}")
    return layers, vias


def fit_method(path=RC_FIT):
    """The comment lines of the fit's header, which name its source and method."""
    lines = []
    for line in open(path):
        if not line.startswith("#"):
            break
        if not line.startswith("# Generated"):
            lines.append(line.rstrip("\n"))
    return lines


def layer_rc_lines(corner):
    """The fitted table of a corner. At the slow corner a fitted value under
    the kit's is held at the kit's, so that the fit only tightens the estimate."""
    kit_layers, kit_vias = kit_rc(corner)
    fit_layers, fit_vias = read_fit(corner)
    option = f"-corner {corner} "
    lines = []
    for layer in LAYERS:
        kit_r, kit_c, _ = kit_layers[layer]
        fit_r, fit_c = fit_layers[layer]
        resistance, capacitance = fit_r, fit_c
        notes = []
        if corner == "slow" and fit_r < kit_r * (1 - 1e-3):
            resistance = kit_r
            notes.append("R held at the kit's")
        if corner == "slow" and fit_c < kit_c * (1 - 1e-3):
            capacitance = kit_c
            notes.append("C held at the kit's")
        if abs(fit_r / kit_r - 1) < 1e-3 and abs(fit_c / kit_c - 1) < 1e-3:
            notes.append("the kit's")
        note = ", ".join(notes) or f"kit {kit_r:.4f} ohm/um {kit_c:.4f} fF/um"
        lines.append((option, f"-layer {layer} -capacitance {capacitance / 1000:.4e} "
                      f"-resistance {resistance / 1000:.4e}", note))
    for via in VIAS:
        resistance, note = fit_vias[via], f"kit {kit_vias[via]:.3f} ohm"
        if abs(resistance / kit_vias[via] - 1) < 1e-3:
            note = "the kit's"
        elif corner == "slow" and resistance < kit_vias[via]:
            resistance, note = kit_vias[via], "held at the kit's"
        lines.append((option, f"-via {via} -resistance {resistance / 1000:.4e}", note))
    return lines


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    out = parser.parse_args().out
    os.makedirs(out, exist_ok=True)
    header = "# Generated by flow/tech.py from the sky130A kit; do not edit.\n"

    libs = {corner: parse_liberty(CELL_LIB % corner) for corner in CORNERS}
    names = sorted(libs["tt_025C_1v80"])
    if not names or any(len(cells) < 400 for cells in libs.values()):
        sys.exit("tech: a cell Liberty file parsed to fewer than 400 cells")

    # Don't-use list
    reasons = {}
    for name in platform_dont_use():
        reasons.setdefault(name, "platform: probe or low-power cell")
    for corner, cells in libs.items():
        for name in names:
            if name not in cells:
                reasons.setdefault(name, f"no {corner} view")
            elif cells[name]["attrs"] & {"dont_use"}:
                reasons.setdefault(name, f"dont_use in {corner}")
    tt = libs["tt_025C_1v80"]
    ff = libs["ff_n40C_1v95"]
    for name in names:
        if "tristate" in tt[name]["attrs"]:
            reasons.setdefault(name, "three-state output")

    # Buffers, inverters, delay cells
    buffers = [n for n in names if single_stage(tt[n], "A") and tt[n]["rise"]]
    inverters = [n for n in names if single_stage(tt[n], "!A") and tt[n]["rise"]]
    delay = {n: max(lookup(ff[n]["rise"], REFERENCE_SLEW, REFERENCE_LOAD),
                    lookup(ff[n]["fall"], REFERENCE_SLEW, REFERENCE_LOAD)) for n in buffers}
    typical = statistics.median(delay[n] for n in buffers if "__buf_" in n)
    small = statistics.median(tt[n]["area"] for n in buffers if "__buf_" in n)
    hold_buffers = sorted((n for n in buffers if delay[n] >= HOLD_DELAY_RATIO * typical
                           and tt[n]["area"] <= small and n not in reasons), key=lambda n: delay[n])

    # Clock cells: balanced buffers and inverters of the clock footprint,
    # compared at a quarter of their own load limit
    def imbalance(name):
        output = next(p for p in tt[name]["pins"].values() if p["direction"] == "output")
        load = 0.25 * output.get("max_capacitance", 4 * REFERENCE_LOAD)
        rise = lookup(tt[name]["rise"], REFERENCE_SLEW, load)
        fall = lookup(tt[name]["fall"], REFERENCE_SLEW, load)
        return abs(rise - fall) / (0.5 * (rise + fall))

    clock_buffers = [n for n in buffers if "__clkbuf_" in n and n not in reasons
                     and n not in hold_buffers and imbalance(n) < CLOCK_IMBALANCE]
    clock_inverters = [n for n in inverters if "__clkinv_" in n and n not in reasons and imbalance(n) < CLOCK_IMBALANCE]
    clock_gates = [n for n in names if "icg" in tt[n]["attrs"] and n not in reasons]

    # Synthesis also leaves out what only the clock tree and hold repair use
    synth_only = {n: "clock tree only" for n in clock_buffers + clock_inverters + clock_gates}
    synth_only.update({n: "hold repair only" for n in hold_buffers})
    for name in buffers + inverters:
        if "__clk" in name and name not in reasons:
            synth_only.setdefault(name, "clock footprint")

    write(f"{out}/dont_use.txt", header + "".join(
        f"{n}  # {r}\n" for n, r in sorted(reasons.items())))
    write(f"{out}/synth_dont_use.txt", header + "".join(
        f"{n}  # {r}\n" for n, r in sorted({**synth_only, **reasons}.items())))
    write(f"{out}/clock_cells.txt", header + "".join(
        f"{n}  # {kind}\n" for kind, group in (("buffer", clock_buffers), ("inverter", clock_inverters),
                                              ("gate", clock_gates)) for n in group))
    write(f"{out}/hold_buffers.txt", header + "".join(
        f"{n}  # {delay[n]:.3f} ns at ff_n40C_1v95\n" for n in hold_buffers))

    # Per-layer RC, slow corner
    lines = ["# Generated by flow/tech.py from the sky130A kit and flow/layer_rc_fit.tcl; do not edit.",
             "# Slow corner of the fit, whose header follows"] + fit_method()
    for option, values, note in layer_rc_lines("slow"):
        lines.append(f"set_layer_rc {values}  ;# {note}")
    lines.append("set_wire_rc -signal -layers {met2 met3}")
    lines.append("set_wire_rc -clock -layers {met3 met4}")
    write(f"{out}/layer_rc.tcl", "\n".join(lines) + "\n")

    # Setup margins by stage
    lines = [header.strip()]
    table = ["# Measured by scripts/estimate_margins.py on r17's detailed route (frozen netlist)",
             "# with the table fitted to r18's final route: optimism over the endpoints that a",
             "# stage sees at 0 to 1 ns, and the stage slack of the endpoints failing with extraction.",
             "# stage  skew  wire_rc  legalize  hold_fix  margin  evidence"]
    for stage, (parts, evidence) in MARGIN_PARTS.items():
        total = sum(parts)
        lines.append(f"set ::setup_margin({stage}) {total:.2f}")
        table.append(f"# {stage:<6} " + "  ".join(f"{v:.2f}" for v in parts) + f"  {total:.2f}  {evidence}")
    write(f"{out}/margins.tcl", "\n".join(lines[:1] + table + lines[1:]) + "\n")

    # SRAM views: the stages read the kit's Liberty as installed; only the
    # LEF is copied, with a gate area on each input for antenna repair
    for macro in SRAMS:
        lef = open(f"{SRAM_DIR}/lef/{macro}.lef").read()
        lef, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", lef)
        if count == 0:
            sys.exit(f"tech: no input pin found in {macro}")
        write(f"{out}/{macro}.lef", "# Generated by flow/tech.py: antenna gate area added\n" + lef)

    print(f"tech: {len(reasons)} don't-use, {len(clock_buffers)} clock buffers, "
          f"{len(hold_buffers)} hold buffers, {len(LAYERS)} layers")


if __name__ == "__main__":
    main()
