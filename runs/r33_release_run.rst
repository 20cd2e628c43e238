Release run r33, trunk nets kept on met3 and met4 through the ECO round
=======================================================================

r32 laid release 1.6 out with the trunk nets split at the grade's clock transition limit, but its ECO round left one trunk net with 19.9 um on met1 and met2, and its stages ran at three commits. r33 lays release 1.6 out again with one ``make signoff SIGNOFF_ARGS="--record -j 14"`` in a fresh clone of commit e3dbe1d, with ``build/`` linked to an empty folder under ``/var/cache``. The RTL is unchanged. Beside it, r34 tried a second balance of the clock tree for the skew and stopped at global route.

Cause
-----

The ECO round's first antenna round gave ``clock_trunk_clk_pix_0_0_0_0_0_0_tap_net`` a diode beside ``clock_region_clk_pix_3_buffer``, and antenna repair destroyed the net's wire. A routing session held as special nets only the trunk nets whose wire was intact, so the net went to the detailed router with the signal nets and the full layer range. The router reached the region inverter and the diode through 15 um of met2 from a met3 trunk wire. Any step of the round that clears a trunk net's wire had the same outcome, the clearing of a cell's nets after DRT-1231 and of the nets named in violations among them.

Fix
---

Each routing session of the ECO round now runs in two OpenROAD sessions (e3dbe1d).

* The trunk phase repairs antennas and clears wires as before, then lists every trunk net without a wire. If there is one, it lifts the net's met1 and met2 guides outside its pin gcells, holds every intact trunk net as a special net with its spacing drawn around it, sets aside the guides of the other unrouted nets, and routes with the signal range narrowed to met3 and met4, as the route stage's trunk pass does. Routed signal nets keep their wires.
* The signal phase reads that result, holds every trunk net, and stops with an error if any trunk net is still without a wire. It then routes the signal nets as before.

We tried the change first on r32's own database after the round's first route, with its first antenna round. The trunk phase found the one net, and its route left one violation, met3 spacing against the obstruction drawn around ``clock_region_clk_pix_3_buffer``'s output net. That inverter is a ``clkinv_2``, whose input and output via stacks cannot stand the rule's double spacing apart. The shapes themselves keep the layer's own spacing, which the router checks against the held nets. The signal phase then routed with no violation, and the trunk report on the result passed all 462 trunk nets::

    clock_trunk_clk_pix_0_0_0_0_0_0_tap_net  met3:724.4 met4:572.2  met3:0.60 met4:0.60  0.0  yes
    trunk nets 462, compliant 462, non-compliant 0

The session took 731 s against about 600 s in r32.

r33
---

The run took 2 h 46 min. It reached the GDS after 2 h 9 min, with the route passes on 6 threads and the ECO round on 7. The sign-off command took 24 minutes with ``-j 14`` and our own scripts 11. Up to the ECO round's third routing session r33 gave r32's figures, with the same stop of the first session on ``vote/vote_done$_DFF_PN0_/RESET_B``, the same retry and the same 56 nets over the antenna rule. Its trunk phase then found the same net without a wire and routed it on met3 and met4. It left the same single violation against the obstruction at ``clock_region_clk_pix_3_buffer``, and its signal phase ended with none. The round took 30 minutes.

``make signoff`` ended without an error::

    SIGNOFF PASS transom_nuc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    trunk nets 462, compliant 462, non-compliant 0
    leaf nets 1773, on a non-default rule 0
    PASS: 8 chains, 9670 flops, every bit out as it went in
    PASS: no control output unknown after reset, 5 register reads known

The lock group was not applicable there, since the command found no reference copy of the locked limits beside the fresh clone. We therefore ran the command once more with ``--release`` on the same database from the project's own checkout, with ``build/`` linked to r33's folder::

    SIGNOFF PASS transom_nuc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff handoff-check`` then built the hand-off views in the clone and found the models within 0.001 ns of the block's own timing at ss and 0.000 ns at ff. Its copy of the trunk report passes all 462 trunk nets.

The slowest clock pin at ss, read on the sign-off command's own ss extraction with the SDC of each mode, is the same in both modes::

    MODE func clock input pins 11953
    SLOWEST 0.3682 clock_clone_19/A clock_trunk_clk_pix_0_1_0_0_0_node_net
    MODE shift clock input pins 11953
    SLOWEST 0.3682 clock_clone_19/A clock_trunk_clk_pix_0_1_0_0_0_node_net

That is 0.032 ns under the grade's 0.40 ns. The query is a one-off OpenSTA script and is not kept in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - r33
   * - commits
     - b36c8d7, ab5d9e9, e2083e5
     - e3dbe1d
   * - trunk nets lost in the ECO round, routed again on met3 and met4
     - 1, routed with the signal nets
     - 1, routed in the trunk phase
   * - trunk report
     - 461 of 462 in rule
     - 462 of 462 in rule
   * - ``make signoff``
     - error (trunk report)
     - passed
   * - setup at ss, hold at ff, sign-off (est.)
     - +0.120 ns, +0.060 ns
     - +0.121 ns, +0.060 ns
   * - data slew at ss, worst
     - 0.418 ns
     - 0.418 ns
   * - slowest clock pin at ss, both modes
     - 0.368 ns, ``clock_clone_19/A``
     - 0.368 ns, ``clock_clone_19/A``
   * - clock slew at tt, worst
     - 113.5 ps
     - 113.5 ps
   * - ``clk_pix`` insertion and skew at ss (figures script)
     - 2.85 to 3.43 ns, 0.584 ns
     - 2.85 to 3.43 ns, 0.584 ns
   * - macro pins from the register mean at ss
     - -0.150 to +0.267 ns
     - -0.153 to +0.266 ns
   * - ``clk_pix`` port registers from the mean at ss
     - 0.350 ns
     - 0.349 ns
   * - power at tt (est.), IR drop
     - 154.6 mW, 0.052%
     - 154.6 mW, 0.052%
   * - global route overflow, routing violations
     - 19, 0
     - 19, 0

.. image:: r33_final.png
   :width: 480

r33's final database. The cells are grey and the nine SRAM macros pink.

Skew
----

The skew is r32's, since the tree is r32's. We traced it on r32's final database and on its tree stage's result. Grouped by the 64 tap inverters of ``clk_pix``, the routed mean arrivals of the registers below each tap spread over 0.50 ns at ss, and on the placement estimate after the tree stage over 0.49 ns, with a correlation of 0.83 between the two. The estimate's skew was 0.617 ns. The latest registers hang on the ``ref_even`` port leaves and on leaves 68 to 78, all below tap ``clock_trunk_clk_pix_0_1_0_0_0_0_tap``. The earliest hang below the taps ``clock_trunk_clk_pix_1_0_1_0_0_*``. The tap inputs themselves spread over 0.29 ns on the estimate, so the trunk carries about half of the skew and the stages below the taps the rest.

The tree's balance sizes the early children of each driver down to its latest child, from the leaves up, before the tree stage splits its slow nets and moves registers. In r32's tree stage, the ``ref_even`` port leaves that the balance had weakened to ``clkbuf_8`` and ``clkbuf_4`` came out the latest sinks of the whole tree after those steps, at 3.64 ns against a mean of 3.31 ns.

r34 (15a12e7) therefore put every clock cell back to the largest size of its family after the splits, and ran the balance again on the finished tree. On r32's placement the tree stage then gave 0.499 ns on the placement estimate, insertion 3.047 to 3.546 ns, with no clock net over its limit. r34 ran as one ``make signoff`` in a fresh clone of 15a12e7, beside r33. Its global route stopped in the incremental route after the first repair::

    [ERROR GRT-0183] Net registers/_281_: heap underflow during 3D maze routing.

This is a fault of the installed global router, which stops on a net for which its 3D maze search runs out of candidates. Newer versions of the router restore the net's old route and go on. The second balance is therefore taken out again (6d6f487), so that the head builds r33, and the skew stays pending at r33's 0.584 ns with r31's 0.538 ns as the best figure.

To learn what the second balance gives once routed, the trial r35 took r34's tree stage and ran the global route stage with one local change, not committed. After the first repair it routes the whole block again in place of the incremental route that stopped. Global route then ended with 10 overflows and -0.01 ns of setup, and the trunk and signal routes with no violation. We extracted r35's routed database and r33's routed database before its ECO round with the kit's max rules, and read both with the figures script at ss::

    r33 routed  clk_pix_slow_insertion_min 3.017 ns  max 3.654 ns  skew 0.637 ns
    r35 routed  clk_pix_slow_insertion_min 2.970 ns  max 3.556 ns  skew 0.586 ns

The second balance thus takes 0.051 ns off the routed skew, against 0.118 ns on the placement estimate. On the final extraction, where r33 gives 0.584 ns, that would put it near r31's 0.538 ns and still over 0.5 ns. r35 ran no ECO round and no sign-off.

Not done
--------

* The ``clk_pix`` skew misses 0.5 ns and the 0.538 ns of r31. The second balance was routed only in the trial r35, with an uncommitted change to global route, and was not taken through the ECO round or sign-off.
* The trunk phase leaves a pin of a ``clkinv_2`` region inverter closer than the rule's double spacing to the inverter's own output net, as above. Our trunk report checks the layers and the width of each trunk net, not its spacing, and the sign-off command's DRC passes.
* The ECO round's net-clearing retry and its whole-block route again did not run, nor did a trunk phase after a cell's nets were cleared.
* The register match proves 29,829 of 29,830 compare points, and ``vote.match_count[2]`` rests on 20,000 random cycles.
