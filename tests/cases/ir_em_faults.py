#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_em_faults.py : bad supply files for the IR and EM check
# ------------------------------------------------------------------------------
#
# python3 tests/cases/ir_em_faults.py [WORK], from the project root.
#
# A small block with its own grid is placed and solved in WORK, so that the
# files have exactly the solver's form. The check must pass on them as they
# are and fail on every damaged copy.

import os
import shutil
import subprocess
import sys

work = sys.argv[1] if len(sys.argv) > 1 else "build/owncheck/faults/ir_em"
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell")
check = [sys.executable, "scripts/ir_em_check.py"]

shutil.rmtree(work, ignore_errors=True)
os.makedirs(f"{work}/clean/ir")

# ------------------------------------------------------------------------------
# Small block
# ------------------------------------------------------------------------------

# A chain of buffers between two ports, each buffer given 10 uW
buffers = 400
with open(f"{work}/chain.v", "w") as handle:
    handle.write("module chain (input a, output y);\n")
    handle.write(f"  wire [{buffers}:0] n;\n")
    handle.write("  assign n[0] = a;\n")
    handle.write(f"  assign y = n[{buffers}];\n")
    for index in range(buffers):
        handle.write(f"  sg13g2_buf_1 b{index} (.A(n[{index}]), .X(n[{index + 1}]));\n")
    handle.write("endmodule\n")

with open(f"{work}/chain.tcl", "w") as handle:
    handle.write(f"""read_lef {kit}/lef/sg13g2_tech.lef
read_lef {kit}/lef/sg13g2_stdcell.lef
read_liberty {kit}/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog {work}/chain.v
link_design chain

initialize_floorplan -die_area {{0 0 160 160}} -core_area {{20 20 140 140}} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

add_global_connection -net VDD -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -pin_pattern {{^VSS$}} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid grid -layer TopMetal1 -width 6.0 -pitch 40 -offset 10 -extend_to_boundary
add_pdn_connect -grid grid -layers {{Metal1 TopMetal1}}
pdngen

global_placement -density 0.5
detailed_placement
write_db {work}/chain.odb

foreach inst [[ord::get_db_block] getInsts] {{
  set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-5
}}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {{VDD VSS}} {{
  analyze_power_grid -net $net -enable_em -em_outfile {work}/clean/ir/$net.current.csv \\
    -voltage_file {work}/clean/ir/$net.voltage.csv
}}
""")

with open(f"{work}/chain.log", "w") as log:
    built = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", f"{work}/chain.tcl"],
                           stdout=log, stderr=subprocess.STDOUT)
if built.returncode != 0:
    print(f"the small block was not built, see {work}/chain.log")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Damage
# ------------------------------------------------------------------------------

def lines_of(path):
    with open(path) as handle:
        return handle.read().splitlines()


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def strongest(lines, first, second):
    """Index of the row between two layers with the largest current"""
    best = None
    for index, line in enumerate(lines[1:], start=1):
        fields = line.split(",")
        if fields[0] == first and fields[3] == second and (best is None or abs(float(fields[6])) > best[1]):
            best = (index, abs(float(fields[6])))
    return best[0]


def scale_current(folder, net, first, second, amps):
    path = f"{folder}/ir/{net}.current.csv"
    lines = lines_of(path)
    index = strongest(lines, first, second)
    fields = lines[index].split(",")
    fields[6] = f"{amps:.3e}"
    lines[index] = ",".join(fields)
    write_lines(path, lines)


def raise_voltage(folder, net, volts):
    path = f"{folder}/ir/{net}.voltage.csv"
    lines = lines_of(path)
    fields = lines[len(lines) // 2].split(",")
    fields[5] = f"{volts:.6f}"
    lines[len(lines) // 2] = ",".join(fields)
    write_lines(path, lines)


def drop_column(folder, net):
    path = f"{folder}/ir/{net}.current.csv"
    write_lines(path, [line.rsplit(",", 1)[0] for line in lines_of(path)])


def garble_line(folder, net):
    path = f"{folder}/ir/{net}.current.csv"
    lines = lines_of(path)
    lines[2] = lines[2].replace(",", ";", 2)
    write_lines(path, lines)


def remove_file(folder, net):
    os.remove(f"{folder}/ir/{net}.voltage.csv")


# Each case: name, damage, a line that the check's output must hold
cases = [
    ("Metal5 segment at 20 mA", lambda folder: scale_current(folder, "VDD", "Metal5", "Metal5", 0.020),
     "Metal5 (mA/um)", "MISS"),
    ("TopMetal1 segment at 60 mA", lambda folder: scale_current(folder, "VSS", "TopMetal1", "TopMetal1", 0.060),
     "TopMetal1 (mA/um)", "MISS"),
    ("Via4 group at 50 mA", lambda folder: scale_current(folder, "VDD", "Metal4", "Metal5", 0.050),
     "Via4 (mA per cut)", "MISS"),
    ("VSS pin at 20 mV", lambda folder: raise_voltage(folder, "VSS", 0.020),
     "worst drop, VSS", "MISS"),
    ("VDD pin above the supply", lambda folder: raise_voltage(folder, "VDD", 1.25),
     "pins beyond the supply, VDD", "MISS"),
    ("current column missing", lambda folder: drop_column(folder, "VSS"),
     "ERROR:", "columns"),
    ("unparsed line", lambda folder: garble_line(folder, "VDD"),
     "ERROR:", "fields"),
    ("voltage file missing", lambda folder: remove_file(folder, "VDD"),
     "ERROR:", "does not exist"),
]

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_check(folder):
    done = subprocess.run(check + [folder, "--odb", f"{work}/chain.odb", "--work", f"{folder}/work"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{folder}/check.log", "w") as handle:
        handle.write(done.stdout)
    return done.returncode, done.stdout.splitlines()


failures = 0
status, output = run_check(f"{work}/clean")
clean = status == 0 and output[-1].endswith("CHECK PASS")
print(f"{'clean files':<32} {'passed' if clean else 'FAILED, see ' + work + '/clean/check.log'}")
failures += not clean

for number, (name, damage, start, mark) in enumerate(cases):
    folder = f"{work}/case{number}"
    shutil.copytree(f"{work}/clean/ir", f"{folder}/ir")
    damage(folder)
    status, output = run_check(folder)
    caught = status != 0 and output[-1].startswith("IR AND CURRENT DENSITY CHECK FAIL") \
        and any(line.startswith(start) and mark in line for line in output)
    print(f"{name:<32} {'caught' if caught else 'MISSED, see ' + folder + '/check.log'}")
    failures += not caught

if failures:
    print(f"\nIR AND EM FAULTS FAIL: {failures} of {len(cases) + 1}")
    sys.exit(1)
print(f"\nIR AND EM FAULTS PASS: clean files pass, {len(cases)} damaged copies fail")
