# Abstract views of the partition

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set lib_file $::env(LIB)
file mkdir [file dirname $lib_file]

# Views of one corner only, since a session with several gives every model the slow clock-to-output
read_views $corner
read_db $::env(SOURCE)
wire_values

# Routed nets have wires, and a built tree leaves the clock port with few loads
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set clocked [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 50}]
if {$clocked} {
    set ::clock_tree_built 1
}

# Views take no driving cell, which would count into every arc
read_sdc $::env(VIEW_SDC)

# Leave the test pins free for the view that the top reads in both of its modes. A Liberty view has one set of
# arcs, so that view carries the functional arcs together with those of scan_in and scan_out.
if {$::env(TEST_PINS) eq "free"} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
if {$clocked} {
    set_propagated_clock [all_clocks]
}

# Time on sign-off's extraction of this layout where the make rule found one, so that the views agree with the
# partition's sign-off and with flat timing. The flow's own extraction put the hold requirement of the input
# registers up to 4.5 ps lower.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "sign-off parasitics"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires "estimated wires"
}
puts [format "abstract: %s %s, test pins %s, from %s, %s, clock %s" [file tail $::env(VIEW_SDC)] $corner \
    $::env(TEST_PINS) [file tail $::env(SOURCE)] $wires [expr {$clocked ? "propagated" : "ideal"}]]

# Write the timing view
write_timing_model -library_name [file rootname [file tail $lib_file]] -cell_name $::env(DESIGN) $lib_file
puts "abstract: $lib_file"

# Hold the crossing pins to 120 ps in the view, since the top's constraints cannot name a partition pin and
# every segment of a crossing ends on one
set stream [open $lib_file]
set text [read $stream]
close $stream
set held 0
set result {}
set start 0
while {[regexp -indices -start $start {pin\("((feed|ing|crd|egr|qs|gnt)_[^"]*)"\) \{[^{}]*?max_transition : ([0-9.]+);} $text match name]} {
    lassign $match first last
    set pin_text [string range $text $first $last]
    regsub {max_transition : [0-9.]+;} $pin_text "max_transition : $settings(crossing_slew);" pin_text
    append result [string range $text $start [expr {$first - 1}]] $pin_text
    set start [expr {$last + 1}]
    incr held
}
append result [string range $text $start end]
set stream [open $lib_file w]
puts -nonewline $stream $result
close $stream
puts "abstract: $lib_file, $held crossing pins held to $settings(crossing_slew) ps"

# Write the layout view where asked
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    set lef_file $::env(LEF)
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Open the top's M6 tracks: the obstruction covers the wires on the partition's two tracks of each group
    # and leaves the third, with spacing on both sides of a wire on it.
    set stream [open $lef_file]
    set text [read $stream]
    close $stream
    set die [$block getDieArea]
    set group [expr {3 * $settings(m6_pitch)}]
    set cover [expr {1.5 * $settings(m6_pitch)}]
    set low [expr {$settings(m6_offset) - $settings(m6_pitch) / 4}]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    # The band's M6 pins stand on partition tracks, so the groups that hold them are covered track by track,
    # with a gap round each pin for the top's via onto it.
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                dict lappend pins [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
                    [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        }
    }
    set gap $settings(m6_pitch)
    set rects {}
    for {set y $low} {$y < $height} {set y [expr {$y + $group}]} {
        set tracks [list [expr {$y + $settings(m6_pitch) / 4}] [expr {$y + 5 * $settings(m6_pitch) / 4}]]
        if {![dict exists $pins [format %.3f [lindex $tracks 0]]] && ![dict exists $pins [format %.3f [lindex $tracks 1]]]} {
            lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" [expr {max(0, $y)}] $width [expr {min($height, $y + $cover)}]]
            continue
        }
        foreach centre $tracks bottom [list [expr {max(0, $y)}] [expr {$y + $cover / 2}]] {
            set top [expr {min($height, $bottom + $cover / 2)}]
            set x 0.0
            set key [format %.3f $centre]
            set spans [expr {[dict exists $pins $key] ? [lsort -real -index 0 [dict get $pins $key]] : {}}]
            foreach span $spans {
                lassign $span x0 x1
                if {$x0 - $gap > $x} {
                    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $bottom [expr {$x0 - $gap}] $top]
                }
                set x [expr {$x1 + $gap}]
            }
            lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $bottom $width $top]
        }
    }
    set obstruction [string first "  OBS" $text]
    set m6 [string first "    LAYER M6 ;" $text $obstruction]
    set next [string first "    LAYER" $text [expr {$m6 + 1}]]
    if {$next < 0} {
        set next [string first "  END" $text $m6]
    }
    if {$obstruction < 0 || $m6 < 0} {
        error "abstract: no M6 obstruction in $lef_file"
    }
    set text [string replace $text $m6 [expr {$next - 1}] "    LAYER M6 ;\n[join $rects \n]\n"]
    set stream [open $lef_file w]
    puts -nonewline $stream $text
    close $stream
    puts [format "abstract: %s, M6 open on %d tracks of the top" $lef_file [llength $rects]]
}
