ECO trial on the release database
=================================

This run tried the fixes for three misses of r12 in the ECO round alone. It started from r12's detailed route, copied into a clone of the newer commit, and ran ``make signoff SIGNOFF_ARGS="--record -j 12"`` there. Only the ECO round and the stages after it ran. The round of commit c0371ea added three steps to that of r12.

* Nets whose driver is at its largest size and whose slowest load sees more than 0.6 ns on the extracted wires take a ``buf_4`` for all their loads. This aimed at the frame trackers' ``nor4_4`` outputs at 0.76 ns. Case analysis holds those nets constant, so the first version, which left constant nets to the tie-cell rule, skipped them. Repair's own estimate also put them under the limit, so they are picked before it runs.
* A clock net whose slowest load sees more than 0.6 ns at ss gets a copy of its buffer on the same input net, which takes the half of its loads beyond a cut, as in the tree step. This aimed at the two trunk nets of 2.5 mm at 0.83 ns and at ``pixel_reset_sync/second_stage_q`` behind one of them.
* Hold is repaired to 0.08 ns at ff in place of 0.03 ns, to cover the 0.056 ns that hold slack lost between repair and the routed result in r12.

The round split four clock nets and buffered five nets::

    Split clknet_4_4_1_clk_pix_regs (0.830 ns): 4 of 8 loads to eco_clock_clone_0
    Split clknet_5_10_0_clk_pix_regs (0.699 ns): 7 of 14 loads to eco_clock_clone_1
    Split clknet_5_9_0_clk_pix_regs (0.628 ns): 5 of 11 loads to eco_clock_clone_2
    Split clknet_5_31_0_clk_pix_regs (0.798 ns): 8 of 16 loads to eco_clock_clone_3
    Buffered the 8 loads of frame_ctrl/coef_tracker/_099_ (0.764 ns) behind sky130_fd_sc_hd__nor4_4
    Buffered the 8 loads of frame_ctrl/prev_tracker/_099_ (0.764 ns) behind sky130_fd_sc_hd__nor4_4
    ECO repair slow setup_wns 0.108 hold_wns 0.354 hold_endpoints 0 slew_violators 2 capacitance_violators 0
    ECO repair fast setup_wns 4.080 hold_wns 0.080 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  slow setup_wns -0.260 hold_wns 0.218 hold_endpoints 0 slew_violators 7 capacitance_violators 0
    ECO after  fast setup_wns 4.131 hold_wns -0.026 hold_endpoints 4 slew_violators 0 capacitance_violators 0

Its detailed route took six sessions, three of them stopped by DRT-1231 on the same pins as in r12, and ended clean after two antenna rounds.

Sign-off lines::

    OPEN  electrical   17 of 19 items passed, 230 s
          fail slew/func/ss_100C_1v60: 7 pins over; worst frame_ctrl/raw_tracker/_349_/B 0.76 ns (at most 0.75), frame_ctrl/raw_tracker/_350_/C 0.76 ns (at most 0.75)
    FAIL  slack        42 of 45 items passed, 232 s
          fail setup/func/ss_100C_1v60: -0.26045 ns (at least 0), crossing/staged_tau[11]$_DFFE_PN0P_/Q to pipeline_gate/latch_gate/GATE; 1 of 22294 endpoints miss, by 0.2604 ns in all
          fail hold/func/ff_n40C_1v95: -0.026031 ns (at least 0), frame_ctrl/error_events[3]$_DFF_PN0_/Q to crossing/sticky_events_q[3]$_DFF_PN0_/D; 4 of 22284 endpoints miss, by 0.05499 ns in all
    FAIL  clocks       16 of 18 items passed, 514 s
          fail pending/port_skew/*: nothing fails under the pending row transom_nuc:clocks:port_skew/*: remove the row
          fail pending/slew/*: nothing fails under the pending row transom_nuc:clocks:slew/*: remove the row

The clocks group failed only on stale rows of the pending list of r12's commit: the port skew and the clock slew both pass.

Cause
-----

* The port skew passes. The copy of ``clknet_4_4_1_clk_pix_regs`` took the slew off ``pixel_reset_sync``'s branch.
* Slew fell from 43 pins to 7. The two slow trunk nets and the two buffered tracker nets pass. The seven left are the third tracker's output, ``frame_ctrl/raw_tracker/_094_``, which was a ``nor4_2`` when the round picked its nets and which repair then sized up to ``nor4_4``, where it stands at 0.76 ns again.
* Setup broke at the enable of the pipeline's clock gate, by 0.26 ns. The round estimated +0.108 ns after the split. The copies cut the slow nets' slew and so moved whole subtrees earlier, and the trunk reroute after repair moved them further than the estimate of the new nets' wires showed.
* Hold at ff missed on four other endpoints by the same amount (-0.026 ns, into ``crossing/sticky_events_q``), although repair reached +0.080 ns. The slack fell by 0.106 ns between repair and the routed result, more than the margin, with the new clock nets routed on their first real wires after repair.

We therefore keep the round of r12 in the release (commit 42eb757 restores it). What we learned: the clock must not change after the ECO's repair, so the split of slow trunk nets belongs in the tree step. There it stopped after four rounds with 15 clock nets still over its limit (``runs/r12_release_run.rst``), so it has to run until none is over. The trunk nets should also keep their wires through the round once the router can read them back.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - setup, ss (ns)
     - +0.186
     - -0.260, 1 endpoint
   * - hold, ff (ns)
     - -0.025, 4 endpoints
     - -0.026, 4 endpoints
   * - slew over 0.75 ns at ss
     - 43 pins on 5 nets
     - 7 pins on 1 net
   * - port registers over 0.5 ns
     - 1, 0.559 ns
     - 0

Not done for r13: the hand-off views and our own checks after the sign-off command were not looked at, and we did not try the three steps one at a time.
