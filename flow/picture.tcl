# Picture of the placed tte for the README and runs/
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

# Cells and macros only. The supply straps on M5 to M7 would hide the placement.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1200.0}] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $project_dir/runs/place.png
