# Layout picture of one stage
# Runs in OpenROAD's viewer without a screen; CONGESTION names a report of a trial global route to mark.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Mark the crowded routing cells of a trial global route
if {[info exists ::env(CONGESTION)]} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(CONGESTION)]
    puts "picture: [$markers getMarkerCount] crowded routing cells"
}

# Draw in the viewer, which only a GUI session has
proc draw {} {
    set side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false
    if {![info exists ::env(POWER)]} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(CONGESTION)]} {
        gui::select_marker_category $::markers
    }
    save_image -resolution [expr {$side / 1200}] $::env(IMAGE)
    puts "picture: $::env(IMAGE)"
}
gui::show draw false
