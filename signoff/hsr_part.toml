include = "signoff/hsr_part.limits.toml"
design = "designs/hsr_part.json"

[vars]
layout = "build/pnr/hsr_part/5_final"

[files]
synth = "build/synth/hsr_part/hsr_part.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_part.shift.sdc"]

# port budgets as revised from flat timing, see the constraint set; the
# entry for all ports holds the loosest of them, and each group its own
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 1.6]
output_ns = [0.1, 1.9]

[[timing.port]]
name = ["bc_data*"]
modes = ["func"]
input_ns = [-0.05, 2.2]

[[timing.port]]
name = ["bc_valid", "bc_start", "bc_end", "rst_n"]
modes = ["func"]
input_ns = [0.0, 1.65]

[[timing.port]]
name = ["dr_pull"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["dr_data*"]
modes = ["func"]
output_ns = [-0.1, 1.9]

[[timing.port]]
name = ["dr_valid"]
modes = ["func"]
output_ns = [-0.05, 1.9]

[[timing.port]]
name = ["pt_in*"]
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["pt_out*"]
modes = ["func"]
output_ns = [-0.15, 9.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 8.15]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.1, 9.1]

# in shift, 40% of the period, with the functional minimum delays
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.1, 20.0]

[[timing.port]]
name = ["bc_data*"]
modes = ["shift"]
input_ns = [-0.05, 20.0]

[[timing.port]]
name = ["bc_valid", "bc_start", "bc_end", "dr_pull", "pt_in*", "rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["dr_data*"]
modes = ["shift"]
output_ns = [-0.1, 20.0]

[[timing.port]]
name = ["dr_valid"]
modes = ["shift"]
output_ns = [-0.05, 20.0]

[[timing.port]]
name = ["pt_out*"]
modes = ["shift"]
output_ns = [-0.15, 20.0]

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

[power]
workload = "test=workload"
