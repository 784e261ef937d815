Decoder polarity and slips
==========================

Release 2.0's decoder, which it shares with releases 1.0 to 1.2, sent some
frames unflagged as the complement of their data. The complement of an RS
codeword is also a codeword, so a decode that succeeds says nothing about
polarity, and four places of the design trusted it:

- the bytes took the start marker's polarity alone, and the majority of its
  bits when it was not found;
- the end marker was used only when both markers were found, and only pass
  one repaired a slip;
- the output choice took pass two's codeword whenever pass two corrected it,
  whatever pass two's markers said and whatever pass one held;
- the complement check fired only on corrections of exactly ``0xFF`` in both
  bytes of a codeword next to each marker, so a complement that started one
  or two bytes from a marker passed, and genuine ``0xFF`` errors there
  inverted or flagged a correctable frame.

The slip locator scored a byte by the best path metric's growth plus its
excess over the steps' smallest branch metrics. Without noise, quantisation
with a frequency offset moves the soft values of one polarity between 1 and
2 (5 and 6) over a frame, which moves the growth by up to 16 a byte, more
than an abrupt slip adds, so the peak landed far from the slip.

Release 2.1 (``eco/release-2.1.patch``) takes each pass's polarity from both
markers, repairs slips in both passes, fires the complement rule on
corrections of symbols 0 and 254 next to both markers, or next to either
after a repair, takes no codeword from a pass whose
polarity is open or whose rule fired, and takes no codeword that the two
passes hold as complements. Nothing is inverted in place. The slip score is
five times the excess plus a weight for each soft value by its distance from
the nearer end (specification, Viterbi decoder and RS decoder).

Cases
-----

The reference model writes five new cases and a second expectation of
``slip_edges`` (``python3 model/make_cases.py tests/cases``). The chip bench
of the 2.1 sources runs them inside its ``polarity``, ``slip`` and
``flagged`` runs. ``make compact-decoder-case`` runs those three on release
2.0's RTL and on release 2.1's, each with the 2.1 bench:

.. list-table::
   :header-rows: 1

   * - case
     - what it holds
     - release 2.0's RTL
     - release 2.1's RTL
   * - ``turn_markers``
     - no noise; pi turns inside data byte 1 and, two frames later, byte 2,
       each with the next marker sent with 5 bit errors
     - frames 2 and 4 unflagged as their complement
     - 2 and 4 flagged, 3 exact
   * - ``turn_ends``
     - no noise, 5e-5 rad a symbol; turns inside data byte 0 of one frame
       and byte 508 of the next, both markers intact
     - frames 2 and 3 unflagged as their complement
     - 2 and 3 flagged, 4 exact
   * - ``lowsnr_polarity``
     - amplitude 17.3 LSB, noise 14 LSB; start markers not found
     - frames 3 and 4 unflagged as their complement
     - 3 flagged, 2 and 4 exact
   * - ``edge_bytes``
     - no noise; ``0xFF`` errors in A0, A1, A253, A254, B0, B1, B253 and
       B254, then next to the end marker only, then in A0 and A1 alone
     - frame 2 unflagged as its complement, 3 and 4 flagged
     - 2 flagged, 3 and 4 exact
   * - ``slip_clean``
     - no noise, 5e-5 rad a symbol; abrupt turns in data bytes 138, 212,
       323, 434 and 471 of five frames
     - four of the five flagged
     - all five exact
   * - ``slip_edges``
     - Es/N0 3 dB; jumps after data byte 10 and before byte 500
     - frame 2 exact, inverted in place
     - frame 2 flagged

The target's output on the build of commit ``55bad95``::

    decoder case, 2.0 rtl, polarity: fails as expected, on turn_ends turn_markers (12 lines)
    decoder case, 2.1 rtl, polarity: passes as expected
    decoder case, 2.0 rtl, slip: fails as expected, on slip_clean slip_edges (13 lines)
    decoder case, 2.1 rtl, slip: passes as expected
    decoder case, 2.0 rtl, flagged: fails as expected, on edge_bytes lowsnr_polarity (12 lines)
    decoder case, 2.1 rtl, flagged: passes as expected

With release 2.1's RTL on both sides it fails, as it must. The unit benches
``rs_tb`` (127 checks, the complement rule, genuine edge errors, an open
polarity and complements between the regions among them) and
``viterbi_tb`` (11 turns without noise) pass on the 2.1 sources (``make
compact-unit``); the new ``viterbi_tb`` case fails on release 2.0's
``viterbi_slip`` with turns at data bytes 12, 138, 212, 434 and 471 placed
at bytes 47, 4, 7, 25 and 4 (seed 1), and catches it on 29 of 30 seeds.

The turn of ``turn_markers`` is placed inside a data byte and the five
marker bit errors stay out of the marker's last six bits, since errors there
change how the decoder ends the pass. ``turn_ends`` needs the frequency
offset: without it both the model and the RTL placed the turn in byte 508
right. The slip of ``turn_ends``' first frame lands at data byte 18 on
release 2.0, not at the far end of the frame.

Slip score
----------

The score was chosen from about 500 weightings on two sets of seeds and
measured on a third (seeds 2001 to 2060), 660 slips a channel, one abrupt
turn a frame at random bytes. Each cell gives the slips placed within four
bytes, then the frames exact after the repair. The study ran the model's
bit-true carrier loop and Viterbi decoder in Python, outside the project's
scripts.

.. list-table::
   :header-rows: 1

   * - channel
     - growth plus excess (release 2.0)
     - excess alone
     - release 2.1
   * - no noise, 5e-5 rad a symbol
     - 508 / 517
     - 660 / 660
     - 660 / 660
   * - no noise, 3.1e-4 and 6.3e-4 rad a symbol
     - 531 / 533, 571 / 579
     - 660 / 660
     - 660 / 660
   * - noise 0.6 to 4 LSB
     - 660 / 660
     - 660 / 660
     - 660 / 660
   * - Es/N0 3 dB
     - 622 / 627
     - 658 / 658
     - 615 / 622
   * - Es/N0 -0.5 dB
     - 82 / 138
     - 254 / 291
     - 75 / 135
   * - slip over 128 symbols, -0.5 dB
     - 651 / 651
     - 30 / 77
     - 643 / 644
   * - slip over 64 symbols, -0.5 dB
     - 391 / 421
     - 48 / 100
     - 386 / 413

The excess alone places abrupt slips best but loses slow ones, so it was
not taken. At 8.5 LSB, where soft values 2 and 3 alternate, release 2.1
places 166 of 660 against 187, far below the 16 LSB that the loop holds.

Low SNR
-------

With the 2.1 rules the model sent no unflagged frame with wrong bytes in 35
streams of 12 frames at amplitudes 16.7 to 17.3 LSB and noise 13.7 to 14.6
LSB (seeds 180 to 199 and 1795 to 1809), where about a third of the frames
are flagged. This is a model run outside the project's scripts. Under the
earlier rules the model takes an unfound start marker as upright, where the
RTL takes the majority of its bits, so the earlier model never showed the
low-SNR complements that the RTL sent. The earlier rules stay in the model
for the cases of releases 1.0 to 2.0, which they write byte for byte.

Release 2.2
-----------

Release 2.1 still sent frames unflagged as their complement in two kinds of
case, each at a marker.

- A turn that stays, inside data byte 1 or 2, with the end marker sent with
  5 bit errors, one of them among its last six bits. The pass-end traceback
  started from a marker state, which that error makes wrong, so the decoded
  end marker lay 10 or 11 bits from the other polarity, beyond the 8 bits
  within which an unfound end marker counted against the start marker.
- A turn and a return, one of them exactly at a marker. The decode has
  corrections next to the other marker only, and the rule without a repair
  needed both. The output copy took a codeword from a pass whose rule did
  not fire, whatever the other pass's rule did.

The first draft of release 2.2 fired the rule on corrections next to one
marker only where the other marker was not decoded exactly. The model's
search then found that with the loop locked upright a turn inside data byte
8 and a return at the end marker leave both markers exact and corrections
next to the start marker only (``turn_return`` frames 3, 7 and 9 at 0 rad),
and that a turn right after the start marker with a return right at the end
marker can leave no correction at all, only the start marker's last six
bits decoded turned (``turn_both`` frame 8). Release 2.2
(``eco/release-2.2.patch``) therefore:

- starts the pass-end traceback from the best state where its metric is
  smaller than the better marker state's;
- counts an unfound end marker against the start marker unless it leans to
  the start marker's polarity;
- leaves a pass open when its start marker differs from one polarity in
  exactly its last six bits;
- fires the complement rule on a correction of symbol 0 or 254 of either
  codeword, with or without a repair;
- takes no codeword from either pass when the rule fired in one.

``frame_cycles`` stays 136,864. Genuine errors in those four bytes now flag
the frame. Model runs of 199 frames (``measure.py --frames 200``, 1e-4 cycles
a symbol) flag these frames, with no frame wrong and unflagged under either
set of rules:

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - release 2.1's rules
     - release 2.2's rules
   * - 3
     - 0
     - 0
   * - 1
     - 0
     - 1
   * - -0.5
     - 0
     - 8
   * - -1
     - 1
     - 17
   * - -1.25
     - 10
     - 33

Three cases are new, and ``edge_bytes`` now expects frames 3 and 4
flagged. The chip bench of the 2.2 sources runs ``turn_end_errors`` in its
``polarity`` run, ``turn_return`` and ``turn_both`` in its ``slip`` run, and
``end_markers`` in its ``flagged`` run:

.. list-table::
   :header-rows: 1

   * - case
     - what it holds
     - release 2.1's RTL
     - release 2.2's RTL
   * - ``turn_end_errors``
     - no noise; turns that stay inside data byte 1 or 2 of five frames,
       each followed by an end marker with 5 bit errors, one or more among
       its last six bits
     - frames 2, 4 and 6 unflagged as their complement
     - every turned frame flagged, the others exact
   * - ``turn_return``
     - no noise, 0 rad; a turn at data bit 0 and a return inside data byte
       502 (even frames), or a turn inside data byte 8 and a return at the
       end marker (odd frames)
     - frames 2, 3, 7 and 9 unflagged as their complement
     - all ten flagged
   * - ``turn_both``
     - no noise, 0 rad; a turn at data bit 0 and a return at the end marker
       in each of frames 2 to 9
     - frames 3, 4, 5 and 8 unflagged as their complement
     - all eight flagged
   * - ``end_markers``
     - no noise; a repaired turn before an end marker with bit 26 in error,
       and end markers with 16 and 20 bit errors
     - frame 2 flagged, frames 3 and 5 exact
     - frame 2 exact, 3 to 6 flagged
   * - ``edge_bytes``
     - as above
     - frames 3 and 4 exact
     - frames 2 to 4 flagged

The target's output on the build of commit ``15a9891``::

    decoder case, 2.1 rtl, polarity: fails as expected, on turn_end_errors (8 lines)
    decoder case, 2.2 rtl, polarity: passes as expected
    decoder case, 2.1 rtl, slip: fails as expected, on turn_both turn_return (20 lines)
    decoder case, 2.2 rtl, slip: passes as expected
    decoder case, 2.1 rtl, flagged: fails as expected, on edge_bytes end_markers (10 lines)
    decoder case, 2.2 rtl, flagged: passes as expected

The model run with the first draft's rule sends ``turn_return`` frames 3, 7
and 9 and ``edge_bytes`` frames 3 and 4 unflagged, and without the turned
start marker rule it sends ``turn_both`` frame 8 unflagged as its
complement. ``rs_tb`` (136 checks) checks the rule at each of the four bytes
and that A1, B1 and A253 do not fire it; ``viterbi_tb`` decodes end markers
with errors at bits 1, 9, 14, 24 and 26, upright and inverted, and at bit 29
with exactly the errors sent, where release 2.1's decoder adds 7, 5 and 1
bits.

Not covered
-----------

- Genuine errors in symbol 0 or symbol 254 of either codeword flag the
  frame (table above).
- A frame whose start marker is not found and whose bits lie nearer the
  other polarity than the end marker's is flagged, though its bytes could be
  inverted and decoded.
- A start marker with exactly its last six bits in error leaves the pass
  open, though noise alone could put them there. No model run has shown it.
- The mutant of the slip window's bit 9 held at 1 survives the chip bench.
  It adds 512 to every window whose bit 9 is clear, so it matters only where
  a window scores 512 or more; no run of the chip bench shows it at the pins.
- A codeword B that both passes took as each other's complement is flagged,
  but pass two's copy still counts as a known tail for the next frame's
  first six bits, since the tail follows the region that the copy reads.
  Found by reading the RTL; no case exercises it.
- The cases place turns at symbol boundaries without noise. Turns with noise
  at the markers were run only in the model's low-SNR streams of release
  2.1 above.

Release 2.3
-----------

Release 2.2 still sent frames unflagged as their complement after a pi turn
at data bit 0 or 6 and a return at bit 0 or 6 of the end marker, both
markers intact. Across an abrupt turn the decode keeps one of two paths of
equal metric, inverted from the turn on or from six bits before it, and the
choice follows the data and the soft values. Where both paths end the
inversion at a marker's edge, the start marker decodes exact or 1 to 2 bits
off and the end marker exact or 5 to 8 bits off, both on the start marker's
side, and RS decodes both codewords to their complements without a single
correction. Nothing that release 2.2 reads is left: no correction of A0,
B0, A254 or B254, and a start marker turned in other bits than exactly its
last six.

The decode does leave a trace. On a clean channel the best metric's excess
over the floor grows by exactly 18 after an abrupt turn, 3 at a time at bits
t + 1, t + 7, t + 9, t + 11, t + 16 and t + 20, on either path (the model's
trellis over 400 random frames, turn at bit 100, soft values 2 and 5: the
same steps in every frame). More confident soft values leave more: in
``viterbi_tb``'s passes on its quantised channel without noise, the windows
after a turn read 18 to 30. Release 2.3 (``eco/release-2.3.patch``):

- sums the excess alone over frame bytes 2 and 3, 4 to 7 and 514 to 517 in
  ``viterbi_slip``, each sum stopping at 31;
- shows a turn at the start marker when bytes 4 to 7 reach 18 after an exact
  start marker, else bytes 2 to 7, and at the end marker when bytes 514 to
  517 reach 18 after an exact end marker, else 9, since the pass ends with
  the end marker and cuts a late turn's excess short;
- leaves a pass open, and takes no codeword from either pass, when both
  markers show a turn, or the end marker shows one after a slip repaired
  from data byte 0;
- drops release 2.2's rule for a start marker turned in exactly its last six
  bits, which the traces cover.

The rule for a repair from data byte 0 came from the model's sweep of 1,024
frames, each with a turn drawn from frame bit 8 to 47 and a return from bit
4,100 to 4,143, without noise: with both markers' traces alone, three frames
left as complements. In each, the previous frame's return at its end
marker's last bit and this frame's turn at data bit 1 leave two upright bits
between an inverted start marker and inverted data, which shows only 12 of
excess, and the slip score places the slip at data byte 0, so the repair
inverts every data byte. With the rule, all 1,024 frames leave exact or
flagged, as do 256 frames each at amplitudes 12 and 21 and at 1.7 rad with
8e-6 cycles a symbol. The model's rules of release 2.2 send 12 of 128
frames unflagged as their complement with the turn at bits 26 to 39 and the
return at bits 4,110 to 4,121.

``frame_cycles`` stays 136,864, since the sums run as the trellis advances.
The traces flag more frames at low SNR, where noise raises the excess next
to both markers. Model runs of 199 frames (``measure.py --frames 200``, 1e-4
cycles a symbol) flag these frames, with no frame wrong and unflagged under
either set of rules:

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - release 2.2's rules
     - release 2.3's rules
   * - 3
     - 0
     - 0
   * - 1
     - 1
     - 1
   * - -0.5
     - 8
     - 9
   * - -1
     - 17
     - 20
   * - -1.25
     - 33
     - 43

The start window after an exact marker is bytes 4 to 7, not 2 to 7: with
bytes 2 to 7 in every case the model flagged 12, 32 and 55 frames at -0.5,
-1 and -1.25 dB.

Two cases are new. ``turn_near`` holds a turn at data bit 0 or 6 and a return at
bit 0 or 6 of the end marker in each of frames 2 to 11, the four places in
turn, with 1.5 LSB of noise (Es/N0 17.5 dB, no bit error). Without any noise
the soft values around a return inside the end marker are the same in every
frame, since the bits there are the marker's own, and the decoder keeps the
same path at bit 6 every time (the model, 40 streams of 10 frames). With the
noise both paths occur at each of the four places, which the model's case
check reads from pass one's bits. ``return_turn`` holds the frames of the
model's sweep that needed the rule on a repair from data byte 0, as three
pairs of frames without noise. The chip bench of the 2.3 sources runs
``turn_near`` in its ``polarity`` run and ``return_turn`` in its ``slip``
run:

.. list-table::
   :header-rows: 1

   * - case
     - what it holds
     - release 2.2's RTL
     - release 2.3's RTL
   * - ``turn_near``
     - turns at data bits 0 and 6, returns at end marker bits 0 and 6, 1.5
       LSB of noise
     - frames 2, 3, 7, 8 and 11 unflagged as their complement (model)
     - all ten flagged
   * - ``return_turn``
     - a turn that stays and a return at the end marker's last bit in frames
       2, 4 and 6, then a turn at data bit 1 and a return at end marker bit
       1 in frames 3, 5 and 7, no noise
     - frames 3, 5 and 7 unflagged as their complement (model)
     - frames 2, 4 and 6 exact, 3, 5 and 7 flagged

The earlier cases keep their frames and expectations. Their expect files
name release 2.3's rules and mark the passes that 2.3 leaves open.

Release 2.4
-----------

Release 2.3 still sent frames unflagged as their complement after a pi turn
next to the start marker and a return next to the end marker, both markers
intact, wherever the turn's trace stayed below 18. Each symbol that the best
path decodes against its sign adds ``|7 - 2s|`` to the excess, so the figure
of 18, the excess of an abrupt turn at soft values 2 and 5, misses three
kinds of turn:

- a slow turn passes its quarter turn where the soft values lie near the
  middle, and spreads a smaller excess;
- with ``soft_shift`` 12 every soft value is 3 or 4, and an abrupt turn
  leaves 6 at each marker;
- light noise moves a trace either way, and the veto needs a turn at both
  markers.

In each such frame the markers decide the polarity, and RS takes both
codewords as their complements without a correction. Without a decision
error, though, the excess comes only from turns, so the excess of the whole
pass is the turns' own. Release 2.4 (``eco/release-2.4.patch``):

- sums the excess over all 518 bytes of the pass in ``viterbi_slip``,
  stopping at 1,023 (10 flops);
- shows a turn at a marker also when its trace a byte exceeds four times the
  pass's excess a byte, that is, when 32 times a four-byte trace, or 64
  times the six-byte trace over 3, exceeds the pass's sum;
- keeps release 2.3's fixed figures, 18 and 9, and every other rule.

The model's sweeps follow the recipe of the fault: streams of 20 frames of
random data, frames 3, 5, ... 17 each with a turn near the start marker and
a return near the end marker and the frames between without a turn, one
turned frame in three with both at data bit and end-marker bit 0 or 6.
Streams are drawn from seeds 5,000 to 5,095 (``sweep`` of the model's
``receiver.receive`` with each set of rules; the script is not part of the
repository). Frames sent unflagged with wrong bytes, all of them complements,
of 768 turned frames:

.. list-table::
   :header-rows: 1

   * - turns
     - release 2.3's rules
     - release 2.4's rules
   * - slow, 8 to 32 symbols each, data bit -2 to 7, end-marker bit -7 to 7,
       16 LSB, no noise
     - 65
     - 0
   * - abrupt, 12 to 20 LSB, 1 to 2.5 LSB of noise
     - 2
     - 0
   * - abrupt, ``soft_shift`` 12, 16 LSB, no noise
     - 20
     - 0
   * - abrupt or 2 to 32 symbols, ``soft_shift`` 0 to 15, 6 to 30 LSB, noise
       up to a fifth of the amplitude in 7 streams of 10, frequency offsets
       up to 2e-4 cycles a symbol, random phase
     - 17
     - 0
   * - slow, 8 to 32 symbols each, 16 LSB, Es/N0 3 to 10 dB
     - 58
     - 1
   * - abrupt, 16 LSB, Es/N0 -1.25 to 2 dB
     - 8
     - 7

No frame without a turn was flagged in the first four rows under either
set of rules. In the last two rows, where decisions err, release 2.4
flagged 9 and 34 of the 1,056 frames without a turn, and release 2.3 0 and
34. The one frame of the fifth row lay at Es/N0 3.2 dB (7.9 LSB of noise),
with a turn over 20 symbols at data bit 0 and a return over 24 at
end-marker bit 0. A relative rule alone, without the fixed figures, was
tried first: on the streams of the last row drawn from seeds 1,000 to 1,095
it left 42 frames unflagged as complements, against 12 under release 2.3's
rules and 10 under release 2.4's, since noise there raises the pass's excess
and with it the bar. So the fixed figures stay.

``frame_cycles`` stays 136,864, since the sum runs as the trellis advances.
Model runs of 199 frames (``measure.py --frames 200 --rules 2.4``, 1e-4
cycles a symbol) flag 0, 1, 9, 20 and 43 frames at 3, 1, -0.5, -1 and -1.25
dB, the same as release 2.3's rules, with no frame wrong and unflagged.

Three cases are new, each of 9 frames with a turned frame in frames 2, 4, 6
and 8 and drawn from its seed as in the sweeps. The chip bench of the 2.4
sources reads ``LOOP_GAIN`` from each case's expect file, runs
``slow_turns`` in its ``polarity`` run and ``noisy_turns`` and
``soft_turns`` in its ``slip`` run:

.. list-table::
   :header-rows: 1

   * - case
     - what it holds
     - release 2.3's RTL
     - release 2.4's RTL
   * - ``slow_turns``
     - turns over 11 to 31 symbols at data bits -2 to 1, returns over 9 to
       30 symbols at end-marker bits 2 to 7, no noise
     - frames 6 and 8 unflagged as their complement
     - all four flagged
   * - ``noisy_turns``
     - abrupt turns at data bits -1 to 6 and returns at end-marker bits 0
       to 7, amplitude 13 with 2 LSB of noise
     - frame 8 unflagged as its complement
     - all four flagged
   * - ``soft_turns``
     - abrupt turns at data bits -1 to 4 and returns at end-marker bits 0
       to 5, ``soft_shift`` 12, no noise
     - frames 4 and 6 unflagged as their complement
     - all four flagged

The earlier cases keep their frames and expectations, which release 2.4's
rules do not change. Their expect files name release 2.4's rules.

Release 2.5
-----------

Release 2.4 flagged frames that decode exact. On a clean channel at 16 LSB,
one sample sent against its sign in data bits 8 to 23 and one in end-marker
bits 4 to 18 leave the whole pass an excess of 6 to 8, the excess of those
two symbols. With nothing else in the pass, 32 times the three or five of
each trace stands above it, so both markers show a turn, the pass is left
open and the frame is flagged, though RS has nothing to correct. Each
channel symbol against its sign adds ``|7 - 2s|`` to the excess as a turn's
symbols do, so release 2.4's premise that the excess of a pass without a
decision error is its turns' own did not hold.

What tells them apart is how many symbols the decoded bits put against their
sign. A turn's crossing puts six on a clean channel: in an exploratory run
of the first three rows' recipes below, 32 streams each with the model's
count over frame bits 8 to 63 and 4,088 to 4,143 printed by a script
outside the repository, every turned pass counted six or more in each
window, the abrupt turns six and the slow turns six to nine, and with noise
up to a fifth of the amplitude five or more. At Es/N0 3 to 10 dB two passes
counted three at the start marker. A channel error that the code corrects
puts one. Release 2.5 (``eco/release-2.5.patch``):

- keeps the received signs of frame bytes 1 to 7 and 511 to 517 in one
  shift register of 56 steps that both windows share, re-encodes the
  decoded bits as they leave the traceback and counts the symbols against
  their sign in each window, stopping at 7 (137 flops in all);
- lets the relative rule of every trace show a turn only where its window
  counts at least four, a crossing's six less two, and keeps the fixed
  figures 18 and 9;
- moves the symbol fetch to shift group 1, with the add-compare-select
  array that it feeds, and the best-state search to group 3, so that the
  four groups again hold equal register counts within 10%.

The counts run as the decoded bits leave, so ``frame_cycles`` stays
136,864. The count windows reach two or three bytes further from the data
than the traces, since the excess of a crossing's symbols shows in the best
metric up to 20 bits after them: in the sweeps a return's first symbol
against its sign lay as early as end-marker bit -17.

The sweeps follow release 2.4's recipe, with streams drawn from seeds 5,000
to 5,095 by ``python3 model/sweep.py --jobs 6`` (the model of commit
``17e231d``), and two rows of channel errors: in each of frames 3, 5, ...
17 one symbol against its sign in data bits 8 to 23 and one in end-marker
bits 4 to 18, and in each frame between one such symbol next to one marker.
Turned frames sent unflagged with wrong bytes, and frames without a turn
flagged, of 768 turned frames and 1,056 others (1,824 frames without a turn
in the channel-error rows):

.. list-table::
   :header-rows: 1

   * - streams
     - 2.3: wrong
     - 2.3: flagged
     - 2.4: wrong
     - 2.4: flagged
     - 2.5: wrong
     - 2.5: flagged
   * - slow turns, 8 to 32 symbols, data bit -2 to 7, end-marker bit -7 to
       7, 16 LSB, no noise
     - 78
     - 0
     - 0
     - 1
     - 0
     - 0
   * - abrupt, 12 to 20 LSB, 1 to 2.5 LSB of noise
     - 5
     - 0
     - 0
     - 0
     - 0
     - 0
   * - abrupt, ``soft_shift`` 12, 16 LSB, no noise
     - 86
     - 0
     - 0
     - 0
     - 0
     - 0
   * - abrupt or 2 to 32 symbols, ``soft_shift`` 0 to 15, 6 to 30 LSB,
       noise up to a fifth of the amplitude in 7 streams of 10, frequency
       offsets up to 2e-4 cycles a symbol, random phase
     - 4
     - 0
     - 0
     - 2
     - 0
     - 0
   * - slow turns, 8 to 32 symbols, 16 LSB, Es/N0 3 to 10 dB
     - 82
     - 0
     - 1
     - 13
     - 1
     - 0
   * - abrupt, 16 LSB, Es/N0 -1.25 to 2 dB (765 turned frames and 1,052
       others, since lock was lost in some streams)
     - 15
     - 55
     - 15
     - 55
     - 15
     - 55
   * - channel errors, 16 LSB, no noise
     - 0
     - 0
     - 0
     - 768
     - 0
     - 0
   * - channel errors, ``soft_shift`` 0 to 15, 6 to 30 LSB, no noise
     - 0
     - 0
     - 0
     - 768
     - 0
     - 0

No frame without a turn was sent with wrong bytes under any of the rules.
Release 2.4 flagged every frame that held a pair of channel errors and 16
frames without a turn in the turn rows; release 2.5 flags none of them and
leaves as many turned frames wrong as release 2.4, the one in the fifth row
at Es/N0 3.1 dB (seed 5,059). The figures differ from those under Release 2.4 above,
whose streams came from a script outside the repository with other draws
from the same seeds. In the last turn row the fixed figures decide, as
under release 2.3's rules.

One case is new. ``channel_errors`` holds 7 frames on a clean channel with
samples against their sign next to the markers (case notes). The chip bench
of the 2.5 sources runs it at the end of its ``polarity`` run:

.. list-table::
   :header-rows: 1

   * - case
     - what it holds
     - release 2.4's RTL
     - release 2.5's RTL
   * - ``channel_errors``
     - a sample against its sign in data bits 8 to 23 and one in end-marker
       bits 4 to 18 in frames 2, 4 and 6, one next to one marker in frames 3
       and 5, no noise
     - frames 2, 4 and 6 flagged
     - all six exact

``viterbi_tb`` counts the symbols against their sign of the decoded bytes
in its reference and checks each trace against it. Its new passes with one
wrong symbol next to each marker and with counts of 3, 4 and 8 in both
windows, after exact markers and after markers with errors, fail on release
2.4's RTL in 6 checks and pass on release 2.5's, and the earlier margin and
ceiling passes now hold four wrong symbols in each count window.

Model runs of 199 frames (``measure.py --frames 200 --rules 2.5``, 1e-4
cycles a symbol, one run for each figure) flag 0, 1, 9, 20 and 43 frames at
3, 1, -0.5, -1 and -1.25 dB, the same as release 2.4's rules, with no frame
wrong and unflagged.
