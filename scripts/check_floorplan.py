#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_BAND = (0.48, 0.52)      # synthesized cells and SRAMs over the core
PLACED_UTILIZATION_MAX = 0.60        # after scan and repair
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.02
HALO_PIN_SIDE_MAX = 15.0
GRID = 0.005
SOUTH_PORTS = ["core_clk", "core_rst_n", "host_clk", "host_rst_n", "scan_en", "scan_mode", "scan_in*", "scan_out*"]


def read_settings(path):
    text = open(path).read()
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+([^{\s][^;#\n]*?|\{[^{}]*\})\s*(?:;.*)?$", text, re.M):
        settings[name] = value.strip("{}").strip()
    plan_text = re.search(r"^set macro_plan \{(.*?)^\}", text, re.M | re.S).group(1)
    settings["macro_plan"] = [line.strip().strip("{}").split() for line in plan_text.splitlines() if line.strip()]
    return settings


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-3


def base_name(name):
    return name.replace("\\", "")


def check(facts, settings):
    errors = []
    core = facts["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height

    # UTILIZATION AND OUTLINE
    sizing = facts["synth_area"] / core_area
    placed = (facts["std_cell_area"] + facts["macro_area"]) / core_area
    if not UTILIZATION_BAND[0] <= sizing <= UTILIZATION_BAND[1]:
        errors.append(f"utilization of the synthesized netlist is {sizing:.3f}, outside {UTILIZATION_BAND}")
    if placed > PLACED_UTILIZATION_MAX:
        errors.append(f"placed utilization is {placed:.3f}, above {PLACED_UTILIZATION_MAX}")
    if abs(core_width / core_height - ASPECT_RATIO) > ASPECT_TOLERANCE:
        errors.append(f"core aspect ratio is {core_width / core_height:.3f}, not {ASPECT_RATIO}")

    # MACROS
    plan = settings["macro_plan"]
    columns = {}
    for macro in facts["macros"]:
        name = base_name(macro["name"])
        entries = [entry for entry in plan if fnmatch.fnmatchcase(name, entry[0])]
        if len(entries) != 1:
            errors.append(f"{name} matches {len(entries)} entries of the macro plan")
            continue
        _, column, tier, side = entries[0]
        x0, y0, x1, y1 = macro["bbox"]
        columns.setdefault(column, []).append((macro, side))
        wanted = "R0" if side == "north" else "MX"
        if macro["orient"] != wanted:
            errors.append(f"{name} has orientation {macro['orient']}, the {side} tier needs {wanted}")
        centre = (y0 + y1) / 2
        if (side == "north") != (centre > (core[1] + core[3]) / 2):
            errors.append(f"{name} lies on the wrong side of the spine for the {side} tier")
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            errors.append(f"{name} extends outside the core")
        if not all(on_grid(value) for value in macro["bbox"]):
            errors.append(f"{name} is off the {GRID} um manufacturing grid")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            errors.append(f"{name} is {macro['status']}, not fixed")
        gap = macro["pin_side_row_gap"]
        if gap is not None and not 0 < gap <= HALO_PIN_SIDE_MAX + GRID:
            errors.append(f"{name} keeps {gap} um free on its pin side, the halo must be above 0 and at most {HALO_PIN_SIDE_MAX}")
        distance = macro.get("pin_cell_distance")
        distance_max = float(settings["sram_pin_distance_max"])
        if distance is None:
            errors.append(f"{name} has no pin cell distance in the facts")
        elif distance > distance_max:
            errors.append(f"{name} has a capture register or input driver {distance:.1f} um from its pin, above {distance_max}")
    if len(facts["macros"]) != len(plan):
        errors.append(f"{len(facts['macros'])} macros placed, the plan has {len(plan)}")

    for index, first in enumerate(facts["macros"]):
        for second in facts["macros"][index + 1:]:
            a, b = first["bbox"], second["bbox"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                errors.append(f"{base_name(first['name'])} overlaps {base_name(second['name'])}")

    spans = {}
    for column, macros in columns.items():
        spans[column] = (min(m["bbox"][0] for m, _ in macros), max(m["bbox"][2] for m, _ in macros))
    gap_min = float(settings["column_gap_min"])
    order = ["west", "middle", "east"]
    gaps = []
    if all(column in spans for column in order):
        for left, right in zip(order, order[1:]):
            gap = spans[right][0] - spans[left][1]
            gaps.append((spans[left][1], spans[right][0]))
            if gap < gap_min:
                errors.append(f"the gap between the {left} and {right} columns is {gap:.1f} um, below {gap_min}")
    else:
        errors.append(f"macro columns found: {sorted(spans)}")

    # PINS
    die = facts["die"]
    def spine(column):
        macros = columns.get(column, [])
        below = [m["bbox"][3] for m, side in macros if side == "south"]
        above = [m["bbox"][1] for m, side in macros if side == "north"]
        return (max(below, default=core[1]), min(above, default=core[3]))

    for pin in facts["pins"]:
        name = pin["name"]
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = pin["bbox"]
        edge = "west" if x0 <= die[0] else "east" if x1 >= die[2] else "south" if y0 <= die[1] else "north" if y1 >= die[3] else "inside"
        if name.startswith("fe_"):
            low, high = spine("west")
            if edge != "west" or not low <= y0 <= high:
                errors.append(f"{name} is on the {edge} edge at y {y0}, it belongs on the west edge within {low:.1f}..{high:.1f}")
        elif name.startswith(("host_in_", "host_out_")):
            low, high = spine("east")
            if edge != "east" or not low <= y0 <= high:
                errors.append(f"{name} is on the {edge} edge at y {y0}, it belongs on the east edge within {low:.1f}..{high:.1f}")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in SOUTH_PORTS):
            if edge != "south" or not any(left <= x0 and x1 <= right for left, right in gaps):
                errors.append(f"{name} is on the {edge} edge at x {x0}, it belongs on the south edge in a column gap")
        else:
            errors.append(f"{name} is a port that the pin plan does not know")

    # SCAN
    chains = facts["chains"]
    count = int(settings["scan_chain_count"])
    if len(chains) != count or count != 8:
        errors.append(f"{len(chains)} scan chains, {count} set, 8 required")
    lengths = [chain["length"] for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"scan chains are unbalanced: lengths {lengths}")
    crossings = sum(len(chain["domains"]) - 1 for chain in chains)
    if crossings > facts["lockup_latches"]:
        errors.append(f"{crossings} domain changes inside chains, but only {facts['lockup_latches']} lockup latches")
    for chain in chains:
        if chain["end"] != f"scan_out[{chain['index']}]":
            errors.append(f"scan chain {chain['index']} ends at {chain['end']}, not scan_out[{chain['index']}]")
        if "stage1_reg" in chain["last"]:
            errors.append(f"scan chain {chain['index']} ends on the synchronizer stage {base_name(chain['last'])}")

    # ROUTING AND SUPPLY
    layers = settings["signal_layers"].split() + facts["routing_layers"]
    if any(layer not in ROUTING_LAYERS for layer in layers):
        errors.append(f"routing layers {layers} leave Metal1..Metal5")
    if facts["unconnected_supply"]:
        errors.append(f"{len(facts['unconnected_supply'])} supply pins are unconnected, e.g. {facts['unconnected_supply'][:3]}")

    # SPINE BLOCKAGE
    if len(gaps) == 2:
        left, right = gaps[0]
        held = [b for b in facts["blockages"] if b["max_density"] < 100 and b["bbox"][0] >= left - 1 and b["bbox"][2] <= right + 1]
        if not held:
            errors.append("no reduced-density blockage in the spine between the west and middle columns")

    summary = (f"core {core_width:.2f} x {core_height:.2f} um, utilization {sizing:.3f} synthesized and {placed:.3f} placed, "
               f"{len(facts['macros'])} macros, {len(facts['pins'])} pins, chains {lengths}")
    return errors, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True, help="floorplan_facts.json written by the place stage")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    arguments = parser.parse_args()
    errors, summary = check(json.load(open(arguments.facts)), read_settings(arguments.settings))
    print(summary)
    for error in errors:
        print(f"FAIL: {error}")
    print("floorplan check " + ("failed" if errors else "passed"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
