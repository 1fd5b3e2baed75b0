# Hand-off constraints

# Read the arrivals of every corner
set corners {SS TT FF}
foreach corner $corners {
    source $::env(BEVP_VIEWS_OUT)/arrival_[string tolower $corner].tcl
}

# Tabulate them
# clk counts from its pin. aclk's late and early arrivals count from its
# gate output, because the timer adds a generated clock's latency up to its
# own pin to every delay on it.
set table "#        mean    late   early\n"
foreach clock {clk aclk} {
    append table "set ${clock}_arrivals \{\n"
    foreach corner $corners {
        set figures $arrival($corner,$clock)
        append table [format "    %s {%7.2f %7.2f %7.2f}\n" $corner [dict get $figures mean] \
            [expr {[dict get $figures late] - [dict get $figures gate_late]}] \
            [expr {[dict get $figures early] - [dict get $figures gate_early]}]]
    }
    append table "\}\n"
}
set references ""
foreach corner $corners {
    append references "# $corner: [dict get $arrival($corner,clk) register] and [dict get $arrival($corner,aclk) register]\n"
}

# Pick where shift mode holds scan_en
# port: at the port, as the views of release 1.0 do. flops: at the scan
# flops' SE pins, so that OpenSTA passes the clock through the open gates.
set scan_enable_hold port
if {[info exists ::env(BEVP_VIEWS_SCAN_ENABLE)] && $::env(BEVP_VIEWS_SCAN_ENABLE) ne ""} {
    set scan_enable_hold $::env(BEVP_VIEWS_SCAN_ENABLE)
}
if {$scan_enable_hold ni {port flops}} {
    error "views_sdc: BEVP_VIEWS_SCAN_ENABLE must be port or flops, not $scan_enable_hold"
}

# Take the func period and budgets of the speed grade
# Release 1.0's 938 ps and budgets are the defaults. aclk_phase and the scan
# ports get 40% of the period.
set func_period 938
if {[info exists ::env(BEVP_VIEWS_PERIOD)] && $::env(BEVP_VIEWS_PERIOD) ne ""} {
    set func_period $::env(BEVP_VIEWS_PERIOD)
}
if {![string is double -strict $func_period] || $func_period <= 0} {
    error "views_sdc: BEVP_VIEWS_PERIOD must be a period in ps, not $func_period"
}
set func_budgets {fill 420 list 375 result 470 axi 750}
if {[info exists ::env(BEVP_VIEWS_BUDGETS)] && $::env(BEVP_VIEWS_BUDGETS) ne ""} {
    set func_budgets $::env(BEVP_VIEWS_BUDGETS)
}
if {[catch {lsort [dict keys $func_budgets]} names] || $names ne {axi fill list result}} {
    error "views_sdc: BEVP_VIEWS_BUDGETS must give fill, list, result and axi, not $func_budgets"
}
dict for {name budget} $func_budgets {
    if {![string is double -strict $budget] || $budget <= 0} {
        error "views_sdc: $name budget must be a time in ps, not $budget"
    }
}
set share [format %g [expr {0.4 * $func_period}]]
dict set func_budgets phase $share
dict set func_budgets scan $share
puts "views: func mode at $func_period ps, budgets $func_budgets"

# Write one file a mode
foreach mode {func shift} {
    if {$mode eq "func"} {
        set period $func_period
        set aclk_edges "-edges {1 2 5}"
        set scan_value 0
        set budgets $func_budgets
    } else {
        set period 10000
        set aclk_edges "-divide_by 1"
        set scan_value 1
        set budgets {fill 4000 list 4000 result 4000 axi 4000 phase 4000 scan 4000}
    }
    set sdc [open $::env(BEVP_VIEWS_OUT)/bevp_$mode.sdc w]
    puts $sdc "# Okra-BEVP hand-off constraints, $mode mode, written by flow/views_sdc.tcl"
    puts $sdc "# Times in ps, capacitances in fF."
    puts $sdc ""
    puts $sdc "# Pick the corner"
    puts $sdc "# The port delays count from the clock arrival at the block's registers,"
    puts $sdc "# which differs by corner. Set bevp_corner to SS, TT or FF before reading"
    puts $sdc "# this file. SS is the default."
    puts $sdc "if \{!\[info exists bevp_corner\]\} \{"
    puts $sdc "    set bevp_corner SS"
    puts $sdc "\}"
    puts $sdc ""
    puts $sdc "# Clock arrival as signed off, ps"
    puts $sdc "# The mean is taken over the flops of the clock, midway between early and"
    puts $sdc "# late arrival. The budgets count from the flop nearest that mean, from its"
    puts $sdc "# late arrival for -max delays and its early arrival for -min delays. aclk's"
    puts $sdc "# late and early arrivals count from its gate output, because the timer"
    puts $sdc "# adds a generated clock's latency up to its own pin to every delay on it."
    puts $sdc "# The flops are:"
    puts -nonewline $sdc $references
    puts -nonewline $sdc $table
    puts $sdc "lassign \[dict get \$clk_arrivals \$bevp_corner\] clk_mean clk_late clk_early"
    puts $sdc "lassign \[dict get \$aclk_arrivals \$bevp_corner\] aclk_mean aclk_late aclk_early"
    if {$mode eq "shift" && $scan_enable_hold eq "port"} {
        puts $sdc ""
        puts $sdc "# Clock gates in shift"
        puts $sdc "# scan_en holds every clock gate open. OpenSTA passes no clock through an"
        puts $sdc "# ASAP7 clock gate whose SE is held at 1, so with the platform's libraries"
        puts $sdc "# the registers behind the gates are untimed in this mode. Sign-off timed"
        puts $sdc "# them with the gates' clock arcs unconditional, and found the arrivals of"
        puts $sdc "# func mode above."
    }
    puts $sdc ""
    puts $sdc "# clk"
    puts $sdc "create_clock -name clk -period $period \[get_ports clk\]"
    puts $sdc ""
    puts $sdc "# aclk"
    if {$mode eq "func"} {
        puts $sdc "# The gate enable toggles every clk cycle, so aclk rises on every second clk"
        puts $sdc "# edge and stays high for half a clk period."
    } else {
        puts $sdc "# The gate is held open by scan_en, so aclk follows clk."
    }
    puts $sdc "create_generated_clock -name aclk -source \[get_ports clk\] $aclk_edges \\"
    puts $sdc "    \[get_pins u_clocks.u_aclk_gate.u_icg/GCLK\]"
    puts $sdc ""
    puts $sdc "# Built tree"
    puts $sdc "set_propagated_clock \[all_clocks\]"
    puts $sdc ""
    puts $sdc "# Uncertainty"
    puts $sdc "set_clock_uncertainty -setup 28 \[all_clocks\]"
    puts $sdc "set_clock_uncertainty -hold 8 \[all_clocks\]"
    puts $sdc ""
    puts $sdc "# On-chip variation"
    puts $sdc "set_timing_derate -early 0.95 -cell_delay"
    puts $sdc "set_timing_derate -late 1.05 -cell_delay"
    puts $sdc "set_timing_derate -early 0.95 -net_delay"
    puts $sdc "set_timing_derate -late 1.05 -net_delay"
    puts $sdc ""
    puts $sdc "# SRAM macros have only a typical view"
    puts $sdc "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells {*/fakeram_256x128 */fakeram_256x64}\]"
    puts $sdc "set_timing_derate -late 1.10 -cell_delay \[get_lib_cells {*/fakeram_256x128 */fakeram_256x64}\]"
    puts $sdc ""
    puts $sdc "# Drivers and loads"
    puts $sdc "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[all_inputs\]"
    puts $sdc "set_load 10 \[all_outputs\]"
    puts $sdc ""
    puts $sdc "# Scan pins"
    if {$mode eq "shift" && $scan_enable_hold eq "flops"} {
        puts $sdc "# Hold scan_mode at 1, and scan_en at 1 on the SE pins of the scan flops,"
        puts $sdc "# which with the clock gates are all that scan_en drives. The gates' SE"
        puts $sdc "# pins are left free, because OpenSTA passes no rising edge through an"
        puts $sdc "# ASAP7 clock gate whose SE is held at 1. With SE held, the registers"
        puts $sdc "# behind the gates would be untimed and aclk would start at its gate with"
        puts $sdc "# no latency. Left free, every gate passes clk with its clock arc, as it"
        puts $sdc "# does in shift, and the arrivals above hold in this mode too."
        puts $sdc "set_case_analysis 1 \[get_ports scan_mode\]"
        puts $sdc "set_case_analysis 1 \[get_pins -of_objects \[get_cells -hierarchical * -filter \"ref_name =~ SDF*\"\] -filter \"name == SE\"\]"
    } else {
        puts $sdc "# Hold scan_mode and scan_en at their $mode values."
        puts $sdc "set_case_analysis $scan_value \[get_ports scan_mode\]"
        puts $sdc "set_case_analysis $scan_value \[get_ports scan_en\]"
    }

    # Port delays by interface
    foreach {label clock budget inputs outputs} [list \
        "Fill port" clk [dict get $budgets fill] \
            {fill_valid fill_bank[*] fill_addr[*] fill_data[*]} {fill_ready} \
        "List port" clk [dict get $budgets list] \
            {list_valid list_data[*]} {list_ready} \
        "Result port" clk [dict get $budgets result] \
            {result_ready} {result_valid result_data[*] result_cell[*] result_group[*]} \
        "AXI4-Lite port on aclk" aclk [dict get $budgets axi] \
            {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready} \
            {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]} \
        "aclk phase" clk [dict get $budgets phase] \
            {} {aclk_phase} \
        "Scan ports" clk [dict get $budgets scan] \
            {scan_mode scan_en scan_in[*]} {scan_out[*]}] {
        puts $sdc ""
        puts $sdc "# $label"
        if {[llength $inputs]} {
            puts $sdc "set_input_delay -clock $clock -max \[expr {$budget + \$${clock}_late}\] \[get_ports {$inputs}\]"
            puts $sdc "set_input_delay -clock $clock -min \$${clock}_early \[get_ports {$inputs}\]"
        }
        if {[llength $outputs]} {
            puts $sdc "set_output_delay -clock $clock -max \[expr {$budget - \$${clock}_late}\] \[get_ports {$outputs}\]"
            puts $sdc "set_output_delay -clock $clock -min \[expr {-\$${clock}_early}\] \[get_ports {$outputs}\]"
        }
    }

    puts $sdc ""
    puts $sdc "# Resets"
    puts $sdc "# rst_n and s_axi_aresetn are asynchronous pins, sampled by the reset"
    puts $sdc "# synchronizers on clk. A zero input delay keeps them constrained, the bound"
    puts $sdc "# of one clk period replaces their setup check, and their hold check is"
    puts $sdc "# dropped because no clock launches them."
    puts $sdc "set_input_delay -clock clk 0 \[get_ports {rst_n s_axi_aresetn}\]"
    puts $sdc "set_max_delay -ignore_clock_latency $period -from \[get_ports {rst_n s_axi_aresetn}\]"
    puts $sdc "set_false_path -hold -from \[get_ports {rst_n s_axi_aresetn}\]"
    puts $sdc ""
    puts $sdc "# Stall to clock-gate enables"
    puts $sdc "# The global stall's paths to every gate enable are reported as a group of"
    puts $sdc "# their own."
    puts $sdc "group_path -name stall_enable -from \[get_pins u_stall.hold_q*/CLK\] -to \[get_pins *u_icg/ENA\]"
    close $sdc
    puts "views: wrote bevp_$mode.sdc"
}
