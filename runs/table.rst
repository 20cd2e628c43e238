Run table
=========

Every run that decided something, newest last. Timing is the worst slack at ss_100C_1v60 in ``func`` mode with the grade's derates: ideal clocks and placed parasitics up to r04, the flow's own figures after the tree in r05 and r06, and the sign-off command's extracted figures in r07. Hold is the worst over the corners.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 12 9 10 8 8 8 13

   * - Run
     - Commit
     - Settings
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core (um)
   * - r01
     - 7890425 to 444bab6
     - three synthesis settings, 7 to 11 columns
     - synthesis
     -
     -
     -
     -
     -
     -
   * - r02
     - 7890425, working copy
     - no ABC, 9 columns
     - detailed placement
     - +1.22
     - 0.00
     - not run
     - not run
     - not run
     - 3,059.9 x 1,909.4
   * - r03
     - 4ea97dd
     - platform adder map, 11 columns
     - detailed placement
     - -6.46
     - -248.02
     - not run
     - not run
     - not run
     - 3,054.4 x 1,906.7
   * - r04
     - 465d2b2
     - ABC delay, no adder map, 9 columns
     - detailed placement
     - -0.31
     - -1.12
     - not run
     - not run
     - not run
     - 3,043.8 x 1,901.3
   * - r05
     - 465d2b2, working copies
     - four clock-tree scripts on the r04 placement
     - clock tree
     - -0.02
     - -0.02
     - -0.09
     - not run
     - not run
     - 3,043.8 x 1,901.3
   * - r06
     - 465d2b2, working copies
     - global route of the r05 trees, 130 um channel
     - global route
     - not reached
     - not reached
     - not reached
     - 6 at best
     - not run
     - 3,043.8 x 1,901.3
   * - r07
     - cac2bdf
     - RTL a15fe70, 170 um channel, first full run
     - GDS and sign-off
     - +0.12
     - 0.00
     - -0.132
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r08
     - working copy, d9cc67c to fea89bb
     - first DR-16 RTL, shared macro leaves, locked clock cells at global route, repair margins
     - detailed route, own extraction and ECO trial
     - -0.09
     - not recorded
     - -0.047
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r09
     - b2b3bbd
     - RTL fea89bb (DR-16), flop names kept, closing flow without the ECO round
     - GDS and sign-off
     - +0.125
     - 0.00
     - -0.073
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r10
     - b2b3bbd to 6d4f3c7, working copies
     - clock-tree trials on the r09 placement, ECO trial on the r09 route
     - clock tree, ECO repair
     - +0.125 (ECO estimate)
     - not recorded
     - +0.030 (ECO estimate)
     - not run
     - not run
     - 3,043.8 x 1,901.3
   * - r11
     - 6d4f3c7 to b993b02, clean clone
     - release run, new clock tree, ECO in the path, four restarts
     - detailed route, ECO stopped with routing violations
     - -0.227 routed, +0.194 ECO estimate
     - not recorded
     - -0.037 routed, +0.031 ECO estimate
     - 0
     - 11,064 after the ECO
     - 3,043.8 x 1,901.3
   * - r12
     - 186ae52 to 2e9d35b, clean clone
     - release run, ECO routing in sessions of its own
     - GDS, sign-off and hand-off
     - +0.186
     - 0.00
     - -0.025
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r13
     - c0371ea, r12's route copied
     - ECO trial: slow clock nets split, buffers at largest drivers, 0.08 ns hold margin
     - GDS and sign-off
     - -0.260
     - -0.26
     - -0.026
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r14
     - 855fc14, working copy
     - tree trial: trunk limit 0.30 ns for the slow-net split, on r12's placement
     - clock tree
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3,043.8 x 1,901.3
   * - r15
     - 8db0927, working copy, r12's route copied
     - ECO trial: hold margin 0.08 ns, nothing else
     - GDS and sign-off
     - +0.195 (ECO's own)
     - 0.00
     - +0.060 (ECO's own)
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r16
     - c84ce8f, clean clone
     - release run: tree split up to twelve rounds, ECO hold margin 0.08 ns, buffers on constant and largest-size nets
     - GDS, sign-off and hand-off
     - +0.123
     - 0.00
     - -0.021
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r17
     - d34e266, clean clone, moved to e165aca before the ECO round
     - trial: every tree copy beside its original, hold pass after routing
     - GDS and sign-off
     - +0.109
     - 0.00
     - +0.044
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r18
     - 19ffad8, clean clone, moved to d80d7d4 before global route
     - release run: trunk copies beside their originals, leaf copies at their loads, trunk guides lifted off met1 and met2
     - GDS, sign-off and hand-off
     - +0.087
     - 0.00
     - +0.070
     - 13 (cleared in detailed route)
     - 0
     - 3,043.8 x 1,901.3
   * - r19
     - 6546d12, copy of r18's folder from its route
     - ECO trial: repeater halfway along each trunk net over 0.65 ns
     - ECO round, stopped
     - not run
     - not run
     - -0.268 (round's own, before hold repair)
     - not run
     - not run
     - 3,043.8 x 1,901.3
   * - r20
     - 305fd8e, clean clone; 0e19467 for the second sign-off run
     - release run: detoured trunk nets routed again at the end of global route
     - GDS, sign-off and hand-off, SIGNOFF PASS
     - +0.168
     - 0.00
     - +0.062
     - 115 (cleared in detailed route)
     - 0
     - 3,043.8 x 1,901.3
   * - r21
     - 2250596
     - own clock tree in place of the tree builder (inverter trunk, gate copies at the leaves)
     - GDS and sign-off, SIGNOFF FAIL (clock slew at tt on 44 pins, data slew on one net)
     - +0.127
     - 0.00
     - +0.069
     - 0
     - 0
     - 3,043.8 x 1,901.3
   * - r22
     - 2e63656
     - own tree with six-register gate copies and a balance by size, ECO sizing of constant nets' drivers
     - GDS, sign-off and hand-off views, SIGNOFF FAIL (data slew on one ECO net)
     - +0.210
     - 0.00
     - +0.068
     - 9 (cleared in detailed route)
     - 0
     - 3,043.8 x 1,901.3
   * - r23
     - 9b8ea09, record 58664a3
     - release run: far ECO slew loads take a chain of buffers towards them
     - GDS, sign-off with release bars and hand-off, SIGNOFF PASS
     - +0.214
     - 0.00
     - +0.068
     - 9 (cleared in detailed route)
     - 0
     - 3,043.8 x 1,901.3
   * - r24
     - ae041cb with the ECO session change, on r23's global route
     - trunk-first route, held trunk nets in the ECO round
     - GDS and sign-off, every design group passed, record group failed against r23's record
     - +0.197
     - 0.00
     - +0.036
     - 9 (r23's global route)
     - 0
     - 3,043.8 x 1,901.3
   * - r25
     - edc1459 (route from d518e9a), record b9529a0
     - release run: trunk-first route in the flow, the ECO round keeps the clock port nets' rule
     - GDS, sign-off with release bars and hand-off, SIGNOFF PASS
     - +0.196
     - 0.00
     - +0.036
     - 9 (cleared in detailed route)
     - 0
     - 3,043.8 x 1,901.3
   * - r26
     - 88064ef (release 1.4), ECO at c01731e, sign-off at 3a399f5
     - release run of release 1.5: release 1.4 rebuilt, then the gain-hold ECO on its routed database
     - GDS, sign-off of both configurations and hand-off: release 1.4 SIGNOFF PASS with release bars, the ECO SIGNOFF OPEN on its rerouted-net goal
     - +0.193
     - 0.00
     - +0.036
     - none (ECO routed clean)
     - 0
     - 3,043.8 x 1,901.3
   * - r27
     - 5b10c3e (release 1.4), ECO scripts as in 73888b6
     - run of release 1.5, whose commits were lost with its machine: release 1.4 rebuilt in the project's checkout, the gain-hold ECO with new cells on clear sites, every untouched net held, and a check after each routing session
     - GDS, sign-off of both configurations with release bars and hand-off: release 1.4 SIGNOFF PASS, the ECO SIGNOFF PASS, both with the lock compared
     - +0.191
     - 0.00
     - +0.036
     - none (ECO routed clean after one cleared spacing error)
     - 0
     - 3,043.8 x 1,901.3
   * - r28
     - 7350e4d (release 1.4 and record), 622cd05 (ECO and release sign-off)
     - release run of release 1.5: release 1.4 rebuilt in the project's checkout, the gain-hold ECO with held nets' min-area patches held as special boxes
     - GDS, sign-off of both configurations with release bars and hand-off: release 1.4 SIGNOFF PASS, the ECO SIGNOFF PASS, both with the lock compared
     - +0.191
     - 0.00
     - +0.036
     - none (ECO routed clean in its first session)
     - 0
     - 3,043.8 x 1,901.3
   * - r29
     - 84a92f6
     - release 1.6's RTL laid out from synthesis: crossing repaired, gain hold in the RTL
     - signal route, stopped: setup failed at global route on ``nuc_drift`` after its mapping changed
     - -1.861 (global route)
     - -11.80
     -
     - 5 (global route)
     -
     - 3,043.8 x 1,901.3
   * - r30
     - 38d26a3
     - ``nuc_drift`` synthesized on its own and put into the block's netlist
     - ECO round, stopped in its whole-block route session: three spacing violations from the signal route, two at the ``ref_even`` clock port net
     - -0.112 (routed, before the ECO round)
     -
     - +0.002
     - 3 (global route)
     - 3
     - 3,043.8 x 1,901.3
   * - r31
     - afeb3e1 (route), 703f0f9 (ECO round, sign-off and hand-off)
     - r30's stages to global route, trunk route clear of macro pins, trunk patches held, ECO slew sizing after the buffers
     - GDS, sign-off with ``--record`` and ``--release``, hand-off views checked
     - +0.076
     - 0.00
     - +0.067
     - 3 (global route)
     - 0
     - 3,043.8 x 1,901.3
   * - r32
     - b36c8d7 (tree, global route), ab5d9e9 (route), e2083e5 (ECO round, sign-off and hand-off)
     - from an empty folder, trunk nets split at the grade's 0.40 ns, read data nets over their pin limit routed again in the ECO round
     - GDS, sign-off with ``--record`` and ``--release``, hand-off views checked, trunk report 461 of 462
     - +0.120
     - 0.00
     - +0.060
     - 19 (global route)
     - 0
     - 3,043.8 x 1,901.3
   * - r33
     - e3dbe1d
     - one ``make signoff`` in a fresh clone from an empty folder, trunk nets that lose their wire in the ECO round routed on met3 and met4 alone
     - GDS, sign-off with ``--record`` and ``--release``, hand-off views checked, trunk report 462 of 462
     - +0.121
     - 0.00
     - +0.060
     - 19 (global route)
     - 0
     - 3,043.8 x 1,901.3
   * - r34
     - 15a12e7
     - as r33, with the tree's balance run again on the finished tree from full sizes
     - stopped in global route (GRT-0183), skew 0.499 ns on the placement estimate after the tree stage
     -
     -
     -
     -
     -
     - 3,043.8 x 1,901.3
   * - r35
     - 15a12e7 with an uncommitted change
     - r34's tree stage, the whole block routed again after the first repair of global route
     - detailed route, skew 0.586 ns routed against r33's 0.637 ns on the same extraction
     - -0.01 (global route)
     - -0.01
     -
     - 10 (global route)
     - 0
     - 3,043.8 x 1,901.3
