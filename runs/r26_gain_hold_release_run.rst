Release run r26, gain-hold ECO
==============================

Release 1.5 adds ``GAIN_HOLD`` (``LMS[1]``) and ``ID`` version 2 as a functional ECO on release 1.4's routed database. We built release 1.4 again from an empty ``build/`` in a clone of the project, ``make final`` at 88064ef, then ran ``make signoff SIGNOFF_ARGS="--record -j 8"`` at c01731e, which applied the patches to a copy, synthesized the patched RTL, ran the ECO and signed off both configurations. Release 1.4's stages repeated r25: the same final DEF size, setup +0.196 ns, hold +0.036 ns, and ``SIGNOFF PASS transom_nuc: 29 passed`` with ``--release``.

The ECO
-------

The script found every object by query and made the four edits of the specification's Gain hold section::

    Added frame_ctrl/gain_hold (sky130_fd_sc_hd__sdfrtp_1) on clock clock_leaf_clk_pix_84_buffer_net, with 11 registers, ahead of frame_ctrl/gain_shift[0] in its scan chain
    Copied 3 cells of the data cone of frame_ctrl/gain_shift[0] for frame_ctrl/gain_hold
    Added update/gain_hold_local (sky130_fd_sc_hd__sdfxtp_1) on clock pipeline_gate/latch_gate_copy_215_clock, with 6 registers, ahead of update/pass_9 in its scan chain
    Moved 5 loads of update that lead to out_gain alone
    ID term from registers/_352_, registers/_371_, registers/_409_ and the inputs of registers/_404_
    Added 11 cells
    The edits touched 34 nets
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
    ECO after  slow setup_wns 0.193 hold_wns 0.232 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  fast setup_wns 4.606 hold_wns 0.038 hold_endpoints 0 slew_violators 0 capacitance_violators 0

The routing sessions are release 1.4's. The first routed clean and the one antenna round added a diode. No session stopped with DRT-1231, and the hold pass after routing found no endpoint under 0.03 ns. From the patched copy to GDS took 20 minutes, synthesis of the patched RTL included, and the ECO itself about 14 minutes on 7 threads.

.. image:: r26_final.png
   :width: 480

The white boxes mark the 18 new cells (40 um around each): the commit cone in ``nuc_frame_ctrl`` left of centre, the select and the copy in ``nuc_lms`` below it, the ``ID`` term near the register bank at the left, and the repair buffers of ``staged_lms[1]`` between them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (release 1.4)
     - r26 ECO (release 1.5)
   * - sign-off verdict
     - PASS, 30 with ``--release``
     - OPEN, 28 passed, open goals (``nets_rerouted``)
   * - cells added, removed, resized, moved
     -
     - 17, 0, 0, 0
   * - nets rerouted
     -
     - 85 (ceiling 53)
   * - setup ss ``func`` / hold ff
     - +0.196 / +0.036 ns
     - +0.193 / +0.036 ns
   * - ``clk_pix`` insertion and skew at ss (figures script)
     - 2.71 to 3.31 ns, 0.596 ns
     - 2.71 to 3.31 ns, 0.596 ns
   * - port skew at ss
     - 0.346 ns
     - 0.345 ns
   * - trunk nets in rule
     - 456 of 456
     - 456 of 456
   * - scan shift
     - 8 chains, 9,667 flops
     - 8 chains, 9,669 flops
   * - write-back after read
     - 11 and 12 cycles
     - 11 and 12 cycles
   * - power at tt (est.), IR drop
     - 155.0 mW, 0.052%
     - 155.0 mW, 0.052%

The ECO stage ran at c01731e. The next commit, 45422c8, took out of the ECO script a list of new cells that only the removed hold-all routing sessions read, which changes its input hash but no edit. We ran the second sign-off of the ECO configuration at 3a399f5, and ``make gain-hold-handoff`` there, whose check found the models within 0.001 ns of the block at ss and ff.

The ECO's configuration passed every design group, equivalence with the patched RTL's own synthesis, the register match against the patched RTL, the bench (16 of 16 items), gate simulation, coverage, mutants, DRC, LVS and the frozen table (7 of 7, with the two new registers excepted from the clock tree). The four-state run and the trunk report passed on the ECO netlist and database, and each of our checks rejected its bad input.

What failed
-----------

The first sign-off run of the ECO configuration failed power and IR drop because its power workload named the run by its plusargs. The command names the run ``test=workload,cases=cases``, and the configuration now says so. The second run gave the verdict above.

The goal on rerouted nets is missed and stands in ``signoff/pending``. The detailed router rips up and reroutes 45 untouched neighbours beside the new wires, on top of the 40 nets that the edits and repair touched. Three other routings were tried on a copy of r25's database before the release run:

* every untouched net held as a special net left 17 shorts and spacing errors on met1 and met2 after 64 passes, since held wires lay over pins of the new cells, which stand where fillers stood;
* clearing the held nets that those violations named left 9 violations after 34 minutes;
* holding every net but those with li1 or met1 over a new pin routed clean in 75 seconds with 75 nets rerouted, the best figure, but came too late for the release run.

Not checked: the timing models' differences from release 1.4 were compared table entry by table entry only (the largest change 0.227 ns at ss and 0.043 ns at ff), not traced to their arcs.
