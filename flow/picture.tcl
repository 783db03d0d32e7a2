# Layout picture of a tte stage
source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$project_dir/runs/place.png"}]
load_stage $stage

# cells and signal wires only
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1200.0}] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $picture
