# Clock insertion report

# Stop with a failure
proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

# Read an option from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Give the minimum, maximum and mean
proc summary {times} {
    set sum [tcl::mathop::+ 0.0 {*}$times]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]]
}

# Read the flow settings
set vars_file [setting BEVP_VARS ""]
if {![file exists $vars_file]} {
    fail "flow settings '$vars_file' not found (make orfs-vars writes them)"
}
source $vars_file
set corner [setting BEVP_CLOCK_CORNER slow]
if {$corner ni {slow typical fast}} {
    fail "unknown corner '$corner'"
}
set odb_file [setting BEVP_CLOCK_ODB $::env(RESULTS_DIR)/4_cts.odb]
if {![file exists $odb_file]} {
    fail "database '$odb_file' not found"
}
set limits [dict create clk [setting BEVP_CLK_LIMIT 350] aclk [setting BEVP_ACLK_LIMIT 420]]
puts "clock_report: $odb_file at the $corner corner"

# Load one corner
# The flow has no typical corner, so typical takes the platform's TC NLDM
# libraries. The fakeram Liberty is typical only and serves every corner.
puts "clock_report: reading the $corner libraries and the database"
if {$corner eq "typical"} {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
    read_liberty $library
}
read_db $odb_file

# Refuse a database without a tree
# Before the tree, the clk net and every gated net drive 30 to 900 clock pins.
# After it, no clock net drives more than a leaf cluster.
foreach net [get_nets -of_objects [all_registers -edge_triggered -clock_pins]] {
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads > 64} {
        fail "no clock tree in $odb_file: [get_full_name $net] drives $loads clock pins"
    }
}

# Read the extracted parasitics before the SDC
# The SDC takes the register nearest the mean clock arrival as the reference
# pin of the port delays, and it must see the extracted clock wires to find
# it. With the SPEF read after the SDC, the choice at SS fell on a gated
# register far from the mean, and the report read 16 ps less setup than
# sign-off.
set spef_file [setting BEVP_CLOCK_SPEF ""]
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        fail "parasitics '$spef_file' not found"
    }
    puts "clock_report: reading extracted parasitics from $spef_file"
    read_spef $spef_file
}

# Time the built tree
puts "clock_report: timing func mode with the built tree"
set ::BEVP_MODE func
set ::clock_tree_built 1
source $::env(BEVP_SDC)

# Load the parasitics after the SDC
# A SPEF is read a second time, as sign-off does. Without one, the wires are
# estimated from placement, which needs the clocks of the SDC.
if {$spef_file ne ""} {
    puts "clock_report: reading extracted parasitics again after the SDC"
    read_spef $spef_file
} else {
    puts "clock_report: estimating parasitics from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Collect the clock pins of flops and SRAMs
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name == clk"]
set macro_names [dict create]
foreach pin $macro_pins {
    dict set macro_names [get_full_name $pin] 1
}
# The registers of aclk are also listed under clk, its master.
set aclk_pins [all_registers -clock aclk -edge_triggered -clock_pins]
set aclk_names [dict create]
foreach pin $aclk_pins {
    dict set aclk_names [get_full_name $pin] 1
}
# The SRAM clock pins are also listed as registers, so each is taken once.
set clk_pins $macro_pins
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $aclk_names $name] && ![dict exists $macro_names $name]} {
        lappend clk_pins $pin
    }
}
set sinks [dict create clk $clk_pins aclk $aclk_pins]

# Find the port registers
# scan_en, scan_mode and the resets are left out, because scan_en reaches
# every flop and the resets reach only their synchronizers. The chain ends on
# scan_in and scan_out are kept apart from the functional ports, because only
# the sign-off's skew figure counts them.
set port_names [dict create]
set port_groups [dict create]
foreach {group pattern} {fill fill_* list list_* result result_* s_axi s_axi_* aclk_phase aclk_phase
                         scan {scan_in* scan_out*}} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $pattern] {
        if {[get_full_name $port] eq "s_axi_aresetn"} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set registers [dict create]
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            dict set registers [get_full_name [[$end pin] instance]] 1
        }
    }
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 20] {
            # The path's pins run from the end back to the clock source, so the
            # launching register is the one whose clock pin comes last before it.
            set start ""
            foreach pin [[$end path] pins] {
                if {[get_property $pin is_register_clock]} {
                    set start $pin
                }
            }
            if {$start eq ""} {
                continue
            }
            dict set registers [get_full_name [$start instance]] 1
        }
    }
    if {![dict size $registers]} {
        fail "no register found on the $group ports"
    }
    dict set port_groups $group $registers
    if {$group ne "scan"} {
        set port_names [dict merge $port_names $registers]
    }
}
puts "clock_report: [dict size $port_names] port registers"

# Measure insertion and skew per clock
# The late arrival, with the 5% derate, is held to the limit.
set failed 0
puts [format "%-6s %-7s %6s %8s %8s %8s %8s %8s  %s" clock corner sinks min max mean limit "port skew" result]
set group_arrivals [dict create]
foreach clock {clk aclk} {
    set arrivals {}
    set port_arrivals {}
    set kind_arrivals($clock,flops) {}
    set kind_arrivals($clock,SRAM) {}
    set flop_middles($clock) {}
    foreach pin [dict get $sinks $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival == 0} {
            continue
        }
        lappend arrivals $arrival
        if {![info exists latest($clock)] || $arrival > [lindex $latest($clock) 0]} {
            set latest($clock) [list $arrival [get_full_name $pin]]
        }
        set kind [expr {[dict exists $macro_names [get_full_name $pin]] ? "SRAM" : "flops"}]
        lappend kind_arrivals($clock,$kind) $arrival
        set middle [expr {([get_property $pin arrival_min_rise] + $arrival) / 2.0}]
        if {$kind eq "flops"} {
            lappend flop_middles($clock) $middle
        }
        set instance [get_full_name [$pin instance]]
        if {[dict exists $port_names $instance]} {
            lappend port_arrivals $arrival
            dict lappend group_arrivals "functional $clock" $middle
        }
        if {[dict exists $port_names $instance] || [dict exists $port_groups scan $instance]} {
            dict lappend group_arrivals "all $clock" $middle
        }
        dict for {group registers} $port_groups {
            if {[dict exists $registers $instance]} {
                dict lappend group_arrivals "$group $clock" $middle
            }
        }
    }
    if {![llength $arrivals]} {
        fail "$clock reaches no register"
    }
    lassign [summary $arrivals] low high mean
    set port_skew "-"
    if {[llength $port_arrivals]} {
        lassign [summary $port_arrivals] port_low port_high port_mean
        set port_skew [format "%.1f" [expr {$port_high - $port_low}]]
    }
    set limit [dict get $limits $clock]
    set result [expr {$high <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        set failed 1
    }
    puts [format "%-6s %-7s %6d %8.1f %8.1f %8.1f %8.1f %8s  %s" \
        $clock $corner [llength $arrivals] $low $high $mean $limit $port_skew $result]
    puts "       latest at [lindex $latest($clock) 1]"
}

# Split insertion between flops and SRAM clock pins
# The SRAM clock pins load the tree with the capacitance of the typical-only
# fakeram view, so their figures are estimates at every corner.
puts [format "%-6s %-7s %-6s %6s %8s %8s %8s" clock corner kind sinks min max mean]
foreach clock {clk aclk} {
    foreach kind {flops SRAM} {
        set times $kind_arrivals($clock,$kind)
        set note [expr {$kind eq "SRAM" ? "  estimate" : ""}]
        if {![llength $times]} {
            puts [format "%-6s %-7s %-6s %6d %8s %8s %8s" $clock $corner $kind 0 - - -]
            continue
        }
        lassign [summary $times] low high mean
        puts [format "%-6s %-7s %-6s %6d %8.1f %8.1f %8.1f%s" $clock $corner $kind [llength $times] $low $high $mean $note]
    }
}

# Report skew at the port registers by interface
# The port budgets count from the mean clock arrival over a clock's flops, so
# skew here is the largest distance of a port register from that mean. Each
# arrival is taken midway between early and late, as the sign-off takes it.
puts [format "%-11s %-6s %-7s %9s %8s %8s %8s %8s %9s" ports clock corner registers min max mean spread "from mean"]
foreach clock {clk aclk} {
    if {![dict exists $group_arrivals "functional $clock"]} {
        fail "$clock reaches no port register"
    }
    lassign [summary $flop_middles($clock)] low high reference($clock)
    puts [format "%-11s %-6s %-7s %9d %8.1f %8.1f %8.1f" \
        flops $clock $corner [llength $flop_middles($clock)] $low $high $reference($clock)]
}
foreach group {fill list result aclk_phase s_axi scan functional all} {
    foreach clock {clk aclk} {
        if {![dict exists $group_arrivals "$group $clock"]} {
            continue
        }
        set times [dict get $group_arrivals "$group $clock"]
        lassign [summary $times] low high mean
        set distance 0.0
        foreach time $times {
            set distance [expr {max($distance, abs($time - $reference($clock)))}]
        }
        puts [format "%-11s %-6s %-7s %9d %8.1f %8.1f %8.1f %8.1f %9.1f" \
            $group $clock $corner [llength $times] $low $high $mean [expr {$high - $low}] $distance]
    }
}

# Report the slew at the SRAM clock pins
set worst_slew 0.0
foreach pin $macro_pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "SRAM clock slew %.1f ps at %s" $worst_slew $worst_pin]

# Report the stall group
foreach {delay label} {max setup min hold} {
    set ends [find_timing_paths -path_group stall_enable -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        fail "no path in the stall_enable group"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts [format "stall_enable %-5s slack %8.1f ps at %s" $label $slack [get_full_name [[lindex $ends 0] pin]]]
}

# Report the worst slack and total negative slack
foreach {delay label} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    puts [format "%-6s worst slack %8.1f ps, total negative slack %10.1f ps" $label $worst $total]
}

if {$failed} {
    puts "clock_report: FAIL at the $corner corner"
    exit 1
}
puts "clock_report: PASS at the $corner corner"
