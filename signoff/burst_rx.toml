# ------------------------------------------------------------------
# burst_rx.toml: sign-off configuration of the implementation
# ------------------------------------------------------------------

include = "signoff/burst_rx.limits.toml"
design = "design.json"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Flow results

[files]
synth = "build/flow/synth/results/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Views for the top, committed copies against the ones built from the final layout

[[rebuilt]]
committed = "views/burst_rx.lef"
built = "build/flow/views/burst_rx.lef"

[[rebuilt]]
committed = "views/burst_rx_slow.lib"
built = "build/flow/views/burst_rx_slow.lib"

[[rebuilt]]
committed = "views/burst_rx_typ.lib"
built = "build/flow/views/burst_rx_typ.lib"

[[rebuilt]]
committed = "views/burst_rx_fast.lib"
built = "build/flow/views/burst_rx_fast.lib"

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Crossings between clk and pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req"]
reason = "request level, pclk to clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr", "u_bridge.req_wdata", "u_bridge.req_write"]
reason = "request fields, held while the request level is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack"]
reason = "acknowledge level, clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_rdata", "u_registers.ack_error"]
reason = "response, held while the acknowledge level is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "core synchronised reset, copied into pclk for the bridge's decisions"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.irq_core"]
reason = "interrupt level, clk to pclk"

# Resets and test control

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchroniser, so the tester drives each reset pin"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted at once and released through reset_sync in each domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test, and low in operation"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

# Register bits that the interface leaves unused

[[allow]]
what = "constant_output"
names = ["apb_rdata[28]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "no register field lies above bit 27 and the ID value 0x42525801 has these bits clear, so they always read 0 (interface, section 4)"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are at word addresses and no writable field lies above bit 27, so these bits are ignored (interface, sections 3 and 4)"

# Power

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Centres of the ten TopMetal1 tap pins, which follow the outline
sources.VDD = [
  ["TopMetal1",  307.070, 2038.180], ["TopMetal1", 1535.360, 2038.180], ["TopMetal1", 2763.650, 2038.180],
  ["TopMetal1",  921.220,    9.000], ["TopMetal1", 2149.500,    9.000],
]
sources.VSS = [
  ["TopMetal1",  921.220, 2038.180], ["TopMetal1", 2149.500, 2038.180],
  ["TopMetal1",  307.070,    9.000], ["TopMetal1", 1535.360,    9.000], ["TopMetal1", 2763.650,    9.000],
]

# DRC

# The kit's main deck alone, as a release run of this size reads it. With
# the extra rules a record run's DRC took over two hours (run 015, no
# marker), longer than a working session leaves after the flow.
[decks]
extra_rules = false

# Release 1.2's budget at the workload, typical corner (specification,
# section 14)
[[goal]]
figure = "power_mw"
max = 80.0

# Planted faults of the own layout checks. Those that read sign-off's
# parasitic, power and supply files read them from build/supply, where
# make signoff copies them from a run of parasitics, power and IR ahead of the
# full run (scripts/signoff.sh).

# Supply load five times heavier
[[fault]]
name = "ir_load_fivefold"
build = "python3 tests/faults/ir_load_fivefold.py build/supply/ir"
command = "python3 scripts/ir_em_check.py build/supply/ir --odb build/flow/6_final.odb --work build/owncheck/ir_em"
says = "IR AND CURRENT DENSITY CHECK FAIL"
needs = [
  "build/flow/6_final.odb",
  "build/supply/ir/VDD.current.csv", "build/supply/ir/VDD.voltage.csv",
  "build/supply/ir/VSS.current.csv", "build/supply/ir/VSS.voltage.csv",
]

# SRAM bank 0 on a register leaf. The test judges the offset table alone,
# because run 007 misses port skew at every stage of the clock tree.
[[fault]]
name = "sram_clock_on_leaf"
build = "openroad -no_init -exit -threads 4 tests/faults/sram_clock_on_leaf.tcl"
command = "bash tests/faults/sram_clock_offsets.sh"
says = "SRAM CLOCK OFFSETS FAIL"
needs = ["build/flow/4_1_cts.odb"]

# An output-stream register clocked two delay cells behind its leaf net
[[fault]]
name = "port_register_late"
build = "openroad -no_init -exit -threads 4 tests/faults/port_register_late.tcl"
command = "bash tests/faults/port_skew.sh"
says = "PORT SKEW FAIL"
needs = ["build/flow/6_final.odb", "build/flow/6_final_slow.spef", "build/flow/6_final_fast.spef"]

# Scan input of one flip-flop left open
[[fault]]
name = "scan_chain_open"
build = "openroad -no_init -exit -threads 4 tests/faults/scan_chain_open.tcl"
command = "bash scripts/scan_shift.sh build/flow/6_final.odb"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/6_final.odb"]

# Strap on TopMetal2
[[fault]]
name = "topmetal2_strap"
build = "/opt/eda/bin/python3 tests/faults/topmetal2_strap.py"
command = "/opt/eda/bin/python3 scripts/check_topmetal2.py build/flow/6_final.gds"
says = "TOPMETAL2 CHECK FAIL"
needs = ["build/flow/6_final.gds"]

# Floorplan 5% shorter
[[fault]]
name = "core_shortened"
build = "openroad -no_init -exit -threads 4 tests/faults/core_shortened.tcl"
command = "openroad -no_init -exit -threads 4 scripts/check_utilization.tcl"
says = "UTILIZATION CHECK FAIL"
needs = ["build/flow/2_4_scan.odb", "build/flow/3_2_detail_place.odb", "build/flow/6_final.odb"]

# APB error flag without reset
[[fault]]
name = "apb_slverr_no_reset"
patch = "tests/faults/apb_slverr_no_reset.patch"
command = "bash scripts/reset_xcheck.sh"
says = "RESET XCHECK FAIL"

# Planted faults of the own checks

# The VSS pin voltages and the solver's log of the sign-off run, six times
# over as from a grid of six times the resistance, which puts the VSS drop at
# 1.25 x peak power over 24 mV (three times did not at 62 mW, run 019)
[[fault]]
name = "weak_vss_grid"
build = "python3 tests/cases/ir_em_report_faults.py --plant build/supply"
command = "python3 scripts/ir_em_report.py build/supply --output build/owncheck/ir_em_fault.rst"
says = "OVER: worst drop on VSS"
needs = [
  "build/flow/6_final.odb",
  "build/supply/ir/VDD.current.csv", "build/supply/ir/VSS.current.csv",
  "build/supply/ir/VDD.voltage.csv", "build/supply/ir/VSS.voltage.csv",
  "build/supply/power/instances.tsv", "build/supply/report.json",
  "build/supply/activity/run.log",
]

# Planted faults of the project's own tests

# A north VSS tap of the abstract moved 40 um off its TopMetal2 line
[[fault]]
name = "four_copies_tap_off_grid"
build = "python3 tests/cases/four_copies_faults.py --plant off_grid build/flow/views/burst_rx.lef"
command = "make four-copies"
says = "FOUR COPIES FAIL"

# Chip grid pairs at 30 um pitch, which leaves 3 um of each tap under its
# own line and 6 TopVia2 cuts a tap
[[fault]]
name = "chip_grid_wide_pitch"
build = "sed -i 's/^pitch *= *26\\.0 /pitch    = 30.0 /' doc/chip_grid.toml"
command = "make integration-notes THREADS=4 RUN_NAME=fault SIGNOFF_REPORT=build/supply"
says = "INTEGRATION TABLES FAIL"
needs = [
  "build/flow/6_final.odb", "build/supply/report.json",
  "build/supply/ir/VDD.current.csv", "build/supply/ir/VDD.voltage.csv", "build/supply/ir/VDD.log",
  "build/supply/ir/VSS.current.csv", "build/supply/ir/VSS.voltage.csv", "build/supply/ir/VSS.log",
  "build/supply/parasitics/slow_1p08V_125C.spef", "build/supply/parasitics/typ_1p20V_25C.spef",
  "build/supply/parasitics/fast_1p32V_m40C.spef",
]
