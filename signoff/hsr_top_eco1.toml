include = "signoff/hsr_top_eco1.limits.toml"
design = "build/eco1/design.json"

[vars]
layout = "build/pnr/hsr_top_eco1/5_final"

[files]
synth = "build/synth/hsr_top_eco1/hsr_top.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pnr/hsr_top/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "hsr_part"
lef = "build/pnr/hsr_part/views/hsr_part.lef"
gds = "build/pnr/hsr_part/views/hsr_part.gds"
lib = { slow = "build/pnr/hsr_part/views/hsr_part_ss.lib", typical = "build/pnr/hsr_part/views/hsr_part_tt.lib", fast = "build/pnr/hsr_part/views/hsr_part_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL holds the scan ports with the top's own outputs tied low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted and released through a two-flop synchronizer in their own clock domain"

# register bridge, a four-phase handshake of levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge/request", "u_cfg_bridge/acknowledge"]
reason = "request and acknowledge levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge/access_write", "u_cfg_bridge/access_address*", "u_cfg_bridge/access_wdata*"]
reason = "held from the start of an access until the acknowledge returns; the core reads them only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge/core_rdata*"]
reason = "loaded in the cycle that raises the acknowledge and held until the core carries out the next request, which the port raises only after it has taken the data; the register port takes it only after the synchronized acknowledge, and a core reset neither clears the handshake nor loads it"

# a core reset after the access was carried out voids it
[[crossing]]
scheme = "other"
from = ["u_cfg_bridge/core_void"]
reason = "set by the core reset and cleared when the core carries an access out; only cfg_ack samples it, on the edge that takes the synchronized acknowledge, and has a whole cfg_clk period to settle before the port's state and the requester read it, so a reset that meets that edge either completes the access before it or has it asked for again"

# SIG_TILE takes bits 31 and 12:0, and no register field lies in between
[[allow]]
what = "unread_input"
names = ["cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no register field lies in cfg_wdata[30:13], so the bridge holds only bits 31 and 12:0"

[[timing.macro_pin]]
name = ["u_store/u_sram*/u_macro/addr0*", "u_store/u_sram*/u_macro/addr1*", "u_store/u_sram*/u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns slew limit on its address and mask pins lies below what any cell of the kit drives; the constraint set holds them to 0.5 ns"

[power]
workload = "test=workload"

# The routed top of release 1.0 before fill, from which the ECO starts.
# The replaced cones lose only buffers that the routed repair had put on
# the read data path of the register file and the bridge's read data gate
# enable, and two gates of that enable, which the new synthesis builds
# again from other gates. The clock tuning after the ECO's repair sizes up
# the routed top's clock delay buffer ahead of u_part3, which legalization
# then moves. The ECO stage lists both in
# build/pnr/hsr_top_eco1/eco/removed.txt and changed.txt, and make compares
# them with this list.
[frozen]
start = "build/pnr/hsr_top/4_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_cfg_bridge/_081_", "u_cfg_bridge/_125_", "u_cfg_bridge/load_slew33429", "u_regs/load_slew34096", "u_regs/load_slew34097", "u_regs/load_slew34098", "u_regs/load_slew34099", "u_regs/load_slew34105", "u_part3_clock_delay035206"]
reason = "release 1.1 adds the tile signature to the routed top of release 1.0 by a functional ECO; the partition, pins and every start cell stay, only cells of the replaced read data cones are removed, and one clock buffer ahead of u_part3 is sized up to bring its boundary pairs within 0.1 ns"
