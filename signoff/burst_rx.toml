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
