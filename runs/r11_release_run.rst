Release run
===========

This is the run for release 1.0, made in a clean clone of the repository with an empty build folder. It started at commit 6d4f3c7 with ``make place``, so that the placement was ready when the new clock tree landed, and then ran ``make signoff SIGNOFF_ARGS="--record -j 12"``, ``make handoff`` and ``make handoff-check`` at the commits named below. Each stage restarts only when the content of its inputs changes, and none of synthesis, floorplan or placement changed after 6d4f3c7, so the make runs reused those three stages exactly as a single run at the last commit would have built them. Synthesis gave 35,990 logic cells, as in r09, and placement took about 40 minutes on 8 threads.

Three attempts stopped before the one recorded here.

* At commit f033b7b, the slow-net step of the clock tree copied the buffer beside ``clk_pix``. The copy hung on the port's own net, which then ran 1.5 mm into the die and reached 0.92 ns of slew at the port. The ECO round then stopped on that port in its list of slow nets (STA-0100). The step now leaves the port buffers alone (commit 80dc899), and the round looks a port up as a net (commit 1702a1f). We finished the round on that routed database in a folder of its own to test the fix. It sized 8 drivers of held macro pin nets and routed clean, but its result is not a release candidate.
* At commit 80dc899, global route stopped in antenna repair with GRT-0183, a heap underflow in the router's maze stage on ``clknet_5_4_0_clk_pix_regs``, right after it had dropped the trunk rule of another clock net for congestion. The trunk nets now lose their rule during antenna repair and take it back before detailed routing (commit 14ccee5).
* At commit 14ccee5, global route passed with no overflow and an estimated worst setup slack of -0.20 ns at ss, and the first detailed route reached no violation. The flow's own antenna rounds after it then stopped with DRT-1231 on ``ref_even/macro/addr1[6]``, a pin that had lost its access point. Those rounds cannot route a cell's nets again, so they are now skipped and the ECO round repairs antennas with the same five rounds, routing again the nets of any cell whose pin loses its access point (commit b993b02).

Each restart began at the stage whose inputs had changed: the clock tree for the first two, detailed routing for the third.
