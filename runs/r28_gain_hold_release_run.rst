Release run r28, held patches
=============================

Release 1.5 adds ``GAIN_HOLD`` (``LMS[1]``) and ``ID`` version 2 as a functional ECO on release 1.4's routed database. Run r27 signed it off with 41 rerouted nets, one of them ``net13841``, which a check after routing had cleared for a met3 spacing error that the router did not count. The commits of r27 were lost with its machine, so this run repeats the release run from the project's own checkout, with ``build/`` linked to an empty folder under /var/cache, and finds the cause of that error.

We ran ``make signoff SIGNOFF_ARGS="--record -j 8"`` at 7350e4d. It rebuilt release 1.4 and signed it off, and its ECO pass repeated r27's second pass line for line. We stopped it when the ECO's sign-off began, fixed the cause (622cd05), ran ``make gain-hold-final``, recorded the ECO's configuration, and ran ``make signoff SIGNOFF_ARGS="--release -j 7"`` at 622cd05 for both configurations.

Release 1.4 repeated r25 to r27: the same final DEF size (109,364,682 bytes), setup +0.196 ns at ss and hold +0.038 ns at ff after its ECO round, and the same 15 figures in the record. It took 145 minutes to GDS on 8 threads, against 122 in r25, with a CI run beside it for the first 20 minutes.

Cause and fix
-------------

The first session of the ECO's routing repeated r27's miss. The router counted no violation, and the check after routing found a met3 spacing error between the new via stack of ``update/_2293_`` and ``net13841``, a net that the session held. We ran that session again with the router's checker and a dump of both nets' shapes around the error, once in the session before the held nets were released, once after, and once in a fresh session on the written database::

    held:      markers 0, net13841 met3 sbox 1269910 931790 1270440 932090, via M3M4_PR met3 pad from 1269870
    released:  markers 0
    reread:    markers 1, Metal Spacing, update/_2293_ and net13841, (1269.535, 931.790) - (1269.670, 932.090) on met3

The held shapes end at x = 1269.870 um, 0.335 um from the new pad, which meets the 0.3 um rule. The marker ends at 1269.670 um, where no path shape of ``net13841`` lies. Its wire in release 1.4's DEF holds a min-area patch there::

    NEW met3 ( 1270060 931940 ) RECT ( -390 -150 0 150 )

A patch is no path shape, and the walk that copies a held net's wire into special boxes (``wire_shapes`` of ``flow/trunk_hold.tcl``) reads paths alone. The router therefore saw ``net13841`` without its patch and laid the new pad 0.135 um from it. The checker within the session found nothing after release either. We did not find out why, and that is the reason the check in a fresh session stays.

The ECO's routing session now copies every held net's patches as special boxes too (``hold_patches`` in ``eco/gain_hold_route_session.tcl``). The decoder's ``getRect`` takes output arguments that Tcl cannot pass, so the offsets come from the wire's raw opcodes and the point and layer from the decoder. On release 1.4's final database this read 5,467 patches, each equal to a ``RECT`` of the DEF.

Release 1.4's route stage and ECO round hold the trunk nets with the same walk, so their 1,260 patches were not held either. Release 1.4 met every DRC rule, so no signal route broke a rule beside one, but its scripts are frozen and keep the gap.

The ECO
-------

The edits and the clear sites were those of r27. With the patches held, routing took no retry::

    Routing session session_1: 5_eco_placed.odb to routed_0.odb, antennas 0, 0 cells and 0 nets cleared
      Held 1260 patches
      Held 4200 patches
      Took 88 seconds: detailed_route ...
      check after release: 0 violations
    Routing session session_2: routed_0.odb to routed_1.odb, antennas 1, 0 cells and 0 nets cleared
      Took 96 seconds: detailed_route ...
      check after release: 0 violations
    ECO routed after 2 sessions and 1 antenna rounds
    ECO after  slow setup_wns 0.191 hold_wns 0.232 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  fast setup_wns 4.606 hold_wns 0.038 hold_endpoints 0 slew_violators 0 capacitance_violators 0

The two sessions routed the 40 nets that the edits and repair touched, and nothing else. The ECO took 14 minutes from release 1.4's database to the ECO database and 19 to GDS on 7 threads, against 15 and 21 in r27, which needed a third session.

.. image:: r28_final.png
   :width: 480

The white boxes mark the 18 new cells (40 um around each), the antenna diode included: the commit cone in ``nuc_frame_ctrl`` left of centre, the select and the copy in ``nuc_lms`` below it, and the ``ID`` term near the register bank at the left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (release 1.4)
     - r27 ECO
     - r28 ECO (release 1.5)
   * - sign-off verdict with ``--release``
     - PASS, 30 passed
     - PASS, 31 passed
     - PASS, 31 passed
   * - cells added, removed, resized, moved
     -
     - 17, 0, 0, 0
     - 17, 0, 0, 0
   * - nets rerouted (ceiling 53)
     -
     - 41
     - 40
   * - routing sessions, nets cleared by the check
     -
     - 3, 2
     - 2, 0
   * - setup ss ``func`` / hold ff
     - +0.196 / +0.036 ns
     - +0.191 / +0.036 ns
     - +0.191 / +0.036 ns
   * - ``clk_pix`` insertion and skew at ss (figures script)
     - 2.71 to 3.31 ns, 0.596 ns
     - 2.71 to 3.31 ns, 0.596 ns
     - 2.71 to 3.31 ns, 0.596 ns
   * - port skew at ss
     - 0.346 ns
     - 0.345 ns
     - 0.345 ns
   * - trunk nets in rule
     - 456 of 456
     - 456 of 456
     - 456 of 456
   * - scan shift
     - 8 chains, 9,667 flops
     - 8 chains, 9,669 flops
     - 8 chains, 9,669 flops
   * - write-back after read
     - 11 and 12 cycles
     - 11 and 12 cycles
     - 11 and 12 cycles
   * - power at tt (est.), IR drop
     - 155.0 mW, 0.052%
     - 155.0 mW, 0.052%
     - 155.0 mW, 0.052%
   * - ECO time, release 1.4's database to the ECO database and to GDS
     -
     - 15 and 21 minutes
     - 14 and 19 minutes

Both configurations passed with ``--release`` and the lock compared, in ``make signoff`` at 622cd05, which ended with rc 0::

    SIGNOFF PASS transom_nuc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS transom_nuc_gain_hold: 31 passed; not applicable: rebuilt, levels, faults
    goals: nets_rerouted 40 (at most 53), cells_added 17 (at most 22), cells_removed, cells_resized, cells_moved 0
    frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes

Our own checks passed on both databases in the same target, and each rejected its bad input. On the ECO's database the trunk report gave 456 of 456 trunk nets in rule, scan shift passed through 8 chains and 9,669 flops, the four-state run from the patched copy passed, and the write-back check read 11 and 12 cycles after the read (limit 15). ``make handoff handoff-check`` on release 1.4 and ``make gain-hold-handoff`` on the ECO wrote their views and found the models within 0.001 ns of the block's own timing at ss and ff. The abstract is 3,064.355 x 1,922.720 um with 376 signal pins in both.

Timing models
-------------

We compared each table of the ECO's Liberty models with release 1.4's from this run. All 592 arcs are in both, and the changes are those of r27. The setup of ``apb_paddr[5]`` grew by 0.401 ns at ss (5.00 to 5.40 ns) and 0.048 ns at ff, still under the 5.46 ns of ``apb_psel``, and the address hold arcs moved by 0.043 ns at most. The clock-to-output of ``apb_prdata[2]`` grew by 0.010 ns at ss. We traced it: the output buffer ``place15611`` drives ``net15607``, which the ECO did not touch, but two rerouted inputs of the ``ID`` term now run beside it, ``registers/net15621`` with 2.2 fF of coupling and ``registers/net17451`` with 0.9 fF, and its load rose from 0.074 to 0.076 pF at max RC.

What failed or went unchecked
-----------------------------

The run was not one ``make signoff`` from start to end. The first pass recorded release 1.4 and ran our own checks on it, and we stopped it as the ECO's sign-off began, since the ECO was to change. The ECO's configuration was then recorded by the sign-off command alone, and the second ``make signoff`` signed off both configurations with ``--release`` and ran every own check again.

The clear sites cost wire on the ``ID`` term and the repair buffers of ``staged_lms[1]``, as in r27, and repair was not run again after the moves. The margin of 0.2 um and the search radius of 40 um were set once and not varied. Release 1.4's scripts keep the patch gap above.
