Transom-NUC specification
=========================

Transom-NUC is the shutterless nonuniformity correction of one 1280 x 1024, 60 Hz microbolometer array. It takes one 14-bit raw pixel per clock at 80.9 MHz, corrects it with a per-pixel offset and gain that follow the focal-plane temperature, and refines those terms from frame to frame by an LMS update against the previous corrected frame. The previous frame is fetched displaced by the scene shift that a block-matching motion estimator measured, and updates are gated where the scene moved. The block is one flat level, ``transom_nuc``, in sky130hd with nine SRAM macros and about 36,000 standard cells, signed off at ss, 1.60 V, 100 C under the automotive grade.

The ports, registers and the outcomes of requests that meet are in the interface note. This note fixes the arithmetic, the pipeline, the memories, the matching, the frame rules, the clocking and the floorplan.

Frame timing
------------

A line is 1,296 clocks with 1,280 active, and a frame is 1,040 lines with 1,024 active. A frame is therefore 1,347,840 clocks, and 60 frames take 80.87 MHz, so the pixel clock is 12.36 ns.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Size at 1280 x 1024
     - Rule
   * - pixels
     - 1,310,720
     - W x H
   * - coefficient tiles of 512 pixels
     - 2,560
     - W x H / 512
   * - binned pixels
     - 160 x 128
     - W / 8 x H / 8
   * - matching blocks of 8 x 8 binned pixels
     - 20 x 16
     - W / 64 x H / 64
   * - motion regions of 16 x 16 pixels
     - 80 x 64
     - W / 16 x H / 16

The geometry W x H is a parameter (``GEOMETRY``) with reset value 1280 x 1024, so that the testbench can run short frames. Since W and H are multiples of 64, a frame holds a whole number of 512-pixel tiles and every frame starts at entry 0 of the coefficient ring.

Arithmetic
----------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit of one LSB
   * - raw pixel r, corrected pixel c, previous pixel p
     - unsigned, 14 bits
     - 1 DN
   * - refined offset o, factory terms a1, a2, a3
     - signed, 16 bits
     - 1/8 DN
   * - refined gain g
     - unsigned, 16 bits
     - 2^-14 (unity is 16,384)
   * - factory gain slope g1
     - signed, 16 bits
     - 2^-14 per unit of tau
   * - temperature offset tau, tau2, tau3
     - signed, 16 bits
     - 2^-15

We write ``rnd(x, s)`` for ``(x + 2^(s-1)) >> s`` with an arithmetic shift when s is at least 1, and for x when s is 0. ``sat_s16`` clamps to -32,768 to 32,767, ``sat_u16`` to 0 to 65,535 and ``sat_14`` to 0 to 16,383.

Temperature powers
~~~~~~~~~~~~~~~~~~

``tau2 = sat_s16(rnd(tau x tau, 15))`` and ``tau3 = sat_s16(rnd(tau2 x tau, 15))``. They are computed from the staged tau whenever it changes and take a few clocks. A start of frame is accepted only when they belong to the staged tau, so the set in force never pairs one tau with the powers of another. The only saturation is tau = -32,768, whose square 2^30 rounds to 32,768 and clamps to 32,767.

Correction
~~~~~~~~~~

For each pixel, with the set in force:

.. code-block:: text

   off = o + rnd(a1 x tau + a2 x tau2 + a3 x tau3, 15)        20 bits, signed, 1/8 DN
   G   = sat_u16(g + rnd(g1 x tau, 15))                        16 bits, 2^-14
   d   = 8 r - off                                             21 bits, signed, 1/8 DN
   P   = d x G                                                 38 bits, signed, 2^-17 DN
   c   = sat_14(rnd(P, 17))                                    14 bits, DN

The sum of the three products is 34 bits wide and is exact. Nothing saturates before c, so the only rounding of the correction is in ``off``, ``G`` and ``c``.

Update
~~~~~~

With ``so`` and ``sg`` from ``LMS``:

.. code-block:: text

   e  = c - p                                                  15 bits, signed, DN
   E  = e x d                                                  36 bits, signed
   o' = sat_s16(o + rnd(8 e, so))
   g' = sat_u16(g - rnd(E, sg))

A pixel that is brighter than its displaced previous pixel raises its offset and, where d is positive, lowers its gain. A pixel that makes no update keeps (o, g). From release 1.5 on, a pixel that updates in a frame with ``GAIN_HOLD`` in force takes o' and keeps g (see Gain hold). With the reset steps (``so`` = 4, ``sg`` = 20) an error of one DN moves an offset by one LSB (1/8 DN) per frame. The gain moves by one LSB for an error of 8 DN on a pixel 8,192 DN above its offset.

Gradient test
~~~~~~~~~~~~~

The test passes when ``|c(x, y) - c(x - 1, y)|`` and ``|p(x, y) - p(x - 1, y)|`` are both at most the gradient threshold. At x = 0 both differences count as zero. Filler values take part as their value (zero), but a filler pixel makes no update anyway.

Pipeline
--------

A pixel is admitted when its raw value, its coefficients and its previous pixel are each at hand or known to be filler, and every output buffer has room for what it will produce. After admission the pipeline never stalls, so its latency is fixed. Each pixel reads its refined word from its own bank (even or odd x) in its admission cycle and writes it back 11 cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - pixel admitted, address flops of ``fac0``, ``fac1``, its refined bank and ``flags`` loaded
   * - 1
     - macros read, data captured in the flops beside ``dout1`` at the end of the cycle
   * - 2
     - a1 x tau, a2 x tau2, a3 x tau3 and g1 x tau as carry-save pairs, with the r, o and g terms in the same rows
   * - 3
     - d and G
   * - 4
     - d x G as a carry-save pair
   * - 5
     - round and saturate to c
   * - 6
     - c out to the ``m_pix_`` buffer and to binning, e
   * - 7
     - e x d as a carry-save pair, 8e shifted by ``so``, gradient test
   * - 8
     - E shifted by ``sg``
   * - 9
     - o' and g', gate and saturate, gain hold on the select of the gain word
   * - 10
     - write request presented, write-back flops loaded at the end of the cycle

The write-back flops load 11 cycles after the read's, against the limit of 15 set by the DMA's tile schedule, which leaves four cycles for register stages that placement may need. An RTL assertion holds every write-back within 15 cycles of its read.

The output buffers hold 16 entries each. Admission counts credits, which a pixel holds from its admission until its word leaves the buffer:

.. list-table::
   :header-rows: 1

   * - Output
     - Credits
     - Held with a free sink
   * - ``m_pix_``
     - 16 (buffer)
     - 8 clocks
   * - ``m_coef_``
     - 24 (buffer and a 32-entry token queue)
     - 17 clocks
   * - ``m_bin_``
     - room for 3 more words
     -

A pixel holds its ``m_coef_`` credit from admission through its write-back and the read of its word, at least 17 clocks, so 16 credits could not keep one pixel per clock and the token queue makes up the difference. With a sink that never stalls, the buffers stay near empty and admission never waits on them.

The first pixel of a frame waits until four coefficients are in the ring, or until six raw beats are queued, or until its coefficients are known to be filler. Without that lead the write-backs of the first pixels take the bank ports that ``s_coef_`` needs, and the frame's first line stalls. The raw input has an 8-entry queue behind its skid buffer, so this wait never reaches ``s_raw_tready``.

Coefficient ring
~~~~~~~~~~~~~~~~

The ring holds 512 entries indexed by pixel number modulo 512. Entry i lives in ``fac0`` and ``fac1`` at address i, and in ``ref_even`` (i even) or ``ref_odd`` (i odd) at address i / 2.

* ``s_coef_`` writes an entry on port 0 of all three macros at once. It may run up to 512 entries ahead of the pixels, and it writes an entry only after ``m_coef_`` has read the entry's previous occupant.
* Admission reads ``fac0``, ``fac1`` and the pixel's bank on port 1.
* The write-back of an updated pixel goes to port 0 of its bank. It has priority over ``s_coef_``.
* ``m_coef_`` reads on port 1 of the bank in a cycle that the pipeline leaves free, in pixel order, after the entry's write-back. Since admitted pixels alternate banks, ``m_coef_`` and ``s_coef_`` each find one free cycle per clock on average and keep one beat per clock.

A pixel whose coefficients are filler reads no entry and writes none. Its ``m_coef_`` beat goes out with ``tkeep`` low, without a read.

Framing
-------

Each input stream has a tracker that labels every beat with its position in the frame. For ``s_raw_``, ``s_coef_`` and ``s_prev_`` the positions are W x H pixels, for ``s_prevbin_`` they are W / 32 words by H / 8 binned rows. A tracker is in one of four states:

.. list-table::
   :header-rows: 1

   * - State
     - Beats
   * - waiting
     - The stream must start a frame. A beat with ``tuser`` starts it (and, for ``s_coef_``, ``s_prev_`` and ``s_prevbin_``, waits until the frame is open). A beat without ``tuser`` is a framing error: it is dropped and the tracker turns to dropping.
   * - aligned
     - Each beat takes the next position. ``tuser`` here is an early start of frame. ``tlast`` before the line's end is a short line, and its absence at the end is a long line.
   * - dropping
     - Beats are dropped up to the next ``tuser``, which is kept for the next frame. A late start of frame (below) is dropped with its frame.
   * - skipping
     - After a long line, beats are dropped up to and including the next ``tlast``. A ``tuser`` here is an early start of frame.

A stream delivers filler for the positions it cannot give: the rest of a short line, the rest of the frame after an early start of frame, and the rest of the frame (or the whole of it) while it is dropping. Filler positions are consumed at one per clock without waiting for the stream, so a missing or misaligned stream never hangs the block. A stream in the waiting state with no beat yet is waited for, since that is ordinary DMA latency.

For ``s_coef_`` a short line or an early start of frame also stops the stream's lead: the tracker holds the next beat until the pipeline has passed the filler positions, so that the ring never needs to remember which of its entries are filler.

A frame opens when its raw start of frame is accepted. The ``s_prevbin_`` frame opens at the vote done of the frame before, because until then the band still holds rows that the last block row needs. The first ``s_prevbin_`` frame after a pixel-domain reset opens with the first raw start of frame, so that it is tracked against the geometry in force.

Until the first raw start of frame after a pixel-domain reset has been accepted, beats that the trackers drop are not framing errors, since the DMA is expected to be in mid-frame. When a frame opens while the ``s_coef_`` or ``s_prev_`` tracker is dropping, that stream is filler for the whole frame and its framing error is raised then. Updates therefore start in the third frame after an ordinary reset.

That stream's own start of frame can still come while the frame runs, for instance when a stray beat without ``tuser`` in the blanking turned the tracker to dropping just before the open. The first ``tuser`` that the tracker meets before the last position of the frame has been admitted is taken as this late start of frame. The tracker drops it with the rest of that frame, H lines counted by ``tlast``, and then waits for the next start of frame as an aligned stream does. A ``tuser`` that comes before those H lines have ended stops the drop and is kept for the next frame without a further framing error. Since the tracker waits rather than drops after the late frame, a DMA that keeps the same late timing frame after frame is simply waited for from the next frame on. A ``tuser`` met after the last position has been admitted is kept, because it is the next frame's start of frame, fetched early in the blanking. A late stream therefore costs one flagged frame of filler, and the next frame is aligned again.

The next frame is aligned when the beats of the late frame, which the tracker drops at one a clock, have ended before the next raw start of frame. A stream that sends its W x H beats at one a clock takes 1,310,720 clocks at 1280 x 1024, against a frame period of 1,347,840 clocks, so at the frame timing its start of frame may come up to 37,120 clocks (28.6 lines) after the raw one. A stream later than that is still in mid-frame at the next open. That frame is then filler again with its framing error, and the next start of frame that comes while it runs is dropped as its late one, so the stream realigns once its lateness falls under that figure.

One case stays open. A stream start of frame that comes only after the whole raw frame has been admitted cannot be told from the next frame's early one, so it is kept, and the stream runs one frame behind the pixels. The framing error raised at the open and its interrupt are then the only sign, on which software can restart the streams. The interface note (section Throughput) expects ``s_coef_`` and ``s_prev_`` to keep pace with the raw stream, their starts of frame waiting in the block for the raw one, and a DMA that does so never meets the case.

An ``s_prevbin_`` frame still in progress at the vote done (its last rows late) is finished by dropping its remaining beats without a framing error, because the overrun bit already reports it. Its next start of frame opens the next frame. A tracker that is dropping when its band frame opens takes its next ``tuser`` as the start of that open frame, so that a stray beat between frames cannot leave the band a frame behind for good. A beat without ``tuser`` in front of an open band frame that has not started is a framing error, but the frame stays open and the next ``tuser`` starts it. A long last row that is still being skipped at the vote done is skipped to its ``tlast`` without a further error.

Frame start and vertical blanking
---------------------------------

The raw start of frame of frame n + 1 is accepted when all of these hold:

* every position of frame n has been admitted;
* the vote of frame n is done;
* the staged set has been refreshed since the pixel-domain reset, and its powers are up to date.

The set in force is taken at that moment. The vote is done when the last block row has finished, been abandoned or been skipped and the histogram has been read out. The last block row is given a deadline of 8,192 clocks after the last position of the frame is admitted, since no later binned row will reuse its ring slots.

.. list-table::
   :header-rows: 1

   * - Step after the last pixel
     - Clocks, usual
     - Clocks, at most
   * - pipeline drain to the last binned row
     - 30
     - 30
   * - last block row, 20 blocks of at most 320 clocks
     - 3,560
     - 8,192 (deadline)
   * - flag fill of an abandoned row
     - 0
     - 32
   * - last row's votes into the histogram, then read-out
     - 166
     - 250
   * - start-of-frame checks
     - 4
     - 16
   * - total
     - 3,760
     - 8,520

The vertical blanking of the frame timing is 16 lines, or 20,736 clocks, so a start of frame is never held under the frame timing even with ``s_prevbin_`` missing its last row, with a margin of 12,216 clocks (9.4 lines). The usual figures are those of the built array at nine columns and 1,280 pixels a line, where we measured 3,740 clocks from the last pixel to the vote done. The at-most column holds for any column count from seven to eleven. The worst measured case, a last band row that arrives just in time for the row to finish inside the deadline at eleven columns, took 8,439 clocks. A start of frame that comes sooner is held until the block is ready.

Motion estimator
----------------

Binning
~~~~~~~

Corrected pixels are summed eight at a time along a line in flops. Each 8-pixel sum (17 bits) is added into ``colsum`` at address x / 8, which starts afresh on lines with y mod 8 = 0. On lines with y mod 8 = 7 the 20-bit sum S of the 8 x 8 pixels gives the binned pixel ``min(255, S >> BINNING)``. Four binned pixels make a word, lowest x in bits 7:0. Each word is written into ``ring`` and sent on ``m_bin_``, with ``tuser`` on the first word of the frame and ``tlast`` on the last word of each binned row. Filler pixels are binned as zero.

``ring`` keeps binned row j in slot j mod 12, at address 40 (j mod 12) + x / 32. ``band0`` and ``band1`` keep binned row j of the previous frame in slot j mod 24, at address 20 (j mod 24) + w / 2, even words w in ``band0`` and odd ones in ``band1``.

Matching
~~~~~~~~

Let R = (``SAD_COLUMNS`` - 1) / 2, the search range in binned pixels. For block (k, b), whose top left binned pixel is (8b, 8k), and candidate (dx, dy), the sum of absolute differences is

.. code-block:: text

   SAD(dx, dy) = sum over i, j in 0..7 of |cur(8b + j, 8k + i) - prev(8b + j + dx, 8k + i + dy)|

with cur the current binned frame and prev the previous one. A candidate is valid when its window lies inside the binned frame, so a corner block has (R + 1)^2 valid candidates. The block's shift is the valid candidate with the smallest SAD, ties going to the smaller shift: the smaller ``|dx| + |dy|``, then the smaller signed dy, then the smaller signed dx.

Block row k starts when binned rows 8k to 8k + 7 are in ``ring``, the band holds previous rows up to min(8k + 7 + R, H / 8 - 1), and block row k - 1 has finished or been abandoned. Its blocks are matched from west to east. Each block is loaded from ``ring`` into a register block buffer (sixteen words), then run through ``SAD_COLUMNS`` columns, one per dx. A step takes one block row i at one dy, reads the reference row segment of 8 + 2R pixels from ``band0`` and ``band1`` (two words from each per clock), and adds the row's eight absolute differences into the column's accumulator for that dy. A block takes 8 ``SAD_COLUMNS`` steps and at most 320 clocks.

A block row's shifts enter the vote only when the whole row has finished. A block row is abandoned (an overrun) when it has not finished by the time the first word of binned row 8k + 12 is written, or, for the last block row, by its deadline. An abandoned or never-started row casts no vote, flags every region it covers, and sets ``ERROR[5]``. A band word that ``s_prevbin_`` gave as filler is not written, so the vote and the flags of that frame are not defined. The frame is unclean.

Vote
~~~~

The histogram has one counter per candidate. When the frame's last block row is done, the candidate with the most votes becomes the global shift S(n), ties going to the smaller shift as above. With no vote cast, S(n) is (0, 0). S(n) and the number of votes go to ``SHIFT``, the vote done sets ``IRQ_STATUS[0]``, and S(n) comes into force at the next start of frame. The DMA fetches frame n + 1's ``s_prev_`` displaced by S(n).

Region flags
~~~~~~~~~~~~

While block (k, b) is matched, the residual at the shift in force (the S(n - 1) of frame n) is summed for each of its 16 regions of 2 x 2 binned pixels. A region is flagged (bit set) when its residual exceeds the motion threshold, or when any pixel of its reference at that shift lies outside the binned frame. The 16 flags of a block go into ``flags`` as one half word, at address k x ceil(W / 128) + b / 2, half b mod 2, bit 4 (row within the block) + column. One word never holds two block rows, so a flag write never meets an LMS read on one word.

Frame n + 1 reads the flags of frame n for its pixels. A frame's flags are measured at S(n - 1) and applied with S(n), which agree only when the shift held still, so an update also needs S(n) = S(n - 1).

Parameters and crossing
-----------------------

The registers live in the ``clk_apb`` domain. ``nuc_param_cdc`` copies ``CONTROL`` and the five parameter registers into a held buffer, raises a request toggle, and the pixel domain, after a two-flop synchronizer, takes the buffer into the staged set and returns an acknowledge toggle. The next copy starts as soon as the acknowledge returns. A write that completes just after a copy was taken waits for that handshake to finish and for the next one, up to 8 ``clk_pix`` and 4 ``clk_apb`` cycles (179 ns), since each two-flop synchronizer may take a third cycle to see its toggle. That gives the 0.5 us of the interface note with 321 ns to spare. A pixel event reaches the APB registers within 3 ``clk_pix`` and 6 ``clk_apb`` cycles (157 ns). A pixel-domain reset returns the staged set to the reset values until the first copy after it. Status flows back by the same kind of handshake: error events, the vote done, the shift, the votes cast and the frame count.

While either domain is in reset, both sides of each handshake hold still. A synchronized copy of the other domain's reset tells each side when to restart. Each side raises its alive flag and lowers its peer-down flag to restart, and these pass separate synchronizer bits, so the far side may see them a cycle apart. The first copy in each direction therefore waits one cycle of its own clock behind the fall of its peer-down flag, and a toggle never reaches the far side before the flag that lets it be taken. The crossing paths are bounded to 6 ns, which leaves at least 6.36 ns between the two at the far synchronizer. The pixel side sees an APB reset only through its synchronizer, so it may send a status copy after ``rst_apb_n`` has fallen, which the APB side then drops. A status copy that is still unacknowledged when the pixel side sees the APB side down therefore returns its events to the sticky registers. They go out with the first status copy after the restart, together with the events that came during the reset. A copy that the APB side took just before its reset is then reported twice. A copy that the APB side took in its last cycle before the reset, or whose request toggle the reset value of the acknowledge matches, counts as acknowledged and is cleared unreported. Both touch only events of the last 0.3 us before the reset. The parity check and the geometry check are made in the pixel domain at the commit, so a fault in the crossing is caught too.

The frame history is two bits, clean(n - 1) and clean(n), shifted at each vote done. A frame is clean when no framing error, parameter error or overrun was seen between the vote done before it and its own. A reset of the pixel domain clears the history, and a reset of the APB domain clears it and marks the frame in progress unclean.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pixel domain
     - APB domain
   * - ``rst_pix_n``
     - everything, including trackers, ring pointers, vote, history, staged set and shift
     - nothing. Pixel status reads as reset through the crossing
   * - ``rst_apb_n``
     - history cleared, frame in progress unclean, staged set refreshed to reset values when the crossing restarts
     - registers to reset values, sticky bits cleared

The memories are not cleared. The ring, the band and the flags are written before they are read in every frame that can make an update.

Clocks, modes and scan
----------------------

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
     - 12.36 ns
     - 20 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns

There are no generated, divided or multiplexed clocks. The two domains meet only in ``nuc_param_cdc`` and in the reset synchronizers. In ``test_mode`` the reset synchronizers are bypassed so that the reset ports drive the flops directly.

Every flop is a scan flop except the 18 chip-select flops of the macros, whose D input holds them at deselect while ``scan_en`` is high, so that the macros stay idle during shift. Chains 0 to 6 hold ``clk_pix`` flops and chain 7 the ``clk_apb`` flops. They are stitched by location after global placement, and no chain ends on a synchronizer's first stage. The seven ``clk_pix`` chains are balanced within 10% of each other. Chain 7 holds only the APB domain's 432 flops, a third of the others' length, since no chain may cross a domain.

Clock gates (``nuc_clock_gate``, around ``sky130_fd_sc_hd__sdlclkp`` with its scan enable on ``scan_en``) sit at unit level: the SAD array and block buffer, the vote histogram, the binning accumulators, the pipeline while no pixel is in flight, and the register bank. The pipeline's gate is also open while the pixel reset is held, because a reset that is low from power-up has no edge of its own and only a clock loads the pipeline's reset values.

Clock tree
~~~~~~~~~~

Each clock's trunk, from its port down to the inputs of the clock gates and of the leaf buffers, is routed on met3 and met4 only at double width and double spacing. Leaf nets keep the default rules. The 18 macro clock pins hang on the register tree at the flops' insertion delay, because the half-cycle read and the write setup both count from them.

We build the tree ourselves in the tree stage's first hook (``flow/clock_tree_build.tcl``), in place of the tree builder. It is planned from the kit's wire and cell figures below, and every register and macro clock pin sits the same number of stages below the port.

Trunk segment
^^^^^^^^^^^^^

A trunk wire at double width is cheap in delay. On met3 at 0.6 um the kit's 0.047 ohm a square gives 78 ohm a millimetre, and the placement estimate takes 0.215 fF a micrometre, so 800 um of wire is 63 ohm and 0.17 pF, and its own RC delay is about 5 ps. What limits a trunk segment is the slew of its driver into that capacitance.

.. list-table::
   :header-rows: 1

   * - Cell at ss, 0.15 ns input slew
     - Input (pF)
     - Delay (ns)
     - Output slew (ns)
   * - ``clkinv_16``
     - 0.038
     - 0.087 + 0.83 C
     - 0.035 + 0.93 C
   * - ``clkbuf_16``
     - 0.0075
     - 0.275 + 0.93 C
     - 0.041 + 1.40 C
   * - ``sdlclkp_4``
     - 0.0040
     - 0.315 + 3.22 C
     - 0.051 + 4.28 C

These are straight-line fits of the ss Liberty tables between 0.01 and 0.2 pF. An inverter stage costs a third of a buffer stage's intercept, so the trunk is built of ``clkinv_16``. With 800 um of wire and two inverter inputs (0.25 pF), one ``clkinv_16`` reaches about 0.27 ns of slew, inside the 0.40 ns clock limit with room for the routed wire. We therefore allow 800 um of wire to each trunk stage.

Topology
^^^^^^^^

* ``clk_pix`` enters on the west edge at y = 1,076 um. An inverter beside the pin drives the port path to the tree's root, with repeaters at most 800 um apart, and the number of repeaters is chosen so that every path from the port to a register holds an even number of inversions.
* Below the root, the loads of the trunk (the region inverters and the port buffers described below) are halved at the median of their longer spread, to a fixed depth at which no half holds more than five loads. Every load is thus the same number of levels below the root. A node stands at the midpoint of its two halves, near the register mass at the top of the tree.
* Each level gets one plan for all its nodes. A node drives its two edges itself while their wire stays within 800 um, and otherwise a branch inverter beside the node drives each edge.
* A tap inverter drives the loads of each final half. A region inverter drives up to eight leaves within 300 um.
* A leaf is a ``clkbuf_16`` for up to 14 free registers within 150 um, or a copy of a clock gate for up to six of its registers within 100 um.

For ``clk_pix`` in r21 the port path is 1,686 um with two repeaters, and 204 loads sit six levels below the root, with branch inverters on the top three levels. In r22, with smaller gate copies, 293 loads sit six levels below it. From the pin a register sees the port inverter, two repeaters, nine node and branch stages, a tap, a region inverter and its leaf, fourteen stages in all. ``clk_apb`` has 432 registers near its pin, and its eight loads sit one level below its root.

Clock gates
^^^^^^^^^^^

Each clock gate is copied once for each leaf of its registers, and the copies share the gate's enable and scan enable. A gated register therefore sees a region inverter and a gate copy where a free register sees a region inverter and a leaf buffer, and gated and free branches are balanced by construction, not by delay added afterwards. Equivalence takes each copy as the same enable. The 25 gates of the netlist became 700 copies in r21.

The copies are the main source of imbalance and of clock slew. A ``sdlclkp_4`` has 4.28 ns/pF of output slew at ss against 1.40 for a ``clkbuf_16``, and driving ten registers it is about 0.15 ns slower than a ``clkbuf_16`` driving fourteen. In r21, with copies of up to ten registers, 44 registers behind them saw up to 166 ps at typical once routed, over the 150 ps limit, although the placement estimate held every leaf under 0.17 ns at ss. The estimate takes a clock net's wire on met3, while a leaf is routed on met1 and met2. A copy therefore drives at most six registers. That gives more regions, and a tap drives up to five loads, so that the trunk keeps six levels. We balance the rest by size.

Balance
^^^^^^^

The tree's cells are legalized first, since legalization moves them far enough to change their loads. Then, level by level from the leaves up, each driver's children are compared by the latest register below them. An early child takes the weaker size of its family whose fitted delay and slew make up the difference, within 0.30 ns of slew on the trunk and 0.15 ns at a leaf. Timing is estimated again before each level, since a resized cell's net loses its estimate.

On r20's placement, with gate copies of ten registers and free leaves also sized beforehand to the gate leaves' mean delay, the balance took the skew from 0.61 to 0.51 ns. That sizing estimated a leaf's wire from its pins' box, which is short for a dozen pins, and the tree stage of an r22 attempt then split 4,966 leaf nets over their slew limit, so it was taken out. With gate copies of six registers the balance left 0.617 ns on placement and 0.575 ns routed in r22, against 0.565 ns without it in r21, since a weaker driver also slows the stage below through its slew.

Splitting the gate copies' leaves after the tree instead, above 0.12 ns at ss, split 4,476 nets in the first r22 attempt and left 1.05 ns of skew, since each new copy stands at the centre of its registers and stretches its region net.

The balance runs before the tree stage splits its slow nets and moves registers, and those steps change the loads it sized against. In r32 the ``ref_even`` port leaves that it had weakened came out the latest sinks, 3.64 ns against a mean of 3.31 ns on the placement estimate. A second balance on the finished tree, from full sizes, took the skew on the estimate from 0.617 to 0.499 ns, but the global router of the installed flow stopped on the result (GRT-0183, run r33's record), so the flow does not run it.

Macro clock pins and ports
^^^^^^^^^^^^^^^^^^^^^^^^^^

The macro clock pins are taken off their net before the tree is built. The flops on a port's inputs are cut into leaves of at most a dozen within 150 um, the macro pin hangs on the leaf nearest it, and a port buffer drives these sibling leaves from the region level. Ports that share an input flop share the port buffer. The macro pins thus sit at the depth of every other register. The flops that capture a port's reads are ordinary free flops.

Expected and measured
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure at ss, routed (figures script)
     - r20 tree builder
     - r21 own tree
     - r22 with balance
     - r23 release
     - r25 release
     - r31 release 1.6
     - r33 release 1.6
   * - ``clk_pix`` insertion
     - 6.40 to 7.58 ns
     - 2.66 to 3.22 ns
     - 2.64 to 3.22 ns
     - 2.63 to 3.21 ns
     - 2.71 to 3.31 ns
     - 2.81 to 3.35 ns
     - 2.85 to 3.43 ns
   * - ``clk_pix`` skew, registers and macro pins
     - 1.18 ns
     - 0.565 ns
     - 0.575 ns
     - 0.576 ns
     - 0.596 ns
     - 0.538 ns
     - 0.584 ns
   * - macro pins from the register mean
     -
     - -0.06 to +0.23 ns
     - -0.14 to +0.24 ns
     - -0.14 to +0.24 ns
     - -0.15 to +0.24 ns
     - -0.15 to +0.22 ns
     - -0.15 to +0.27 ns
   * - trunk nets
     - 586
     - 362
     - 452
     - 452
     - 452
     - 458, both clocks (trunk report)
     - 462, four more copies at the 0.40 ns trunk limit, all in rule

The run records give the rest. Insertion meets its target of 3.5 ns and the skew misses 0.5 ns, as the pending list says. From r25 on, every trunk pin is reached through a via stack from met3, which added about 0.1 ns of insertion and 0.02 ns of skew to r23's tree.

After the tree the stage carries on as before.

* Every load on a macro pin net other than the pin itself moves behind a buffer beside the flop, as described at the end of this section.
* After timing repair and legalization, a register that has moved more than 80 um from its leaf buffer joins the nearest leaf of its own clock domain. The macro port leaves neither give nor take registers here.
* A port register whose leaf is more than 0.3 ns from the clock's mean arrival moves to the leaf within 300 um that is nearest the mean. The port registers are the registers that a timing path joins to any port other than the clocks, in ``func`` with scan shift off, the scan ports included.
* A clock pin may see 150 ps at typical, which is about 0.21 ns at ss, and the grade's clock transition limit of 0.40 ns at every corner. Where the slowest load of a leaf net sees more than 0.17 ns at ss, or of a trunk net more than 0.40 ns, a copy of the net's buffer or gate takes the half of the loads beyond a cut across their longer spread. Both limits apply to the placement estimate. It stands above the routed slew of a trunk net, whose wire runs on met3 and met4 at double width, and that difference is the trunk's margin.
* Setup and hold are repaired once more on the finished tree.

The nets from the wrapper flops to the macro pins take no hold buffer, because the architecture drives every macro pin straight from a flop. Hold on them therefore rests on the port's leaves, where flop and pin differ by the spread between sibling leaves of one buffer and the leaf's wire. In r09, with one shared leaf, these paths met hold by 0.6 ns at ss and 0.2 ns at ff. We chose sibling leaves over delay cells beside the flops, which would break the architecture's rule, and the run records give the margin that each run reaches.

Port budgets count from the mean arrival of the clock's registers, and the sign-off limits allow a port register 0.5 ns either side of it. We take the same 0.5 ns as the tree's skew target over all ``clk_pix`` registers and macro pins at the slow corner, and require it of the port registers. The tree as a whole can miss the target while every port register meets it, and the runs in ``runs/`` give the skew reached.

A trunk net is any clock net that drives a clock buffer, a clock inverter or a clock gate, and a leaf net drives only registers and macro pins. Any dummy load, a buffer or inverter with an open output, counts as a load of its leaf. The trunk rule (``clock_trunk``) is put on every trunk net after the tree is built, and the global router keeps the trunk nets on met3 and met4. The clock cells are locked in place while global routing repairs timing, since a net that legalization disturbs is routed again on the signal layers. Antenna repair routes each net that takes a diode again in the same way, and in r17 it left 430 um of met1 on the port buffer's net. After the global route's antenna repair, and after each antenna round of the ECO, every trunk guide on met1 or met2 outside the net's pin gcells therefore moves two layers up (``flow/trunk_guides.tcl``). The incremental routes of repair and antenna repair also reroute the trunk nets that cross the few overflowing edges at the macro pins, on a map that is full by then, and in r18 one such net ran 3.9 mm round the tile macros for a 512 x 206 um span and broke the slew limit. At the end of global route, with the rule still off after antenna repair, each trunk net whose guides exceed 1.25 times its pins' box plus 100 um is therefore replaced by a new net of the same name and connections and routed again after every signal net. In r20 that took 53 nets from 70.0 to 53.2 mm of guides. Detailed routing then routes the trunk nets first, alone, with the signal range narrowed to met3 and met4, so that each trunk pin is reached through a via stack. The signal nets follow while the trunk nets are held as special nets at their real width, with the rule's spacing drawn around them as obstructions, since the router reads a rule wire back at default width and would otherwise route the trunk nets again. Each ECO routing session holds them the same way, the clock port nets included, so the router never reads a trunk wire back. A trunk net that loses its wire in the ECO round, to an antenna diode or to the clearing of a cell's or a net's wires, is routed first in a session of its own with the signal range narrowed to met3 and met4 and the intact trunk nets held. In r32 such a net went to the router with the signal nets and reached two pins through 15 um of met2. In r24, where the ECO round still routed the port nets afresh without the rule, only those two nets were out of rule, and in r25 all 456 trunk nets are in rule. ``flow/trunk_report.py`` lists each trunk net of the routed database with its length on each layer and its narrowest met3 and met4 wire, and fails on any trunk wire off met3 and met4 beyond the pins' own access, any trunk wire under twice the layer's width, or a leaf net with a rule. It is also run once with a met2 jog added to a trunk net, which it must reject.

A wrapper flop's ``Q`` also feeds the next flop of its scan chain, which can stand a millimetre away. Every load on a macro pin net other than the pin itself moves behind a buffer beside the flop, so that repair can drive the scan hop while the pin stays driven straight from its flop.

Automotive grade
----------------

A build-time script reads the installed kit and writes the grade for the flow and the constraints, tightening only.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - late and early cell derate
     - 1.09, 0.91
     - 5% OCV and 4% aging
   * - SRAM derate
     - 1.14, 0.86
     - 10% for a typical-only view and 4% aging
   * - net derate
     - 1.05, 0.95
     - 5% OCV, no aging
   * - maximum transition
     - 0.75 ns data, 0.40 ns clock
     -
   * - uncertainty
     - 0.36 ns setup, 0.05 ns hold
     - both modes

At the slow corner a pipeline stage has 12.36 - 0.36 = 12.0 ns, less the flop's clock-to-output and setup under the 1.09 derate. A plain split of a 16 x 16 product into two stages left five full adders and a carry-propagate adder in the first stage, which missed after placement, so each product is built as radix-4 Booth rows reduced to a carry-save pair in its first stage and added in its second.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (write)
     - Port 1 (read)
   * - ``fac0``, ``fac1``
     - 512 x 32
     - ``s_coef_``: (a1, a2) and (a3, g1)
     - pipeline
   * - ``ref_even``, ``ref_odd``
     - 256 x 32
     - write-back, ``s_coef_``: (o, g)
     - pipeline, ``m_coef_``
   * - ``colsum``
     - 256 x 32
     - column sums (160 used)
     - column sums
   * - ``ring``
     - 512 x 32
     - binned rows (480 used)
     - block loads
   * - ``band0``, ``band1``
     - 512 x 32
     - ``s_prevbin_`` (480 used each)
     - reference segments
   * - ``flags``
     - 256 x 32
     - region flags (160 used)
     - LMS

Port 0 of every macro only writes, so its ``web0`` pin is tied low and ``csb0`` alone selects a write. Every macro stands behind ``nuc_sram_512x32`` or ``nuc_sram_256x32``, which drive every address, data and control pin straight from a flop and capture every read in flops next to the ``dout1`` pins with no logic between. A request presented to a wrapper in one cycle reaches the macro's pins in the next and its read data is in the capture flops at the end of the one after. A read and a write of the same word never reach a macro at the same edge. The macros' Liberty is typical only, so every figure that rests on their timing is an estimate.

Floorplan
---------

The core is (standard cells + macros) / 0.45 at the synthesized netlist, about 1.6 : 1 with the long side south. The macros take 2.186 mm2 (five 683.1 x 416.5 um and four 479.8 x 397.5 um). With about 0.45 mm2 of cells, the core is about 5.86 mm2, roughly 3,060 x 1,910 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (core coordinates, um)
   * - south band
     - y 0 to 150, full width: boundary registers and FIFOs under the pins
   * - ``fac0``, ``fac1``
     - x 60 and 803, y 150, R0, port 0 facing the band under the ``s_coef_`` pins
   * - ``ref_even``, ``ref_odd``
     - x 60 and 600, y 737, MX, read ports of all four facing the 170 um channel between the rows
   * - ``band0``, ``band1``, ``ring``
     - a row from x 831, y 1,433, MX, read ports facing the SAD array below
   * - ``flags``, ``colsum``
     - a column at x 2,520, y 518 to 1,373, ``flags`` below in MX with its read port toward the pipeline, ``colsum`` above in R0 with its read port toward the binning
   * - pipeline and LMS
     - east of the tile macros, at the mouth of the read channel
   * - SAD array, vote, binning
     - centre and east, under the band row and beside ``colsum``
   * - APB and crossing
     - north-west, beside the APB pins

Every macro edge carries signal pins and the macros block met1 to met4, so every macro stands at least 60 um from the core edge and from the next macro, and keeps R0 or MX so that its met4 supply stripes stay vertical. The floorplan script derives the final coordinates from the core size and places the flops of each wrapper beside their macro pins, because a ``dout`` pin drives at most 27.6 fF (about 175 um of wire) and no buffer may stand between it and its flop. The streams take the south edge in port-list order, west to east, each bus contiguous. APB, ``irq``, both clocks, both resets and scan take the west edge. The power grid is met4 vertical and met5 horizontal straps over the core, with only met5 over the macros, joined to their met4 stripes. Signals route on met1 to met4.

Gain hold
---------

``GAIN_HOLD`` (``LMS[1]``, see the interface note) holds the gain terms while the offsets go on refining. Release 1.5 added it as an ECO on the routed database of release 1.4, and from release 1.6 on it is part of the RTL.

Where the hold acts
~~~~~~~~~~~~~~~~~~~

* The commit takes ``staged_lms[1]`` into the register ``gain_hold`` in ``nuc_frame_ctrl``, beside ``gain_shift``. It loads on the same enable (a raw start of frame without ``HOLD``) and falls back to the same reset value (0) on a parameter error. Staging, ``HOLD``, the parity rule and both resets therefore act on it exactly as on the step shifts.
* ``nuc_lms`` keeps a copy, ``gain_hold_local``, beside ``gain_shift_local`` on the pipeline clock. The commit comes with no pixel in flight, since a start of frame waits for the previous frame's vote done, so the copy is settled before the frame's first pixel reaches cycle 9. The pipeline clock runs while the reset is held, so the copy also takes the reset value.
* In cycle 9 the copy joins the select of the gain word. ``out_gain`` takes g' when the pixel updates and the hold is clear, and g otherwise. The offset word keeps its select.

The write-back flops, ``tkeep``, the tags and the latency do not change, and neither does any register in front of cycle 9.

Why on the select
~~~~~~~~~~~~~~~~~

The coefficient loop is the block's critical path. Its worst path at ss lies in ``nuc_drift`` (``a1_pair`` to ``difference_4``, +0.196 ns in r25), and ``out_gain`` is reached through the gain adder and its saturation. The select instead comes from three flops (``valid_9``, ``allow_9``, ``pass_9``) through two gates to the 16 bit cones, so the hold adds one input there and no gate to the adder path. Forcing the gain step to zero in cycle 8 instead would put a gate into the shifter path of E and change 18 registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Reset
   * - ``gain_hold``
     - ``nuc_frame_ctrl``
     - ``clk_pix``
     - ``rst_pix_n``, to 0
   * - ``gain_hold_local``
     - ``nuc_lms``
     - pipeline clock of cycle 9
     - none, loaded while the reset is held

There is no new clock gate and no new clock domain. Both registers are scan flops on ``clk_pix`` chains.

The ECO scripts and patches of release 1.5 stay under ``eco/``, outside the build and the tests. They run at commit 0ff5c03, and the run records r26 to r28 describe them.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Need
     - Provision
     - Margin
   * - write-back after read
     - 15 cycles
     - 11 cycles
     - 4 register stages
   * - vertical blanking
     - 8,520 clocks at most
     - 20,736 clocks
     - 12,216 clocks
   * - block row
     - 82,944 clocks between block rows
     - 6,400 clocks at most
     - about 13 times
   * - ``ring``
     - 12 rows of 40 words
     - 512 words
     - 32 words
   * - ``band0``, ``band1``
     - 24 rows of 20 words each
     - 512 words each
     - 32 words each
   * - ``flags``
     - 16 block rows of 10 words
     - 256 words
     - 96 words
   * - vote counter
     - 320 blocks
     - 9 bits
     - 191
