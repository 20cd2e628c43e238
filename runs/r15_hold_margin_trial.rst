Hold margin trial on the release database
=========================================

r12 repaired hold at ff to +0.031 ns in the ECO round's estimate and missed by 0.025 ns once routed. r13 raised the margin together with two other changes, one of which moved the clock after repair, so its result said nothing about the margin alone. This trial changed one line of the ECO round of r12, the hold margin, from the flow's 0.03 ns to 0.08 ns, in a working copy of commit 8db0927. It started from r12's detailed route, copied into that clone, and ran ``make signoff SIGNOFF_ARGS="-j 12"``, so only the ECO round and the stages after it ran.

The round's own figures::

    ECO repair slow setup_wns 0.194 hold_wns 0.354 hold_endpoints 0 slew_violators 30 capacitance_violators 0
    ECO repair fast setup_wns 4.080 hold_wns 0.080 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  slow setup_wns 0.195 hold_wns 0.351 hold_endpoints 0 slew_violators 48 capacitance_violators 0
    ECO after  fast setup_wns 4.131 hold_wns 0.060 hold_endpoints 0 slew_violators 0 capacitance_violators 0

Its detailed route took six sessions, with the same three DRT-1231 restarts as r12, and two antenna rounds.

Sign-off lines::

    OPEN  electrical   17 of 19 items passed, 253 s
          fail slew/func/ss_100C_1v60: 48 pins over; worst clock_clone_1/A 0.8435 ns (at most 0.75), ANTENNA_1046/DIODE 0.8434 ns (at most 0.75)
    FAIL  slack        45 of 46 items passed, 254 s
          fail pending/hold/*: nothing fails under the pending row transom_nuc:slack:hold/*: remove the row
    OPEN  clocks       15 of 16 items passed, 376 s
          fail port_skew/func/ss_100C_1v60/clk_pix: 0.56912 ns (at most 0.5), pixel_reset_sync/second_stage_q$_DFF_PN0_/CLK at 7.608, mean 7.039; 1 of 1773 port registers over

Hold passes at every corner in both modes, and setup stays met. The slack group failed only on the hold row of the pending list, which this result makes stale. Hold slack fell by 0.020 ns between repair and the routed result, against 0.056 ns in r12, so the margin covers the trunk reroute with 0.06 ns to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r15
   * - setup, ss, the round's own (ns)
     - +0.186
     - +0.195
   * - hold, ff (ns)
     - -0.025, 4 endpoints
     - +0.060 (round's own), passes in sign-off
   * - slew over 0.75 ns at ss
     - 43 pins, 0.831 ns worst
     - 48 pins, 0.844 ns worst
   * - port registers over 0.5 ns
     - 1, 0.559 ns
     - 1, 0.569 ns

The release keeps r12, whose sign-off is the recorded one. This trial ran without ``--record`` and after the release documents were written, so the margin goes into the flow with the next release run. Not checked: the trial's hand-off views, our own checks after the sign-off command, and which nets add the five slew pins.
