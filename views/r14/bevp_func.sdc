# Okra-BEVP hand-off constraints, func mode, written by flow/views_sdc.tcl
# Times in ps, capacitances in fF.

# Pick the corner
# The port delays count from the clock arrival at the block's registers,
# which differs by corner. Set bevp_corner to SS, TT or FF before reading
# this file. SS is the default.
if {![info exists bevp_corner]} {
    set bevp_corner SS
}

# Clock arrival as signed off, ps
# The mean is taken over the flops of the clock, midway between early and
# late arrival. The budgets count from the flop nearest that mean, from its
# late arrival for -max delays and its early arrival for -min delays. aclk's
# late and early arrivals count from its gate output, because the timer
# adds a generated clock's latency up to its own pin to every delay on it.
# The flops are:
# SS: u_fill.write_address[3]$_DFFE_PP_/CLK and u_regs.s_axi_rdata[18]$_DFFE_PP_/CLK
# TT: u_requant.g_saturate[10].value[9]$_DFF_P_/CLK and u_regs.s_axi_rdata[27]$_DFFE_PP_/CLK
# FF: u_result.tail_q[103]$_DFF_P_/CLK and u_regs.s_axi_rdata[23]$_DFFE_PP_/CLK
#        mean    late   early
set clk_arrivals {
    SS { 213.29  227.97  198.61}
    TT { 166.83  180.10  153.59}
    FF { 142.45  153.26  131.63}
}
set aclk_arrivals {
    SS { 203.75   54.60   46.79}
    TT { 155.10   42.82   36.89}
    FF { 128.73   36.57   31.63}
}
lassign [dict get $clk_arrivals $bevp_corner] clk_mean clk_late clk_early
lassign [dict get $aclk_arrivals $bevp_corner] aclk_mean aclk_late aclk_early

# clk
create_clock -name clk -period 833 [get_ports clk]

# aclk
# The gate enable toggles every clk cycle, so aclk rises on every second clk
# edge and stays high for half a clk period.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clocks.u_aclk_gate.u_icg/GCLK]

# Built tree
set_propagated_clock [all_clocks]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan pins
# Hold scan_mode and scan_en at their func values.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Fill port
set_input_delay -clock clk -max [expr {373 + $clk_late}] [get_ports {fill_valid fill_bank[*] fill_addr[*] fill_data[*]}]
set_input_delay -clock clk -min $clk_early [get_ports {fill_valid fill_bank[*] fill_addr[*] fill_data[*]}]
set_output_delay -clock clk -max [expr {373 - $clk_late}] [get_ports {fill_ready}]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports {fill_ready}]

# List port
set_input_delay -clock clk -max [expr {333 + $clk_late}] [get_ports {list_valid list_data[*]}]
set_input_delay -clock clk -min $clk_early [get_ports {list_valid list_data[*]}]
set_output_delay -clock clk -max [expr {333 - $clk_late}] [get_ports {list_ready}]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports {list_ready}]

# Result port
set_input_delay -clock clk -max [expr {417 + $clk_late}] [get_ports {result_ready}]
set_input_delay -clock clk -min $clk_early [get_ports {result_ready}]
set_output_delay -clock clk -max [expr {417 - $clk_late}] [get_ports {result_valid result_data[*] result_cell[*] result_group[*]}]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports {result_valid result_data[*] result_cell[*] result_group[*]}]

# AXI4-Lite port on aclk
set_input_delay -clock aclk -max [expr {666 + $aclk_late}] [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay -clock aclk -min $aclk_early [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_output_delay -clock aclk -max [expr {666 - $aclk_late}] [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay -clock aclk -min [expr {-$aclk_early}] [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# aclk phase
set_output_delay -clock clk -max [expr {333.2 - $clk_late}] [get_ports {aclk_phase}]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports {aclk_phase}]

# Scan ports
set_input_delay -clock clk -max [expr {333.2 + $clk_late}] [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay -clock clk -min $clk_early [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay -clock clk -max [expr {333.2 - $clk_late}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports {scan_out[*]}]

# Resets
# rst_n and s_axi_aresetn are asynchronous pins, sampled by the reset
# synchronizers on clk. A zero input delay keeps them constrained, the bound
# of one clk period replaces their setup check, and their hold check is
# dropped because no clock launches them.
set_input_delay -clock clk 0 [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# Stall to clock-gate enables
# The global stall's paths to every gate enable are reported as a group of
# their own.
group_path -name stall_enable -from [get_pins u_stall.hold_q*/CLK] -to [get_pins *u_icg/ENA]
