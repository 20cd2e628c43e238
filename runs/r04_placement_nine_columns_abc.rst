Placement at nine columns, ABC's delay script without the adder map
===================================================================

This is the placement of the settings we keep (r01): hierarchical synthesis with ABC's delay script on Yosys's own adders, ``SAD_COLUMNS`` = 9, 35,819 logic cells, commit 465d2b2 (the RTL and flow of 5e366fb). Floorplan, scan insertion and stitching, timing-driven global placement, repair and detailed placement ran with the scripts of r02 and r03 in 50 minutes on 8 threads.

The floorplan script sized the core from 45.12% utilization (0.426 mm2 of cells and 2.186 mm2 of macros at synthesis) to 3,043.8 x 1,901.3 um, 1.60 : 1, inside a die of 3,064.1 x 1,922.5 um. Placement ended at 48% with repair buffers and scan. The eight chains hold 1,318 or 1,319 ``clk_pix`` flops each in chains 0 to 6 and the 432 ``clk_apb`` flops in chain 7. The placed-design check passed 15 of 15 items, with the longest ``dout1`` to capture flop at 35.4 um and the longest driving flop to macro pin at 34.0 um against 175 um.

Worst setup slack by unit at ss_100C_1v60, ``func``, ideal clocks, placed parasitics, with the grade's derates (``flow/report_placed.tcl``)::

    unit                    slack ns failing  worst path
    drift                     -0.306       7  drift/power_pair[36]$_DFF_P_/Q -> drift/power_product[31]$_DFF_P_/D
    frame_ctrl                 1.345       0  drift/power_tau[13]$_DFFE_PN0P_/Q -> frame_ctrl/raw_fifo/store_q[2][12]$_DFFE_PP_/DE
    motion                     1.415       0  frame_ctrl/shift_x[1]$_DFFE_PN0P_/Q -> motion/residual_sum[3][9]$_DFFE_PP_/D
    binning_unit               1.663       0  m_bin_tready -> binning_unit/output_buffer/store_q[12][20]$_DFFE_PP_/DE
    update                     1.863       0  drift/out_tag[14]$_DFF_PN0_/Q -> update/error_digits[19]$_DFF_P_/D

    tns max -1.12
    wns max -0.31

The LMS stage that failed in r03 now has 1.86 ns to spare. The only misses are seven endpoints of the temperature-power engine in ``nuc_drift``, where the final add of a carry-save product feeds the next product's digits in the same cycle. They are 2.5% of the period, inside the bar of 5% (-0.62 ns) for placed timing. The engine runs a few clocks per tau change, not per pixel, so another register stage there costs nothing but one clock of ``powers_ready``. That is the RTL fix for the next run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
     - r04
   * - synthesis settings
     - no ABC
     - adder map, ABC delay
     - ABC delay, no adder map
   * - ``SAD_COLUMNS``
     - 9
     - 11
     - 9
   * - logic cells at synthesis
     - 54,779
     - 32,651
     - 35,819
   * - core (um)
     - 3,059.9 x 1,909.4
     - 3,054.4 x 1,906.7
     - 3,043.8 x 1,901.3
   * - worst setup slack, ss (ns)
     - +1.22
     - -6.46
     - -0.31
   * - total negative slack (ns)
     - 0.00
     - -248.02
     - -1.12
   * - failing endpoints
     - 0
     - 90
     - 7

Not checked in this run: hold (no clock tree), congestion and routing, the chains' scan-shift behaviour, and timing in ``shift`` mode. The slack rests on the SRAMs' typical view and is an estimate at the macro pins.

.. image:: r04_placed.png
   :width: 480
