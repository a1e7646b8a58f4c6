# Scan flops and the clock gate test enable of the top

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 3_pdn.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# Put each flop's scan twin in its place, with the same name, nets and region, and shift enable on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d+)_(.*)$} [$master getName] -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            dict set nets [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Flops left without a scan twin would break the chains
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
        && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}

# The divider's clock gate must take its test enable from scan_mode
set test_mode [[$block findBTerm scan_mode] getNet]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {[[$inst findITerm SE] getNet] ne $test_mode} {
        error "scan: clock gate [$inst getName] has its test enable off scan_mode"
    }
}
puts "scan: $gates clock gates enabled by scan_mode"

# Region members after the swap
foreach group [$block getGroups] {
    puts "scan: region [$group getName] holds [llength [$group getInsts]] cells"
}

global_connect
write_stage 4_scan
