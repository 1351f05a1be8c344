source flow/pcc_top/clock.tcl
source flow/grade/repair.tcl

# SRAM CLOCKS
set sram_read_pins {A_DOUT}
source flow/grade/sram_clock.tcl
set sram_branch_buffer sg13g2_buf_16
set sram_capture_buffer sg13g2_buf_8
