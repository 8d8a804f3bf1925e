#!/bin/bash
# ------------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of a stitched netlist
# ------------------------------------------------------------------------------

set -eu -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

build=${BUILD:-build/flow}
input=${1:-$build/6_final.odb}
name=$(basename "${input%.*}")
out=${OUT:-build/scan_shift/$name}
seed=${SEED:-1}
verdict="SCAN SHIFT"
if [ -n "${TRACE_ONLY:-}" ]; then
  verdict="SCAN TRACE"
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

if [ ! -f "$input" ]; then
  echo "ERROR: $input does not exist"
  echo "$verdict FAIL"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# DAMAGE names a Tcl file that is sourced on the database before the netlist
# is written. The database file itself is never written.
if [[ $input == *.v ]]; then
  cp "$input" "$out/netlist.v"
else
  cat > "$out/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_INPUT)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# Fill, decap, tap and antenna cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# An instance named like a net is illegal in Verilog, and simulators reject
# it, so such instances are renamed in memory
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new ${name}_cell
  while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    append new _
  }
  $inst rename $new
  puts "renamed instance $name to $new, since a net has its name"
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF
  SCAN_INPUT=$input SCAN_NETLIST=$out/netlist.v \
    openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || {
    tail -n 20 "$out/write_netlist.log"
    echo "$verdict FAIL"
    exit 1
  }
  grep '^renamed instance' "$out/write_netlist.log" || true
fi

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v"

# read_liberty drops the integrated clock gates, whose state table it cannot
# read. Both are latches that open while CLK is low.
: > "$out/clock_gates.v"
if ! grep -q '^module sg13g2_slgcp_1\b' "$out/cells.v"; then
  cat >> "$out/clock_gates.v" <<'EOF'
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

EOF
fi
if ! grep -q '^module sg13g2_lgcp_1\b' "$out/cells.v"; then
  cat >> "$out/clock_gates.v" <<'EOF'
module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF
fi

models=(
  "$out/cells.v"
  "$out/clock_gates.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Exit status 2 means a broken chain, which leaves nothing to simulate
status=0
python3 - "$out" "${models[@]}" <<'EOF' || status=$?
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
CHAINS = 16
PCLK_CHAIN = 15

# First stages of sync_2ff and reset_sync, whatever their instance name
FIRST_STAGE = re.compile(r"\.stage1(\$|$)")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


# ==============================================================================
# Cell models
# ==============================================================================

cells = {}
for path in sys.argv[2:]:
    text = strip_comments(Path(path).read_text())
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, flags=re.S):
        pins = {}
        for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)\s*;", body):
            for pin in re.split(r"[\s,]+", names.strip()):
                pins[pin] = (direction, int(msb or 0), int(lsb or 0))
        inputs = [pin for pin in pins if pins[pin] == ("input", 0, 0)]
        outputs = [pin for pin in pins if pins[pin] == ("output", 0, 0)]
        kind = "other"
        if re.fullmatch(r"sg13g2_sdfrbp_\d+", name):
            kind = "scan"
        elif re.fullmatch(r"sg13g2_s?lgcp_\d+", name):
            kind = "gate"
        elif re.search(r"always\s*@\s*\(\s*(posedge|negedge)", body):
            kind = "flop"
        elif len(pins) == 2 and len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
            kind = "inverter" if "~" in body else "buffer"
        cells.setdefault(name, (kind, pins, inputs, outputs))

# ==============================================================================
# Netlist
# ==============================================================================

text = strip_comments((out / "netlist.v").read_text())
tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", text)

ranges = {}
ports = {}
driver = {}
insts = {}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bus(name, msb, lsb):
    step = 1 if msb <= lsb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Bits of one expression, most significant first, and the position after it
def parse_expression(words, position):
    token = words[position]
    if token == "{":
        bits = []
        position += 1
        while words[position] != "}":
            part, position = parse_expression(words, position)
            bits += part
            if words[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:].replace("_", "")
        number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
        size = int(width) if width else 32
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(size))], position + 1
    name = name_of(token)
    position += 1
    if position < len(words) and words[position] == "[":
        msb = int(words[position + 1])
        if words[position + 2] == ":":
            return bus(name, msb, int(words[position + 3])), position + 5
        return [f"{name}[{msb}]"], position + 3
    if name in ranges:
        return bus(name, *ranges[name]), position
    return [name], position


statement = []
for token in tokens:
    if token != ";":
        statement.append(token)
        continue
    words, statement = statement, []
    if words and words[0] == "endmodule":
        words = words[1:]
    if not words or words[0] == "module":
        continue
    head = words[0]

    # Declarations
    if head in ("input", "output", "inout", "wire"):
        position = 1
        span = None
        if words[1] == "[":
            span = (int(words[2]), int(words[4]))
            position = 6
        for word in words[position:]:
            if word == ",":
                continue
            if span:
                ranges[name_of(word)] = span
            if head != "wire":
                ports[name_of(word)] = head
        continue

    # Assignments act as wires between two names
    if head == "assign":
        target, position = parse_expression(words, 1)
        source, position = parse_expression(words, position + 1)
        for left, right in zip(target, source):
            driver[left] = ("alias", right)
        continue

    # Instances
    cell, inst = words[0], name_of(words[1])
    connections = {}
    position = 3
    while position < len(words) and words[position] == ".":
        pin = words[position + 1]
        position += 3
        bits = []
        if words[position] != ")":
            bits, position = parse_expression(words, position)
        connections[pin] = bits
        position += 1
        if words[position] == ",":
            position += 1
    insts[inst] = (cell, connections)
    model = cells.get(cell)
    for pin, bits in connections.items():
        if model and pin in model[1] and model[1][pin][0] == "output":
            for net in bits:
                driver[net] = ("pin", inst, pin)

for name, direction in ports.items():
    if direction == "input":
        for net in bus(name, *ranges[name]) if name in ranges else [name]:
            driver[net] = ("port", net)

missing = sorted({cell for cell, _ in insts.values() if cell not in cells})
if missing:
    sys.exit(f"ERROR: no model for {' '.join(missing)}")

# ==============================================================================
# Trace
# ==============================================================================


def pin_net(inst, pin):
    bits = insts[inst][1].get(pin, [])
    return bits[0] if len(bits) == 1 else None


# Source of a net behind buffers and inverters (and clock gates for a clock),
# with the number of inversions modulo 2
def trace_back(net, through_gates):
    inverted = 0
    for _ in range(100000):
        if net.startswith("1'b"):
            return ("tie", net), inverted
        source = driver.get(net)
        if source is None:
            return ("undriven", net), inverted
        if source[0] == "alias":
            net = source[1]
            continue
        if source[0] == "port":
            return source, inverted
        inst, pin = source[1], source[2]
        kind, _, inputs, _ = cells[insts[inst][0]]
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            pin = inputs[0]
        elif kind == "gate" and through_gates:
            pin = "CLK"
        else:
            return source, inverted
        net = pin_net(inst, pin)
        if net is None:
            return ("open", f"{inst}/{pin}"), inverted
    return ("loop", net), inverted


def describe(source):
    if source[0] == "pin":
        return f"{insts[source[1]][0]} {source[1]}/{source[2]}"
    return f"{source[0]} {source[1]}"


clock_roots = {}


def clock_of(inst):
    net = pin_net(inst, "CLK")
    if net is None:
        return f"open {inst}/CLK"
    if net not in clock_roots:
        source, inverted = trace_back(net, True)
        root = source[1] if source[0] == "port" else describe(source)
        clock_roots[net] = ("~" if inverted else "") + root
    return clock_roots[net]


# Each chain is followed back from scan_out to scan_in, through Q or Q_N and SCD
scan_flops = {inst for inst, (cell, _) in insts.items() if cells[cell][0] == "scan"}
plain_flops = sorted(inst for inst, (cell, _) in insts.items() if cells[cell][0] == "flop")
owner = {}
chains = []
for chain in range(CHAINS):
    flops = []
    parity = []
    inverted = 0
    fault = None
    net = f"scan_out[{chain}]"
    while fault is None:
        source, step = trace_back(net, False)
        inverted ^= step
        if source == ("port", f"scan_in[{chain}]"):
            break
        if source[0] != "pin" or cells[insts[source[1]][0]][0] != "scan" or source[2] not in ("Q", "Q_N"):
            fault = f"reaches {describe(source)}"
            break
        inst = source[1]
        if inst in owner:
            fault = f"meets {inst} of chain {owner[inst]} again"
            break
        owner[inst] = chain
        inverted ^= source[2] == "Q_N"
        flops.append(inst)
        parity.append(inverted)
        net = pin_net(inst, "SCD")
        if net is None:
            fault = f"finds {inst}/SCD open"
    flops.reverse()
    parity.reverse()
    clocks = sorted({clock_of(inst) for inst in flops})
    chains.append({"flops": flops, "parity": parity, "inverted": inverted,
                   "fault": fault, "clocks": clocks})

# ==============================================================================
# Faults
# ==============================================================================

faults = []
broken = False
for chain, record in enumerate(chains):
    if record["fault"]:
        broken = True
        faults.append(f"chain {chain} is broken, it {record['fault']} "
                      f"after {len(record['flops'])} flip-flops from scan_out")
    elif not record["flops"]:
        faults.append(f"chain {chain} holds no flip-flop")
    wanted = "pclk" if chain == PCLK_CHAIN else "clk"
    if record["clocks"] and record["clocks"] != [wanted]:
        faults.append(f"chain {chain} is clocked by {', '.join(record['clocks'])}, not {wanted} alone")
    if record["flops"] and FIRST_STAGE.search(record["flops"][-1]):
        faults.append(f"chain {chain} ends on {record['flops'][-1]}, a synchroniser's first stage")
lengths = [len(record["flops"]) for chain, record in enumerate(chains) if chain != PCLK_CHAIN]
if not broken and max(lengths) - min(lengths) > 1:
    faults.append(f"clk chains hold {min(lengths)} to {max(lengths)} flip-flops, more than one apart")
off_chain = sorted(scan_flops - set(owner))
if off_chain:
    faults.append(f"{len(off_chain)} scan flip-flops are on no chain, {off_chain[0]} first")
if plain_flops:
    faults.append(f"{len(plain_flops)} flip-flops have no scan input, {plain_flops[0]} first")

# Test enable of every clock gate, back through buffers
gates = sorted(inst for inst, (cell, _) in insts.items() if cells[cell][0] == "gate")
gate_faults = []
for inst in gates:
    if "SCE" not in cells[insts[inst][0]][1]:
        gate_faults.append(f"{inst} ({insts[inst][0]}) has none")
        continue
    net = pin_net(inst, "SCE")
    if net is None:
        gate_faults.append(f"{inst} has it open")
        continue
    source, inverted = trace_back(net, False)
    if source != ("port", "scan_en") or inverted:
        gate_faults.append(f"{inst} takes {'~' if inverted else ''}{describe(source)}")
if gate_faults:
    faults.append(f"{len(gate_faults)} of {len(gates)} clock gates lack scan_en on their test enable, such as {gate_faults[0]}")

# ==============================================================================
# Report and bench settings
# ==============================================================================

with open(out / "chains.rpt", "w") as report:
    report.write(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'clock':<8}  first and last flip-flop\n")
    for chain, record in enumerate(chains):
        ends = f"{record['flops'][0]}  {record['flops'][-1]}" if record["flops"] else "-"
        clock = ",".join(record["clocks"]) or "-"
        report.write(f"{chain:>5}  {len(record['flops']):>6}  {record['inverted']:>8}  {clock:<8}  {ends}\n")
    report.write(f"{'scan flip-flops':<24} {len(scan_flops):>8}\n")
    report.write(f"{'on chains':<24} {len(owner):>8}\n")
    report.write(f"{'clock gates':<24} {len(gates):>8}\n")
    report.write(f"{'on scan_en':<24} {len(gates) - len(gate_faults):>8}\n")
    for line in faults:
        report.write(f"FAULT: {line}\n")
print((out / "chains.rpt").read_text(), end="")

with open(out / "chain_order.txt", "w") as order:
    for chain, record in enumerate(chains):
        for position, inst in enumerate(record["flops"]):
            order.write(f"{chain} {position} {record['parity'][position]} {inst}\n")

# Flat vectors, since Icarus takes no array parameters
longest = max(max(len(record["flops"]) for record in chains), 1)
with open(out / "scan_chains.svh", "w") as include:
    include.write(f"localparam int CHAIN_LONGEST = {longest};\n")
    include.write(f"localparam int TRACE_FAULTS = {len(faults)};\n")
    include.write("localparam bit [16*32-1:0] CHAIN_LENGTH = {"
                  + ", ".join(f"32'd{len(record['flops'])}" for record in reversed(chains)) + "};\n")
    include.write("localparam bit [15:0] CHAIN_INVERTED = 16'b"
                  + "".join(str(record["inverted"]) for record in reversed(chains)) + ";\n")
    include.write("localparam bit [16*CHAIN_LONGEST-1:0] CHAIN_RESET_OUT = {\n")
    rows = [f"  {longest}'b" + ("".join(str(value) for value in record["parity"]) or "0")
            for record in reversed(chains)]
    include.write(",\n".join(rows) + "\n};\n")

sys.exit(2 if broken else 0)
EOF
if [ "$status" -ne 0 ]; then
  echo "$verdict FAIL"
  exit 1
fi

# TRACE_ONLY stops here, and any fault of the trace fails it
if [ -n "${TRACE_ONLY:-}" ]; then
  if [ ! -f "$out/chains.rpt" ] || grep -q '^FAULT:' "$out/chains.rpt"; then
    echo "SCAN TRACE FAIL"
    exit 1
  fi
  echo "SCAN TRACE PASS"
  exit 0
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Compile time dominates a run, so the C++ is built without optimization and
# Verilator's DFG pass, slow on a flat netlist, is left out.
verilator --binary --timing --top-module scan_shift_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT +define+FUNCTIONAL -fno-dfg \
  --build-jobs 4 --verilate-jobs 4 --output-split 20000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$out/obj" -I"$out" "${models[@]}" "$out/netlist.v" tb/scan_shift_tb.sv \
  > "$out/verilator.log" 2>&1 || {
  tail -n 30 "$out/verilator.log"
  echo "SCAN SHIFT FAIL"
  exit 1
}

status=0
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
  2>&1 | tee "$out/simulation.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$' "$out/simulation.log"; then
  exit 1
fi
