include = "signoff/kutno_edg.limits.toml"
design = "design.json"

# DRC's extra deck extra4 did not end within the default time-out on release 1.1's layout
# (over 180 minutes in the clean runs of release 1.1), so every time-out is tripled.
patience = 3

# The flow's build folder; make signoff uses the default
[vars]
build = "build/kutno_edg"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan ports have no budget in the specification: a quarter of the period of the chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.083]
output_ns = [0.0, 2.083]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports keep their budgets in scan shift, where both clocks run at 40 ns
[[timing.port]]
name = "cam*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Activity from the workload's streaming window, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Structure
[[allow]]
what = "constant_output"
names = ["rec_tdata[48]", "rec_tdata[50]", "rec_tdata[51]", "rec_tdata[52]", "rec_tdata[57]"]
reason = "at STRANDS = 2 these bits are 0 in every beat: the header's STRANDS field and reserved bits, the slot beat's reserved bits and the upper slot-number bit"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-wide and the specification ignores the byte address bits"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cross_request_reg", "u_regs.cross_acknowledge_reg"]
reason = "the four-phase handshake between pclk and clk: request and acknowledge each pass a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.reset_stage1_reg", "u_core_reset.reset_stage2_reg", "u_core_state_pclk.reset_stage1_reg", "u_core_state_pclk.reset_stage2_reg"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a synchronizer in clk and another in pclk, which tells the APB side that the core is in reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.reset_stage1_reg", "u_apb_reset.reset_stage2_reg"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through a synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cross_write_reg", "u_apb.cross_write_data[*]_reg", "u_apb.cross_address[*]_reg"]
to = ["u_regs.command_write_reg", "u_regs.command_data[*]_reg", "u_regs.command_address[*]_reg"]
reason = "the APB side holds the command bundle before it raises the request, and the core takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_error_reg", "u_regs.cross_read_data[*]_reg"]
to = ["u_apb.pslverr_reg", "u_apb.prdata[*]_reg"]
reason = "the core holds the response bundle before it raises the acknowledge, and the APB side takes it only after the synchronized acknowledge"
