#!/usr/bin/env python3
"""Wire resistance and capacitance per routing layer, fitted to extraction.

Reads a detailed-routed design's DEF (the wires of every net) and the unscaled SPEF that extraction
wrote for it, and fits each net's extracted total capacitance and total resistance as the sum over
layers of the net's routed length on the layer times a value per micron, the resistance plus a
value per via of each cut layer (least squares over every routed net longer than 5 um). Writes a Tcl file of
set_layer_rc and set_wire_rc calls in the platform's units (kilohm and picofarad per micron) that
flow/wire_rc.tcl reads in place of the platform's values, and prints the fit's spread.

    wire_rc_fit.py DESIGN.def DESIGN.spef OUTPUT.tcl "provenance line"
"""
import re
import sys

import numpy as np

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
MIN_LENGTH = 5.0


def read_def(path):
    """Routed length per metal layer (um), vias per cut layer and use of every net."""
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = {"length": dict.fromkeys(METALS, 0.0), "vias": dict.fromkeys(CUTS, 0),
                              "clock": False}
            if name is None:
                continue
            if "+ USE CLOCK" in line:
                nets[name]["clock"] = True
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            rest = rest.split("RECT")[0]
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", rest)
            last_x = last_y = None
            for x_text, y_text in points:
                x = last_x if x_text == "*" else int(x_text)
                y = last_y if y_text == "*" else int(y_text)
                if last_x is not None and layer in METALS:
                    nets[name]["length"][layer] += (abs(x - last_x) + abs(y - last_y)) / 1000.0
                last_x, last_y = x, y
            tail = rest[rest.rfind(")") + 1:].split()
            if tail:
                cut = re.match(r"^(Via[1-4])", tail[0])
                if cut:
                    nets[name]["vias"][cut.group(1)] += 1
    if not nets:
        raise SystemExit(f"wire_rc_fit: no nets in {path}")
    return nets


def read_spef(path):
    """Total capacitance (pF) and the sum of resistances (ohm) of every net."""
    names = {}
    caps = {}
    resistances = {}
    unit = None
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                caps[net] = float(fields[2])
                resistances[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is None:
                match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistances[net] += float(fields[3])
    if unit != ["1", "PF"]:
        raise SystemExit(f"wire_rc_fit: {path} is not the unscaled SPEF (capacitance unit {unit})")
    if not caps:
        raise SystemExit(f"wire_rc_fit: no nets in {path}")
    return caps, resistances


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, spef_path, out_path, provenance = sys.argv[1:]
    nets = read_def(def_path)
    caps, resistances = read_spef(spef_path)
    names = [n for n in nets if n in caps and sum(nets[n]["length"].values()) > MIN_LENGTH]
    if len(names) < 1000:
        raise SystemExit(f"wire_rc_fit: only {len(names)} nets in both files")
    matrix = np.array([[nets[n]["length"][m] for m in METALS] + [nets[n]["vias"][c] for c in CUTS]
                       for n in names])
    cap = np.array([caps[n] for n in names])
    res = np.array([resistances[n] for n in names])
    columns = METALS + CUTS
    fit = {}
    # the estimates take no capacitance per via, so capacitance is fitted on the metals alone
    for label, values, used in (("capacitance", cap, METALS), ("resistance", res, columns)):
        part = matrix[:, :len(used)]
        solution, *_ = np.linalg.lstsq(part, values, rcond=None)
        predicted = part @ solution
        ratio = values / np.maximum(predicted, 1e-12)
        spread = np.percentile(ratio, [10, 50, 90])
        fit[label] = dict(zip(used, solution))
        print(f"wire_rc_fit: {label}: extracted / fitted at 10, 50, 90%: "
              + ", ".join(f"{v:.3f}" for v in spread))
        for column in used:
            if fit[label][column] <= 0:
                raise SystemExit(f"wire_rc_fit: {label} for {column} not positive")
    lengths = matrix[:, :len(METALS)]
    clock = np.array([nets[n]["clock"] for n in names])
    shares = {}
    for kind, rows in (("signal", ~clock), ("clock", clock)):
        total = lengths[rows].sum(axis=0)
        shares[kind] = total / total.sum()
        print(f"wire_rc_fit: {kind} length by layer: "
              + ", ".join(f"{m} {s:.3f}" for m, s in zip(METALS, shares[kind])))
    with open(out_path, "w") as out:
        out.write("# Generated by scripts/wire_rc_fit.py; do not edit.\n")
        out.write(f"# {provenance}\n")
        out.write(f"# {len(names)} routed nets fitted; resistance in kilohm and capacitance in pF, per um of\n")
        out.write("# routed length on each layer and per via; the averages for unrouted estimates weight\n")
        out.write("# the layers by their share of the routed length of signal and of clock nets.\n")
        for metal in METALS:
            out.write(f"set_layer_rc -layer {metal} -resistance {fit['resistance'][metal] / 1000:.5E} "
                      f"-capacitance {fit['capacitance'][metal]:.5E}\n")
        for kind in ("signal", "clock"):
            r = sum(s * fit["resistance"][m] for s, m in zip(shares[kind], METALS)) / 1000
            c = sum(s * fit["capacitance"][m] for s, m in zip(shares[kind], METALS))
            out.write(f"set_wire_rc -{kind} -resistance {r:.5E} -capacitance {c:.5E}\n")
        for cut in CUTS:
            out.write(f"set_layer_rc -via {cut} -resistance {fit['resistance'][cut] / 1000:.5E}\n")


if __name__ == "__main__":
    main()
