# Okra-BEVP release 1.3 flow settings: 1.2 with spare cells
#
# The 1.2 settings apply unchanged except where a line below says why.

BEVP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(BEVP_ROOT)/sg1200/config.mk

# Spare cells
# Clusters on a 20 um grid over the standard-cell area, placed after global
# placement so that detailed placement legalizes around them, in every grid
# square that holds at least 100 cells. The pitch and the mix are derived in
# the specification, section "Spare cells".
export POST_GLOBAL_PLACE_TCL = $(BEVP_ROOT)/r13/place_global.tcl
export BEVP_SPARE_PITCH = 20
export BEVP_SPARE_VT = L
export BEVP_SPARE_TIE = TIELOx1_ASAP7_75t_L L
export BEVP_SPARE_MIN_CELLS = 100
export BEVP_SPARE_CELLS = INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 AO21x1 OA21x2 AO22x1 XOR2xp5 SDFHx1 SDFHx1

# Setup margin
# Release 1.2 closed at +0.03 ps at SS. Repair aims 12 ps above the limit,
# so that the 10 ps aim holds after extraction.
export SETUP_SLACK_MARGIN = 12

# Bank clocks
# The bank gates aim 25 ps before the register target. The SRAM then
# launches the gather read earlier, and its address, write enable and data
# paths give up that time, which repair after the tree takes back.
export POST_CTS_TCL = $(BEVP_ROOT)/r13/cts_repair.tcl
export BEVP_BANK_CLOCK_ADVANCE = 25
