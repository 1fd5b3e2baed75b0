# Timing of the paths that the metal change touches

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BEVP_PATHS_ODB) $::env(BEVP_PATHS_SDC)
read_spef $::env(BEVP_PATHS_SPEF)
set_propagated_clock [all_clocks]
set out [open $::env(BEVP_PATHS_OUT) w]
puts $out "point\tsetup_ss_ps\thold_ff_ps"

# Report one point at both corners
proc bevp_point {out label args} {
    # Read each slack, in ps, before the next search frees the last one's paths
    set late [find_timing_paths -path_delay max -corner slow {*}$args]
    set setup [expr {[llength $late] ? [get_property [lindex $late 0] slack] : ""}]
    set early [find_timing_paths -path_delay min -corner fast {*}$args]
    set hold [expr {[llength $early] ? [get_property [lindex $early 0] slack] : ""}]
    if {$setup eq "" || $hold eq ""} {
        puts $out "$label\tuntimed\tuntimed"
        puts "eco2_paths: $label is untimed"
        return
    }
    puts $out [format "%s\t%.1f\t%.1f" $label $setup $hold]
    puts [format "eco2_paths: %-48s setup %7.1f ps  hold %7.1f ps" $label $setup $hold]
}

# Ports and registers that revision 3 changes
bevp_point $out "s_axi_rresp\[1\]" -to [get_ports {s_axi_rresp[1]}]
bevp_point $out "s_axi_bresp\[1\]" -to [get_ports {s_axi_bresp[1]}]
set rdata0 [get_pins -of_objects [get_cells {u_regs.s_axi_rdata\[0\]$_DFFE_PP_}] -filter "direction == input && name == D"]
bevp_point $out "rdata\[0\] register, all paths" -to $rdata0
set counters [get_cells -quiet {u_regs.words_q\[0\]$_SDFF_PP0_ u_regs.pairs_q\[0\]$_SDFF_PP0_ u_regs.cells_q\[0\]$_SDFF_PP0_}]
if {[llength $counters] != 3} {
    error "eco2_paths: found [llength $counters] of the three counter registers of bit 0"
}
bevp_point $out "rdata\[0\] register from the clk counters" -from $counters -to $rdata0

# Every spare gate and flop that the change uses
if {[info exists ::env(BEVP_PATHS_SPARES)]} {
    set file [open $::env(BEVP_PATHS_SPARES)]
    foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
        lassign [split $line "\t"] node function instance
        if {$function eq "chain"} {
            continue
        }
        set pin [get_pins -quiet "$instance/Y"]
        if {$pin eq ""} {
            set pin [get_pins "$instance/D"]
            bevp_point $out "$node ($instance/D)" -to $pin
        } else {
            bevp_point $out "$node ($instance)" -through $pin
        }
    }
    close $file
}
close $out
