Run r27, gain-hold ECO on clear sites
=====================================

Release 1.5 adds ``GAIN_HOLD`` (``LMS[1]``) and ``ID`` version 2 as a functional ECO on release 1.4's routed database. In r26 the ECO met every check but its goal on rerouted nets, with 85 against a ceiling of 53. This run took the ECO's new placement and routing from the project's own checkout, with ``build/`` linked to an empty folder under /var/cache. We ran ``make final`` at 5b10c3e, whose release 1.4 inputs are those of r26, then ``make signoff``, which applied the patches to a copy, synthesized the patched RTL, ran the ECO and signed off both configurations, the second time with ``SIGNOFF_ARGS="--record -j 8"`` (see below). Release 1.4 passed, and passed again with ``--release``. The ECO failed sign-off's routing check and the DRC deck on one met3 spacing error, so we added a check after each routing session, ran ``make gain-hold-final`` again and signed off the ECO's configuration with ``--record`` and then ``--release``.

The machine of this run was shut down before its commits were kept, and its build folder went with it. The scripts of its second ECO pass are those that 73888b6 commits, and its first pass ran them without ``eco/gain_hold_route_check.tcl``. Run r28 repeats the release run from the committed scripts.

Release 1.4 repeated r26 and r25: the same final DEF size (109,364,682 bytes), setup +0.196 ns at ss and hold +0.038 ns at ff after its ECO round.

Cause and fix
-------------

The legalizer puts a new cell on the nearest free sites, where a filler stood. A filler has no li1 of its own, so signal wires run over it on li1 and met1, and a new cell there has wires over its pins or through its own li1. In r26 the router reached the new pins by ripping up and rerouting 45 untouched neighbours, on top of the 40 nets that the edits and repair touched. Holding every untouched net instead left shorts at those pins, and the best earlier trial held every net but those over a new pin, which still rerouted 75.

The fix moves the cause. After legalization the ECO script reads every li1 and met1 shape of the nets that keep their wires near the new cells, and each new cell whose footprint, widened by 0.2 um, meets one moves to the nearest run of free sites that meets none, with a free site on either side. The routing sessions (``eco/gain_hold_route.tcl``) then hold every untouched net as a special net, as release 1.4's round holds the trunk nets, so only the touched nets are routed. A net within 0.2 um of a pin of a cell that a session places itself, the antenna diode here, is routed again rather than held.

The first ECO pass of this run routed clean by the router's count, but sign-off found one error at 1269.60, 931.94 um::

    fail rules/Metal_Spacing/met3: 1 ... net13841 and update/_2293_ at 1269.602 931.940 um
    fail rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (1269.60, 931.94) in transom_nuc

The new route of ``update/_2293_`` climbs to met4 through a via stack whose met3 pads stand beside the met3 pad of a held via of ``net13841``. The router's checker finds the error on the routed database read afresh, whether ``net13841`` is an ordinary or a special net, yet the route counted none, and the same checker run in the routing session after the held nets were released found none either. Each routing session is now followed by a session of its own that reads the written database and checks the area of every net that was routed (``eco/gain_hold_route_check.tcl``). Its findings count as violations, and the nets they name are cleared and routed again from the same input. On the first pass's routed database it finds the error above. Why the router misses it is not settled.

The ECO
-------

The edits were those of r26. The second ECO pass gave::

    Added frame_ctrl/gain_hold (sky130_fd_sc_hd__sdfrtp_1) on clock clock_leaf_clk_pix_84_buffer_net, with 11 registers, ahead of frame_ctrl/gain_shift[0] in its scan chain
    Added update/gain_hold_local (sky130_fd_sc_hd__sdfxtp_1) on clock pipeline_gate/latch_gate_copy_215_clock, with 6 registers, ahead of update/pass_9 in its scan chain
    Moved 5 loads of update that lead to out_gain alone
    The edits touched 34 nets
    1 new cells stood clear, 16 moved to clear sites
    frame_ctrl/gain_hold stands 84.4 um from its leaf clock_leaf_clk_pix_84_buffer
    update/gain_hold_local stands 16.5 um from its leaf pipeline_gate/latch_gate_copy_215
    Routing session session_1: 5_eco_placed.odb to routed_0.odb, antennas 0, 0 cells and 0 nets cleared
      check after release: 2 violations
      violations 2 antenna_nets 1 routed 1
      2 violations, nets in the way: net13841, update/_2293_
    Routing session session_2: 5_eco_placed.odb to routed_0.odb, antennas 0, 0 cells and 2 nets cleared
      check after release: 0 violations
      violations 0 antenna_nets 1 routed 1
    Routing session session_3: routed_0.odb to routed_1.odb, antennas 1, 0 cells and 0 nets cleared
      check after release: 0 violations
      violations 0 antenna_nets 0 routed 1
    ECO routed after 3 sessions and 1 antenna rounds
    ECO after  slow setup_wns 0.191 hold_wns 0.232 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    ECO after  fast setup_wns 4.606 hold_wns 0.038 hold_endpoints 0 slew_violators 0 capacitance_violators 0
    0 hold endpoints under 0.03 ns after routing

The moves ranged from 0.46 um (the or2 of the gain select) to 39.5 um (``gain_hold``). The two gates on the gain select moved 0.46 and 4.1 um, so the coefficient loop kept its slack. The four cells of the ``ID`` term moved 8.7 to 23.6 um, and the five repair buffers 16.4 to 26.2 um. The three routing sessions took 78, 98 and 85 seconds of detailed routing on 7 threads, and each check after them about two minutes. No session stopped with DRT-1231. The second ECO pass took 15 minutes from release 1.4's database to the ECO database, the hold pass included, and 21 minutes to GDS. The first pass, with synthesis of the patched RTL and without the checks, took 16 minutes from the patched copy to GDS.

.. image:: r27_final.png
   :width: 480

The white boxes mark the 18 new cells (40 um around each), the antenna diode included: the commit cone in ``nuc_frame_ctrl`` left of centre, the select and the copy in ``nuc_lms`` below it, and the ``ID`` term near the register bank at the left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (release 1.4)
     - r26 ECO
     - r27 ECO (release 1.5)
   * - sign-off verdict
     - PASS, 30 with ``--release``
     - OPEN, 28 passed, open goals
     - PASS, 31 with ``--release``
   * - cells added, removed, resized, moved
     -
     - 17, 0, 0, 0
     - 17, 0, 0, 0
   * - nets rerouted (ceiling 53)
     -
     - 85
     - 41
   * - new cells moved to clear sites
     -
     -
     - 16 of 17, 0.46 to 39.5 um
   * - setup ss ``func`` / hold ff
     - +0.196 / +0.036 ns
     - +0.193 / +0.036 ns
     - +0.191 / +0.036 ns
   * - ``clk_pix`` insertion and skew at ss (figures script)
     - 2.71 to 3.31 ns, 0.596 ns
     - 2.71 to 3.31 ns, 0.596 ns
     - 2.71 to 3.31 ns, 0.596 ns
   * - port skew at ss
     - 0.346 ns
     - 0.345 ns
     - 0.345 ns
   * - trunk nets in rule
     - 456 of 456
     - 456 of 456
     - 456 of 456
   * - scan shift
     - 8 chains, 9,667 flops
     - 8 chains, 9,669 flops
     - 8 chains, 9,669 flops
   * - write-back after read
     - 11 and 12 cycles
     - 11 and 12 cycles
     - 11 and 12 cycles
   * - power at tt (est.), IR drop
     - 155.0 mW, 0.052%
     - 155.0 mW, 0.052%
     - 155.0 mW, 0.052%
   * - ECO time, release 1.4's database to GDS
     -
     - about 14 minutes to the ECO database
     - 15 minutes to the ECO database, 21 to GDS

Both configurations passed with ``--release`` and the lock compared::

    SIGNOFF PASS transom_nuc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS transom_nuc_gain_hold: 31 passed; not applicable: rebuilt, levels, faults

Our own checks passed on the ECO's database: the trunk report with 456 of 456 trunk nets in rule, scan shift through 8 chains and 9,669 flops, the four-state run from the patched copy, and the write-back check (11 and 12 cycles after the read, limit 15). Each of them rejected its bad input. ``make gain-hold-handoff`` wrote the views, and its check found the models within 0.001 ns of the block's own timing at ss and ff.

Timing models
-------------

We compared each arc of the ECO's Liberty models with release 1.4's, table entry by table entry. All 592 arcs are in both. The arcs that moved are the setup and hold arcs of the APB address inputs, which now also reach ``apb_prdata[9:8]`` through the new ``ID`` term::

    ss_100C_1v60  apb_paddr[5]  setup  +0.401 ns (5.00 to 5.40 ns, largest entry)
    ss_100C_1v60  apb_paddr[4]  setup  +0.288 ns
    ss_100C_1v60  apb_paddr[9:6] setup +0.257 ns
    ff_n40C_1v95  apb_paddr[5]  setup  +0.048 ns

The address setup grew more than in r26 (0.227 ns), since the ``ID`` cells stand up to 24 um further from the decoder on their clear sites. It stays under the 5.46 ns that ``apb_psel`` already needs. The clock-to-output arcs of ``apb_prdata``, which moved by up to 0.044 ns in r26 through rerouted neighbours, moved by 0.010 ns at most (``apb_prdata[2]`` at ss). We did not trace that change.

What failed or went unchecked
-----------------------------

The first ``make signoff`` of this run passed ``--record --release`` together, which the command refuses (``SIGNOFF ERROR: CI and releases compare figures with the record``). Our own checks in that pass all passed. We ran ``make signoff`` again with ``--record`` alone, which signed off release 1.4 and failed the ECO on the spacing error above. After the fix we ran the ECO's configuration and our own checks on its database by hand, with the commands of the ``signoff`` target, rather than a third ``make signoff``, which would have signed off release 1.4 a third time.

The clear sites cost wire on the ``ID`` term and on the repair buffers of ``staged_lms[1]``, whose buffers now stand 16 to 26 um from where repair put them. Slew and timing were met after extraction, but we did not run repair again after the moves. The margin of 0.2 um and the search radius of 40 um were set once and not varied.
