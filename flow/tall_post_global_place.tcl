# Release 1.7's layout after global placement: the units' regions go, so that only the pass-through flops keep one,
# then release 1.5's spare islands, chains and checks
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[$group getName] ne "passthrough"} {
        puts "tall: region [$group getName] taken out after global placement"
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}
source [file join [file dirname [info script]] spares_post_global_place.tcl]
