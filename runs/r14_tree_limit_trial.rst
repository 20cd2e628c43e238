Tree trial with a tighter trunk limit
=====================================

The two slow trunk nets of r12 are left over from the tree step's split of slow clock nets, which ran its four rounds and ended with 15 clock nets over the 0.45 ns trunk limit on placement parasitics. We tried two changes on r12's placement in working copies of commit 855fc14 and judged each on the tree step's result before global routing. The first was a trunk limit of 0.30 ns.

.. list-table::
   :header-rows: 1

   * - Figure, ss, placement parasitics
     - r12, limit 0.45 ns
     - trial, limit 0.30 ns
   * - nets split in rounds 1 to 4
     - 19, 37, 70, 74
     - 52, 103, 184, 156
   * - clock buffers added
     - 200
     - 495
   * - clock nets over 0.45 ns when the step ends
     - 15
     - 20
   * - worst clock net
     - 0.766 ns, ``clknet_5_31_0_clk_pix_regs``
     - 0.816 ns, ``clknet_4_4_1_clk_pix_regs``

Each copy hangs on the same input net as the buffer it copies, so every split adds a load to the net above, and the rounds grow instead of dying out. A tighter limit only splits more. We stopped the trial before global routing.

A second trial kept the 0.45 ns limit and allowed twelve rounds in place of four. The step then split 19, 37, 70, 74, 20, 5 and 1 nets and stopped in its eighth round with none left over its limit, after 226 buffers. In a session of our own on the same database, with the ss Liberty alone and placement parasitics, 16 clock nets still measured over 0.45 ns, worst ``clknet_4_4_1_clk_pix_regs`` at 0.815 ns. The step's own measure, taken in the tree session with both corners loaded and before the final repair and legalization, disagrees with ours, and finding why is the next step.

Not checked: global route, timing and the port skew of either trial.
