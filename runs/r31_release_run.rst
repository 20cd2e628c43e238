Release run r31, trunk route clear of macro pins
================================================

r30 laid release 1.6 out with ``nuc_drift`` synthesized on its own and met setup after the global route's repair, but its signal route ended with three spacing violations. r31 keeps r30's stages up to global route and runs the route stage, the ECO round, fill and GDS again with three changes to the flow. We linked ``build/`` to r30's folder under ``/var/cache`` and ran ``make final`` at afeb3e1, then the ECO round again at 703f0f9. The content of the inputs of synthesis, floorplan, placement, tree and global route is the same at 703f0f9 as at 38d26a3, where r30 built them from an empty folder, so ``make`` kept those stages.

Cause
-----

Two of r30's violations lay at the clk1 pin of ``ref_even/macro``. We read the trunk route's database around the marker. The pin is on met4 at x = 520.54 to 520.92 um and starts at y = 748.00 um, on the macro's lower edge. The trunk route had laid the clock port net ``clock_port_ref_even_macro_port1_buffer_net`` up to y = 747.28 um right below it, on met4 and then along the edge on met3::

    clock_port_ref_even_macro_port1_buffer_net wire met3 520880 746680 563800 747280
    clock_port_ref_even_macro_port1_buffer_net wire met4 520880 735120 521480 747280
    iterm ref_even/macro/clk1 bbox 520540 748000 520920 749060

The signal route holds the trunk nets as special nets and draws their rule's extra spacing as obstructions 0.3 um around them, which left 0.42 um in front of the pin. The leaf net ``clock_port_ref_even_macro_port1_0_buffer_net`` is routed in the signal pass and must reach the pin with a via stack, and its via abutted both obstructions. The trunk pass routes no leaf net, so nothing had kept it away from the pin. The same pin stopped the ECO round's first session with DRT-1231 in r24 and r25.

The third violation was a met4 spacing error within ``ring/read_address_q[1]``, which 64 iterations of the signal route and the ECO round's incremental session kept.

Fixes
-----

* The trunk route draws an obstruction on met3 and met4 in front of every signal pin of a macro, 1.5 um deep and 0.6 um wider than the pin on each side, and removes them before writing its database (``flow/trunk_route.tcl``). It drew 2,198 of them.
* The held trunk nets keep their min-area patches as special boxes (``flow/trunk_hold.tcl``). The gain-hold ECO of release 1.5 found this gap. The route stage held 1,124 patches.
* An incremental ECO session that keeps a violation clears the wires of the nets named in it and routes once more before the round falls back to a whole-block route (``flow/eco_route.tcl``).

The trunk route then ran the clock port net to the east of the pin, at x = 523.64 um, and the signal route ended clean in 24 minutes, against 42 in r30::

    Drew 2198 obstructions in front of macro pins
    Trunk route took 296 s, 0 violations
    Held 458 trunk nets as special nets, with 1124 patches
    Signal route took 1438 s, 0 violations

The ECO round's first session needed no retry, at that pin or elsewhere, and two antenna rounds followed. The net-clearing retry therefore did not run.

Slew
----

The first sign-off run of the finished block failed its electrical check on four pins at ss::

    fail slew/func/ss_100C_1v60: 4 pins over; worst frame_ctrl/raw_tracker/_342_/Y 0.9952 ns (at most 0.75)

Both nets run from a ``nor4_1`` to one input of the raw tracker's ``a2111oi``, a few um away. The ECO round buffers a constant net whose driver is slow, and takes that driver to its largest size first, so the ``a2111oi`` became an ``a2111oi_4``. That step ran after the loop that sizes up the drivers of nets over the limit, and the larger input pins left the two ``nor4_1`` at 0.99 and 0.93 ns. The loop now runs after the buffers and again after timing repair, and covers every net over the limit, not only held and constant nets (703f0f9). It took the two drivers up a size, and the round ended with no slew violator.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r30
     - r31
   * - trunk route
     - 410 s, 0 violations
     - 296 s, 0 violations
   * - signal route on 6 threads
     - 2,505 s, 3 violations
     - 1,438 s, 0 violations
   * - ECO round, routing sessions
     - first session kept 3 violations, stopped in the whole-block session
     - 3 sessions, 2 antenna rounds, 0 violations
   * - setup at ss and hold at ff, routed before the ECO round
     - -0.112 ns, +0.002 ns
     - -0.120 ns, +0.002 ns
   * - setup at ss and hold at ff after the ECO round (flow)
     - not reached
     - +0.076 ns, +0.067 ns
   * - slew violators at ss after the ECO round (flow)
     - not reached
     - 4 at the first round, 0 at the second
   * - sign-off setup at ss, hold at ff (est.)
     - not reached
     - +0.076 ns, +0.067 ns
   * - ``clk_pix`` insertion and skew at ss (figures script)
     - not reached
     - 2.81 to 3.35 ns, 0.538 ns
   * - power at tt (est.), IR drop
     - not reached
     - 154.5 mW, 0.052%
   * - ECO round to GDS on 7 threads
     -
     - 25 minutes, 33 with the sign-off command beside it

The sign-off command judged the block with ``--record`` in ``make signoff`` at 703f0f9, and then with ``--release``::

    SIGNOFF PASS transom_nuc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS transom_nuc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks in ``make signoff`` passed, and each rejected its bad input. The trunk report found 458 of 458 trunk nets in rule and no leaf net with the rule. The scan shift went through 8 chains and 9,670 flops, and the four-state run left no control output unknown. The write-back check measured 11 and 12 cycles. ``make handoff handoff-check`` built the views and found the models within 0.001 ns of the block's own timing at ss and 0.000 ns at ff.

.. image:: r31_final.png
   :width: 480

r31's final database. The cells are grey and the nine SRAM macros pink.

Not done
--------

* r31 is not a build from an empty folder. Its stages up to global route are r30's, kept because the content of their inputs did not change.
* The net-clearing retry of the ECO round did not run, since no session kept a violation.
* The ``clk_pix`` skew over all registers and macro pins stays 0.038 ns over the target of 0.5 ns and is listed as pending.
* The register match proves 29,829 of 29,830 compare points, and ``vote.match_count[2]`` rests on 20,000 random cycles.
