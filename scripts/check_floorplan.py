#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys

from lef_sizes import lef_sizes

PLAN_UTILIZATION = 46.0     # percent, the plan's start; the outline may only grow from it
UTILIZATION_BAND = 2.0      # percentage points either side of the target
ASPECT_BAND = (3.8, 4.2)    # die width over height
FROZEN_DIE = (5909.16, 1496.00)  # um, the outline fixed at RTL freeze
ROW_TOLERANCE = 0.2         # um, a row's top edge from its grid
READ_CHANNEL_BAND = 10.0    # um either side of the setting
SIGNAL_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
GRID_LAYERS = {"met1", "met4", "met5"}

failures = []


def report(ok, check, detail):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}")
    if not ok:
        failures.append(check)


def read_settings(path):
    """Source the Tcl settings and return the variables the checks need."""
    names = ["utilization", "south_channel", "read_channel", "macro_gap",
             "row_pitch", "row_offset", "macro_halo", "max_route_layer", "pin_hor_layer",
             "pin_ver_layer", "pins_west", "pins_east", "pins_north", "pins_south",
             "sram_2k", "sram_1k", "cell_lef", "macro_lefs", "scan_chains", "scan_twins"]
    script = f"source {{{path}}}\n" + "".join(
        f'puts "{name}\\t[join [set {name}] {{ }}]"\n' for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.strip()
    return values


def tcl_list(text):
    return text.split()


def read_def(path):
    """Components, pins, rows, blockages and grid layers of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    components = []
    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None
        components.append((words[1].replace("\\", ""), words[2], location))

    pins = []
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                            r"\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        for layer, x1, y1, x2, y2, x, y in shapes:
            x, y = float(x), float(y)
            box = ((x + float(x1)) / units, (y + float(y1)) / units, (x + float(x2)) / units, (y + float(y2)) / units)
            pins.append({"name": words[1].replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
                         "layer": layer, "at": box})
        if not shapes:
            pins.append({"name": words[1].replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
                         "layer": None, "at": None})

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count_x) * float(step_x) / units, y))

    blockages = []
    for statement in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in statement and "SOFT" in statement:
            for box in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append([float(v) / units for v in box.groups()])

    # Wires have two points, a via one point and a via name. Patches that
    # fill a via stack to its minimum area do not count as grid wiring.
    grid_layers = {layer for layer, shape in re.findall(
        r"(?:ROUTED|NEW) (\w+) \d+(?: \+ SHAPE (\w+))? \( [-\d*]+ [-\d*]+ \) \( ", section("SPECIALNETS"))
        if shape != "DRCFILL"}
    return {"die": die, "components": components, "pins": pins, "rows": rows,
            "blockages": blockages, "grid_layers": grid_layers}


def area_of(components, sizes):
    return sum(sizes[master][0] * sizes[master][1] for _, master, _ in components if master in sizes)


def edge_of(pin, die):
    x1, y1, x2, y2 = pin["at"]
    if x1 <= die[0] + 0.01:
        return "west"
    if x2 >= die[2] - 0.01:
        return "east"
    if y2 >= die[3] - 0.01:
        return "north"
    if y1 <= die[1] + 0.01:
        return "south"
    return "inside"


def port_matches(pattern, name):
    ranged = re.match(r"^(\w+)\[(\d+):(\d+)\]$", pattern)
    if ranged:
        bit = re.match(rf"^{ranged.group(1)}\[(\d+)\]$", name)
        return bool(bit) and int(ranged.group(3)) <= int(bit.group(1)) <= int(ranged.group(2))
    if pattern.endswith("[*]"):
        return re.match(rf"^{re.escape(pattern[:-3])}\[\d+\]$", name) is not None
    return pattern == name


def check_settings(settings):
    print("check_floorplan: flow settings")
    target = float(settings["utilization"]) * 100.0
    report(target <= PLAN_UTILIZATION, "settings utilization",
           f"target {target:.1f}%, at most the plan's {PLAN_UTILIZATION:.0f}% start")
    report(settings["max_route_layer"] == "met4", "settings routing layers",
           f"signals up to {settings['max_route_layer']}")
    report({settings["pin_hor_layer"], settings["pin_ver_layer"]} <= {"met2", "met3"},
           "settings pin layers", f"{settings['pin_hor_layer']} and {settings['pin_ver_layer']}")
    south = tcl_list(settings["pins_south"])
    report(not south, "settings pins south", "no port on the south edge" if not south
           else f"ports on the south edge: {' '.join(south)}")
    report(int(settings["scan_chains"]) == 8, "settings scan chains", f"{settings['scan_chains']} chains")


def check_floorplan_stage(design, settings, sizes):
    print("check_floorplan: floorplan")
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows) + 2.72)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = area_of(design["components"], sizes)
    utilization = 100.0 * placed / core_area
    target = float(settings["utilization"]) * 100.0
    report(abs(utilization - target) <= UTILIZATION_BAND, "utilization",
           f"{utilization:.2f}% of the core (target {target:.1f}% +/- {UTILIZATION_BAND})")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report(ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1], "outline",
           f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, aspect {aspect:.2f}")
    width, height = die[2] - die[0], die[3] - die[1]
    report(abs(width - FROZEN_DIE[0]) < 0.01 and abs(height - FROZEN_DIE[1]) < 0.01, "frozen outline",
           f"die {width:.2f} x {height:.2f} um, frozen at {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")
    return core


def check_placed(design, settings, sizes, core):
    print("check_floorplan: placed design")
    sram_2k, sram_1k = settings["sram_2k"], settings["sram_1k"]
    macros = {}
    for name, master, location in design["components"]:
        if master in (sram_2k, sram_1k):
            macros[name] = (master, location)
    report(len(macros) == 9, "macros", f"{len(macros)} SRAMs found")

    def box(name):
        master, (x, y, orient) = macros[name]
        width, height = sizes[master]
        return (x, y, x + width, y + height, orient)

    bank = {0: {}, 1: {}}
    tag = None
    for name in macros:
        slice_match = re.search(r"u_buffer\.u_b([01])s([0-3])\.", name)
        if slice_match:
            bank[int(slice_match.group(1))][int(slice_match.group(2))] = name
        elif "u_buffer.u_tag." in name:
            tag = name
    complete = all(len(bank[b]) == 4 for b in (0, 1)) and tag is not None
    report(complete, "macro names", "four slices in each bank and the tag SRAM" if complete
           else "a slice or the tag SRAM is missing")
    if not complete:
        return

    # orientation: bank 0 and the tag upright, bank 1 mirrored about the x axis
    wrong = [n for n in bank[0].values() if box(n)[4] != "N"] + \
            [n for n in bank[1].values() if box(n)[4] != "FS"] + ([tag] if box(tag)[4] != "N" else [])
    report(not wrong, "macro orientation", "bank 0 and tag R0, bank 1 MX" if not wrong
           else f"wrong: {' '.join(wrong)}")

    # rows, channels and gaps
    south = [box(bank[0][s]) for s in range(4)] + [box(tag)]
    north = [box(bank[1][s]) for s in range(4)]
    pitch, offset = float(settings["row_pitch"]), float(settings["row_offset"])
    for label, row in (("south", south), ("north", north)):
        tops = {round(b[3], 3) for b in row}
        top = max(tops)
        phase = (top - offset) % pitch
        phase = min(phase, pitch - phase)
        on_grid = phase <= ROW_TOLERANCE
        report(len(tops) == 1 and on_grid, f"{label} row edge",
               f"top edge at {top:.2f} um, {phase:.2f} um off its {pitch} um grid"
               + ("" if len(tops) == 1 else ", edges not level"))
        ordered = sorted(row)
        gaps = [b[0] - a[2] for a, b in zip(ordered, ordered[1:])]
        report(min(gaps) >= float(settings["macro_gap"]) - 0.5, f"{label} row gaps",
               f"{min(gaps):.1f} to {max(gaps):.1f} um between macros")
    report(all(abs(box(bank[0][s])[0] - box(bank[1][s])[0]) < 0.01 for s in range(4)),
           "slice pairs", "each bank 1 slice stands over its bank 0 slice")
    report(box(tag)[0] > max(box(n)[2] for n in bank[0].values()), "tag position",
           "tag SRAM at the east end of the south row")
    south_channel = min(b[1] for b in south) - core[1]
    report(south_channel >= float(settings["south_channel"]), "south channel", f"{south_channel:.1f} um")
    read_channel = min(b[1] for b in north) - max(b[3] for b in south)
    report(abs(read_channel - float(settings["read_channel"])) <= READ_CHANNEL_BAND, "read channel",
           f"{read_channel:.1f} um")
    middle = (design["die"][0] + design["die"][2]) / 2.0
    columns = [box(bank[0][s]) for s in range(4)]
    centre = (min(b[0] for b in columns) + max(b[2] for b in columns)) / 2.0
    report(abs(centre - middle) <= pitch / 2.0, "columns centred",
           f"slice columns centred {centre - middle:+.2f} um from the middle of the north edge")
    report(all(core[0] <= b[0] and b[2] <= core[2] and core[1] <= b[1] and b[3] <= core[3]
               for b in south + north), "macros inside the core", "every SRAM inside the core")

    # keep-outs: soft blockages in every gap, no row under a macro
    covered = 0
    gaps = 0
    for row in (sorted(south), sorted(north)):
        for left, right in zip(row, row[1:]):
            gaps += 1
            for blockage in design["blockages"]:
                if blockage[0] <= left[2] + 0.01 and blockage[2] >= right[0] - 0.01 and \
                        blockage[1] <= max(left[1], right[1]) + 0.01 and blockage[3] >= min(left[3], right[3]) - 0.01:
                    covered += 1
                    break
    report(gaps > 0 and covered == gaps, "channel blockages", f"{covered} of {gaps} gaps between macros held by soft blockages")
    under = 0
    for row in design["rows"]:
        for b in south + north:
            if row[0] < b[2] and b[0] < row[2] and b[1] <= row[1] < b[3]:
                under += 1
    report(under == 0, "macro halos", f"{under} rows under a macro")

    # pins
    edges = {edge: tcl_list(settings[f"pins_{edge}"]) for edge in ("west", "east", "north", "south")}
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    wrong_edge = []
    on_south = []
    high = []
    for pin in signal_pins:
        if pin["at"] is None:
            wrong_edge.append(f"{pin['name']} (unplaced)")
            continue
        edge = edge_of(pin, design["die"])
        if edge == "south":
            on_south.append(pin["name"])
        wanted = [e for e, patterns in edges.items() if any(port_matches(p, pin["name"]) for p in patterns)]
        if wanted != [edge]:
            wrong_edge.append(f"{pin['name']} on {edge}, settings {'/'.join(wanted) or 'none'}")
        if pin["layer"] not in SIGNAL_LAYERS[:SIGNAL_LAYERS.index(settings["max_route_layer"]) + 1]:
            high.append(pin["name"])
    report(not on_south, "pins south", "no signal pin on the south edge" if not on_south
           else f"{len(on_south)} signal pins on the south edge")
    report(not wrong_edge, "pin sides", f"{len(signal_pins)} signal pins on their edges" if not wrong_edge
           else f"{len(wrong_edge)} off their edge, first: {wrong_edge[0]}")
    report(not high, "pin layers", "every signal pin at or below " + settings["max_route_layer"] if not high
           else f"{len(high)} pins above {settings['max_route_layer']}")
    feeds = {edge_of(p, design["die"]) for p in design["pins"] if p["use"] in ("POWER", "GROUND") and p["at"]}
    report(bool(feeds) and feeds <= {"south", "north"}, "supply feeds",
           f"supply pins on the {' and '.join(sorted(feeds)) or 'no'} edge")
    report(design["grid_layers"] <= GRID_LAYERS, "grid layers",
           f"supply wiring on {' '.join(sorted(design['grid_layers']))}")

    # scan: every flop has its scan twin; chains are counted once stitched
    twins = tcl_list(settings["scan_twins"])
    plain_bases = twins[0::2]
    scan_bases = twins[1::2]
    plain = [n for n, m, _ in design["components"] if any(re.match(rf"^{b}_\d+$", m) for b in plain_bases)
             or re.match(r"^sky130_fd_sc_hd__edf", m)]
    scan = [n for n, m, _ in design["components"] if any(re.match(rf"^{b}_\d+$", m) for b in scan_bases)]
    report(not plain and scan, "scan flops", f"{len(scan)} scan flops, {len(plain)} plain flops")
    ports = {p["name"] for p in signal_pins}
    chains = int(settings["scan_chains"])
    report(all(f"scan_in[{i}]" in ports and f"scan_out[{i}]" in ports for i in range(chains)),
           "scan ports", f"{chains} scan inputs and outputs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by global placement")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = lef_sizes([settings["cell_lef"]] + tcl_list(settings["macro_lefs"]))
    check_settings(settings)
    core = check_floorplan_stage(read_def(args.floorplan), settings, sizes)
    check_placed(read_def(args.placed), settings, sizes, core)
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} checks: {', '.join(failures)})")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
