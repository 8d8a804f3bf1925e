#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# wire_model_fit.py : per-layer wire RC fitted to an extraction
# ------------------------------------------------------------------------------
#
# python3 scripts/wire_model_fit.py DEF SPEF [--nets FILE] [--out FILE]
#
# The routed length of every net on each layer and its vias by cut layer come
# from the DEF; its total resistance and capacitance from the SPEF. Least
# squares over all nets of one use (signal, clock) gives the resistance and
# capacitance per micron of each layer and the resistance of each via that
# reproduce the extraction.

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

# Cut layer and cut count of each via: the DEF's own generated vias by their
# LAYERS and ROWCOL, the LEF's by name (single cut, or two for the _DC ones)
def via_table(def_lines):
    table = {}
    for statement in def_lines:
        match = re.match(r"-\s+(\S+)\s+.*\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
        if match:
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            table[match.group(1)] = (match.group(2), cuts)
    return table


def lef_via(name):
    for cut in CUTS:
        if name.startswith(cut + "_") or name == cut:
            return cut, 2 if "_DC" in name else 1
    return None


# Per net: use, length by layer (um) and cuts by cut layer
def read_def(path):
    nets = {}
    places = {}
    units = 1000.0
    vias = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            if text.startswith("VIAS "):
                section = "vias"
                continue
            if text.startswith("END VIAS"):
                vias = via_table(statement)
                statement, section = [], None
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("END COMPONENTS"):
                section = None
                continue
            if section == "components":
                place = re.match(r"-\s+(\S+)\s+\S+.*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", text)
                if place:
                    places[clean(place.group(1))] = (float(place.group(2)) / units, float(place.group(3)) / units)
                continue
            if text.startswith("NETS "):
                section = "nets"
                statement = []
                continue
            if text.startswith("END NETS"):
                break
            if section == "vias":
                if text.startswith("-"):
                    statement.append(text)
                elif statement:
                    statement[-1] += " " + text
                continue
            if section != "nets":
                continue
            statement.append(text)
            if text.endswith(";"):
                parse_net(" ".join(statement), units, vias, nets)
                statement = []
    if not nets:
        fail(f"{path} has no routed nets")
    for record in nets.values():
        points = [places[inst] for inst in record["insts"] if inst in places]
        record["hpwl"] = (max(x for x, _ in points) - min(x for x, _ in points)
                          + max(y for _, y in points) - min(y for _, y in points)) if len(points) > 1 else 0.0
        record["pins"] = len(record["insts"])
    return nets


def parse_net(text, units, vias, nets):
    name = clean(text.split()[1])
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    record = {"use": use.group(1) if use else "SIGNAL", "length": dict.fromkeys(LAYERS, 0.0),
              "cuts": dict.fromkeys(CUTS, 0)}
    head = re.split(r"\+\s*(?:USE|ROUTED)", text, maxsplit=1)[0]
    record["insts"] = [clean(inst) for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
    routed = re.search(r"\+\s*ROUTED\s+(.*?)(?:\+\s*USE|\+\s*WEIGHT|;)", text)
    if routed:
        for piece in re.split(r"\bNEW\b", routed.group(1)):
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = POINT.findall(piece)
            rest = POINT.sub(" ", piece).split()[1:]
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in record["length"]:
                    record["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            for word in rest:
                if word in ("MASK",) or word.isdigit():
                    continue
                via = vias.get(word) or lef_via(word)
                if via and via[0] in record["cuts"]:
                    record["cuts"][via[0]] += via[1]
    nets[name] = record


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

# Per net: total capacitance (fF) and total resistance (ohm)
def read_spef(path):
    names = {}
    totals = {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                if c_unit is None or r_unit is None:
                    fail(f"{path} has no *C_UNIT or *R_UNIT ahead of its nets")
                words = line.split()
                net = clean(names.get(words[1], words[1]))
                totals[net] = [float(words[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section, net = None, None
            elif line.startswith("*PORTS"):
                section = None
            elif section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) >= 4:
                    totals[net][1] += float(words[3]) * r_unit
    if not totals:
        fail(f"{path} has no nets")
    return totals


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

def fit(nets, totals, use, chosen=None, minimum=0.0):
    rows, resistance, capacitance = [], [], []
    for name, record in nets.items():
        if record["use"] != use or name not in totals:
            continue
        if chosen is not None and name not in chosen:
            continue
        lengths = [record["length"][layer] for layer in LAYERS]
        if sum(lengths) <= 0 or sum(lengths) < minimum:
            continue
        rows.append(lengths + [record["cuts"][cut] for cut in CUTS])
        capacitance.append(totals[name][0])
        resistance.append(totals[name][1])
    if not rows:
        return None
    matrix = numpy.array(rows)
    used = [column for column in range(matrix.shape[1]) if matrix[:, column].sum() > 0]
    fitted_r = numpy.zeros(matrix.shape[1])
    fitted_c = numpy.zeros(matrix.shape[1])
    solution = numpy.linalg.lstsq(matrix[:, used], numpy.array(resistance), rcond=None)[0]
    fitted_r[used] = solution
    # Vias add no capacitance of their own in the extraction model
    wires = [column for column in used if column < len(LAYERS)]
    solution = numpy.linalg.lstsq(matrix[:, wires], numpy.array(capacitance), rcond=None)[0]
    fitted_c[wires] = solution
    total = matrix.sum(axis=0)
    predicted_c = matrix[:, wires] @ fitted_c[wires]
    predicted_r = matrix @ fitted_r
    return {
        "nets": len(rows), "total": total, "r": fitted_r, "c": fitted_c,
        "c_error": float(numpy.sum(predicted_c) / numpy.sum(capacitance) - 1.0),
        "r_error": float(numpy.sum(predicted_r) / numpy.sum(resistance) - 1.0),
        "c_spread": float(numpy.std(predicted_c - capacitance) / numpy.mean(capacitance)),
        "sum_c": float(numpy.sum(capacitance)), "sum_r": float(numpy.sum(resistance)),
    }


def report(title, result, stream):
    print(f"{title}: {result['nets']} nets, fitted C within {100 * result['c_error']:+.2f}% in total "
          f"(spread {100 * result['c_spread']:.0f}% of the mean net), R within {100 * result['r_error']:+.2f}%",
          file=stream)
    wire = sum(result["total"][:len(LAYERS)])
    print(f"{'layer':<10} {'length um':>12} {'share':>7} {'r ohm/um':>9} {'c fF/um':>8}", file=stream)
    for index, layer in enumerate(LAYERS):
        length = result["total"][index]
        if length <= 0:
            continue
        print(f"{layer:<10} {length:12.0f} {100 * length / wire:6.1f}% {result['r'][index]:9.4f} "
              f"{result['c'][index]:8.4f}", file=stream)
    print(f"{'cut':<10} {'count':>12} {'per mm':>7} {'r ohm':>9}", file=stream)
    for index, cut in enumerate(CUTS):
        count = result["total"][len(LAYERS) + index]
        if count <= 0:
            continue
        print(f"{cut:<10} {count:12.0f} {1000 * count / wire:7.1f} {result['r'][len(LAYERS) + index]:9.3f}",
              file=stream)
    vias_r = sum(result["total"][len(LAYERS) + i] * result["r"][len(LAYERS) + i] for i in range(len(CUTS)))
    wires_r = sum(result["total"][i] * result["r"][i] for i in range(len(LAYERS)))
    wires_c = sum(result["total"][i] * result["c"][i] for i in range(len(LAYERS)))
    print(f"blended    r {(wires_r + vias_r) / wire:.4f} ohm/um with vias ({wires_r / wire:.4f} without), "
          f"c {wires_c / wire:.4f} fF/um, vias {100 * vias_r / (wires_r + vias_r):.0f}% of R", file=stream)
    print("", file=stream)


# One line per chosen net: pins, box, routed length by layer, vias, R and C
def detail(nets, totals, chosen, stream):
    print(f"{'net':<40} {'pins':>4} {'hpwl':>7} {'routed':>7} {'ratio':>5} "
          + " ".join(f"{layer[-1]:>6}" for layer in LAYERS[1:5]) + f" {'vias':>4} {'R ohm':>7} {'C fF':>7}",
          file=stream)
    for name in chosen:
        record = nets.get(name)
        if record is None:
            print(f"{name:<40} not routed in the DEF", file=stream)
            continue
        routed = sum(record["length"].values())
        ratio = routed / record["hpwl"] if record["hpwl"] > 0 else 0.0
        c, r = totals.get(name, (0.0, 0.0))
        print(f"{name[-40:]:<40} {record['pins']:4d} {record['hpwl']:7.0f} {routed:7.0f} {ratio:5.1f} "
              + " ".join(f"{record['length'][layer]:6.0f}" for layer in LAYERS[1:5])
              + f" {sum(record['cuts'].values()):4d} {r:7.0f} {c:7.1f}", file=stream)
    print("", file=stream)


# Long nets routed well beyond their pin box, with the longest detours first
def detours(nets, totals, stream, minimum=300.0, ratio=2.0, count=15):
    found = []
    for name, record in nets.items():
        routed = sum(record["length"].values())
        if record["use"] != "SIGNAL" or routed < minimum or record["hpwl"] <= 0:
            continue
        if routed / record["hpwl"] >= ratio:
            found.append((routed - record["hpwl"], name, record, routed))
    found.sort(reverse=True)
    extra = sum(item[0] for item in found)
    long_nets = sum(1 for record in nets.values()
                    if record["use"] == "SIGNAL" and sum(record["length"].values()) >= minimum)
    print(f"Signal nets of {minimum:.0f} um or more routed at least {ratio:.0f} times their pin box: "
          f"{len(found)} of {long_nets}, {extra / 1000:.1f} mm beyond their boxes", file=stream)
    detail(nets, totals, [item[1] for item in found[:count]], stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--nets", help="file of net names, one a line, for a fit of their own")
    parser.add_argument("--out", help="report file (default standard output)")
    parser.add_argument("--long", type=float, default=200.0, help="routed length of a long net, um")
    arguments = parser.parse_args()

    nets = read_def(arguments.def_file)
    totals = read_spef(arguments.spef_file)
    stream = open(arguments.out, "w") if arguments.out else sys.stdout
    print(f"Written by scripts/wire_model_fit.py from {arguments.def_file} and {arguments.spef_file}",
          file=stream)
    print("", file=stream)
    for use in ("SIGNAL", "CLOCK"):
        result = fit(nets, totals, use)
        if result is None:
            fail(f"no {use.lower()} net is both routed and extracted")
        report(f"{use.capitalize()} nets", result, stream)
    detours(nets, totals, stream)
    # Wire resistance matters on long nets, where vias are sparser
    result = fit(nets, totals, "SIGNAL", minimum=arguments.long)
    if result is None:
        fail(f"no signal net is {arguments.long} um or longer")
    report(f"Signal nets of {arguments.long:.0f} um or more", result, stream)
    if arguments.nets:
        with open(arguments.nets) as names:
            chosen = {clean(line.strip()) for line in names if line.strip()}
        result = fit(nets, totals, "SIGNAL", chosen)
        if result is None:
            fail(f"none of the nets in {arguments.nets} is routed and extracted")
        report(f"Nets of {arguments.nets}", result, stream)
        with open(arguments.nets) as names:
            ordered = [clean(line.strip()) for line in names if line.strip()]
        detail(nets, totals, ordered, stream)


if __name__ == "__main__":
    main()
