# Okra-BEVP timing constraints (ps, fF)

# Pick the mode
# Sign-off names the mode and holds the scan pins by case analysis. The flow
# names none, so it times func with scan_mode and scan_en free and the shift
# paths still get hold repair.
proc bevp_setting {name} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return ""
}
set named_mode [bevp_setting BEVP_MODE]
if {$named_mode eq ""} {
    set named_mode [bevp_setting SIGNOFF_MODE]
}
set mode [expr {$named_mode eq "" ? "func" : $named_mode}]
if {$mode ni {func shift}} {
    error "bevp.sdc: unknown mode $mode"
}

# Speed grade
# Release 1.0 and change 1.1 run clk at 938 ps. The 1,200 MHz speed grade of
# release 1.2 (BEVP_GRADE sg1200) runs it at 833 ps, and each port budget keeps
# its share of the period (the specification's targets of the speed grade).
set grade [bevp_setting BEVP_GRADE]
if {$grade eq ""} {
    set grade base
}
if {$grade eq "base"} {
    set func_period 938.0
    set func_budgets {fill 420 list 375 result 470 axi 750}
} elseif {$grade eq "sg1200"} {
    set func_period 833.0
    set func_budgets {fill 373 list 333 result 417 axi 666}
} else {
    error "bevp.sdc: unknown speed grade $grade"
}

# clk
if {$mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period $func_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# aclk
# The gate enable toggles every clk cycle, so aclk rises on every second clk
# edge and stays high for half a clk period. In shift the gate is held open by
# scan_en, so aclk follows clk.
set aclk_pin [get_pins u_clocks.u_aclk_gate.u_icg/GCLK]
if {$mode eq "shift"} {
    create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 $aclk_pin
} else {
    create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} $aclk_pin
}

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have only a typical view
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan pins
# Hold scan_mode and scan_en at their values in a named mode.
if {$named_mode ne ""} {
    set scan_value [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $scan_value [get_ports scan_mode]
    set_case_analysis $scan_value [get_ports scan_en]
}

# Drop the scan pins' setup at the func period
# The flow names no mode and times scan_mode and scan_en against the func
# clock, a setup that exists in no mode. The flow of the speed grade sets
# BEVP_SCAN_SETUP_SHIFT_ONLY, because at 833 ps that check made hold repair
# refuse every delay on the scan enable tree. Hold from both pins is still
# repaired. Both named modes hold both pins constant (0 in func, 1 in shift),
# so no analysis bounds the delay from scan_en to the SE pins of the scan
# flops and the test enables of the clock gates. That tree is sized only by
# the flow's slew, capacitance and fanout repair.
if {$named_mode eq "" && [bevp_setting BEVP_SCAN_SETUP_SHIFT_ONLY] eq "1"} {
    set_false_path -setup -from [get_ports {scan_mode scan_en}]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

proc bevp_port_delay {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Fill port
if {$mode eq "shift"} {
    set fill_budget [expr {0.4 * $clk_period}]
} else {
    set fill_budget [dict get $func_budgets fill]
}
bevp_port_delay $clk_outside $fill_budget \
    [get_ports {fill_valid fill_bank[*] fill_addr[*] fill_data[*]}] [get_ports fill_ready]

# List port
if {$mode eq "shift"} {
    set list_budget [expr {0.4 * $clk_period}]
} else {
    set list_budget [dict get $func_budgets list]
}
bevp_port_delay $clk_outside $list_budget \
    [get_ports {list_valid list_data[*]}] [get_ports list_ready]

# Result port
if {$mode eq "shift"} {
    set result_budget [expr {0.4 * $clk_period}]
} else {
    set result_budget [dict get $func_budgets result]
}
bevp_port_delay $clk_outside $result_budget \
    [get_ports result_ready] [get_ports {result_valid result_data[*] result_cell[*] result_group[*]}]

# AXI4-Lite port on aclk
if {$mode eq "shift"} {
    set axi_budget [expr {0.4 * $clk_period}]
} else {
    set axi_budget [dict get $func_budgets axi]
}
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
bevp_port_delay $aclk_outside $axi_budget $axi_inputs $axi_outputs

# Raise the AXI4-Lite input hold aim in the flow only
# The flow of the speed grade sets BEVP_AXI_HOLD_AIM, so that hold repair
# leaves that much more margin at these inputs. A timing model loses about
# 15 ps of common-path credit there, and the FF Liberty view must still show
# 10 ps of hold. Sign-off and the hand-off views leave it unset.
set axi_hold_aim [bevp_setting BEVP_AXI_HOLD_AIM]
if {$axi_hold_aim ne "" && $named_mode eq ""} {
    set_input_delay {*}$aclk_outside -min [expr {-$axi_hold_aim}] $axi_inputs
}

# aclk phase
bevp_port_delay $clk_outside [expr {0.4 * $clk_period}] {} [get_ports aclk_phase]

# Scan ports
bevp_port_delay $clk_outside [expr {0.4 * $clk_period}] \
    [get_ports {scan_mode scan_en scan_in[*]}] [get_ports {scan_out[*]}]

# Resets
# rst_n and s_axi_aresetn are asynchronous pins, sampled by the reset
# synchronizers on clk. A zero input delay keeps them constrained, the bound
# of one clk period replaces their setup check, and their hold check is
# dropped because no clock launches them.
set reset_ports [get_ports {rst_n s_axi_aresetn}]
set_input_delay -clock clk 0 $reset_ports
set_max_delay -ignore_clock_latency $clk_period -from $reset_ports
set_false_path -hold -from $reset_ports

# Stall to clock-gate enables
# Report the global stall's paths to every gate enable as their own group, so
# that their slack is seen apart from the pipeline. The copies are named by
# their clock pins, which leaves out the scan tie cells named after them.
group_path -name stall_enable -from [get_pins u_stall.hold_q*/CLK] -to [get_pins *u_icg/ENA]
