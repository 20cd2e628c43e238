Synthesis cell count and SAD_COLUMNS
====================================

The first synthesis of the whole block ran with the settings that the sky130hd notes recommend for large arithmetic blocks: hierarchical synthesis, ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. It gave 54,850 logic cells at ``SAD_COLUMNS`` = 9, half again the planned 36,000. Without ABC, Yosys maps every adder and multiplier row into simple gates, and the datapath alone took 18,300 cells.

The datapath's own trials had met the stage budget after placement with the platform's full-adder map and ABC's delay script at less than half the cells, so we counted again with those settings at the three column counts and moved to eleven columns (32,651 cells). Placement then showed that the adder map makes ripple chains of every long add (r03, LMS stage 6.46 ns short). The settings we keep are ABC's delay script on Yosys's own adders, with no adder map, which this flow maps as Kogge-Stone carry trees. Counted again, nine columns come nearest 36,000, 0.5% under it, so ``SAD_COLUMNS`` = 9 and the search range is four binned pixels.

Logic cells exclude buffers, ties, taps and macros (``flow/count_cells.py``). Hierarchical synthesis on sky130hd throughout.

.. list-table::
   :header-rows: 1

   * - Settings
     - RTL
     - ``SAD_COLUMNS``
     - Logic cells
     - Sequential
   * - no ABC, area script, no adder map
     - 7890425
     - 9
     - 54,850
     - 9,810
   * - platform adder map, ABC delay script
     - 5084369
     - 7
     - 28,131
     - 8,748
   * - platform adder map, ABC delay script
     - 5084369
     - 9
     - 30,170
     - 9,781
   * - platform adder map, ABC delay script
     - 5084369
     - 11
     - 32,651
     - 10,996
   * - no adder map, ABC delay script (kept)
     - 444bab6
     - 7
     - 32,797
     - 8,748
   * - no adder map, ABC delay script (kept)
     - 444bab6
     - 9
     - 35,819
     - 9,781
   * - no adder map, ABC delay script (kept)
     - 444bab6
     - 11
     - 39,659
     - 10,996

Each pair of SAD columns adds 1,250 to 1,900 logic cells, depending on the settings. With nine columns a block takes at most 178 clocks and a block row 3,560, far inside the 8,192-clock deadline of the last block row.

The model, the cases and the testbench were first built at nine columns, moved to eleven with the second count and back to nine with the third. Each time every run was regenerated and rerun.
