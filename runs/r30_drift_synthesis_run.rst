Layout run r30, nuc_drift synthesized on its own
================================================

r29 showed that the block's synthesis mapped ``nuc_drift`` 2.8 ns slower with the gain hold in the RTL, although the unit's own RTL had not changed. r30 lays release 1.6 out again with the unit synthesized as a design of its own and put into the block's netlist after a port check (commits ed64660 and 38d26a3). We ran ``make final`` from the project's own checkout at 38d26a3, with ``build/`` linked to an empty folder under ``/var/cache``. The later commits up to the stop changed documents only.

Timing
------

The cone from ``a*_pair`` to ``difference_4`` takes 10.10 ns at synthesis (ss, derated, no wires), against 12.08 ns in r29 and 9.31 ns in release 1.4. The block counts 36,291 cells. From placement on, the coefficient loop behaves as in release 1.4::

    detailed place report_wns   wns max 0.00   (r29 -1.95)
    global route repair  final ... 0.006 ... drift/out_corrected\[6\]$_DFF_P_/D
    ECO before slow setup_wns -0.112 hold_wns 0.208 hold_endpoints 0 slew_violators 31
    ECO before fast setup_wns 4.494 hold_wns 0.002 hold_endpoints 0 slew_violators 19

We read the placed database at ss with the grade's derates, ideal clocks and placement parasitics. The worst endpoint is ``drift/difference_4[19]`` at +0.14 ns, and every other endpoint has +0.73 ns or more. Routed and extracted, the ECO round's repair has 0.112 ns of setup and 31 slew violators at ss to recover. In r23 it met setup before repair and cleared 54 slew violators.

Routing
-------

Global route left 3 edges of overflow, and the trunk route none. The signal route ended with three spacing violations after 2,505 s on 6 threads::

    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  net:clock_port_ref_even_macro_port1_0_buffer_net
        bbox = (520.5800, 747.5800) - (520.9200, 747.8400) on Layer met3
    (the same place on met4)
    violation type: Metal Spacing
        srcs: net:ring/read_address_q\[1\]
        bbox = (2902.8600, 1433.2500) - (2903.2000, 1433.4400) on Layer met4

Two lie where the leaf net ``clock_port_ref_even_macro_port1_0_buffer_net`` climbs to the clk1 pin of ``ref_even/macro``. The two obstructions are the spacing drawn around the held trunk net ``clock_port_ref_even_macro_port1_buffer_net``, which the trunk route had laid along the macro's edge 0.72 um below the pin, so that 0.42 um was left for the leaf net's via. The same pin has stopped the ECO round's first session with DRT-1231 since r24. The third is a met4 spacing error within one signal net. The ECO round's first, incremental session kept all three. Its second session clears every signal wire and routes the block anew, and it was still running when we stopped. It cannot move a held trunk wire, so the first two violations will stay unless the trunk route itself changes.

.. image:: r30_routed.png
   :width: 480

r30's route-stage database. The cells are grey and the nine SRAM macros pink.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25, release 1.4
     - r29
     - r30
   * - cells at synthesis
     - 35,990
     - 36,414
     - 36,291
   * - ``a*_pair`` to ``difference_4`` at synthesis, ss derated
     - 9.314 ns
     - 12.075 ns
     - 10.095 ns
   * - worst setup at placement (flow report)
     -
     - -1.95 ns
     - 0.00 ns
   * - worst setup after global route repair
     -
     - -1.718 ns
     - +0.006 ns
   * - global route overflow
     - 9
     - 5
     - 3
   * - signal route violations
     - 0
     - not reached
     - 3
   * - routed setup at ss, hold at ff, before the ECO round
     - not recorded
     - not reached
     - -0.112 ns, +0.002 ns

Not done: the ECO round, fill, GDS, the sign-off command, our own checks and the hand-off views. Release 1.6 is therefore neither laid out to GDS nor signed off. The three spacing violations were not cleared and their cause at the ``ref_even`` clock pin is not settled.
