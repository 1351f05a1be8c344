# Puts a delay cell between one SRAM's clock pins and their leaf net, so that the macro's clock
# comes later than the flops that capture its read data. The cell is the smallest delay, which
# keeps the block's skew within its limit, so that only the SRAM rule fails.
read_db $::env(ODB)
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "no SRAM macro"
}
set leaf [[$macro findITerm A_CLK] getNet]
if {$leaf eq "NULL"} {
    error "[$macro getName] has no clock on A_CLK"
}

# Both ports' clock pins move, since they share the leaf.
set clock_pins {}
foreach iterm [$leaf getITerms] {
    if {[$iterm getInst] eq $macro} {
        lappend clock_pins $iterm
        $iterm disconnect
    }
}
set driver [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
if {$driver eq ""} {
    error "no cell drives [$leaf getName]"
}
lassign [$driver getLocation] x y
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] sram_late_delay]
$delay setLocation $x $y
$delay setPlacementStatus PLACED
[$delay findITerm A] connect $leaf
set net [odb::dbNet_create $block sram_late_clock]
[$delay findITerm X] connect $net
foreach iterm $clock_pins {
    $iterm connect $net
}
puts "delayed [string map {\\ {}} [$macro getName]] [lmap iterm $clock_pins { [$iterm getMTerm] getName }] by a delay cell"
write_db $::env(OUT)
