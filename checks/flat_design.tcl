# Flat design of both levels for timing

# Read the top and partition netlists at one corner, with the parasitics of each copy where they exist
proc read_flat_design {name} {
    foreach variable {LIBS TOP TOP_NETLIST PARTITION PARTITION_NETLIST SDC MEMORIES CLOCK_TREE} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            puts "$name: FAIL $variable is not set"
            exit 1
        }
    }
    set files [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(SDC)]
    foreach variable {TOP_SPEF PARTITION_SPEF} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend files $::env($variable)
        }
    }
    foreach file $files {
        if {![file exists $file]} {
            puts "$name: FAIL $file does not exist"
            exit 1
        }
    }

    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    puts "$name: reading $::env(TOP_NETLIST) and $::env(PARTITION_NETLIST)"
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(PARTITION_NETLIST)
    link_design -hier $::env(TOP)
    set copies [get_cells -filter "ref_name == $::env(PARTITION)"]
    puts "$name: $::env(TOP) linked with [llength $copies] copies of $::env(PARTITION)"
    if {[llength $copies] == 0} {
        puts "$name: FAIL no instance of $::env(PARTITION) in $::env(TOP_NETLIST)"
        exit 1
    }

    # Parasitics of the top, then of each copy under its instance
    if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
        read_spef $::env(TOP_SPEF)
        foreach copy $copies {
            read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
        }
        puts "$name: parasitics from $::env(TOP_SPEF), and $::env(PARTITION_SPEF) for each copy"
        sta::with_output_to_variable text {report_parasitic_annotation}
        if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            puts "$name: FAIL unread annotation report: [string trim $text]"
            exit 1
        }
        puts "$name: note: $missing drivers have no parasitics, $partial have them only in part"
    } else {
        puts "$name: note: no parasitics, so wires count for nothing and the figures are not for sign-off"
    }

    # Hold the clock out of the partition copies while the top's constraints are read, so that the port budgets
    # count from the register nearest the mean arrival of the top's own registers. The top's sign-off and hold
    # repair see only those registers through the views, and the mean over both levels can lie 18 ps earlier.
    set entries {}
    foreach copy $copies {
        set pins [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $copy]/clk]]
        if {[llength $pins] == 0} {
            puts "$name: FAIL no clock pin inside [get_full_name $copy]"
            exit 1
        }
        lappend entries {*}$pins
    }
    set_disable_timing $entries

    # Constraints of the top, with the memories' own derate, which the partition's constraints carry
    set ::clock_tree_built $::env(CLOCK_TREE)
    read_sdc $::env(SDC)
    set top_mean [mean_clock_arrival clk]
    unset_disable_timing $entries
    if {$::env(CLOCK_TREE)} {
        puts [format "%s: port budgets count from the top's own registers, mean clock arrival %.1f ps; both levels' mean %.1f ps" \
            $name $top_mean [mean_clock_arrival clk]]
    }
    set memories [get_lib_cells -quiet [lmap memory $::env(MEMORIES) { string cat */ $memory }]]
    if {[llength $memories] == 0} {
        puts "$name: FAIL no Liberty cell for $::env(MEMORIES)"
        exit 1
    }
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
    return $copies
}

# Level of a pin or instance name: the partition copy that holds it, or the top
proc level_of {name} {
    set level [lindex [split $name /] 0]
    expr {$level in $::copies ? $level : $::env(TOP)}
}
