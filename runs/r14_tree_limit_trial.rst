Tree trial with a tighter trunk limit
=====================================

The two slow trunk nets of r12 are left over from the tree step's split of slow clock nets, which ran its four rounds and ended with 15 clock nets over the 0.45 ns trunk limit on placement parasitics. We tried the obvious change, a trunk limit of 0.30 ns, on r12's placement in a working copy of commit 855fc14, and judged it on the tree step's result before global routing.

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

Each copy hangs on the same input net as the buffer it copies, so every split adds a load to the net above, and the rounds grow instead of dying out. A tighter limit only splits more. We stopped the trial before global routing. The next attempt should check every clock net again after the last round and split until none is over the limit, and put the copy where it adds the least wire to the net above.

Not checked: global route, timing and the port skew of the trial.
