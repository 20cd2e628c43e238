Release run
===========

This is the run for release 1.0, made in a clean clone of the repository with an empty build folder. It started at commit 6d4f3c7 with ``make place``, so that the placement was ready when the new clock tree landed, and then ran ``make signoff SIGNOFF_ARGS="--record -j 12"``, ``make handoff`` and ``make handoff-check`` at the commits named below. Each stage restarts only when the content of its inputs changes, and none of synthesis, floorplan or placement changed after 6d4f3c7, so the make runs reused those three stages exactly as a single run at the last commit would have built them. Synthesis gave 35,990 logic cells, as in r09, and placement took about 40 minutes on 8 threads.

The run stopped four times, and it has not reached GDS.

* At commit f033b7b, the slow-net step of the clock tree copied the buffer beside ``clk_pix``. The copy hung on the port's own net, which then ran 1.5 mm into the die and reached 0.92 ns of slew at the port. The ECO round then stopped on that port in its list of slow nets (STA-0100). The step now leaves the port buffers alone (commit 80dc899), and the round looks a port up as a net (commit 1702a1f). We finished the round on that routed database in a folder of its own to test the fix. It sized 8 drivers of held macro pin nets and routed clean, but its result is not a release candidate.
* At commit 80dc899, global route stopped in antenna repair with GRT-0183, a heap underflow in the router's maze stage on ``clknet_5_4_0_clk_pix_regs``, right after it had dropped the trunk rule of another clock net for congestion. The trunk nets now lose their rule during antenna repair and take it back before detailed routing (commit 14ccee5).
* At commit 14ccee5, global route passed with no overflow and an estimated worst setup slack of -0.20 ns at ss, and the first detailed route reached no violation. The flow's own antenna rounds after it then stopped with DRT-1231 on ``ref_even/macro/addr1[6]``, a pin that had lost its access point. Those rounds cannot route a cell's nets again, so they are now skipped and the ECO round repairs antennas with the same five rounds, routing again the nets of any cell whose pin loses its access point (commit b993b02).
* At commit b993b02, detailed routing reached no violation in 41 minutes on 8 threads, and the ECO round ran on 12 threads. It then stopped with 11,064 routing violations left (below).

Each restart began at the stage whose inputs had changed: the clock tree for the first two, detailed routing for the third.

The clock tree
--------------

The tree of the last attempt (commit 80dc899 onwards, unchanged since) added 200 clock buffers in the slow-net step and moved 7 port registers to leaves nearer the mean. Our own figures on its placement parasitics, from a session with the ss or the tt Liberty alone and the sign-off constraints in ``func``, were as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 tree
     - r11 tree
   * - ``clk_pix`` registers' insertion at ss (ns)
     - 1.45 ns spread
     - 6.86 to 8.35, mean 7.34
   * - port registers over 0.5 ns from the mean, ss
     - 240, worst 1.01 ns
     - 0 of 1,774, worst 0.445 ns
   * - port registers over 0.5 ns from the mean, tt
     -
     - 0, worst 0.277 ns
   * - clock pins over 150 ps, tt
     - 486
     - 0, worst 134 ps

On the routed and ECO-repaired database of the first attempt (max-RC extraction, tt Liberty), no clock pin was over 150 ps (worst 138 ps). Its port skew is not comparable, because the copied port buffer had moved half of the tree.

The ECO round
-------------

The round's own figures on our extraction of the routed database (sign-off rules, the grade's derates)::

    ECO before slow setup_wns -0.227 hold_wns 0.144 hold_endpoints 0 slew_violators 64 capacitance_violators 0
    ECO before fast setup_wns 4.165 hold_wns -0.037 hold_endpoints 13 slew_violators 2 capacitance_violators 0
    ECO repair slow setup_wns 0.194 hold_wns 0.186 hold_endpoints 0 slew_violators 30 capacitance_violators 0
    ECO repair fast setup_wns 4.080 hold_wns 0.031 hold_endpoints 0 slew_violators 0 capacitance_violators 0

The repair sized 9 drivers of held macro pin nets, inserted 11 hold buffers and touched 268 nets. Its detailed route stopped three times with DRT-1231 (on ``registers/lms[15]/RESET_B``, ``crossing/staged_tau[0]/RESET_B`` and ``ref_even/macro/addr1[6]``), and each time the round removed the wires of that cell's nets and started the route again, as it should. The last route then began with 11,154 violations and held at 11,064 through its iterations, which took no time, so the router did not work on them. The report (``5_eco_drc.rpt``) gives 7,567 metal spacing violations and 3,266 shorts, 7,912 of them on met3 and most on trunk nets such as ``clknet_4_4_1_clk_pix_regs`` and ``clk_pix_root``. 7,150 of the spacing violations name a single net, a trunk net against its own shapes, in 0.6 x 0.38 um boxes along its met3 wire. The trunk nets carry the double-spacing rule, so the router seems to judge the wires it read back from the database against that rule as if they were another net's. We have not confirmed this, nor found why the router left them alone. The round on the first attempt's database routed clean four times and never stopped with DRT-1231. Here the violations appeared in the first route after three such restarts within one session, so the restart is the first suspect: the router may keep shapes of the route that stopped. The next step is to restart the route in a fresh session, from a database written after the wires are removed. The same round on the first attempt's database routed clean, and that database had been through the flow's own antenna rounds and never had the trunk rule taken off in global route.

Not done: GDS, the sign-off command, the netlist simulations, the figures and the hand-off views. The figures of r09 stand as the block's last sign-off.

.. image:: r11_routed.png
   :width: 480

The picture shows the routed database before the ECO round.
