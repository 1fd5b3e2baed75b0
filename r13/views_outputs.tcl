# Output arrivals

# Read every output's latest and earliest arrival at both edges
# A search frees the paths of the one before it, so each arrival is read at
# once. The keys are port,edge,max and port,edge,min.
proc output_arrivals {outputs} {
    set arrivals {}
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach delay {max min} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $delay]
                if {[llength $ends] == 1} {
                    dict set arrivals $name,$edge,$delay [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
                }
            }
        }
    }
    return $arrivals
}
