Release run r23
===============

r22 built our own clock tree and failed sign-off only on data slew at 13 pins of one net. The ECO round had buffered a slow net of the motion estimator's band logic, ``band/_292_``, whose loads stand about 800 um from its ``nand2_8`` driver, and it placed the one ``buf_4`` at the driver, as it did for every such net. The buffer then drove 837 um of wire, antenna repair put eleven diodes on it, and its load saw 0.82 ns at ss against the limit of 0.75 ns.

The fix (commit 9b8ea09) gives such a net a chain of buffers. The first stands at the driver as before, and one more follows every 300 um along the way to the centre of the loads. A ``buf_4`` at ss drives 300 um of met1 and met2 and a few loads at about 0.3 ns, which leaves room for the diodes that antenna repair may add. Nets whose loads lie within 300 um keep their single buffer at the driver. Nothing else changed since r22.

We ran ``make signoff`` from the project's own checkout, with ``build/`` linked to an empty folder under ``/var/cache``, so every stage was built again from synthesis on 8 threads. The stages before the ECO round repeated r22 exactly, with the same 35,990 logic cells, the same tree stage lines and the same 9 edges of overflow after global route::

    clock_trunk_clk_pix: 293 loads below 6 levels, port path 1686 um with 2 repeaters, sky130_fd_sc_hd__clkinv_16 at the port
    clk_pix: 544 clock cells resized to balance their siblings, latest sink 3.840 ns
    Trunk rule on 452 nets, default rule on 1691 leaf nets
    [INFO DRT-0199]   Number of violations = 0.

The ECO round buffered twelve nets. Ten have their loads within 25 um of the driver and kept one buffer. A net of the drift unit, 312 um long, took two, and the band net three::

    Buffered the 12 loads of band/_292_ (2.993 ns, 794 um away) behind sky130_fd_sc_hd__nand2_8 with 3 buffers
    Buffered the 1 loads of drift/net11650 (0.647 ns, 312 um away) behind sky130_fd_sc_hd__clkbuf_16 with 2 buffers
    ECO before slow setup_wns 0.240 hold_wns 0.255 hold_endpoints 0 slew_violators 54 capacitance_violators 0
    ECO before fast setup_wns 4.606 hold_wns -0.019 hold_endpoints 4 slew_violators 13 capacitance_violators 0
    ECO after  slow setup_wns 0.214 hold_wns 0.305 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  fast setup_wns 4.604 hold_wns 0.068 hold_endpoints 0 slew_violators 0 capacitance_violators 0

The build took 2 hours 3 minutes to GDS, with 33 minutes of global route and 22 of detailed route.

.. image:: r23_final.png
   :width: 480

The routed block of r23. The pink boxes are the nine SRAM macros.

Sign-off
--------

The command was first run with ``--record``, which wrote ``runs/signoff.csv`` (commit 58664a3), and then with ``--release`` on the same database, which compares the figures with that record::

    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS transom_nuc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS transom_nuc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock group passed, since the run was made in the project's own folder. The worst data slew at ss is now 0.421 ns, on ``fac0/macro/addr0[8]``, and the worst clock pin sees 111 ps at tt.

Our own checks after it::

    trunk nets 456, compliant 137, non-compliant 319
    PASS: 8 chains, 9667 flops, every bit out as it went in
    PASS: no control output unknown after reset, 5 register reads known
    PASS write-back check accepts build/transom_nuc/6_final.odb
    handoff_check: largest difference 0.001 ns, tolerance 0.010 ns

Each also rejected its bad input. The trunk report fails, so ``make signoff`` ended with an error, as in every run. We then ran ``make handoff handoff-check`` on the same database. After the release run we added a timing model at ff (commit 01bbdd0) and built the views again from the same database. Both models agree with the block to 0.001 ns at their own corner, and the ss model given under the ff model's names was rejected with a difference of 3.128 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20, release 1.2
     - r22
     - r23, release 1.3
   * - sign-off
     - PASS
     - FAIL, data slew on one net
     - PASS, release bars included
   * - ``clk_pix`` insertion at ss (figures script)
     - 6.40 to 7.58 ns
     - 2.64 to 3.22 ns
     - 2.63 to 3.21 ns
   * - ``clk_pix`` skew at ss (figures script)
     - 1.18 ns
     - 0.575 ns
     - 0.576 ns
   * - port skew at ss (sign-off)
     - 0.463 ns
     - 0.332 ns
     - 0.332 ns
   * - worst data slew at ss
     - 0.455 ns
     - 0.820 ns
     - 0.421 ns
   * - clock pin slew at tt
     - 128 ps
     - 111 ps
     - 111 ps
   * - setup ``func`` at ss, hold at ff (est.)
     - +0.168, +0.062 ns
     - +0.210, +0.068 ns
     - +0.214, +0.068 ns
   * - clock power, total power at tt (est.)
     - 32.5, 160.2 mW
     - 27.4, 154.6 mW
     - 27.4, 154.6 mW
   * - trunk nets out of rule (own check)
     - 285 of 586
     - 317 of 456
     - 319 of 456

Seen from the pins, the shorter tree moves every port figure by about 4 ns. The model's ``s_raw_tdata[0]`` setup went from -2.396 ns in r20 to +0.332 ns, and its hold from 5.452 to 1.669 ns, and ``m_pix_tdata[13]`` now leaves 4.59 ns after the clock pin at worst, against 8.65 ns.

Not checked and open
--------------------

* The trunk report still fails. The detailed router leaves the trunk guides for short jogs on met1 and met2, and the trunk-first route is not in the flow. The pending list keeps the row.
* The ``clk_pix`` skew over all registers and macro pins is 0.576 ns against the target of 0.5 ns. Three attempts missed it and the pending list keeps the row, with r21's 0.565 ns as the best figure. The port registers meet the sign-off limit at 0.332 ns.
* The power and the slacks through the SRAMs rest on their typical-only views and are estimates.
