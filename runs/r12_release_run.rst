Release run from a clean clone
==============================

We cloned the repository at commit 186ae52 into an empty folder and ran ``make route`` there, so that placement, the clock tree and routing went ahead while the ECO round was being fixed. At commit 2e9d35b, which changed only the ECO round's scripts and the run records, we ran ``make signoff SIGNOFF_ARGS="--record -j 12"`` in the same clone, then ``make handoff handoff-check``. Every stage before the ECO round kept its inputs' content, so make reused them, and they are the stages a single run at 2e9d35b builds. Placement and the clock tree came out byte for byte as in r11, and so did the detailed route.

Synthesis gave 35,990 logic cells. On 8 threads, placement took 20 minutes, the clock tree 3, global route 25 and detailed route 23. The ECO round took 36 minutes on 7 threads, the final stage 5, the sign-off command 23 minutes on 12 cores and our own checks after it 11. The hand-off, run beside the sign-off, took about 15 minutes.

The ECO round
-------------

The round repaired on extracted parasitics, routed in six sessions of its own and finished with no routing violation and no antenna violation. Three sessions stopped with DRT-1231 on the pins of r11 (``registers/lms[15]/RESET_B``, ``crossing/staged_tau[0]/RESET_B``, ``ref_even/macro/addr1[6]``), and each started again from the same input with that cell's nets cleared. The fourth routed clean, and two antenna rounds took the antenna nets from 53 to 0. Every session routed the 568 trunk nets afresh.

Its own figures (our extraction with sign-off's rules, the grade's derates)::

    ECO before slow setup_wns -0.227 hold_wns 0.144 hold_endpoints 0 slew_violators 64 capacitance_violators 0
    ECO before fast setup_wns 4.165 hold_wns -0.037 hold_endpoints 13 slew_violators 2 capacitance_violators 0
    ECO repair slow setup_wns 0.194 hold_wns 0.186 hold_endpoints 0 slew_violators 30 capacitance_violators 0
    ECO repair fast setup_wns 4.080 hold_wns 0.031 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  slow setup_wns 0.186 hold_wns 0.142 hold_endpoints 0 slew_violators 43 capacitance_violators 0
    ECO after  fast setup_wns 4.135 hold_wns -0.025 hold_endpoints 4 slew_violators 0 capacitance_violators 0

The repair estimate met hold at ff by 0.031 ns, and the routed result missed by 0.025 ns on four paths into ``ref_even/write_data_q``. Between repair and the routed result, every session routed the trunk nets again, and after DRT-1231 on ``ref_even/macro/addr1[6]`` every net of that macro too, including the leaves of its ports. We have not traced how much of the 0.056 ns is clock and how much data.

Sign-off
--------

The verdict::

    SIGNOFF FAIL transom_nuc (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lines that did not pass::

    OPEN  electrical   17 of 19 items passed, 309 s
          fail slew/func/ss_100C_1v60: 43 pins over; worst clock_clone_126/A 0.8308 ns (at most 0.75), ANTENNA_1027/DIODE 0.8307 ns (at most 0.75)
    OPEN  slack        43 of 45 items passed, 311 s
          fail hold/func/ff_n40C_1v95: -0.024873 ns (at least 0), update/out_gain[5]$_DFF_P_/Q to ref_even/write_data_q[21]$_DFF_P_/D; 4 of 22284 endpoints miss, by 0.05478 ns in all
    FAIL  clocks       15 of 17 items passed, 431 s
          fail pending/slew/*: nothing fails under the pending row transom_nuc:clocks:slew/*: remove the row
          fail port_skew/func/ss_100C_1v60/clk_pix: 0.55907 ns (at most 0.5), pixel_reset_sync/second_stage_q$_DFF_PN0_/CLK at 7.631, mean 7.072; 1 of 1773 port registers over

The shift-mode lines repeat the ``func`` ones. DRC (22 minutes of the run), LVS, antennas, routing, IR drop, power, the register match against the RTL, equivalence, crossings, the gate-level bench, coverage and mutants pass. Clock slew passes at every corner for the first time, so its pending row was stale and made the clocks group fail.

Our own checks in ``make signoff``: the scan-shift run flushes all eight chains (9,667 flops) with no mismatch, the four-state run finds no control output unknown after reset, the write-back check passes, and each rejects its bad input. The trunk report finds 220 of 570 trunk nets with wire below met3 beyond pin access, and fails.

Worst paths in ``func`` (sign-off timing, extracted parasitics, the grade's derates):

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Corner, check
     - Slack (ns)
     - Start
     - End
   * - ss setup
     - +0.186
     - ``drift/a1_pair[6]``
     - ``drift/difference_4[20]``
   * - ss setup
     - +0.210
     - ``drift/a1_pair[40]``
     - ``drift/difference_4[19]``
   * - ss setup
     - +0.262
     - ``crossing/staged_tau[9]``
     - ``pipeline_gate/latch_gate``
   * - ss setup
     - +0.324
     - ``s_raw_tlast``
     - ``frame_ctrl/raw_skid/out_data[14]``
   * - ss setup
     - +0.350
     - ``update/out_valid``
     - ``frame_ctrl/coef_skid/spare_data_q[40]``
   * - ss hold
     - +0.150
     - ``apb_pwdata[17]``
     - ``registers/binning[17]``
   * - ss hold
     - +0.251
     - ``apb_pwdata[28]``
     - ``registers/binning[28]``
   * - ss hold
     - +0.265
     - ``apb_pwdata[31]``
     - ``registers/geometry[31]``
   * - ss hold
     - +0.272
     - ``motion/block_shift_valid``
     - ``vote/entry_gate/latch_gate``
   * - ss hold
     - +0.272
     - ``motion/sad_array/columns[8].sad_column/magnitude[4][2]``
     - ``motion/sad_array/capture[1].even_word[6]``
   * - ff setup
     - +4.139
     - ``s_raw_tlast``
     - ``frame_ctrl/raw_skid/out_data[14]``
   * - ff setup
     - +4.193
     - ``s_raw_tuser``
     - ``frame_ctrl/raw_skid/out_data[15]``
   * - ff setup
     - +4.254
     - ``s_raw_tdata[5]``
     - ``frame_ctrl/raw_skid/spare_data_q[5]``
   * - ff setup
     - +4.258
     - ``s_raw_tdata[3]``
     - ``frame_ctrl/raw_skid/spare_data_q[3]``
   * - ff setup
     - +4.272
     - ``s_raw_tdata[10]``
     - ``frame_ctrl/raw_skid/spare_data_q[10]``
   * - ff hold
     - -0.025
     - ``update/out_gain[5]``
     - ``ref_even/write_data_q[21]``
   * - ff hold
     - -0.025
     - ``update/out_offset[10]``
     - ``ref_even/write_data_q[10]``
   * - ff hold
     - -0.004
     - ``update/out_gain[7]``
     - ``ref_even/write_data_q[23]``
   * - ff hold
     - -0.001
     - ``update/out_offset[11]``
     - ``ref_even/write_data_q[11]``
   * - ff hold
     - +0.013
     - ``apb_pwdata[17]``
     - ``registers/binning[17]``

Paths that touch an SRAM macro rest on its typical-only view and are estimates.

What is left
------------

* Slew, 43 pins on five nets. Two are trunk nets of 2.5 mm, ``clknet_4_4_1_clk_pix_regs`` and ``clknet_5_31_0_clk_pix_regs``, each driven by a ``clkbuf_16`` and reaching 0.83 ns at their far loads. The tree step splits slow clock nets for four rounds at most, and each round's copies add a load to the net above them. In r12 the rounds split 19, 37, 70 and 74 nets, and when the step ended 15 clock nets were still over the 0.45 ns trunk limit on placement parasitics, these two the worst at 0.77 and 0.72 ns. The other three are the frame trackers' ``nor4_4`` outputs at 0.76 ns, a gate already at its largest size that repair did not buffer.
* The port skew. ``pixel_reset_sync/second_stage_q`` sits behind ``clknet_4_4_1_clk_pix_regs``. The 0.74 ns slew on that net makes the next buffer take 0.96 ns, and the register arrives 0.56 ns after the mean at ss.
* Hold at ff, 4 endpoints, -0.025 ns worst, as above.
* The trunk layers, 220 of 570 trunk nets. On the r12 database, we moved the trunk guides from met1 and met2 to met3 and met4 in a routing session. That routed clean and cut ``clknet_5_31_0_clk_pix_regs`` from 1.0 mm to 0.2 mm below met3, but 216 nets still had more than pin access there, since each pin's gcell keeps its lower layers.

Fixes for the first three went into the ECO round at commits 8fb72f8 to c0371ea and were tried in run r13. They broke setup, and commit 42eb757 takes them out again. The hand-off views were built from this run's final database, and ``make handoff-check`` passed with the model within 0.001 ns of the block on ten port paths.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r12
   * - setup, ss (ns)
     - +0.125
     - +0.186
   * - hold, ff (ns)
     - -0.073, 24 endpoints
     - -0.025, 4 endpoints
   * - hold, ss (ns)
     - -0.070, 1 endpoint
     - +0.150
   * - slew over 0.75 ns at ss
     - 109 pins, 2.83 ns worst
     - 43 pins on 5 nets, 0.83 ns worst
   * - clock pins over 150 ps at tt
     - 459
     - 0
   * - port registers over 0.5 ns
     - 193, 0.84 ns worst
     - 1, 0.56 ns
   * - trunk nets below met3
     - 103 of 208
     - 220 of 570
   * - power at the workload (mW)
     - 149.6
     - 156.6
   * - IR drop, worst rail
     - passes
     - 0.94 mV (0.05%), VSS

Not checked: the trunk report's figure of 220 counts nets, and the tree has 570 trunk nets against 208 in r09, so the two are not alike. We did not measure the tree's insertion at tt.

.. image:: r12_final.png
   :width: 480
