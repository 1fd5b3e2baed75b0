# Layout picture

# Read the database named by the caller
read_db $::env(BEVP_PICTURE_ODB)

# Route globally again for the congestion view
# The heat map reads the global router's usage, which the database does not
# keep. The layers and adjustment are those of the flow.
if {[info exists ::env(BEVP_PICTURE_CONGESTION)]} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -congestion_iterations 30
}

# Draw it in the GUI
gui::show "source $::env(BEVP_ROOT)/flow/save_picture_view.tcl" false
