Synthesis cell count and SAD_COLUMNS
====================================

The first synthesis of the whole block ran with the settings that the sky130hd notes recommend for large arithmetic blocks: hierarchical synthesis, ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. It gave 54,850 logic cells at ``SAD_COLUMNS`` = 9, half again the planned 36,000. Without ABC, Yosys maps every adder and multiplier row into simple gates, and the datapath alone took 18,300 cells.

The datapath's own trials showed that the platform's full-adder map with ABC's delay script met the stage budget after placement with 1.5 ns to spare (``nuc_drift`` +1.57 ns, ``nuc_lms`` +1.54 ns, ss 100C 1.60V, derate 1.09), at less than half the cells. We therefore synthesize with the platform's adder map and ABC's delay script (``ABC_AREA = 0``) and count again at the three column counts.

Logic cells exclude buffers, ties, taps and macros (``flow/count_cells.py``). All rows are the RTL of commit 7890425 with the fixes then in progress, hierarchical synthesis, sky130hd.

.. list-table::
   :header-rows: 1

   * - Settings
     - ``SAD_COLUMNS``
     - Logic cells
     - Combinational
     - Sequential
     - Buffers
   * - no ABC, area script, no adder map
     - 9
     - 54,850
     - 45,040
     - 9,810
     - 1,588
   * - platform adder map, ABC delay script
     - 7
     - 28,131
     - 19,383
     - 8,748
     - 1,647
   * - platform adder map, ABC delay script
     - 9
     - 30,170
     - 20,389
     - 9,781
     - 1,674
   * - platform adder map, ABC delay script
     - 11
     - 32,651
     - 21,655
     - 10,996
     - 1,723

Each pair of SAD columns adds about 1,250 logic cells. Eleven columns come nearest 36,000, 9% under it, so we set ``SAD_COLUMNS`` = 11 and the search range to five binned pixels. The block row then takes at most 20 x 300 clocks, still inside the 8,192-clock deadline of the last block row.

Not checked here: timing of the eleven-column array after placement, which the next placement run measures.
