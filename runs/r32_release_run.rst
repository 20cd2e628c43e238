Release run r32, trunk nets split at the clock transition limit
===============================================================

Release 1.6 from r31 breaks the SDC's clock-path transition limit of 0.40 ns at one pin. At ss, in both modes, ``clock_port_band0_macro_port0_buffer/A`` sees 0.4003 ns. The sign-off command's electrical check passed r31 at that pin on its own extraction, so nothing in our flow showed it. r32 lays release 1.6 out again with the tree stage held to that limit. The RTL is unchanged. We linked ``build/`` to an empty folder under ``/var/cache`` and ran ``make grt``, ``make route`` and ``make signoff SIGNOFF_ARGS="--record -j 14"``, then the sign-off command with ``--release`` and ``make handoff handoff-check``.

Cause
-----

The pin is the input of the port buffer of ``band0``'s port 0, one of five loads of the tap ``clock_trunk_clk_pix_0_1_0_0_0_1_tap``. The tree stage splits a clock net whose slowest load exceeds a limit on the placement estimate. That limit was 0.45 ns for trunk nets, above the grade's 0.40 ns. We built the tree once at r31's settings in this run's folder and read the slowest load of every clock net at ss on placement parasitics, with a one-off OpenSTA query that is not kept in the tree::

    CLOCKNET 0.4375 trunk clock_trunk_clk_pix_0_1_0_0_0_1_tap_net loads 5 worst clock_port_band0_macro_port0_buffer/A
    CLOCKNET 0.3765 trunk clock_trunk_clk_pix_1_1_1_1_1_1_tap_net loads 5 worst clock_port_ring_macro_port1_buffer/A

The net stood between the two limits and was never split. Routed on met3 and met4 at double width it came out about 9% under its estimate and still just over the limit.

Fixes
-----

* The tree stage takes its trunk limit from the grade, ``GRADE_CLOCK_TRANSITION``, 0.40 ns (b36c8d7). It split that tap net with four more copies, 81 against 77, and the trunk grew from 458 to 462 nets.
* The global route then sent ``fac1/macro_read_data[0]`` 370 um round ``fac1``. Its guides ran on met3 along the macro's top edge to its west corner and back. Two trunk nets run on met3 5 and 7 um above that edge there, and one of them turns up on met4 4 um beside the pin, so we take full met4 columns above the pin to be the cause. ``dout1[0]`` drove 70 fF against the SRAM view's 27.56 fF, and the first sign-off run failed its electrical check on that pin at every corner in both modes. Repair leaves macro pin nets alone. The ECO round now lists the macro output nets over their pin's limit on the extracted wires and routes each of them again on one box of guides a gcell beyond its pins (e2083e5). The net routed in 45 um.

Routed and extracted at ss, read with the same query on the ECO round's parasitics, the slowest clock pin is now ``clock_clone_19/A`` at 0.368 ns, on the tap's parent net, whose estimate was 0.385 ns. The pin that broke the limit sees 0.195 ns::

    CLOCKNET 0.3682 trunk clock_trunk_clk_pix_0_1_0_0_0_node_net loads 6 worst clock_clone_19/A
    CLOCKNET 0.3608 trunk clock_trunk_clk_pix_1_1_1_1_1_1_tap_net loads 5 worst clock_port_ring_macro_port1_buffer/A
    PIN clock_port_band0_macro_port0_buffer/A slew 0.195114

The estimate stood 4% above the routed slew on the two other nets near the limit. The margin that the trunk limit leaves is therefore between 4 and 9%, and 0.032 ns at the slowest pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r32
   * - trunk limit of the tree stage, placement estimate
     - 0.45 ns
     - 0.40 ns
   * - copies on slow clock nets, trunk nets
     - 77, 458
     - 81, 462
   * - slowest clock pin at ss, routed
     - 0.4003 ns, ``clock_port_band0_macro_port0_buffer/A``
     - 0.368 ns, ``clock_clone_19/A`` (ECO round's extraction)
   * - trunk route, signal route on 6 threads
     - 296 s, 1,438 s, 0 violations
     - 339 s, 1,646 s, 0 violations
   * - setup at ss and hold at ff, routed before the ECO round
     - -0.120 ns, +0.002 ns
     - +0.063 ns, -0.001 ns
   * - read data nets over their pin's capacitance limit
     - 0
     - 1 routed, 0 after the ECO round
   * - ECO round, routing sessions
     - 3 sessions, 2 antenna rounds
     - 4 sessions (one DRT-1231 retry), 2 antenna rounds
   * - sign-off setup at ss, hold at ff (est.)
     - +0.076 ns, +0.067 ns
     - +0.120 ns, +0.060 ns
   * - ``clk_pix`` insertion and skew at ss (figures script)
     - 2.81 to 3.35 ns, 0.538 ns
     - 2.85 to 3.43 ns, 0.584 ns
   * - ``clk_pix`` port registers from the mean at ss
     - 0.317 ns
     - 0.350 ns
   * - power at tt (est.), IR drop
     - 154.5 mW, 0.052%
     - 154.6 mW, 0.052%
   * - trunk report
     - 458 of 458 in rule
     - 461 of 462 in rule

The sign-off command judged the block with ``--record`` in ``make signoff`` at e2083e5, and then with ``--release`` on the same database::

    SIGNOFF PASS transom_nuc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS transom_nuc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks in ``make signoff`` ran, and each rejected its bad input. The scan shift went through 8 chains and 9,670 flops, the four-state run left no control output unknown, and the write-back check measured 11 and 12 cycles. ``make signoff`` still ended with an error, since the trunk report found one trunk net out of rule::

    clock_trunk_clk_pix_0_0_0_0_0_0_tap_net  met1:7.9 met2:27.8 met3:698.5 met4:545.9  pin access 15.8  19.9 um off met3/met4
    trunk nets 462, compliant 461, non-compliant 1

The route stage left it in rule. The ECO round's first antenna round gave it a diode beside ``clock_region_clk_pix_3_buffer``, so the net was no longer held and was routed again with the signal nets, and the router reached the two pins there through 15 um of met2 from a met3 trunk wire.

``make handoff handoff-check`` built the views on the same database and found the models within 0.001 ns of the block's own timing at ss and 0.000 ns at ff. Its copy of the trunk report lists the same net.

.. image:: r32_final.png
   :width: 480

r32's final database. The cells are grey and the nine SRAM macros pink.

Not done
--------

* One trunk net is out of our trunk rule, with 19.9 um on met1 and met2, as above. We did not rerun the ECO round to repair it.
* The ``clk_pix`` skew over all registers and macro pins is 0.584 ns against the target of 0.5 ns, 0.046 ns worse than r31, and stays pending. We did not trace which leaves the four extra copies moved.
* We did not run the electrical check that found r31's pin on r32. The 0.368 ns above is the ECO round's extraction read at ss against the SDC's limit, and the sign-off command's electrical check passes.
* The net-clearing retry of the ECO round again did not run.
* After the run, one comment of ``flow/clock_tree_post.tcl`` changed to give the margin measured here. The tree stage's inputs therefore differ from b36c8d7 at the head, and ``make`` at the head builds the tree stage and every stage after it again. We did not repeat r32 at the head.
* The register match proves 29,829 of 29,830 compare points, and ``vote.match_count[2]`` rests on 20,000 random cycles.
