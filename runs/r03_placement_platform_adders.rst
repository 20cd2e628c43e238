Placement at eleven columns with the platform's adder map
=========================================================

After r01 we synthesized with the platform's full-adder map and ABC's delay script at ``SAD_COLUMNS`` = 11 (32,651 logic cells, commit 4ea97dd) and placed the block with the same floorplan, scan and placement scripts as r02. The core came out at 3,054.4 x 1,906.7 um for 45.15% utilization, and every floorplan item of the placed check passed except the supplies of buffers that placement repair had added (fixed since, see below).

Timing failed in three units (``flow/report_placed.tcl``, ss_100C_1v60, func, ideal clocks, placed parasitics)::

    unit                    slack ns failing  worst path
    update                    -6.457      53  update/error_pair[6]$_DFF_P_/Q -> update/gain_shifted[17]$_DFF_P_/D
    drift                     -1.481      20  drift/power_pair[6]$_DFF_P_/Q -> drift/power_product[31]$_DFF_P_/D
    motion                    -1.098      17  frame_ctrl/shift_x[2]$_DFFE_PN0P_/Q -> motion/residual_sum[3][9]$_DFFE_PP_/D

    tns max -248.02
    wns max -6.46

The worst path is the final add of the LMS error product E from its carry-save pair, followed by the shift by ``sg``. The adder map had turned the 36-bit add into a ripple of half adders and NOR gates, 14 ns from the flop to the shifter. The drift path is the same kind of add in the temperature-power engine. Neither path had been a problem in r02, where synthesis without ABC kept Yosys's own lookahead adders.

The cause is the adder map, not the RTL, so we dropped the map and kept ABC's delay script, which restructures Yosys's own adders. Before placement, the same paths then measure (OpenSTA, same constraints, no wires):

.. list-table::
   :header-rows: 1

   * - Path
     - Platform adder map
     - No adder map, ABC delay script
     - No ABC (r02's settings)
   * - ``update`` error pair to shifted gain
     - -4.29 ns
     - +3.68 ns
     - +7.63 ns
   * - ``drift`` worst internal
     - -0.10 ns
     - +1.55 ns
     - +2.89 ns
   * - ``frame_ctrl/shift_x`` to ``motion/residual_sum``
     - -0.58 ns
     - +2.66 ns
     - +4.37 ns
   * - logic cells at eleven columns
     - 32,651
     - 39,659
     - not synthesized (54,779 at nine columns)

Placement widened these paths by 1.4 to 2.2 ns in this run, so the middle setting should land above the -0.62 ns bar with little to spare in ``drift``. Its count moved the column choice back to nine (r01), and r04 places it.

The placed check also failed its supply item: 208 buffers added by the repair after global placement had no supply connection until the flow's final report. The global-placement and detailed-placement hooks now run ``global_connect``.

Not checked: hold, congestion and routing.

.. image:: r03_placed.png
   :width: 480
