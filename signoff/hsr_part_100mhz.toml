include = "signoff/hsr_part_100mhz.limits.toml"
design = "build/grade100/hsr_part.json"

[vars]
layout = "build/pnr/hsr_part_100mhz/5_final"

[files]
synth = "build/synth/hsr_part_100mhz/hsr_part.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_part_100mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_part_100mhz.shift.sdc"]

# first port budgets, half the period on each side, see the constraint set
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [-0.1, 5.0]

# in shift, 40% of the period, with the functional minimum delays
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [-0.1, 20.0]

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
