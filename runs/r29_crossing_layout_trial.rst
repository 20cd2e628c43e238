Layout run r29, release 1.6's RTL
=================================

Release 1.6 repairs the parameter and status crossing after a reset of one domain, and takes the gain hold of release 1.5 into its RTL. We laid it out from its RTL with ``make final`` at the content of commit 84a92f6, with ``build/`` linked to an empty folder under ``/var/cache``. We stopped the run in the signal route, since global route had left setup failing by 1.86 ns.

Crossing repair
---------------

After ``rst_apb_n`` rises, ``apb_alive_q`` rises and ``apb_peer_down_q`` falls on one ``clk_apb`` edge. The pixel side then lowers ``pixel_peer_down_q`` and toggles ``status_request_q`` for its first status copy on one ``clk_pix`` edge. The two flags pass separate bits of the APB side's synchronizer. With a few hundred picoseconds between their wires the toggle could be seen a cycle before the flag, while ``apb_up`` was still low, and ``status_ack_q`` followed it without a take. That copy held the framing error and the vote done of the reset, so ``ERROR``, ``IRQ_STATUS[1]`` and ``IRQ_STATUS[0]`` stayed clear. ``status_send`` now also needs ``pixel_peer_down_q`` low, so the toggle trails the flag by a whole ``clk_pix`` period, and ``param_send`` needs ``apb_peer_down_q`` low for the same reason after a pixel reset (commit 91a7b43). The crossing paths are bounded to 6 ns, which leaves at least 6.36 ns between flag and toggle.

The bench with wire delays (``tests/crossing/``) then showed a second loss. The pixel side sees the APB reset only through its synchronizer, two or three ``clk_pix`` edges after ``rst_apb_n`` falls. A status copy sent in that window was dropped by the APB side, and since the send had cleared the sticky registers, an event of the first edge of the reset went with it. ``status_pending_q`` now marks a copy not yet acknowledged, and when the pixel side sees the APB side down with a copy pending, the copy's events return to the sticky registers (commit 84a92f6). A copy taken just before the reset is then reported twice, which touches events of the last 0.3 us before it.

.. list-table::
   :header-rows: 1

   * - Crossing source
     - Status lost, phases of 3,200
     - Parameter copy dropped, phases of 3,200
   * - release 1.5 (commit 0ff5c03)
     - 343
     - 366
   * - first copy held back only (91a7b43)
     - 87, all with the events on the first edge of the reset
     - 0
   * - release 1.6 (84a92f6)
     - 0
     - 0

The sign-off command's bench passed its 16 items, coverage 97.1% of lines and 95.4% of branches, and the mutant draw 28 of 30 general and 16 of 20 control mutants. The new general survivor is the status guard stuck at one, which only the bench with delays catches.

What the layout showed
----------------------

Synthesis counted 36,414 cells, against 35,990 for release 1.4. Placement left the worst setup path at -1.95 ns and the global route stage's repair at -1.72 ns, all on one cone::

    final |  13 |  65 |  16 |  0 |  45 | +0.0% | -1.718 | -158.5 | -10.6 | 10 | drift/difference_4\[19\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

We read the global route's database at ss with the grade's derates. Eleven endpoints failed, ten of them ``difference_4[11]`` to ``[20]`` in ``nuc_drift`` (worst -1.861 ns) and ``tau_digits[9]`` at -0.09 ns. Every other path met. The worst path runs from ``a2_pair[7]`` through 29 cells, nine of them buffers that repair had added for slew and wire length::

    drift/a2_pair[7]$_DFF_P_/CLK     3.787
    drift/difference_4[19]$_DFF_P_/D 16.811 data arrival
    -1.861 slack (VIOLATED)

Cause
-----

``nuc_drift`` has not changed since release 1.4, whose release run r25 met setup with +0.196 ns on the same cone. Its mapping did change. We timed the synthesized netlists at ss with the grade's derates and no wires, from ``a*_pair`` to ``difference_4``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Arrival (ns)
     - Slack (ns)
   * - release 1.4, block synthesis (commit 0ff5c03)
     - 9.314
     - +2.388
   * - release 1.5, the ECO's reference synthesis of the patched RTL
     - 12.075
     - -0.377
   * - release 1.6, r29's block synthesis
     - 12.075
     - -0.377
   * - release 1.6 with ``ID[15:8]`` at 2
     - 12.075
     - -0.377
   * - ``nuc_drift`` synthesized on its own
     - 10.095
     - +1.604

Units whose RTL did not change moved as well, the SAD columns by 472 cells, ``nuc_lms`` by 141 and ``nuc_motion_ctrl`` by 104. The block's synthesis keeps the hierarchy and maps each unit with ABC's delay script, whose result follows the names that the earlier passes give each node, and those names change with any unit elaborated before. Release 1.4's closure therefore rested on a mapping of the coefficient loop that any change of RTL could lose, and the gain hold did. Release 1.5 did not show it, since its ECO kept release 1.4's placed cells.

The synthesis stage now maps ``nuc_drift`` as a design of its own and puts it in place of the block's module after checking the ports (commits ed64660 and 38d26a3). Its mapping then depends on its own RTL alone. Run r30 builds the block with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25, release 1.4
     - r29
   * - cells at synthesis
     - 35,990
     - 36,414
   * - ``a*_pair`` to ``difference_4`` at synthesis, ss derated
     - 9.314 ns
     - 12.075 ns
   * - worst setup after global route repair
     - not recorded
     - -1.718 ns (repair), -1.861 ns (our reading)
   * - worst setup, routed and repaired
     - +0.196 ns
     - not reached

Not done: the run stopped in its signal route, so no routed, extracted or signed-off figure exists for it. The trunk route had left one violation for the signal route to clear, which we did not follow up. A CTS-stage report showed ``pipeline_enable`` driving 270 clock gate copies from one ``nand4_1`` at 52 ns of slew before the global route's repair buffered it, which we did not compare with r25.
