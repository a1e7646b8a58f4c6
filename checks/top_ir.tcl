# Static IR drop of the top

proc fail {text} {
    puts "top_ir: FAIL $text"
    exit 1
}

foreach name {TECH_LEF PARTITION_LEF DEF POWER PARTITION_REPORT LIMITS SUPPLY_LIB PLATFORM_DIR PARTITION OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(PARTITION_LEF) $::env(DEF) $::env(POWER) \
        $::env(PARTITION_REPORT) $::env(LIMITS) $::env(SUPPLY_LIB) $::env(PLATFORM_DIR)/setRC.tcl] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
file mkdir $::env(OUT)

proc read_text {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# Limit, supply and the partition's power
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read_text $::env(LIMITS)] -> limit]} {
    fail "no ir_drop_pct in $::env(LIMITS)"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $::env(SUPPLY_LIB)] -> supply]} {
    fail "no nom_voltage in $::env(SUPPLY_LIB)"
}
if {![regexp {"power_mw":\s*\{\s*"value":\s*([0-9.eE+-]+)} [read_text $::env(PARTITION_REPORT)] -> partition_mw]} {
    fail "no power_mw figure in $::env(PARTITION_REPORT)"
}

# Judge at the limits' corner, with the power of sign-off's workload run at the typical corner held, so each
# cell draws that power over the lower supply. That overstates the current, because the power falls with the
# supply.
puts [format "top_ir: limit %.2f%% of %.3f V (%s), %.2f mW for each %s at the typical corner" $limit $supply \
    [file tail $::env(SUPPLY_LIB)] $partition_mw $::env(PARTITION)]

# Layout
puts "top_ir: reading $::env(DEF)"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEF)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "top_ir: case $::env(CASE)"
    source $::env(CASE)
}

# Resistances of the kit: each layer's value for a wire of minimum width, per square, and each via's per cut
# The kit gives M8 and M9 no value, so they take M7's, as sign-off does.
set ohms {}
foreach line [split [read_text $::env(PLATFORM_DIR)/setRC.tcl] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        dict set ohms $name [expr {$value * 1000 * [$layer getWidth] / double($units)}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
        dict set ohms $name [expr {$value * 1000}]
    }
}
foreach {name like} {M8 M7 M9 M7} {
    if {![dict exists $ohms $name]} {
        dict set ohms $name [dict get $ohms $like]
    }
}
if {![dict exists $ohms V8]} {
    fail "no resistance for V8 in setRC.tcl"
}
dict set ohms V9 [dict get $ohms V8]
dict for {name value} $ohms {
    [$tech findLayer $name] setResistance $value
}
puts "top_ir: resistances [join [lmap {name value} $ohms {format %s=%.3f $name $value}] {, }]"

# Power of the top's own cells from the sign-off run
set stream [open $::env(POWER)]
gets $stream header
if {[lsearch -exact [split $header \t] total_w] != 5} {
    fail "$::env(POWER) has no total_w in its sixth column"
}
set cells 0
set cell_watts 0.0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    if {![string is double -strict $total]} {
        fail "unread line in $::env(POWER): $line"
    }
    if {$total <= 0 || $master eq $::env(PARTITION)} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name of $::env(POWER) is not in the layout"
    }
    set_pdnsim_inst_power -inst $name -power $total
    incr cells
    set cell_watts [expr {$cell_watts + $total}]
}
close $stream
puts [format "top_ir: %d cells of the top draw %.2f mW" $cells [expr {$cell_watts * 1000}]]

# Partitions: their supply pins become plain wires of the net, and taps every 2 um along them draw the current
# Solvers differ in how they draw a block's current from its pins, and sign-off's draws it at one node, so taps
# fix where it is drawn.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    fail "no instance of $::env(PARTITION)"
}
set tap_step [expr {round(2.0 * $units)}]
set tap_lef [file join $::env(OUT) taps.lef]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set pieces($net_name) {}
    foreach inst $partitions {
        set iterm [$inst findITerm $net_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            fail "[$inst getName] has no $net_name pin on net $net_name"
        }
        lassign [$inst getLocation] origin_x origin_y
        if {[$inst getOrient] ne "R0"} {
            fail "[$inst getName] stands in [$inst getOrient], and the taps are laid for R0 alone"
        }
        set shapes 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
                set x0 [expr {[$box xMin] + $origin_x}]
                set y0 [expr {[$box yMin] + $origin_y}]
                set x1 [expr {[$box xMax] + $origin_x}]
                set y1 [expr {[$box yMax] + $origin_y}]
                odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
                lappend pieces($net_name) [list [$inst getName] $layer $x0 $y0 $x1 $y1]
                incr shapes
            }
        }
        $iterm disconnect
        if {$shapes == 0} {
            fail "[$inst getName] has no shape on its $net_name pin"
        }
    }
}

# Tap cells, one for each net, as tall as the narrowest pin shape
set layer_names {}
set narrowest {}
foreach net_name {VDD VSS} {
    foreach piece $pieces($net_name) {
        lassign $piece name layer x0 y0 x1 y1
        set across [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$narrowest eq "" || $across < $narrowest} {
            set narrowest $across
        }
        if {[lsearch -exact $layer_names [$layer getName]] < 0} {
            lappend layer_names [$layer getName]
        }
    }
}
set side [expr {$narrowest / double($units)}]
set stream [open $tap_lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $units ;\nEND UNITS"
foreach net_name {VDD VSS} use {POWER GROUND} {
    puts $stream "MACRO ir_tap_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $stream "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;"
    foreach name $layer_names {
        puts $stream "    PORT\n      LAYER $name ;\n        RECT 0 0 $side $side ;\n    END"
    }
    puts $stream "  END $net_name\nEND ir_tap_$net_name"
}
puts $stream "END LIBRARY"
close $stream
read_lef $tap_lef

set watts_each [expr {$partition_mw / 1000.0}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set master [[ord::get_db] findMaster ir_tap_$net_name]
    set length_of {}
    foreach piece $pieces($net_name) {
        lassign $piece name layer x0 y0 x1 y1
        dict incr length_of $name [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    set count 0
    foreach piece $pieces($net_name) {
        lassign $piece name layer x0 y0 x1 y1
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set steps [expr {max(1, round(double($length) / $tap_step))}]
        set watts [expr {$watts_each * $length / [dict get $length_of $name] / $steps}]
        for {set step 0} {$step < $steps} {incr step} {
            set along [expr {round(($step + 0.5) * $length / $steps) - $narrowest / 2}]
            set x [expr {$horizontal ? $x0 + $along : $x0}]
            set y [expr {$horizontal ? $y0 : $y0 + $along}]
            set tap_name "ir_tap_${net_name}_$count"
            set tap [odb::dbInst_create $block $master $tap_name]
            $tap setLocation $x $y
            $tap setPlacementStatus FIRM
            [$tap findITerm $net_name] connect $net
            set_pdnsim_inst_power -inst $tap_name -power $watts
            incr count
        }
    }
    puts [format "top_ir: %s: %d taps on %d pin shapes of %d partitions, %.2f mW each partition" \
        $net_name $count [llength $pieces($net_name)] [llength $partitions] $partition_mw]
}

# Feed each net at its pins on their highest layer, as sign-off does, and make the lower pins plain wires
proc keep_top_pins {net} {
    set top 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    if {$top == 0} {
        fail "[$net getName] has no pin to feed it"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set feeds 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set kept {}
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$layer getRoutingLevel] == $top} {
                    lappend kept [list $layer {*}$rect]
                } else {
                    odb::dbSBox_create $wire $layer {*}$rect STRIPE
                }
            }
            odb::dbBPin_destroy $pin
            if {[llength $kept] == 0} continue
            set pin [odb::dbBPin_create $bterm]
            foreach box $kept {
                odb::dbBox_create $pin {*}$box
            }
            $pin setPlacementStatus FIRM
            incr feeds [llength $kept]
        }
    }
    return [list $feeds [[$::tech findRoutingLayer $top] getName]]
}

# Solve each net and find its worst node among the top's cells and among the taps
set failures 0
foreach net_name {VDD VSS} volts [list $supply 0] {
    set net [$block findNet $net_name]
    lassign [keep_top_pins $net] feeds feed_layer
    puts "top_ir: $net_name fed over $feeds pin shapes on $feed_layer"
    set_pdnsim_net_voltage -net $net_name -voltage $volts
}
foreach net_name {VDD VSS} volts [list $supply 0] {
    set voltages [file join $::env(OUT) $net_name.voltage.csv]
    file delete $voltages
    analyze_power_grid -net $net_name -voltage_file $voltages
    if {![file exists $voltages]} {
        fail "$net_name: the solver wrote no voltages"
    }
    set stream [open $voltages]
    gets $stream header
    set worst(cell) {0 {}}
    set worst(partition) {0 {}}
    set nodes 0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            fail "unread line in $voltages: $line"
        }
        set drop [expr {abs($volts - $voltage)}]
        set kind [expr {[string match ir_tap_* $name] ? "partition" : "cell"}]
        if {$drop > [lindex $worst($kind) 0]} {
            set worst($kind) [list $drop [list $name $x $y]]
        }
        incr nodes
    }
    close $stream
    if {$nodes == 0} {
        fail "$net_name: no node in $voltages"
    }
    foreach kind {partition cell} {
        lassign $worst($kind) drop where
        lassign $where name x y
        if {$kind eq "partition"} {
            set name "the partition pins"
        }
        set percent [expr {100.0 * $drop / $supply}]
        set ok [expr {$percent <= $limit}]
        puts [format "top_ir: %s %s %-18s %.2f%% (%.1f mV, at most %.2f%%) at %s (%.1f, %.1f)" \
            [expr {$ok ? "ok  " : "FAIL"}] $net_name $kind $percent [expr {$drop * 1000}] $limit $name $x $y]
        incr failures [expr {!$ok}]
    }
}

if {$failures} {
    puts "top_ir: FAIL, $failures of 4 worst drops over the limit"
    exit 1
}
puts "top_ir: PASS, both nets within [format %.2f $limit]% at the top's cells and the partition pins"
