# Pipeline stage timing report

proc fail {message} {
    puts "stage_report: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the flow settings and one corner
set vars_file [setting BEVP_VARS ""]
if {![file exists $vars_file]} {
    fail "flow settings '$vars_file' not found"
}
source $vars_file
set corner [setting BEVP_STAGE_CORNER slow]
if {$corner ni {slow fast}} {
    fail "unknown corner '$corner'"
}
set odb_file [setting BEVP_STAGE_ODB ""]
if {![file exists $odb_file]} {
    fail "database '$odb_file' not found"
}
suppress_message STA 1212
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $odb_file
puts "stage_report: $odb_file at the $corner corner, grade [setting BEVP_GRADE base]"

# Find out whether the clock tree is built
# A database without a tree is timed with ideal clocks, since the port
# budgets count from the mean arrival of a built tree only.
set has_tree 1
foreach net [get_nets -of_objects [all_registers -edge_triggered -clock_pins]] {
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 64} {
        set has_tree 0
        break
    }
}
set spef_file [setting BEVP_STAGE_SPEF ""]
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        fail "parasitics '$spef_file' not found"
    }
    puts "stage_report: extracted parasitics from $spef_file"
    read_spef $spef_file
} else {
    puts "stage_report: parasitics estimated from placement"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Read the SDC once the clock wires have parasitics
# The SDC takes the register nearest the mean clock arrival as the reference
# of the port delays, so it must see the clock wires as sign-off does.
set ::BEVP_MODE func
set ::clock_tree_built $has_tree
source $::env(BEVP_SDC)
if {!$has_tree} {
    unset_propagated_clock [all_clocks]
}
if {$spef_file ne ""} {
    read_spef $spef_file
}
puts "stage_report: clocks [expr {$has_tree ? "propagated" : "ideal"}]"

# Stages by the register that ends the path
# The order matters: the first pattern that matches an endpoint names its
# stage. Paths from or to a port are the port stages.
set stages {
    "issue loop"        {u_issue.prefetch_read_pointer* u_issue.head_done_q* u_issue.next_done_q* u_issue.open_q*}
    "list prefetch"     {u_list.* u_list_ram}
    "issue"             {u_issue.*}
    "clocks and stall"  {u_clocks.* u_stall.* *u_icg* *_gate.*}
    "bank read"         {u_feature?.* u_depth?.* u_gather.*select*}
    "gather"            {u_gather.*}
    "partial sums"      {u_mac.*partial*}
    "tree"              {u_mac.*}
    "accumulator"       {u_accumulate.*}
    "requantizer"       {u_requant.*}
    "skid buffer"       {u_result.*}
    "AXI4-Lite"         {u_regs.*}
    "fill"              {u_fill.*}
    "scan"              {scan_*}
}
proc stage_of {instance} {
    foreach {stage patterns} $::stages {
        foreach pattern $patterns {
            if {[string match $pattern $instance]} {
                return $stage
            }
        }
    }
    return "other"
}

# Take the worst path to every endpoint
puts "stage_report: timing every endpoint"
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
    fail "no timed path"
}
set worst [dict create]
set counts [dict create]
# The path's pins run from the end back to the clock source, so the path
# starts at the last register clock pin, or at its last pin for a port.
proc start_of {path} {
    set pins [[$path path] pins]
    set start [lindex $pins end]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            set start $pin
        }
    }
    return $start
}
foreach path $paths {
    set end_pin [$path pin]
    set start_pin [start_of $path]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    if {[string match u_stall.hold_q* $start_name] && [string match *u_icg/ENA $end_name]} {
        set stage "stall to enable"
    } elseif {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        set port [expr {[get_property $start_pin is_port] ? $start_name : $end_name}]
        set stage [expr {[string match s_axi_* $port] ? "AXI4-Lite ports" : "ports"}]
    } else {
        set stage [stage_of [get_full_name [$end_pin instance]]]
    }
    set slack [sta::time_sta_ui [$path slack]]
    dict incr counts $stage
    if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
        dict set worst $stage [list $slack $start_name $end_name $path]
    }
}

# Print one line a stage and its worst path
set order {"list prefetch" "issue" "issue loop" "bank read" "gather" "partial sums" "tree" "accumulator"
           "requantizer" "skid buffer" "stall to enable" "ports" "AXI4-Lite" "AXI4-Lite ports" "fill"
           "clocks and stall" "scan" "other"}
puts [format "%-17s %9s %9s  %s" stage endpoints slack "worst path"]
foreach stage $order {
    if {![dict exists $worst $stage]} {
        puts [format "%-17s %9d %9s  %s" $stage 0 - "no timed endpoint"]
        continue
    }
    lassign [dict get $worst $stage] slack start end
    puts [format "%-17s %9d %9.1f  %s -> %s" $stage [dict get $counts $stage] $slack $start $end]
}

# Time the issue loop on its own
# The loop closes in one cycle through the slot chain: its registers select
# the head and next words, and taken sets them again.
set loop_registers [get_cells {u_issue.prefetch_read_pointer* u_issue.head_done_q* u_issue.next_done_q* u_issue.open_q*}]
if {![llength $loop_registers]} {
    fail "no issue loop register found"
}
set loop_paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -group_path_count 1]
if {![llength $loop_paths]} {
    fail "no path through the issue loop"
}
set loop_path [lindex $loop_paths 0]
puts [format "issue loop (from and to its registers, [llength $loop_registers] registers): slack %.1f ps, %s -> %s" \
    [sta::time_sta_ui [$loop_path slack]] [get_full_name [start_of $loop_path]] [get_full_name [$loop_path pin]]]

# Print the worst paths in full
foreach stage $order {
    if {![dict exists $worst $stage]} {
        continue
    }
    lassign [dict get $worst $stage] slack start end
    puts "\nstage_report: worst path of $stage"
    report_checks -path_delay max -from $start -to $end -fields {fanout cap slew} -digits 1
}
puts "\nstage_report: worst path of the issue loop"
report_checks -path_delay max -from $loop_registers -to $loop_registers -fields {fanout cap slew} -digits 1
puts "stage_report: done"
