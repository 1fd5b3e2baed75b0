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

# Synthesis at the new clock
export ABC_CLOCK_PERIOD_IN_PS = 833
