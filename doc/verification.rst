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

The model runs the same loop one frame at a time, so its results depend on the inputs only, never on gaps, stalls or latency. Where a result does depend on timing (an overrun, a write racing a start of frame), the case is built with a wide margin, and the expected file says which outcomes are allowed.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of text files that ``$readmemh`` and ``$fscanf`` read.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``run.txt``
     - the case's settings and events, one per line, as a keyword and four decimal integers
   * - ``raw.hex``
     - one raw pixel a line (4 hex digits), every frame in order
   * - ``coef.hex``
     - the initial coefficient memory, one pixel a line as 24 hex digits {g, o, g1, a3, a2, a1}
   * - ``expect_pix.hex``, ``expect_coef.hex``, ``expect_bin.hex``
     - one CRC-32 a line for each line (binned row for ``m_bin_``) of each frame, in frame order
   * - ``expect_frame.hex``
     - one line a frame, 20 hex digits: a compare mask [79:72], ``SHIFT`` [71:40], ``ERROR`` [39:32] read after the vote done, and the number of ``m_coef_`` beats with ``tkeep`` low [31:0]

The CRC is the IEEE 802.3 CRC-32 (reflected, initial and final XOR 0xFFFFFFFF) over the bytes of each beat, least significant first: two bytes of ``tdata`` for ``m_pix_``, four of ``tdata`` and then one holding ``tkeep`` for ``m_coef_``, four of ``tdata`` for ``m_bin_``. The compare mask says what of the frame is checked: bit 0 ``m_pix_``, bit 1 ``m_coef_``, bit 2 ``m_bin_``, bit 3 ``SHIFT``, bit 4 ``ERROR``, bit 5 the ``tkeep`` count. A frame cut by a reset is not compared at all, but its beats are still counted.

The keywords of ``run.txt`` are given with the cases in the model.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Shows
   * - ``test=workload``
     - 1280-pixel lines at the frame timing's blanking, sources and sinks never stalling, ``FIGURE pixels_per_clock``
   * - ``test=gaps``
     - one-cycle gaps inside even/odd pixel pairs on every input, and random gaps
   * - ``test=stalls``
     - long stalls on each output and starvation of each input
   * - ``test=framing``
     - a short line, an early start of frame and ``s_coef_`` out of step, each followed by a clean frame, and ``tkeep`` low on coefficients that never arrived
   * - ``test=overrun``
     - ``s_prevbin_`` starved for more than 40 lines, a late last binned row, and a block row that starts just before its ring slot is reused
   * - ``test=reset_pix``
     - a pixel-domain reset in mid-traffic and in the vertical blanking after the DMA started its next fetches, an access in the first cycle after it, no update in the two frames after
   * - ``test=reset_apb``
     - an APB-domain reset in mid-traffic, an access in the first cycle after it, no update in the two frames after
   * - ``test=blanking``
     - a start of frame right after the last pixel, a tau write just before a start of frame
   * - ``test=shift_change``
     - a scene shift that changes between frames, no update in the frame after the change
   * - ``test=registers``
     - register access and reset values, ``pslverr``, parity mismatch and ``HOLD``
   * - ``test=lms``
     - LMS convergence on synthetic fixed-pattern noise under motion
   * - ``test=vote``
     - the vote on known shifts, including frame edges and ties
