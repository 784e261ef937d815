Helston-DACR specification
==========================

Helston-DACR is a deep-space telemetry receiver on IHP SG13G2. It takes
symbol-rate BPSK samples (6-bit I and Q) from the down-converter, tracks the
carrier, decodes the CCSDS concatenated code and sends the corrected frames
out of a byte-wide port. Every frame is decoded twice. Pass one tracks the
carrier with a Costas loop, which slips at low SNR. Its corrected codewords
are re-encoded into known symbols, and pass two retracks the same buffered
samples with a data-aided detector before the frame is decoded again.

The chip is one flat level, ``helston_chip``, which holds the 79 pads and
``helston_core``. The core clock is 100 MHz at the slow corner (1.08 V,
125 C). The design holds about 31,000 cells and ten SRAM macros. What is seen
at the ports and in the register ring is specified in the interface
document; this document covers the architecture, the units and their
contracts, and the derivation of the main sizes and margins.

Code and frame
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - attached sync marker (ASM)
     - ``0x1ACFFC1D``, 32 bits, sent MSB first
   * - outer code
     - RS(255,223), field polynomial x^8+x^7+x^2+x+1 (``0x187``), code
       generator roots alpha^(11 j) for j = 112 to 143, dual-basis symbols
   * - interleave depth
     - 2, codewords A and B, sent A0 B0 A1 B1 ... A254 B254
   * - frame
     - ASM, then 510 bytes, 4,112 bits, 8,224 code symbols
   * - information bytes
     - 446 per frame: frame data bytes 0 to 445 (A0 B0 ... A222 B222)
   * - inner code
     - rate 1/2, K = 7, G1 = 171 and G2 = 133 (octal), G2 output inverted
   * - pseudo-randomiser
     - none

The convolutional encoder runs without a break across frames, so the first
six symbol pairs of a frame depend on the last six bits of the previous one.
With the encoder window ``w = {u[n], u[n-1], ..., u[n-6]}`` (``u[n]`` the
newest bit, as bit 6), the symbols of bit n are ``c1 = parity(w & 0x79)``
followed by ``c2 = ~parity(w & 0x5B)``. A data bit of 0 is sent as +1 on the
I axis and a 1 as -1.

The dual basis follows the CCSDS transformation: with the rows
``T = {0x8D, 0xEF, 0xEC, 0x86, 0xFA, 0x99, 0xAF, 0x7B}``, the dual-basis form
of a conventional symbol x is the XOR of ``T[7-k]`` over every set bit k of
x. The encoder converts information bytes to the conventional basis, encodes,
and sends the parity converted back. The decoder does the reverse.

A pi rotation of the carrier inverts every symbol. Both generators have odd
weight, so an inverted symbol stream decodes to the complement of the data,
and the marker is then found inverted. The complement of an RS codeword is
also a codeword, so RS decoding alone cannot tell the two apart.

Throughput
----------

A frame of 8,224 code symbols arrives every 1,644.8 us at 5 Msym/s, which is
164,480 core cycles at 100 MHz. Samples are double-buffered, so both passes
of one frame must finish while the next frame is captured. The bound is
160,000 core cycles from the start of a frame's pass one to the write of its
last information byte into the output memory (``frame_cycles``). It lies
4,480 cycles below the frame period, so the decoder keeps pace with a front
end up to 2.8% faster than 5 Msym/s.

.. list-table::
   :header-rows: 1

   * - step
     - cycles per frame
   * - pass one, 8,288 samples at 8 cycles
     - 66,304
   * - Viterbi tail after the last symbol, traceback
     - 400
   * - RS decode of two codewords (syndromes computed on the fly)
     - 2,600
   * - one slip repair and RS retry, when needed
     - 2,600
   * - re-encode into known symbols
     - 600
   * - pass two, 8,288 samples at 8 cycles
     - 66,304
   * - Viterbi tail and RS decode again
     - 3,000
   * - one slip repair and RS retry in pass two, when needed
     - 2,600
   * - comparison of both passes' codewords
     - 4
   * - output copy of 446 bytes, scheduling
     - 1,000
   * - total
     - 145,412

The total stays 14,588 cycles under the bound. Each pass runs 64 samples
into the next frame's marker, which are already captured, so a window is
8,224 + 64 = 8,288 samples. A pass starts only when all 8,288 samples of its
window are in the sample buffer, so the carrier loop never waits for capture
inside a pass. With 32 add-compare-select units each of the two Viterbi
tails doubles from 400 to 800 cycles, and the total of 146,212 stays under
the bound, so ``NUM_ACS`` may be 32 or 64.

The byte port sends a frame's 446 bytes in 446 ``out_clk`` cycles, which
is 8.92 us. A receiver that takes a byte in every cycle thus empties an
output slot in under 1% of the frame period.

The carrier loop sets the rate: one sample every 8 cycles. The loop filter is
designed for a one-sample loop delay, so the NCO phase that rotates sample
n+1 must be ready 8 cycles after sample n is rotated.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - modes
   * - ``core_clk``
     - pad, south
     - 10
     - func, bist
   * - ``sample_clk``
     - pad, west, forwarded by the front end, asynchronous
     - 20
     - func, bist
   * - ``ring_clk``
     - pad, south, asynchronous
     - 100
     - func, bist
   * - ``out_clk``
     - ``core_clk`` divided by two, generated on the ``out_clk`` port
     - 20
     - func, bist
   * - ``scan_clk``
     - pad, north
     - 10
     - shift
   * - ``shift_clk0`` to ``shift_clk3``
     - ``scan_clk`` divided by four, rising 0, 10, 20 and 30 ns after a
       ``scan_clk`` edge
     - 40
     - shift

Every register clock passes one clock mux wrapper (``clock_mux``), except
the clocks of the scan-clock divider and its reset synchroniser, which run
on ``scan_clk`` itself. The mux selects the domain's functional clock, or
its scan group's shift clock when ``test_mode`` is 1. The core domain has
one mux per scan group, so each unit takes the core clock of its group.
Unit clock gates are ``clock_gate`` wrappers around ``sg13g2_slgcp_1`` with
the test enable on ``scan_en``, so their enables stay testable in capture.
The Viterbi and RS gates also open while the core reset is asserted, so
every register behind them takes its reset value even when it has no reset
edge, as in a simulation that starts the reset synchroniser at 0.

The scan-clock divider is a two-bit Johnson counter on ``scan_clk``. Its
reset comes from ``rst_n`` through a synchroniser on ``scan_clk``, so the
first ``scan_clk`` rising edge after that synchroniser releases makes
``shift_clk0`` rise. Test mode bypasses this synchroniser like the others,
so there the first ``scan_clk`` rising edge after ``rst_n`` rises makes
``shift_clk0`` rise. The other phases follow 10, 20 and 30 ns later. In test
mode ``status[0]`` carries ``shift_clk0``, so a tester can see the phase.

``out_clk`` is a register on ``core_clk`` that toggles on every rising edge
while the core is out of reset. The output data registers run on the falling
edge of ``core_clk``.

Margins
~~~~~~~

Each clock's setup uncertainty is 3% of its period, which gives 0.30 ns for
``core_clk`` and ``scan_clk``, 0.60 ns for ``sample_clk`` and ``out_clk``,
1.20 ns for the shift clocks and 3.0 ns for ``ring_clk``. Hold uncertainty
is 50 ps on every clock. On-chip variation is covered by derating every cell
and wire delay by 5%, to 1.05 on late paths and 0.95 on early ones. The
board drives each input with a 0.5 ns transition.

The board loads every output pad with 10 pF in every mode, the load of the
byte port's receiver. No output has a lighter board, so none is given
another figure. The constraints of each mode set this load on each pin.

.. list-table::
   :header-rows: 1

   * - output pins
     - modes
     - board load (pF)
   * - ``out_data``, ``out_valid``, ``out_sof``
     - func, bist, shift
     - 10
   * - ``out_clk``
     - func, bist, shift
     - 10
   * - ``ring_sdo``
     - func, bist, shift
     - 10
   * - ``status[2:0]``
     - func, bist, shift
     - 10
   * - ``bist_done``, ``bist_fail``
     - func, bist, shift
     - 10
   * - ``scan_out[7:0]``
     - func, bist, shift
     - 10

Port budgets
~~~~~~~~~~~~

Each port's delay outside the chip is given against the clock edge at the
pin. The chip keeps the rest of the period, less the clock's own delay from
its pad to the registers.

.. list-table::
   :header-rows: 1

   * - pins
     - clock edge
     - outside delay, min and max (ns)
     - left to the chip (ns)
   * - ``sample_i``, ``sample_q``, ``sample_valid``
     - ``sample_clk`` rising
     - input 1, 9
     - 11
   * - ``out_data``, ``out_valid``, ``out_sof``
     - ``out_clk`` rising, at its pin
     - output 0, 10
     - 5, from the falling ``core_clk`` edge
   * - ``out_ready``
     - ``out_clk`` rising, at its pin
     - input 0, 9
     - 11
   * - ``ring_sdi``, ``ring_load``
     - ``ring_clk`` rising
     - input 0, 40
     - 60
   * - ``ring_sdo``
     - ``ring_clk`` rising
     - output 0, 40
     - 60
   * - ``scan_in[2g]``, ``scan_in[2g+1]``
     - ``shift_clk`` g rising
     - input 0, 16
     - 24
   * - ``scan_out[2g]``, ``scan_out[2g+1]``
     - ``shift_clk`` g rising
     - output 0, 16
     - 24

The front end's sample pins settle at most 9 ns and change no sooner than
1 ns after the ``sample_clk`` edge that launched them. The chip therefore has
11 ns of the 20 ns period from the input pads to the first registers, and
1 ns of hold at the pins. The ring host has 40 ns of the 100 ns ``ring_clk``
period on each side, for its drive of ``ring_sdi`` and ``ring_load`` and for
its setup on ``ring_sdo``, which leaves the chip 60 ns either way. Each scan
pin is timed on its group's shift clock, and the tester's 16 ns leave the
chip 24 ns of the 40 ns shift period between a scan pad and the end of its
chain.

Output port
~~~~~~~~~~~

The byte registers load on the falling ``core_clk`` edge 5 ns after
``out_clk`` rises, and the receiver samples the pins at the next ``out_clk``
rise, 20 ns after the last one. The setup check therefore counts from the
falling edge 15 ns before the capture, not from the one 5 ns before it,
and the hold check stays on the ``out_clk`` rise 5 ns before the launch. The
10 ns output delay leaves the chip 5 ns from the falling edge to the pins,
measured against ``out_clk``'s own path from the ``core_clk`` pad through
the divider register and its pad. Both paths start at the same pad and end in a
register and a 16 mA pad, so the pins change about 5 ns after ``out_clk``
rises, and the setup and hold checks at the pins each have about 5 ns of
slack. An assertion in the output port checks that the byte registers load
only in this phase.

The receiver changes ``out_ready`` after an ``out_clk`` rise and holds it
from 9 ns after that rise until the next one. The chip samples it only at
the ``core_clk`` edge that raises ``out_clk`` again, 20 ns after the launch,
so it is a two-cycle path of ``core_clk`` with its hold check on the edge
that raised ``out_clk`` at the launch. This leaves 11 ns, less the delay from
the ``core_clk`` pad to the ``out_clk`` pin, from the ``out_ready`` pad to its
register. An assertion in the output port checks that the register loads
in this phase only.

Crossings and static pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between ``sample_clk``, ``ring_clk`` and ``core_clk`` goes
through a synchroniser, Gray-coded pointers or a word held stable for its
handshake. Each crossing's wires are bounded by the faster clock's period,
10 ns of ``core_clk``, with clock latency ignored and no hold check, so a word
settles within one receiving cycle.

``rst_n`` and ``bist_en`` enter through synchronisers, and the board reads
``status``, ``bist_done`` and ``bist_fail`` asynchronously. These pins, and the
scan pins outside shift mode, are bounded by one core period, 10 ns, with no
hold check. In shift mode ``rst_n`` drives the registers' resets directly and
is bounded by one shift period, 40 ns. The layout stages bound ``test_mode``
by the same 40 ns.

Shift clocks
~~~~~~~~~~~~

The shift clocks rise 10 ns apart, one ``scan_clk`` period, and each has a
period of 40 ns. The clock tree keeps every shift-clock edge at the
registers within 1 ns of its nominal time, so neighbouring groups switch at
least 8 ns apart. It holds the skew to 0.6 ns within each functional domain,
across the four group muxes of the core domain, and within each shift group.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - what it times
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0
     - all functional paths and ports
   * - bist
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1
     - BIST engines and the macros' BIST ports at ``core_clk``
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - scan chains and scan ports on the four staggered shift clocks

Capture cycles are applied with the scan clock at 25 MHz or slower, so each
group's edge lies at least 40 ns from the next and capture paths have four
times the functional period. Capture is not a sign-off mode. ``scan_en`` is
constant in every sign-off mode and changes only at the stop points, between
the last shift edge of group 3 and the capture edge of group 0, and between
the capture edge of group 3 and the first shift edge of group 0. The tester
changes ``scan_en`` after the first of these two edges and leaves at least
40 ns, one shift period, from the change to the second. The layout bounds
the path from the ``scan_en`` pad to every scan flop and clock gate by these
40 ns.

Resets
------

``rst_n`` is asserted asynchronously and released through one synchroniser
per domain (core, sample, ring, scan divider). In test mode the synchronisers
are bypassed and ``rst_n`` drives the registers directly. Two soft resets in
the register ring, the capture reset and the datapath reset, reset the
capture path and the core datapath and leave the ring and its registers.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - how
   * - ``rst_n``
     - every register of every domain, the register file included
     - asynchronous assertion, release through a two-stage synchroniser per
       domain
   * - capture reset (``CONTROL.capture_reset``)
     - the sample-side pad registers and FIFO write side asynchronously;
       the core side of capture (FIFO read side, packer, write position)
       synchronously
     - the sample side releases through its own synchroniser, so it needs no
       running ``sample_clk``
   * - datapath reset (``CONTROL.datapath_reset``)
     - carrier loop, Viterbi decoder, RS decoder, scheduler, output memory
       controller and byte port
     - synchronous to ``core_clk``

While either soft reset is asserted the scheduler is held idle, lock is
dropped and no pass is started. When either is released, the carrier loop's
read position is set to the capture write position, so no old sample is
decoded twice, and acquisition starts again. The minimum lengths are given in
the interface document.

Memories
--------

Every macro is a kit SRAM behind a wrapper, with ``A_DLY`` and ``B_DLY`` tied
to 1. The wrapper also holds the macro's local March engine, which drives the
macro's own BIST port.

.. list-table::
   :header-rows: 1

   * - instance
     - kit macro
     - wrapper
     - role
   * - ``u_smem0`` .. ``u_smem3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - ``sram_sp_1024x64``
     - sample buffer, 4,096 words of 5 samples, 20,480 samples, circular
   * - ``u_soft``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ``sram_sp_1024x32``
     - soft symbols, 10 per word, circular between carrier loop and Viterbi
   * - ``u_surv0``, ``u_surv1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``sram_sp_256x64``
     - survivor decisions, 64 bits per trellis step, two banks
   * - ``u_cw``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``sram_dp_512x32``
     - codewords of both passes; port A written from the Viterbi, port B
       read and corrected by the RS decoder
   * - ``u_known``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``sram_sp_512x32``
     - known symbols for pass two, 257 words
   * - ``u_out``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - ``sram_sp_512x16``
     - output frames, two slots of 446 bytes

Read data of every macro is valid in the cycle after the clock edge that
took the read.

Sample buffer
~~~~~~~~~~~~~

Sample position p (0 to 20,479) lies in word ``p / 5`` (0 to 4,095), slot
``p % 5``. Word address bits [11:10] select the macro and [9:0] the row.
Slot k holds I in bits ``[12k+11 : 12k+6]`` and Q in ``[12k+5 : 12k]``; bits
[63:60] are 0. Capture writes one word every 100 core cycles at 5 Msym/s and
the carrier loop reads one every 40, so both fit one single-port macro.
Capture has priority: a carrier read that meets a capture write on the same
macro in one cycle waits one cycle.

The buffer holds 20,480 samples, about 2.5 frames. Once a frame's window of
8,288 samples is complete, capture can write 12,192 more samples before it
reaches the window's first sample. At 5 Msym/s that takes 243,840 core
cycles, more than the 160,000 cycles that both passes may take.

Soft-symbol memory
~~~~~~~~~~~~~~~~~~

Soft symbol k of a pass (counted from 0 at the pass start) lies in word
``(k / 10) % 1024``, bits ``[3j+2 : 3j]`` with ``j = k % 10``; bits [31:30]
are 0. The carrier loop writes a word when it is full and flushes the last
part-filled word at the end of a pass, since 8,288 is not a multiple of 10.
Writes have priority over Viterbi reads. The 1,024 words hold 10,240
symbols, so a whole pass fits and the carrier loop never overwrites a
symbol of its pass that the decoder has yet to read.

Codeword memory
~~~~~~~~~~~~~~~

Region r (0 for pass one, 1 for pass two) holds frame data bytes j = 0 to 509
at word ``128 r + j / 4``, byte lane ``j % 4`` (bits ``[8l+7 : 8l]``).
Codeword A holds the even j, codeword B the odd j. The two ports never work
on one region at one time, because the scheduler serialises the steps.

Known-symbol memory
~~~~~~~~~~~~~~~~~~~

Code symbol k of the frame (0 to 8,223, marker included) lies in word
``k / 32``, bit ``k % 32``, as its transmitted bit (0 for +1).

Output memory
~~~~~~~~~~~~~

Slot s (0 or 1) holds information byte i (0 to 445) at word
``256 s + i / 2``, the even byte in bits [7:0]. Each slot has an
uncorrectable flag in a register beside the memory.

Carrier loop
------------

The loop works on one sample every 8 cycles in fixed point. The model in
``model/`` computes the same numbers, so soft symbols match bit for bit.

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - NCO phase
     - theta, 16 bits unsigned, 65,536 for one turn
   * - frequency
     - F, 24 bits signed, in units of 2^-8 of a phase step
   * - sine and cosine
     - index ``theta[15:6]``; ``c = round(255 cos(2 pi index / 1024))``,
       ``s = round(255 sin(2 pi index / 1024))``, from a quarter-wave table
   * - rotation
     - ``I' = I c + Q s``, ``Q' = Q c - I s`` (rotation by -theta), 17 bits
       signed
   * - Costas detector
     - ``e = Q'`` if ``I' >= 0``, else ``-Q'``
   * - data-aided detector
     - ``e = Q'`` if the known bit is 0, else ``-Q'``
   * - loop filter
     - ``F[n+1] = F[n] + ((e << 8) >>> KI)``;
       ``theta[n+1] = theta[n] + (F[n+1] >>> 8) + (e >>> KP)``, modulo 2^16
   * - soft quantiser
     - ``q = I' >>> SOFT``; ``soft = clamp(3 - q, 0, 7)``; 0 is a confident
       0 bit, 7 a confident 1 bit

The shifts are arithmetic and round toward minus infinity. KP, KI and SOFT
come from the register ring (``LOOP_GAIN``), with separate KP and KI for pass
two. Acquisition uses pass one's ``kp1`` and ``ki1``. The gains assume
samples of about 16 LSB amplitude, which the down-converter's gain control
delivers.

In pass two the detector is data-aided on every symbol whose encoder window
lies in the marker and in codewords that pass one corrected, and Costas on
the rest. Symbol pair n of the frame (bits 0 to 4,111, marker first)
depends on bits n-6 to n, so it is known when every frame byte that those
bits touch is a marker byte or belongs to a corrected codeword, and, for
n < 6, when the previous frame's last six bits are known. The 64 symbols
beyond the frame use the Costas detector.

The loop state (theta, F) is kept in two slots. A pass starts from the
current slot; pass two adds 32,768 to theta when pass one found the start
marker inverted. Pass one saves the state that rotates the next frame's first
sample into the next slot. The scheduler moves the next slot into the current
one when it moves to the next frame. Acquisition starts from theta = 0 and
F = 0 and saves into the next slot at the predicted boundary.

Viterbi decoder
---------------

``NUM_ACS`` add-compare-select units (64 planned, 32 to 64 allowed) update
the 64 path metrics of one trellis step in ``64 / NUM_ACS`` cycles. The
metric loop closes in one cycle. Path metrics are modulo numbers compared by
their difference. The branch metric of expected code bits (c1, c2) for soft
symbols (s1, s2) is ``m(c1, s1) + m(c2, s2)``, with ``m(0, s) = s`` and
``m(1, s) = 7 - s``, so a smaller metric is a better path.

Decisions (one bit per state and step) go to the survivor banks, 512 steps in
all. Traceback starts from the best state. At the end of a pass it starts
from the better of the two states that the next marker's last six bits give
in its two polarities, unless another state's metric is smaller still, as
after a bit error among those six bits, and then from the best state.
Decoded bits leave in order as bytes.

In acquisition the decoder searches the bit stream for the marker in both
polarities with at most ``LOCK_CONFIG.marker_errors`` bit errors. A trial
takes 8,320 soft symbols from its first symbol S in one symbol-pair alignment
and decodes them to 4,160 bits, the last 64 of them traced back from the best
state at the trial's end. A marker is found when all of its 32 bits lie in the
trial, so it must begin at symbol S + 8,256 or earlier, at an even distance
from S. When the trial ends without a match, the decoder skips symbol
S + 8,320 and starts the next trial at symbol S + 8,321 in the other
alignment, so every symbol after the skip is searched. A marker that begins
at symbol S + 8,321, right after the skip, is the first one found, and the
frame that follows it is the first frame decoded after lock. In a pass the
alignment is fixed by the frame boundary.

In a pass the decoder emits frame bytes 0 to 517 (4 marker bytes, 510 data
bytes, the next frame's 4 marker bytes). It reports the start marker before
byte 4 leaves, and at the end the next marker and the data byte at which a pi
slip most likely happened. For each marker it reports whether it was found,
the polarity that its 32 bits lie nearer (upright at a distance of 16), whether
they lie at exactly 16 bits from both, and whether the decode shows a turn
next to it (below). A byte's score is
five times the excess of the best path metric's growth over the byte above
the sum of each step's smallest branch metric, plus a weight for each of the
byte's 16 soft values: 0, 3, 4 or 8 as ``min(s, 7 - s)`` is 0, 1, 2 or 3. The
excess comes only from symbols that the best path decodes against their
sign, so an abrupt slip stands out of it, and a slow one, which pulls the soft
values toward the middle, raises the weights. Without noise the weights of a
four-byte window change by at most 64 as the soft values of one polarity move
between 1 and 2, while an abrupt slip costs the best path at least six
symbols against their sign, an excess of 18 and a score of 90. The decoder
reports the second byte of the first four-byte window with the highest score,
and byte 4 when no window scores above zero.

A pi turn of the carrier that the loop does not follow inverts the decisions
from the turn on, and the best path must then cross from the path of the data
to that of its complement. Each symbol that it decodes against its sign adds
``|7 - 2s|`` to the excess, where s is the symbol's soft value. Without
noise, at soft values of 2 and 5, an abrupt pi turn at bit t raises the
excess by exactly 18, in steps of 3 at bits t + 1, t + 7, t + 9, t + 11,
t + 16 and t + 20, whichever of its two paths of equal metric the decoder
keeps. One path inverts the bits from the turn on and the other from six
bits before it. Soft values nearer the middle leave less: at 3 and 4, which
every ``soft_shift`` from 12 gives at the nominal amplitude, the same turn
leaves 6, and a slow turn passes its quarter turn where the soft values lie
near the middle. A channel symbol received against its sign adds
``|7 - 2s|`` to the excess in the same way, so without a decision error the
excess of a pass comes from its turns and its channel errors together.

The two differ in how many symbols the decoded bits put against their sign.
Where the best path changes from the data's path to its complement's, the
bits of its encoder window are partly inverted, and without noise it puts
at least six of its symbols against their received sign within a few bits
of the crossing: exactly six for an abrupt turn, in bits t + 1 to t + 5 of
the path that it keeps, and six to nine for the slow turns of the decoder
record. A channel error that the code corrects leaves the decoded bits those
of the data, and so puts one symbol against its sign. The decoder keeps the
received signs of frame bytes 1 to 7 and 511 to 517, re-encodes the decoded
bits as they leave, and counts in each of these count windows the symbols
against their sign, stopping at 7. The windows begin up to three bytes
before the trace windows below, since a crossing's excess shows in the best
metric up to 20 bits after its symbols. Byte 0 is left out, since the six
bits before the pass are not decoded.

The excess of frame bytes 4 to 7 is the start marker's trace when the marker
is exact (its 32 bits equal one polarity), and that of bytes 2 to 7 when it
has errors, since a turn inside the marker then starts earlier. The excess
of the end marker's own bytes 514 to 517 is its trace, and the pass ends
with its last bit, so a turn late in the marker leaves only part of it
there. A marker shows a turn when either of these holds:

* its trace reaches 18, or 9 for an end marker with errors;
* its trace a byte exceeds four times the excess a byte of the whole pass of
  518 bytes, that is, 32 times a trace of four bytes, or 64 times the trace
  of six bytes over 3, exceeds the pass's excess, and its count window holds
  at least four symbols against their sign.

Four is a crossing's six less two that channel errors may turn back to their
sign, and three channel errors in a count window never reach it. One symbol
against its sign adds at most 7 to the excess, under both figures of the
first rule, so one channel error in each marker's window never shows a turn,
at any amplitude and ``soft_shift``. The second rule shows a turn of any
shape, at any amplitude and ``soft_shift``, wherever the pass's decisions
have no error, the turn costs the best path at least one symbol in the
marker's trace window, and channel errors leave at least four of its
crossing's symbols against their sign. Decision errors spread excess over
the whole pass and raise that bar with it, and the first rule then shows an
abrupt turn at the nominal soft values. The traces stop at 31, the pass's
excess at 1,023 and the counts at 7, where no stop changes whether a marker
shows a turn. The sums run as the trellis advances and the counts as the
decoded bits leave, so the traces add no step and no cycle to a pass.

RS decoder
----------

Bytes from the Viterbi decoder enter the codeword memory through port A,
inverted when the start marker's bits lie nearer the inverted marker, whether
it was found or not, and the 32 syndromes of each codeword are computed as
they are written. A decode runs Berlekamp-Massey, Chien search and Forney for
each codeword and corrects up to 16 byte errors in place through port B. A
decode that fails leaves the codeword as received.

The complement of a codeword is also a codeword, so a successful decode says
nothing about polarity. Each pass takes its polarity from its two markers
alone. Its polarity is decided in these cases, and open in every other:

.. list-table::
   :header-rows: 1

   * - start marker
     - end marker
     - polarity of the pass
   * - found
     - found, same polarity
     - that polarity
   * - found
     - found, other polarity
     - a pi slip inside the frame, repaired
   * - found
     - not found, nearer the start marker's polarity
     - the start marker's
   * - not found, nearer the end marker's polarity
     - found
     - the end marker's

When a slip is repaired, in either pass, the bytes from the slip byte onward
are inverted and the syndromes are computed from the memory before both
codewords are decoded. A start marker that is not found must lean to the end
marker's polarity, since the bytes were written in the polarity that it
leans to. An end marker that is not found must lean to the start marker's,
since a slip may lie anywhere in the frame. A marker at 16 bits from both
leaves the polarity open.

A turn and a return next to the two markers can invert every data byte and
leave both markers exact, within ``marker_errors`` or leaning to the same
polarity, with nothing for RS to correct. A pass that shows a turn at both
markers (Viterbi decoder) therefore leaves its polarity open. A slip repaired from
frame byte 4 inverts every data byte, which a return at the end marker alone
mimics, so such a pass whose end marker shows a turn is open too.

A turn or return that lies in the data, away from the markers, leaves the
bytes between it and the nearer marker in the other polarity. A complement
decode then corrects symbol 0 or symbol 254 of a codeword, or fails where
those bytes hold more than 16 symbols of it. The complement rule reads
whether symbol 0 and symbol 254 of each codeword were corrected, by any
value: A0 is frame byte 0, B0 byte 1, A254 byte 508 and B254 byte 509. The
rule fires when any of the four was. When it fires, or the polarity is open,
neither codeword of the pass is taken. No codeword is inverted in place.
Genuine errors in those four bytes cannot be told from such a complement,
so they flag the frame too.

The re-encoder encodes the frame, marker included, from the codewords that
pass one took and the previous frame's last six bits into the known-symbol
memory. After pass two's decode, word 0 of both regions is read, which holds
symbols 0 and 1 of each codeword. The output copy takes each codeword from
pass two where pass two took it, else from pass one where pass one took it,
else from pass two, and writes the 446 information bytes to a free output
slot. A codeword that both passes took, with both of its symbols 0 and 1
differing by ``0xFF`` between the regions, is taken from neither. When the
complement rule fired, or a pass showed turns at its markers as above, in
either pass, no codeword is taken from either, since the other pass's decode
can place the same turn where it shows neither. The frame is flagged
uncorrectable when a codeword was taken from neither pass.

A frame therefore leaves unflagged only when each codeword comes from a pass
whose polarity its markers decided, with at most 16 corrections, and neither
pass corrected symbol 0 or 254 of either codeword or showed turns at its
markers. Where a pass's decisions have no error, every turn next to both of
its markers that costs the best path a symbol in each marker's window, with
at least four of its crossing's symbols against their sign, leaves the frame
flagged, whatever the turn's shape, the amplitude and ``soft_shift``, while
one channel error next to each marker, which the code corrects, leaves it
exact. Where decisions err, a turn shows only when its trace reaches the
first rule's figure or stands four times above the pass's excess a byte with
four symbols against their sign in its count window, so a turn that noise
hides from both rules can still leave a complement unflagged, and channel
errors that reach a fixed figure flag a frame that RS could correct.
``CORRECTED_COUNT`` adds the corrections of the codewords that the passes
took.

Frame scheduler
---------------

.. list-table::
   :header-rows: 1

   * - state
     - action
   * - acquire
     - carrier loop from the capture write position, Viterbi searching; on a
       marker at sample M, save the loop state at the boundary B = M + 8,224
       and lock
   * - wait
     - until samples B to B + 8,287 are captured
   * - pass one
     - carrier loop from B over 8,288 samples from the current slot, saving
       the next slot at B + 8,224; Viterbi to region 0
   * - decode one
     - RS on region 0, with slip repair when the markers differ
   * - re-encode
     - known symbols from region 0
   * - pass two
     - carrier loop from B again, data-aided, plus pi when pass one's start
       marker lay nearer the inverted marker; Viterbi to region 1
   * - decode two
     - RS on region 1, with slip repair when the markers differ, and the
       comparison of both regions
   * - output
     - wait for a free output slot, copy 446 bytes, count ``frame_cycles``
   * - next
     - B = B + 8,224, next slot into current, back to wait

Lock is lost, and the scheduler returns to acquisition, after
``LOCK_CONFIG.lose_frames`` consecutive frames in which neither pass found
the start marker and no codeword was decoded, and at once on a capture
overflow or a soft reset. The frame that completes the count is still
written and sent.

Test
----

All registers but the synchronisers' first stages, the clock dividers and
the scan divider's reset synchroniser, which runs on ``scan_clk`` itself,
are scanned. Eight chains in four groups of two shift on ``shift_clk0`` to
``shift_clk3``, so only a quarter of the registers switch at once. Groups
follow units so that few functional paths cross groups, and hold equal
register counts within 10%. The two chains of a group differ by at most one
register. The falling-edge output registers head their chain. Scan flops are
``sg13g2_sdfrbpq_1``, swapped in after the floorplan and stitched by
placement.

Memory BIST
~~~~~~~~~~~

The BIST sequencer starts on ``bist_en`` (synchronised) and runs a March C-
on each macro's BIST port, both ports of ``u_cw`` included, at most four
macros at a time. While ``bist_en`` is high the datapath and capture are held
in their soft resets, so no functional access meets a BIST access.

March C- makes ten accesses to each word, one in its first write element,
two in each of its four read-and-write elements and one in its final read
element, so a port of N words takes 10N cycles. The sequencer runs four
groups of ports one after the other, and each group lasts as long as its
largest macro. The two ports of ``u_cw`` run in different groups, because the
macro does not resolve two accesses to one address.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - words
     - cycles
   * - 0
     - ``u_smem0`` to ``u_smem3``
     - 1,024
     - 10,240
   * - 1
     - ``u_soft``, ``u_surv0``, ``u_surv1``, ``u_known``
     - 1,024, 256, 256, 512
     - 10,240
   * - 2
     - ``u_cw`` port A, ``u_out``
     - 512
     - 5,120
   * - 3
     - ``u_cw`` port B
     - 512
     - 5,120
   * - total
     - 
     - 
     - 30,720

The two stages of the ``bist_en`` synchroniser, eight settle cycles before
the first group and five hand-over cycles in each group add 30 cycles.
``bist_done`` therefore rises 30,750 ``core_clk`` cycles after the first
``core_clk`` rising edge at which ``bist_en`` is high, 307.5 us at 100 MHz.

Floorplan
---------

Macros
~~~~~~

The ten macros take 1.658 mm², from the sizes in the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - kit macro
     - size (um)
     - area (mm²)
     - count
     - total (mm²)
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 0.2639
     - 4
     - 1.0558
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 0.1402
     - 1
     - 0.1402
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 0.0932
     - 2
     - 0.1864
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 0.1507
     - 1
     - 0.1507
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 0.0797
     - 1
     - 0.0797
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - 0.0453
     - 1
     - 0.0453
   * - total
     - 
     - 
     - 10
     - 1.658

Core and die
~~~~~~~~~~~~

Utilisation is the area of the standard cells and macros over the core area
less the 300 um square keep-out, measured after the scan swap. The scan swap
replaces each scanned register with ``sg13g2_sdfrbpq_1``, which is 3.84 um
wider than ``sg13g2_dfrbpq_1``, so the floorplan adds 14.5 um² for each such
register to the synthesised cell area before it sizes the core.

With cell area A_c, macro area A_m, keep-out side K and utilisation U, the
core is a square of side ``S = sqrt((A_c + A_m) / U + K^2)``. U is 0.52. The
synthesis at RTL freeze gives 0.456 mm² of cells, and the scan swap adds
0.063 mm². With the 1.658 mm² of macros the formula gives a core of
2,071.44 um, 548 rows of 3.78 um. On each side the die adds the 180 um pads,
their 140 um offset from the die edge and a 35 um core margin to the core,
and it rounds up to 10 um: a die of 2,790 um square (7.78 mm²).

The outline is fixed at these figures from the freeze on: the floorplan
settings give the core as 2,071.44 um square (548 rows) and the die as
2,790 um square, and the floorplan no longer derives them from each
synthesis. The core sits in the middle of the die on the row and site grid.
The floorplan stops with an error if the macro plan (west column up to
1,930.48 um, plus the 10 um macro halo) or the pad ring does not fit. The
floorplan check holds the layout to this core and die and reports the
utilisation that results from the current netlist; at the freeze it was
0.518. The die area is at most 7,784,100 um², the sign-off limit on the
outline.

Pad ring
~~~~~~~~

The 79 pads are 80 um wide and 180 um deep, with 180 um corner cells. The
west and north edges hold 20 pads each, the east edge 18 and the south edge
21. Each edge's pad row starts 140 um inside the die edge, so it is
2,790 - 2 x 140 - 2 x 180 = 2,150 um long between the corners. The pads
spread evenly along it, 106 um apart on the west and north edges, 117 um on the east and 101 um on the south, and pad fillers
close the gaps. Each pad has a 70 um bond pad directly outside it and
centred on it, so the bond pads take 70 um of the 140 um offset and leave
70 um for the seal ring at the die edge. The 35 um core margin holds the
core supply ring, which reaches 33 um outside the core on the south and
north edges (8 um offset and two 10 um rings on TopMetal2 5 um apart) and
32 um on the east and west edges (two 10 um rings on TopMetal1 4 um apart).
The kit's recommended rule TM2.bR asks 5 um between TopMetal2 lines where
one is wider than 5 um and they run side by side for more than 50 um;
TopMetal1 has no such rule.

Macro plan
~~~~~~~~~~

In R0 a kit macro has all its signal pins on its south edge, on Metal2. MX
turns them north, R90 east and R270 west. Each macro faces the logic that
reads and writes it. Places give the lower-left corner in the core, or the
distance of the macro's east or north side from that edge of the core, and
are rounded to the nearest row and site.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place (um)
     - pins face
     - reason
   * - ``u_smem0``
     - R90
     - x 40, y 200
     - east
     - capture writes and the carrier loop reads all four sample macros, so
       both columns face one channel that holds the sample buffer's logic
   * - ``u_smem1``
     - R90
     - x 40, y 1,146
     - east
     - as ``u_smem0``
   * - ``u_smem2``
     - R270
     - x 496, y 200
     - west
     - as ``u_smem0``
   * - ``u_smem3``
     - R270
     - x 496, y 1,146
     - west
     - as ``u_smem0``
   * - ``u_soft``
     - R0
     - x 850, 20 below the north edge
     - south
     - the carrier loop below it writes the soft symbols, and the Viterbi
       decoder to its south-east reads them
   * - ``u_known``
     - MX
     - x 900, y 520
     - north
     - the carrier loop above it reads the known symbols; it stands 50 um
       east of the sample columns' line and 40 um lower than the first plan
       (see below)
   * - ``u_surv0``
     - MX
     - 20 from the east edge, y 791
     - north
     - the two survivor banks face each other across the fenced Viterbi
       decoder, which writes and reads both
   * - ``u_surv1``
     - R0
     - 20 from the east edge, y 1,420
     - south
     - as ``u_surv0``
   * - ``u_cw``
     - MX
     - 40 from the east edge, y 100
     - north
     - the RS decoder sits between it and ``u_surv0``, beside the Viterbi
       decoder that writes port A
   * - ``u_out``
     - R270
     - 20 from the east edge, y 400
     - west
     - the RS output copy writes it and the byte port reads it from the
       logic to its west

In the core of 2,071.44 um these places leave a channel of 119.5 um
between the two sample columns and 1,060 um between ``u_known`` and
``u_soft`` for the carrier loop. The RS decoder has 471 um between ``u_cw``
and ``u_surv0``, and the survivor banks lie 510.2 um apart.

``u_known`` first stood at x 850, y 560, 17.8 um east of ``u_smem2`` and
with its north-east corner 39 um below the west end of ``u_surv0``. Every
wire between the logic south and north of the macro row then had to pass
through the sample channel, that 17.8 um gap or the corner, and the global
route overflowed there by 294 tracks. At x 900, y 520 the gap is 67.8 um
and the corner 79 um, and the global route has no overflow. Metal4 and
Metal5 carry only wires and macro straps in the core, so the router keeps
no reserve on them, while Metal2 keeps 10% and Metal3 5% for the cells' pin
access.

Keep-out
~~~~~~~~

The north-east 300 um square of the core is kept for the process monitor
and the ESD clamp, which chip assembly merges there. It has no rows and no
cells, and obstructions on Metal1 to Metal5 keep the router out of it. The
core grid's top-metal stripes cross it. The square lies beside the
process-monitor pads near the east end of the north edge.

West channel
~~~~~~~~~~~~

The fourteen sample pads need at least 14 x 80 = 1,120 um of the west edge,
and spread along the row of the planned die they take about 1,480 um. The
two west sample macros cover all but 559 um of the planned core's west
edge. The pad wires reach the capture FIFO through the 161.5 um gap between
``u_smem0`` and ``u_smem1``, which lies at the middle of that edge.
``sample_clk`` and ``sample_valid`` lie in front of this gap, while the six
Q pads face ``u_smem0`` and the six I pads face ``u_smem1``. A 40 um
placement blockage between the core's west edge and the west column keeps a
channel for the twelve wires that run north or south to the gap.

Viterbi fence
~~~~~~~~~~~~~

Every cell of the Viterbi decoder is fenced into the region between the
survivor banks, from 10 um above ``u_surv0`` to 10 um below ``u_surv1``. The
region is as wide as the banks, 784.48 um, and 490.2 um tall, 0.38 mm². The
add-compare-select array writes 64 decision bits into a bank at every
trellis step, so the fence keeps those wires short in both directions.

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5. Metal1 carries the cell pins and the
rails, and TopMetal1 and TopMetal2 carry only supply, so no signal wire
meets the top-metal grid.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - pitch and offset (um)
     - joined to
   * - core ring
     - TopMetal1 and TopMetal2
     - 10, two rings 4 apart
     - 8 outside the core
     - the supply pads
   * - rails
     - Metal1
     - 0.44
     - every row
     - TopMetal1, through stacked vias
   * - stripes
     - TopMetal1 vertical, TopMetal2 horizontal
     - 4.0
     - 60.48 (sixteen rows), offset 20
     - each other and the core ring
   * - straps over R0 and MX macros
     - Metal5
     - 2.2
     - 20, offset 6
     - the macros' Metal4 stripes and TopMetal1
   * - straps over R90 and R270 macros
     - TopMetal1
     - 4.0
     - 20.16, offset 6
     - the macros' Metal4 stripes, through stacked vias, and TopMetal2

A kit macro's supply stripes are on Metal4 and run north-south in R0 and MX.
In R90 and R270 they run east-west, parallel to Metal5, so Metal5 straps
cannot cross them. TopMetal1 straps with stacked vias from Metal4 serve the
four sample macros and ``u_out`` instead. The macro grids keep a 2 um halo.
The macros' ``VDD!`` and ``VDDARRAY!`` pins join VDD, and ``VSS!`` joins VSS.

IR drop
~~~~~~~

The static drop on VDD and VSS must stay within 2% of the supply at 1.25
times the power of each of two workloads, so that the grid holds when the
power estimate is low by a quarter. Drop is linear in current, so the limit
at each workload's own power is 2% / 1.25 = 1.6%.

The functional window is the part of the workload run, at 5 Msym/s, in which
a frame's pass two runs. The carrier loop and the Viterbi decoder then work
at full rate, syndromes are computed as the codeword memory is written,
capture writes the next frame and the previous frame drains from the byte
port. The testbench prints the window's bounds as ``power_from_ns`` and
``power_to_ns``.

The shift workload is a continuous shift of random data through all eight
chains with ``scan_clk`` at 100 MHz. The four shift clocks then run at
25 MHz, 10 ns apart, so each ``scan_clk`` edge switches the registers of one
group. The testbench run ``+test=shift`` fills the chains for 700 shifts and
prints a window of the next 400 shifts as ``power_from_ns`` and
``power_to_ns``. The sign-off power and IR checks measure both workloads on
the final netlist, the shift workload through the shift variant of the
sign-off configuration.

Supply pads
~~~~~~~~~~~

The core ring joins the pad ring on the east and west edges, and in
addition each of the six ``VDD`` and six ``VSS`` pads has straps of its own
where they fit (below) from its core-side pins to its ring, on TopMetal2 or,
where a ``VSS`` strap
crosses the ``VDD`` ring, on TopMetal1. Each strap is at most 20 um wide,
since wider top metal needs slits, and keeps 5 um from other shapes on
TopMetal2 (rule TM2.bR, Floorplan) and 4 um on TopMetal1. On the east and
west edges the core ring's own pad connections join the core-side supply
pins of every pad to the ring; where they leave no room for a strap of 5 um
between them, the supply pad is joined to its ring by that connection
alone. That is ``u_pad_west_vss_0`` in release 1.0's layout and
``u_pad_east_vss_0`` and ``u_pad_east_vss_1`` in the compact part's. The IR
analysis is fed at one point on each pad's widest strap, the ring's own
connection included, inside the pad's outline.

Known risks
-----------

Five parts of the design carry a known risk. Each part below says what
could fail, how the design meets it and which run or check shows it.

Metric loop of the add-compare-select array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``NUM_ACS`` at 64 the array updates all 64 path metrics of a trellis
step in one cycle. The new metrics of states j and j + 32 depend on the old
metrics of states 2j and 2j + 1, so the loop's wires cross the whole array
in every cycle.

The logic in the loop is short. Each unit adds a registered branch metric
to each of two 8-bit path metrics, subtracts one sum from the other and
takes the smaller by the sign of the difference. Path metrics are modulo
numbers compared by their difference, so no normalisation and no search
over the 64 metrics lies in the loop. The wires are kept short by the
floorplan, which fences every cell of the Viterbi decoder into the region
of 784.48 um by 490.2 um between the survivor banks (Floorplan, Viterbi
fence). The fence held its cells from run place-6 on, after which every
register path met at placement with +0.85 ns (Placement record).

In signoff-6 the worst setup slack at a path-metric register was +2.90 ns
in func mode at the slow corner, on a path from a branch-metric register.
The worst path of the chip, +0.743 ns, lay elsewhere, at a BIST compare
behind a sample macro. In the layout of run signoff-7 the worst setup slack
at a path-metric register is +3.15 ns, against +0.277 ns for the whole
chip (``scripts/risk_slacks.tcl``, func mode, slow corner).
Should the loop miss in a later layout, ``NUM_ACS`` at 32 halves the array
and keeps a frame within its 160,000 cycles (Throughput).

Carrier loop in eight cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop filter is designed for a loop delay of one sample, so the NCO
phase that rotates sample n + 1 must be ready 8 cycles after sample n is
rotated. A loop that took longer would change every soft symbol and the
loop's stability.

The carrier sequencer steps each sample through a one-hot count of eight
cycles and takes the next sample in step 7 of the current one. The
rotation, the detector, the loop filter's integral term in step 6, its
frequency in step 7 and the NCO phase all update within those eight steps,
so the delay is one sample by construction and each step is a path of one
cycle. The carrier unit testbench compares the soft symbols of both passes
with the reference model bit for bit, which fails on any extra cycle of
loop delay. The chip testbench run ``workload`` counted 136,861 cycles per
frame in the bench check of signoff-6, in line with 8 cycles per sample.

In signoff-6 the worst setup slack at the loop's registers (NCO, loop
filter, rotator and sequencer) was +1.69 ns in func mode at the slow
corner. In the layout of run signoff-7 it is +1.33 ns, and the workload run
counts 136,861 cycles per frame.

Stagger and skew of the four shift trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four shift clocks rise 10 ns apart. A group whose edge drifted toward
its neighbour's would take data that the neighbour had just shifted, and a
wide skew inside one group would break hold along its chains.

The scan-clock divider is a two-bit Johnson counter on ``scan_clk``, and
the four phases come from two buffers and two inverters on its two
registers, so the stagger at the divider is one ``scan_clk`` period. Each
group has a clock mux and a tree of its own. The clock tree holds each
shift edge at the registers within 1 ns of its nominal time and the skew
within each group to 0.6 ns (Clocks, Shift clocks), and ``status[0]`` shows
``shift_clk0`` so that the tester knows the phase.

The clock check (``make check-clocks``) on the route-2 layout measured a
skew of 0.136 ns to 0.342 ns within the shift groups at the slow corner,
and edge offsets of 9.820 ns to 10.108 ns at the slow corner and 9.931 ns
to 10.036 ns at the fast corner. The sign-off clock check passed 36 of 36
items in signoff-6, and the scan shift simulation of the final netlist
passed 12 of 12 with ``status[0]`` following ``shift_clk0`` at every edge.
In the layout of run signoff-7 the clock check measures a skew of 0.094 to
0.410 ns within the shift groups at the slow corner and 0.045 to 0.156 ns at
the fast corner, and edge offsets of 9.840 to 10.184 ns (slow) and 9.931 to
10.076 ns (fast).

Hold on short scan connections at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan connection from one register's output to the next register's scan
input holds no logic, and a scan input pin may change 0 ns after its
group's edge. At the fast corner such a path can be shorter than the clock
skew between its ends plus the hold time.

The chains are stitched after the first placement in a serpentine order
over bands of rows 60 um high, so that neighbours in a chain are neighbours
on the die. Release 1.0's placement, which releases 1.1 and 1.2 keep, was
stitched with the position along the band deciding and the band breaking
ties only, so its links span the height of their group's placement. The
repair stage after the clock trees pads hold with a
margin of 0.25 ns, and the ECO stage on the routed layout times both
corners with sign-off's extraction and pads every remaining miss to a
margin of 0.10 ns. In signoff-3 the scan inputs missed hold by 1.05 ns in
shift mode and in signoff-4 by 0.395 ns. The ECO then timed with the
router's own extraction and left +0.015 ns in signoff-6; with sign-off's
extraction its figures agree with sign-off's within 1 ps (Closure record).

In signoff-6 the worst hold slack in shift mode at the fast corner was
+0.015 ns, from ``scan_in[2]`` to the head of chain 2, and the worst scan
connection between two registers had +0.078 ns. These are the thinnest
hold margins of the chip. Hold buffers take 1.76% of the cell area in 823
cells (hold-buffer check on the route-2 layout), under the limit of 8%. The
layout of run signoff-7 gives +0.135 ns of worst hold in shift mode at the
fast corner, +0.148 ns at the worst scan input of a flop, and hold buffers
take 2.59% of the cell area in 1,360 cells.

Crowding by the keep-out and the tall sample macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out takes the north-east 300 um of the core, and the four sample
macros stand 784.48 um tall in two columns on the west side. Logic and
wires crowd into the bands between them, and the wires of the fourteen
sample pads must pass the west column.

Each macro faces the logic that uses it (Floorplan, Macro plan).
``u_cw`` sits in the south band below the RS decoder, since the north band
does not fit beside the keep-out. A 40 um placement blockage between the
core's west edge and the west column keeps a channel for the pad wires,
which reach the capture FIFO through the gap between ``u_smem0`` and
``u_smem1``. ``u_known`` stands 67.8 um east of ``u_smem2`` so that
north-south wires pass between them. Placement spreads the logic at a
density of 0.60, and the router keeps a reserve of 0.10 of the tracks on
Metal2 and 0.05 on Metal3.

The global route of the final layout has no overflow, against 294 tracks
with the first macro plan (Closure record), and its detailed routing ends
with no violations. The fill script fills every 800 um window beside the
keep-out and over the macros past the deck's 25%. Run signoff-7 finds no
DRC or router violation, and the floorplan check reports a utilisation of
0.518 at the scan swap.

Release 1.1 ECO
---------------

Release 1.1 is an ECO of the release 1.0 layout. In release 1.0,
``OVERFLOW_COUNT`` counted only the overflows that met no soft reset, while
``status[2]`` also rose for an overflow during a datapath reset. Capture
goes on through a datapath reset, so the samples dropped then are lost to
the frames that follow, and the count, which is the operator's record of
sample loss, read low. From release 1.1 ``OVERFLOW_COUNT`` counts every
overflow that raises ``status[2]``. An overflow during a capture reset
raises neither and stays uncounted.

Change
~~~~~~

In the frame scheduler the overflow event was ``overflow`` while neither
soft reset was held. It is now ``overflow`` while no capture reset is held:

.. code-block:: systemverilog

   overflow_event <= overflow && !capture_clear;

The unit abort and the return to acquisition stay as they were. The
change, its model and its bench case form one patch of the release 1.0
sources, which the build applies to a copy of them.

Netlist edit
~~~~~~~~~~~~

In the release 1.0 netlist the gate ``_51030_`` (``sg13g2_and2_1``) forms
``overflow && !hold``, where ``hold`` is the OR of the two soft resets. Its
output feeds the overflow event register and the next-state logic of the
unit abort register, which is

``unit_abort' = capture_clear | (!hold & (unit_abort & x | g))``

with ``g`` the gate's output and ``x`` a term of the scheduler's state. The
factor ``!hold`` already masks ``g`` there, and ``!hold`` implies
``!capture_clear``, so ``!hold & overflow & !capture_clear`` equals
``!hold & overflow``. The unit abort register thus keeps its function when
the gate forms ``overflow && !capture_clear``. That is the patched event. The net ``net10481`` carries
``!capture_clear`` beside the gate, where it feeds the overflow flag's
logic, so the edit moves the gate's input pin A from ``net2519``
(``!hold``) to ``net10481``. The edit is metal only: no cell is added,
removed, resized or moved, and the clock tree, pins, pin order, outline,
power grid, placement and fill cells stay as they are. Only the two nets
whose pins change are routed again.

ECO targets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added, removed, resized, moved
     - 0
     - one input pin moves between two existing nets
   * - nets rerouted
     - 2
     - ``net2519`` loses a load and ``net10481`` gains one
   * - kept from release 1.0
     - pins, pin order, outline, clock tree, base layers
     - a metal-only change
   * - equivalence
     - the patched RTL and its synthesis
     - the edit implements the patch and nothing else

The edited gate's new input comes from the ``capture_clear`` register
through two buffers and an inverter, and the paths through the gate end at
the overflow event and unit abort registers, far from the worst paths of
the chip. The timing of every mode at both corners after the ECO, with the
slack change on the paths through the gate and the two nets' drivers, is in
the closure record.

Release 1.2 ECO
---------------

Release 1.2 is an ECO of the release 1.1 layout. During scan shift the
enables and data of the SRAM macros and the functional outputs are driven by
scan flops, so they follow the random chain data. In the shift workload of
run signoff-10 the ten macros drew 7.12 mW, against 0.37 mW in the
functional workload, and the pads 38.51 mW, against 34.97 mW. From release
1.2 the macros stay idle and the functional outputs stay at 0 while
``scan_en`` is 1. The functional and BIST modes and the capture cycles,
where ``scan_en`` is 0, are unchanged.

Cause
~~~~~

The record "Shift power of the macros and pads" splits the macros' power
by pin, from the macros' Liberty and the run's activity, and its sums agree
with the power check's within 0.001%.

.. list-table::
   :header-rows: 1

   * - pins of all ten macros
     - mW in shift
   * - ``A_CLK`` and ``B_CLK``
     - 2.833
   * - ``A_BIST_CLK`` and ``B_BIST_CLK``
     - 2.356
   * - BIST write data ``A_BIST_DIN``, ``B_BIST_DIN``
     - 0.959
   * - write data ``A_DIN``, ``B_DIN``
     - 0.921
   * - enables and addresses
     - 0.042
   * - output switching and leakage
     - 0.009

The Liberty charges a clock edge only when the port's ``MEN`` is 1 with
``WEN`` or ``REN``, on each side of the port, and 5.13 of the 5.19 mW of the
clock pins come from such edges. A data pin draws about the same energy per
toggle whatever the enables are. Holding the enables alone leaves the data
pins' 1.88 mW, so no choice of enables reaches 1.0 mW. The BIST write data of
each port is one register, ``write_value`` of its BIST engine, buffered out
to every data pin, so holding it takes a gate for each branch of that
register's repeater chain rather than one for each pin. The functional write
data has a register for each bit.

.. list-table::
   :header-rows: 1

   * - held at 0 on every port
     - gates
     - macro mW in shift, from the record
   * - nothing
     - 0
     - 7.12
   * - ``MEN``, ``BIST_MEN``
     - 22
     - 2.02
   * - all six enables
     - 66
     - 1.91
   * - ``WEN``, ``REN``, ``BIST_WEN``, ``BIST_REN``
     - 44
     - 1.93
   * - those four and the BIST write data
     - 44 and 27
     - 0.97

Release 1.2 holds the four write and read enables and the BIST write data
of every port. ``MEN`` then still toggles, but with ``WEN`` and ``REN`` at 0
a clock edge draws nothing and the port does no access.

Change
~~~~~~

Each SRAM wrapper takes ``scan_en`` and drives its macro as

.. code-block:: systemverilog

   .A_WEN      (wen && !scan_en),
   .A_REN      (ren && !scan_en),
   .A_BIST_WEN (bist_wen && !scan_en),
   .A_BIST_REN (bist_ren && !scan_en),
   .A_BIST_DIN (bist_din & {64{!scan_en}}),

and the same on port B of the two-port macro. The core holds ``out_data``,
``out_valid``, ``out_sof``, ``out_clk``, ``ring_sdo``, ``status[1]``,
``status[2]``, ``bist_done`` and ``bist_fail`` at 0 while ``scan_en`` is 1.
``scan_out`` and ``status[0]``, which carries ``shift_clk0`` in test mode,
keep their behaviour. The change, with its bench check, is one patch of the
release 1.1 sources, applied after release 1.1's patch to a copy of them.
The chip bench's BIST run ends with 800 core cycles of ``scan_en`` at 1,
where every held output must stay at 0 and no macro port may be read.

Netlist edit
~~~~~~~~~~~~

Every held pin, or every branch of a BIST data chain, gets one gate that
forms the old signal AND NOT ``scan_en``: an ``sg13g2_nor2b`` with
``scan_en`` on A and the old signal on B_N. One branch of ``u_smem0``'s data
chain lies behind an odd number of inverters, so its gate is an
``sg13g2_or2`` that forces the branch to 1 and the pins to 0. A gate that
drives a single pin near it has drive strength 1. A branch that drives
several pins and their wires, as a buffer did, takes strength 2, since the
first layout with strength 1 there broke the macros' slew limit on 11 data
pins of ``u_smem2``, and so does a gate that stands more than 50 um from
its pins, since a strength-1 gate 82.8 um from ``u_smem3``'s ``A_BIST_REN``
gave that pin 0.623 ns of slew at the slow corner, over the macro's 0.595 ns
limit. The BIST data
chains also feed scan inputs of other flops, and those keep the unheld
value, so a chain is cut only on branches that lead to data pins alone: 27
gates for the eleven ports. In all, 44 enable gates, 27 data gates and 16
output gates, 87 cells.

Each gate takes the fillers nearest to the pins that it drives whose first
gate width no Metal1 or Metal2 wiring covers, so that its pins reach
Metal2 without moving another net, and each fill cell that a longer run of
fillers needs again counts as 20 um of distance. Its ``scan_en`` comes from
the nearest net of the scan-enable tree that drives fewer than eight loads.
The start cells stay locked through legalisation, and only the nets whose
pins change are routed again. They are routed, globally and in detail, in
a router session of their own in which every other net is held as fixed
shapes, and their new wiring is then spliced into the placed layout, so
that no other net can move: a router free to move neighbours had moved two
of them by a jog each. In that session each clock net's shapes on Metal3
to Metal5 stand 0.22 um wider on each side than its wires, so that no new
wire takes the track beside a clock wire, where its coupling would add to
a macro's clock latency. The clock tree, pins, pin order, outline and
power grid are untouched.

ECO targets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added
     - 87
     - one gate for each held pin or data branch, fill cells aside
   * - cells removed, resized, moved
     - 0
     - the frozen check leaves fill cells out
   * - nets rerouted
     - 229
     - 142 existing nets change pins (the 87 held signals and the 55
       scan-enable nets that gain loads) and 87 are new
   * - kept from release 1.1
     - pins, pin order, outline, clock tree, placement
     - only new cells
   * - macro power in shift
     - at most 1.0 mW
     - 0.97 mW from the record
   * - pad power in shift
     - at most 25.42 mW
     - 38.51 mW less the 13.10 mW that the 16 held pads drew with their
       10 pF loads, 3.3 V swing and toggle rates, rounded up
   * - functional power
     - 60.05 to 61.27 mW
     - within 1% of release 1.1's 60.66 mW
   * - worst setup and hold of each mode and corner
     - at least release 1.1's
     - no margin given away, and no path through a new gate the worst
   * - equivalence
     - the patched RTL and its synthesis, ``scan_en`` held at 0
     - the functional and BIST modes are unchanged

Equivalence holds ``scan_en`` at 0 and so does not see the holds. The scan
shift simulation of the netlist checks them through every shift cycle.

Compact derivative
------------------

The compact part is a second part with release 1.2's function while
``scan_en`` is 0 but for the decoder, and with every port of the ten macros
deselected while ``scan_en`` is 1 (Macro selects in shift, below). Release
2.0 brought the deselect, and release 2.5, the part offered, the decoder's
rules of the Viterbi decoder and RS decoder sections above. The decoders of
the earlier releases differ from it as the unit interfaces give.
Release 2.5's sources are the 1.0 sources with the patches of releases
1.1, 1.2, 2.0, 2.1, 2.2, 2.3, 2.4 and 2.5 (``eco/release-2.5.patch``), and
its chip testbench is release 1.2's with one more scan case and sixteen
decoder cases.
Release 1.2 is withdrawn, since its decoder cannot be mended in metal. The
part is laid out anew on a smaller die, and it carries a field of spare
cells so that its next logic ECO can be made in metal alone. Clocks, modes,
pads and their edges, the north-east keep-out, the routing layers, clock
uncertainty, OCV and every target of this specification apply to it
unchanged, apart from the outline.

Macro selects in shift
~~~~~~~~~~~~~~~~~~~~~~

The macro model of the chip testbench allows no access on either port in
the cycle before or the cycle after a change of ``BIST_EN``. At each rising
edge of its ``A_CLK`` it compares ``BIST_EN`` with its value at the edge
before, and counts a fault when they differ and ``MEN`` or ``BIST_MEN`` was
1 at either edge. Release 1.2 holds ``WEN``, ``REN``, ``BIST_WEN``,
``BIST_REN`` and the BIST write data while ``scan_en`` is 1, but neither
``MEN`` nor ``BIST_MEN``. ``BIST_EN`` and ``BIST_MEN`` are decoded from the
step register of the port's BIST engine, and ``MEN`` from the functional
unit's registers, so in shift all three follow the chain data and the rule
breaks on many shifts of pattern data, on any chain order. The chip
testbench's window at the end of its BIST run shifts the chains' own
contents and then zeros, so whether it sees a fault depends on the chain
order. Release 1.2's layout passes it, and the compact layout of release
1.2's function failed it with 18 faults (run signoff-14).

Release 2.0, and releases 2.1 to 2.5 with it, hold ``MEN`` and ``BIST_MEN`` of
every port at 0 while ``scan_en`` is 1, beside the enables and data that
release 1.2 holds, with a gate in each SRAM wrapper (22 pins in all). The two ``scan_en`` edges need
the following, from the model's rule.

* Rising edge. ``scan_en`` reaches the selects before the first shift edge
  of any group, which the scan procedure's 40 ns from the change of
  ``scan_en`` to the next ``scan_clk`` rise gives. A macro's ``BIST_EN``
  comes from its own BIST engine, which shifts on the macro's group clock,
  so its first change lands after the macro's first shift edge, where
  ``MEN`` and ``BIST_MEN`` are already 0. The hold check on the macro's
  ``BIST_EN`` pin keeps it there. Nothing more is needed.
* Falling edge. The change of ``BIST_EN`` made by the last shift edge is
  seen at the group's first capture edge, where ``scan_en`` is 0 and the
  selects take the values that the loaded state gives. Since the function
  does not change while ``scan_en`` is 0, no gate can hold them there. The
  rule holds at that edge when the last shift leaves each BIST engine's step
  register at the value that it had, or loads a state that selects no
  port. The capture cycles run the function from the loaded state, so a
  pattern that loads a running BIST engine can break the rule in capture
  too, as in release 1.2.

While ``scan_en`` is 1 the macros keep their contents. After a capture of
pattern data their contents are undefined, and a BIST run after scan needs
a reset first (integration notes, Scan procedure). The routed compact core
is proved equal to release 2.5's own RTL with ``scan_en`` and ``test_mode``
held at 0 (``make compact-prove``).

The chip testbench's scan case closes the test-mode part of its
``scan_clock`` run, after the BIST run in test mode, since the
specification's limits allow the testbench twelve runs. ``scan_en`` rises
while ``rst_n`` is low, as in a tester's first load,
random bits enter every ``scan_in`` pin for 1,200 shifts, longer than the
longest chain, and zeros flush the chains for 700 more before ``scan_en``
falls. The macro models' counts of accesses around a change of ``BIST_EN``
and of write collisions must not grow from the reset to the end. The RTL has no chains, so the case
fails only on netlists whose macro selects follow the chain data, and
``make compact-scan-case`` shows it failing on release 1.0's routed netlist
(which also has write collisions, since release 1.0 holds no write enable
in shift) and passing on the compact netlist. The scan shift simulation also checks that ``MEN`` and
``BIST_MEN`` of every port stay at 0 through the shift.

Core and die
~~~~~~~~~~~~

The core follows the rule of Floorplan, Core and die, at U = 0.65. The
synthesis of the 1.2 patched sources gives 0.4558 mm² of cells, the scan
swap adds 4,349 x 14.5 um² = 0.0631 mm², and the macros take 1.658 mm², so
S = sqrt(2.1769 / 0.65 + 0.09) = 1,854.4 um, or 490.6 rows. With 490 rows
(1,852.20 um) the utilisation would be 65.2%, above the plan, so the core has
491 rows, 1,855.98 um (64.9%). The pads, their offset and the core margin
add 2 x 355 um, and the die rounds up to 2,570 um square, 6,604,900 um².
That is 15% less area than release 1.2's 7,784,100 um². The floorplan check
holds the layout to this core and die and reports the utilisation after the
scan swap, which must lie within 0.01 of 0.65.

Pad ring
~~~~~~~~

The pad rows are 2,570 - 2 x 140 - 2 x 180 = 1,930 um long between the
corner cells. Each edge keeps release 1.2's pads in the same order, with the
same supply pads, spread evenly along its row, and each bond pad stands
directly outside its pad as before. The integration notes give the bond-pad
centres of the compact part.

Macro plan
~~~~~~~~~~

The west block of release 1.0 (the four sample macros, the sample channel
between their columns and the 40 um pad channel) keeps its shape and is
centred in height, so that its 160.5 um gap faces the ``sample_clk`` and
``sample_valid`` pads. East of it the core is 1,013 um wide, too narrow for
the carrier loop and its macros beside the 784 um Viterbi block, as release
1.0 had them. The east region is therefore stacked: the RS decoder's band at
the bottom, the Viterbi block above it, and the carrier loop in the column
west of the Viterbi block and in the band above it.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place (um)
     - pins face
     - reason
   * - ``u_smem0``, ``u_smem1``
     - R90
     - x 40, y 60.48 and 1,005.48
     - east
     - as in release 1.0, with the west block centred in height
   * - ``u_smem2``, ``u_smem3``
     - R270
     - x 506, y 60.48 and 1,005.48
     - west
     - as ``u_smem0``, 10 um further east than in release 1.0 to widen the
       sample channel to 129.5 um
   * - ``u_known``
     - R90
     - x 853, y 20
     - east
     - the RS re-encoder in the band to its east writes it and the carrier
       loop in the column above reads it; it stands one halo from the west
       block, so that no narrow channel is left between them
   * - ``u_cw``
     - MX
     - 40 from the east edge, y 20
     - north
     - the RS decoder in the band above it reads and writes both ports
   * - ``u_out``
     - R270
     - 40 from the east edge, y 250
     - west
     - the RS output copy in the band writes it, and the byte port reads it
       next to its pads on the east edge
   * - ``u_surv0``
     - R90
     - 668.98 from the east edge to its east side, y 500
     - east
     - the survivor banks stand on either side of the fenced Viterbi
       decoder and face it
   * - ``u_surv1``
     - R270
     - 40 from the east edge, y 500
     - west
     - as ``u_surv0``
   * - ``u_soft``
     - R0
     - 310 from the east edge, 20 below the north edge
     - south
     - the carrier loop in the band below writes it, and the Viterbi
       decoder's symbol fetch below reads it; it ends one halo west of the
       keep-out

Places are rounded to the nearest row and site, as in release 1.0. The RS
band between ``u_cw`` and the Viterbi block is 260 um high and runs 580 um
from ``u_known`` to ``u_out``. The carrier column between the west block and
``u_surv0`` is 205 um wide, and the band between the Viterbi block and
``u_soft`` is 217 um high. The 40 um strip east of ``u_out`` and ``u_surv1``
carries the byte port's wires to its pads. The survivor banks stand side by
side, and the fence between them keeps 40 um clear of their halos, so that
the buffers on the banks' read data, which the fence does not take, can
stand beside the pins. It is 410.5 um wide and 784.48 um high, and its top
and bottom edges face ``u_soft`` and the RS band. The scan swap replaces
every register, so the fence takes its members after it: the Viterbi
decoder's registers and the logic that feeds their data inputs. After the
clock tree is built, every buffer that drives only members, the leaves of
the fenced registers among them, is moved to the middle of its loads and
joins the fence, and a buffer that a later repair places inside the fence
joins it where it drives only members. The floorplan check holds every pair
of macros at least one halo apart, requires each of the two pads to face the
gap, requires every Viterbi register in the fence and every member inside
it, and on the routed layout requires every leaf net of the fenced registers
to be driven from inside the fence.

The sample channel beside the gap, from 386.5 to 496 um across and 700 to
1,150 um up the core, is a partial placement blockage that cells may fill
to 40%. Under each TopMetal1 stripe the stacked rail vias leave that channel
9 vertical routing tracks a gcell, and the sample buffer's logic that
converges on the gap asked for 10 at up to six of them.

Power grid
~~~~~~~~~~

The grid has release 1.0's structure (Power grid): the core ring, the Metal1
rails, TopMetal1 and TopMetal2 stripes 60.48 um apart with the same offset,
and the macro straps by orientation. On the 1,856 um core that gives 30
stripes a layer for each supply, against 34 on release 1.0's core, so each
stripe feeds the same share of a smaller area. The static drop scales with
the current and with the distance from the ring to the core's centre, which
is 10% shorter than release 1.0's. Release 1.0 dropped 0.174% at 60.66 mW,
so the compact part is expected well below the 1.6% limit, and the IR check
of its sign-off run measures it. The six ``VDD`` and six ``VSS`` pads are
joined to the ring as in release 1.0 (Supply pads), and the IR analysis is
fed at one point on each, as the sign-off configuration of the compact part
lists them.

Spare cells
~~~~~~~~~~~

A metal-only ECO needs gates already placed near the logic that it changes.
The spares cover the functions that the ECOs of releases 1.1 and 1.2 used,
and the usual small set beside them. One group holds the twelve gates below,
four tie-low cells for the gates' inputs (at most eight inputs on a tie) and
one tie-high cell for the flop's reset. Outputs are left open.

.. list-table::
   :header-rows: 1

   * - cells in a group
     - count
   * - ``sg13g2_and2_1``, ``sg13g2_and2_2``
     - 1 each
   * - ``sg13g2_nor2b_1``, ``sg13g2_nor2b_2``
     - 1 each
   * - ``sg13g2_or2_1``, ``sg13g2_or2_2``
     - 1 each
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``
     - 1 each
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 1 each
   * - ``sg13g2_sdfrbpq_1``, with D, SCD, SCE and CLK tied low
     - 1

The field should hold 1% to 2% of the logic cells, about 30,300 in the
layout, 303 to 606 gates, which 26 to 50 groups give. Groups stand within
50 um of each macro's pin edge, one for each 200 um of the edge or part of
it, and at the core edge facing each of the east output pads, the south
status pads and the north BIST done and fail pads. The macro edges give 35
groups and the pads 14: 49 groups of 588 gates. The BIST done and fail pads
face ``u_soft``'s halo, where no row reaches the core edge, and have no
group. The spares are placed in free row sites after placement, and no
placed cell moves. The floorplan check holds the field to its share.

A spare flop is a scan flop that no chain takes, since its scan inputs are
tied. The floorplan check and the scan shift simulation leave out flops
named ``spare_*``. An ECO that uses one stitches it into a chain in metal.

The spare report measures the field against release 1.2's ECO. For each pin
that one of its 87 gates drives, followed through repeaters to the macro or
pad pin, it finds the nearest unused spare of the gate's function (nor2b or
or2, either strength; and2 also serves a nor2b with ``scan_en`` inverted). At
least 80% of the pad pins and 80% of the macro pins must each have one
within 100 um.

Compact targets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - die
     - 2,570 um square, at most 6,604,900 um²
     - the outline above
   * - utilisation after the scan swap
     - 0.65, within 0.01
     - the outline above
   * - spare gates
     - 1% to 2% of the logic cells
     - the field above
   * - held pins of release 1.2 with a suitable spare within 100 um
     - at least 80% of the pad pins and of the macro pins
     - the field above
   * - every other target
     - as release 1.2
     - the function is release 1.2's
   * - worst setup with the metal fill estimate
     - positive
     - as release 1.0

The setup repair behind the clock trees keeps a margin of 0.2 ns on the
compact part. Without it, the slowest SRAM read path (``u_smem1`` into the
carrier's sample fetch) left routing with 64 ps in the flow's timing, less
than the metal fill takes.

Every constant load of the compact part has a tie cell of its own beside
it. The timing-driven placement hangs repeaters on the synthesis's ties, and
the repairs size them for timing alone, since a constant net has no path,
which left a mask pin of ``u_cw`` over its slew limit. Before the placement
stage's repairs, the loads behind such repeaters are tied directly and the
repeaters removed.

The layout flow leaves ``scan_en`` free, and release 1.2's gates let it reach
the functional outputs that they hold. Every sign-off mode holds ``scan_en``
by case analysis, so that path is never timed there, and the flow's
constraints of the compact part cut it from those outputs' setup checks.
