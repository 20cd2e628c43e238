Release run r20
===============

r18 left two slow pins on ``clock_clone_45_net``, a trunk net that ran 3.9 mm around the tile macros for a span of 512 x 206 um. We traced the detour to global route, not to the tree. On r18's tree database we ran the global route stage again step by step and measured each trunk net's guides against the box of its pins.

* After the first route the net had 897 um of guides for 719 um of box. Thirteen other trunk nets already ran over 1 mm beyond their box there, the worst ``clock_clone_44_net`` with 3.2 mm for 1,078 um.
* The incremental routes of repair and antenna repair reroute every net that crosses the few edges still overflowing at the macro pins, on a map that is full by then. With the trunk rule counting two tracks, a rerouted trunk net takes whatever way round is left, and in r18 ``clock_clone_45_net`` came out at 3.7 mm of guides.
* The router gives clock nets no priority, and a net that is only marked dirty is not routed again while its pins stay where they are.

The fix (commit 305fd8e) routes the detoured trunk nets once more at the end of global route, after antenna repair and while the trunk rule is still off. Each net whose guides run more than 1.25 times its box plus 100 um is replaced by a new net of the same name, type and connections, so that the incremental route routes it from scratch after every signal net. The rule goes back on before detailed routing, which alone applies its widths. In trials on r18's tree, the reroute run before antenna repair with the rule on left 7 nets over 1 mm, and antenna repair took 6 of them round again. Run after antenna repair with the rule off, it left none.

We cloned commit 305fd8e into an empty folder and ran ``make signoff SIGNOFF_ARGS="--record -j 8"``. The stage rerouted 53 nets::

    Routed 53 detoured trunk nets again, guides 70049 um before and 53213 um after

The straight guides cross full gcells, so the route's overflow rose from 13 edges to 115 (65 on met3, 48 on met4). The detailed router cleared them in 26 minutes, against 26 in r18::

    [INFO DRT-0199]   Number of violations = 0.

The ECO round then met every slew limit and kept hold, and the hold pass after routing again had nothing to do::

    ECO before slow setup_wns 0.095 hold_wns 0.144 hold_endpoints 0 slew_violators 43 capacitance_violators 0
    ECO before fast setup_wns 4.161 hold_wns -0.014 hold_endpoints 7 slew_violators 2 capacitance_violators 0
    ECO after  slow setup_wns 0.168 hold_wns 0.324 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  fast setup_wns 4.165 hold_wns 0.062 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    0 hold endpoints under 0.03 ns after routing

Sign-off lines
--------------

The first sign-off run failed only on the pending slew row, which no pin broke any more::

    FAIL  electrical   19 of 20 items passed, 446 s
          fail pending/slew/*: nothing fails under the pending row transom_nuc:electrical:slew/*: remove the row
    SIGNOFF FAIL transom_nuc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

We removed the row (commit 0e19467), pulled it into the clone and ran the same command again. Make rebuilt nothing, since no stage's inputs had changed, and the sign-off command judged the same database::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1594 s
    SIGNOFF PASS transom_nuc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group is not applicable in a clone outside the project's folder. ``runs/signoff.csv`` is this run's record. The worst data slew at ss is now 0.455 ns, on ``fac0/macro/addr1[2]``, and the worst clock pin slew at tt 128 ps against 150.

Our own checks after it::

    trunk nets 586, compliant 301, non-compliant 285
    PASS: 8 chains, 9667 flops, every bit out as it went in
    PASS: no control output unknown after reset, 5 register reads known
    PASS write-back check accepts build/transom_nuc/6_final.odb
    handoff_check: largest difference 0.001 ns, tolerance 0.010 ns

Each check also rejected its bad input. The trunk report fails, so ``make signoff`` ended with an error, as it must.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Start
     - End
   * - setup, ss
     - +0.168
     - ``drift/a2_pair[41]``
     - ``drift/difference_4[19]``
   * - setup, ss
     - +0.232
     - ``crossing/staged_tau[9]``
     - ``pipeline_gate/latch_gate``
   * - setup, ss
     - +0.247
     - ``drift/a2_pair[41]``
     - ``drift/difference_4[20]``
   * - setup, ss
     - +0.326
     - ``drift/power_tau[9]``
     - ``frame_ctrl/raw_fifo/store_q[5][2]``
   * - setup, ss
     - +0.326
     - ``drift/power_tau[9]``
     - ``frame_ctrl/raw_fifo/store_q[5][3]``
   * - hold, ff
     - +0.062
     - ``frame_ctrl/coef_skid/spare_data_q[65]``
     - ``frame_ctrl/coef_skid/spare_data_q[64]``
   * - hold, ff
     - +0.066
     - ``tile_buffer/admit_position[5]``
     - ``ref_odd/read_address_q[4]``
   * - hold, ff
     - +0.071
     - ``frame_ctrl/raw_fifo/store_q[6][11]``
     - ``frame_ctrl/raw_fifo/store_q[6][0]``
   * - hold, ff
     - +0.072
     - ``ring/read_data[23]``
     - ``motion/even_chain[7][23]``
   * - hold, ff
     - +0.073
     - ``frame_ctrl/raw_fifo/store_q[5][0]``
     - ``frame_ctrl/raw_fifo/store_q[4][0]``

At ss the worst hold path has +0.324 ns (``binning_unit/input_value[0]`` to ``binning_unit/sum[2]``). At ff the worst setup path has +4.177 ns, from ``s_raw_tlast``. All are in ``func``, from the sign-off command's reports, and the ``shift`` hold paths are the same.

Trunk layers
------------

The trunk report rose to 285 nets out of rule, from 268. We read where the wire below met3 lies on r18 and r20. The global route guides of every trunk net are on met3 and met4 outside the pin gcells, and the stage lifted nothing. The detailed router leaves the guides for short jogs on met1 and met2, most of them away from any pin.

.. list-table::
   :header-rows: 1

   * - Wire below met3 on trunk nets, r20
     - Pieces
     - Length (um)
   * - under 5 um, away from the pins
     - 826
     - 1,501
   * - 5 to 20 um, away from the pins
     - 162
     - 1,443
   * - over 20 um, away from the pins
     - 51
     - 2,511
   * - beyond 10 um of pin access, touching a pin
     - 71
     - 1,955

The clock port nets ``clk_pix`` and ``clk_apb`` also carry no rule, as in every run since r08. The router offers no layer range for a single net, so a fix would have to reroute those pieces by hand in the ECO round. We have not tried it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r20
   * - setup, ss, ``func`` (ns, est.)
     - +0.087
     - +0.168
   * - setup, ss, ``shift`` (ns, est.)
     - +2.852
     - +2.886
   * - hold, ff (ns, est.)
     - +0.070
     - +0.062
   * - hold, ss (ns, est.)
     - +0.314
     - +0.324
   * - slew over 0.75 ns at ss
     - 2 pins on 1 net, 0.955 ns
     - none, 0.455 ns worst
   * - port registers from the mean at ss
     - 0.459 ns worst
     - 0.463 ns worst
   * - trunk nets out of rule
     - 268 of 586
     - 285 of 586
   * - overflow at the end of global route
     - 13
     - 115 (cleared in detailed route)
   * - power at tt, workload (mW, est.)
     - 160.4
     - 160.2
   * - IR drop, worst rail (mV, est.)
     - 0.94
     - 0.94
   * - hand-off model difference (ns)
     - 0.001
     - 0.001

The synthesis, floorplan, placement and tree stages had the same inputs as r18, and the tree step printed the same three nets over its limit after its final repair.

Not done or not checked: the reroute's threshold of 1.25 times the box plus 100 um was set from r18's detours and not varied. The 115 overflowing edges were cleared by the detailed router, but we did not look at which signal nets it moved. The trunk report's jogs were read, not fixed. The hand-off views were read only by ``make handoff-check``.

.. image:: r20_final.png
   :width: 480
