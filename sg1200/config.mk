# Okra-BEVP release 1.2 flow settings: the 1,200 MHz speed grade
#
# The 1.2 flow is a new implementation from synthesis at clk 833 ps, in the
# outline and with the pin plan of release 1.0. It takes the 1.0 settings and
# changes only what the faster clock needs; each change says why.

BEVP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(BEVP_ROOT)/flow/config.mk

# Constraints of the speed grade: clk 833 ps, aclk 1,666 ps and the scaled
# port budgets, chosen in constraints/bevp.sdc by BEVP_GRADE
export BEVP_GRADE = sg1200

# Time the scan pins' setup in shift only
# At 833 ps the scan enable tree reads 40 to 80 ps of setup miss against the
# func clock, a check that no mode has, and hold repair then refuses the
# delay that the multi-corner timer asks for on the same tree (run sg-a1:
# 2,417 hold endpoints at the clock tree, 1,093 ps of TNS left).
export BEVP_SCAN_SETUP_SHIFT_ONLY = 1

# Synthesis at the new clock
export ABC_CLOCK_PERIOD_IN_PS = 833

# Timing repair
# Hold at the AXI4-Lite inputs is repaired 20 ps beyond the flow's 15 ps
# margin, so about 35 ps flat before routing. The FF Liberty view of these
# inputs reads about 15 ps less than flat timing, because a timing model
# carries no common-path credit, and it must show at least 10 ps. Release
# 1.1 reached that with delay cells in its ECO, which this flow does not run.
export BEVP_AXI_HOLD_AIM = 20
