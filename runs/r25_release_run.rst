Release run r25
===============

r24 showed that the trunk-first route holds through the ECO round, but two trunk nets stayed out of rule, the nets from the ``clk_pix`` and ``clk_apb`` pins to their port inverters. The ECO round still took their rule and their wire off before it routed, a workaround from r08, when the detailed router read back a rule wire that starts at a port pin, dropped the segment on the pin's layer and left both clocks open. Since r24 every routing session of the round holds the intact trunk nets as special nets, so the router never reads a trunk wire back at all, and the workaround only undid the first pass's route.

The fix (commit edc1459) keeps the port nets' rule and wire in the ECO round, and the routing sessions hold them like every other trunk net. Nothing else changed since r24.

Trial on r24's route
--------------------

Before the clean run we ran the round with the fix on r24's routed database, in a copy of r24's build. It took 25 minutes on 7 threads, and the figures repeated r24's except the two port nets::

    ECO after  slow setup_wns 0.196 hold_wns 0.233 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  fast setup_wns 4.607 hold_wns 0.038 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    trunk nets 456, compliant 456, non-compliant 0

The sign-off command passed every design group on it, LVS included, and failed only the record group against r23's record, as r24 did.

The run
-------

We ran ``make route`` and then ``make signoff SIGNOFF_ARGS="--record -j 8"`` from the project's own checkout, with ``build/`` linked to an empty folder under ``/var/cache``. Route started at commit d518e9a, and the ECO round and every later stage ran at edc1459, whose only change is the ECO round's script. The stages up to global route repeated r23 line for line, with the same tree and the same 9 edges of overflow::

    clock_trunk_clk_pix: 293 loads below 6 levels, port path 1686 um with 2 repeaters, sky130_fd_sc_hd__clkinv_16 at the port
    Trunk rule on 452 nets, default rule on 1691 leaf nets
    Total          2338071        401244           17.16%             1 /  3 /  9

The two route passes took 4 and 25 minutes on 6 threads with no violation left. The ECO round's first session stopped with DRT-1231 on the clock pin of ``ref_even/macro``, as in r24, and the retry that clears that cell's nets routed clean::

    Trunk route took 269 s, 0 violations
    Signal route took 1510 s, 0 violations
    ECO after  slow setup_wns 0.196 hold_wns 0.233 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  fast setup_wns 4.607 hold_wns 0.038 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO routed after 4 sessions and 2 antenna rounds

The build took 2 hours 2 minutes to GDS.

.. image:: r25_final.png
   :width: 480

The routed block of r25. The pink boxes are the nine SRAM macros.

Sign-off
--------

The command was run with ``--record``, which wrote ``runs/signoff.csv`` (commit b9529a0), and then with ``--release`` on the same database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 907 s
    PASS  clocks       16 of 16 items passed, 1166 s
    SIGNOFF PASS transom_nuc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS transom_nuc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock group passed, since the run was made in the project's own folder. The worst data slew at ss is 0.421 ns, on ``fac0/macro/addr0[8]`` as in r23, and the worst clock pin sees 110 ps at tt. The first run took 27 minutes on 8 cores.

Our own checks followed in ``make signoff``, which for the first time ended without an error::

    trunk nets 456, compliant 456, non-compliant 0
    leaf nets 1834, on a non-default rule 0
    trunk_report: the met2 jog added to clk_pix was caught: 20.1 um off met3/met4
    PASS: 8 chains, 9667 flops, every bit out as it went in
    PASS: no control output unknown after reset, 5 register reads known
    PASS write-back check accepts build/transom_nuc/6_final.odb

Each also rejected its bad input. We then ran ``make handoff handoff-check`` on the same database. Both timing models agree with the block to 0.001 ns at their own corner::

    handoff_check: largest difference at ss_100C_1v60 0.001 ns, tolerance 0.010 ns
    handoff_check: largest difference at ff_n40C_1v95 0.001 ns, tolerance 0.010 ns

Given the ss model under the ff model's names, the check at ff failed, as it must::

    handoff_check: largest difference at ff_n40C_1v95 3.206 ns, tolerance 0.010 ns
    handoff_check: ERROR the model differs from the block by more than 0.010 ns

The longer insertion shows at the pins. The model's ``s_raw_tdata[0]`` setup at ss went from +0.332 ns in r23 to +0.215 ns, its hold from 1.669 to 1.816 ns, and ``m_pix_tdata[13]`` now leaves 4.71 ns after the clock pin at worst, against 4.59 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23, release 1.3
     - r24
     - r25, release 1.4
   * - sign-off
     - PASS, release bars included
     - design groups pass, record fails
     - PASS, release bars included
   * - trunk nets out of rule (own check)
     - 319 of 456
     - 2 of 456, the clock port nets
     - 0 of 456
   * - ``clk_pix`` insertion at ss (figures script)
     - 2.63 to 3.21 ns
     - 2.71 to 3.31 ns
     - 2.71 to 3.31 ns
   * - ``clk_pix`` skew at ss (figures script)
     - 0.576 ns
     - 0.601 ns
     - 0.596 ns
   * - port skew at ss, clock pin slew at tt (sign-off)
     - 0.332 ns, 111 ps
     - 0.350 ns, 110 ps
     - 0.346 ns, 110 ps
   * - worst data slew at ss
     - 0.421 ns
     - 0.421 ns
     - 0.421 ns
   * - setup ``func`` at ss, hold at ff (est.)
     - +0.214, +0.068 ns
     - +0.197, +0.036 ns
     - +0.196, +0.036 ns
   * - clock power, total power at tt (est.)
     - 27.4, 154.6 mW
     - 27.8, 155.0 mW
     - 27.8, 155.0 mW

The trunk rule now holds on every trunk net, from the clock pins down to the inputs of the clock gates and leaf inverters. Every trunk pin is reached by a via stack from met3, which costs about 0.1 ns of insertion over r23 and 0.02 ns of skew. Hold at ff fell from +0.068 to +0.036 ns and is met.

Not checked and open
--------------------

* The ``clk_pix`` skew over all registers and macro pins is 0.596 ns against the target of 0.5 ns. Three attempts missed it and the pending list keeps the row, with r21's 0.565 ns as the best figure. The port registers meet the sign-off limit at 0.346 ns.
* In r24, in the trial and in r25, the ECO round's first session stopped with DRT-1231 on the clock pin of ``ref_even/macro`` and needed its retry. In r25 the stopped session lasted 4 of the round's 18 routing minutes. Read on r25's routed database before the round, the pin is a met4 rectangle of 0.38 x 1.06 um at the macro's lower edge, and the held met3 wire of ``clk_pix_root`` runs 0.34 um above it along that edge, inside the 0.3 um spacing obstruction that the session draws. That is the likely thief of the pin's access, but the route stage's signal pass draws the same obstruction, drops the stored access points in the same way and routed the pin's net without the error, so we have not shown why only the round stops there.
* The power and the slacks through the SRAMs rest on their typical-only views and are estimates.
