# Partition without its link RAMs
# Expected: utilization: FAIL (4[0-9]|5[0-2])\.[0-9]+% of the

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        odb::dbInst_destroy $inst
    }
}
