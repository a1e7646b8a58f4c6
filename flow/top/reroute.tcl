# Extraction and routing after changes to a routed top

# Extract a written stage with the open tool and time it, with the budgets read again against its arrivals
proc extract_stage {name} {
    set base [file join $::env(BUILD_DIR) $name]
    write_def $base.def
    exec env DEF=$base.def SPEF=$base.spef {*}$::env(EXTRACT_RUN) $::env(EXTRACT_SCRIPT) > $base.extract.log 2>@1
    read_spef $base.spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    puts "[file rootname [file tail [info script]]]: $base.spef read"
}

# Route the nets of changed cells again, with every other cell held where it stands
proc reroute {cells nets label stage} {
    global block settings
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
                lappend nets [$term getNet]
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    set violations [file join $::env(BUILD_DIR) ${stage}_drc.rpt]
    detailed_route -output_drc $violations -droute_time_limit $settings(route_time_limit) -verbose 1
    puts "[file rootname [file tail [info script]]]: $label, [llength $cells] cells placed and [llength $nets] nets routed again,\
        [detailed_route_num_drvs] violations"
}


# Take up the wires of every net round a violation that is still left, and route those nets anew
# A crossing that steps one track to meet its partition pin was seen to jog on a free M6 track over the
# partition with its two V6 cuts too close, and the router did not open that from its own wires. Each further
# round tears up twice as far round the markers, since one round at 1.5 um was seen to leave two such jogs.
proc tear_up_violations {violations label} {
    global block settings
    set reach $settings(reroute_reach)
    for {set round 0} {$round < $settings(reroute_rounds) && [detailed_route_num_drvs] > 0} {incr round} {
        set markers {}
        set stream [open $violations]
        foreach line [split [read $stream] \n] {
            if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
                lappend markers [list [dbu [expr {$x0 - $reach}]] [dbu [expr {$y0 - $reach}]] \
                    [dbu [expr {$x1 + $reach}]] [dbu [expr {$y1 + $reach}]]]
            }
        }
        close $stream
        global_route -start_incremental -allow_congestion
        set torn 0
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set box [$wire getBBox]
            foreach marker $markers {
                lassign $marker mx0 my0 mx1 my1
                if {[$box xMin] <= $mx1 && [$box xMax] >= $mx0 && [$box yMin] <= $my1 && [$box yMax] >= $my0} {
                    odb::dbWire_destroy $wire
                    incr torn
                    break
                }
            }
        }
        global_route -end_incremental -allow_congestion
        puts "$label: [llength $markers] violations left, $torn nets within $reach um of them routed anew"
        detailed_route -output_drc $violations -droute_time_limit $settings(route_time_limit) -verbose 1
        set reach [expr {2 * $reach}]
    }
    puts "$label: [detailed_route_num_drvs] violations left, in $violations"
}
