# =============================================================================
# fence_members.tcl
# Lists the members of each fence's group whose name carries another unit
# =============================================================================
#
# Registers and named cells carry their unit in their name
# (core.UNIT.rest). A fence's group named UNIT_cells should hold only cells
# of UNIT and unnamed repair, tree and synthesis cells. This report prints
# every member named for another unit, with its place and master, and a
# count per unit. It is a report for reading, with no verdict.
#
#   DATABASE=build/pnr/4_place.odb openroad -no_init -no_splash -exit scripts/fence_members.tcl

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    puts "FENCE MEMBERS FAIL: no readable DATABASE"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set groups [$block getGroups]
if {[llength $groups] == 0} {
    puts "FENCE MEMBERS FAIL: no group in $::env(DATABASE)"
    exit 1
}
foreach group $groups {
    set name [$group getName]
    if {![regexp {^(.*)_cells$} $name - unit]} {
        puts "group $name: not a fence group, skipped"
        continue
    }
    set region [$group getRegion]
    set type   [expr {$region eq "NULL" ? "none" : [$region getRegionType]}]
    set members 0
    set foreign [dict create]
    foreach inst [$group getInsts] {
        incr members
        set parts [split [$inst getName] .]
        if {[lindex $parts 0] ne "core" || [llength $parts] < 3 || [lindex $parts 1] eq $unit} {
            continue
        }
        dict incr foreign [lindex $parts 1]
        lassign [$inst getLocation] x y
        puts [format "group %s: %s (%s) at %.2f %.2f um" $name [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set count [tcl::mathop::+ 0 {*}[dict values $foreign]]
    puts "group $name ($type region): $members members, $count named for another unit: $foreign"
}
