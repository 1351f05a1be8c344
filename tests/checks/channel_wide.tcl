# Moves u_part2 and u_part3 one site east, which widens the channel west of u_part2 by 0.48 um.
read_db $::env(ODB)
set block [ord::get_db_block]
set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
foreach name {u_part2 u_part3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no partition $name"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site}] $y
    $inst setPlacementStatus FIRM
    puts "moved $name to x [expr {($x + $site) / double([$block getDbUnitsPerMicron])}]"
}
write_db $::env(OUT)
