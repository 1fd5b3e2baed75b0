# After global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place the spare clusters
source [file join [file dirname [info script]] place_spares.tcl]

# Tie the supplies of the new cells
global_connect
