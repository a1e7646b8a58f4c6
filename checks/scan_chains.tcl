# Scan chains of a stitched netlist
# CASE names an edit of the linked design, for a test that must fail.

foreach variable {TECH_LEF CELL_LEFS MACRO_LEFS LIBS SDC NETLISTS TOP OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "scan_chains: FAIL $variable is not set"
        exit 1
    }
}
foreach file [concat $::env(NETLISTS) $::env(LIBS) $::env(SDC)] {
    if {![file exists $file]} {
        puts "scan_chains: FAIL $file does not exist"
        exit 1
    }
}
set out $::env(OUT)
file mkdir $out

# Read and link the netlists
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    puts "scan_chains: reading $netlist"
    read_verilog $netlist
}
link_design $::env(TOP)
set block [ord::get_db_block]
puts "scan_chains: $::env(TOP) linked flat with [llength [$block getInsts]] instances"

# Apply the case, and simulate the edited netlist in place of the files read
set simulated $::env(NETLISTS)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "scan_chains: case $::env(CASE)"
    source $::env(CASE)
    set simulated [file join $out case.v]
    write_verilog $simulated
}

# Clock of each tree: the port or clock gate output where the constraints start a clock
puts "scan_chains: reading $::env(SDC)"
read_sdc $::env(SDC)
set sources [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set sources [get_full_name $source] [get_name $clock]
    }
}
puts "scan_chains: clocks start at [join [lmap {source clock} $sources { string cat "$source ($clock)" }] {, }]"

# Clock tree of a flop: its clock pin traced back through buffers, inverters and the clock gates that start no
# clock of their own, up to a clock's source. Any other driver counts as a tree of its own.
proc clock_tree {inst} {
    global sources
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} {
            return "an open clock pin"
        }
        foreach bterm [$net getBTerms] {
            if {[dict exists $sources [$bterm getName]]} {
                return [dict get $sources [$bterm getName]]
            }
            return "port [$bterm getName]"
        }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq {}} {
            return "the undriven net [$net getName]"
        }
        set cell [$driver getInst]
        set pin "[$cell getName]/[[$driver getMTerm] getName]"
        if {[dict exists $sources $pin]} {
            return [dict get $sources $pin]
        }
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return $pin
        }
    }
    return "a clock path deeper than 256 cells"
}

# Count the scan flops and the chain ports
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set outputs 0
while {[$block findBTerm "scan_out\[$outputs\]"] ne "NULL"} {
    incr outputs
}
puts "scan_chains: $flops scan flops, $chains scan inputs, $outputs scan outputs"

set failures 0
proc result {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "scan_chains: ok   $message"
    } else {
        puts "scan_chains: FAIL $message"
        incr failures
    }
}
result {$chains > 0 && $chains == $outputs} "$chains scan inputs against $outputs scan outputs"

# Whether a net carries scan_mode itself, through buffers and an even number of inverters
proc from_scan_mode {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_mode"} {
                return [expr {!$inverted}]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set inverted [expr {$inverted ^ [string match INV* [[$driver getMaster] getName]]}]
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Loads of a net through buffers, delay cells, inverters and the AND gate that holds a scan output low
# outside test mode, each with the inversions on the way
proc loads_of {net} {
    set found {}
    set front [list [list $net 0]]
    set seen {}
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set parity [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [list [$output getNet] $parity]
                    }
                }
            } elseif {[regexp {^AND2} $master] && [from_scan_mode [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [list [$output getNet] $inverted]
                    }
                }
            } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } else {
                lappend found [list other $master $inverted]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
    }
    return $found
}

# Follow each chain from its input to its output, and count the steps from a flop on one clock tree to a flop on
# another, which take the capture clock late or early by the difference of two trees
set steps {}
set lengths {}
set inversions {}
set chained 0
set visited {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set parity 0
    set trees {}
    set tree ""
    set last ""
    set ended ""
    set broken ""
    while {$ended eq "" && $broken eq ""} {
        if {$net eq "NULL"} {
            set broken "an unconnected scan output after flop $length"
            break
        }
        set next {}
        set others {}
        foreach load [loads_of $net] {
            lassign $load kind object inverted
            if {$kind eq "port" && [string match scan_out* $object]} {
                set ended [list $object [expr {$parity ^ $inverted}]]
            } elseif {$kind eq "flop"} {
                lappend next [list $object $inverted]
            } elseif {$kind eq "other"} {
                lappend others $object
            }
        }
        if {[llength $next] > 1} {
            set broken "a fork into [llength $next] flops after flop $length"
        } elseif {[llength $next] == 1 && $ended ne ""} {
            set broken "a fork into a flop and [lindex $ended 0] after flop $length"
        } elseif {[llength $next] == 1} {
            lassign [lindex $next 0] inst inverted
            if {[dict exists $visited [$inst getName]]} {
                set broken "flop [$inst getName] reached twice"
                break
            }
            dict set visited [$inst getName] $chain
            incr length
            set previous $tree
            set tree [clock_tree $inst]
            if {$tree ni $trees} {
                lappend trees $tree
            }
            if {$previous ne "" && $tree ne $previous} {
                lappend steps [list $chain $last $previous [$inst getName] $tree]
            }
            set last [$inst getName]

            # SDFH has QN only, so every flop inverts.
            set parity [expr {$parity ^ $inverted ^ 1}]
            set net [[$inst findITerm QN] getNet]
        } elseif {$ended eq ""} {
            set broken "no flop and no scan output after flop $length, whose output reaches only [join [lrange [lsort -unique $others] 0 3] {, }]"
        }
    }
    if {$broken ne ""} {
        result 0 "chain $chain breaks at $broken"
        lappend lengths $length
        lappend inversions 0
        continue
    }
    lassign $ended port inverting
    result {$port eq "scan_out\[$chain\]" && $length > 0} \
        [format "chain %d runs from scan_in\[%d\] to %s through %d flops, %s, on %s" $chain $chain $port $length \
            [expr {$inverting ? "inverting" : "not inverting"}] [join $trees " and "]]
    lappend lengths $length
    lappend inversions $inverting
    incr chained $length
}
result {$chained == $flops} "$chained of $flops scan flops in chains"

# Steps between clock trees, in all and for each pair of trees, with the first few
set pairs [dict create]
foreach step $steps {
    lassign $step chain from from_tree to to_tree
    dict incr pairs "$from_tree to $to_tree"
}
result {[llength $steps] == 0} "[llength $steps] chain steps between clock trees (at most 0)"
dict for {pair count} $pairs {
    puts "scan_chains:      $count [expr {$count == 1 ? "step" : "steps"}] from $pair"
}
foreach step [lrange $steps 0 4] {
    lassign $step chain from from_tree to to_tree
    puts "scan_chains:      chain $chain: $from ($from_tree) to $to ($to_tree)"
}

# Chain table for the testbench
set stream [open [file join $out scan_chains.svh] w]
puts $stream "// Scan chains of $::env(TOP), traced from [join $::env(NETLISTS) {, }]"
puts $stream "`define SCAN_DESIGN $::env(TOP)"
puts $stream "localparam string DESIGN = \"$::env(TOP)\";"
puts $stream "localparam int CHAINS = $chains;"
puts $stream "localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
puts $stream "localparam bit INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
close $stream
set stream [open [file join $out netlists.f] w]
puts $stream [join $simulated \n]
close $stream
puts "scan_chains: table [file join $out scan_chains.svh]"

if {$failures} {
    puts "scan_chains: FAIL, $failures of [expr {$chains + 3}] items"
    exit 1
}
puts "scan_chains: PASS, $chains chains hold $chained flops"
