# Moves one lane 0 capture flop onto the rx_clk0 pin's own net, ahead of its clock mux and tree,
# and delays another one's clock pin.
read_db $::env(ODB)
set block [ord::get_db_block]
set moved ""
set delayed ""
foreach inst [$block getInsts] {
    if {[string match u_lane0.capture_valid* [$inst getName]]} {
        set moved $inst
    } elseif {$delayed eq "" && [string match u_lane0.capture_data* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set delayed $inst
    }
}
if {$moved eq "" || $delayed eq ""} {
    error "no lane 0 capture flops"
}
set clock [$moved findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm rx_clk0] getNet]
puts "moved [$moved getName] onto rx_clk0"

# LATE FLOP
# The early flop alone spreads the lane by its insertion, which is under the limit at fast, so
# two delay cells ahead of a second flop make the fast corner fail too.
set clock [$delayed findITerm CLK]
set net [$clock getNet]
set tree_net [$net getName]
$clock disconnect
lassign [$delayed getLocation] x y
foreach stage {1 2} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] lane_skew_delay$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block lane_skew_clock$stage]
    [$delay findITerm X] connect $net
}
$clock connect $net
puts "delayed [$delayed getName] on $tree_net by two delay cells"
write_db $::env(OUT)
