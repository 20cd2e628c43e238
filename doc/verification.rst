Transom-NUC verification plan
=============================

The block is verified at its ports and registers by one self-checking testbench, ``transom_nuc_tb``, against a bit-exact Python model of the block and of the DMA around it. The model writes the stimulus and the expected results into ``tests/cases/``, and the testbench reads them. Both are written from the specification and the interface note, and the testbench observes ports and APB only.

Closed loop
-----------

The testbench plays the DMA, so that frames follow each other as they do in the camera:

* ``s_raw_`` sends the frames of the case in raster order.
* ``s_coef_`` reads the coefficient memory of the case, which starts from ``coef.hex``, and ``m_coef_`` writes each beat with ``tkeep`` high back into it.
* ``s_prev_`` sends the previous frame's ``m_pix_`` output at the position displaced by the shift read from ``SHIFT``, and zero outside the frame. It starts a frame only after the previous vote done.
* ``s_prevbin_`` sends the previous frame's ``m_bin_`` output.
* Before the first frame after a reset, the previous frames are all zero and the shift is (0, 0).

A pixel-domain reset does not stop the DMA. A fetch that it has begun when the reset comes is finished, not repeated, and the block drops its beats. The reset then counts as a vote done with shift (0, 0) and zero previous frames, and each stream goes on with the frame that the raw source sends next. After a reset in the vertical blanking, ``s_coef_`` and ``s_prev_`` are still finishing their fetch when that frame opens, so they are filler in it. Their fetch of that frame then comes while it runs, as its late start of frame, and is dropped. ``reset_pix`` ends with that frame.

A run can also make the DMA misbehave between frames. It can send one stray beat without ``tuser`` on ``s_coef_`` or ``s_prev_`` once the host has read the results of the frame before, and the raw start of the next frame then waits until that beat has been taken. It can also hold a stream's start of frame until some clocks after the raw start of that frame, in one frame or in several. After either, the DMA goes on with its usual timing and never restarts a stream.

The model runs the same loop one frame at a time, so its results depend on the inputs only, never on gaps, stalls or latency. Where a result does depend on timing (an overrun, a late ``s_prevbin_`` frame, a write racing a start of frame), the case is built with a wide margin, and the expected files say which outcomes are allowed.

Case files
----------

Each run is a folder ``tests/cases/NAME/``, and the stimulus it names is a folder ``tests/cases/scene_K/``. The testbench reads them line by line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``run.txt``
     - the run's settings and events, one per line, as a keyword and four decimal integers
   * - ``scene.txt``
     - the scene's storage, in the same form (optional)
   * - ``raw.hex``
     - one raw pixel a line (4 hex digits), every frame in order
   * - ``coef.hex``
     - the initial coefficient memory, one pixel a line as 24 hex digits {g, o, g1, a3, a2, a1}
   * - ``expect_pix.hex``, ``expect_coef.hex``, ``expect_bin.hex``
     - one CRC-32 a line for each line (binned row for ``m_bin_``) of each frame, in frame order
   * - ``expect_frame.hex``
     - one line a frame, 20 hex digits: a compare mask [79:72], ``SHIFT`` [71:40], ``ERROR`` [39:32] read after the vote done, and the number of ``m_coef_`` beats with ``tkeep`` low [31:0]

The CRC is the IEEE 802.3 CRC-32 (reflected, initial and final XOR 0xFFFFFFFF) over the bytes of each beat, least significant first: two bytes of ``tdata`` for ``m_pix_``, four of ``tdata`` and then one holding ``tkeep`` for ``m_coef_``, four of ``tdata`` for ``m_bin_``. The compare mask says what of the frame is checked: bit 0 ``m_pix_``, bit 1 ``m_coef_``, bit 2 ``m_bin_``, bit 3 ``SHIFT``, bit 4 ``ERROR``, bit 5 the ``tkeep`` count. A frame cut by a reset is not compared at all, but its beats are still counted. Where a run allows two outcomes, a second set of expected files (``expect_pix_alt.hex`` and so on) holds the other, and the run passes when it matches either set in whole.

A scene is stored smaller than the runs that use it. Without ``scene.txt``, its frames and its coefficient memory have the run's geometry. With ``tile WT HT``, every frame in ``raw.hex`` and the coefficient memory are WT pixels wide and HT lines high (the run's height when HT is 0), and pixel (x, y) of a run is read at (x mod WT, y mod HT). Our scenes are stored as 128 x 128 tiles, so one coefficient tile serves every scene, the 1280-pixel workload is stored as 128-pixel frames and the 256-line run repeats its scene downwards.

Each scene is exposed at its own temperature offset, and its runs write that value to ``TAU``. With the -32,768 of the register run, the Booth digits of tau, tau2 and tau3 then take each of their eight codes at least three times, and the factory terms at full scale in one pixel of 61 make a wrong digit show in ``m_pix_``.

.. list-table::
   :header-rows: 1

   * - ``scene.txt`` keyword
     - Meaning
   * - ``tile WT HT 0 0``
     - frames and coefficients are stored as WT x HT tiles (HT 0 for the run's height) and repeated across and down the run's frame
   * - ``coef K 0 0 0``
     - the coefficients are those of ``scene_K/coef.hex``, and this folder holds none

The keywords of ``run.txt`` are below. Unused integers are zero, and frame 0 is the first frame that the raw source sends. Blank lines and lines that start with ``#`` are skipped. Any other line that is not a known keyword with exactly four decimal integers in range, or a setting given twice, stops the run with ``BENCH FAIL`` before the first clock.

.. list-table::
   :header-rows: 1

   * - ``run.txt`` keyword
     - Meaning
   * - ``scene K 0 0 0``
     - stimulus from ``tests/cases/scene_K/``
   * - ``geometry W H 0 0``
     - written to ``GEOMETRY``, with its parity, before frame 0
   * - ``frames N 0 0 0``
     - frames sent by the raw source
   * - ``timing HB VB 0 0``
     - the raw source idles HB clocks after each line and VB clocks after each frame's last line (the workload uses 16 and 20,736)
   * - ``gaps MODE 0 0 0``
     - 0 none, 1 one-cycle gaps inside even/odd pairs on every input, 2 random gaps on every input and random stalls on every output
   * - ``stalls MODE 0 0 0``
     - 0 none, 1 long stalls on each output in turn, 2 long starvation of each input in turn
   * - ``write F ADDR DATA 0``
     - APB write of DATA (32 bits) to byte offset ADDR after frame F - 1's vote done, before frame F's raw start of frame is offered
   * - ``short S F Y LEN``
     - stream S (0 raw, 1 coef, 2 prev, 3 prevbin) ends line Y (binned row for prevbin) of frame F with ``tlast`` after LEN beats and drops the rest of it
   * - ``long S F Y EXTRA``
     - stream S sends EXTRA more beats at the end of line Y of frame F, with ``tlast`` on the last of them
   * - ``early S F POS 0``
     - stream S sends only the first POS beats of frame F, then starts frame F + 1 with ``tuser``
   * - ``starve_prevbin F ROW CLK 0``
     - ``s_prevbin_`` holds CLK clocks before the first beat of binned row ROW of frame F
   * - ``reset_pix F POS CLK 0``
     - ``rst_pix_n`` is low for CLK clocks once the raw source has sent POS beats of frame F. With POS = W x H the reset comes in the blanking after frame F, once the DMA has begun the next frame on ``s_coef_``, ``s_prev_`` and ``s_prevbin_``
   * - ``reset_apb F POS CLK 0``
     - the same for ``rst_apb_n``, which falls a nanosecond before a ``clk_apb`` edge. With POS = 0 the reset comes before frame F's raw start of frame, which is offered eight clocks into it, so that the frame starts while the APB domain is in reset (CLK is then at least 24)
   * - ``back_to_back F 0 0 0``
     - frame F's raw start of frame is offered right after frame F - 1's last pixel, with no blanking
   * - ``tau_race F VALUE 0 0``
     - ``TAU`` is written with VALUE (and its parity) in the last few clocks before frame F's raw start of frame is offered, and either outcome is allowed for frame F
   * - ``stray S F 0 0``
     - stream S (1 coef or 2 prev) sends one beat without ``tuser`` or ``tlast`` (data zero) between frames F - 1 and F, after the host has read the results of frame F - 1, and frame F's raw start of frame is offered 32 clocks after that beat is taken at the earliest
   * - ``late S F CLK 0``
     - stream S (1 coef or 2 prev) offers its start of frame F no sooner than CLK clocks after ``s_raw_`` has taken the raw start of frame F. A raw start of frame offered right after the last pixel is taken before its frame opens

``python3 model/cases.py`` writes the cases, and ``--check`` regenerates them into a scratch folder and compares. ``--mutants`` runs every case on a list of deliberate faults of the model (a rounding that goes down, a shift gate left out, ``HOLD`` ignored and so on) and shows which ones change each run's expected files. Each run names the faults that it must catch, so that a run which no longer checks its point fails the generator.

Runs
----

The workload takes three 1280 x 128 frames at the frame timing, and the other runs take three to five frames of 128 x 128 (192 x 128 for ``lms`` and ``overrun``, whose scenes pan across the whole frame, and 128 x 256 for ``stalls``). Frame 2 is the first that can update after a reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Shows
   * - ``test=workload``
     - 1280-pixel lines at the frame timing's blanking, sources and sinks never stalling, updates in frame 2, ``FIGURE pixels_per_clock``, and votes that every block column decides in frame 1 or frame 2
   * - ``test=gaps``
     - one-cycle gaps inside even/odd pixel pairs on every input while a frame updates
   * - ``test=stalls``
     - long stalls on each output while a frame updates, in frames of 256 lines whose ``s_prevbin_`` frame runs ahead until the band holds it back
   * - ``test=framing``
     - short and long lines, early starts of frame and ``s_coef_`` out of step on every input while a frame updates, followed by a clean frame, ``tkeep`` low on coefficients that never arrived, and each input starved in turn
   * - ``test=overrun``
     - ``s_prevbin_`` starved for more than 40 lines, a last binned row that comes after the vote done (its rest dropped without a framing error), a block row that starts just before its ring slot is reused, and long last lines on ``s_raw_``, ``s_coef_`` and ``s_prev_`` followed by a clean frame
   * - ``test=reset_pix``
     - a pixel-domain reset in mid-traffic, whose dropped beats are no framing errors, and one in the vertical blanking after the DMA began its next fetches, an access in the first cycle after each, no update in the two frames after
   * - ``test=reset_apb``
     - an APB-domain reset in mid-traffic, an access in the first cycle after it, no update in the two frames after and updates again in the third, and a frame that starts inside a second APB reset on the set staged before it. The interface note leaves open whether that frame still updates on the history from before the reset, so the run allows both outcomes
   * - ``test=late_start``
     - stray ``s_coef_`` and ``s_prev_`` beats before frame 1, whose starts of frame come 200 clocks after the raw one in frames 1 and 2, so that both streams are filler in frame 1 and aligned from frame 2 on, a start of frame right after the last pixel in frame 3, with both streams coming after its open to trackers that wait for them, and a tau write just before the start of frame 4
   * - ``test=shift_change``
     - a scene shift that changes between frames, no update in the frame after the change, under random gaps and stalls
   * - ``test=registers``
     - register access and reset values, ``pslverr``, parity mismatch and ``HOLD``
   * - ``test=lms``
     - LMS convergence on synthetic fixed-pattern noise under motion, and a last frame under ``HOLD`` with other ``GATES`` staged
   * - ``test=vote``
     - the vote on known shifts, including frame edges and ties

Late start of frame
-------------------

The rule of the specification's Framing section for an ``s_coef_`` or ``s_prev_`` stream that is dropping when its frame opens is tested in ``late_start``. Frame 1 opens on ``s_coef_`` and ``s_prev_`` that drop after a stray beat, and their starts of frame come 200 clocks after the raw one. Each stream is filler for the whole frame, and its late start of frame is dropped with the rest of its frame, 128 lines counted by ``tlast``. The DMA keeps the same timing in frame 2, whose starts of frame also come 200 clocks after the raw one. The trackers wait for them as for any DMA latency, so frame 2 is aligned and clean. A tracker that stayed dropping after the late frame would make frame 2 filler as well, and one that kept the late start of frame for frame 2 would run both streams one frame behind from then on.

The next frame is aligned only if the tracker has dropped the whole late frame before that frame opens. The streams send the late frame at one beat a clock from 200 clocks after the raw start of frame 1, and the raw source idles 1,024 clocks after its frame, so the late frame ends 825 clocks before the raw start of frame 2. The bench fails the run when a late frame that a tracker drops has not been taken whole 32 clocks before the next raw start of frame. We checked this on a copy of the run whose ``s_coef_`` came 1,500 clocks late in frame 1. The check failed, and the block made frame 2 ``s_coef_`` filler with ``ERROR`` 0x02, as the Framing section says of a stream later than the blanking allows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - What it asserts
   * - frame 1
     - ``ERROR`` reads 0x06 after its vote done, and all 16,384 ``m_coef_`` beats have ``tkeep`` low. It makes no update, which it could not make anyway so soon after the reset
   * - frame 2
     - with both streams 200 clocks late again, ``ERROR`` reads zero, every ``m_coef_`` beat has ``tkeep`` high, and every line of the three outputs matches the model
   * - frame 3
     - a start of frame right after the last pixel, with ``s_coef_`` held 1,000 clocks and ``s_prev_`` waiting for the vote done, so that both come after the frame opens to trackers that wait for them. ``ERROR`` reads zero, every ``m_coef_`` beat has ``tkeep`` high, and every line matches the model
   * - frame 4
     - updates where its inputs are real, with its outputs equal to the model's. The fetches of frame 4 carry a short line on each stream, so ``ERROR`` reads 0x06 and 98 ``m_coef_`` beats have ``tkeep`` low. A stream one frame behind would bring fetch 3 into frame 4 instead, without either
   * - end of the run
     - every fetch of every stream has been taken whole
   * - the stimulus itself
     - each late frame that a tracker drops has been taken whole 32 clocks before the next raw start of frame, or the run fails

The model hands a late frame to its tracker before the frame opens when the tracker would wait for it, and after the frame has run when the tracker is dropping at the open, which is the order in which the bench's ports deliver it. Its check on its own records asserts the same frame results, and that both streams were late again in frame 2. The model fault ``late_start_kept`` must change the expected files. The fault list holds no tracker that stays dropping after the late frame, so we ran the check on a scratch copy of the model whose tracker does not return to waiting once the late frame's lines have ended.

.. list-table::
   :header-rows: 1

   * - Model
     - Frame 2 ``ERROR``
     - Frame 2 ``tkeep`` low
     - Frame 4 ``ERROR``
     - Check of the run
   * - as specified
     - 0x00
     - 0
     - 0x06
     - passes
   * - tracker stays dropping after the late frame
     - 0x06
     - 16,384
     - 0x06
     - fails on frame 2
   * - ``late_start_kept``
     - 0x00
     - 0
     - 0x00
     - fails on frame 4

Resets and the first access after them
--------------------------------------

The requirements ask for each reset alone in mid-traffic, and for an access in the first cycle after each reset ends. The interface note gives the outcome of both. Every run starts with both resets together, and the table lists where each case is covered.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Case
     - What the testbench asserts
     - Run
   * - ``rst_pix_n`` alone in mid-frame
     - every ``tready`` and output ``tvalid`` low during the reset, the cut frame not compared, the next frame compared, no framing error from the beats dropped before it, no update in the two frames after
     - ``reset_pix`` (frame 2)
   * - ``rst_pix_n`` alone in the blanking, the DMA's next fetches begun
     - ``s_coef_`` and ``s_prev_`` filler in the next frame with their framing errors
     - ``reset_pix`` (after frame 3)
   * - ``rst_apb_n`` alone in mid-frame
     - ``apb_pready`` and ``irq`` low during the reset, registers and sticky bits at their reset values after it, streaming unbroken, no update in the two frames after and updates again in the third
     - ``reset_apb`` (frame 0)
   * - ``rst_apb_n`` alone over a raw start of frame
     - the frame runs on the set staged before the reset
     - ``reset_apb`` (frame 4)
   * - stream beats in the first ``clk_pix`` cycle after ``rst_pix_n`` rises
     - no ``tready`` and no output ``tvalid`` high before the third rising edge of ``clk_pix`` after ``rst_pix_n`` rises, two for the synchronizer and one for the flop that drives the port. A raw beat without ``tuser`` that is waiting then is taken at that third edge, since nothing else holds ``s_raw_tready`` low. The starts of frame of ``s_coef_``, ``s_prev_`` and ``s_prevbin_`` that wait after the first reset are taken afterwards and used by frame 0
     - every run (first reset), ``reset_pix``, ``registers``
   * - APB access in the first ``clk_apb`` cycle after ``rst_apb_n`` rises
     - exactly two wait states, from ``apb_pready`` low for three cycles, and the reset value read
     - every run (first reset), ``reset_apb`` (frame 0)
   * - APB access in the first ``clk_apb`` cycle after the synchronized release of ``rst_apb_n``
     - a write set up at the falling edge after the second rising edge completes without a wait state and reads back
     - ``reset_apb`` (frame 4)
   * - APB access in the first cycle after ``rst_pix_n`` rises
     - no wait state, and ``FRAME_COUNT`` reads as reset
     - ``reset_pix``, ``registers``

``rst_pix_n`` rises 5 ps off a clock edge, so that the testbench and the synchronizer count the same edges after it. We checked that these assertions fail on a copy of the RTL whose resets are released one cycle late (three wait states, and a raw beat taken at the fourth edge), which the earlier checks passed, and on one whose synchronizers are bypassed through ``test_mode`` (a ``tready`` high after the first edge, no wait state).

The four-state run after reset is made on the routed netlist only, by ``tests/netlist/four_state.py`` under Netlist simulations below. There is no four-state run of the RTL. The testbench runs in Verilator, which has two states, so its checks for unknown control outputs cannot fire there. The sign-off command's gate simulation runs the testbench on the netlists from random starts and from all ones, which shows a missing reset that changes behaviour but not an unknown value.

Crossing with wire delays
-------------------------

Every bench above runs the crossing with zero delays, where the flags that one edge launches into separate synchronizer bits always arrive together. ``tests/crossing/`` checks the restart of the crossing with those arrivals apart. Its bench, ``crossing_tb``, wires ``nuc_param_cdc``, ``nuc_apb_regs`` and both reset synchronizers as the top level does and runs in Icarus Verilog. It replaces ``nuc_sync`` by a model with the same two flops and a transport delay in front of each input bit, longer on the peer-down flag and on the alive flag by set amounts, so that no edge is swallowed.

Each sweep steps ``clk_apb`` against ``clk_pix`` through 400 phases of 0.05 ns, and the APB reset falls 0 to 12 ``clk_pix`` edges later in each phase, so that it meets the status copies at every point of their round trip. Every phase makes three cases.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - What the bench asserts
     - Runs
   * - ``rst_apb_n`` alone for 1 us while status copies flow, with a framing error and a vote done during it
     - ``ERROR[0]``, ``IRQ_STATUS[1]`` and ``IRQ_STATUS[0]`` read set within 0.5 us of ``rst_apb_n`` rising, ``ERROR`` and ``IRQ_STATUS`` clear during the reset, no unknown read
     - events on edges 24 and 40 of the reset, and both on edge 1
   * - ``rst_pix_n`` alone for 200 ns
     - exactly one toggle of ``param_request_q`` between the release and ``staged_valid`` rising, so the first parameter copy after the restart is the one taken
     - every phase
   * - ``rst_apb_n`` for 1 us with a framing error and a vote done during it, then ``rst_pix_n`` for 16 ``clk_pix`` cycles inside it, released first
     - ``ERROR[0]``, ``IRQ_STATUS[1]`` and ``IRQ_STATUS[0]`` stay clear for 1.5 us after ``rst_apb_n`` rises and at least three status copies, no unknown read
     - events on edges 24 and 40 of the reset, and both on edge 1
   
The delays run as four sets, in ns of wire delay, extra delay of the peer-down flag and extra delay of the alive flag: 1.5, 0.3 and 0, then 1.5, 0.5 and 0, then 2.0, 0.5 and 0, and 0.5, 5.0 and 5.0. All lie inside the 6 ns bound of the constraints. ``python3 tests/crossing/run.py`` runs the eight sweeps in about 11 s and passes only with nothing lost and nothing kept anywhere. With ``--expect-fail`` it runs them on three broken copies of the crossing and passes only if each loses or keeps what the rule does not. The third copy drops the pixel reset of the sticky vote done and runs 26 phases, twice every slip of the APB reset.

.. list-table::
   :header-rows: 1

   * - Crossing source
     - Status lost, phases of 3,200
     - Parameter copy dropped, phases of 3,200
     - Status kept through a pixel reset
   * - release 1.5 (commit 0ff5c03)
     - 343
     - 366
     - not run
   * - first copy held back only
     - 87, all with the events on edge 1
     - 0
     - not run
   * - ``rtl/nuc_param_cdc.sv``
     - 0
     - 0
     - 0 of 3,200
   * - copy without the two guards (``--expect-fail``)
     - 306
     - 366
     - 0 of 3,200
   * - copy without the return of unacknowledged events (``--expect-fail``)
     - 87
     - 0
     - 0 of 3,200
   * - copy without the pixel reset of ``sticky_vote_q`` (``--expect-fail``, 26 phases a sweep)
     - 0 of 208
     - 0 of 208
     - 208 of 208
   * - copy without the pixel reset of ``sticky_events_q`` (by hand with ``--cdc``)
     - 0
     - 0
     - 3,200 of 3,200

The events read back at most 310 ns after ``rst_apb_n`` rises, against the 0.5 us of the interface note. The bench reads ``ERROR`` and ``IRQ_STATUS`` in turn, so this figure can be up to 80 ns late.

The delay model has no metastability. A flop samples an edge that arrived before it and misses one that arrived after, so a late resolution of a first stage is not modelled. The delays are the same in both synchronizers, the held words carry no delay, and only framing errors are raised, since the other error bits take the same path.

Mutants that the ports cannot show
----------------------------------

The mutation check of the sign-off command inverts or sticks one bit of the RTL and runs the twelve runs on it. We answer each survivor with a run that fails on it where the specification fixes a behaviour that the mutant breaks. An inverted send in the parameter crossing, for instance, reloads the held copy in every cycle, and the pixel domain takes a wrong copy only in the first clocks of an APB reset that falls just before a ``clk_apb`` edge. So ``reset_apb`` starts a frame inside such a reset, and that frame must run on the set staged before it.

The survivors below change nothing that a zero-delay simulation can see at the ports, so we leave them as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run sees it
   * - clock of a SAD column's best-candidate gate inverted
     - The register then loads on the falling edge, half a cycle early, with the same data and the same latched enable. The selection reads it no sooner than the cycle after the last compare of the block, and its own feedback is read at the next compare, so every reader sees the same value.
   * - ``update.out_valid`` without reset
     - The flop loads the zero of ``valid_9`` at the first clock of a pixel reset, which lasts at least the two clocks of its synchronizer. In that clock every reader is held in reset, except the token queue, whose entry the first pixel after the reset writes again before it is read, and the write-back is gated by ``out_update``, which is reset.
   * - ``motion.block[1]`` cleared while a block row waits
     - The block counter is set to zero when the row starts, and in the waiting state it reaches only the idle address pins of ``ring``, ``band0``, ``band1`` and ``flags`` and logic whose results nothing takes until then.
   * - ``band1`` write mask flop bit 0 stuck at one
     - The band masks are constant ones, so the flop holds one from the first clock.
   * - ``s_coef_`` tracker filler ignored in the start of a frame
     - A follower starts a frame only once its frame has opened, and a frame opens only with no filler left to consume (the RTL assertion ``opened_between_frames``), so the term is always one where it is read.
   * - ``~pixel_peer_down_q`` stuck at one in ``status_send``
     - With zero delays the peer-down flag and the status request toggle always reach the APB side's synchronizer together, so the first status copy after an APB reset is always taken. The crossing bench with wire delays catches it (``tests/crossing/``, above), where status is lost in 306 of 3,200 phases.

Gain hold
---------

The model carries ``GAIN_HOLD`` in its parameter set, and the cases of the gain hold went into existing runs when release 1.5 added it. No run was added. The testbench takes the root of its case folders from ``+cases=DIR`` (default ``tests/cases``).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - What the testbench asserts
     - Run
   * - hold in force
     - every updating pixel keeps the gain it came in with, while its offset, the update count and ``m_pix_`` equal release 1.4's on the same inputs (model test)
     - ``gaps`` frame 3, ``lms`` frame 5, ``registers`` frame 5, ``reset_pix`` frame 5, ``reset_apb`` frames 3 and 4
   * - write in mid-frame
     - ``LMS`` with new step shifts and ``GAIN_HOLD`` written 8,192 beats into frame 2. Frame 2 runs on the old set with gains moving, frame 3 on the new one. The run fails if the write completes after the frame's last raw beat
     - ``gaps``
   * - write under ``HOLD``
     - frame 4 runs under ``HOLD`` with the new set staged and gains still moving, and frame 5 takes it once ``HOLD`` is cleared
     - ``lms``
   * - parity error with ``GAIN_HOLD`` set
     - ``ERROR[4]`` and ``irq`` as before, and line 0 of the frame on reset values compared with ``expect_fallback.hex``, where updating pixels must move their gains
     - ``registers``
   * - ``rst_pix_n`` alone with the hold set
     - the access in the first cycle after the reset, ``LMS`` still reading ``GAIN_HOLD``, and gains held once updates resume in frame 5
     - ``reset_pix``
   * - ``rst_apb_n`` alone with the hold set
     - the access in the first cycle after the first reset reads ``LMS`` as 0x0000_1441 with two wait states, and a write of ``LMS`` in the first cycle after the synchronized release of the second takes effect
     - ``reset_apb``
   * - ``ID``
     - bits 31:8 read 0x4E5503 at every run's first access and in the register map
     - every run
   * - workload with the hold clear
     - release 1.4's expected files, one pixel per clock
     - ``workload``

``reset_pix`` now puts its blanking reset after frame 5 rather than frame 3, so that the hold can act in an updating frame first, and ``run.txt`` gains the keyword ``write_in_frame F ADDR DATA POS`` (an APB write once the raw source has sent POS beats of frame F). ``gaps`` takes four frames, ``lms`` and ``registers`` six. The model's new test ``tests/model/test_gain_hold.py`` holds hashes of release 1.4's expected files and shows that every run reproduces them, over the frames it shares with release 1.4, when the bit has no effect. Six new faults of the model (the hold ignored, not held under ``HOLD``, kept on a parameter error, freezing the offset too, a mid-frame write taking effect at once, the step shifts not held) are each caught by ``cases.py --mutants``.

We saw the new checks fail on bad input. Release 1.4's RTL fails all twelve runs on ``ID`` and mismatches exactly where the hold acts, while ``workload``, ``stalls``, ``framing``, ``overrun``, ``shift_change`` and ``vote`` match release 1.4's results. The patched RTL fails against cases from each faulty model where that fault shows. The four checks of ``LMS`` after a reset cannot be made to fail without editing the RTL, so they were seen to fire in a scratch bench with their expectations inverted.

When the gain hold was added, all twelve runs passed in 17 s of simulation, with 97.1% of lines and 95.4% of branches covered, and the sign-off command's mutant draw caught 29 of 30 general and 15 of 20 control mutants. With the RTL of release 1.6 they pass in 25 s, with the same coverage, and the draw catches 28 of 30 general and 16 of 20 control mutants. The six survivors are listed above. A wider draw of our own over the four changed units found one survivor that the change concerns (the commit enable of ``gain_shift`` inverted), which the mid-frame and ``HOLD`` writes now catch by changing the step shifts too, and an inverted ``gain_hold_local`` is caught. Six survivors of that wider draw lie in release 1.4 logic that the change does not touch (``valid_9`` without reset, ``inside_y_high[3]``, ``raw_error`` stuck at 0 in ``any_error``, ``prevbin_seen`` without reset, ``vote_done`` stuck at 1 for ``status_votes``, ``admit_x`` equal to zero inverted in ``frame_begin``). They are listed here and left for a later round.

The closed-loop model still cannot follow a blanking reset that leaves ``s_coef_`` and ``s_prev_`` filler in every later frame, which is why ``reset_pix`` ends with the frame after that reset, as in release 1.4.

Netlist simulations
-------------------

Two short simulations run on the routed netlist, ``build/transom_nuc/6_final.v``, in Icarus Verilog with the kit's functional cell models and its OpenRAM models of the two macro sizes. A flop's output changes 1 ns after its clock edge and every other cell switches at once. Clock buffers and clock gates therefore never race the data they clock, whatever the depth of the tree. Icarus cannot bind the memory array that the OpenRAM model declares after its first use, so each run writes a copy of the model under ``build/`` with the array declared first and the printing of every read turned off.

Each script takes the netlist as its argument and exits with 0 when every check passes, 1 when a check fails and 2 when it cannot check at all (a missing tool, model or netlist, or a failed compile). Each also has a mode that must fail, and ``make signoff`` accepts only exit code 1 from it, so that a run that never started cannot pass for a caught fault.

Scan shift
~~~~~~~~~~

The script first reads the chains from the netlist itself. It starts at each ``scan_in`` port and follows the net through buffers, delay cells and inverters to the one ``SCD`` pin that it reaches, then on from that flop's ``Q``, until it arrives at the ``scan_out`` port of the same number. It then checks the following.

* Each chain ends at its own ``scan_out`` without a fork or a loop.
* Every flop of a chain has its clock pin on one port, found back through buffers and clock gates. That port is ``clk_pix`` for chains 0 to 6 and ``clk_apb`` for chain 7.
* Every flop sits on exactly one chain, except the flops that drive the macros' ``csb`` pins. There must be two of those for each macro, and none on a chain.

The simulation holds ``scan_en`` and ``test_mode`` high and both resets deasserted, so the clock gates are open and the reset ports drive the flops. Each chain takes its own pseudo-random sequence from a 31-bit LFSR, one bit at each falling edge of its clock, and its ``scan_out`` is compared at the same edge with the bit that went in as many cycles earlier as the traced length. An unknown bit counts as a mismatch. ``clk_pix`` runs at 40 ns, the shift rate of the specification, and ``clk_apb`` at 30 ns, so that a flop on the wrong clock would drop or repeat a bit of its chain.

With L the longest chain, every chain shifts 3 L + 64 cycles. A chain of length l then compares 3 L + 64 - l bits, which is more than the 2 L bits of sequence that the check needs. At L = 1,319 that is 4,021 cycles, and a chain of 1,319 flops compares 2,702 bits against the 2,638 needed. The testbench also checks that all ``csb`` pins of the macros stay high from the second clock of shift.

``--break`` simulates a copy in which the middle flop of chain 3 takes its ``SCD`` from the net that feeds the flop before it. The chain is then one flop shorter than the trace of the original says, so the run must fail.

Four-state run
~~~~~~~~~~~~~~

The run is in functional mode, with ``scan_en`` and ``test_mode`` low. Every input has a defined value from time zero, with the stream inputs idle and every sink ready, so only the flops and the SRAM contents start unknown. ``clk_pix`` runs at 12.36 ns and ``clk_apb`` at 20 ns with a 3.7 ns offset.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 0 ns
     - clocks start, resets high, state unknown
   * - 100.3 ns, 107.9 ns
     - ``rst_pix_n`` falls, then ``rst_apb_n``
   * - 337.8 ns, 347.1 ns
     - ``rst_apb_n`` rises after 12 ``clk_apb`` cycles, then ``rst_pix_n``, both between clock edges
   * - third rising edge of each clock after its reset rises
     - checks start in that domain (two synchronizer stages and the flop they drive)
   * - 600 ``clk_pix`` cycles later
     - end, at 7.8 us

The outputs are sampled at both edges of their own clock. We check that these are never unknown.

* Every ``tready`` of the four inputs.
* ``tvalid``, ``tuser`` and ``tlast`` of the three outputs, and ``m_coef_tkeep``.
* ``apb_pready``, ``apb_pslverr`` and ``irq``.
* Each ``tdata`` whenever its ``tvalid`` is high.

Five APB reads run alongside, of ``ID``, ``STATUS``, ``ID``, ``STATUS`` and ``STATUS`` in that order. The first starts in the first ``clk_apb`` cycle after ``rst_apb_n`` rises, so the interface stretches it until the synchronized reset is released. ``apb_prdata`` must be known at each edge of the access phase once checks have started, and at the edge that completes the read. ``ID`` must read 0x4E5503 in bits 31:8, ``STATUS`` must read zero in bits 31:2, and ``apb_pslverr`` must stay low. The script names the first unknown output with its time, and the cell that drives every unknown output.

``--no-reset`` never asserts the resets, and the run must fail.

Results before routing
~~~~~~~~~~~~~~~~~~~~~~

Before the routed netlist existed we ran both scripts on netlists written from the placed and the clock-tree databases of the r04 placement (RTL of 465d2b2). The chains held 1,318 or 1,319 flops (chains 0 to 6) and 432 (chain 7), and each shifted its sequence with no mismatch and no unknown bit in about 5 minutes, while ``--break`` failed chain 3 from cycle 1,318 on. The four-state run found ``tuser``, ``tlast`` and ``m_coef_tkeep`` of the three output streams unknown after reset until each stream's first beat, because the output word of ``nuc_axis_fifo`` had no reset. The RTL now clears it (DR-20). The results on the routed netlist are in the README and runs/.

Layout figures
--------------

``flow/figures.tcl`` takes the figures that the sign-off command does not measure from the routed database, one corner per session, since two corners in one session mix their clock latencies. It prints each as a ``FIGURE`` line and fails when a figure cannot be computed or a check fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measurement
   * - utilization
     - placed standard cells and macros over the core area, without fill cells, with and without taps, decaps and antenna diodes
   * - clock insertion and skew
     - arrival of the active edge at every register clock pin and at the 18 SRAM clock pins, from the clock port, per clock and corner, without the derates
   * - write-back depth
     - register stages on the netlist from the read-address flops of ``ref_even`` and ``ref_odd`` to their write-data flops, plus two for the macro read

The write-back count follows ``D`` inputs from the capture flops beside ``dout1`` to the flops on ``din0``. Enables, scan pins, resets and clocks do not link stages, and a path that enters a memory ends there. The read data also steers the update decision, which reaches the pipeline again through admission, so we keep the registers behind the pipeline's clock gate and any other register that lies on no loop. The check fails when a loop remains in that path, when the bits of one written word land in different cycles, or when a write-back comes more than 15 cycles after its read. ``tests/figures/run.sh`` builds databases with one and five extra stages on the write data, which the check must reject.
