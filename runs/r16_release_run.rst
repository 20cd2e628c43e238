Release run r16
===============

r16 is the release run of commit c84ce8f. We cloned that commit into an empty folder and ran ``make signoff SIGNOFF_ARGS="--record -j 8"`` there, then ``make handoff handoff-check`` beside the sign-off command once the GDS was written. Every stage ran from synthesis in that one checkout. It carries three changes against r12.

* The tree step splits slow clock nets for up to twelve rounds in place of four, and reports the clock nets still over its limit after its final repair.
* The ECO round repairs hold to 0.08 ns at ff in place of 0.03 ns, as trial r15 did.
* The ECO round buffers every net whose slowest load sees more than 0.6 ns on the extracted wires and whose driver is at its largest size or held constant. It buffered 12 nets, among them the three frame trackers' ``nor4`` outputs.

The whole ``make signoff`` took 140 minutes on 8 threads (the ECO round on 7), the sign-off command 25 of them, and the hand-off 7.5 minutes beside it.

Sign-off lines
--------------

::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 15 pins over; worst clock_clone_19/A 0.8674 ns (at most 0.75), clock_clone_0/A 0.8552 ns (at most 0.75)
    OPEN  slack        43 of 45 items passed
          fail hold/func/ff_n40C_1v95: -0.021237 ns (at least 0), update/out_offset[10]$_DFF_P_/Q to ref_even/write_data_q[10]$_DFF_P_/D; 1 of 22284 endpoints miss, by 0.02124 ns in all
    OPEN  clocks       15 of 16 items passed
          fail port_skew/func/ss_100C_1v60/clk_pix: 0.65073 ns (at most 0.5), pixel_reset_sync/second_stage_q$_DFF_PN0_/CLK at 7.712, mean 7.061; 2 of 1773 port registers over
    SIGNOFF OPEN transom_nuc (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The shift-mode lines repeat the ``func`` ones. DRC, LVS, antennas, routing, IR drop, power, crossings, equivalence, the register match, the gate-level bench, coverage and mutants pass. The lock group is not applicable in a clone outside the project's folder, and ``signoff run --only lock,design`` passed in the project's checkout on the same limits.

Our own checks after it::

    trunk nets 587, compliant 399, non-compliant 188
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
     - +0.123
     - ``crossing/staged_tau[9]``
     - ``pipeline_gate/latch_gate``
   * - setup, ss
     - +0.203
     - ``drift/a3_pair[6]``
     - ``drift/difference_4[19]``
   * - setup, ss
     - +0.209
     - ``drift/a1_pair[7]``
     - ``drift/difference_4[20]``
   * - setup, ss
     - +0.270
     - ``s_coef_tvalid``
     - ``frame_ctrl/coef_skid/out_valid``
   * - setup, ss
     - +0.273
     - ``update/out_valid``
     - ``frame_ctrl/coef_skid/spare_data_q[50]``
   * - hold, ff
     - -0.021
     - ``update/out_offset[10]``
     - ``ref_even/write_data_q[10]``
   * - hold, ff
     - +0.047
     - ``drift/valid_stage[4]``
     - ``frame_ctrl/prev_pending[1]``
   * - hold, ff
     - +0.051
     - ``drift/tag_stage[41]``
     - ``frame_ctrl/previous_stage[2][8]``
   * - hold, ff
     - +0.051
     - ``update/out_offset[8]``
     - ``ref_even/write_data_q[8]``
   * - hold, ff
     - +0.051
     - ``update/out_gain[4]``
     - ``ref_even/write_data_q[20]``

At ss the worst hold path has +0.331 ns (``band0/write_address_q[0]`` to ``binning_unit/ring_write_data[0]``). At ff the worst setup path has +4.203 ns, from ``s_raw_tlast``.

Cause and fix
-------------

The buffers at constant and largest-size nets did what they aimed at. The trackers' outputs, at 0.76 ns in r12, are gone from the slew list, and the 15 pins left are all loads of the two long trunk nets.

The hold margin did less than in r15. The round repaired ff hold to +0.080 ns and its own extraction after routing read -0.021 ns on one endpoint, which sign-off confirmed. The slack thus fell by 0.101 ns between repair and the routed result, against 0.056 ns in r12. The endpoint is again an input of ``ref_even``'s write register, whose macro's nets the routing sessions clear after DRT-1231. We have not separated the clock and data parts of that loss.

The twelve rounds did not remove the slow trunk nets. The step split 19, 37, 70, 74, 20, 5 and 1 nets, stopped in its seventh round with none over its limit, and then reported 16 clock nets over the limit after its final repair, ``clknet_4_4_1_clk_pix_regs`` at 0.815 ns and ``clknet_5_31_0_clk_pix_regs`` at 0.767 ns. We read the cause on the trial database of the same commit.

* ``clknet_4_4_1_clk_pix_regs`` is driven by a ``clkbuf_16`` at (1357, 1064) um whose input slew is 0.09 ns. Six of its eight loads are ``clock_clone`` copies at x = 51 to 398 um, a millimetre west of it. The net spans 1,312 x 460 um.
* The copies come from the split itself. A copy stands at the centre of the loads it takes and hangs on its original's input net, so each split of a level-5 net drags its level-4 parent across the die. The step's own measure missed this until the final repair, which re-estimated every net.
* Splitting that net again in a test session left both halves at 0.813 and 0.815 ns, since each half still spans the same distance from the driver.

The fix is therefore in the copy's place, not the number of rounds. A copy should stand beside its original, or a repeater should carry the wire towards the far loads, so that no split lengthens the net above. That change was not run. The port skew register ``pixel_reset_sync/second_stage_q`` sits behind ``clknet_4_4_1_clk_pix_regs`` as in r12, and a second register joined it, at 0.651 ns against 0.559 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r16
   * - setup, ss, ``func`` (ns)
     - +0.186
     - +0.123
   * - hold, ff (ns)
     - -0.025, 4 endpoints
     - -0.021, 1 endpoint
   * - hold, ss (ns)
     - +0.150
     - +0.331
   * - slew over 0.75 ns at ss
     - 43 pins on 5 nets, 0.831 ns
     - 15 pins on 2 nets, 0.867 ns
   * - port registers over 0.5 ns
     - 1 of 1,773, 0.559 ns
     - 2 of 1,773, 0.651 ns
   * - trunk nets with wire below met3
     - 220 of 570
     - 188 of 587
   * - power at tt, workload (mW, est.)
     - 156.6
     - 156.9
   * - IR drop VDD / VSS (mV, est.)
     - 0.81 / 0.94
     - 0.81 / 0.94
   * - hand-off model difference (ns)
     - 0.001
     - 0.001

Not done or not checked: the copy placement above was not tried; the loss of hold slack between repair and routing was not split into clock and data; the hand-off views were read only by ``make handoff-check``.

.. image:: r16_final.png
   :width: 480
