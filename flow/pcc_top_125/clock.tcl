source flow/pcc_top/clock.tcl
source flow/grade/repair.tcl

# SRAM CLOCKS
# A result buffer's 64 read registers spread over the macro's width in five rows, and with the
# partition's buffers their subtree came 0.28 ns after the macro and set the top's latest sinks,
# so the top drives them one size up.
set sram_read_pins {A_DOUT}
source flow/grade/sram_clock.tcl
set sram_branch_buffer sg13g2_buf_16
set sram_capture_buffer sg13g2_buf_8
