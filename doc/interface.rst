Helston-DACR interface
======================

This document specifies what is seen at the pins of ``helston_chip`` and in
its register ring. A testbench that drives the pins and reads the ring needs
nothing else.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - edge
     - clock
     - meaning
   * - ``sample_i[5:0]``, ``sample_q[5:0]``
     - in
     - west
     - ``sample_clk``
     - sample, two's complement
   * - ``sample_valid``
     - in
     - west
     - ``sample_clk``
     - one sample in this cycle
   * - ``sample_clk``
     - in
     - west
     - 
     - 50 MHz from the front end
   * - ``out_data[7:0]``
     - out
     - east
     - ``out_clk``
     - output byte
   * - ``out_valid``
     - out
     - east
     - ``out_clk``
     - ``out_data`` holds a byte
   * - ``out_sof``
     - out
     - east
     - ``out_clk``
     - first byte of a frame
   * - ``out_ready``
     - in
     - east
     - ``out_clk``
     - receiver takes a byte
   * - ``out_clk``
     - out
     - east
     - 
     - ``core_clk`` divided by two
   * - ``core_clk``
     - in
     - south
     - 
     - 100 MHz
   * - ``rst_n``
     - in
     - south
     - async
     - chip reset, low active
   * - ``ring_clk``
     - in
     - south
     - 
     - 10 MHz, asynchronous to the other clocks
   * - ``ring_sdi``, ``ring_load``
     - in
     - south
     - ``ring_clk``
     - ring data and load
   * - ``ring_sdo``
     - out
     - south
     - ``ring_clk``
     - ring data
   * - ``status[2:0]``
     - out
     - south
     - async
     - lock (``shift_clk0`` in test mode), flag of the frame on the port,
       capture overflow
   * - ``scan_out[7:0]``
     - out
     - south
     - shift clocks
     - scan chain outputs
   * - ``scan_in[7:0]``
     - in
     - north
     - shift clocks
     - scan chain inputs
   * - ``scan_clk``
     - in
     - north
     - 
     - 100 MHz scan clock
   * - ``scan_en``
     - in
     - north
     - static
     - scan shift, 0 outside test mode
   * - ``test_mode``
     - in
     - north
     - static
     - selects the shift clocks and bypasses reset synchronisers
   * - ``bist_en``
     - in
     - north
     - async
     - runs the memory BIST while high
   * - ``bist_done``, ``bist_fail``
     - out
     - north
     - async
     - BIST finished, and found a fault
   * - ``pm_0``, ``pm_1``
     - inout
     - north
     - 
     - process monitor bond pads, not connected to the core
   * - ``VDD``, ``VSS``
     - supply
     - all
     - 
     - core supply, 1.2 V, six pads each
   * - ``IOVDD``, ``IOVSS``
     - supply
     - all
     - 
     - pad supply, 3.3 V, four pads each

The integration notes give each pin's pad, its place in the ring and the
board's load. Every output pad is timed into 10 pF, and every input is
driven with a 0.5 ns transition.

Sample port
-----------

``sample_i``, ``sample_q`` and ``sample_valid`` are sampled on every rising
edge of ``sample_clk``. The front end changes them no sooner than 1 ns and no
later than 9 ns after a rising edge.
Each edge with ``sample_valid`` high delivers one symbol-rate sample. The
front end sends one sample every ten ``sample_clk`` cycles at 5 Msym/s.
Faster bursts are taken as long as the 16-entry FIFO and the 20,480-sample
buffer do not overflow. The core takes a sample from the FIFO in every
``core_clk`` cycle, so with ``core_clk`` at 100 MHz the FIFO does not fill
and only the buffer bounds a burst. The receiver expects a signal amplitude
of about 16 LSB on the axis that carries the symbols, with its noise.

A sample that meets a full FIFO is dropped and sets the capture overflow
flag. Drops that follow before the flag's handshake between the two clock
domains has returned to idle count as one overflow event. A sample also
counts as an overflow when its word overwrites the first sample of the frame
in process. That word is written, and the frame is abandoned. In
acquisition no frame is in process, so capture that overtakes the read
position raises no overflow, and acquisition goes on over the samples that
it then reads.

Output port
-----------

The port sends each frame's 446 information bytes, frame data bytes 0 to 445
(A0 B0 A1 B1 ... A222 B222), in order. ``out_sof`` is high with byte 0,
and 0 at every other time.
``out_clk`` toggles on every rising edge of ``core_clk`` while the core is
out of reset. The data, valid and start-of-frame pins change 5 ns after a
rising edge of ``out_clk``, and outside ``rst_n`` at no other time.

A byte is transferred at a rising edge of ``out_clk`` where ``out_valid``
and ``out_ready`` are both high. The receiver samples ``out_data``,
``out_valid`` and ``out_sof`` at that edge and changes ``out_ready`` after
it. ``out_ready`` may change from a rising edge of ``out_clk`` on and must
be stable from 9 ns after it until the next rising edge. After a transfer
the chip shows the next byte, or drops ``out_valid``, 5 ns after that edge.
While ``out_valid`` is high and no transfer happens, the pins keep their
values. While ``out_valid`` is low, a byte that becomes ready appears 5 ns
after the next rising edge, whatever ``out_ready`` is. ``out_valid`` stays high from the
first to the last byte of a frame whenever the next byte is ready, which is
always within a frame. When the next frame is already in the output memory,
its byte 0 follows byte 445 of the frame before it with no gap.

Each output slot keeps its frame's uncorrectable flag. ``status[1]`` changes
with the byte pins. It shows the flag of the frame whose byte is on
``out_data`` while ``out_valid`` is high, and it is 0 while ``out_valid`` is
low.

A frame is flagged when one of its two codewords is taken from neither
pass. In release 2.5 a frame leaves unflagged only when each of its
codewords comes from a pass that RS decoded it in, whose markers decided its
polarity, and when neither pass corrected any of the four bytes next to the
markers (A0, B0, A254 and B254) or showed a turn next to both markers, or
next to the end marker after a slip repaired from data byte 0. A marker
shows a turn when the excess of the best path metric in the bytes next to it
reaches a fixed figure, or stands more than four times above the excess a
byte of the whole pass where the decoded bits put at least four symbols
against their sign next to the marker (specification, Viterbi decoder). A codeword that the
two passes hold as complements is taken from neither (specification, RS
decoder). Genuine errors in those four bytes flag the frame, since they
cannot be told from a complement. Where a pass's decisions have no error,
every pi turn of the carrier next to both markers that costs the best path a
symbol in each marker's window, with at least four of its crossing's symbols
against their sign, flags the frame, whatever the turn's shape, the
amplitude and ``LOOP_GAIN.soft_shift``, and one channel symbol against its
sign next to each marker leaves the frame exact. Where decisions err, a turn
that noise hides from both rules can still leave a frame unflagged as its
complement, and channel errors that reach a fixed figure flag a frame. In
releases 1.0 to 2.0 a pass takes every codeword that RS decoded, whatever its
markers (unit interfaces, RS decoder).

Register ring
-------------

A ring access is a 32-bit frame. Bit 31 is 1 for a write, bits 30:24 hold
the address and bits 23:0 the data. ``ring_sdi`` and ``ring_load`` are
sampled on the rising edge of ``ring_clk``. The host changes them from a
rising edge on, and they must be stable 40 ns after it. ``ring_sdo`` changes
after a rising edge and is valid 60 ns after it, so the host has 40 ns to
the next edge.

The host shifts a frame MSB first on 32 rising edges with ``ring_load`` low,
then holds ``ring_load`` high for one rising edge, the load edge L. The
command is the last 32 bits shifted before L. An edge with ``ring_load``
high shifts no bit in, whether or not it loads. A write changes the
register's fields and ignores the data bits above them. Writes to read-only
registers and to unused addresses are ignored. The response,
``{1'b0, address, value}``, where value is the register after the access
(0 at an unused address), is loaded into the output register at edge L+8.
``ring_sdo`` shows its bit 31 after edge L+8, bit 30 after L+9, and bit 0
after L+39, and 0 afterwards until the next response. The host may shift
the next frame during L+9 to L+40, so that each response returns while the
next command goes in. The next load edge comes no sooner than L+41. A
``ring_load`` at any other edge is ignored. ``ring_sdo`` is 0 while the
ring is in reset.

The registers live in the core domain, and the core answers an access by
edge L+3 while ``core_clk`` runs at 100 MHz. An access that the core has not
answered by edge L+8, because ``core_clk`` is stopped or slow, returns a
response of zeros, address field included. The core carries it out once its
clock runs, and the ring takes no further load until the core has answered.
The value of a response is taken one ``core_clk`` cycle after the access
reaches the core.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4DAC01
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x000000
     - [0] ``capture_reset``, [1] ``datapath_reset``
   * - 0x02
     - ``LOOP_GAIN``
     - RW
     - 0x0BC4D5
     - [3:0] ``kp1``, [7:4] ``ki1``, [11:8] ``kp2``, [15:12] ``ki2``,
       [19:16] ``soft_shift``
   * - 0x03
     - ``LOCK_CONFIG``
     - RW
     - 0x000024
     - [3:0] ``lose_frames``, 1 to 15 with 0 acting as 1, [7:4]
       ``marker_errors``, of use from 0 to 4, since from 5 up acquisition
       often locks on data
   * - 0x04
     - ``STATUS``
     - RO
     - 0x000000
     - [0] lock, [1] flag of the frame on the port, [2] capture overflow,
       [3] BIST done, [4] BIST fail, each as its pin or flag shows it, and
       [5] a frame is in process, from the start of its pass one to the
       write of its byte 445 to the output memory (the span that
       ``frame_cycles`` counts)
   * - 0x05
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames written to the output memory
   * - 0x06
     - ``FLAGGED_COUNT``
     - RO
     - 0
     - frames written with the uncorrectable flag (Output port)
   * - 0x07
     - ``FRAME_CYCLES_MAX``
     - RO
     - 0
     - largest ``frame_cycles`` since reset
   * - 0x08
     - ``FRAME_CYCLES_LAST``
     - RO
     - 0
     - ``frame_cycles`` of the last frame
   * - 0x09
     - ``CORRECTED_COUNT``
     - RO
     - 0
     - byte errors that RS corrected in the codewords that the passes
       took: for each frame the total of the pass that gave both
       codewords, else of both passes, at most 63, with a codeword taken
       from neither counted as pass two's
   * - 0x0A
     - ``SLIP_COUNT``
     - RO
     - 0
     - frames written in which either pass repaired a slip, whether or
       not the repair corrected them
   * - 0x0B
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - capture overflow events
   * - 0x0C
     - ``LOCK_COUNT``
     - RO
     - 0
     - acquisitions that ended in lock
   * - 0x0D
     - ``BIST_RESULT``
     - RO
     - 0
     - [10:0] fail per port, in the order ``u_smem0`` to ``u_smem3``,
       ``u_soft``, ``u_surv0``, ``u_surv1``, ``u_known``, ``u_cw`` A,
       ``u_cw`` B, ``u_out``, and [23] done
   * - 0x0E
     - ``SCRATCH``
     - RW
     - 0
     - free

Counters saturate at 0xFFFFFF. ``frame_cycles`` counts core cycles from the
start of a frame's pass one to the cycle its byte 445 is written to the
output memory, so a receiver that stalls the port while both output slots
are full lengthens it. The reset value of ``LOOP_GAIN`` holds the reference
model's nominal gains, KP 5 and KI 13 for pass one, KP 4 and KI 12 for pass
two, and a soft shift of 11. ``LOCK_CONFIG`` reads back as written, and a
``lose_frames`` of 0 acts as 1. ``OVERFLOW_COUNT`` counts every overflow
event that raises ``status[2]``, also one that meets a datapath reset. An
overflow during a capture reset raises neither. In releases 1.0 to 2.0 only
pass one repairs a slip, and a pass's total in ``CORRECTED_COUNT`` covers
every codeword that it decoded.

Status pins
-----------

``status[0]`` is lock in functional mode and ``shift_clk0`` when
``test_mode`` is 1. ``status[1]`` is the flag of the frame on the output
port. ``status[2]`` is the capture overflow flag, which stays high until a
capture reset, a BIST run or ``rst_n``. ``bist_done`` rises when the BIST
finishes and ``bist_fail`` with it when a port failed. Both stay until
``bist_en`` falls and drop about three ``core_clk`` cycles after it. The board
reads all five pins asynchronously.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - first access after it ends
   * - ``rst_n``
     - 200 ns low, with ``core_clk``, ``sample_clk`` and ``ring_clk``
       running
     - core registers act from the 3rd ``core_clk`` rising edge after
       ``rst_n`` rises, the sample port from the 3rd ``sample_clk`` edge,
       the ring from the 3rd ``ring_clk`` edge (a frame's first bit may be
       sampled there), the scan divider from the 3rd ``scan_clk`` edge, and
       in test mode every domain from its 1st edge
   * - capture reset
     - set and cleared by two ring writes, any spacing the ring allows
     - a write to ``CONTROL`` takes effect in the core by edge L+4 of its
       access. The sample side releases at the 2nd ``sample_clk`` rising
       edge after that and takes samples from the 3rd. With ``sample_clk``
       running from ring edge L+4, samples are therefore taken from the
       first edge after ring edge L+6, whether or not it ran during the
       reset. A ``sample_clk`` that starts later takes its first sample at
       its 3rd rising edge.
   * - datapath reset
     - set and cleared by two ring writes
     - acquisition starts from the capture write position by edge L+5

A reset of one domain alone has these effects.

- ``rst_n`` clears every register. Memories keep their contents but are
  treated as empty. The byte pins and ``status`` clear at once, and
  ``out_clk`` stays low.
- The capture reset drops every sample in the FIFO and the packer, sets the
  write position to 0 and clears the overflow flag. The scheduler is held
  idle, so lock drops, and a frame not yet wholly written to the output
  memory is abandoned and not sent. Frames already in the output memory are
  still sent. ``OVERFLOW_COUNT`` keeps its value.
- The datapath reset clears the carrier loop, Viterbi decoder, RS decoder,
  scheduler, output memory and port. ``out_valid``, ``out_sof`` and
  ``status[1]`` drop 5 ns after the next rising edge of ``out_clk``, and
  ``out_data`` keeps its last byte. A frame part-sent is not finished, and
  the frames in the output memory are lost. Capture goes on, and on release
  acquisition starts from the capture write position.
- While ``bist_en`` is high both soft resets act, in addition to the ring's,
  and they hold until the BIST group that runs when ``bist_en`` falls has
  ended.

Test pins
---------

``test_mode`` selects the shift clocks at every clock mux and hands
``rst_n`` to every register directly. It changes only while ``rst_n`` is
low, where every register stays in reset in either mode. ``scan_en`` is 0
whenever ``test_mode`` is 0, since at 1 it switches every scan flop to its
scan input and opens every clock gate. ``scan_clk`` is held low outside
test mode, and ``bist_en`` is held low in test mode. The integration notes
give the scan and BIST procedures.

Outputs during scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``scan_en`` is 1 the functional outputs hold still, and the memories
do no access. Before release 1.2 these outputs showed the contents of the
scan chains as they shifted.

.. list-table::
   :header-rows: 1

   * - output
     - while ``scan_en`` is 1
     - release 1.1
   * - ``out_data[7:0]``, ``out_valid``, ``out_sof``
     - 0
     - followed the chains
   * - ``out_clk``
     - 0
     - followed the chains
   * - ``ring_sdo``
     - 0
     - followed the chains
   * - ``status[0]``
     - ``shift_clk0`` (test mode)
     - the same
   * - ``status[1]``, ``status[2]``
     - 0
     - followed the chains
   * - ``bist_done``, ``bist_fail``
     - 0
     - followed the chains
   * - ``scan_out[7:0]``
     - the chains' outputs
     - the same

The outputs take their functional values again once ``scan_en`` falls, so a
capture cycle sees them as release 1.1 did.

In releases 1.2 and earlier the macros' selects ``MEN`` and ``BIST_MEN``
and their ``BIST_EN`` still follow the chain data in shift, so their
contents are undefined after a shift. Release 2.1, the compact part, also
holds ``MEN`` and ``BIST_MEN`` of every port at 0 while ``scan_en`` is 1,
as release 2.0 did, and the macros keep their contents through a shift
(specification, Macro selects in shift). Apart from this, release 2.1
differs from release 1.2 at the pins only in its decoder's rules (Output
port, Register ring).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - ring
     - ``ring_load`` during the 40 edges after a load
     - ignored, and the edge shifts no bit in
   * - ring
     - ``ring_load`` while the core has not answered the last access
     - ignored until the core answers
   * - ``CONTROL``, ``LOOP_GAIN``, ``LOCK_CONFIG``, ``SCRATCH``
     - ring write while the core uses the register
     - only the ring writes these registers. The core takes the new value
       from the ``core_clk`` edge after the write, also in the middle of a
       pass, so a pass may run on two sets of gains.
   * - ``STATUS``, counters, ``BIST_RESULT``
     - ring write while the core updates the register
     - the write is ignored and the update goes on
   * - ``STATUS``, counters, ``BIST_RESULT``
     - ring read in the cycle the core updates the register
     - the response holds the whole value of one ``core_clk`` edge, old or
       new. Two registers are never read at one edge, so two reads may
       straddle an update.
   * - ``CONTROL``
     - both soft resets set together
     - both act. Decoding starts again once both are low.
   * - ``CONTROL``
     - capture reset during a pass
     - the frame in process is abandoned without an overflow count. Lock
       drops, and frames already in the output memory are still sent.
   * - ``CONTROL``
     - datapath reset during a byte transfer
     - bytes transferred before ``out_valid`` drops are bytes of the frame.
       The rest of the frame and the other slot's frame are lost.
   * - ``CONTROL``
     - capture reset during a byte transfer
     - the transfer goes on
   * - byte port
     - ``out_ready`` low at byte 445
     - byte 445 stays on the pins, and its slot stays full until it is
       transferred. Byte 0 of the next frame follows only after that.
   * - byte port
     - ``out_ready`` held low while both slots are full
     - the next decoded frame waits for a slot and ``frame_cycles`` grows.
       If capture reaches that frame's first sample first, the frame is
       abandoned as a capture overflow and the chip acquires again.
   * - byte port
     - ``out_ready`` high while ``out_valid`` is low
     - no transfer. The next byte appears when it is ready.
   * - sample word
     - capture overwrites the first sample of the frame in process
     - counted as an overflow. The frame is abandoned, lock drops, frames
       already in the output memory are still sent and acquisition starts
       from the capture write position.
   * - sample FIFO
     - a sample arrives while the FIFO is full
     - the sample is dropped and counted as an overflow, with the effects
       above
   * - sample FIFO
     - a sample arrives while the FIFO is full and a datapath reset is held
     - the sample is dropped, ``status[2]`` rises and ``OVERFLOW_COUNT``
       counts the event. Release 1.0 did not count an overflow that met a
       datapath reset.
   * - sample macro
     - capture write and carrier read in one cycle
     - the write goes first. A read of the same macro follows one cycle
       later, and a read of another macro goes in the same cycle.
   * - ``u_soft``
     - carrier write and Viterbi read in one cycle
     - the write goes first and the read waits a cycle
   * - ``u_surv0``, ``u_surv1``
     - decision write and traceback read on one bank in one cycle
     - the write goes first and the read waits a cycle
   * - ``u_known``
     - re-encoder write and carrier read
     - never at once, since re-encoding ends before pass two starts
   * - ``u_cw``
     - port A and port B on one address
     - never happens, since the scheduler works on one region with one
       port
   * - ``u_out``
     - frame write and port read
     - on different slots, since a slot is written only when empty
   * - ``u_out``
     - frame write and the port's prefetch in one cycle
     - the write goes first and the prefetch waits a cycle
   * - every macro
     - BIST and functional access
     - the datapath and capture are held in their soft resets while the
       BIST runs
   * - ``bist_en``
     - raised while frames are decoded
     - lock drops, the frame in process, the output memory and the frame
       on the port are lost and ``status[2]`` clears. The ring keeps
       working, and ``CONTROL`` and the counters keep their values.
   * - ``bist_en``
     - falls before ``bist_done``
     - the running group finishes, then the soft resets release.
       ``BIST_RESULT`` holds the new result of each port that ran and the
       older one of each port that did not. ``bist_done`` and ``bist_fail``
       rise only when ``bist_en``, after its two-stage synchroniser, is
       still high as the last group ends. Otherwise they stay low.
   * - ``bist_en``
     - ring write to ``CONTROL`` during the BIST
     - the register changes, and a soft reset that it sets stays in force
       after the BIST has ended
   * - ``rst_n``
     - during a BIST run
     - the BIST stops, its results clear and the running group's
       ``BIST_EN`` drops. The macros of that group may be selected around
       that change of ``BIST_EN``, so their contents are undefined.
       Memories are treated as empty after ``rst_n`` in any case.
   * - ``rst_n``
     - during a ring access
     - the access is lost and ``ring_sdo`` is 0
   * - ``test_mode``
     - changed while ``rst_n`` is high
     - not allowed. The clock muxes switch in mid-cycle and the registers'
       contents are lost.
   * - ``test_mode``
     - capture reset in test mode
     - the sample side does not take it
   * - ``scan_en``
     - 1 while ``test_mode`` is 0
     - not allowed. The functional clocks shift the chains.
