Clock tree and ECO trials on r09
================================

These trials started from the databases of r09 (commit b2b3bbd, RTL of fea89bb) to find the causes of its clock-tree misses and to bring the routed ECO round back into the sign-off path. Each clock-tree trial restarted from the r09 placement and stopped after the tree, and was judged on placement parasitics. The ECO trial ran on the r09 routed database with the round of commit 6d4f3c7. The machine that held these runs was replaced during the ECO trial's detailed routing, so its logs are lost. The figures below were read off the logs while the runs went on, and no report lines can be quoted.

Causes found
------------

We traced the late registers of r09 back through the tree at ss.

* The trunk buffers drove 0.56 to 0.65 pF at about 0.9 ns of slew, since the tree builder placed no buffer along its long trunk segments.
* One bottom-level trunk net drove twelve leaf buffers over 400 um in the sparse region above the left macros (x 250 to 880 um, y 1,150 to 1,260 um). Its registers arrived 0.8 ns after the mean.
* The input leaf of each macro port carried up to 46 flops over 450 um, driven from one clkbuf_16. Those leaves held most of the 486 clock pins over 150 ps at tt.
* The port-register step found its registers by walking four cells from each port, and missed most of those that sign-off counts, which are all registers joined to a port by a timing path.

Clock-tree trials
-----------------

Each trial changed one or two things against the r09 tree. The skew figure counts ``clk_pix`` port registers more than 0.5 ns from the mean arrival at ss, and the slew figure counts clock pins over 150 ps at tt.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port registers over 0.5 ns, ss
     - Worst (ns)
     - Clock pins over 150 ps, tt
   * - r09 tree
     - none
     - 240
     - 1.01
     - 486
   * - A
     - trunk buffer every 100 um
     - 4
     - 0.794
     - 49
   * - B
     - trunk buffer every 200 um
     - worse than A on both counts, figures not kept
     -
     -
   * - A2
     - A, port leaves cut by a dozen within 150 um, port registers by timing path, 300 um reach
     - 2
     -
     - 24
   * - C2
     - A2, slow clock nets split at 0.2 ns leaf and 0.45 ns trunk slew at ss, final setup and hold repair
     - 0
     - 0.382
     - 0 (worst 147 ps)

C2 added 188 clock buffers in the split step and ended with setup at +0.03 ns and hold at +0.03 ns in the flow's estimate. Its mean insertion delay was 7.75 ns at ss. We take C2 into the flow with the leaf limit lowered to 0.17 ns, since routed leaf wires come out slower than their placement estimate. A trial of that setting (C3) had not finished when the machine was replaced, so the release run is its first test.

ECO trial
---------

The round's own figures on our extraction of the r09 routed database were as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round
     - After repair, before rerouting
   * - worst setup slack, ss (ns)
     - +0.125
     - +0.125
   * - worst hold slack, ss (ns)
     - -0.070 (1 endpoint)
     - +0.244
   * - worst hold slack, ff (ns)
     - -0.073 (24 endpoints)
     - +0.030
   * - pins over the slew limit, ss
     - 109
     - 61

The repair touched 333 nets, none of which lost a routed wire, and the two clock port nets were routed afresh as the round now does. The 61 pins left were inputs of clock buffers on trunk nets near 1.0 ns, which the new tree removes, the address and mask pins of macros near 0.43 ns, whose nets the round holds, and antenna diodes. The round now sizes up the flop that drives a held macro pin net over the limit.

Not run: detailed routing of the ECO trial did not finish, and no trial here went through the sign-off command. The C3 setting and the sizing of held drivers are first tried in the release run.
