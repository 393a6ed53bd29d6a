include = "signoff/hsr_part_100mhz_compact.limits.toml"
design = "build/compact/hsr_part.json"

[vars]
layout = "build/pnr/hsr_part_100mhz_compact/5_final"

[files]
synth = "build/synth/hsr_part_100mhz_lp/hsr_part.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_part_100mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_part_100mhz.shift.sdc"]

# port budgets as revised from flat timing (run grade-flat-1), see the
# constraint set; the entry for all ports holds the tightest of them, and
# each group its own
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 1.7]
output_ns = [0.1, 1.65]

[[timing.port]]
name = ["bc_data*"]
modes = ["func"]
input_ns = [-0.05, 2.2]

[[timing.port]]
name = ["bc_valid", "bc_start", "bc_end"]
modes = ["func"]
input_ns = [-0.05, 1.9]

[[timing.port]]
name = ["dr_pull", "rst_n"]
modes = ["func"]
input_ns = [0.0, 1.7]

[[timing.port]]
name = ["dr_valid"]
modes = ["func"]
output_ns = [-0.05, 1.9]

[[timing.port]]
name = ["dr_data*"]
modes = ["func"]
output_ns = [-0.15, 1.65]

[[timing.port]]
name = ["pt_in*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["pt_out*"]
modes = ["func"]
output_ns = [-0.1, 6.55]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.05, 7.75]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.05, 7.9]

# in shift, 40% of the period, with the functional minimum delays
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.1, 20.0]

[[timing.port]]
name = ["bc_data*", "bc_valid", "bc_start", "bc_end", "scan_in*"]
modes = ["shift"]
input_ns = [-0.05, 20.0]

[[timing.port]]
name = ["dr_pull", "pt_in*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["dr_data*"]
modes = ["shift"]
output_ns = [-0.15, 20.0]

[[timing.port]]
name = ["dr_valid"]
modes = ["shift"]
output_ns = [-0.05, 20.0]

[[timing.port]]
name = ["pt_out*"]
modes = ["shift"]
output_ns = [-0.1, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.05, 20.0]

# drivers and loads, the clock included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# the SRAM lies outside the partition; the top's bench, which tests the
# partition where it stands, needs its model
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL holds the scan ports with the outputs tied low"

