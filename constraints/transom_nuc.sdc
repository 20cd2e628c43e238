# MODE
# Sign-off names the mode. The flow sets none and gets func with scan_en and
# test_mode left free, so that shift and test paths are sized and hold-repaired
# there too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "transom_nuc.sdc: no mode $mode"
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

# GRADE
set grade build/grade/grade.tcl
if {[info exists ::env(GRADE_TCL)]} {
    set grade $::env(GRADE_TCL)
}
source $grade

# TEST MODE
if {[info exists ::env(SIGNOFF_MODE)] && $mode eq "func"} {
    # Functional mode: scan shift off, reset synchronizers in use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    # Shift mode: scan muxes on SCD, clock gates open, resets straight from the ports
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_pix clk_apb}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set pix [at_mean_arrival clk_pix]
set apb [at_mean_arrival clk_apb]

# RAW PIXELS
# The sensor receiver stands across the die, so the s_raw_ inputs have 6 ns.
# s_raw_tready has the 4.8 ns of the other stream outputs.
set raw_inputs [get_ports {s_raw_tdata* s_raw_tvalid s_raw_tuser s_raw_tlast}]
set_input_delay {*}$pix -max 6.0 $raw_inputs
set_input_delay {*}$pix -min 0.0 $raw_inputs
set_output_delay {*}$pix -max 4.8 [get_ports s_raw_tready]
set_output_delay {*}$pix -min 0.0 [get_ports s_raw_tready]

# INPUT STREAMS
set stream_inputs [get_ports {
    s_coef_tdata* s_coef_tvalid s_coef_tuser s_coef_tlast
    s_prev_tdata* s_prev_tvalid s_prev_tuser s_prev_tlast
    s_prevbin_tdata* s_prevbin_tvalid s_prevbin_tuser s_prevbin_tlast
    m_pix_tready m_coef_tready m_bin_tready
}]
set_input_delay {*}$pix -max 4.8 $stream_inputs
set_input_delay {*}$pix -min 0.0 $stream_inputs

# OUTPUT STREAMS
set pixel_outputs [get_ports {m_pix_tdata* m_pix_tvalid m_pix_tuser m_pix_tlast}]
set_output_delay {*}$pix -max 5.4 $pixel_outputs
set_output_delay {*}$pix -min 0.0 $pixel_outputs

set stream_outputs [get_ports {
    m_coef_tdata* m_coef_tkeep* m_coef_tvalid m_coef_tuser m_coef_tlast
    m_bin_tdata* m_bin_tvalid m_bin_tuser m_bin_tlast
    s_coef_tready s_prev_tready s_prevbin_tready
}]
set_output_delay {*}$pix -max 4.8 $stream_outputs
set_output_delay {*}$pix -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 hold clk_pix flops and chain 7 the clk_apb flops. Each end
# gets a quarter of its clock's period outside the block, which leaves half
# of the 40 ns shift cycle inside and keeps the ports timed in func, where the
# last flop of a chain is a functional one.
set pix_quarter [expr {[get_property [get_clocks clk_pix] period] / 4}]
set apb_quarter [expr {[get_property [get_clocks clk_apb] period] / 4}]
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix -max $pix_quarter $pix_scan_inputs
set_input_delay {*}$pix -min 0.0 $pix_scan_inputs
set_output_delay {*}$pix -max $pix_quarter $pix_scan_outputs
set_output_delay {*}$pix -min 0.0 $pix_scan_outputs
set_input_delay {*}$apb -max $apb_quarter [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $apb_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers,
# or straight from the ports in test mode. Each gets a 10 ns bound, under a
# pixel period, instead of a clock, and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_apb_n}]

# SCAN ENABLE AND TEST MODE IN THE FLOW
if {![info exists ::env(SIGNOFF_MODE)]} {
    # In the flow both test inputs are free. They are static in use and reach
    # both clocks, so they are bounded like the resets, with a clk_pix input
    # delay only to give the clock gates' SCE pins a clocked start. That delay
    # takes no reference pin, which would add the tree's mean latency to the
    # 10 ns bound.
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay -clock clk_pix 0.0 $test_inputs
    set_max_delay 10.0 -ignore_clock_latency -from $test_inputs
    set_false_path -hold -from $test_inputs
}

# CROSSINGS BETWEEN CLK_PIX AND CLK_APB
# Each crossing path is bounded to half a pixel period and has no hold check.
# A held word is launched with its request toggle and taken two destination
# edges after the toggle enters its synchronizer, so the bound leaves the word
# more than a destination period to settle. Clock groups are not used, so any
# other path between the two clocks stays timed and shows up.
# After a restart the first request toggle is launched a source period after
# the fall of the peer-down flag, and the bound keeps the two in that order at
# the far synchronizer, with at least 6.36 ns between them.

# Toggles and alive flags into the pixel-domain synchronizer
set apb_flags [get_cells {
    *crossing*apb_alive_q* *crossing*apb_peer_down_q*
    *crossing*param_request_q* *crossing*status_ack_q*
}]
set pixel_first_stages [get_cells *crossing*pixel_sync*first_stage_q*]
set_max_delay 6.0 -ignore_clock_latency -from $apb_flags -to $pixel_first_stages
set_false_path -hold -from $apb_flags -to $pixel_first_stages

# Toggles and alive flags into the APB-domain synchronizer
set pixel_flags [get_cells {
    *crossing*pixel_alive_q* *crossing*pixel_peer_down_q*
    *crossing*param_ack_q* *crossing*status_request_q*
}]
set apb_first_stages [get_cells *crossing*apb_sync*first_stage_q*]
set_max_delay 6.0 -ignore_clock_latency -from $pixel_flags -to $apb_first_stages
set_false_path -hold -from $pixel_flags -to $apb_first_stages

# Held parameter words, taken into the staged set once the request toggle is synchronized
set parameter_words [get_cells *crossing*param_hold_q*]
# Bound to half a pixel period, taken two edges after the toggle
set_max_delay 6.0 -ignore_clock_latency -from $parameter_words -to [get_clocks clk_pix]
set_false_path -hold -from $parameter_words -to [get_clocks clk_pix]

# Held status words, taken into the APB registers once the status toggle is synchronized
set status_words [get_cells *crossing*status_hold_*]
# Bound to half a pixel period, taken two edges after the toggle
set_max_delay 6.0 -ignore_clock_latency -from $status_words -to [get_clocks clk_apb]
set_false_path -hold -from $status_words -to [get_clocks clk_apb]
