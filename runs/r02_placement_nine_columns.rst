Placement at nine columns, synthesis without ABC
================================================

This run took the first synthesis (54,779 logic cells at ``SAD_COLUMNS`` = 9, no ABC, RTL between commits 7890425 and 5084369) through floorplan, scan insertion, timing-driven global placement, stitching and detailed placement. It proved the floorplan, pin, grid, scan and placement scripts on the full design and gave the first placed timing.

The floorplan script sized the core from 45.18% utilization (0.454 mm2 of cells and 2.186 mm2 of macros) to 3,059.9 x 1,909.4 um, and placed the nine macros of the plan with the tightest keep-out at 60.26 um. Scan insertion left the 18 chip-select flops out and stitched 9,693 flops into seven ``clk_pix`` chains of 1,323 and one ``clk_apb`` chain of 432. Placement took 53 minutes, 35 of them in timing-driven global placement.

The placed-design check passed 13 of 13 items. The longest ``dout1`` to capture flop distance was 33.7 um and the longest driving flop to macro pin 29.2 um, against 175 um.

Worst setup slack by unit at ss_100C_1v60, func mode, ideal clocks, placed parasitics, with the grade's derates (``flow/report_placed.tcl``)::

    unit                    slack ns failing  worst path
    tile_buffer                1.223       0  m_coef_tready -> tile_buffer/coef_fifo/store_q[4][29]$_DFFE_PP_/DE
    drift                      1.275       0  drift/power_tau[2]$_DFFE_PN0P_/Q -> drift/cube_digits[13]$_DFFE_PN0P_/D
    frame_ctrl                 1.448       0  drift/power_tau[2]$_DFFE_PN0P_/Q -> frame_ctrl/raw_fifo/store_q[3][10]$_DFFE_PP_/DE
    binning_unit               1.877       0  m_bin_tready -> binning_unit/output_buffer/store_q[0][26]$_DFFE_PP_/DE
    motion                     1.996       0  frame_ctrl/shift_x[1]$_DFFE_PN0P_/Q -> motion/residual_sum[0][9]$_DFFE_PP_/D

Timing met with room, so the cell count and the routing load became the concern: 60,783 cells after placement is 84% of the locked ceiling before clock tree and hold repair. The fix that followed is r01's change of synthesis settings and the move to eleven columns, judged in r03.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - logic cells at synthesis
     - 54,779
   * - cells after placement (taps aside)
     - 60,783
   * - worst setup slack, ss
     - +1.22 ns
   * - failing endpoints
     - 0

Not checked in this run: hold (no clock tree), congestion and routing, and the chains' scan-shift behaviour.

.. image:: r02_placed.png
   :width: 480
