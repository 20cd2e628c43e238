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

The repair sized 9 drivers of held macro pin nets, inserted 11 hold buffers and touched 268 nets. Its detailed route stopped three times with DRT-1231 (on ``registers/lms[15]/RESET_B``, ``crossing/staged_tau[0]/RESET_B`` and ``ref_even/macro/addr1[6]``), and each time the round removed the wires of that cell's nets and started the route again in the same session. The last route then began with 11,154 violations and held at 11,064 through its iterations, which took no time. The report gives 7,567 metal spacing violations and 3,266 shorts, 7,912 of them on met3 and most on trunk nets, 7,150 of them a trunk net against its own shapes.

Cause
-----

We found three faults, all in the detailed router's handling of a database that it has routed before. We tested each on this run's routed databases with the routing step of the ECO round alone, in sessions of 4 threads.

* A second ``detailed_route`` in one session does not read the design again. It kept the wires and markers of the attempt that stopped, so each restart added the same violations once more (1,368, then 2,468, then 3,856 at the same point of the first iteration).
* The router misreads the trunk wires that it wrote itself. On the ECO's first routed result, a route in a new session with nothing changed began with 1,609 violations (1,135 met3 spacing, 470 minimum area on met3 and met4). An antenna round on the same database ended with DRT-0206, with more than 60 trunk and leaf clock nets reported open. With the wires of the nets that carry a non-default rule removed before the route, the same route came back to no violation in four iterations, and the antenna round took the antenna nets from 61 to 1 with no violation.
* DRT-1231 comes from pins that reach a few tens of nanometres past a line of the router's 6.9 um grid. ``registers/lms[15]/RESET_B`` ends 0.055 um past the line at x = 531.3 um, and ``ref_even/macro/addr1[6]`` 0.10 um past the line at y = 1,145.4 um. These lines are boundaries of the router's work regions in its first and second iterations (every seventh grid line, shifted by two in the second). The region beyond the line takes the pin but holds none of its access points. The original route never had to route those nets there. An ECO or an antenna round does, and the router stops. Removing the cell's nets and routing again in a new session got past each of them.

The round now routes in sessions of its own (``flow/eco_route.tcl``, commits 841da98 to 2e9d35b). Each session reads the database from disk, repairs antennas first when it is an antenna round, removes the wires of the trunk nets and of any cell named by an earlier DRT-1231, and routes. A DRT-1231 starts the session again from the same input with that cell added. After five such starts, or if a route leaves violations, the whole block is routed again on the round's guides. The release run continues as r12, a new clean clone. Its placement, clock tree and detailed route came out byte for byte as in r11.

Not done: GDS, the sign-off command, the netlist simulations, the figures and the hand-off views. The figures of r09 stand as the block's last sign-off.

.. image:: r11_routed.png
   :width: 480

The picture shows the routed database before the ECO round.
