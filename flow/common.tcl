# Shared steps of the partition stages

source [file join [file dirname [info script]] settings.tcl]

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_stage {odb} {
    read_views
    read_db $odb
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::settings(dont_use)
}

# A saved stage with setup at the slow corner and hold at the fast one
proc read_corners {odb} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $odb
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::settings(dont_use)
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

# Instances of a master pattern, in the order of the numbers in their names
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
