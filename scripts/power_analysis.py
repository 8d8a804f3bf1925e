#!/usr/bin/env python3
"""power_analysis.py : power by group, by unit, by clock gate and register group.

Reads the tables of scripts/power_analysis.tcl (OUT folder), the sign-off
run's instance power table (power/instances.tsv, typical corner, workload
activity) and its final netlist (layout/final.v), and prints the analysis as
reStructuredText tables.

    python3 scripts/power_analysis.py SIGNOFF_RUN OUT

The clock frequency is that of clk, 117.5 MHz (8.51 ns). A clock's toggle
rate counts both edges, so a signal that changes in every cycle has a rate of
117.5e6 per second.
"""

import collections
import re
import statistics
import sys

PERIOD_NS = 8.51
F_CLK = 1e9 / PERIOD_NS


def clean(name):
    return name.replace("\\", "")


def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


def num(text):
    return None if text in ("-", "", None) else float(text)


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else None


def table(title, header, rows, note=None):
    print(title)
    print("~" * len(title))
    print()
    if note:
        print(note)
        print()
    widths = [max(len(str(x)) for x in [h] + [r[i] for r in rows]) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    print(rule)
    print()


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    run, out = sys.argv[1], sys.argv[2]

    power = {}
    master = {}
    for row in read_tsv(f"{run}/power/instances.tsv"):
        name = clean(row["instance"])
        power[name] = float(row["total_w"])
        master[name] = row["cell"]
    total = sum(power.values())

    clock_cells = {clean(r["inst"]): r for r in read_tsv(f"{out}/clock_cells.tsv")}
    sinks = {clean(r["inst"]): r for r in read_tsv(f"{out}/sinks.tsv")}
    srams = list(read_tsv(f"{out}/srams.tsv"))

    missing = [n for n in list(clock_cells) + list(sinks) if n not in power]
    if missing:
        sys.exit(f"ERROR: {len(missing)} clock cells or sinks have no power row, e.g. {missing[:3]}")

    # ------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------
    group = {}
    for name, cell in master.items():
        if name in clock_cells:
            group[name] = "clock network"
        elif name in sinks and sinks[name]["kind"] == "flop":
            group[name] = "registers"
        elif cell.startswith("RM_IHPSG13"):
            group[name] = "SRAM"
        elif re.search(r"dfrbp|dfrbpq|sdfrbp|dlhq|dllr", cell):
            group[name] = "registers"
        else:
            group[name] = "logic"
    sums = collections.Counter()
    counts = collections.Counter()
    for name, value in power.items():
        sums[group[name]] += value
        counts[group[name]] += 1
    rows = [(g, counts[g], mw(sums[g]), f"{100 * sums[g] / total:.1f}") for g in
            ("clock network", "registers", "SRAM", "logic")]
    rows.append(("total", sum(counts.values()), mw(total), "100.0"))
    table("Power by group", ["Group", "Cells", "mW", "%"], rows)

    # ------------------------------------------------------------------
    # Units. A named instance belongs to the unit of its name; a clock
    # cell of the top tree to the units of the sinks below it, in
    # proportion; an unnamed logic cell to the unit of the nearest named
    # instance that its output reaches (netlist, breadth first).
    # ------------------------------------------------------------------
    children = collections.defaultdict(list)
    for name, row in clock_cells.items():
        children[clean(row["parent"])].append(name)
    for name, row in sinks.items():
        children[clean(row["driver"])].append(name)

    below = {}

    def sink_units(name):
        if name in below:
            return below[name]
        count = collections.Counter()
        if name in sinks:
            count[unit_of(name) or "top"] += 1
        for child in children.get(name, []):
            count.update(sink_units(child))
        below[name] = count
        return count

    sys.setrecursionlimit(100000)
    unit_power = collections.defaultdict(collections.Counter)

    # Netlist connectivity for unnamed logic
    loads_of_net = collections.defaultdict(list)
    output_nets = collections.defaultdict(list)
    text = open(f"{run}/layout/final.v").read()
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, inst, body = match.groups()
        inst = clean(inst)
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = clean(net.strip())
            if not net:
                continue
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "Z") or pin.startswith("A_DOUT"):
                output_nets[inst].append(net)
            else:
                loads_of_net[net].append(inst)
    owner = {}
    for name in power:
        if group[name] == "clock network":
            continue
        if unit_of(name):
            owner[name] = unit_of(name)
    frontier = [n for n in owner]
    # reverse breadth first: a cell takes the owner of a named load
    drivers_of = collections.defaultdict(list)
    for inst, nets in output_nets.items():
        for net in nets:
            for load in loads_of_net.get(net, []):
                drivers_of[load].append(inst)
    while frontier:
        nxt = []
        for inst in frontier:
            for drv in drivers_of.get(inst, []):
                if drv not in owner and drv in power and group.get(drv) != "clock network":
                    owner[drv] = owner[inst]
                    nxt.append(drv)
        frontier = nxt

    for name, value in power.items():
        g = group[name]
        if g == "clock network":
            unit = unit_of(name)
            if unit:
                unit_power[unit][g] += value
            else:
                count = sink_units(name)
                n = sum(count.values())
                for u, k in count.items():
                    unit_power[u][g] += value * k / n if n else 0
                if not n:
                    unit_power["top"][g] += value
        else:
            unit_power[owner.get(name, "top")][g] += value
    rows = []
    for unit, values in sorted(unit_power.items(), key=lambda x: -sum(x[1].values())):
        rows.append((unit, mw(values["clock network"]), mw(values["registers"]), mw(values["SRAM"]),
                     mw(values["logic"]), mw(sum(values.values()))))
    table("Power by unit (mW)", ["Unit", "Clock network", "Registers", "SRAM", "Logic", "Total"], rows,
          "A clock cell of the shared tree is split over the units of the sinks below it; "
          "an unnamed logic cell belongs to the unit of the nearest named cell that its output reaches.")

    # ------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------
    gates = {n: r for n, r in clock_cells.items() if "slgcp" in r["master"]}
    behind = collections.defaultdict(list)
    for name, row in sinks.items():
        if row["kind"] == "flop":
            behind[clean(row["gate"])].append(name)

    def subtree_power(name):
        total_ = power.get(name, 0.0) if name in clock_cells else 0.0
        for child in children.get(name, []):
            if child in clock_cells and "slgcp" not in clock_cells[child]["master"]:
                total_ += subtree_power(child)
        return total_

    rows = []
    small = [0, 0, 0.0, 0.0, []]
    for name, row in sorted(gates.items(), key=lambda x: -len(behind[x[0]])):
        flops = behind[name]
        reg = sum(power[f] for f in flops)
        duty = num(row["enable_duty"])
        if len(flops) < 20:
            small[0] += 1
            small[1] += len(flops)
            small[2] += reg
            small[3] += subtree_power(name)
            small[4].append(duty or 0.0)
            continue
        rows.append((name.replace(".u_cell", ""), len(flops), f"{duty:.3f}" if duty is not None else "-",
                     mw(reg), mw(subtree_power(name))))
    if small[0]:
        rows.append((f"{small[0]} gates of fewer than 20 flip-flops", small[1],
                     f"{min(small[4]):.3f} to {max(small[4]):.3f}", mw(small[2]), mw(small[3])))
    table("Clock gates", ["Gate", "Flip-flops", "Enable duty", "Their register mW", "Gate and its tree mW"], rows,
          "Enable duty: fraction of the workload's time that the gate's enable is high. "
          "Flip-flops counted behind the nearest gate above them.")

    ungated = collections.defaultdict(list)
    for name in behind.get("-", []):
        ungated[unit_of(name) or "top"].append(name)
    rows = [(u, len(f), mw(sum(power[x] for x in f))) for u, f in sorted(ungated.items(), key=lambda x: -len(x[1]))]
    rows.append(("total", sum(len(f) for f in ungated.values()),
                 mw(sum(power[x] for f in ungated.values() for x in f))))
    table("Flip-flops behind no clock gate", ["Unit", "Flip-flops", "Register mW"], rows)

    # ------------------------------------------------------------------
    # Register groups: clocked cycles without a change
    # ------------------------------------------------------------------
    duty_of_gate = {n: float(r["enable_duty"]) for n, r in gates.items() if num(r["enable_duty"]) is not None}
    groups = collections.defaultdict(list)
    for name, row in sinks.items():
        if row["kind"] != "flop":
            continue
        base = re.sub(r"\$.*$", "", name)
        base = re.sub(r"\[\d+\]$", "", base)
        base = re.sub(r"\[\d+\]", "[*]", base)
        gate = re.sub(r"\[\d+\]", "[*]", clean(row["gate"]))
        groups[(base, gate)].append(name)
    rows = []
    for (base, gate), flops in sorted(groups.items(), key=lambda x: -sum(power[f] for f in x[1]))[:30]:
        duty = statistics.mean(duty_of_gate.get(clean(sinks[f]["gate"]), 1.0) for f in flops)
        rates = []
        for f in flops:
            q = num(sinks[f]["q_density"])
            if q is None:
                continue
            rates.append(q / F_CLK)
        if not rates:
            continue
        clocked = duty
        mean = statistics.mean(rates) / clocked if clocked else 0
        most = max(rates) / clocked if clocked else 0
        rows.append((base, len(flops), gate.replace(".u_cell", "") if gate != "-" else "none", f"{clocked:.3f}", f"{mean:.3f}",
                     f"{most:.3f}", f"{max(0.0, 1 - most):.3f}", mw(sum(power[f] for f in flops))))
    table("Register groups by power", ["Register", "Bits", "Gate", "Clocked share", "Bit changes per clocked cycle (mean)",
                                     "(busiest bit)", "Clocked without change, at most", "mW"], rows,
          "Clocked share is the gate's enable duty (1 behind no gate). A word changes in at least as many "
          "clocked cycles as its busiest bit, so one minus that bit's share bounds the clocked cycles in which "
          "the word keeps its value.")

    # ------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------
    by_master = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, set()])
    by_level = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for name, row in clock_cells.items():
        level = int(row["level"])
        v = by_master[(row["clock"], row["master"])]
        v[0] += 1
        v[1] += power[name]
        v[2] += num(row["wire_ff"]) or 0.0
        v[3] += num(row["pin_ff"]) or 0.0
        v[4].add(level)
        if row["clock"] == "clk":
            w = by_level[level]
            w[0] += 1
            w[1] += power[name]
            w[2] += num(row["wire_ff"]) or 0.0
            w[3][row["master"].replace("sg13g2_", "")] += 1
    rows = [(c, m, v[0], f"{min(v[4])} to {max(v[4])}", mw(v[1]), f"{v[2] / 1000:.2f}", f"{v[3] / 1000:.2f}")
            for (c, m), v in sorted(by_master.items())]
    tot = [sum(v[i] for v in by_master.values()) for i in range(4)]
    rows.append(("all", "", tot[0], "", mw(tot[1]), f"{tot[2] / 1000:.2f}", f"{tot[3] / 1000:.2f}"))
    table("Clock cells by cell", ["Clock", "Cell", "Cells", "Levels", "mW", "Wire pF driven", "Pin pF driven"], rows,
          "Level 1 is driven by the clock port. Capacitances are those of the nets that the cells drive, "
          "from the typical-corner extraction.")
    rows = [(level, w[0], ", ".join(f"{k} {n}" for k, n in sorted(w[3].items())), mw(w[1]), f"{w[2] / 1000:.2f}")
            for level, w in sorted(by_level.items())]
    table("clk tree by level", ["Level", "Cells", "Cells by type", "mW", "Wire pF driven"], rows)

    names = ("clock_register_delay", "delaybuf", "sram_clock", "clkbuf", "clkload")
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name in clock_cells:
        kind = next((k for k in names if name.startswith(k)), "gate tree" if unit_of(name) else "other")
        if "slgcp" in clock_cells[name]["master"]:
            kind = "clock gate"
        kinds[kind][0] += 1
        kinds[kind][1] += power[name]
    table("Clock cells by role", ["Role", "Cells", "mW"], [(k, v[0], mw(v[1])) for k, v in sorted(kinds.items())])

    arrivals = collections.defaultdict(list)
    for name, row in sinks.items():
        a = num(row["arrival_ns"])
        if a is not None:
            arrivals[(row["clock"], row["kind"])].append(a)
    rows = [(c, k, len(v), f"{min(v):.3f}", f"{statistics.mean(v):.3f}", f"{max(v):.3f}")
            for (c, k), v in sorted(arrivals.items())]
    table("Clock arrival at the sinks, typical corner (ns)", ["Clock", "Sinks", "Count", "Min", "Mean", "Max"], rows)

    # Path from the clock port to one flip-flop and to one SRAM
    def path_to(name):
        chain = []
        row = sinks.get(name)
        parent = clean(row["driver"]) if row else None
        while parent in clock_cells:
            chain.append(f"{parent} ({clock_cells[parent]['master']})")
            parent = clean(clock_cells[parent]["parent"])
        return list(reversed(chain))

    flop = min((n for n, r in sinks.items() if r["kind"] == "flop" and r["clock"] == "clk"),
               key=lambda n: num(sinks[n]["arrival_ns"]) or 0)
    sram = next(n for n, r in sinks.items() if r["kind"] == "sram")
    print("Earliest flip-flop's clock path:", " > ".join(path_to(flop)), f"> {flop}")
    print()
    print("An SRAM's clock path:", " > ".join(path_to(sram)), f"> {sram}")
    print()

    # ------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------
    pins = collections.defaultdict(dict)
    for row in srams:
        pins[clean(row["inst"])][row["pin"]] = (num(row["density"]), num(row["duty"]))
    rows = []
    for name in sorted(pins):
        p = pins[name]
        men = p.get("A_MEN", (None, None))[1]
        wen = p.get("A_WEN", (None, None))[1]
        ren = p.get("A_REN", (None, None))[1]
        rows.append((name, master[name].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                     f"{men:.3f}" if men is not None else "-",
                     f"{ren:.3f}" if ren is not None else "-", f"{wen:.3f}" if wen is not None else "-",
                     mw(power[name])))
    table("SRAM enables at the workload", ["Macro", "Size", "A_MEN duty", "A_REN duty", "A_WEN duty", "mW"], rows,
          "A duty is the share of the workload's time that the pin is high; A_MEN high in a cycle is an access.")


if __name__ == "__main__":
    main()
