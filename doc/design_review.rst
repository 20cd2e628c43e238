Transom-NUC design review
=========================

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it and recomputing its budgets. A second reading later added DR-12 to DR-15, and DR-16 was found while the trackers were built. DR-17 to DR-20 were found by the first runs through the clock tree and routing and by the netlist simulations, and DR-21 and DR-22 by a simulation of the crossing with its synchronizer inputs apart. The changes they brought were read against the requirements in the same way. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and the test or run that covers it. The results of those tests are in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An even pixel admitted at t and its odd partner at t + 2 after a one-cycle gap: a shared pair read comes too late for the even pixel, and without a gap the pair write-back lands at read + 16, over the 15-cycle limit.
     - serious
     - Each pixel reads its own bank at admission and writes it back 11 cycles later. The streams take the free cycles, alternating banks.
     - ``test=gaps``, and the RTL assertion that every write-back comes within 15 cycles of its read
   * - DR-2
     - ``tlast`` on beat 1,000 of line 10: entries (10, 1000) to (10, 1279) are never written back, ``m_coef_`` stops, ``s_coef_`` stops 512 entries later and ``s_raw_tready`` stays low until reset.
     - serious
     - Short lines and early starts of frame are completed with filler, every input realigns at its own next start of frame, and the frame is flagged and unclean.
     - ``test=framing``, each error followed by a clean frame checked against the model
   * - DR-3
     - ``s_prevbin_`` pauses before band row 8k + 11 while pixels keep coming, and binned row 8k + 12 overwrites the ring slot of row 8k before block row k is matched.
     - serious
     - The motion estimator never holds back pixels. A block row that cannot finish before its slot is reused is abandoned, casts no vote, flags its regions and sets the overrun bit.
     - ``test=overrun``
   * - DR-4
     - After a reset in mid-frame the DMA's binned buffer holds two frames, frame 0 matches against it and frame 1 updates with that shift and those flags. The same follows a frame run on reset values.
     - serious
     - An update in frame n + 1 needs frames n - 1 and n clean since the reset, on committed parameters. Updates start in the third frame.
     - ``test=reset_pix``, ``test=reset_apb``, ``test=registers``
   * - DR-5
     - With no vertical blanking, frame N + 1's set is committed while frame N's pixels are in flight, tau squared and cubed are not ready for pixel 0, and S(N) exists only after frame N's last pixel.
     - serious
     - The specification derives the minimum blanking (8,520 clocks at most, against 20,736). A start of frame is held until the block is ready and the powers belong to the staged tau.
     - ``test=workload`` (pixels per clock 1.0), ``test=late_start``, which also starts a frame right after the last pixel of the one before
   * - DR-6
     - The camera pans and stops while a truck keeps moving: frame n measures flags at S(n - 1) and frame n + 1 compares at S(n), so the offsets absorb the truck.
     - serious
     - An update in frame n + 1 needs S(n) = S(n - 1).
     - ``test=shift_change``
   * - DR-7
     - Macros flush with the core edge put their pins where met1 to met4 cannot reach them.
     - serious
     - Every macro stands at least 60 um from the core edge and from the next macro.
     - the placed-design check in CI, global route with no overflow at macro pins
   * - DR-8
     - A locked port budget named a prefix that no port has, so the previous binned frame's ports had no budget.
     - serious
     - The lock names ``s_prevbin_*``.
     - ``signoff run --early`` in CI
   * - DR-9
     - A soft blockage in the read channel pushes the capture flops 489 to 879 um from the ``dout1`` pins, 72 to 189 fF against the pins' 27.6 fF.
     - serious
     - The floorplan script places the wrappers' flops beside their pins, and blockages cover only the rest of the channels.
     - the placed-design check in CI, the sign-off electrical check
   * - DR-10
     - The locked cell ceiling of 72,000 lets a netlist of up to 108,000 cells pass the size check.
     - serious, not taken
     - None. The ceiling is twice the estimate because synthesis settings alone move the count by half. The planned 36,000 is held by our own count at each synthesis, with ``SAD_COLUMNS`` set to come nearest it.
     - the cell count of each synthesis in runs/
   * - DR-11
     - An SDC with 1.05 and 0.95 on cells and no clock-net transition limit passes the locked limits, so aging goes unchecked.
     - serious, taken in part
     - A project check in CI holds the SDC to the grade. The locked derate limit stays at 5% because it counts nets too.
     - the grade check in CI, seen to fail on an SDC without the grade
   * - DR-12
     - A pixel reset in the vertical blanking loses the first two beats of the next ``s_prev_`` frame, including its start of frame. ``s_prev_`` then waits for a start of frame that the DMA sends only after the next vote, and the raw frame waits for ``s_prev_``, so both wait forever.
     - serious
     - A stream that is found in mid-frame when a frame opens is filler for that frame, and the raw frame runs without it. No restart signal to the DMA is needed.
     - ``test=reset_pix``
   * - DR-13
     - An ``s_coef_`` line ends after 1,000 of 1,280 beats. ``m_coef_`` must still send 1,280 beats, and the 280 words it invents overwrite the DMA's refined terms of those pixels.
     - serious
     - ``m_coef_tkeep`` is low on every beat whose coefficients never arrived, and the DMA leaves that word unchanged.
     - ``test=framing``
   * - DR-14
     - The last block row is skipped only when its ring slot is reused, which is in the next frame, while the next start of frame waits for the vote. A late or missing last ``s_prevbin_`` row holds raw pixels back or hangs the block.
     - serious
     - The last block row has a deadline of 8,192 clocks after the frame's last pixel. If it has not finished by then it is abandoned as an overrun and the vote completes.
     - ``test=overrun``
   * - DR-15
     - A block row that starts one clock before binned row 8k + 12 begins to overwrite row 8k is not skipped, and from about its fifth block onward it matches rows of the next block row.
     - serious
     - A block row that has not finished when the first word of binned row 8k + 12 is written is abandoned as an overrun, whether or not it started.
     - ``test=overrun``
   * - DR-16
     - A stray ``s_coef_`` or ``s_prev_`` beat without ``tuser`` arrives between frames, and that stream's next start of frame comes only after the raw one has been accepted. The stream is filler for that frame and its start of frame is kept for the next, so from then on it runs one frame behind the pixels for as long as the DMA keeps the same timing.
     - minor
     - When a frame opens while the ``s_coef_`` or ``s_prev_`` tracker is dropping, the stream is filler for the whole frame and its framing error is raised then. The first ``tuser`` that the tracker meets before the frame's last position has been admitted is that frame's late start of frame. It is dropped with the rest of its frame, H lines counted by ``tlast``, after which the tracker waits for the next start of frame, so the next frame is aligned again even when the DMA keeps its late timing. A ``tuser`` met after the last position is kept as the next frame's early one. What remains is a stream start of frame that comes only after the whole raw frame has been admitted. It cannot be told from the next frame's and is kept, with the framing error at the open as its only sign. A DMA that keeps pace with the raw stream, as the interface note expects, never meets it.
     - ``test=late_start``
   * - DR-17
     - A wrapper flop's ``Q`` drives its macro pin and also the next flop of its scan chain, up to 1.4 mm away. The net is held from repair so that the pin stays driven straight from the flop, and the scan hop sees a 5.2 ns slew.
     - serious
     - After the clock tree, every load on a macro pin net other than the pin moves behind a buffer beside the flop. The pin is still driven straight from its flop.
     - r05, and the slew check of the sign-off run
   * - DR-18
     - The tree builder gives the macro clock pins a tree of their own, and a pin hung on the nearest leaf can be clocked 0.25 ns after the flops on its inputs. Those nets take no hold buffer, so hold fails at ``csb1`` at the fast corner.
     - serious
     - Each macro port gets leaves of its own under a port buffer, its flops move there, and the pin joins the leaf that clocks most of its input flops.
     - r05, and the hold check of the sign-off run
   * - DR-19
     - All four read ports face the 130 um channel between the coefficient macro rows and the pipeline sits at its mouth. Global routing overflows there and strips the trunk rule from nearby clock nets.
     - serious
     - The channel is 170 um wide. The refined banks move up by 40 um and the core is unchanged.
     - r06 and r07, no overflow
   * - DR-20
     - The output word of ``nuc_axis_fifo`` has no reset, so ``tuser``, ``tlast`` and ``m_coef_tkeep`` of the three output streams are unknown after reset until each stream's first beat.
     - minor
     - The output word clears with the pixel reset, and the interface note says so.
     - the four-state netlist simulation
   * - DR-21
     - After ``rst_apb_n``, the pixel side lowers its peer-down flag and toggles its first status request on one edge. The APB side sees the toggle a cycle before the flag, follows it without taking the copy, and the framing error and vote done held during the reset never reach ``ERROR`` and ``IRQ_STATUS``. The parameter copy after ``rst_pix_n`` has the same shape.
     - serious
     - The first copy in each direction waits a cycle behind the fall of the peer-down flag, and the 6 ns bound on the crossing paths keeps the two in that order.
     - the crossing bench with wire delays, ``tests/crossing/``
   * - DR-22
     - The pixel side sees an APB reset two or three ``clk_pix`` edges late. A status copy sent in that window is dropped by the APB side, and an event of the reset's first edge goes with it.
     - serious
     - A copy unacknowledged when the pixel side sees the APB side down returns its events to the sticky registers. An event of the last 0.3 us before the reset may then be reported twice or cleared unreported, and the interface note says so.
     - the crossing bench, with the events on the first edge of the reset

Gain hold
---------

The plan of release 1.5's gain hold (the Gain hold section of the specification and the changed rows of the interface note) was reviewed in the same way, against the requirements and the change alone. Nine cases were worked through it: staging early and in mid-frame, ``HOLD`` in both orders, a parity error with ``GAIN_HOLD`` staged, each reset alone in mid-traffic, an access right after each reset, the loop's timing, the empty pipeline at the commit, scan, and what the change asks for. No fault breaks the function as the documents describe it. The findings below are risks that rest on the netlist of release 1.4 and gaps in the documents.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GH-1
     - The nand3 of ``valid_9``, ``allow_9`` and ``pass_9`` and its inverter may also feed the offset word or the write request, or a gain cone may take the nand3 output as an inverted select. Swapping the inverter for a nor2 then loses the offset update or the write-back of a held pixel, or corrupts its gain.
     - serious if the nets are shared
     - The ECO script walks every load of the nand3 output and its buffers and inverters, and moves a load only if everything it reaches is ``out_gain``. A load that also reaches another register stops the script. In release 1.4 five loads moved, two of them on the inverted polarity, which an or2 of the nand3 output and ``gain_hold_local`` now drives.
     - sign-off equivalence of the ECO netlist with the patched RTL's synthesis, and the directed hold case of the bench
   * - GH-2
     - The plan gave no load count for either clock leaf, and a gate copy clocks at most six registers within 100 um, a free leaf at most 14 within 150 um.
     - moderate if a leaf is full
     - The ECO script counts the registers on the leaf and measures the new register's distance to its leaf driver after legalization, and stops beyond either limit. The leaf of ``gain_shift[0]`` goes to 11 registers and the new register stands 58.6 um from it. The gate copy of ``pass_9`` goes to six and the copy stands 5.5 um from it.
     - the ECO log, and the clock checks of the sign-off run
   * - GH-3
     - The plan says the pipeline clock runs while the reset is held, which the specification did not state. Otherwise ``gain_hold_local`` would stay unknown after power-up.
     - minor
     - The RTL of release 1.4 already opens the pipeline's gate while the pixel reset is held. The specification now says so under Clocks, modes and scan.
     - the four-state netlist simulation of the ECO netlist
   * - GH-4
     - ``rst_pix_n`` alone with ``HOLD`` set: the reset values stay in force, so the gains refine again once updates resume while ``LMS`` reads ``GAIN_HOLD`` set. The interface note's wording read as if every reset cleared the hold.
     - minor
     - The interface note states which frames run on the reset values after ``rst_pix_n``. The behaviour is that of every parameter since release 1.0 and does not change.
     - ``test=reset_pix`` with the hold set
   * - GH-5
     - A write that completes just after a copy was taken reaches the staged set after up to 8 ``clk_pix`` and 4 ``clk_apb`` cycles (179 ns), not the 134 ns stated.
     - minor
     - The specification states 179 ns. The 0.5 us of the interface note still holds.
     - ``test=registers``, the write timing against a start of frame
   * - GH-6
     - The commit must find no pixel in flight, since ``nuc_lms`` copies the set in force a pipeline clock late. The documents never say when a block row is skipped, so a vote could in principle end before the frame's last pixels have passed cycle 9.
     - minor
     - The patch adds an RTL assertion that the pipeline is empty at every commit.
     - every bench run, through the assertion
   * - GH-7
     - The plan listed no tests.
     - minor
     - The bench patch adds the directed cases that the change asks for, listed in the verification notes.
     - the ECO configuration's bench
