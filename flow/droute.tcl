# Detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage [file join $::env(BUILD_DIR) 7_groute.odb] {slow fast}
set block [ord::get_db_block]
set edge_cuts [hold_edge_cuts]
detailed_route -bottom_routing_layer $settings(min_layer) -top_routing_layer $settings(max_layer) \
    -output_drc [file join $::env(BUILD_DIR) 8_droute_drc.rpt] -verbose 1
release_edge_cuts $edge_cuts

# The top's M6 tracks must stay empty: every third track from the die's lower edge
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set group [dbu [expr {3 * $settings(m6_pitch)}]]
set free_offset [dbu [expr {$settings(m6_offset) + 2 * $settings(m6_pitch)}]]
set half_width [dbu [expr {$settings(m6_pitch) / 2}]]
set intruders 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $m6 ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
        } elseif {[$shape getTechLayer] ne $m6} {
            continue
        }
        set low [$shape yMin]
        set high [$shape yMax]
        set track [expr {(($low - $free_offset) / $group) * $group + $free_offset}]
        foreach centre [list $track [expr {$track + $group}]] {
            if {$low < $centre + $half_width / 2 && $high > $centre - $half_width / 2} {
                incr intruders
            }
        }
    }
}
puts "droute: $intruders M6 shapes on the top's tracks"
if {$intruders} {
    error "droute: signal wires on the top's M6 tracks"
}
write_stage 8_droute
