# Shared steps of the top-level stages

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. procs.tcl]

# Wire values of the kit, with signal wires estimated on M6 and M7
# The top's long wires run there. With the kit's mean of all layers repair would cut every span across a
# partition, and the buffers that no row above the partition can take would drag the wires into the strips.
proc wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -signal -layers {M6 M7}
}

# Partitions in the order of their numbers: u_pair0 to u_pair7
proc partitions {} {
    macros_of $::settings(partition)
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

# Slew at a net's output ports, which its driver's own pin reads below
proc port_slew {net} {
    set worst 0
    foreach bterm [[[ord::get_db_block] findNet [get_full_name $net]] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set worst [expr {max($worst, [get_property [get_ports [$bterm getName]] slew_max])}]
    }
    return $worst
}

proc drives_port {net} {
    foreach bterm [[[ord::get_db_block] findNet [get_full_name $net]] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

# Buffer an output port at its pin, the smallest of some sizes that meets the target at the port and on both
# nets. Hold repair made 341 of the port buffers HB1xp67, which has no larger size and read up to 127 ps at
# the port in B0.
proc buffer_port {net sizes target name} {
    set block [ord::get_db_block]
    set bterm {}
    foreach term [[$block findNet [get_full_name $net]] getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            set bterm $term
        }
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inserted [insert_buffer -buffer_cell [lindex $sizes 0] -net $net -location [list $x $y] -buffer_name $name \
        -net_name ${name}_net]
    set name [get_full_name $inserted]
    set buffer [$block findInst $name]
    set input [get_nets -of_objects [get_pins $name/A]]
    set output [get_nets -of_objects [get_pins $name/Y]]
    foreach size $sizes {
        replace_cell $name $size
        if {[port_slew $output] <= $target && [worst_slew $output] <= $target && [worst_slew $input] <= $target} break
    }
    return $buffer
}
