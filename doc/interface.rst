Transom-NUC interface
=====================

``transom_nuc`` corrects one 14-bit microbolometer pixel per clock and refines its own correction terms from frame to frame. This note gives everything that is seen at its ports and registers, fully enough to build a testbench from. The arithmetic, the matching and the frame rules behind the figures are in the specification.

Ports
-----

Every stream is AXI4-Stream. A beat moves on a rising edge of ``clk_pix`` with ``tvalid`` and ``tready`` both high. ``tuser`` marks the first beat of a frame and ``tlast`` the last beat of a line (of a binned row on ``s_prevbin_`` and ``m_bin_``). Every output, and every ``tready``, is driven straight from a flop. Inputs land in a two-entry skid buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_pix``
     - in
     - 1
     - pixel clock, 80.9 MHz (12.36 ns) in ``func``, 25 MHz in ``shift``
   * - ``rst_pix_n``
     - in
     - 1
     - pixel-domain reset, active low, asserted asynchronously, released through a synchronizer
   * - ``clk_apb``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk_pix``
   * - ``rst_apb_n``
     - in
     - 1
     - APB-domain reset, active low, as ``rst_pix_n``
   * - ``s_raw_tdata``
     - in
     - 16
     - raw pixel in bits 13:0, bits 15:14 ignored
   * - ``s_raw_tvalid``, ``s_raw_tready``, ``s_raw_tuser``, ``s_raw_tlast``
     - in, out, in, in
     - 1
     - raw pixel handshake and framing
   * - ``s_coef_tdata``
     - in
     - 96
     - per pixel: a1 [15:0], a2 [31:16], a3 [47:32], g1 [63:48], refined offset o [79:64], refined gain g [95:80]
   * - ``s_coef_tvalid``, ``s_coef_tready``, ``s_coef_tuser``, ``s_coef_tlast``
     - in, out, in, in
     - 1
     - coefficient handshake and framing
   * - ``s_prev_tdata``
     - in
     - 16
     - previous corrected pixel at the displaced position, bits 13:0, bits 15:14 ignored
   * - ``s_prev_tvalid``, ``s_prev_tready``, ``s_prev_tuser``, ``s_prev_tlast``
     - in, out, in, in
     - 1
     - previous-pixel handshake and framing
   * - ``s_prevbin_tdata``
     - in
     - 32
     - previous binned frame, four 8-bit binned pixels, lowest x in bits 7:0
   * - ``s_prevbin_tvalid``, ``s_prevbin_tready``, ``s_prevbin_tuser``, ``s_prevbin_tlast``
     - in, out, in, in
     - 1
     - previous binned frame handshake and framing (``tlast`` ends a binned row)
   * - ``m_pix_tdata``
     - out
     - 16
     - corrected pixel in bits 13:0, bits 15:14 zero
   * - ``m_pix_tvalid``, ``m_pix_tready``, ``m_pix_tuser``, ``m_pix_tlast``
     - out, in, out, out
     - 1
     - corrected pixel handshake and framing
   * - ``m_coef_tdata``
     - out
     - 32
     - refined offset [15:0] and gain [31:16]
   * - ``m_coef_tkeep``
     - out
     - 4
     - ``4'hF`` for a word to store, ``4'h0`` for a beat whose coefficients never arrived (data zero)
   * - ``m_coef_tvalid``, ``m_coef_tready``, ``m_coef_tuser``, ``m_coef_tlast``
     - out, in, out, out
     - 1
     - refined coefficient handshake and framing
   * - ``m_bin_tdata``
     - out
     - 32
     - binned frame, four 8-bit binned pixels, lowest x in bits 7:0
   * - ``m_bin_tvalid``, ``m_bin_tready``, ``m_bin_tuser``, ``m_bin_tlast``
     - out, in, out, out
     - 1
     - binned frame handshake and framing (``tlast`` ends a binned row)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB3 response
   * - ``irq``
     - out
     - 1
     - level interrupt in the ``clk_apb`` domain
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains 0 to 7, ``scan_out`` low until the chains are stitched
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, both low in functional use

The streams are listed in the order in which their pins stand on the south edge, west to east.

Beats per frame
~~~~~~~~~~~~~~~

With the frame geometry W x H in force, every frame carries exactly these beats on every output, whatever came in.

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats per frame
     - Beats per line
     - At 1280 x 1024
   * - ``s_raw_``, ``s_coef_``, ``s_prev_``, ``m_pix_``, ``m_coef_``
     - W x H
     - W
     - 1,310,720
   * - ``s_prevbin_``, ``m_bin_``
     - (W / 32) x (H / 8)
     - W / 32
     - 5,120

Pixels are sent in raster order. ``s_prev_`` carries, for the current pixel (x, y), the previous corrected frame at (x + 8 Sx, y + 8 Sy), where (Sx, Sy) is the global shift last reported in ``SHIFT``. A position outside the frame is sent as zero and is never used for an update.

Throughput
~~~~~~~~~~

The block accepts one raw pixel in every clock in which ``s_raw_tvalid`` is high, so long as ``s_coef_`` and ``s_prev_`` keep pace, no more than 8 words wait in the ``m_pix_`` buffer, 7 in the ``m_coef_`` buffer and 12 in the ``m_bin_`` buffer, and the vertical blanking is at least the minimum of the specification (8,520 clocks in the worst case, against 20,736 in the frame timing). ``s_raw_tready`` falls only while the block waits for another input or an output, while a start of frame is held, and during a reset.

A start of frame on ``s_raw_`` is accepted only when the previous frame has been admitted whole, its vote is done, and the parameters are staged. ``s_coef_`` and ``s_prev_`` hold their start-of-frame beat until the raw start of frame has been accepted. ``s_prevbin_`` holds its start-of-frame beat until the vote of the frame in progress is done.

Filler and framing errors
~~~~~~~~~~~~~~~~~~~~~~~~~

Each input stream is tracked against the geometry in force. Anything else is a framing error of that stream, which sets its bit in ``ERROR`` and marks the frame unclean:

* a line that ends with ``tlast`` before beat W. The rest of the line is filler for that stream.
* a line whose beat W has no ``tlast``. Following beats are dropped up to and including the next one with ``tlast``.
* ``tuser`` on a beat other than the first of a frame (an early start of frame). The rest of the frame is filler for that stream, and the beat is held for the next frame.
* a beat without ``tuser`` where a frame must begin. It is dropped, and the stream drops beats until its next ``tuser``. While it does, ``s_raw_``, ``s_coef_`` and ``s_prev_`` are filler for the rest of the frame in progress, or for the whole of the next one. ``s_prevbin_`` instead takes its next ``tuser`` as the start of the band frame that is open, and the rows it missed are late.

Until the first raw start of frame after a pixel-domain reset has been accepted, dropped beats are not framing errors.

Filler never stalls the pipeline. A pixel whose raw value is filler goes out on ``m_pix_`` as zero. A pixel whose coefficients are filler is corrected with zero offset and unity gain and leaves ``m_coef_`` with ``tkeep`` low. A filler pixel with real coefficients sends them out on ``m_coef_`` unchanged with ``tkeep`` high. No filler position makes an update. The DMA counts a beat with ``tkeep`` low but leaves its memory word unchanged.

Registers
---------

The APB3 slave has no wait states once out of reset. ``apb_pready`` is low while the APB domain is in reset and for three ``clk_apb`` cycles after ``rst_apb_n`` rises (two for the reset synchronizer and one for the flop that drives it), so an access that starts in the first cycle after ``rst_apb_n`` rises is stretched until the registers can take it. ``apb_pslverr`` is high on any access to an address not listed below. A write to a read-only register is ignored without an error.

Parameter registers carry a parity bit in bit 31. A register is consistent when the XOR of all 32 bits is zero. Reserved bits read as written in parameter registers (they count in the parity) and as zero elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E55_03\ *nn*
     - [31:16] 0x4E55, [15:8] version 3 (2 in release 1.5, 1 in release 1.4), [7:0] ``SAD_COLUMNS``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [0] ``HOLD``: keep the set in force across starts of frame
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] a frame is in progress (from raw start of frame to vote done), [1] parameters staged
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0x0000_0000
     - sticky: [0] ``s_raw_`` framing, [1] ``s_coef_`` framing, [2] ``s_prev_`` framing, [3] ``s_prevbin_`` framing, [4] parameter (parity or geometry), [5] matching overrun
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0x0000_0000
     - sticky: [0] vote done, [1] an ``ERROR`` bit went from clear to set
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - [1:0] enables for ``IRQ_STATUS``
   * - 0x018
     - ``SHIFT``
     - RO
     - 0x0000_0000
     - last vote: [7:0] Sx and [15:8] Sy (signed binned pixels), [24:16] votes cast
   * - 0x01C
     - ``FRAME_COUNT``
     - RO
     - 0x0000_0000
     - [15:0] votes done since the pixel-domain reset, wrapping
   * - 0x020
     - ``GEOMETRY``
     - RW, parity
     - 0x8400_0500
     - [10:0] width W, [26:16] height H
   * - 0x024
     - ``TAU``
     - RW, parity
     - 0x0000_0000
     - [15:0] tau, signed, 15 fraction bits
   * - 0x028
     - ``LMS``
     - RW, parity
     - 0x0000_1441
     - [0] update enable, [1] ``GAIN_HOLD`` (new in release 1.5), [7:4] offset step shift ``so``, [12:8] gain step shift ``sg``
   * - 0x02C
     - ``GATES``
     - RW, parity
     - 0x0040_0100
     - [13:0] gradient threshold (DN), [25:16] motion threshold (binned residual)
   * - 0x030
     - ``BINNING``
     - RW, parity
     - 0x0000_000C
     - [3:0] binning shift

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. ``SHIFT`` and ``FRAME_COUNT`` change, and ``IRQ_STATUS[0]`` is set, within 16 ``clk_apb`` cycles of the vote done. The DMA reads ``SHIFT`` then and uses it for the next frame's ``s_prev_`` fetch.

A geometry is valid when W and H are multiples of 64, W is 128 to 1,280 and H is 128 to 1,024.

Parameter sets
~~~~~~~~~~~~~~

The registers are copied to a staged set in the pixel domain over and over, each copy whole. The set in force for a frame is taken from the staged set when that frame's raw start of frame is accepted:

* with ``HOLD`` set, the set in force stays as it was;
* otherwise, if every parameter register is consistent and the geometry is valid, the staged set comes into force;
* otherwise the reset values come into force, ``ERROR[4]`` is set and the frame is unclean.

``LMS[1]``, ``GAIN_HOLD``, is a parameter like the rest of ``LMS`` and comes into force by the same rules. Its reset value is 0, so a frame that runs on the reset values runs with it clear. That is a frame with a parameter error, and after ``rst_pix_n`` every frame up to the first start of frame accepted with ``HOLD`` clear. With ``HOLD`` set through a pixel-domain reset, the gains therefore refine again once updates resume, whatever ``LMS`` reads, until ``HOLD`` is cleared.

A write that completes 0.5 us before the start of frame is accepted is in force in that frame. A later write may or may not be, but a frame never runs on part of a copy, and tau squared and cubed always belong to the tau in force. To change several registers for the same frame, set ``HOLD``, write them, and clear ``HOLD``. A start of frame accepted less than 0.5 us after ``rst_apb_n`` rises may still run on the set staged before the reset.

Change ``GEOMETRY`` only in a ``HOLD`` group that also clears the update enable (``LMS[0]``), and set the enable again after two frames on the new geometry.

Gain hold
~~~~~~~~~

From release 1.5 on, software can hold the gain terms while the offsets go on refining. In a frame with ``GAIN_HOLD`` in force, every pixel that makes an update refines its offset exactly as it would with the bit clear, and its gain goes out on ``m_coef_`` as it came in on ``s_coef_``. Nothing else changes. ``tkeep``, the beat counts, the write-back order and the read-to-write-back latency are those of a frame with the bit clear. A pixel that makes no update keeps both terms, as before. With ``GAIN_HOLD`` clear the block behaves exactly as release 1.4.

In release 1.4 the bit is reserved. It reads as written and counts in the parity there too, but has no effect. ``ID[15:8]`` tells the two apart.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - APB write against the start-of-frame commit
     - The commit takes the last whole copy. A write completed 0.5 us earlier is in it, a later one may wait a frame. ``HOLD`` makes a group of writes land together.
   * - ``s_coef_`` write against write-back on a refined bank's port 0
     - The write-back goes first. The stream write waits a cycle. Since admitted pixels alternate banks, the stream keeps one beat per clock.
   * - ``m_coef_`` read against a pipeline read on a refined bank's port 1
     - The pipeline read goes first. ``m_coef_`` reads an entry only after its write-back has been issued, and ``s_coef_`` overwrites an entry only after ``m_coef_`` has read it.
   * - Flag writes of the matching against flag reads of the LMS
     - They never meet on one word. The LMS reads a block row's flags while its pixels pass, before the same frame matches that block row and rewrites them.
   * - ``s_prevbin_`` rows against matching on ``band0`` and ``band1``
     - A binned row is written only into a slot that no unfinished block row still needs. ``s_prevbin_tready`` stays low otherwise.
   * - Binned rows against block loads on ``ring``
     - A block row that has not finished when the first word of binned row 8k + 12 is written is abandoned as an overrun.
   * - APB access in the first cycle after ``rst_apb_n`` rises
     - ``apb_pready`` stays low until the synchronized reset is released, then the access completes normally.
   * - Stream beat in the first cycle after ``rst_pix_n`` rises
     - Every ``tready`` stays low until the synchronized reset is released. The beat is taken afterwards.
   * - APB access in the first cycle after ``rst_pix_n`` rises
     - It completes normally. Status that comes from the pixel domain reads as reset.

Resets
------

``rst_pix_n`` alone stops the pixel domain at once. Every ``tready`` and ``tvalid`` falls, beats in the skid buffers and the pipeline are lost, and an output frame in progress is cut short. Every output port is known from the reset on. ``tdata``, ``tuser``, ``tlast`` and ``m_coef_tkeep`` of the three output streams are low until their first beat. After the reset every input drops beats until its next ``tuser``, and every output starts with a whole frame. The registers keep their values, and the first start of frame is accepted once the staged set has been refreshed. The two frames after the reset make no update.

``rst_pix_n`` must stay low for at least four ``clk_apb`` cycles (80 ns). Pixel status reads as reset from four ``clk_apb`` cycles after it falls until the crossing restarts. Events that the pixel domain has not yet handed to the APB domain are lost with the reset, those held through an ``rst_apb_n`` still low included, so they never reach ``ERROR`` or ``IRQ_STATUS``.

``rst_apb_n`` alone returns the registers to their reset values and clears the sticky bits. Streaming goes on. The crossing stays idle while either domain is in reset, and the staged set is refreshed from the reset values afterwards. The pixel domain treats the frame in progress as unclean, so the two frames after the reset make no update. Events of the pixel domain during the reset are held. They reach ``ERROR`` and ``IRQ_STATUS``, and ``SHIFT``, ``FRAME_COUNT`` and ``STATUS`` show the pixel domain's values again, within 0.5 us of ``rst_apb_n`` rising. An event of the last 0.3 us before ``rst_apb_n`` falls may be reported there again, since the pixel domain cannot tell whether the APB domain took it before its reset. It may also be cleared by the reset without reaching ``ERROR`` and ``IRQ_STATUS``.

Updates
-------

A refined word is updated in frame n + 1 only if all of these hold:

* the update enable in force is set;
* frames n - 1 and n were clean: no framing error, no parameter error and no overrun, and no reset of either domain since their start. A frame that opens while an APB-domain reset is still in progress keeps the update decision of its start of frame, because the pixel domain learns of the reset only when the crossing restarts, and is then marked unclean;
* the global shifts voted in frames n - 1 and n are equal;
* the displaced position lies inside the frame;
* the gradient test passes and the pixel's 16 x 16 region was not flagged in frame n;
* the raw pixel, its coefficients and its previous pixel are all real, not filler.

Updates therefore start in the third frame after a reset.
