# Moves one of the top's core_clk registers onto the core_clk pin's own net, ahead of its mux and tree.
read_db $::env(ODB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[string match *clock_north_net [[$clock getNet] getName]]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    error "no register on the north strip's core_clk tree"
}
set clock [$moved findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm core_clk] getNet]
puts "moved [$moved getName] onto core_clk"
write_db $::env(OUT)
