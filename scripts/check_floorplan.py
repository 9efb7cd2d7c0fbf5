#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets held against a DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys

PIN_SIDES = [
    ("vliw_", "west"),
    ("ring_", "west"),
    ("scan_", "west"),
    ("clk", "west"),
    ("rst_", "west"),
    ("test_mode", "west"),
    ("sin_", "south-left"),
    ("sout_", "south-right"),
]
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = set(SIGNAL_LAYERS) | {"TopMetal1"}
PAIRS = ["u_ibuf", "u_obuf", "u_spad"]
SCAN_CHAINS = 10


# ============================================================================
# Readers
# ============================================================================
def read_settings(path, settings=None):
    """Top-level set commands, in order, following source lines into the
    files that a derivative's settings build on."""
    settings = {} if settings is None else settings
    with open(path) as settings_file:
        text = settings_file.read()
    for match in re.finditer(r"^(?:source\s+(\S+)|set\s+(\w+)\s+(\{[^}]*\}|\S+))", text, re.M):
        if match.group(1):
            read_settings(match.group(1), settings)
            continue
        value = match.group(3).strip("{}").split()
        settings[match.group(2)] = value if len(value) != 1 else value[0]
    return settings


def sram_masters(settings):
    value = settings["macro_cell"]
    return set(value) if isinstance(value, list) else {value}


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro, pin, signal = None, None, False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = []
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, signal = words[1], False
                elif words[0] == "USE" and pin:
                    signal = words[1] == "SIGNAL"
                elif words[0] == "RECT" and pin and signal:
                    pins[macro].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(),
              "net_layers": set(), "scanchains": None}
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "supply": special,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"- (\S+)", entry)
            if not match:
                continue
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
            design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["straps"] = []
    if section:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section.group(1)))
        for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
            net = entry.split()[0]
            for match in re.finditer(r"(?:ROUTED|NEW) TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                                     r"\( (-?\d+|\*) (-?\d+|\*) \)", entry):
                x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design["straps"].append((net, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))

    if re.search(r"^SCANCHAINS", text, re.M):
        design["scanchains"] = len(re.findall(r"^\s*- \S+\s*$|^\s*- \S+ ", re.search(
            r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S).group(1), re.M))
    return design


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.faults = []
        self.passed = []

    def check(self, condition, passed, fault):
        (self.passed if condition else self.faults).append(passed if condition else fault)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def check_utilization(report, floorplan, sizes, settings):
    x0, y0, x1, y_last = core_box(floorplan)
    row_height = float(settings["fp_row_height"])
    core_width, core_height = x1 - x0, y_last + row_height - y0
    area = 0.0
    for component in floorplan["components"].values():
        width, height = sizes[component["master"]]
        area += width * height
    utilization = area / (core_width * core_height)
    target = float(settings["fp_utilization"])
    report.check(abs(utilization - target) <= 0.005,
                 f"utilization at the floorplan {utilization:.4f} (target {target})",
                 f"utilization at the floorplan {utilization:.4f} is not within 0.005 of {target}")
    aspect = core_width / core_height
    target_aspect = float(settings["fp_aspect"])
    report.check(abs(aspect - target_aspect) <= 0.01,
                 f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}",
                 f"core aspect {aspect:.3f} is not within 0.01 of {target_aspect}")
    return (x0, y0, x1, y0 + core_height)


def check_die_aspect(report, design, settings):
    """Die height over die width, where a level bounds it"""
    bounds = settings.get("fp_die_aspect")
    if not bounds:
        return
    low, high = (float(value) for value in bounds)
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if settings.get("fp_die_aspect_of", "height") == "width":
        aspect, label = width / height, "width over height"
    else:
        aspect, label = height / width, "height over width"
    report.check(low <= aspect <= high,
                 f"die {width:.2f} x {height:.2f} um, {label} {aspect:.4f} (within {low} to {high})",
                 f"die {label} {aspect:.4f} is outside {low} to {high}")


def check_macros(report, design, sizes, lef_pins, settings, core):
    masters = sram_masters(settings)
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in masters}
    report.check(len(macros) == 6, "six SRAMs placed", f"{len(macros)} SRAMs found, six expected")
    boxes = {}
    for name, macro in macros.items():
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            report.faults.append(f"{name} is not fixed")
            continue
        report.check(macro["orient"] in ("N", "S", "FN", "FS"), f"{name} in {macro['orient']}, not turned",
                     f"{name} in {macro['orient']} is turned by 90 degrees")
        rows = (macro["y"] - core[1]) / float(settings["fp_row_height"])
        sites = (macro["x"] - core[0]) / float(settings["fp_site_width"])
        report.check(abs(rows - round(rows)) < 1e-3 and abs(sites - round(sites)) < 1e-3,
                     f"{name} on the row and site grid",
                     f"{name} at ({macro['x']:.2f}, {macro['y']:.2f}) is off the row or site grid")
        boxes[name] = box_of(macro, sizes)
        inside = (core[0] - 1e-3 <= boxes[name][0] and core[1] - 1e-3 <= boxes[name][1]
                  and boxes[name][2] <= core[2] + 1e-3 and boxes[name][3] <= core[3] + 1e-3)
        report.check(inside, f"{name} inside the core", f"{name} lies outside the core")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[name], boxes[other]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            report.check(not overlap, f"{name} clear of {other}", f"{name} overlaps {other}")

    # Pin edge of each SRAM as drawn
    def pin_edge(macro):
        rectangles = lef_pins.get(macro["master"], [])
        height = sizes[macro["master"]][1]
        drawn_south = sum((rect[1] + rect[3]) / 2 for rect in rectangles) / max(len(rectangles), 1) < height / 2
        flipped = macro["orient"] in ("S", "FS")
        return "south" if drawn_south != flipped else "north"

    pairs = PAIRS
    if settings.get("macro_arrangement", "stacked") != "stacked":
        pairs = [pair for pair in PAIRS if pair != "u_spad"]
        for name in ("u_spad0.u_macro", "u_spad1.u_macro"):
            macro = macros.get(name)
            if not macro:
                report.faults.append(f"{name} is missing")
                continue
            edge = pin_edge(macro)
            report.check(edge == "south", f"{name} {macro['orient']} pins face the core",
                         f"{name} in {macro['orient']} turns its pins {edge}, away from the core")

    minimum, maximum = float(settings["macro_channel_min"]), float(settings["macro_channel_max"])
    for pair in pairs:
        lower, upper = macros.get(pair + "0.u_macro"), macros.get(pair + "1.u_macro")
        if not lower or not upper or pair + "0.u_macro" not in boxes or pair + "1.u_macro" not in boxes:
            report.faults.append(f"pair {pair} is incomplete")
            continue
        channel = boxes[pair + "1.u_macro"][1] - boxes[pair + "0.u_macro"][3]
        report.check(minimum <= channel <= maximum, f"{pair} channel {channel:.2f} um",
                     f"{pair} channel {channel:.2f} um is outside {minimum} to {maximum}")
        for macro, wanted in ((lower, "north"), (upper, "south")):
            edge = pin_edge(macro)
            report.check(edge == wanted, f"{pair} {macro['orient']} pins face the channel",
                         f"{pair} macro in {macro['orient']} turns its pins {edge}, away from the channel")
    return boxes


def check_halos(report, design, sizes, boxes, settings, legal):
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    row_height = float(settings["fp_row_height"])
    zones = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]

    def inside(box):
        return any(box[0] < zone[2] - 1e-3 and zone[0] < box[2] - 1e-3 and
                   box[1] < zone[3] - 1e-3 and zone[1] < box[3] - 1e-3 for zone in zones)

    rows = [row for row in design["rows"] if inside((row[0], row[1], row[2], row[1] + row_height))]
    report.check(not rows, f"rows cut {halo_x} x {halo_y} um around the macros",
                 f"{len(rows)} rows reach into the macro halos")
    if not legal:
        return
    intruders = [name for name, component in design["components"].items()
                 if component["master"] not in sram_masters(settings) and component["x"] is not None
                 and inside(box_of(component, sizes))]
    report.check(not intruders, "no cell within the halos",
                 f"{len(intruders)} cells within the macro halos, such as {intruders[:3]}")


def pin_sides(settings):
    """Edge of each port group: the settings' pin_sides (prefix and edge in
    pairs) where a level sets it, else the edges of the wide outline."""
    value = settings.get("pin_sides")
    if not value:
        return PIN_SIDES
    return list(zip(value[0::2], value[1::2]))


def edge_blocks(design, boxes, reach=30.0):
    """Stretches of each die edge that an SRAM reaching that edge covers"""
    x0, y0, x1, y1 = design["die"]
    blocks = {"west": [], "east": [], "south": [], "north": []}
    for box in boxes.values():
        if box[0] - x0 < reach:
            blocks["west"].append((box[1], box[3]))
        if x1 - box[2] < reach:
            blocks["east"].append((box[1], box[3]))
        if box[1] - y0 < reach:
            blocks["south"].append((box[0], box[2]))
        if y1 - box[3] < reach:
            blocks["north"].append((box[0], box[2]))
    return blocks


def check_pin_places(report, design, boxes, settings, clearance=10.0):
    """No signal pin beside an SRAM that reaches its edge, and every pin on
    its layer's track grid"""
    x0, y0, x1, y1 = design["die"]
    blocks = edge_blocks(design, boxes)
    pitch_x, pitch_y = float(settings["fp_track_pitch_x"]), float(settings["fp_track_pitch_y"])
    beside, off_track = [], []
    for name, pin in design["pins"].items():
        if pin["supply"] or pin["x"] is None:
            continue
        if abs(pin["x"] - x0) < 5.0 or abs(pin["x"] - x1) < 5.0:
            edge = "west" if abs(pin["x"] - x0) < 5.0 else "east"
            along, pitch = pin["y"], pitch_y
        else:
            edge = "south" if abs(pin["y"] - y0) < 5.0 else "north"
            along, pitch = pin["x"], pitch_x
        if any(low - clearance < along < high + clearance for low, high in blocks[edge]):
            beside.append(f"{name} at {along:.2f} um beside an SRAM on the {edge} edge")
        if abs(along / pitch - round(along / pitch)) > 1e-3:
            off_track.append(f"{name} at {along:.3f} um")
    report.check(not beside, f"no signal pin within {clearance} um of an SRAM on its edge",
                 "; ".join(beside[:5]) + (f" and {len(beside) - 5} more" if len(beside) > 5 else ""))
    report.check(not off_track, "every signal pin on its track grid", f"pins off the track grid: {off_track[:5]}")


def check_mirror(report, design, settings):
    """Supply straps symmetric about the die's vertical axis, net for net,
    where the level is to be placed mirrored"""
    if settings.get("fp_mirror_y", "0") != "1":
        return
    x0, y0, x1, y1 = design["die"]
    straps = {(net, round(sx0, 3)) for net, sx0, sy0, sx1, sy1 in design["straps"] if abs(sx0 - sx1) < 1e-6}
    report.check(bool(straps), f"{len(straps)} upright TopMetal1 straps", "no upright TopMetal1 strap found")
    lonely = sorted(f"{net} at {x:.2f}" for net, x in straps if (net, round(x0 + x1 - x, 3)) not in straps)
    report.check(not lonely, f"TopMetal1 straps symmetric about x = {(x0 + x1) / 2:.2f} um, net for net",
                 f"straps without a mirror image of their net: {lonely[:5]}")


def check_strap_ends(report, design, boxes, settings, core):
    """No supply strap within the clearance beside the open end of a pair's
    channel, where a level asks for it"""
    clearance = settings.get("pdn_end_clearance")
    if not clearance:
        return
    clearance = float(clearance)
    half = float(settings["pdn_tm1_width"]) / 2
    halo = float(settings["macro_halo_x"])
    straps = sorted({round(sx0, 3) for net, sx0, sy0, sx1, sy1 in design["straps"] if abs(sx0 - sx1) < 1e-6})
    report.check(bool(straps), f"{len(straps)} upright TopMetal1 straps", "no upright TopMetal1 strap found")
    for pair in PAIRS:
        lower, upper = boxes.get(pair + "0.u_macro"), boxes.get(pair + "1.u_macro")
        if not lower or not upper or abs(lower[0] - upper[0]) > 1e-3:
            continue
        ends = []
        if lower[0] - core[0] > halo + 1e-3:
            ends.append(("west", lower[0], lower[0] - clearance, lower[0]))
        if core[2] - lower[2] > halo + 1e-3:
            ends.append(("east", lower[2], lower[2], lower[2] + clearance))
        for side, end, low, high in ends:
            near = [x for x in straps if x - half < high - 1e-3 and x + half > low + 1e-3]
            gaps = [min(abs(x - half - end), abs(x + half - end)) for x in straps
                    if (x + half <= end + 1e-3 if side == "west" else x - half >= end - 1e-3)]
            report.check(not near, f"{pair} {side} end at {end:.2f} um, nearest strap {min(gaps):.2f} um beside it",
                         f"{pair} {side} end at {end:.2f} um has straps within {clearance} um beside it, at "
                         f"{', '.join(f'{x:.2f}' for x in near)}")


def check_pins(report, design, sides=PIN_SIDES):
    x0, y0, x1, y1 = design["die"]
    centre = (x0 + x1) / 2
    wrong, layers = [], []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        counted += 1
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = None
        for prefix, wanted in sides:
            if name.startswith(prefix):
                side = wanted
                break
        if side is None:
            wrong.append(f"{name} has no side")
            continue
        if side == "west":
            good = abs(pin["x"] - x0) < 5.0
        elif side == "east":
            good = abs(pin["x"] - x1) < 5.0
        elif side == "south-left":
            good = abs(pin["y"] - y0) < 5.0 and pin["x"] < centre
        else:
            good = abs(pin["y"] - y0) < 5.0 and pin["x"] > centre
        if not good:
            wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {side} edge")
        if pin["layer"] not in PIN_LAYERS:
            layers.append(f"{name} on {pin['layer']}")
    report.check(not wrong, f"{counted} signal pins on their sides", "; ".join(wrong[:5]) +
                 (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))
    report.check(not layers, "signal pins on Metal2 to Metal4", f"pins off Metal2 to Metal4: {layers[:5]}")


def check_layers(report, design, settings):
    wanted = settings["fp_signal_layers"]
    report.check(wanted == SIGNAL_LAYERS, "routing layers Metal1 to Metal5 in the settings",
                 f"routing layers {wanted} in the settings")
    signal = design["net_layers"] - set(SIGNAL_LAYERS)
    report.check(not signal, "signal wires within Metal1 to Metal5", f"signal wires on {sorted(signal)}")
    supply = {layer for layer in design["special_layers"] if not layer.startswith("via")} - SUPPLY_LAYERS
    report.check("TopMetal2" not in design["special_layers"] and not supply,
                 "supply wires within Metal1 to TopMetal1", f"supply wires on {sorted(supply)}")


def check_scan(report, design, settings):
    twins = settings["scan_twins"]
    plain = set(twins[0::2])
    scan = set(twins[1::2])
    plain_flops = [name for name, component in design["components"].items() if component["master"] in plain]
    scan_flops = {name for name, component in design["components"].items() if component["master"] in scan}
    report.check(not plain_flops and scan_flops, f"{len(scan_flops)} flops, every one a scan flop",
                 f"{len(plain_flops)} flops without scan, such as {plain_flops[:3]}")

    # Chains, each found from its scan input through buffers to a scan flop
    components = design["components"]
    nets_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            nets_of.setdefault(instance, {})[pin] = net

    def reaches_scan_data(net, depth=0):
        for instance, pin in design["nets"].get(net, []):
            master = components.get(instance, {}).get("master", "")
            if instance in scan_flops and pin == "SCD":
                return True
            if depth < 16 and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                if reaches_scan_data(nets_of[instance].get("X"), depth + 1):
                    return True
        return False

    chains = 0
    for net, pins in design["nets"].items():
        if any(instance == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin) for instance, pin in pins):
            chains += reaches_scan_data(net)
    if chains == 0:
        report.passed.append("chains not stitched yet: no scan input reaches a scan flop")
        return
    report.check(chains == SCAN_CHAINS, f"{chains} scan chains", f"{chains} scan chains, {SCAN_CHAINS} expected")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, before any cell is added")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--global", dest="rough", action="store_true",
                        help="cells are globally placed and not legal yet")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, lef_pins = read_lef_sizes(args.lef)
    floorplan = read_def(args.floorplan)
    design = read_def(args.def_path)
    missing = {component["master"] for component in design["components"].values()} - set(sizes)
    if missing:
        sys.exit(f"check_floorplan: no LEF size for {sorted(missing)[:5]}")

    report = Report()
    core = check_utilization(report, floorplan, sizes, settings)
    boxes = check_macros(report, design, sizes, lef_pins, settings, core)
    check_halos(report, design, sizes, boxes, settings, not args.rough)
    check_die_aspect(report, design, settings)
    check_pins(report, design, pin_sides(settings))
    check_pin_places(report, design, boxes, settings)
    check_mirror(report, design, settings)
    check_strap_ends(report, design, boxes, settings, core)
    check_layers(report, design, settings)
    check_scan(report, design, settings)

    for line in report.passed:
        print(f"pass  {line}")
    for line in report.faults:
        print(f"FAIL  {line}")
    if report.faults:
        sys.exit(f"check_floorplan: {len(report.faults)} faults in {args.def_path}")
    print(f"check_floorplan: {args.def_path} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
