# Okra-BEVP change 1.1 sign-off configuration
# The same locked limits as release 1.0, on the patched copy of the sources
# and the ECO's layout
include = ["signoff/bevp.limits.toml", "signoff/bevp_eco1.frozen.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/flow/results/asap7/bevp/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/bevp/eco1/6_final.odb"
gds = "build/flow/results/asap7/bevp/eco1/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/bevp.sdc"]
vars = { BEVP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bevp.sdc"]
vars = { BEVP_MODE = "shift" }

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
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states under Registers"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
         "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-aligned, so address bits 1 and 0 are ignored. The writable fields (SHIFT, CONTROL.RELU and the STATUS flags that a 1 clears) lie in bits 4 to 0, so write data above bit 4 and the strobes of bytes 1 to 3 have nothing to write"

# Targets of the ECO
# The plan "Okra-BEVP change 1.1: negative clamp in the requantizer, as an ECO"
# (sections Layout and Sign-off)
# keeps every 1.0 cell where it stands and changes only the cones of 165
# registers: the 128 output data and 32 read data registers, whose 1.0 cones
# hold 700 gates, and five new flops, whose copied cones hold 634 gates. To
# these come one or two delay cells at each timed AXI4-Lite input,
# the chain buffers and lockup latches of the stitch and the buffers of the
# repair rounds. Cells added and removed are bounded at about half as much
# again as the cones (634 copied gates with the flops and delay cells, 700
# removed gates), and nets rerouted at about two nets for each of those 1,400
# cells. No 1.0 cell may move. cells_resized is recorded without a bound.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 3000

[[goal]]
figure = "cells_resized"

# Hand-off views of the ECO
# The abstract must stay that of release 1.0, so the ECO's LEF is compared
# with the committed 1.0 LEF. The timing models and hand-off constraints are
# the ECO's own.
[[rebuilt]]
committed = "views/bevp.lef"
built = "build/flow/views-eco1/bevp.lef"

[[rebuilt]]
committed = "views/eco1/bevp_*.lib"
built = "build/flow/views-eco1/bevp_*.lib"

[[rebuilt]]
committed = "views/eco1/bevp_*.sdc"
built = "build/flow/views-eco1/bevp_*.sdc"
