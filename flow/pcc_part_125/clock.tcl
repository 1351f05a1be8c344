source flow/pcc_part/clock.tcl
source flow/grade/repair.tcl

# CAPACITANCE LIMIT
# At 8.0 ns the partition's last round found 21 pins within 5% of the 300 fF limit, over the
# release's bound of 20 nets to split, and sign-off then read 310 fF on one of them.
set eco_split_limit 40

# SRAM CLOCKS
set sram_read_pins {A_DOUT}
source flow/grade/sram_clock.tcl

# CLOCK GATE ENABLES
# Each clock gate moves beside its branch's root buffer, away from the logic that drives its
# enable. At 8.0 ns the backend gate's enable then reached it through 400 um of wire from a nand4_1,
# 1.5 ns of slew and -0.12 ns after routing, so each enable gets a buffer beside its driver.
set gate_enable_buffer sg13g2_buf_8
rename pull_clock_gates pull_clock_gates_alone
proc pull_clock_gates {} {
    pull_clock_gates_alone
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set gate [$inst findITerm GATE]
        set net [$gate getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "pull_clock_gates: no driver on the enable of [$inst getName]"
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_enable_buffer] gate_enable_[incr count]]
        set out [odb::dbNet_create $block gate_enable_${count}_net]
        $gate disconnect
        $gate connect $out
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "CLOCK_GATE $count enables buffered beside their drivers"
}
