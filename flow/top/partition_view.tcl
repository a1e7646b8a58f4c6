# Routing view of the partition abstract
# Usage: tclsh partition_view.tcl ABSTRACT.lef VIEW.lef
#
# The abstract covers each pair of the partition's M6 tracks with one obstruction 0.096 um tall. A shape
# that wide asks 0.072 um of spacing, so no top wire fits on the free track between two of them, although
# the partition's own wires there are 0.032 um wide and ask only 0.032. This view gives one obstruction for
# each partition track, as wide as the wire on it, and is otherwise the abstract unchanged.

lassign $argv source target
set stream [open $source]
set text [read $stream]
close $stream

# M6 tracks of the kit, every 0.064 um from 0.016 um
set pitch 0.064
set offset 0.016
set half 0.016

set obstruction [string first "  OBS" $text]
set start [string first "    LAYER M6 ;" $text $obstruction]
if {$obstruction < 0 || $start < 0} {
    error "partition_view: no M6 obstruction in $source"
}
set end [string first "    LAYER" $text [expr {$start + 1}]]
if {$end < 0} {
    set end [string first "  END" $text $start]
}

set rects {}
set merged 0
foreach line [split [string range $text $start [expr {$end - 1}]] \n] {
    if {[scan $line " RECT %f %f %f %f ;" x0 y0 x1 y1] != 4} continue
    incr merged
    set first [expr {int(ceil(($y0 - $offset - 1e-6) / $pitch))}]
    for {set track $first} {$offset + $track * $pitch + $half <= $y1 + 1e-6} {incr track} {
        set centre [expr {$offset + $track * $pitch}]
        lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]]
    }
}
set text [string replace $text $start [expr {$end - 1}] "    LAYER M6 ;\n[join $rects \n]\n"]

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "partition_view: $merged M6 obstructions split into [llength $rects], one for each partition track"
