# Floorplan of the top

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

proc grid_up {value} {
    expr {ceil($value / $::settings(grid) - 1e-9) * $::settings(grid)}
}

proc grid_down {value} {
    expr {floor($value / $::settings(grid) + 1e-9) * $::settings(grid)}
}

# Size the die from the partition outline
# Across: the west strip, four partitions with three channels between them, and the east margin. Up: the
# south strip, two partitions with one channel, and the north strip. Partition corners stand on the grid,
# so the strips are rounded up and the channels down, and the die is then rounded up to whole sites and rows.
# Columns step by whole pitches of the M7 straps, which every partition keeps its M7 pins clear of.
set master [$db findMaster $settings(partition)]
set side_x [microns [$master getWidth]]
set side_y [microns [$master getHeight]]
set x0 [grid_up $settings(west_strip)]
set y0 [grid_up $settings(south_strip)]
set step_x [expr {floor(($side_x + $settings(channel)) / $settings(m7_pitch) + 1e-9) * $settings(m7_pitch)}]
set step_y [grid_down [expr {$side_y + $settings(channel)}]]
set columns $settings(columns)
foreach lib [$db getLibs] {
    set site [$lib findSite $settings(site)]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set width [expr {$x0 + ($columns - 1) * $step_x + $side_x + $settings(east_margin)}]
set height [expr {$y0 + $step_y + $side_y + $settings(north_strip)}]
set width [expr {ceil($width / $site_width - 1e-9) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-9) * $row_height}]
puts [format "floorplan: partition %.2f x %.2f um, columns every %.3f um (channel %.3f), rows every %.3f um (channel %.3f)" \
    $side_x $side_y $step_x [expr {$step_x - $side_x}] $step_y [expr {$step_y - $side_y}]]
puts [format "floorplan: die %.3f x %.3f um, %.0f um2" $width $height [expr {$width * $height}]]

initialize_floorplan -site $settings(site) -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the partitions, column c holding pair c south and pair c + 4 north
set pairs [partitions]
if {[llength $pairs] != 2 * $columns} {
    error "floorplan: [llength $pairs] partitions, planned for [expr {2 * $columns}]"
}
foreach inst $pairs {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {$x0 + $column * $step_x}]
    set y [expr {$y0 + $row * $step_y}]
    place_macro -macro_name [$inst getName] -exact -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s R0 at %.3f %.3f" [$inst getName] $x $y]
}

# Keep cells off the partition edges, where the top's wires reach their pins
set halo $settings(halo)
foreach inst $pairs {
    lassign [box_of $inst] px0 py0 px1 py1
    set region [list [expr {max(0, $px0 - $halo)}] [expr {max(0, $py0 - $halo)}] \
        [expr {min($width, $px1 + $halo)}] [expr {min($height, $py1 + $halo)}]]
    create_blockage -region $region -inst [$inst getName]
}

# Regions for the egress retiming flops in the north strip and the register logic in the west strip
# The placer keeps other cells out of a region, so each leaves a band along the die edge for the port
# buffers, and takes in the inverters between its flops and the ports as well as its flops. The register bus
# relays stay out of both, since placement puts them beside their partitions.
proc fence {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: region %s at %.2f %.2f %.2f %.2f holds %d cells" $name $bx0 $by0 $bx1 $by1 \
        [llength $members]]
}

# Cells between a group of ports and their registers: the inverters and buffers that drive the ports,
# back to and with the registers, and the logic in front of those registers' data pins
proc port_cone {pattern} {
    set cells [dict create]
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq {} || [[$driver getMaster] isBlock]} break
            dict set cells [$driver getName] $driver
            if {[[$driver getMaster] isSequential]} {
                lappend registers $driver
                break
            }
            set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    set front [lmap register $registers { [$register findITerm D] getNet }]
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        set driver [driver_of $net]
        if {$driver eq {} || [dict exists $cells [$driver getName]]} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        dict set cells [$driver getName] $driver
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend front [$term getNet]
            }
        }
    }
    return $cells
}

set strips [strips]
set band $settings(port_band)
set egress [port_cone egr_*]
set register_logic {}
set relay_cells [relay_cells]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TIE* [$master getName]] || [dict exists $egress [$inst getName]] \
        || [dict exists $relay_cells [$inst getName]]} continue
    lappend register_logic $inst
}
lassign [dict get $strips north] nx0 ny0 nx1 ny1
fence egress [list $nx0 [expr {$ny0 + $halo}] $nx1 [expr {$ny1 - $band}]] [dict values $egress]
lassign [dict get $strips west] wx0 wy0 wx1 wy1
fence registers [list [expr {$wx0 + $band}] $wy0 [expr {$wx1 - $halo}] $wy1] $register_logic
puts "floorplan: [dict size $relay_cells] cells of the register bus relays left free to stand beside their partitions"

# Cut the rows round the partitions and place taps
tapcell -distance $settings(tap_distance) -tapcell_master $settings(tap_master) \
    -endcap_master $settings(tap_master) -halo_width_x $halo -halo_width_y $halo

# Every row piece must hold a tap
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $settings(tap_master)} {
        lassign [$inst getLocation] tx ty
        dict lappend taps $ty $tx
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach tx [dict get $taps [$box yMin]] {
            if {$tx >= [$box xMin] && $tx < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr bare
    }
}
set tap_count [llength [concat {*}[dict values $taps]]]
puts "floorplan: [llength [$block getRows]] rows, $tap_count taps, $bare rows without a tap"
if {$bare} {
    error "floorplan: $bare rows hold no tap"
}

write_stage 1_floorplan
