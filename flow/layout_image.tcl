# layout picture for the README and the run records
read_db $::env(IMAGE_DB)
set script [file join [file dirname [info script]] layout_view.tcl]
gui::show "source $script" false
