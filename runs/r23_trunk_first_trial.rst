Trunk-first route trial on r23
==============================

The grade wants every trunk net on met3 and met4 beyond pin access, at double width and spacing. In r23, as in every run before it, the detailed router left 317 of the 454 trunk nets below the clock ports with wire on met1 and met2, mostly short jogs off their met3 and met4 guides. The global guides are right. The router routes the trunk nets together with some 47,000 signal nets, on every layer, and it has no layer range for a single net.

We therefore routed the trunk nets first, alone, and then every signal net around them, on r23's global route (``build/transom_nuc/5_1_grt.odb``). ``make trunk-first`` (commit ae041cb) ran both passes into ``build/transom_nuc/trunk_first/`` on 6 threads. The route stage now calls the same scripts, and the trunk report judges the result.

* The first pass (``flow/trunk_route.tcl``) keeps the signal nets' guides in a file, clears them, narrows the signal range to met3 and met4 and routes the 456 trunk nets. Each trunk pin is then reached by a via stack from met3.
* The second pass (``flow/signal_route.tcl``) restores the signal guides and holds the trunk nets while it routes the signal nets on met1 to met4. Each trunk net becomes a special net for the pass, with every wire shape as a special box at its real size, and its wire and guides wait aside in the session. The rule's extra spacing around the held met3 and met4 shapes is drawn as routing obstructions 0.3 um wide, since the router applies a rule's spacing only to the wires it routes. The trunk nets get their wire and guides back before the database is written (``flow/trunk_hold.tcl``).

Why a plain second pass fails
-----------------------------

An earlier trial on r20 ran the second pass as a plain ``detailed_route`` and stopped after one iteration at 17,038 violations. That count alone proves nothing, since the flow's own route of r23 starts at 31,489. Run to its end on r23, the plain pass did converge, but by routing the trunk nets again. The router reads a net's own wire back at the layer's default width, because it skips the rule of each path, so a trunk wire seems to touch itself, and the router rips it up and routes it on every signal layer. The plain pass left 391 of 456 trunk nets out of rule, worse than the flow's 306, and moved 36 mm of trunk wire onto met1 and met2. A check of the held result read as it stands gives 1,223 markers of trunk nets against their own shapes for the same reason.

Holding the trunk nets as special nets from the database crashed at the end of the route (signal 11 in ``dbITerm::setAccessPoint``). The router keeps the access points it read for the pins of special nets and writes them back through stale pointers. Dropping every stored access point before the route, as a session read from DEF would have none, removed the crash.

Results
-------

::

    Trunk route took 257 s, 0 violations
    [INFO DRT-0199]   Number of violations = 0.
    trunk nets 456, compliant 456, non-compliant 0

The second pass converged in ten iterations, 31,829, 13,428, 12,319, 1,973, 351, 92, 36, 27, 27 and 0 violations, against 13 iterations for the flow's own route. Of the 92 markers at its sixth iteration none was on a trunk net. Three runs from the same global route on 6 threads gave the same count at every iteration.

Without the spacing obstructions the second pass also ended clean, in 14 iterations, and all 456 trunk nets stayed in rule. But 3,142 signal shapes then stood within 0.6 um of a trunk shape on met3 and met4, the nearest at 0.311 um, and the router reported none of them. The obstructions are what keeps the rule's double spacing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's detailed route of r23
     - Trunk-first route
   * - violations at the end
     - 0
     - 0
   * - trunk nets in rule (own check)
     - 150 of 456
     - 456 of 456
   * - trunk wire on li1 to met2
     - present on 306 nets
     - none
   * - signal wire within 0.6 um of a trunk shape on met3 and met4
     - not measured
     - none
   * - nets with antenna violations (``check_antennas``, before repair)
     - 40, two of them trunk nets
     - 44, one of them a trunk net
   * - run time
     - 22 min on 8 threads
     - 29 min on 6 threads (4 and 24 min)

The trunk report of the flow's route here is taken before the ECO round, so it differs from r23's final figure of 319 out of rule. A design-rule check of both databases in OpenROAD, with the trunk nets held so that their width reads right, gives the same 133 li1 markers inside cells on each, which belong to that check and not to either route.

Not done and open
-----------------

* At the time of this trial the route was not in the flow. The ECO round cleared the wire of every net with a rule before it routes (``flow/eco_route_session.tcl``), which would have undone the first pass. Run r24 holds them in the ECO round as well (``runs/r24_trunk_first_run.rst``).
* Neither sign-off nor the KLayout deck has judged the trunk-first result, which has no ECO round, antenna repair or fill. Its clock timing was not measured.
