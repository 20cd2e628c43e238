Trunk-first run r24
===================

The trunk-first route on r23's global route left every trunk net in rule with no routing violation, but the ECO round cleared the wire of every net with a rule before it routed, which would have undone it (``runs/r23_trunk_first_trial.rst``). r24 carries the route through the ECO round, the final stage and the sign-off command.

* The route stage now runs the two passes, trunk nets first on met3 and met4 and then the signal nets around them held, in place of the flow's single detailed route. Fill and the copy to ``5_route.odb`` follow as before.
* Each ECO routing session holds every trunk net whose wire is intact as a special net, with the rule's spacing drawn around it, in the same way (``flow/eco_route_session.tcl``). A trunk net that the round changed loses its wire and is routed afresh, as before.

The route came from ``make trunk-first`` at commit ae041cb on r23's global route, whose two passes took 4 and 24 minutes on 6 threads, the same scripts that the route stage now calls. We put it in place of ``5_2_route.odb`` in a copy of r23's build, ran the flow's fill, and then the ECO round, the final stage and the sign-off command in a clone of ae041cb with the session change applied. Synthesis, placement, the tree and the global route are therefore r23's. The ECO round's first session stopped with DRT-1231 on the clock pin of ``ref_even/macro``, and the retry that clears the cell's nets routed clean. Two antenna rounds followed::

    ECO before slow setup_wns 0.167 hold_wns 0.245 hold_endpoints 0 slew_violators 54 capacitance_violators 0
    ECO after  slow setup_wns 0.197 hold_wns 0.233 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  fast setup_wns 4.613 hold_wns 0.038 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO routed after 4 sessions and 2 antenna rounds
    trunk nets 456, compliant 454, non-compliant 2

The two nets out of rule are the clock port nets, which the ECO round routes without the rule since r08. Every trunk net below the ports is on met3 and met4 beyond pin access.

.. image:: r24_final.png
   :width: 480

Sign-off
--------

::

    PASS  clocks       16 of 16 items passed, 931 s
    PASS  drc          3 of 3 items passed, 1550 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 4564, recorded as 4566 (within 0.02)
    SIGNOFF FAIL transom_nuc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every design group passed. The record group compares the figures with ``runs/signoff.csv``, which holds r23's, and this layout has two fewer excepted endpoints, so the run is not signed off as it stands. The lock group does not apply in a clone. The scan-shift and four-state checks passed on its netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23, release 1.3
     - r24
   * - trunk nets out of rule (own check)
     - 319 of 456
     - 2 of 456, the clock port nets
   * - setup ``func`` at ss, hold at ff (sign-off, est.)
     - +0.214, +0.068 ns
     - +0.197, +0.036 ns
   * - ``clk_pix`` insertion at ss (figures script)
     - 2.63 to 3.21 ns
     - 2.71 to 3.31 ns
   * - ``clk_pix`` skew at ss (figures script)
     - 0.576 ns
     - 0.601 ns
   * - port skew at ss, clock pin slew at tt (sign-off)
     - 0.332 ns, 111 ps
     - 0.350 ns, 110 ps
   * - clock power, total power at tt (sign-off, est.)
     - 27.4, 154.6 mW
     - 27.8, 155.0 mW

The trunk wires now climb to met3 through via stacks at every pin, which adds a little delay at each stage, so insertion rose by about 0.1 ns and the skew by 0.025 ns. Hold at ff fell from +0.068 to +0.036 ns and is still met.

Not checked and open
--------------------

* r24 is not a release. It ran from a copy of r23's build in a clone, not from a clean checkout, and its record was not written. A clean run of the head, with ``--record`` and then ``--release``, is the next step towards release 1.4.
* The clock port nets still carry no rule.
* The skew target of 0.5 ns is missed as before.
