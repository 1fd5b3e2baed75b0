# Okra-BEVP release 1.4 sign-off configuration: interface revision 3 laid out
# with the flow of release 1.3, in the outline and with the pins of release 1.0
include = "signoff/bevp_sg1200.limits.toml"
design = "build/r14/design.json"

[files]
synth = "build/r14/flow/results/asap7/bevp/base/1_2_yosys.v"
odb = "build/r14/flow/results/asap7/bevp/eco/6_final.odb"
gds = "build/r14/flow/results/asap7/bevp/eco/6_final.gds"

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

# Hand-off views
# The abstract stays that of release 1.0. The timing models and hand-off
# constraints are those of release 1.4.
[[rebuilt]]
committed = "views/bevp.lef"
built = "build/r14/flow/views/bevp.lef"

[[rebuilt]]
committed = "views/r14/bevp_*.lib"
built = "build/r14/flow/views/bevp_*.lib"

[[rebuilt]]
committed = "views/r14/bevp_*.sdc"
built = "build/r14/flow/views/bevp_*.sdc"
