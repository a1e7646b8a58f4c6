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

