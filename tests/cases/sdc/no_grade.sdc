# Locked limits without the automotive grade, which the grade check must reject.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "func"} {
    create_clock -name clk_pix -period 12.36 [get_ports clk_pix]
    create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
} else {
    create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
    create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
}
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV ONLY
set_max_transition 0.75 [current_design]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
