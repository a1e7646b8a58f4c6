# Shared steps of the top-level stages

source [file join [file dirname [info script]] settings.tcl]

proc read_views {{corner slow}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEF)] {
        read_lef $lef
    }
    set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    foreach lib $libraries {
        read_liberty $lib
    }
}

# Both corners in one session, for the repairs behind the clock tree
proc read_corners {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEF)] {
        read_lef $lef
    }
    foreach corner {slow fast} libraries [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
        foreach lib $libraries {
            read_liberty -corner $corner $lib
        }
    }
}

# Arrival of a clock at a pin, midway between early and late, at the slow corner; empty where it arrives not
proc clock_arrival {pin {clock clk}} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

proc read_stage {odb {corner slow}} {
    read_views $corner
    read_db $odb
    read_sdc $::env(SDC)
    wire_values
    set_dont_use $::settings(dont_use)
}

# Wire values of the kit, with signal wires estimated on M6 and M7
# The top's long wires run there. With the kit's mean of all layers repair would cut every span across a
# partition, and the buffers that no row above the partition can take would drag the wires into the strips.
proc wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -signal -layers {M6 M7}
}

proc write_stage {name} {
    set base [file join $::env(BUILD_DIR) $name]
    write_db $base.odb
    write_def $base.def
    puts "stage: $base.odb written"
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_of {object} {
    set box [$object getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Partitions in the order of their numbers: u_pair0 to u_pair7
proc partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::settings(partition)} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Cell that drives a net, if any
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return {}
}

# Standard cells, without taps
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            incr count
        }
    }
    return $count
}

# Strips and channels of the die, as {x0 y0 x1 y1} in microns, from the partition places
proc strips {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    set pairs [partitions]
    lassign [box_of [lindex $pairs 0]] south_x0 south_y0 south_x1 south_y1
    lassign [box_of [lindex $pairs 4]] north_x0 north_y0 north_x1 north_y1
    dict set result west [list 0 0 $south_x0 $height]
    dict set result south [list 0 0 $width $south_y0]
    dict set result north [list 0 $north_y1 $width $height]
    dict set result middle [list 0 $south_y1 $width $north_y0]
    return $result
}

# Cells of the register bus relays: the relay registers, and the gates in short chains between them and the
# partitions' register bus pins, as a dict of name and instance
proc relay_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_relay* [$inst getName]]} {
            dict set cells [$inst getName] $inst
        }
    }
    foreach pair [partitions] {
        foreach term [$pair getITerms] {
            if {![regexp {^(cfg|sts)_} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
            set front [list [$term getNet]]
            for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
                set next {}
                foreach net $front {
                    if {[llength [$net getITerms]] > 3} continue
                    foreach other [$net getITerms] {
                        set inst [$other getInst]
                        set master [$inst getMaster]
                        if {[$master isBlock] || [dict exists $cells [$inst getName]] || [$master isSequential]} continue
                        dict set cells [$inst getName] $inst
                        foreach pin [$inst getITerms] {
                            if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                                lappend next [$pin getNet]
                            }
                        }
                    }
                }
                set front $next
            }
        }
    }
    return $cells
}
