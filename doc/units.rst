Unit interfaces
===============

This is the contract between the units of ``helston_core``. Every unit runs
on ``clk`` (its scan group's core clock) with ``rst_n`` (core reset,
asynchronous assertion) and ``clear`` (synchronous, active high). Capture
takes the capture reset as ``clear``. The output buffer, the byte port and
the scheduler take the datapath reset. The carrier loop, the Viterbi decoder
and the RS decoder take the datapath reset or the scheduler's
``unit_abort``. The register file, the ring port and the BIST sequencer have
no ``clear``. A pulse is high for one cycle. Positions in the
sample buffer are 15-bit numbers modulo 20,480; ``(a - b) mod 20480`` is
written ``dist(a, b)``.

Sample capture (``capture``)
----------------------------

Files: ``capture.sv``, ``async_fifo.sv``, ``sample_packer.sv``,
``sample_buffer.sv``. Holds ``u_smem0`` to ``u_smem3``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``sample_clk``, ``sample_rst_n``
     - in
     - sample domain clock (after its mux) and reset (synchroniser output,
       capture reset included)
   * - ``sample_i[5:0]``, ``sample_q[5:0]``, ``sample_valid``
     - in
     - from the input pads, registered on ``sample_clk``
   * - ``clk``, ``rst_n``, ``clear``
     - in
     - core side; ``clear`` is the capture reset in the core domain
   * - ``wr_pos[14:0]``
     - out
     - samples committed to the buffer: position of the next sample to be
       written; advances by 5 when a word is written
   * - ``keep_pos[14:0]``, ``keep_valid``
     - in
     - oldest sample that the scheduler still needs
   * - ``overflow``
     - out
     - pulse: FIFO full when a sample arrived, or a word write reached
       ``keep_pos`` (``dist(keep_pos, wr_pos) < 5`` while ``keep_valid``)
   * - ``rd_req``, ``rd_addr[11:0]``
     - in
     - carrier read request of one word
   * - ``rd_gnt``
     - out
     - request taken this cycle (low when capture writes the same macro)
   * - ``rd_valid``, ``rd_data[63:0]``
     - out
     - read data, the cycle after ``rd_gnt``
   * - ``smem_bist_start[3:0]``
     - in
     - BIST start of ``u_smem0`` to ``u_smem3`` (see memory BIST)
   * - ``smem_bist_done[3:0]``, ``smem_bist_fail[3:0]``
     - out
     - BIST results of ``u_smem0`` to ``u_smem3``

Carrier loop (``carrier_loop``)
-------------------------------

Files: ``carrier_*.sv``, ``soft_buffer.sv``. Holds ``u_soft`` through
``soft_buffer``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``start``
     - in
     - pulse: start acquisition or a pass with the values below
   * - ``mode[1:0]``
     - in
     - 0 acquisition, 1 pass one, 2 pass two
   * - ``start_pos[14:0]``
     - in
     - first sample
   * - ``invert``
     - in
     - pass two: add 32,768 to the restored theta
   * - ``save_pos[14:0]``, ``save_arm``
     - in
     - save the state that rotates sample ``save_pos`` into the next slot
   * - ``saved``
     - out
     - pulse: the next slot was written
   * - ``advance``
     - in
     - pulse: copy the next slot into the current one
   * - ``stop``
     - in
     - pulse: end acquisition (no flush needed)
   * - ``done``
     - out
     - pulse: a pass has processed 8,288 samples and flushed its last soft
       word
   * - ``busy``
     - out
     - acquisition or a pass is running
   * - ``pos[14:0]``
     - out
     - next sample to be processed
   * - ``soft_count[15:0]``
     - out
     - soft symbols written to ``u_soft`` since ``start`` (modulo 2^16);
       counts whole words, and the flushed remainder at the end of a pass
   * - ``wr_pos[14:0]``
     - in
     - from capture; samples at or beyond it are not read
   * - ``buf_rd_req``, ``buf_rd_addr[11:0]``
     - out
     - read request of one sample word to capture
   * - ``buf_rd_gnt``, ``buf_rd_valid``, ``buf_rd_data[63:0]``
     - in
     - capture's grant and read data
   * - ``soft_rd_req``, ``soft_rd_addr[9:0]``
     - in
     - Viterbi read request of ``u_soft``
   * - ``soft_rd_gnt``, ``soft_rd_valid``, ``soft_rd_data[29:0]``
     - out
     - grant and read data, same handshake as capture's
   * - ``known_rd_en``, ``known_rd_addr[8:0]``
     - out
     - read of ``u_known``
   * - ``known_rd_data[31:0]``
     - in
     - read data, the cycle after ``known_rd_en``
   * - ``known_cw_ok[1:0]``, ``known_tail_ok``
     - in
     - which codewords pass one corrected; previous frame's last six bits
       known
   * - ``kp1[3:0]``, ``ki1[3:0]``, ``kp2[3:0]``, ``ki2[3:0]``,
       ``soft_shift[3:0]``
     - in
     - gains from ``LOOP_GAIN``
   * - ``soft_bist_start``
     - in
     - BIST start of ``u_soft``
   * - ``soft_bist_done``, ``soft_bist_fail``
     - out
     - BIST results of ``u_soft``

Viterbi decoder (``viterbi_decoder``)
-------------------------------------

Files: ``viterbi_*.sv``. Parameter ``NUM_ACS`` (64). Holds ``u_surv0`` and
``u_surv1``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``start``, ``mode``
     - in
     - pulse, and ``mode`` (one bit) 0 for acquisition search or 1 for
       pass decode. Resets the read count to symbol 0
   * - ``stop``
     - in
     - pulse: end acquisition
   * - ``soft_count[15:0]``
     - in
     - symbols available; symbol k may be read while
       ``soft_count - k`` (modulo 2^16) is from 1 to 32,767
   * - ``soft_rd_req``, ``soft_rd_addr[9:0]``
     - out
     - read request of ``u_soft``
   * - ``soft_rd_gnt``, ``soft_rd_valid``, ``soft_rd_data[29:0]``
     - in
     - grant and read data from the carrier loop
   * - ``marker_errors[3:0]``
     - in
     - largest Hamming distance accepted for a marker
   * - ``found``, ``found_sym[15:0]``, ``found_inv``
     - out
     - acquisition: marker found; its first symbol is soft symbol
       ``found_sym``; inverted or not
   * - ``byte_valid``, ``byte_data[7:0]``, ``byte_index[9:0]``
     - out
     - pass: frame bytes 0 to 517 in order, at most one a cycle, raw
       polarity, no back-pressure
   * - ``start_ok``, ``start_inv``, ``start_tie``
     - out
     - start marker (bytes 0 to 3) matched, the polarity that its bits lie
       nearer (upright at a distance of 16), and its bits at exactly 16
       from both (``start_tie``); valid from the cycle byte 3 is emitted
       until the next ``start``
   * - ``done``, ``end_ok``, ``end_inv``, ``end_tie``
     - out
     - pass finished (byte 517 emitted); next marker matched, its polarity
       and its tie as for the start marker (``end_tie``, from release 2.2)
   * - ``slip_byte[9:0]``
     - out
     - with ``done``: frame byte index (4 to 513) where the slip score over
       four bytes peaked, reported at the window's second byte, the first
       such window when several tie, and 4 when no window scores above 0
   * - ``start_trace``, ``end_trace``
     - out
     - with ``done``: the decode shows a turn next to the start marker and
       next to the end marker (from release 2.3)
   * - ``busy``
     - out
     - running
   * - ``surv0_bist_start``, ``surv1_bist_start``
     - in
     - BIST start of ``u_surv0`` and ``u_surv1``
   * - ``surv0_bist_done``, ``surv0_bist_fail``, ``surv1_bist_done``,
       ``surv1_bist_fail``
     - out
     - BIST results of ``u_surv0`` and ``u_surv1``

From release 2.1 a byte's slip score is five times the excess of the best
metric's growth over the sum of each step's smallest branch metric, plus a
weight for each of the byte's 16 soft values s: 0, 3, 4 or 8 as
``min(s, 7 - s)`` is 0, 1, 2 or 3. ``viterbi_slip`` keeps both terms in one
accumulator, which adds five times the growth at each byte and subtracts 0,
2, 6 or 7 for each soft value. In releases 1.0 to 2.0 the score is the
growth plus its excess over the same sum, and the marker ports
``start_tie`` and ``end_tie`` are absent. Release 2.1 reports ``end_near``
(the end marker's bits within 8 of the polarity that they lie nearer) in
place of ``end_tie``. Release 2.2 reports ``start_turned`` (the start
marker's bits differing from one polarity in exactly their last six) in
place of ``start_trace`` and ``end_trace``.

In release 2.3 ``viterbi_slip`` also sums the excess alone, without the
weights, over frame bytes 2 and 3, 4 to 7 and 514 to 517, each sum stopping
at 31. ``viterbi_marker`` reports whether each marker is exact (its bits at
0 or 32 from the upright marker). ``start_trace`` is the sum of bytes 4 to 7
at 18 or more after an exact start marker, else that of bytes 2 to 7, and
``end_trace`` the sum of bytes 514 to 517 at 18 or more after an exact end
marker, else at 9 or more (specification, Viterbi decoder).

Release 2.4 also sums the excess over all 518 bytes of the pass, stopping at
1,023, and each trace also shows a turn when 32 times its four-byte sum, or
64 times the six-byte sum of bytes 2 to 7 over 3, exceeds that pass sum.

Release 2.5 keeps the received signs of frame bytes 1 to 7 and 511 to 517 in
``viterbi_slip``, taken from each step's branch metrics, re-encodes the
decoded bits as they leave the traceback and counts the symbols against
their sign in each of the two windows, stopping at 7. The relative rule of
each trace shows a turn only where its window's count is 4 or more. The
symbol fetch shifts with group 1 on ``clk_acs``, the add-compare-select
array's gated clock, and the best-state search with group 3 on a new input
``clk_search``, from a clock gate of its own with the decoder's enable.

From release 2.2 the traceback at the end of a pass starts from
``best_state`` when ``best_metric`` is smaller than the metric of the
better marker state, and from that marker state otherwise. In the earlier
releases it always starts from the marker state.

RS decoder (``rs_unit``)
------------------------

Files: ``rs_*.sv``. Holds ``u_cw`` and ``u_known``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``region``
     - in
     - region for the byte stream and for ``decode``
   * - ``byte_valid``, ``byte_data[7:0]``, ``byte_index[9:0]``,
       ``start_inv``
     - in
     - from the Viterbi decoder; bytes 4 to 513 are written, inverted when
       ``start_inv``; syndromes computed on the fly
   * - ``decode``, ``slip_en``, ``slip_byte[9:0]``
     - in
     - pulse: decode both codewords of ``region``; with ``slip_en`` the
       bytes from frame byte ``slip_byte`` onward are first inverted in the
       memory and the syndromes computed again from it
   * - ``trust``
     - in
     - with ``decode``: the pass's polarity is decided, without which no
       codeword is taken (release 2.1)
   * - ``reencode``
     - in
     - pulse: known symbols from region 0 into ``u_known``
   * - ``output_copy``, ``src_region[1:0]``
     - in
     - pulse: copy information bytes of codeword c from region
       ``src_region[c]``
   * - ``tail_update``
     - in
     - pulse with ``output_copy``: keep the last six bits of byte 509 of the
       source of codeword B as the next frame's tail
   * - ``done``
     - out
     - pulse: the command finished
   * - ``cw_ok[1:0]``, ``cw_decoded[1:0]``, ``conflict``, ``repaired``,
       ``errors[5:0]``
     - out
     - last decode, valid at its ``done``: codewords taken, codewords that
       RS decoded (release 2.1), complement rule fired, slip repair used,
       byte errors corrected in the codewords taken
   * - ``complement[1:0]``
     - out
     - set at the ``done`` of a region 1 decode: symbols 0 and 1 of
       codeword c both differ by ``0xFF`` between regions 0 and 1
       (release 2.1)
   * - ``known_cw_ok[1:0]``, ``known_tail_ok``
     - out
     - what the last re-encode could trust: the codewords that region 0's
       decode took, and the previous frame's last six bits
   * - ``ob_valid``, ``ob_data[7:0]``, ``ob_index[8:0]``
     - out
     - output copy stream, bytes 0 to 445 in order
   * - ``known_rd_en``, ``known_rd_addr[8:0]``
     - in
     - carrier's read of ``u_known``
   * - ``known_rd_data[31:0]``
     - out
     - read data, the cycle after ``known_rd_en``
   * - ``cw_a_bist_start``, ``cw_b_bist_start``, ``known_bist_start``
     - in
     - BIST start of ``u_cw`` port A, port B and ``u_known``
   * - ``cw_a_bist_done``, ``cw_a_bist_fail``, ``cw_b_bist_done``,
       ``cw_b_bist_fail``, ``known_bist_done``, ``known_bist_fail``
     - out
     - BIST results of the same ports

``rs_decoder`` corrects one codeword in place and reports ``ok`` and
``corrected[4:0]``. A decode whose count of roots differs from the
locator's degree is undone by a second sweep that writes the same masks
again.

From release 2.1 ``rs_decoder`` also reports, from ``rs_chien``'s
sweep, ``start_corrected`` and ``end_corrected`` of a codeword that
decoded: symbol 0 or symbol 254 was corrected by any nonzero value. No
codeword is inverted in place. ``cw_ok`` holds the codewords that RS
decoded when ``trust`` was high and the complement rule did not fire, and
is 0 otherwise, and ``errors`` counts the corrections of the same
codewords. The rule reads these for A0, A254, B0 and B254. From release 2.2
it fires when any of the four was corrected, and ``conflict`` shows it to
the frame scheduler. In release 2.1 it fires without a slip repair only
when A0 and B254, A0 and A254, or B0 and B254 were corrected, and
``conflict`` is left unconnected. A decode of region 1 ends with the
``COMPARE`` step, which reads word 0 of both regions (symbols 0 and 1 of
each codeword) in three cycles before ``done``.

In releases 1.0 to 2.0 ``trust``, ``cw_decoded`` and ``complement`` are
absent, and ``cw_ok`` and ``errors`` cover every codeword that RS decoded.
``rs_decoder`` looks instead for ``0xFF`` corrections in symbols 0 and 1
and in symbols 253 and 254. It inverts a codeword that has them at both
ends in place (its ``INVERT`` state) and undoes one that has them at one
end only, which then counts as not decoded and sets ``conflict``.

Output (``output_buffer``, ``output_port``)
-------------------------------------------

``output_buffer`` holds ``u_out`` and its two slots. ``output_port`` drives
the pins from registers on the falling edge of ``clk`` and takes
``out_ready`` as the interface document says.

.. list-table::
   :header-rows: 1

   * - port of ``output_buffer``
     - dir
     - meaning
   * - ``slot_free``
     - out
     - the slot to be written next is empty
   * - ``ob_valid``, ``ob_data[7:0]``, ``ob_index[8:0]``
     - in
     - output copy stream from the RS decoder
   * - ``frame_flag``
     - in
     - uncorrectable flag of the frame being written, taken with byte 445
   * - ``written``
     - out
     - pulse: byte 445 is in the memory and the slot is full
   * - ``read_valid``, ``read_data[7:0]``, ``read_first``, ``read_last``,
       ``read_flag``
     - out
     - next byte of the oldest full slot, whether it is byte 0 or byte 445,
       and the slot's flag
   * - ``read_take``
     - in
     - pulse: the port took the byte
   * - ``frame_sent``
     - in
     - pulse: byte 445 was transferred, the slot is free again
   * - ``out_bist_start``
     - in
     - BIST start of ``u_out``
   * - ``out_bist_done``, ``out_bist_fail``
     - out
     - BIST results of ``u_out``

.. list-table::
   :header-rows: 1

   * - port of ``output_port``
     - dir
     - meaning
   * - ``out_clk``
     - in
     - the forwarded clock from ``out_clock_divider``, read as data
   * - ``read_valid``, ``read_data[7:0]``, ``read_first``, ``read_last``,
       ``read_flag``
     - in
     - from ``output_buffer``
   * - ``read_take``, ``frame_sent``
     - out
     - to ``output_buffer``
   * - ``out_data[7:0]``, ``out_valid``, ``out_sof``
     - out
     - the pins
   * - ``out_ready``
     - in
     - from the pin
   * - ``port_flag``
     - out
     - flag of the frame on the port, shown on ``status[1]``

Frame scheduler (``frame_scheduler``)
-------------------------------------

Drives the commands above, holds lock, polarity, the frame boundary, the bad
frame count, ``frame_cycles`` and the status counters.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clear``, ``capture_clear``
     - in
     - datapath reset and capture reset, either of which holds the
       scheduler idle
   * - ``lose_frames[3:0]``
     - in
     - from ``LOCK_CONFIG``
   * - ``wr_pos[14:0]``, ``overflow``
     - in
     - from capture
   * - ``keep_pos[14:0]``, ``keep_valid``
     - out
     - to capture
   * - ``carrier_start``, ``carrier_mode[1:0]``, ``carrier_start_pos[14:0]``,
       ``carrier_invert``, ``carrier_save_pos[14:0]``, ``carrier_save_arm``,
       ``carrier_advance``, ``carrier_stop``
     - out
     - commands to the carrier loop's ports of the same names
   * - ``carrier_saved``, ``carrier_done``, ``carrier_busy``,
       ``carrier_pos[14:0]``, ``carrier_soft_count[15:0]``
     - in
     - from the carrier loop
   * - ``viterbi_start``, ``viterbi_mode``, ``viterbi_stop``
     - out
     - commands to the Viterbi decoder
   * - ``viterbi_found``, ``viterbi_found_sym[15:0]``,
       ``viterbi_start_ok``, ``viterbi_start_inv``, ``viterbi_start_tie``,
       ``viterbi_done``, ``viterbi_end_ok``, ``viterbi_end_inv``,
       ``viterbi_end_tie``, ``viterbi_slip_byte[9:0]``,
       ``viterbi_start_trace``, ``viterbi_end_trace``, ``viterbi_busy``
     - in
     - from the Viterbi decoder
   * - ``rs_region``, ``rs_decode``, ``rs_slip_en``, ``rs_slip_byte[9:0]``,
       ``rs_trust``, ``rs_reencode``, ``rs_output``, ``rs_src_region[1:0]``,
       ``rs_tail_update``
     - out
     - commands to the RS decoder, with ``rs_output`` on ``output_copy``
   * - ``rs_active``
     - out
     - an RS command is in progress, which enables the RS clock gate
   * - ``rs_done``, ``rs_cw_ok[1:0]``, ``rs_cw_decoded[1:0]``,
       ``rs_complement[1:0]``, ``rs_conflict``, ``rs_repaired``,
       ``rs_errors[5:0]``
     - in
     - from the RS decoder
   * - ``slot_free``, ``written``
     - in
     - from ``output_buffer``
   * - ``frame_flag``
     - out
     - to ``output_buffer``: a codeword of the frame is taken from neither
       pass
   * - ``unit_abort``
     - out
     - pulse when a capture reset or an overflow abandons the frame, which
       clears the carrier loop, the Viterbi decoder and the RS decoder
   * - ``lock``, ``in_frame``
     - out
     - lock, and a frame between the start of its pass one and its output
       (``STATUS`` bits 0 and 5)
   * - ``lock_event``, ``overflow_event``, ``frame_written``,
       ``frame_flagged``, ``slip_repaired``
     - out
     - pulses for the register file's counters, ``slip_repaired`` when
       either pass of the written frame repaired a slip
   * - ``frame_cycles_valid``, ``frame_cycles[23:0]``
     - out
     - ``frame_cycles`` of a frame, valid for one cycle
   * - ``corrected_valid``, ``corrected[5:0]``
     - out
     - byte errors of a written frame: ``rs_errors`` of the pass that gave
       both codewords, else the sum of both passes' up to 63, with a
       codeword taken from neither counted as pass two's

From release 2.3 each pass's polarity is decided from its two markers
(specification, RS decoder). It is decided when both markers are found,
when only the start marker is found and the end marker is not tied and
leans to the start marker's polarity, and when only the end marker is found
and the start marker is not tied and leans to the end marker's polarity,
but never when the pass shows turns: ``viterbi_end_trace`` with
``viterbi_start_trace``, or with a slip repaired from byte 4
(``viterbi_slip_byte`` 4). Either pass repairs a slip (``rs_slip_en``) when
both markers are found with different polarities, and ``rs_trust`` carries
the decision. ``rs_conflict`` or the pass's turns are kept for each pass,
and when either was set in either pass, no codeword is taken from either
pass. Release 2.2 has no traces and leaves a pass open when the start
marker reads turned (``viterbi_start_turned``) instead. Otherwise codeword c is taken from pass two where pass two
took it, else from pass one where pass one took it, and is taken from
neither when both passes took it and ``rs_complement[c]`` is set. Release
2.1 counts an end marker that is not found against the start marker only
within 8 bits of the other polarity (``viterbi_end_near``), has neither
traces nor a turned start marker, and ignores ``rs_conflict``. ``rs_src_region[c]`` is 0 only for a codeword
taken from pass one. The lock count reads ``rs_cw_decoded``, so a frame
is bad, as in the earlier releases, when neither pass found its start
marker and neither decoded a codeword.

In releases 1.0 to 2.0 only pass one repairs a slip, every pass is
trusted, and codeword c comes from pass two where pass two decoded it, else
from pass one where it did, else from pass two.

Register file and ring (``ring_port``, ``register_file``)
---------------------------------------------------------

``ring_port`` runs on ``ring_clk`` and holds the shift registers and the
``ring_load`` command. A toggle handshake carries each access to
``register_file`` on ``clk``, which holds the registers of the interface
document.

.. list-table::
   :header-rows: 1

   * - port of ``ring_port``
     - dir
     - meaning
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - ring domain clock (after its mux) and reset (synchroniser output)
   * - ``ring_sdi``, ``ring_load``
     - in
     - from the pins
   * - ``ring_sdo``
     - out
     - to the pin
   * - ``request_toggle``, ``command[31:0]``
     - out
     - a new access, and its frame, held until the next load
   * - ``acknowledge_toggle``, ``response[23:0]``
     - in
     - the access is done, and the register's value after it

.. list-table::
   :header-rows: 1

   * - port of ``register_file``
     - dir
     - meaning
   * - ``request_toggle``, ``command[31:0]``
     - in
     - from ``ring_port``
   * - ``acknowledge_toggle``, ``response[23:0]``
     - out
     - to ``ring_port``
   * - ``capture_reset``, ``datapath_reset``
     - out
     - ``CONTROL``
   * - ``kp1[3:0]``, ``ki1[3:0]``, ``kp2[3:0]``, ``ki2[3:0]``,
       ``soft_shift[3:0]``
     - out
     - ``LOOP_GAIN``, reset to the parameters
       ``KP1_RESET``, ``KI1_RESET``, ``KP2_RESET``, ``KI2_RESET`` and
       ``SOFT_SHIFT_RESET``
   * - ``lose_frames[3:0]``, ``marker_errors[3:0]``
     - out
     - ``LOCK_CONFIG``
   * - ``lock``, ``port_flag``, ``overflow_flag``, ``bist_done``,
       ``bist_fail``, ``in_frame``
     - in
     - ``STATUS``
   * - ``bist_result[10:0]``
     - in
     - ``BIST_RESULT``
   * - ``frame_written``, ``frame_flagged``, ``frame_cycles_valid``,
       ``frame_cycles[23:0]``, ``corrected_valid``, ``corrected[5:0]``,
       ``slip_repaired``, ``overflow_event``, ``lock_event``
     - in
     - from the scheduler, for the counters

Memory BIST (``bist_sequencer``, ``bist_march``)
------------------------------------------------

Each SRAM wrapper holds a ``bist_march`` engine for each port. The wrapper
ports are the functional port (``men``, ``wen``, ``ren``, ``addr``, ``din``,
``dout``) and ``bist_start`` (pulse), ``bist_done``, ``bist_fail`` (held
until the next start or reset). The dual-port wrapper of ``u_cw`` has these
names with ``a_`` and ``b_`` in front, one set for each port. The sequencer
starts the engines in four groups of at most four ports and collects their
results.

.. list-table::
   :header-rows: 1

   * - port of ``bist_sequencer``
     - dir
     - meaning
   * - ``bist_en_sync``
     - in
     - ``bist_en`` after its synchroniser
   * - ``port_start[10:0]``
     - out
     - pulse per port, in the order of ``BIST_RESULT``
   * - ``port_done[10:0]``, ``port_fail[10:0]``
     - in
     - the engines' results
   * - ``bist_done``, ``bist_fail``
     - out
     - to the pins, held until ``bist_en`` falls
   * - ``bist_result[10:0]``
     - out
     - fail per port, to ``BIST_RESULT``
   * - ``datapath_hold``
     - out
     - holds both soft resets while ``bist_en`` is high and until the
       running group ends

.. list-table::
   :header-rows: 1

   * - port of ``bist_march``
     - dir
     - meaning
   * - ``ADDR_WIDTH``, ``DATA_WIDTH``
     - parameter
     - the macro's address and word widths
   * - ``start``
     - in
     - pulse: run the march
   * - ``done``, ``fail``
     - out
     - held until the next start or reset
   * - ``mem_en``
     - out
     - the macro's ``BIST_EN``, high one cycle before and after the accesses
   * - ``mem_men``, ``mem_wen``, ``mem_ren``, ``mem_addr``, ``mem_din``
     - out
     - the macro's BIST access
   * - ``mem_dout``
     - in
     - the macro's read data

Clocks, resets and test
-----------------------

``clock_mux``, ``clock_gate``, ``sync_2ff``, ``reset_sync``,
``scan_clock_divider`` and ``out_clock_divider`` are wrappers around kit
cells or small registers, used by every unit.

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``clock_mux``
     - ``clk_functional``, ``clk_shift``, ``select``, ``clk_out``
     - ``sg13g2_mux2_2``, with ``test_mode`` on ``select``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``clk_gated``
     - ``sg13g2_slgcp_1``, with ``scan_en`` on ``test_enable``
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two stages, ``stage1`` and ``stage2``
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
     - ``sync_2ff`` on a constant 1, bypassed by ``sg13g2_mux2_1`` in test
       mode
   * - ``scan_clock_divider``
     - ``scan_clk``, ``rst_n``, ``shift_clk[3:0]``
     - two-bit Johnson counter, the four phases through ``u_shift_clk0``
       to ``u_shift_clk3``
   * - ``out_clock_divider``
     - ``clk``, ``rst_n``, ``out_clk``
     - toggle register, through ``u_out_clk``
