#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rc_fit.py : the estimator's wire resistance and capacitance per routing layer,
#             measured on a routed and extracted database
# ------------------------------------------------------------------------------
#
# Usage: flow/rc_fit.py DEF SPEF PLATFORM_SET_RC OUTPUT.tcl [--run NAME]
#
# The flow's placement and global route estimates take each layer's wire
# resistance and capacitance per micron from the platform's setRC.tcl, and on
# the top those ran below the extracted wires of the routed database, so the
# flow's repair met paths that missed at sign-off. This script reads the routed
# DEF (wire length per layer and net) and the sign-off extraction's SPEF (the
# sum of a net's resistors and its total capacitance, coupling included) and
# writes set_layer_rc and set_wire_rc commands that a level's flow sources
# after the platform's file.
#
# Per layer: the default-rule nets with at least MIN_LENGTH um of wire, of
# which at least SHARE lies on that layer; the median of resistance per micron
# and of capacitance per micron over those nets. A layer with fewer than
# MIN_NETS such nets keeps the platform's values scaled by the ratios of the
# nearest measured layer below it. The signal wire for placement estimates is
# the length-weighted mean over all measured nets' wire. Vias keep the
# platform's resistances (the sign-off extraction uses the same).
import re
import statistics
import sys

MIN_LENGTH = 60.0
SHARE = 0.85
MIN_NETS = 20
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    sys.exit(f"rc_fit: {message}")


def read_def(path):
    segment = re.compile(
        r"(?:ROUTED|NEW)\s+(M\d)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?"
        r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*(?:\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\))?")
    nets = {}
    units = None
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name:
                joined = " ".join(text)
                lengths = {}
                for match in segment.finditer(joined):
                    layer, x1, y1, x2, y2 = match.groups()
                    if x2 is None:
                        continue
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    lengths[layer] = lengths.get(layer, 0) + abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                nets[name.replace("\\", "")] = (lengths, "NONDEFAULTRULE" in joined)
                name = None
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not nets:
        fail(f"{path} has no routed nets")
    return {n: ({l: v / units for l, v in lengths.items()}, rule) for n, (lengths, rule) in nets.items()}


def read_spef(path):
    names = {}
    resistance = {}
    capacitance = {}
    units = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                part = line.split()
                units[part[0]] = (float(part[1]), part[2])
                continue
            if line.startswith("*") and len(line) > 1 and line[1].isdigit() and net is None:
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                part = line.split()
                net = names.get(part[1], part[1].replace("\\", ""))
                capacitance[net] = float(part[2])
                resistance[net] = 0.0
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
            elif section == "res":
                part = line.split()
                if len(part) >= 4:
                    resistance[net] += float(part[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        fail(f"{path}: units {units}, expected 1 PF and 1 OHM")
    if not capacitance:
        fail(f"{path} has no nets")
    return resistance, capacitance


def platform_values(path):
    values = {}
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        fail(f"{path} gives no values for {missing}")
    return values


def main():
    args = sys.argv[1:]
    run = "unnamed run"
    if "--run" in args:
        at = args.index("--run")
        run = args[at + 1]
        del args[at:at + 2]
    if len(args) != 4:
        fail("usage: rc_fit.py DEF SPEF PLATFORM_SET_RC OUTPUT.tcl [--run NAME]")
    def_path, spef_path, platform_path, output = args
    nets = read_def(def_path)
    resistance, capacitance = read_spef(spef_path)
    platform = platform_values(platform_path)

    per_layer = {layer: [] for layer in LAYERS}
    weighted = {layer: 0.0 for layer in LAYERS}
    matched = 0
    for name, (lengths, rule) in nets.items():
        if rule or name not in capacitance:
            continue
        total = sum(lengths.get(layer, 0.0) for layer in LAYERS)
        if total < MIN_LENGTH:
            continue
        matched += 1
        for layer in LAYERS:
            weighted[layer] += lengths.get(layer, 0.0)
            if lengths.get(layer, 0.0) >= SHARE * total:
                # ohm/um to kohm/um, pF/um to fF/um: the platform's units
                per_layer[layer].append((resistance[name] / total / 1000.0, capacitance[name] / total * 1000.0))
    if matched == 0:
        fail("no net of the DEF is in the SPEF with enough wire")

    measured = {}
    notes = {}
    for layer in LAYERS:
        samples = per_layer[layer]
        if len(samples) >= MIN_NETS:
            measured[layer] = (statistics.median(r for r, _ in samples), statistics.median(c for _, c in samples))
            notes[layer] = f"median of {len(samples)} nets"
    if not measured:
        fail(f"no layer has {MIN_NETS} nets of at least {MIN_LENGTH} um")
    for index, layer in enumerate(LAYERS):
        if layer in measured:
            continue
        below = [l for l in LAYERS[:index] if l in measured and notes[l].startswith("median")]
        if not below:
            fail(f"{layer} has too few nets and no measured layer below it")
        near = below[-1]
        scale_r = measured[near][0] / platform[near][0]
        scale_c = measured[near][1] / platform[near][1]
        measured[layer] = (platform[layer][0] * scale_r, platform[layer][1] * scale_c)
        notes[layer] = f"{len(per_layer[layer])} nets; platform value scaled as {near}"

    wire = sum(weighted.values())
    signal_r = sum(weighted[l] * measured[l][0] for l in LAYERS) / wire
    signal_c = sum(weighted[l] * measured[l][1] for l in LAYERS) / wire

    with open(output, "w") as out:
        out.write("# Generated by flow/rc_fit.py; do not edit.\n")
        out.write(f"# Measured on {run}: {matched} default-rule nets of at least {MIN_LENGTH:g} um,\n")
        out.write(f"# a layer's nets with at least {SHARE:.0%} of their wire on it.\n")
        out.write("# Units: kohm/um and fF/um, as the platform's setRC.tcl.\n")
        for layer in LAYERS:
            r, c = measured[layer]
            pr, pc = platform[layer]
            out.write(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}"
                      f" ;# platform {pr:.4E} {pc:.4E}, {notes[layer]}\n")
        out.write(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}"
                  " ;# length-weighted over the measured nets' wire\n")
    print(f"rc_fit: wrote {output} from {matched} nets")


if __name__ == "__main__":
    main()
