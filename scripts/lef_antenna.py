"""Antenna values of the block's pins, for the LEF abstract.

write_abstract_lef writes no antenna values, so a chip that places the block would check the wires to its
pins against no gate and no diffusion, and could pass nets that break the antenna rule in the GDS. This
script gives each signal pin the values that the kit's SRAM abstracts give theirs (LEF/DEF Language
Reference, antenna statements of a macro pin):

  ANTENNAPARTIALMETALAREA  metal of the pin's net inside the block, per routing layer, in um2
                           (wire rectangles summed; vias and overlaps at bends are not subtracted)
  ANTENNADIFFAREA          diffusion on the net inside the block (output drivers and antenna diodes)
  ANTENNAMODEL OXIDE1
    ANTENNAGATEAREA        gate area on the net inside the block
    ANTENNAMAXAREACAR      the block's own cumulative metal area up to the pin's layer over that gate area

Two steps:
  openroad -python scripts/lef_antenna.py collect DATABASE JSON    reads the routed database
  python3 scripts/lef_antenna.py annotate LEF JSON                  writes the values into the LEF in place

annotate fails (exit status 1, a line starting 'lef antenna: FAIL') when a signal pin of the LEF has no
entry in the JSON or the reverse, when the LEF already holds antenna values, when a PIN block cannot be
read, or when an input pin has neither gate nor diffusion area.
"""
import json
import re
import sys


def collect(database, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    pins = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            model = mterm.getDefaultAntennaModel()
            if model is not None:
                gate += sum(area for area, _ in model.getGateArea())
            diff += sum(area for area, _ in mterm.getDiffArea())
        metal = {}
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        continue
                    box = shape.shape.getBox()
                    name = shape.layer.getName()
                    metal[name] = metal.get(name, 0.0) + box.dx() * box.dy() / dbu / dbu
        layers = sorted({bpin_box.getTechLayer().getName() for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()})
        if len(layers) != 1:
            raise SystemExit(f"lef antenna: FAIL pin {bterm.getName()} has shapes on {layers}")
        pins[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "layer": layers[0],
            "gate_area": gate,
            "diff_area": diff,
            "metal_area": metal,
        }
    order = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}
    with open(json_path, "w") as out:
        json.dump({"layer_order": order, "pins": pins}, out, indent=1, sort_keys=True)
    print(f"lef antenna: collected {len(pins)} signal pins from {database}")


def fail(message):
    print(f"lef antenna: FAIL {message}")
    sys.exit(1)


def antenna_lines(name, pin, order):
    if pin["direction"] == "INPUT" and pin["gate_area"] <= 0 and pin["diff_area"] <= 0:
        fail(f"input pin {name} has neither gate nor diffusion area on its net")
    lines = []
    for layer in sorted(pin["metal_area"], key=lambda item: order[item]):
        lines.append(f"    ANTENNAPARTIALMETALAREA {pin['metal_area'][layer]:.4f} LAYER {layer} ;")
    if pin["diff_area"] > 0:
        lines.append(f"    ANTENNADIFFAREA {pin['diff_area']:.4f} ;")
    if pin["gate_area"] > 0:
        below = sum(area for layer, area in pin["metal_area"].items() if order[layer] <= order[pin["layer"]])
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {pin['gate_area']:.4f} ;")
        lines.append(f"      ANTENNAMAXAREACAR {below / pin['gate_area']:.4f} LAYER {pin['layer']} ;")
    return lines


def annotate(lef_path, json_path):
    with open(json_path) as stream:
        data = json.load(stream)
    pins, order = data["pins"], data["layer_order"]
    with open(lef_path) as stream:
        text = stream.read()
    if "ANTENNA" in text:
        fail(f"{lef_path} already holds antenna values")
    out = []
    seen = set()
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if not match:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        end = next((k for k in range(index + 1, len(lines)) if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[k])), None)
        if end is None:
            fail(f"PIN {name} has no END line")
        body = lines[index + 1:end]
        use = next((re.match(r"^\s*USE\s+(\S+)\s*;", row).group(1) for row in body if re.match(r"^\s*USE\s+\S+\s*;", row)), None)
        if use is None:
            fail(f"PIN {name} has no USE line")
        out.append(line)
        if use in ("POWER", "GROUND"):
            out.extend(body)
        else:
            if name not in pins:
                fail(f"signal pin {name} of the LEF is not in {json_path}")
            seen.add(name)
            port = next((k for k, row in enumerate(body) if re.match(r"^\s*PORT\s*$", row)), None)
            if port is None:
                fail(f"PIN {name} has no PORT")
            out.extend(body[:port])
            out.extend(antenna_lines(name, pins[name], order))
            out.extend(body[port:])
        out.append(lines[end])
        index = end + 1
    missing = sorted(set(pins) - seen)
    if missing:
        fail(f"{len(missing)} pins of {json_path} are not in the LEF, first {missing[0]}")
    with open(lef_path, "w") as stream:
        stream.write("\n".join(out) + "\n")
    gated = [pin["gate_area"] for pin in pins.values() if pin["gate_area"] > 0]
    print(f"lef antenna: {len(seen)} signal pins annotated in {lef_path}; gate area {min(gated):.4f} to "
          f"{max(gated):.4f} um2 on {len(gated)} pins")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "collect":
        collect(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "annotate":
        annotate(sys.argv[2], sys.argv[3])
    else:
        fail("usage: lef_antenna.py collect DATABASE JSON | annotate LEF JSON")
