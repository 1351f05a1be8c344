Heliodor-PCC interface
======================

Heliodor-PCC histograms photon timestamps from four TDC lanes, corrects each
histogram for pile-up by the Coates method, and correlates it with the laser
code. This note gives what is seen at the ports and in the records, fully
enough to verify the block from. The top level is ``pcc_top``. It holds four
copies of the partition ``pcc_part`` (``u_part0`` to ``u_part3``), and lane
``N`` feeds partition ``N``.

This note describes release 1.2, which is release 1.1 with the lane mask
(section Lane mask). Release 1.1 has no ``LANE_MASK`` command and counts
opcode 0x7 as an opcode error. Every other rule of this note holds for both
releases.

All times in cycles are ``core_clk`` cycles unless stated otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - use
   * - ``core_clk``
     - 8.51 ns (117.5 MHz)
     - every register outside the lane capture and FIFO write sides
   * - ``rx_clk0`` to ``rx_clk3``
     - 10 ns (100 MHz), the lane rules of this note hold at this period, and
       other periods are not supported
     - lane ``N`` capture and FIFO write side, asynchronous to ``core_clk``
       and to each other
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - every register while ``test_mode`` is high (scan shift)

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n`` (low)
     - every ``core_clk`` register, both sides of all four lane FIFOs, the
       result ring pointers and the command queue
     - 200 ns, with ``core_clk`` and every ``rx_clkN`` running
   * - ``rx_rst_nN`` (low)
     - lane ``N`` capture registers and both sides of its FIFO
     - 200 ns, with ``core_clk`` and ``rx_clkN`` running

Both resets may be asserted at any time. Assertion takes effect without a
clock, and release is synchronized in each clock.

* While ``core_rst_n`` is low, ``cmd_ready`` and ``res_valid`` are low and
  every lane word is dropped.
* After ``core_rst_n`` is released, every partition clears its four histogram
  macros (512 cycles). ``cmd_ready`` stays low and lane words are dropped until
  that clear is done. ``cmd_ready`` then rises between 512 and 600 cycles after
  the first rising edge of ``core_clk`` after the release. Words captured up to
  512 cycles after the release are dropped, and words captured more than 600
  cycles and 200 ns after it are counted.
* A core reset ends the result stream at once. A record that was being sent is
  cut without ``res_last``, the ring is emptied, and the first beat after the
  reset is the first beat of a new record.
* While ``rx_rst_nN`` is low, lane ``N`` words are dropped, and other lanes,
  the command stream and the result stream go on. Words captured within
  40 ns before ``rx_rst_nN`` falls may be dropped, and earlier words are
  counted. The lane mask stays as it is. The lane's core side is cleared
  synchronously in ``core_clk`` after the reset is seen there, and the write
  pointer is cleared only once the core side has acknowledged. The minimum
  length covers this handshake.
* Lane words captured within 200 ns after the release of ``rx_rst_nN`` may be
  dropped. Later words are counted.
* SRAM contents are never assumed after a reset.

In scan shift (``test_mode`` high) every register is clocked by ``scan_clk``,
every reset synchronizer passes its reset pin straight through, and the tester
holds ``core_rst_n`` and every ``rx_rst_nN`` high. Resets, ``scan_en`` and
``test_mode`` are never registered.

Top-level ports
---------------

North edge, west to east:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``scan_in``
     - in
     - 14
     - scan chain inputs (chain 2q and 2q+1 in partition q, 8 and 9 the top's
       ``core_clk`` registers, 10 + N lane N)
   * - ``scan_out``
     - out
     - 14
     - scan chain outputs, held low until scan insertion
   * - ``cmd_valid``
     - in
     - 1
     - command word valid
   * - ``cmd_ready``
     - out
     - 1
     - command word accepted when high with ``cmd_valid``; driven by a register
   * - ``cmd_data``
     - in
     - 32
     - command word
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous core reset, low active
   * - ``res_valid``
     - out
     - 1
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - result beat taken when high with ``res_valid``
   * - ``res_data``
     - out
     - 32
     - result beat
   * - ``res_last``
     - out
     - 1
     - last beat of a record
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` at every clock root and bypasses reset
       synchronizers

South edge, lane 0 at the west, for each ``N`` from 0 to 3:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rx_clkN``
     - in
     - 1
     - lane clock, forwarded with the lane
   * - ``rx_rst_nN``
     - in
     - 1
     - asynchronous lane reset, low active
   * - ``laneN_valid``
     - in
     - 1
     - lane word valid, sampled at the rising edge of ``rx_clkN``
   * - ``laneN_data``
     - in
     - 12
     - lane word

Each lane delivers at most one word per ``rx_clkN`` cycle, with no
backpressure. Valid and data are stable from 2.2 ns before to 2.2 ns after each
rising edge of ``rx_clkN`` at the pins.

Lane word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11
     - parity: the 12 bits of the word have odd parity
   * - 10:8
     - macro-pixel (0 to 7)
   * - 7:0
     - bin (0 to 255)

A word with even parity is counted in its lane's parity error count and is not
histogrammed. Every other word adds one count to bin ``bin`` of macro-pixel
``pixel`` in the partition of its lane, in the frame that is open when it
reaches the partition. Counts saturate at 65,535. In a frame that masks the
lane, its words do neither (section Lane mask). A word is counted exactly
once, or not at all if it was dropped by a reset, a full FIFO or the lane
mask.

Each lane has an 8-word FIFO into ``core_clk``. Its core side pops one word per
cycle, so it never fills while the lane keeps to one word per ``rx_clkN``
cycle. A word written into a full FIFO is dropped and sets the lane's overflow
flag, which stays set until ``core_rst_n``.

Command stream
--------------

A command is one 32-bit word. Bits 31:28 give the opcode, and the payload is in
the low bits. Payload bits above each field are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - payload
     - reset value
   * - 0x1
     - ``CODE``
     - 7:0 code word, chip k of the code is bit k
     - 0x00
   * - 0x2
     - ``OWN_SHIFT``
     - 2:0 the sensor's own cyclic shift of the code
     - 0
   * - 0x3
     - ``SHOTS``
     - 15:0 shots per frame, ``N``
     - 0
   * - 0x4
     - ``PEAK_THRESHOLD``
     - 18:0 least own-shift correlation for a peak
     - 0
   * - 0x5
     - ``FOREIGN_THRESHOLD``
     - 18:0 least foreign-shift correlation for a peak
     - 0
   * - 0x6
     - ``EXCLUSION``
     - 3:0 peak exclusion window ``W`` in bins
     - 0
   * - 0x7
     - ``LANE_MASK``
     - 3:0 lane mask, bit ``N`` set masks lane ``N`` (release 1.2)
     - 0
   * - 0x8
     - ``SHOT``
     - none, counts one shot in the open frame
     -
   * - 0x9
     - ``FRAME_END``
     - none, closes the open frame
     -

Every other opcode is counted in the open frame's opcode error count and is
dropped. Release 1.1 counts 0x7 among them.

Command words are taken in order. Each enters a two-entry queue, and
``cmd_ready`` comes straight from a register. A word is transferred in each
cycle in which ``cmd_valid`` and ``cmd_ready`` are both high.

* Configuration writes (opcodes 0x1 to 0x6) go to shadow registers. A write
  that comes before a ``FRAME_END`` on the stream is in that frame's snapshot,
  and a write after it is not, however close the two are.
* A ``LANE_MASK`` write goes to a shadow register of its own, which acts on
  the frame that the next ``FRAME_END`` opens, not on the one it closes
  (section Lane mask).
* A ``FRAME_END`` is accepted when it is at the head of the queue and every
  partition has drained the previous frame (or, after reset, finished its
  clear). Acceptance closes the frame, swaps the histogram banks of all four
  partitions in the same cycle, and takes a snapshot of the shadow registers,
  which the readout of that frame uses.
* A ``FRAME_END`` that is not accepted at once waits at the head of the queue,
  and every later word waits behind it. Two more words are taken into the
  queue behind a waiting marker before ``cmd_ready`` falls. ``cmd_ready`` is
  high again in the cycle after the marker is accepted. The header's wait
  field is the acceptance cycle minus the marker's first cycle on
  ``cmd_valid`` minus 2, so it includes cycles spent behind another marker.
  The wait counts no cycle before 2 cycles after the first rising edge of
  ``core_clk`` after the release of ``core_rst_n``, so a marker that is on
  ``cmd_valid`` through a core reset counts from there.
  A marker that is first on ``cmd_valid`` while another waits is accepted at
  least a drain after that one, so its wait field is always 2,047.
* End markers at least 2,064 cycles apart never wait. This least spacing is
  counted between the first cycles of the two markers on ``cmd_valid``. After
  a marker that waited, it counts from that marker's acceptance cycle minus 2.
  A waiting marker is accepted 2,060 cycles after the marker before it.
* When a ``FRAME_END`` does not wait, it is accepted 2 cycles after its first
  cycle on ``cmd_valid``.

Frames and the frame boundary
-----------------------------

A lane word whose capturing ``rx_clkN`` edge lies from 120 ns before to 60 ns
after the rising edge of ``core_clk`` at which an accepted ``FRAME_END`` is
first sampled on ``cmd_valid`` (for a marker that does not wait) may be
counted in either frame. A word captured earlier is counted in the closing
frame, and a word captured later in the next frame. For a marker that waits,
the window moves with its acceptance.

``SHOT`` markers are counted in the frame that is open when they are taken from
the queue. A configuration write is never seen by a frame that is being read
out.

Lane mask
---------

Firmware can switch a lane off over the command stream with ``LANE_MASK``,
without holding its ``rx_rst_nN``. The command exists from release 1.2.

* A ``LANE_MASK`` write goes to a shadow register. The mask in force is
  loaded from it in the acceptance cycle of the next ``FRAME_END``, and holds
  for the frame that this marker opens. A write that comes after a marker on
  the stream is not in force for the frame that the marker opens, however
  close the two are.
* A marker whose record the result ring drops for want of room (section
  Result ring) loads the mask in force all the same. The frame that it opens
  is masked as the shadow register gave, and that frame's own record shows
  it.
* The mask therefore changes only at a frame boundary. A lane word belongs to
  a frame by the rule of section Frames and the frame boundary, and the mask
  of that frame decides whether it counts, in the boundary window too. So a
  lane's words in one frame are either all counted or all dropped, and no
  word of a masked frame is ever counted in a later frame.
* A masked lane's words are captured, written into its FIFO and taken from
  it at the usual rate, then dropped before the partition. They are not
  histogrammed and not checked for parity, so the lane's parity count in
  that frame's header is 0.
* The overflow flag keeps its meaning. A word written into a full FIFO sets
  it whether the lane is masked or not.
* Records keep their format. A masked lane's partition sees no photon in that
  frame, and its pixel words are those of a frame in which the lane delivered
  no word.
* The shadow register and the mask in force are 0 after ``core_rst_n``, and
  only ``core_rst_n`` clears them. Payload bits 27:4 are ignored.

The mask in force stays 0 from a core reset until the first ``FRAME_END`` is
accepted, and ``cmd_ready`` rises only after the clear that follows the
reset, when the lanes already count. Frame 0 after every core reset therefore
counts every lane, in its histograms and in its parity counts. Firmware that
must keep a lane out from the start sends ``LANE_MASK`` and then
``FRAME_END``. Frame 0 is then closed with every lane counted, and frame 1 is
the first without the masked lane.

Histogram organisation
----------------------

Each partition holds two banks. A bank holds eight macro-pixels of 256 bins of
16 bits. It is two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, one for pixels
0 to 3 and one for pixels 4 to 7. Word address ``{pixel[1:0], bin[7:1]}``
holds bin ``2j`` in bits 15:0 and bin ``2j + 1`` in bits 31:16.

One bank counts the open frame while the other is read out and cleared. After
reset, bank A counts first. Every accepted ``FRAME_END`` swaps them.

Histogram increment and forwarding
----------------------------------

Each pixel half has its own engine, and each engine takes one photon per
cycle with no stall. Every photon costs one read and one masked write of its
word, with a fixed two cycles between them. Photons that meet on one word or
one bin are all counted:

* Same bin, or the other bin of the same word, at a distance of one or two
  cycles: the engine merges the photon into the newest of its last two writes
  that hit the same bank and word. The result is as if the photons had been
  applied one at a time, in order.
* A photon that meets a saturated bin leaves it at 65,535, and is not added to
  the pixel's total.
* A photon that enters one cycle before a swap counts in the closing frame,
  in its bank, and its count is in that frame's totals. A forwarding entry
  matches only its own bank, so photons on either side of a swap never merge.

Readout
-------

After a swap, the readout waits for the last write of the closing frame to
its bank, then reads that bank on port A and clears each word on port B one
cycle after its read. Pixels go in order 0 to 7, and each pixel from bin 255
down to bin 0, one bin per cycle, so the 2,048 bins leave in 2,048 consecutive
cycles. ``drain_done`` pulses when the bank has been read and cleared.

Pile-up correction
------------------

For macro-pixel ``p`` of a frame with shot count ``N`` and pixel total ``T``
(the sum of its stored counts), and with ``h[b]`` the count of bin ``b``:

* The survival count after bin 255 is ``S[256] = N - T``, a signed number.
  Walking down, ``S[b] = S[b + 1] + h[b]``. This equals ``N`` minus the counts
  of all bins below ``b``.
* The corrected bin ``c[b]`` is 0 where ``S[b] <= 0``. It is 65,535 where
  ``S[b] > 0`` and ``S[b + 1] <= 0``, the one bin in which survival falls to
  zero or below. Elsewhere it is ``L(S[b]) - L(S[b + 1])``.
* The pixel is flagged as exhausted when ``T >= N``.

``L(x)`` for ``1 <= x <= 65535`` is a base-2 logarithm with 11 fractional bits:

* ``e`` is the position of the leading one of ``x`` (0 to 15).
* ``m = x << (15 - e)``, a 16-bit value with bit 15 set, and ``f = m[14:0]``.
* ``i = f[14:9]`` and ``t = f[8:1]``.
* ``L(x) = 2048 e + T[i] + floor((T[i + 1] - T[i]) t / 256)``.
* ``T[k] = floor(2048 log2(1 + k / 64) + 0.5)`` for ``k`` from 0 to 64, so
  ``T[0] = 0`` and ``T[64] = 2048``.

``L`` never decreases, so every corrected bin lies from 0 to 32,767 or is
65,535. A survival count above 65,535 cannot arise from a consistent total,
and the log input then saturates at 65,535.

Correlation
-----------

The code has eight chips of eight bins. Chip ``k`` of cyclic shift ``s`` is
bit ``(k + s) mod 8`` of the code word. The correlation of shift ``s`` at lag
``b`` (0 to 255) is

``C[s][b] = sum of x[b + 8k] over the chips k (0 to 7) that are set in shift s``

where ``x[i] = c[i]`` for ``i <= 255`` and 0 beyond. Correlations are 19-bit
unsigned values, computed for the lags of a pixel from 255 down to 0.

The sensor's own shift is ``s0``. Foreign shift ``j`` (0 to 6) is shift
``(s0 + 1 + j) mod 8``, with relative shift ``j + 1``. Correlator 0 always
takes ``s0``. With ``PARALLEL_SHIFTS = P``, correlator ``i`` (1 to ``P - 1``)
takes foreign shift ``j = (p (P - 1) + i - 1) mod 7`` for pixel ``p`` of the
frame, so the foreign shifts that a pixel sees depend on ``P``, and over the
eight pixels every foreign shift is seen. The release has
``PARALLEL_SHIFTS = 2``, so correlator 1 takes foreign shift ``j = p mod 7``.

Peaks
-----

Own-shift peaks, over the lags ``b`` of one pixel with ``C[s0][b]`` at or
above the peak threshold:

* The first peak is the largest value. Of equal values the smaller lag wins.
* The second peak is the largest value at a lag ``b`` with ``|b - b1| > W``,
  where ``b1`` is the first peak's lag. Of equal values the smaller lag wins.
* A peak that does not exist is reported with valid low, and lag and value 0.

The foreign peak is the largest foreign correlation of the pixel at or above
the foreign threshold, over the shifts that the pixel sees. Of equal values the
smaller lag wins, then the smaller relative shift.

Records
-------

Results are sent as records, one for each accepted ``FRAME_END`` for which the
result ring had room at acceptance. A record is one header word and 64 pixel
words, of 64 bits each. The pixel word for pixel ``p`` of partition ``q`` is
word ``1 + 8 p + 2 q + w`` of the record, where ``w`` is 0 for the own-peak word
and 1 for the foreign word.

Each 64-bit word is sent as two beats, bits 31:0 first. A record is 130 beats,
and ``res_last`` is high on the last. Beats are sent in order, in the cycles
that the result timing below gives.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - frame number: accepted ``FRAME_END`` markers since reset, the first
       being 0, modulo 256
   * - 55:40
     - ``SHOT`` markers in the frame, saturating at 65,535
   * - 39
     - shot mismatch: bits 55:40 differ from the snapshot's ``N``
   * - 38:28
     - cycles that the ``FRAME_END`` waited, saturating at 2,047
   * - 27:24
     - records dropped since the last header that was written, saturating
       at 15
   * - 23:8
     - parity errors of lane 3, 2, 1, 0 in bits 23:20, 19:16, 15:12, 11:8,
       each saturating at 15
   * - 7:4
     - opcode errors in the frame, saturating at 15
   * - 3:0
     - overflow flags of lane 3 to 0

A parity error belongs to the frame that its word would have been counted in,
by the photon rule at the partition pins. An opcode error belongs to the frame
that is open when its command is taken from the queue. The overflow flags are
the sticky flags as they stand at acceptance. A lane that the frame masks has
a parity count of 0. Frame numbers count dropped records too. A core reset
clears the frame number, the drop count and the overflow flags.

Own-peak word (``w = 0``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0
   * - 62:60
     - pixel
   * - 59:56
     - 0
   * - 55
     - first peak valid
   * - 54:47
     - first peak lag
   * - 46:28
     - first peak value
   * - 27
     - second peak valid
   * - 26:19
     - second peak lag
   * - 18:0
     - second peak value

Foreign word (``w = 1``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62:60
     - pixel
   * - 59
     - exhausted (``T >= N``)
   * - 58:56
     - relative shift of the foreign peak (1 to 7), 0 when not valid
   * - 55
     - foreign peak valid
   * - 54:47
     - foreign peak lag
   * - 46:28
     - foreign peak value
   * - 27:24
     - 0
   * - 23:0
     - pixel total ``T``

Result ring
-----------

The result ring holds 1,024 words, so 15 records. Space for a whole record is
reserved when a ``FRAME_END`` is accepted. If fewer than 65 words are free,
the frame is still closed and drained, its record is dropped, and the next
header counts it. A stalled result stream therefore never holds an end marker.

The room is judged in cycle ``A + 2`` of a marker accepted in cycle ``A``,
when its header would be written. A word of a kept record is held from the
cycle after its header is written until the second of its two beats is
transferred, so every word whose second beat was transferred by cycle
``A + 1`` counts as free. A dropped record holds no word.

A dropped record takes with it everything it would have carried: the frame's
histograms and peaks, its shot count and wait, and its parity and opcode error
counts. The marker still takes its snapshot, swaps the banks, loads the lane
mask and counts in the frame numbers. The next header that is written carries
the counts of its own frame only, beside the number of records dropped.

Result timing
-------------

Every partition drains in step and the ring's schedule does not depend on the
data, so the cycle in which each beat leaves follows from the acceptance cycle
``A`` of each marker and from ``res_ready``. We give it as the schedule of the
ring's two result buffers.

* Kept records lie back to back in the ring from word 0 after a core reset.
  Word ``i`` of kept record ``r`` since the reset (the first being 0) is ring
  word ``(65 r + i) mod 1024``. One buffer holds ring words 0 to 511 and the
  other 512 to 1,023.
* Each buffer takes one access a cycle, a write or a read, and a write goes
  first.
* A record's header is written in cycle ``A + 2``.
* The eight words of pixel ``p`` arrive together from the four partitions and
  are written one a cycle from cycle ``A + 284 + 256 p``, first the own-peak
  words of partitions 0, 1, 2 and 3, then their foreign words. A header
  written in one of these cycles goes first, and each pixel word not yet
  written moves one cycle later.
* Each beat is its own read of its buffer. Beats are read in stream order, at
  most one a cycle. A beat is read in the first cycle that comes after the
  read of the beat before it and after the write of its word, and in which
  its buffer is not written.
* A beat read in cycle ``c`` is on the port in cycle ``c + 4`` while
  ``res_ready`` stays high. With ``res_ready`` low, at most four beats are
  read and not yet on the port.
* A beat stays on ``res_valid``, ``res_data`` and ``res_last``, unchanged,
  until it is taken or ``core_rst_n`` falls.

Each word has its own ring word, so the order of the writes never changes a
record, only the cycles of its beats. The order shows where the eight words of
a pixel lie in both buffers, which first happens in kept record 70 after a
reset: beats of one buffer are then read while the other is written.

Latency
-------

The last beat of a frame's record leaves at most 2,150 cycles after the first
cycle of its ``FRAME_END`` on ``cmd_valid``, for markers at or above the least
spacing and with ``res_ready`` held high.

Partition ports
---------------

Every data and control port of ``pcc_part`` is registered on both sides of the
boundary. ``rst_n``, ``scan_en``, ``test_mode`` and the scan chains are not.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - clock (``scan_clk`` in scan shift)
   * - ``rst_n``
     - in
     - 1
     - reset, low active, asserted asynchronously and released in ``core_clk``
       by the top
   * - ``ph_valid``
     - in
     - 1
     - photon valid
   * - ``ph_pixel``
     - in
     - 3
     - macro-pixel
   * - ``ph_bin``
     - in
     - 8
     - bin
   * - ``frame_swap``
     - in
     - 1
     - one-cycle pulse: swap the banks and take the ``cfg_*`` values as the
       closing frame's snapshot
   * - ``cfg_code``
     - in
     - 8
     - snapshot code word
   * - ``cfg_own_shift``
     - in
     - 3
     - snapshot own shift
   * - ``cfg_shots``
     - in
     - 16
     - snapshot shot count
   * - ``cfg_peak_threshold``
     - in
     - 19
     - snapshot peak threshold
   * - ``cfg_foreign_threshold``
     - in
     - 19
     - snapshot foreign threshold
   * - ``cfg_exclusion``
     - in
     - 4
     - snapshot exclusion window
   * - ``drain_done``
     - out
     - 1
     - one-cycle pulse when the readout bank is read and cleared, or when the
       clear after reset is done
   * - ``res_valid``
     - out
     - 1
     - a 64-bit result word is transferred in every cycle that this is high
   * - ``res_ready``
     - in
     - 1
     - the partition raises ``res_valid`` in a cycle only if ``res_ready`` was
       high at its pins two cycles earlier
   * - ``res_data``
     - out
     - 64
     - result word, as in the records
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs, held low until scan insertion

``rst_n`` is low for at least 200 ns and is released in ``core_clk``. While
it is low, ``res_valid`` and ``drain_done`` are low. A reset ends every drain
in progress, and words of those drains not yet sent are never sent. After the
release the partition clears its four macros and pulses ``drain_done`` between
512 and 600 cycles after the first rising edge of ``core_clk`` after the
release (512 in simulation). A photon presented before the cycle in which that
``drain_done`` pulses is dropped, and one presented in that cycle or later
counts.

A photon presented on ``ph_*`` in the same cycle as ``frame_swap``, or
earlier, counts in the closing frame. A photon presented in the cycle after
``frame_swap`` counts in the next frame. ``frame_swap`` may be raised only
after ``drain_done`` has pulsed for the previous drain, or for the clear after
reset.

``cfg_*`` are stable from the cycle in which ``frame_swap`` is high until the
next ``frame_swap``. A partition emits exactly 16 result words for each drain,
pixel 0 to 7, own-peak word first. The top keeps room for three words in flight
beyond the cycle in which it lowers ``res_ready``.

Clock gating
------------

Each partition gates the clocks of its two histogram engines (pixels 0 to 3
and pixels 4 to 7) and of its back end. An engine's clock runs in every cycle
in which one of these holds, and is stopped in every other cycle:

* a photon for the engine's pixels is in the partition's pin registers, after
  the clear that follows reset,
* a photon, a forwarding entry or a total update of the engine is in flight,
* the readout reads or clears the engine's macros, or clears every macro
  after reset,
* ``frame_swap`` is in the pin register, so that the new bank's totals are
  cleared,
* ``rst_n`` is low.

The back end's clock runs from each drain's start until the words of its last
pixel are queued, while a result word waits in the queue, in each cycle in
which the readout sends a drain start or a bin, and while ``rst_n`` is low.

In test mode, and while ``scan_en`` is high, every gate is open. No gate
changes a port value, so the gating shows only in power, which is taken from
the activity of the workload run.
