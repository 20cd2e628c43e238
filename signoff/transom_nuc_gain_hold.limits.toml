# Transom-NUC, flat block after the gain-hold ECO: the same limits from the specification
kind = "block"
kit = "sky130hd"
cells = 72000                        # ceiling: twice the planned 36,000 standard cells

[limits]
ir_drop_pct = 2                      # static drop per rail
typical_view_derate_percent = 14     # SRAM views are typical only: 10% OCV plus 4% aging

[timing]
max_slew_ns = 0.75                   # automotive grade, data nets

# CLOCKS
[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 12.36                    # 80.9 MHz pixel clock
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 20.0                     # 50 MHz APB3, asynchronous to clk_pix
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                     # 25 MHz scan shift on both clock ports
uncertainty_ns = [0.05, 0.36]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["s_raw_*"]
modes = ["func"]
input_ns = [0.0, 6.0]                # sensor receiver across the die
output_ns = [0.0, 4.8]               # s_raw_tready, a stream output like the others

[[timing.port]]
name = ["m_pix_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["s_coef_*", "s_prev_*", "s_prevbin_*", "m_coef_*", "m_bin_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["clk_pix", "clk_apb"]
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[routing]
top_layer = "met4"                   # signals on met1 to met4
top_supply_layer = "met5"            # grid on met4 and met5

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[goal]]
figure = "bench_pixels_per_clock"    # FIGURE pixels_per_clock from the workload run
min = 1.0

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 45% utilization, 1.60 : 1
max = 5891900                        # 3,064.355 x 1,922.720 um
