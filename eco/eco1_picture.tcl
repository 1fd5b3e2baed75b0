# Change 1.1 layout picture: the ECO's final database with its added cells highlighted

read_db $::env(BEVP_PICTURE_ODB)
gui::show "source $::env(BEVP_ROOT)/eco/eco1_picture_view.tcl" false
