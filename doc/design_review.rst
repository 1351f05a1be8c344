Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second review of the plan added the
cases S-1 to S-4, and a check of every reset against the interface added S-5
to S-8. A review of the lane mask ECO after release 1.1 added ECO-1 to ECO-4.
ECO-5 is a gap in the interface note that we found when we extended the
ECO's bench. A review of the 125 MHz speed grade after release 1.2 added SG-1
to SG-6. A review of the low-power revision after release 1.3.1 added PW-1
to PW-6. Each row gives the failing case, its severity, the fix that
the design now carries, and the test or run that covers it. Bench runs are
named by their plusargs (``+test=NAME``) in ``tb/pcc_tb.sv`` (top) or
``tb/pcc_part_tb.sv`` (partition), and each plays the case folder of that name
in ``tests/cases`` (``part_NAME`` for the partition). The ECO's bench runs
are those of the patched copy that ``make`` builds from ``eco/lane_mask``.
The outcome of each run is in the README and in ``runs/``. The review of the
lane mask ECO gave no severities, and we graded ECO-1 to ECO-5 ourselves.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Bins 11, 40 and 10 on consecutive cycles. Bin 10 reads word 5 on the
       edge of bin 11's masked write to word 5, and a history of (word, half)
       misses it, so bin 10 adds one to undefined data.
     - high
     - History entries hold whole 32-bit words, match on bank and word, and
       the photon's half is merged into the newest match. Hazards are at one
       and two cycles.
     - partition run ``hazards`` (bins 2j and 2j+1 at distances one and two, both
       halves, full rate, across a swap)
   * - DR-2
     - A drain ended at its last read while pixel 7 was still in Coates, the
       delay line and the trackers, so its words waited for the next drain
       and the next header landed inside the record.
     - high
     - Bins carry a frame tag with their own snapshot, the gates stay open
       until the last result word is taken, and record words go to fixed
       offsets from a base reserved at acceptance.
     - partition run ``backtoback``, ``workload`` (latency of the last pixel),
       ``commands`` (a waiting marker, each frame's own configuration),
       ``ring`` (80 records over every ring word, the cycle of every beat)
   * - DR-3
     - A second ``FRAME_END`` one cycle after an acceptance was accepted on a
       stale ``drain_done`` level.
     - high
     - The frame control clears its own flag at acceptance and sets it only
       from each partition's done pulse for the new drain.
     - ``commands`` (markers on consecutive cycles, a marker in each of the
       first eight cycles after an acceptance)
   * - DR-4
     - A forwarding entry of bank A survived two swaps while its engine was
       gated, and the first photon to that bin two frames later wrote 18
       instead of 1.
     - high
     - Entries are valid for two cycles after their write only, and the gate
       stays open while an entry is valid. With the fix of S-3 the history is
       not cleared at a swap, because the bank tag and the two-cycle lifetime
       suffice.
     - partition run ``dark``
   * - DR-5
     - With the previous pixel's taps masked, windows started at bins -56 to
       199, so a return at bin 220 matched a correlator three shifts away.
     - medium
     - Each pixel drains from bin 255 down to 0, so the window at lag b is
       complete when bin b enters. Lags run 0 to 255 and bins past 255 count
       as zero. The survival count runs upward and a second log unit gives
       the start logs.
     - partition run ``edges`` (returns at bins 0, 199, 200, 220 and 255, own and
       foreign shift)
   * - DR-6
     - End markers one drain apart each waited about eight cycles longer
       than the last, and latency counted from the marker passed 2,150 cycles
       by the sixth to ninth frame.
     - medium
     - The specification states the least spacing of end markers (2,064
       cycles). Closer markers wait and the header counts the wait. Latency
       is counted from the marker's first cycle on ``cmd_valid``.
     - ``workload`` (markers at the least spacing, FIGURE
       ``result_latency_cycles``, the cycle of every beat), ``commands``
       (closer markers)
   * - DR-7
     - With ``res_ready`` low the ring filled and the next ``FRAME_END``
       waited, so the open frame kept counting while its ``SHOT`` markers
       waited behind the marker.
     - medium
     - A full ring drops that frame's record and the next header counts the
       drops. Markers are never held for ring space.
     - ``stall`` (20 frames stalled, drop count, every later record against
       its own shots)
   * - DR-8
     - In scan shift a 0 shifted into a registered ``rst_n`` cleared the
       partition, and a 0 in a registered ``scan_en`` turned a shift into a
       capture.
     - medium
     - In test mode every reset synchronizer passes its pin through.
       Resets, ``scan_en`` and ``test_mode`` are never registered.
     - Scan shift simulation through every chain (``scan_check``), signoff's
       crossings, structure and hold checks in ``shift`` (R16, R17)
   * - DR-9
     - ``cmd_ready`` decoded from the word on the pins had -0.34 ns before
       any gate (8.51 - 4.3 - 0.25 = 3.96 ns against the 4.3 ns input).
     - medium
     - A two-entry queue takes each word, and ``cmd_ready`` comes from a
       flop.
     - Port timing of ``cmd_ready`` at slow, ``commands`` (markers stalled,
       ``cmd_valid`` dropped between words, a marker in the second queue
       entry behind a waiting one)
   * - DR-10
     - SRAM input hold was 0.98 ns (up to 1.2 ns) on ``DIN`` and ``BM`` at
       slow, and an early SRAM clock was worth only about 0.1 ns after OCV.
       About 580 hold delay cells a partition were missing from the area.
     - medium
     - SRAM clock pins are balanced with the registers, hold is fixed with
       delay cells on SRAM inputs, and the area counts them.
     - Placed and routed hold and setup on every SRAM pin at both corners,
       with the delay cell count (R07 for the partition, R17 for both
       levels)
   * - DR-11
     - The top had only horizontal TopMetal2 straps, which can never meet
       every horizontal Metal1 rail, so about 12,000 top cells had no supply.
     - medium
     - Vertical straps in the strips and channels are stacked to the rails
       and to TopMetal2, and Metal5 straps cross the result buffers' Metal4
       supply pins.
     - signoff's grid and ir checks at the top (R14, R17)
   * - DR-12
     - A clock mux and three buffer levels for about 150 sinks under the
       fanout limit of 8 give about 1.1 ns of lane insertion, not 0.8 ns.
     - low
     - The budget uses 1.1 ns. The hold margin on the lanes is then about
       1.0 ns.
     - Per-lane report of capture setup and hold slack and arrival spread at
       both corners (``lane_report.tcl``, R17)
   * - S-1
     - Shots 1,000 and a pixel with 600, 399 and 1 counts in bins 20, 50 and
       200. The total reaches the shot count, and a rule that zeroes every
       bin of an exhausted pixel erases both echoes, while a total of 999
       keeps them.
     - high
     - The survival count is signed and starts at shots minus the total.
       Only the bin in which survival falls to zero or below is saturated,
       the bins after it are zero, and every earlier bin is corrected
       normally. The exhausted flag stays in the pixel word.
     - partition run ``exhaust`` (totals 999, 1,000 and 1,001, and shots 0)
   * - S-2
     - W = 8, a peak of 500 at lag 100, then a stronger peak of 2,000 at lag
       88 whose slope reaches 600 at lag 92. Lag 92 replaces the first peak,
       the peak at lag 100 is lost, and the second peak stays empty.
     - medium
     - The second peak is defined as the largest value outside the first
       peak's window. The tracker keeps a running maximum delayed by the
       window and reloads the second peak from it whenever the first peak
       moves.
     - partition run ``peaks``
   * - S-3
     - Two photons to one bin on consecutive cycles with a swap at the
       first one's write. Clearing the history at the swap makes the second
       photon write a stale count, and totals taken at the swap miss it.
     - high
     - The history is not cleared at a swap. Totals are kept per bank with
       each write and handed over after the last write of the closing bank.
     - partition run ``hazards`` (valid photons in the cycles before, at and after
       ``frame_swap``)
   * - S-4
     - ``rx_rst_n0`` falls just before a ``core_clk`` edge. An asynchronous
       clear of the FIFO's core side moves its read data and empty flag
       while the photon registers sample them.
     - high
     - The lane reset is synchronized into ``core_clk``, the core side stops
       popping and clears synchronously, and the write pointer is cleared
       only after the core side acknowledges. The minimum reset length
       covers the handshake.
     - ``lane_reset`` (each lane reset alone and all together at the minimum
       length, one lane's reset at many phases against its word stream),
       ``resets`` (a core reset during lane 0's reset handshake)
   * - S-5
     - ``rst_n`` falls 283 cycles after ``frame_swap``, between the two result
       words of pixel 0. A partition that keeps its readout step, a bin in the
       back end or a queued word across the reset sends the rest of the cut
       drain after the clear, among the next drain's words, and a count of the
       open frame left in a macro adds to the next frame.
     - high
     - Every register that holds a drain, a photon or a result word is reset,
       a reset ends the open drains, and the clear after reset zeroes all four
       macros.
     - partition run ``reset`` (a reset in each cycle from the swap to the
       first bins, on both sides of the sampling of result words, around
       ``drain_done``, in mid-traffic and during the clear), partition run
       ``reset_random``
   * - S-6
     - A photon reaches the partition in the first cycle after ``rst_n``
       rises. The clear after reset is still zeroing the macros, so the
       photon survives or not depending on where its word lies in the clear
       order.
     - medium
     - Photons are dropped until the clear's ``drain_done``, and count from
       the cycle in which it pulses.
     - partition runs ``reset`` and ``reset_random`` (a photon in every cycle
       of each reset and clear, the first counted one in the ``drain_done``
       cycle)
   * - S-7
     - Lane 3 overflows, then ``core_rst_n`` is applied. A lane FIFO whose
       write side is reset only by ``rx_rst_n3`` keeps its sticky overflow
       flag, which sets the overflow bit of every header after the reset.
     - medium
     - Each FIFO side is reset by either domain's reset, asserted at once and
       released in its own clock.
     - ``resets`` (an overflow in the first frame, the flag clear in every
       later header)
   * - S-8
     - ``core_rst_n`` falls while a beat is held with ``res_ready`` low, or a
       few cycles after a ``FRAME_END`` is accepted with a ``SHOT`` queued
       behind it. A ring or command queue that keeps its state across the
       reset sends the rest of the cut record, or counts the queued word in
       the first frame after the reset.
     - medium
     - A core reset empties the ring and the command queue, ends the result
       stream at once, and the first beat after it is the first beat of a
       new record.
     - ``reset_cut`` (records cut after the header, among pixel beats, in
       the last pixel and with a beat held, resets 1 to 8 cycles after an
       acceptance with commands taken up to the reset)
   * - ECO-1
     - The lane mask registers are copied into the routed top as plain
       flops, since ``scan_replace`` cannot run once the grid exists, and no
       top-level check looks for a plain flop. In test they are never
       loaded, so the gates on each lane's photon valid and parity count
       capture unknowns and a mask bit stuck at 1 is never detected.
       Stitched in afterwards, they lengthen chains 8 and 9 and the scan
       check, which reads release 1.1's chain list, fails.
     - high
     - The ECO script creates the registers as scan flops
       (``sg13g2_sdfrbpq_1``), stitches them into chains 8 and 9 beside
       nearby flops and writes its own chain list.
     - ``scan_members``, which holds every flop of the ECO layout outside
       the synchronizers to being a scan flop on one chain, and the scan
       shift simulation ``scan_check`` through every chain of the ECO layout
       with its chain list (R18, R19)
   * - ECO-2
     - Release 1.2's views come from the ECO, but the specification change
       lived only in a patch applied to a build copy. An integrator who
       sends 0x70000001 expects an opcode error and sees lane 0 dropped from
       the next frame.
     - high
     - The interface and integration notes are edited in place. They give
       ``LANE_MASK`` from release 1.2 and 0x7 as an opcode error in release
       1.1. RTL, model and bench changes stay patches.
     - The bench of the patched copy, whose runs ``lane_mask`` and
       ``lane_mask_reset`` follow the interface note, and the README, which
       names the release that carries ``LANE_MASK``
   * - ECO-3
     - Each mask bit runs 1.6 to 3.3 mm from the north strip to its lane
       receiver, 0.35 to 0.73 pF at the extracted wire capacitance, over the
       capacitance limit without repeaters. Copying in whole resynthesised
       cones would also replace each lane's parity tree and error counter
       and remove on the order of a hundred start cells.
     - medium
     - The ECO edits only where the function changes and repeats the mask
       nets every 500 um down the nearest channel. Its cell target and the
       exceptions of its frozen table follow from that, about 20 buffers
       beside a few dozen cells.
     - The ECO's sign-off, its electrical, frozen and goals checks, and its
       record (R18)
   * - ECO-4
     - After the clear that follows a core reset, ``cmd_ready`` rises about
       nine cycles after the lanes open. A ``LANE_MASK`` sent first reaches
       only the shadow register, so frame 0 counts every word of the lane,
       in its histograms and in its parity count.
     - low
     - The interface note states that frame 0 after every core reset counts
       every lane, and that firmware which must keep a lane out from the
       start sends ``LANE_MASK`` and then ``FRAME_END``.
     - Run ``lane_mask_reset`` of the patched copy. In its epoch 1
       ``LANE_MASK`` and then ``FRAME_END`` come in the first two cycles
       after a core reset, and frame 1's record does not count the lane.
       Sent then, the pair leaves no word in frame 0 for certain. The marker
       is accepted at most 603 cycles after the release, so its window opens
       120 ns before the end of cycle 601 at the latest, and the lanes count
       for certain only from 600 cycles and 200 ns after the release. Epoch 5
       sends the same pair 450 cycles after that, still as the first
       commands after the reset, and checks that frame 0's record counts the
       words of lanes 2 and 3 (left masked at the reset) in its pixel totals
       and parity counts and that frame 1's does not count lane 2. In epoch
       2 frame 0 counts the lane that ``LANE_MASK`` sent first would mask.
       Hand mutant ``late_marker`` breaks the check of frame 1 and
       ``mask_reset`` that of frame 0.
   * - ECO-5
     - A ``LANE_MASK`` write is pending while the result stream stalls and
       the ring has fewer than 65 words free. The interface note did not say
       whether the ``FRAME_END`` whose record the ring drops still loads the
       mask, nor when the ring judges its room. A design that loads the mask
       only with room loses the write, which shows only in the next frame's
       record.
     - low
     - The interface note states that such a marker loads the mask all the
       same, that the room is judged two cycles after acceptance with the
       words then free, and what a dropped record takes with it. The RTL
       already behaves so.
     - Run ``lane_mask_reset`` of the patched copy, epoch 4: ``res_ready``
       low until the ring holds 15 records, marker 15's record dropped while
       it changes the mask from 3 to 6, frame 16's record with the drop
       counted and lanes 1 and 2 masked, and frame 17 under the next write.
       Hand mutant ``room_gate``, which loads the mask only where the record
       has room, fails this epoch and survives every run of release 1.2's
       bench.
   * - SG-1
     - At 8.0 ns a macro read has 8.0 - 0.25 - 6.95 - 0.29 = 0.51 ns for its
       wire and clock offset. A macro clock 0.45 ns later than its capture
       flops, which the 0.7 ns skew limit allows, with 0.1 ns of derate on
       1 ns of unshared clock path, leaves -0.04 ns on every bit of the
       macro.
     - high
     - Each macro of the grade gets a subtree of its own. Its read capture
       flops hang on leaves of one parent, eight to a leaf, and its clock
       pins on a leaf of their own at the same depth, the strongest buffer
       with the lightest load. The skew trim leaves the subtrees alone. The
       top's 64 capture flops fill their parent, so the parent and the
       macro's branch hang from one more buffer. Our clock report gives each
       macro's offset at both corners, with the derate on the unshared path,
       and fails on a macro clock later than any of its capture flops.
     - ``make check-clock`` on both grade levels (R22) and its bad input, a
       delay cell in front of one macro's clock, in
       ``tests/checks/bad_inputs.sh``; sign-off's setup at slow on
       ``pcc_part_125`` and ``pcc_top_125`` (R20 to R22)
   * - SG-2
     - Release 1.2's partition outline holds its netlist at 52% with 1.2% to
       spare. A synthesis at 8.0 ns with more upsizing, hold cells and
       duplicated drivers would start above 52% on the same outline.
     - high
     - Utilization governs. The grade's synthesis stays area-oriented, and
       the grade's floorplan takes release 1.2's core of 1,012.80 x
       1,379.70 um. Our floorplan check measures it there.
     - ``make GRADE=125 check-floorplan-part`` in CI and in the grade's
       record: 50.8% at the floorplan, the same netlist area as release 1.2
       (R20)
   * - SG-3
     - With the grade on a separate target, a clean ``make signoff`` passes
       while ``pcc_part_125`` and ``pcc_top_125`` were never built, and CI
       has no database for their early checks.
     - high
     - ``make signoff`` builds release 1.2 and the grade side by side and
       signs off all five configurations, then runs our own checks on each
       grade's layout. ``make signoff-1.2`` and ``make signoff-125`` serve
       day-to-day work. CI synthesizes the grade at 8.0 ns, runs its model
       tests, benches and coverage at 8.0 ns and ``signoff run --early`` at
       both grade levels.
     - The release 1.3 run (R22) and ``.ci/run``
   * - SG-4
     - With insertion up to 5.1 ns, 5% derate costs about 0.25 ns, so the
       command paths have about 3.2 ns and the result paths about 4.1 ns.
     - medium
     - The plan note gives the restated budgets. The command and result
       flops stay at the north pins, and hold cells go at the load pins, so
       the port no longer carries a delay cell that every load pays.
     - Sign-off's setup on the port paths of ``pcc_top_125`` (R21, R22)
   * - SG-5
     - A pipeline stage added by a grade RTL patch would need new bench
       runs, but the benches are locked.
     - medium
     - The grade needs no RTL patch. Its only patch is to the model, which
       takes the core period and generates the cases at 8.0 ns with every
       reset edge off the benches' sample instants. With the default period
       the cases stay byte-identical to the lane mask copy's.
     - The locked benches at ``+period_ns=8.0`` on the grade's copy: 10 runs
       of the partition and 12 of the top, in CI and in the grade's sign-off
       with gate simulation (R22)
   * - SG-6
     - The grade keeps the module names, so release 1.3 would hand off two
       ``pcc_top`` and two ``pcc_part`` views with different timing, and a
       chip database could mix them.
     - medium
     - The grade's views go to ``build/views/pcc_part_125`` and
       ``build/views/pcc_top_125``. File names, Liberty libraries, cells,
       LEF macros, netlist modules, GDS structures and SPEF headers carry
       the grade. The layouts that sign-off reads keep ``pcc_part`` and
       ``pcc_top``, as the integration notes say.
     - ``make GRADE=125 views`` for both levels, read back (R22)
   * - PW-1
     - If the lane mask's bench patch held bench code, folding the ECO's RTL
       into the sources would run it under release 1.1's bench, and the
       locked benches could not take the code later.
     - serious, no fault
     - None needed. The bench patch changes only the model's tests, and the
       benches read every case by ``+test=NAME``. Nothing is folded (PW-2).
     - the lock of ``tb/`` and the bench patch, the lane mask runs in
       ``pcc_top_lp``'s bench, and the lane mask's 12 hand mutants on the
       revision's copy (``make low-power-mutants``)
   * - PW-2
     - Folding the lane mask ECO into the released RTL would drop
       ``pcc_top_lane_mask`` and release 1.1's top from ``make signoff``, and a
       clean checkout could no longer rebuild the layout that the chip's views
       come from.
     - serious
     - The revision is a build of its own (``GRADE=lp``) from the lane mask's
       copy with ``low_power/rtl.patch`` and its own flow scripts. The released
       RTL, scripts and layouts do not change.
     - release 1.4's ``make signoff`` from an empty build folder, with its DEF
       comparison against R23
   * - PW-3
     - One partition workload cannot match both grades, since the lanes stay
       at 100 MHz, and a regenerated case could differ between the baseline
       and the revision unseen.
     - minor
     - ``part_workload`` is generated from the top's workload at each grade's
       period and stops unless its words equal partition 0's. The baseline
       keeps the checksum of every case folder that the power runs read.
     - R24 (figures and checksums), and the revision's records on the same
       folders
   * - PW-4
     - Leaves sized exactly to the slew limit at the tree stage go over it
       once routed nets add their load, and a slower SRAM clock moves the read
       paths off their budget.
     - minor
     - Leaves take the smallest buffer whose slew stays within 80% of the
       150 ps clock-pin limit at the tree stage, measured at slow: 0.18 ns in
       the partition, where slow slews run about 1.5 times the typical
       ones, and 0.12 ns at the top. SRAM leaves and their capture leaves
       keep 0.2 ns or less at slow.
     - ``clock_slew.tcl`` on the revision's final layout at every corner and
       mode, and sign-off's setup on the SRAM read paths
   * - PW-5
     - Frame values under a gate below the back-end gate load at a swap that
       comes while the back end is idle. If the back-end gate opened a cycle
       late, the load would be lost while the child gate's own assertion
       held.
     - minor
     - Each gated group's assertion, on the free clock, checks every enable
       along its clock path whenever the group loads or clears.
     - the assertions in every bench run, and the hand mutant
       ``backend_late``, which both benches catch
   * - PW-6
     - Removing trim cells and shrinking leaves could spend most of the skew
       and insertion headroom while every limit still passed.
     - minor
     - No constraint is loosened. Each figure of the revision stands beside
       release 1.2's, and one that loses more than half of its headroom
       (skew over 0.6 ns, insertion over 4.9 ns, a lane window or the SRAM
       clock offset halved) has its reason in the record.
     - the revision's sign-off record, before and after
