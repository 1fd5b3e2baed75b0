# Okra-BEVP release 1.3.1 sign-off configuration: interface revision 3
include = "signoff/bevp_sg1200.limits.toml"
design = "build/eco2/design.json"

# The reference netlist is revision 3 synthesized with the 1.3 settings
# (make eco2-synth). The layout is the 1.3 final database with spare gates
# and one spare flop connected in the metal and via layers (make eco2-metal).
[files]
synth = "build/r13/flow/results/asap7/bevp/eco2/1_2_yosys.v"
odb = "build/r13/flow/results/asap7/bevp/eco2/6_final.odb"
gds = "build/r13/flow/results/asap7/bevp/eco2/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/bevp.sdc"]
vars = { BEVP_MODE = "func", BEVP_GRADE = "sg1200" }

[[mode]]
name = "shift"
sdc = ["constraints/bevp.sdc"]
vars = { BEVP_MODE = "shift", BEVP_GRADE = "sg1200" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "the reset pins change at any time and are sampled by two-register synchronizers on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in scan mode the reset pins bypass the synchronizers so that the tester drives reset directly"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from aclk to clk registers; it holds the launching value for half a shift cycle"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, which differ in bit 1, as the interface specification states under Registers"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-aligned, so address bits 1 and 0 are ignored. The writable fields (SHIFT, CONTROL.RELU and the STATUS flags that a 1 clears) lie in bits 4 to 0, so write data above bit 4 and the strobes of bytes 1 to 3 have nothing to write"

# Metal-only change
# Every cell of 1.3 stays in its place with its master, fill included.
[frozen]
start = "build/r13/flow/results/asap7/bevp/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "revision 3 is made in the metal and via layers on the spare gates and one spare flop of release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change routes its own nets and no other: the edit changes 51 nets (the
# spare ties, the new nets, the nets that gained or lost a pin, the aclk leaf
# and scan enable net of the spare flop, and the chain link). The held nets
# that the scratch session keeps as regular wiring are not routed again; one
# that the router patched would be spliced too and counted here.
[[goal]]
figure = "nets_rerouted"
max = 51

# Hand-off views
# The abstract stays that of release 1.0. The timing models and hand-off
# constraints are written from the 1.3.1 final database.
[[rebuilt]]
committed = "views/bevp.lef"
built = "build/r13/flow/views-eco2/bevp.lef"

[[rebuilt]]
committed = "views/eco2/bevp_*.lib"
built = "build/r13/flow/views-eco2/bevp_*.lib"

[[rebuilt]]
committed = "views/eco2/bevp_*.sdc"
built = "build/r13/flow/views-eco2/bevp_*.sdc"
