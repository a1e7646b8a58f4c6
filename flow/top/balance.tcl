# Clock balance of the routed top on extracted arrivals

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set ::clock_tree_built 1
read_corners
read_db [file join $::env(BUILD_DIR) 7_route.odb]
wire_values
set_dont_use $settings(dont_use)
set block [ord::get_db_block]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
set_global_routing_layer_adjustment M6 $settings(m6_adjustment)

# Partition insertion delay at each corner, from its timing views
set insertion [dict create]
foreach corner {slow fast} libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    foreach lib $libs {
        if {[file tail $lib] ne "$settings(partition)_$corner.lib"} continue
        set stream [open $lib]
        set text [read $stream]
        close $stream
        set at [string first "timing_type : max_clock_tree_path" $text]
        if {$at < 0 || ![regexp {values\("([-0-9.]+)} [string range $text $at end] -> delay]} {
            error "balance: no clock insertion delay in $lib"
        }
        dict set insertion $corner $delay
    }
}
puts "balance: partition insertion delay [dict get $insertion slow] ps at SS, [dict get $insertion fast] ps at FF"

# Branch of the tree above a register: the tap net that it hangs on, found by tracing its clock pin back
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[regexp {^clock_(north\d+|west)_net$} [$net getName] -> tap]} {
            return $tap
        }
        set driver [driver_of $net]
        if {$driver eq {}} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return divided
        }
        set net [[$driver findITerm A] getNet]
    }
    return other
}

# Registers of each branch, and the partition clock pins
set branches [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    dict lappend branches [branch_of $inst] [get_pins [$inst getName]/CLK]
}
foreach pair [partitions] {
    dict set branches [$pair getName] [get_pins [$pair getName]/clk]
}
puts "balance: [join [lmap {branch pins} $branches { string cat "$branch [llength $pins]" }] {, }]"

# Mean arrival of each branch at a corner; a partition counts from its pin with its insertion delay
proc branch_arrivals {scene} {
    global branches insertion
    set result [dict create]
    dict for {branch pins} $branches {
        set clock [expr {$branch eq "divided" ? "axil_clk" : "clk"}]
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin $scene $clock]
            if {$time ne {}} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            error "balance: no clock arrival on branch $branch"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {[string match u_pair* $branch]} {
            set mean [expr {$mean + [dict get $insertion $scene]}]
        }
        dict set result $branch [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $result
}

proc show_arrivals {label scene arrivals} {
    puts "balance: $label at [expr {$scene eq "slow" ? "SS" : "FF"}]"
    dict for {branch figures} $arrivals {
        lassign $figures mean low high
        puts [format "balance:   %-10s mean %6.1f ps, %6.1f to %6.1f" $branch $mean $low $high]
    }
}

# Loads of a branch's delay chain: those of its north tap, or a partition's clock pin
proc knob_loads {branch} {
    global block
    if {[string match u_pair* $branch]} {
        return [list [get_pins $branch/clk]]
    }
    set net [$block findNet clock_${branch}_net]
    lmap term [$net getITerms] {
        expr {[$term isInputSignal] ? [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] : [continue]}
    }
}

# First delay cell of a branch's chain, if any
proc knob_first_delay {branch} {
    global block
    if {[string match u_pair* $branch]} {
        set driver [driver_of [[[$block findInst $branch] findITerm clk] getNet]]
        return [expr {$driver ne {} && [string match clock_delay* [$driver getName]] ? $driver : {}}]
    }
    set terms [lmap term [[$block findNet clock_${branch}_net] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $terms] == 1 && [string match clock_delay* [[[lindex $terms 0] getInst] getName]]} {
        return [[lindex $terms 0] getInst]
    }
    return {}
}

# Delay of each kind of delay cell at SS, from those that the tree stage put in
proc cell_delays {} {
    set sums [dict create]
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_delay* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set in [clock_arrival [get_pins [$inst getName]/A] slow clk]
        set out [clock_arrival [get_pins [$inst getName]/Y] slow clk]
        if {$in eq {} || $out eq {}} continue
        dict set sums $master [expr {[dict exists $sums $master] ? [dict get $sums $master] + $out - $in : $out - $in}]
        dict incr counts $master
    }
    dict map {master sum} $sums { expr {$sum / [dict get $counts $master]} }
}

extract_stage 7_route
set arrivals [branch_arrivals slow]
show_arrivals "routed arrivals" slow $arrivals
show_arrivals "routed arrivals" fast [branch_arrivals fast]

# Bring each branch to its target: whole delay cells while it is off by more than half a cell, added behind the
# tap or ahead of the pin, or taken out of its chain, and then the size of the chain's first cell that comes
# nearest. The core registers' branches aim at the mean of the north strip, which holds the port registers that
# the budgets count from, and the partitions' inner registers at the same mean, later by the lead. The AXI4-Lite
# tree stays as built.
proc size_nearest {branch error} {
    global branches settings
    set delay [knob_first_delay $branch]
    if {$delay eq {}} {
        return {}
    }
    set pin [lindex [dict get $branches $branch] 0]
    set base [clock_arrival $pin slow clk]
    set original [[$delay getMaster] getName]
    set best [list [expr {abs($error)}] $original]
    foreach size $settings(delay_sizes) {
        replace_cell [$delay getName] $size
        set off [expr {abs($error + [clock_arrival $pin slow clk] - $base)}]
        if {$off < [lindex $best 0]} {
            set best [list $off $size]
        }
    }
    replace_cell [$delay getName] [lindex $best 1]
    return [list $delay $original {*}$best]
}

# Add the one delay cell whose size comes nearest, for a branch that is early by less than a whole cell
proc add_nearest {branch error} {
    global block branches settings
    set pin [lindex [dict get $branches $branch] 0]
    set base [clock_arrival $pin slow clk]
    set best [list [expr {abs($error)}] {}]
    foreach size $settings(delay_sizes) {
        set buffer [add_delay $branch $size]
        set off [expr {abs($error + [clock_arrival $pin slow clk] - $base)}]
        remove_buffers [get_name $buffer]
        if {$off < [lindex $best 0]} {
            set best [list $off $size]
        }
    }
    lassign $best off size
    if {$size eq {}} {
        return {}
    }
    list [$block findInst [get_name [add_delay $branch $size]]] $size $off
}

proc add_delay {branch size} {
    set loads [knob_loads $branch]
    set place [lrange [box_of [sta::sta_to_db_inst [[lindex $loads 0] instance]]] 0 1]
    insert_buffer -buffer_cell $size -load_pins $loads -location $place -buffer_name clock_delay -net_name clock_delay
}

for {set round 0} {$round < $settings(balance_rounds)} {incr round} {
    set extracted 0
    set delays [cell_delays]
    set north_sum 0.0
    set north_count 0
    dict for {branch figures} $arrivals {
        if {[string match north* $branch]} {
            set count [llength [dict get $branches $branch]]
            set north_sum [expr {$north_sum + [lindex $figures 0] * $count}]
            incr north_count $count
        }
    }
    set core_target [expr {$north_sum / $north_count}]

    # A late branch with no delay cell left to take out sets the target
    dict for {branch figures} $arrivals {
        if {![regexp {^(north|u_pair)} $branch] || [knob_first_delay $branch] ne {}} continue
        set lead [expr {[string match u_pair* $branch] ? $settings(clock_lead) : 0}]
        set core_target [expr {max($core_target, [lindex $figures 0] - $lead - $settings(clock_balance))}]
    }
    set pair_target [expr {$core_target + $settings(clock_lead)}]
    puts [format "balance: round %d, core target %.1f ps, partition target %.1f ps at SS" $round $core_target $pair_target]

    global_route -start_incremental -allow_congestion
    set changed {}
    set nets {}
    dict for {branch figures} $arrivals {
        if {$branch in {divided other}} continue
        set target [expr {[string match u_pair* $branch] ? $pair_target : $core_target}]
        set error [expr {[lindex $figures 0] - $target}]
        if {abs($error) <= $settings(clock_balance)} continue
        set cell [expr {[string match u_pair* $branch] ? $settings(clock_delay) : $settings(tap_delay)}]
        set unit [expr {[dict exists $delays $cell] ? [dict get $delays $cell] : $settings(delay_guess)}]
        set steps [expr {round(-$error / $unit)}]
        if {$steps == 0} {
            set sized [size_nearest $branch $error]
            set off [expr {abs($error)}]
            if {$sized ne {}} {
                lassign $sized delay original off size
                if {$size ne $original} {
                    lappend changed $delay
                }
                puts [format "balance:   %-10s %+6.1f ps off, first delay cell %s for %s, %.1f ps off" $branch \
                    $error $size $original $off]
            }
            if {$error < 0 && $off > $settings(clock_balance)} {
                lassign [add_nearest $branch $error] buffer size off
                if {$buffer ne {}} {
                    lappend changed $buffer
                    puts [format "balance:   %-10s %+6.1f ps off, added one %s, %.1f ps off" $branch $error $size $off]
                }
            }
            continue
        }
        set done 0
        for {set step 0} {$step < abs($steps)} {incr step} {
            if {$steps > 0} {
                lappend changed [$block findInst [get_name [add_delay $branch $cell]]]
            } else {
                set delay [knob_first_delay $branch]
                if {$delay eq {}} break
                foreach term [$delay getITerms] {
                    if {[$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} {
                        lappend nets [[$term getNet] getName]
                    }
                }
                remove_buffers [$delay getName]
            }
            incr done
        }
        puts [format "balance:   %-10s %+6.1f ps off, %s %d of %s (%.1f ps each)" $branch $error \
            [expr {$steps > 0 ? "added" : "took out"}] $done $cell $unit]
    }
    if {![llength $changed] && ![llength $nets]} {
        global_route -end_incremental -allow_congestion
        break
    }
    set nets [lmap name [lsort -unique $nets] { expr {[set net [$block findNet $name]] eq "NULL" ? [continue] : $net} }]
    reroute [lsort -unique $changed] $nets "round $round" 8_balance
    extract_stage 8_balance
    set extracted 1
    set arrivals [branch_arrivals slow]
    show_arrivals "after round $round" slow $arrivals
}
if {!$extracted} {
    extract_stage 8_balance
}
show_arrivals "balanced arrivals" slow [branch_arrivals slow]
show_arrivals "balanced arrivals" fast [branch_arrivals fast]

check_placement -verbose
global_connect

# Figures
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "balance: [logic_cells] cells"
write_verilog [file join $::env(BUILD_DIR) 8_balance.v]
write_stage 8_balance
