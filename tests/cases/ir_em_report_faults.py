#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_em_report_faults.py : bad sign-off files for the IR and EM report
# ------------------------------------------------------------------------------
#
# python3 tests/cases/ir_em_report_faults.py [FOLDER] [--odb DATABASE] [--work WORK]
# python3 tests/cases/ir_em_report_faults.py --plant FOLDER
#
# FOLDER is the --out folder of a sign-off run. Each case is a copy of it in
# WORK in which one file is damaged, and the others are links to the
# originals. The report must pass on the undamaged copy and fail on each case
# with the message named below. --plant damages FOLDER itself with a weak VSS
# grid, the planted fault of signoff/burst_rx.toml.

import argparse
import os
import re
import shutil
import subprocess
import sys

report = [sys.executable, "scripts/ir_em_report.py"]


# ------------------------------------------------------------------------------
# Damage
# ------------------------------------------------------------------------------

def cut_inside_line(folder):
    path = f"{folder}/ir/VDD.current.csv"
    size = os.path.getsize(path)
    with open(path, "rb") as handle:
        data = handle.read(size // 2)
    if data.endswith(b"\n"):
        data = data[:-1]
    replace(path, data)


def cut_at_line_end(folder):
    path = f"{folder}/ir/VSS.current.csv"
    with open(path, "rb") as handle:
        data = handle.read()
    replace(path, data[:data.rindex(b"\n", 0, len(data) * 3 // 4) + 1])


# Every VSS pin voltage six times over, as from a grid of six times the
# resistance, with the solver's log to match
def weak_vss_grid(folder):
    path = f"{folder}/ir/VSS.voltage.csv"
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index in range(1, len(lines)):
        fields = lines[index].split(",")
        fields[5] = f"{6.0 * float(fields[5]):.6f}"
        lines[index] = ",".join(fields)
    replace(path, ("\n".join(lines) + "\n").encode())
    scale_log(folder, "VSS", ("Worstcase voltage", "Average voltage", "Average IR drop", "Worstcase IR drop"), 6.0)


# Every VSS current five times over, with the solver's log to match
def heavy_vss_currents(folder):
    path = f"{folder}/ir/VSS.current.csv"
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index in range(1, len(lines)):
        fields = lines[index].split(",")
        fields[6] = f"{5.0 * float(fields[6]):.3e}"
        lines[index] = ",".join(fields)
    replace(path, ("\n".join(lines) + "\n").encode())
    scale_log(folder, "VSS", ("Maximum current", "Average current"), 5.0)


def no_instance_power(folder):
    os.remove(f"{folder}/power/instances.tsv")


def scale_log(folder, net, names, factor):
    path = f"{folder}/ir/{net}.log"
    with open(path) as handle:
        text = handle.read()
    for name in names:
        pattern = re.compile(rf"^({re.escape(name)}\s*:\s*)(\S+)", re.MULTILINE)
        if not pattern.search(text):
            sys.exit(f"{path}: no line '{name}'")
        text = pattern.sub(lambda found: f"{found.group(1)}{factor * float(found.group(2)):.2e}", text)
    replace(path, text.encode())


# A damaged file replaces its link, so the original is never written
def replace(path, data):
    if os.path.islink(path):
        os.remove(path)
    with open(path, "wb") as handle:
        handle.write(data)


# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

def linked_copy(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    os.symlink(os.path.abspath(f"{source}/report.json"), f"{target}/report.json")
    for part in ("activity", "power", "ir"):
        os.makedirs(f"{target}/{part}")
        for name in os.listdir(f"{source}/{part}"):
            if os.path.isfile(f"{source}/{part}/{name}"):
                os.symlink(os.path.abspath(f"{source}/{part}/{name}"), f"{target}/{part}/{name}")


# Each case: name, damage, a line that the report's output must start with,
# and whether the report is still written
cases = [
    ("current file cut inside a line", cut_inside_line, "ERROR: ", "VDD.current.csv", False),
    ("current file cut at a line end", cut_at_line_end, "ERROR: ", "the solver's log", False),
    ("VSS grid six times weaker", weak_vss_grid, "OVER: worst drop on VSS", "over 24 mV", True),
    ("VSS currents five times over", heavy_vss_currents, "OVER: TopMetal1", "over 10.5 mA/um", True),
    ("instance power missing", no_instance_power, "ERROR: ", "instances.tsv does not exist", False),
]


def run_report(folder, database, work):
    output = f"{folder}/ir_em.rst"
    done = subprocess.run(report + [folder, "--odb", database, "--work", work, "--output", output, "--run", "test"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{folder}/report.log", "w") as handle:
        handle.write(done.stdout)
    lines = done.stdout.splitlines()
    return done.returncode, lines, os.path.isfile(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default="build/signoff/burst_rx")
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--work", default="build/owncheck/faults/ir_em_report")
    parser.add_argument("--plant", action="store_true")
    arguments = parser.parse_args()

    if arguments.plant:
        weak_vss_grid(arguments.folder)
        print(f"{arguments.folder}: VSS pin voltages and solver log three times over")
        return

    # The layout's grid is extracted once into WORK/grid and read by every case
    grid = f"{arguments.work}/grid"
    failures = 0
    folder = f"{arguments.work}/clean"
    linked_copy(arguments.folder, folder)
    status, output, written = run_report(folder, arguments.odb, grid)
    clean = status == 0 and written and output[-1] == "IR AND EM REPORT PASS"
    print(f"{'undamaged files':<32} {'passed' if clean else 'FAILED, see ' + folder + '/report.log'}")
    failures += not clean

    for number, (name, damage, start, mark, kept) in enumerate(cases, start=1):
        folder = f"{arguments.work}/case{number}"
        linked_copy(arguments.folder, folder)
        damage(folder)
        status, output, written = run_report(folder, arguments.odb, grid)
        caught = status != 0 and output[-1].startswith("IR AND EM REPORT FAIL") and written == kept \
            and any(line.startswith(start) and mark in line for line in output)
        shown = next((line for line in output if line.startswith(start)), output[-1] if output else "no output")
        print(f"{name:<32} {'caught' if caught else 'MISSED, see ' + folder + '/report.log'}: {shown}")
        failures += not caught

    if failures:
        print(f"\nIR AND EM REPORT FAULTS FAIL: {failures} of {len(cases) + 1}")
        sys.exit(1)
    print(f"\nIR AND EM REPORT FAULTS PASS: undamaged files pass, {len(cases)} damaged copies fail")


if __name__ == "__main__":
    main()
