Transom-NUC integration notes
=============================

``transom_nuc`` is the shutterless nonuniformity correction of the camera's 1280 x 1024, 60 Hz microbolometer array. It is one flat hard block in sky130hd with nine SRAM macros and about 36,000 standard cells. It corrects one 14-bit pixel per clock at 80.9 MHz, refines its own offset and gain terms from frame to frame, and trades seven AXI4-Stream streams with the sensor receiver and the DMA, and an APB3 slave with the CPU. These notes are for the chip team that places the block, feeds its supplies and clocks, programs the DMA around it and times it in the chip. The block's behaviour at its ports and registers is in the interface note, and the reasons behind it are in the specification.

Every figure below comes from run r33, the layout of release 1.6, on whose final database the views were built. r33 is one ``make signoff`` in a fresh clone of commit e3dbe1d, and ``make handoff`` wrote the views and ``make handoff-check`` checked them on its database. The sign-off command passes the block with ``--record`` in that run and with its release bars in a run of its own, and all our own scripts pass. The tree's skew over all registers misses a target of our own, so the block is not signed off. That item is listed at the end.

Release 1.6
-----------

Against release 1.5, release 1.6 changes the function of the parameter and status crossing and nothing else. It takes the gain hold from its RTL, where release 1.5 had it from an ECO. Run r33 laid it out afresh, and its views are those that ``make handoff`` wrote into ``build/transom_nuc/handoff/``.

* After a reset of either domain, the first parameter or status copy waits one cycle of its own clock behind the fall of the peer-down flag, so that no copy is acknowledged without being taken.
* A status copy that an APB reset dropped returns its events to the pixel domain's sticky registers. A vote done or an error during ``rst_apb_n`` therefore reaches ``IRQ_STATUS`` and ``ERROR`` within 0.5 us of its release. In release 1.5 it could be lost, and a DMA waiting for ``IRQ_STATUS[0]`` could then wait for good.
* ``ID`` reads 0x4E55_03\ *nn* (version 3).

For the chip team the views change as follows against release 1.5's.

* The outline stays 3,064.355 x 1,922.720 um with the same 376 signal pins, and every pin group stands where the table under Outline and pins puts it. The ``VDD`` and ``VSS`` straps keep their number, width and pitch on met5.
* The Liberty models keep their 592 arcs and their pins, but every value was timed anew on r33. Of the ports in the release check, ``s_prevbin_tuser`` moved most at the inputs, its setup at ss from 0.603 to 1.212 ns and its hold from 1.353 to 1.552 ns. The clock-to-output arcs of the five checked outputs moved at ss by -0.037 to +0.325 ns against release 1.4's, which release 1.5 kept within 0.010 ns. The largest setup of any input at ss is 5.50 ns, at ``apb_paddr[6]``.
* ``clk_pix`` reaches its registers and macro pins 2.85 to 3.43 ns after the pin at ss (figures script), against 2.71 to 3.31 ns. The model's clock tree path of ``clk_pix`` at ss is 2.86 to 3.52 ns, against 2.71 to 3.36 ns in release 1.4's model. The chip's clock tree should therefore be balanced again against the new models.
* Setup is +0.121 ns at ss and hold +0.060 ns at ff, against +0.191 and +0.036 ns. The power at tt is 154.6 mW (est.), against 155.0 mW.
* The eight scan chains hold 9,670 flops, against 9,669. The table under Scan gives each chain's length.

Release 1.5
-----------

Release 1.5 was release 1.4's routed database with the gain-hold ECO (run r28). It made ``LMS[1]`` the ``GAIN_HOLD`` bit and set ``ID`` to 0x4E55_02\ *nn* (version 2), and it kept release 1.4's ports, pins, outline and placement. Software that never sets ``GAIN_HOLD`` sees release 1.4's behaviour. Its views are written by ``make gain-hold-handoff`` at commit 0ff5c03 into ``build/transom_nuc_gain_hold/handoff/``.

Release 1.6 takes the gain hold from its RTL, and the interface note describes it for both releases.

Outline and pins
----------------

The outline was fixed at RTL freeze. We read the figures below from the routed database.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (mm2)
   * - die
     - 0, 0
     - 3,064.355, 1,922.720
     - 3,064.355 x 1,922.720
     - 5.892
   * - core
     - 10.120, 10.880
     - 3,053.940, 1,912.160
     - 3,043.820 x 1,901.280
     - 5.787

The ring between core and die is 10.120 um wide on the west, 10.880 um on the south, 10.415 um on the east and 10.560 um on the north. It carries the pins' own wiring on the west and south edges.

Signal pins
~~~~~~~~~~~

All 376 signal pins stand on two edges, on the die boundary. The seven streams take the south edge in port-list order from west to east, each bus contiguous, with ``tdata`` first in bit order, then ``tkeep``, ``tvalid``, ``tready``, ``tuser`` and ``tlast``. Their pins are 0.14 x 0.485 um on met2 at a pitch of 0.92 um. The APB slave, ``irq``, both clocks, both resets and the scan ports take the west edge as 0.8 x 0.3 um pins on met3 at a pitch of 1.36 um. The abstract is the reference for every pin's position.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 22 30

   * - Group
     - Edge
     - Layer
     - Pins
     - Span (um)
     - Order
   * - ``s_raw_``
     - south
     - met2
     - 20
     - x 214.59 to 232.07
     - west to east as above
   * - ``s_coef_``
     - south
     - met2
     - 100
     - x 1,182.43 to 1,273.51
     - as above
   * - ``s_prev_``
     - south
     - met2
     - 20
     - x 1,526.51 to 1,543.99
     - as above
   * - ``s_prevbin_``
     - south
     - met2
     - 36
     - x 1,575.27 to 1,607.47
     - as above
   * - ``m_pix_``
     - south
     - met2
     - 20
     - x 1,976.39 to 1,993.87
     - as above
   * - ``m_coef_``
     - south
     - met2
     - 40
     - x 2,209.15 to 2,245.03
     - as above, with ``tkeep[3:0]`` after ``tdata``
   * - ``m_bin_``
     - south
     - met2
     - 36
     - x 2,653.51 to 2,685.71
     - as above
   * - ``apb_`` and ``irq``
     - west
     - met3
     - 82
     - y 1,193.06 to 1,825.46
     - as the pin placer set them, ``apb_paddr[1:0]`` northmost
   * - ``clk_pix``
     - west
     - met3
     - 1
     - y 1,076.10
     -
   * - ``clk_apb``, ``rst_pix_n``, ``rst_apb_n``
     - west
     - met3
     - 3
     - y 963.22, 961.86, 960.50
     - north to south
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - met3
     - 18
     - y 745.62 to 768.74
     - north to south ``scan_out[2]``, ``test_mode``, ``scan_out`` 6, 3, 1, 4, 7, 5 and 0, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``

Every pin whose net reaches a cell carries its antenna figures in the abstract, which are the gate area of the cells that an input drives and the diffusion area of the driver and diodes on the pin's net. The chip's antenna check then sees what stands behind each pin.

Supplies and power grid
~~~~~~~~~~~~~~~~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, which also feed the SRAMs' ``vccd1`` and ``vssd1``. The pins are the block's own met5 straps, which run east to west across the whole core.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Layer
     - Width (um)
     - Pitch (um)
     - First and last centre y (um)
     - x (um)
   * - ``VSS``
     - 70
     - met5
     - 1.6
     - 27.2
     - 24.48, 1,901.28
     - 10.12 to 3,053.94
   * - ``VDD``
     - 69
     - met5
     - 1.6
     - 27.2
     - 38.08, 1,887.68
     - 10.12 to 3,053.94

``VDD`` and ``VSS`` straps alternate every 13.6 um, so 12.0 um of met5 lies free between two straps. The chip's grid joins the block on met5, either with straps of its own laid over the block's pins or from the east and west sides, where every strap ends at the core edge, 10.1 um and 10.4 um inside the die. Met4 inside the block carries the vertical half of its grid and is not a pin.

At the workload of the testbench (one pixel per clock, 1280-pixel lines with the frame timing's blanking), the block draws 154.6 mW at tt, 1.80 V, 25 C in r33, or 86 mA on each rail. The SRAMs take 89.0 mW of it and the clock tree 27.4 mW. The SRAMs' share is the power of their typical tables with the requirement's 6 mW for each macro added, which the sign-off configuration sets (``power.macro_mw``), and the IR drop rests on that total. With ideal supplies at the met5 pins, the static drop inside the block is 0.94 mV (0.052%) on the worst rail. The requirement of 2% per rail is shared between the levels, so the chip's grid may drop up to 1.95% on each rail up to the block's pins.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract blocks li1 to met4 over the whole outline, ring included, and leaves met5 open apart from the supply pins. Signals of the chip may cross the block on met5 between the straps, in the 12.0 um gaps, and must not drop below met5 there.

Clocks, resets and modes
------------------------

The block has two clocks, no generated or divided clock, and two modes. The domains meet only in the parameter and status crossing and in the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_pix``
     - ``clk_apb``
   * - ``func``
     - 0
     - 0
     - 12.36 ns (80.9 MHz)
     - 20 ns (50 MHz), asynchronous to ``clk_pix``
   * - ``shift``
     - 1
     - 1
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

Each clock pin drives a ``clkinv_16`` beside the pin, which drives the tree's port path. At ss with max-RC parasitics and without derates, the clock pins present the capacitances in the table below, and the timing model gives the insertion delays beside them. In r33 the sign-off command gives the ``clk_pix`` port registers' mean arrival at ss with derates as 3.30 ns. Every input therefore has a hold requirement and every output a clock-to-output at the pin that include the insertion delay (see the views below). The chip's tree should reach the block's clock pins earlier than the chip's own registers that talk to the block, by about the block's insertion delay, which the timing model gives as its clock tree path.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Capacitance at ss (fF)
     - Insertion at ss, model, min to max (ns)
     - Insertion at ff, model, min to max (ns)
   * - ``clk_pix``
     - 42.5
     - 2.86 to 3.52
     - 1.16 to 1.42
   * - ``clk_apb``
     - 42.7
     - 1.24 to 1.43
     - 0.50 to 0.57

Resets
~~~~~~

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. In ``test_mode`` the synchronizers are bypassed and the reset pins drive the flops directly. Either reset may be asserted alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Pixel domain
     - APB domain
   * - ``rst_pix_n``
     - Stops at once. Every ``tready`` and ``tvalid`` falls, beats in the skid buffers and the pipeline are lost, and an output frame in progress is cut short. After the release, every input drops beats until its next ``tuser`` and every output starts with a whole frame.
     - Keeps its registers. Status from the pixel domain reads as reset. An APB access in the first cycle after the release completes normally.
   * - ``rst_apb_n``
     - Streaming goes on. The frame in progress is unclean, and the staged parameters return to the reset values once the crossing restarts.
     - Registers return to their reset values and sticky bits clear. ``apb_pready`` stays low during the reset and for three ``clk_apb`` cycles after the release.

After either reset the two following frames make no update, and the third frame is the first to refine the coefficients. The memories are not cleared, and no port accepts a transfer while the logic behind it is in reset. Every ``tready`` stays low until the pixel reset's synchronizer has released.

Vertical blanking
~~~~~~~~~~~~~~~~~

A raw start of frame is accepted only once the previous frame has been admitted whole, its vote is done and the parameters are staged. The specification derives the need from the last pixel to the next start of frame as at most 8,520 clocks for any column count from seven to eleven, and we measured 3,740 clocks in the usual case at nine columns. The frame timing gives 16 blank lines, or 20,736 clocks, which leaves a margin of 12,216 clocks (151 us). A start of frame that comes sooner is held with ``s_raw_tready`` low and is not lost, so a sensor interface with a shorter blanking only loses throughput.

Scan
~~~~

Every flop is a scan flop except the 18 chip-select flops of the macros, which hold the macros deselected while ``scan_en`` is high. The eight chains follow the clock domains, so no chain crosses from one clock to the other and none needs a lockup latch. No chain is inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0, 3
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk_pix``
     - 1,319 each
   * - 1, 2, 4, 5, 6
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk_pix``
     - 1,320 each
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk_apb``
     - 432

The 9,670 flops shift at 25 MHz on both clocks, with ``scan_en`` and ``test_mode`` high. The longest chain takes 1,320 cycles, or 52.8 us, to load. In ``shift`` each scan port has a quarter of the 40 ns period outside the block (10 ns), and the resets drive the flops directly. In ``func`` both test inputs must be held low.

Streams and the DMA
-------------------

Every stream moves one beat per ``clk_pix`` edge with ``tvalid`` and ``tready`` high, ``tuser`` on the first beat of a frame and ``tlast`` on the last beat of a line or binned row. With the frame geometry W x H in force, each frame carries exactly the beats below on each output, whatever came in.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Stream
     - Beats a frame
     - Source or sink
     - What the DMA does
   * - ``s_raw_``
     - W x H
     - sensor receiver
     - Sends raw pixels in raster order. A start of frame may be held for the vertical blanking above.
   * - ``s_coef_``
     - W x H
     - coefficient store
     - Reads the six terms of each pixel in raster order, from the same address that ``m_coef_`` writes back.
   * - ``s_prev_``
     - W x H
     - previous ``m_pix_`` frame
     - Reads the previous corrected frame at (x + 8 Sx, y + 8 Sy), with (Sx, Sy) from ``SHIFT``, and zero outside the frame.
   * - ``s_prevbin_``
     - (W / 32) x (H / 8)
     - previous ``m_bin_`` frame
     - Reads the previous binned frame in order.
   * - ``m_pix_``
     - W x H
     - frame store
     - Stores the corrected frame, which is also the next frame's ``s_prev_`` source.
   * - ``m_coef_``
     - W x H
     - coefficient store
     - Writes the refined offset and gain of each pixel back, and leaves the word unchanged where ``tkeep`` is low.
   * - ``m_bin_``
     - (W / 32) x (H / 8)
     - binned frame store
     - Stores the binned frame, which is the next frame's ``s_prevbin_``.

Order within a frame
~~~~~~~~~~~~~~~~~~~~

For frame n + 1 the DMA works in this order:

* On the vote done of frame n (``IRQ_STATUS[0]``, within 16 ``clk_apb`` cycles of the event), it reads ``SHIFT`` and starts the ``s_prev_`` fetch of frame n + 1 with that shift.
* It starts ``s_coef_`` and ``s_prev_`` of frame n + 1 from a beat with ``tuser`` and presents both before the raw start of frame of n + 1. The block holds their start-of-frame beats until the raw start of frame is accepted. With the frame timing's blanking the DMA has at least 12,216 clocks from the vote done to the raw start of frame.
* It presents ``s_prevbin_`` with frame n's binned output, which ``m_bin_`` has delivered whole by the vote done. The block holds its start of frame until the vote of frame n is done, because the band still holds rows that frame n's last block row needs.
* It takes ``m_pix_``, ``m_coef_`` and ``m_bin_`` without stalling for long. Each has a 16-entry buffer. At one pixel per clock, a sink that leaves more than 8 words waiting on ``m_pix_``, 7 on ``m_coef_`` or 12 on ``m_bin_`` holds back the raw input, not the data.

``s_coef_`` may run up to one 512-pixel tile ahead of the pixels. A missing or late input never hangs the block, because positions that a stream cannot give are filled at one per clock. A stream that has sent no beat of a frame yet is waited for, since that is ordinary DMA latency.

Refined coefficients and ``m_coef_tkeep``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``m_coef_`` carries one beat for every pixel of every frame. ``tkeep`` is ``4'hF`` on a word to store and ``4'h0`` on a beat whose coefficients never arrived on ``s_coef_`` (a short line, an early start of frame, or a frame the stream missed), whose data is zero. The DMA must count a beat with ``tkeep`` low and advance its address, but leave the memory word unchanged, since the word in memory is still the pixel's last good one. A filler pixel with real coefficients sends them out unchanged with ``tkeep`` high, and no filler position makes an update.

Restart after a reset or a framing error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block realigns every stream by itself at the stream's next start of frame, so the DMA never needs a restart signal from it. The rules below are those of the design review's rows DR-12 to DR-16.

* After ``rst_pix_n``, each input drops beats until its next ``tuser``, and until the first raw start of frame is accepted these drops are not framing errors. The DMA may finish a fetch it has begun and then start each stream's next frame from its first beat. The output writers must realign at the next ``tuser`` of each output, since an output frame in progress was cut short. A stream still in mid-frame when a frame opens is filler for that frame, and the raw frame runs without it.
* After ``rst_apb_n`` the streams run on. Software rewrites the parameter registers and ``IRQ_ENABLE``, since they are back at their reset values. From release 1.6 on, a vote done or an error during the reset reaches ``IRQ_STATUS`` within 0.5 us of its release, and a vote done of the last 0.3 us before the reset may set ``IRQ_STATUS[0]`` again after it, with the same ``FRAME_COUNT``. A DMA that starts its ``s_prev_`` fetch on it therefore compares ``FRAME_COUNT`` with the frame it last fetched for.
* A framing error (a short or long line, an early start of frame, or a beat without ``tuser`` where a frame must begin) sets the stream's bit in ``ERROR`` and makes the frame unclean. The rest of that stream's frame is filler, and the stream realigns at its own next start of frame. The DMA goes on with the next frame and re-sends nothing. If its own count went out of step, it restarts that stream at the next frame boundary.
* A stray beat without ``tuser`` in the blanking turns the ``s_coef_`` or ``s_prev_`` tracker to dropping, so that the stream is filler for the next frame and its own start of frame comes late (review finding DR-16). The block drops that late start of frame with the rest of its frame, H lines counted by ``tlast``, and then waits for the next start of frame, so the stream is aligned again at the following frame even when the DMA keeps the same late timing. The case costs one flagged frame of filler on that stream, and updates resume in the third frame after it.
* This holds while the late frame's beats end before the next raw start of frame. A stream that sends one beat a clock takes 1,310,720 clocks for a frame of 1,347,840, so its start of frame may come up to 37,120 clocks (28.6 lines) after the raw one. A later stream makes the next frame filler too, with its framing error, and realigns once its lateness falls under that figure.
* A stream start of frame that comes only after the whole raw frame has been admitted cannot be told from the next frame's, so the stream runs one frame behind. The framing error and its interrupt are then the only sign, and software restarts the streams on it. A DMA that presents each frame's ``s_coef_`` and ``s_prev_`` before the raw start of frame never meets these cases.
* A block row whose ``s_prevbin_`` rows come late is abandoned as a matching overrun (``ERROR[5]``) when the first word of binned row 8k + 12 is written, and the last block row 8,192 clocks after the frame's last pixel. The vote completes without that row, and its regions are flagged.

An update in frame n + 1 needs frames n - 1 and n clean, so an error or a reset stops the refinement until the third frame after it.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

``irq`` is a level in the ``clk_apb`` domain, high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. Software clears sticky bits by writing ones.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register and bits
     - Meaning to the DMA and software
   * - ``IRQ_STATUS[0]``
     - Vote done. ``SHIFT`` and ``FRAME_COUNT`` are new. Read ``SHIFT`` and start the next ``s_prev_`` fetch.
   * - ``IRQ_STATUS[1]``
     - An ``ERROR`` bit went from clear to set.
   * - ``ERROR[3:0]``
     - Framing error of ``s_raw_``, ``s_coef_``, ``s_prev_``, ``s_prevbin_``.
   * - ``ERROR[4]``
     - Parameter error (parity or geometry). The frame ran on reset values.
   * - ``ERROR[5]``
     - Matching overrun.
   * - ``SHIFT``
     - Sx [7:0] and Sy [15:8] in binned pixels, signed, and the votes cast [24:16].
   * - ``STATUS``
     - [0] a frame is in progress, [1] parameters staged.
   * - ``FRAME_COUNT``
     - Votes done since the pixel reset, wrapping at 16 bits.

Hand-off views
--------------

``make handoff`` writes every view from the routed database into ``build/transom_nuc/handoff/``, together with each tool's log and a manifest of SHA-256 sums that names the database. ``make handoff-check`` then reads the views back. Nothing of it is committed. The sizes are those of r33, in units of 1,024 bytes.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents
     - Size
   * - ``transom_nuc.gds``
     - layout with the SRAM layouts, copied from the flow's GDS
     - 124 MB
   * - ``transom_nuc.lef``
     - abstract with the outline, 376 signal pins, met5 supply pins and obstructions on li1 to met4
     - 76 kB
   * - ``transom_nuc_ss_100C_1v60.lib``
     - timing model at ss in ``func``, late view
     - 271 kB
   * - ``transom_nuc_ss_100C_1v60_early.lib``
     - the same, early view
     - 271 kB
   * - ``transom_nuc_ff_n40C_1v95.lib``, ``_early``
     - timing model at ff in ``func``, late and early views
     - 271 kB each
   * - ``transom_nuc.v``
     - netlist without supplies, with logic, macros and antenna diodes
     - 10 MB
   * - ``transom_nuc_pg.v``
     - netlist with ``VDD`` and ``VSS``, every cell but fill, for LVS
     - 17 MB
   * - ``transom_nuc_max.spef``, ``_nom``, ``_min``
     - parasitics from the kit's max, nominal and min RC rules, for ss, tt and ff
     - 67 to 68 MB each
   * - ``transom_nuc_flow.spef``
     - the flow's own parasitics, from its single-corner rules
     - 67 MB
   * - ``transom_nuc.func.sdc``, ``transom_nuc.shift.sdc``
     - constraints of each mode, self-contained
     - 193 kB each
   * - ``transom_nuc_trunk_report.txt``
     - each clock trunk net with its length by layer and its narrowest wire
     - 38 kB

The flow's GDS already holds the nine SRAM layouts, so the hand-off copies it. We counted their geometry against the kit's layouts cell by cell. Ten leaf cells that both SRAM layouts define carry their shapes twice, because the flow merged both kit files, and the two copies coincide exactly.

Timing model
~~~~~~~~~~~~

There is one model at ss, with the max-RC parasitics, for setup, and one at ff, with the min-RC parasitics, for hold. Each was written in a session that knew its own corner alone, since a model written with both corners loaded takes the slow corner's delays at the fast one and would hide hold misses at the chip. Both use the ``func`` constraints without their driving cells, which would otherwise count into every arc. Each has setup and hold at each of the 224 clocked inputs, clock-to-output at each of the 138 outputs that switch, both clock pins with their capacitance and insertion, and ``VDD`` and ``VSS`` as supply pins. The two resets carry one check of their rising edge against their own clock, since their release passes a synchronizer. ``scan_en``, ``test_mode``, the six unread input bits and the two tied output bits carry no arc.

``write_timing_model`` leaves the timing derates out of every arc. We therefore time each arc again on the block with the grade's derates (late cells 1.09, early 0.91, nets 1.05 and 0.95) and without uncertainty, and write those values into the model. Setup counts late data against the early clock, and hold the reverse. A single Liberty arc cannot hold both a late and an early clock-to-output, so each model comes as two files that differ only there.

* Read the late view with ``read_liberty -max`` and the early view with ``read_liberty -min``.
* Do not derate the model again. Where the chip's constraints derate every cell, set the model's cell derates back to 1.0, for example ``set_timing_derate -late -cell_delay 1.0 [get_lib_cells */transom_nuc]`` and the same with ``-early``.
* Outputs carry no pin capacitance, because the wire inside the block is in their arcs, whose tables are indexed by the load outside the pin.
* The arcs count from the block's clock pins, so the block's insertion delay is inside every input and output figure.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

The netlist without supplies keeps the 2,498 antenna diodes, unlike the flow's own netlist, because the parasitics name their pins. With it and ``transom_nuc_max.spef`` every driver that has a load is annotated. OpenSTA times a port load that is set after the parasitics were read with the previous load's reduction, so set port loads before ``read_spef``, or read the SPEF again after them.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

Each mode's file was written by the timer from the project's constraints on the routed block and needs nothing else. It holds the mode's clocks and uncertainty, the grade (derates and transition limits), the case analysis on ``scan_en`` and ``test_mode``, drivers and loads, the port budgets, the bounds on the resets and the crossing exceptions.

* The port budgets count from the mean clock arrival at the block's registers, which the file expresses as a ``-reference_pin`` on the clock pin of one register inside the block, chosen nearest that mean at both ss and ff. They hold for the block alone, read with its netlist and parasitics.
* For flat timing of the chip, keep the case analysis, the reset bounds and the crossing exceptions with the block's instance path in front of each name, and replace the port budgets and driving cells with the chip's real paths.
* Read ``transom_nuc.func.sdc`` for functional timing and ``transom_nuc.shift.sdc`` for scan shift.

Estimates
~~~~~~~~~

The SRAMs have a typical view only, which the grade derates by 1.14 and 0.86. Every figure that rests on their timing or power is an estimate, and the views say so in their headers where the format allows a comment.

* The block's internal setup and hold slack, which runs through the half-cycle SRAM read and the write setup.
* The timing model's clock tree delays, which include the macros' clock pin loads from that view. No port arc passes through a macro, which the flow checks when it writes the model.
* The power (154.6 mW in r33, of which 89.0 mW are the SRAMs' typical tables with the requirement's 6 mW for each macro added) and the IR drop that follows from it.

The abstract, the GDS, the netlists, the parasitics and the trunk report do not rest on the SRAM views, and carry no such note.

Release check
~~~~~~~~~~~~~

``make handoff-check`` reads the abstract and both views of each model in OpenROAD and the model views in OpenSTA, each around a top that only instantiates the block. For each corner it times ten port paths through that corner's model and on the block itself, from the hand-off netlist and the corner's parasitics (max-RC at ss, min-RC at ff) with the grade's derates, each port against its clock at the pin with no outside delay and 10 fF on outputs. It then reads each mode's constraints alone on the same netlist at ss. The check fails if a view does not load, if the parasitics leave a driver partly unannotated, if a mode's constraints raise a warning, or if model and block differ by more than 10 ps. When we gave it the ss model under the ff model's names in r23 and r25, it failed with a largest difference of 3.128 and 3.206 ns. We did not repeat that trial on r33. The comparison of r33 at ss is below, in ns.

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 14 14 14

   * - Port
     - Arc
     - Block
     - Model, OpenSTA
     - Model, OpenROAD
     - Difference
   * - ``s_raw_tdata[0]``
     - setup
     - 0.179
     - 0.179
     - 0.179
     - 0.000
   * - ``s_raw_tdata[0]``
     - hold
     - 1.881
     - 1.881
     - 1.881
     - 0.000
   * - ``s_coef_tdata[95]``
     - setup
     - 0.427
     - 0.427
     - 0.427
     - 0.000
   * - ``s_coef_tdata[95]``
     - hold
     - 1.791
     - 1.791
     - 1.791
     - 0.000
   * - ``s_prevbin_tuser``
     - setup
     - 1.212
     - 1.212
     - 1.212
     - 0.000
   * - ``s_prevbin_tuser``
     - hold
     - 1.552
     - 1.552
     - 1.552
     - 0.000
   * - ``m_coef_tready``
     - setup
     - 2.384
     - 2.384
     - 2.384
     - 0.000
   * - ``m_coef_tready``
     - hold
     - 2.040
     - 2.040
     - 2.040
     - 0.000
   * - ``apb_pwdata[31]``
     - setup
     - 1.090
     - 1.090
     - 1.090
     - 0.000
   * - ``apb_pwdata[31]``
     - hold
     - -0.021
     - -0.021
     - -0.021
     - 0.000
   * - ``m_pix_tdata[13]``
     - clock to output, max
     - 5.032
     - 5.032
     - 5.032
     - 0.000
   * - ``m_pix_tdata[13]``
     - clock to output, min
     - 4.126
     - 4.126
     - 4.126
     - 0.000
   * - ``m_coef_tkeep[0]``
     - clock to output, max
     - 5.433
     - 5.433
     - 5.433
     - -0.001
   * - ``m_coef_tkeep[0]``
     - clock to output, min
     - 4.479
     - 4.479
     - 4.479
     - 0.000
   * - ``s_raw_tready``
     - clock to output, max
     - 5.292
     - 5.292
     - 5.292
     - 0.000
   * - ``s_raw_tready``
     - clock to output, min
     - 4.421
     - 4.421
     - 4.421
     - 0.000
   * - ``m_bin_tlast``
     - clock to output, max
     - 5.083
     - 5.083
     - 5.083
     - 0.000
   * - ``m_bin_tlast``
     - clock to output, min
     - 4.257
     - 4.257
     - 4.257
     - 0.000
   * - ``apb_prdata[0]``
     - clock to output, max
     - 3.638
     - 3.637
     - 3.637
     - -0.001
   * - ``apb_prdata[0]``
     - clock to output, min
     - 2.952
     - 2.952
     - 2.952
     - 0.000

The input arcs agree exactly, since the model's values were timed the same way on the routed database. The outputs differ by at most 1 ps, which is the interpolation between the model's load points. Read alone on the netlist and max-RC parasitics at ss, the ``func`` constraints give a worst setup slack of +0.120 ns and a worst hold slack of +0.381 ns, and the ``shift`` constraints +2.327 ns and +0.381 ns. The sign-off command, with its own extraction, gives +0.120 ns and +0.373 ns for ``func`` at ss.

At ff the comparison is as follows, in ns. The negative setup figures mean that data may arrive up to that much after the clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 14 14 14

   * - Port
     - Arc
     - Block
     - Model, OpenSTA
     - Model, OpenROAD
     - Difference
   * - ``s_raw_tdata[0]``
     - setup
     - -0.309
     - -0.309
     - -0.309
     - 0.000
   * - ``s_raw_tdata[0]``
     - hold
     - 0.911
     - 0.911
     - 0.911
     - 0.000
   * - ``s_coef_tdata[95]``
     - setup
     - -0.216
     - -0.216
     - -0.216
     - 0.000
   * - ``s_coef_tdata[95]``
     - hold
     - 0.886
     - 0.886
     - 0.886
     - 0.000
   * - ``s_prevbin_tuser``
     - setup
     - 0.098
     - 0.098
     - 0.098
     - 0.000
   * - ``s_prevbin_tuser``
     - hold
     - 0.790
     - 0.790
     - 0.790
     - 0.000
   * - ``m_coef_tready``
     - setup
     - 0.488
     - 0.488
     - 0.488
     - 0.000
   * - ``m_coef_tready``
     - hold
     - 0.951
     - 0.951
     - 0.951
     - 0.000
   * - ``apb_pwdata[31]``
     - setup
     - 0.247
     - 0.247
     - 0.247
     - 0.000
   * - ``apb_pwdata[31]``
     - hold
     - 0.059
     - 0.059
     - 0.059
     - 0.000
   * - ``m_pix_tdata[13]``
     - clock to output, max
     - 1.910
     - 1.910
     - 1.910
     - 0.000
   * - ``m_pix_tdata[13]``
     - clock to output, min
     - 1.562
     - 1.562
     - 1.562
     - 0.000
   * - ``m_coef_tkeep[0]``
     - clock to output, max
     - 2.038
     - 2.038
     - 2.038
     - 0.000
   * - ``m_coef_tkeep[0]``
     - clock to output, min
     - 1.686
     - 1.686
     - 1.686
     - 0.000
   * - ``s_raw_tready``
     - clock to output, max
     - 2.038
     - 2.038
     - 2.038
     - 0.000
   * - ``s_raw_tready``
     - clock to output, min
     - 1.694
     - 1.694
     - 1.694
     - 0.000
   * - ``m_bin_tlast``
     - clock to output, max
     - 1.954
     - 1.954
     - 1.954
     - 0.000
   * - ``m_bin_tlast``
     - clock to output, min
     - 1.641
     - 1.641
     - 1.641
     - 0.000
   * - ``apb_prdata[0]``
     - clock to output, max
     - 1.292
     - 1.292
     - 1.292
     - 0.000
   * - ``apb_prdata[0]``
     - clock to output, min
     - 1.057
     - 1.057
     - 1.057
     - 0.000

Results of r33
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - r33
   * - setup slack, ``func``, ss, tt, ff (ns)
     - 0
     - +0.121, +3.579, +4.486
   * - setup slack, ``shift``, ss, tt, ff (ns)
     - 0
     - +2.327, +4.312, +5.022
   * - hold slack, both modes, ss, tt, ff (ns)
     - 0
     - +0.373, +0.167, +0.060
   * - data slew at ss
     - 0.75 ns
     - met, 0.418 ns worst
   * - ``clk_pix`` port registers from the mean at ss
     - 0.5 ns
     - all within, 0.349 ns worst
   * - clock slew
     - 0.40 ns, 150 ps at tt
     - met, 113 ps worst at tt, 0.368 ns worst at ss
   * - power at the workload, tt (mW)
     - none
     - 154.6
   * - static IR drop, worst rail
     - 2% each
     - 0.052%
   * - DRC and LVS
     - clean
     - clean (macros as the kit's black boxes)
   * - trunk nets on met3 and met4 at double width, leaf nets without the rule
     - every one
     - 462 of 462 trunk nets in rule, the clock port nets included, no leaf net with the rule
   * - scan shift, eight chains
     - every bit
     - 9,670 flops, no mismatch
   * - ``clk_pix`` insertion at ss, registers and macro pins (figures script)
     - 3.5 ns
     - 2.85 to 3.43 ns
   * - ``clk_pix`` skew at ss, registers and macro pins (figures script)
     - 0.5 ns
     - 0.584 ns, missed

The slacks are the sign-off command's, extracted afresh and timed one corner at a time in each mode with the grade's derates. Those through the SRAMs are estimates.

Open items
----------

The views were built and checked on r33, which the sign-off command passes with ``--record`` and with its release bars. The block goes out with these open items.

* The skew of ``clk_pix`` over all registers and macro pins is 0.584 ns at ss, against the specification's target of 0.5 ns, with an insertion of 2.85 to 3.43 ns. Every port register is within 0.349 ns of the mean, so the port budgets hold. The item is in the pending list with its attempts, and the block is not signed off while it stands.
* The model's clock tree paths and the checks on the resets are the timing model's own, without derates.
* Neither mode's constraints cover scan capture (``scan_en`` low with ``test_mode`` high), which the specification does not define as a mode.
