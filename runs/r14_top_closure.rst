R14 Top closure by class
========================

R13 left the top routed with five open checks. We fixed each class at the
stage that causes it, in the scripts that build the database, and judged the
fixes at the tree and at global route before routing. The partition's views
are those of R07 throughout, and the partition was rebuilt with them byte for
byte (its flow slack again +0.010 ns at slow and +0.086 ns at fast).

Scan shift balance
------------------

In shift every tree hangs from ``scan_clk``. The top's own registers get it
through the core mux, the own branch's delay chain and the trunks, the lane
registers through the lane mux alone, about 2.3 ns earlier at slow::

    hold/shift/slow_1p08V_125C  -2.746 ns, u_lane1.u_fifo.u_write_gray_sync.data_in[2] to stage[2]
    port_skew/shift/slow_1p08V_125C/scan_clk  2.349 ns (at most 1.2), u_lane1.capture_valid at 1.947, mean 4.296

The tree stage now gives each lane mux its ``scan_clk`` through a trunk of
its own (``sg13g2_buf_16`` every 300 um, along the north strip and down the
nearest channel) and a chain of ``sg13g2_buf_2``, the delay chain's cell,
right ahead of the mux. The chain grows until the lane's registers meet, in
shift at slow, the mean arrival of the same lane's ``core_clk`` registers,
which are the other ends of its crossings. ``rx_clkN`` does not pass these
cells, so the lanes' functional insertion is unchanged. The first try aimed
at the mean of all the top's registers, and the trial layout then still
missed hold in shift by 0.285 ns at slow and 0.144 ns at fast, because the
crossings' ``core_clk`` ends sit late in the south strip. The stage reports
the balance at both corners::

    SKEW scan_clk round 4: lane0 4.573 against 4.608 (19 cells), lane1 4.565 against 4.634 (23 cells), ...
    SKEW scan_clk fast: lane0 2.173 against 2.130

Functional repair sees ``scan_clk`` held low, so these cells and nets are
``dont_touch`` and their supply pins are joined before that.

Clock-pin slew in the south strip
---------------------------------

The 29 pins at 250 ps were ``core_clk`` registers of the lanes in the south
strip. Each channel trunk drove the strip's registers and the registers in
the channel under one root, so the builder's buffers could only stand in the
channel, up to 700 um above their sinks::

    clknet_4_6_0_clock_channel2_trunk_10_net  driver at 3162.72 763.56, 6 loads at y 9.7 to 50.8

The strip's registers now hang from the trunk's end, and those in the channel
from a tap beside the trunk buffer nearest them. The trial layout has no
clock-pin slew over 150 ps at typical.

Result buffer read path
-----------------------

The read registers take ``A_DOUT`` straight from the buffer, with about 1 ns
left for one wire (plan, section Budgets). Placed freely, some lay far enough
off to miss setup by 0.099 ns and load ``A_DOUT[41]`` with 74.8 fF. The
floorplan now packs the 64 registers of each buffer into the five rows below
its halo, each as near its pin's x as the row allows, found by query from the
buffer's output pins, and holds them there until the tree. A fence region for
them made global placement diverge (GPL-0305), so we place them directly.

Electrical and ports
--------------------

* ``scan_clk`` and the ports that meet a partition's scan pins are under case
  analysis in the functional mode, which ``buffer_ports`` skips. The
  floorplan stage gives them their buffers (19 ports, ``test_mode`` and
  ``scan_en`` among them).
* Placement repair keeps a margin of 30% under the capacitance limit and 20%
  under the slew limit on the top.
* Global placement put registers in the channels, whose outputs then ran the
  length of a channel (``u_ring.fifo_read_pointer[7]`` at 358 fF and setup
  -0.015 ns in the trial). Soft blockages keep placement out of the channels
  and side margins, and leave them to trunks and repair buffers.
* The lane chains' scan ports lie on the north edge and their flops in the
  south strip. Held constant in the functional mode, those nets had no repair
  (``scan_in_10_hold/X`` 310.8 fF in shift). The tree stage buffers them
  along the strips and a channel.

Grid at the result buffers
--------------------------

The TopMetal2 straps, one every 20 um, now leave each buffer's south edge in
the middle of a gap, so the core grid's stacks and the buffer grid's TopVia2
arrays never land on the same strap. The final-stage removal of R13 is gone.

ECO stage
---------

* The changed-net count now counts every net whose pins changed as well as
  the nets of new, moved or resized cells. On the partition's second round it
  reads 73 nets, of which 13 lose their wires, where R07 reported 13.
* A slew driver is mended once: a pass skips drivers that an earlier pass
  upsized or buffered, and the buffers it added. R13's second round upsized
  one driver in three passes.
* One procedure parses the violator reports for the slew and capacitance
  repairs, and an unparsed violator line stops the stage.

Mutants
-------

The top's bench caught 25 of 30 mutants (83.3%). The arbitration-order
mutant (``pcc_result_ring.sv`` line 233, ``grant_valid`` stuck at 1 in the
round-robin update) shows at the ports only where a pixel's eight words are
split across the two result buffers, which first happens in the 70th kept
record after a reset. The specification now gives the cycle of every result
beat (Heliodor-PCC interface, section Result timing), and the new ``ring``
case, 80 frames over every ring word, checks it, so 26 of 30 (86.7%) are
caught. The four survivors are reasoned equivalent at the ports, not proved:

* ``pcc_hist_engine.sv`` line 180, the ``newest_valid`` term of ``busy``
  stuck at 0. The engine's gate then closes one cycle early after a write to
  a saturated bin, and the stale history entry is cleared at the first edge
  after it reopens, before a match can use it.
* ``pcc_cmd_decoder.sv`` line 103, ``queue_wait[1]`` saturated. A word waits
  in the second queue entry only behind a waiting marker, so a marker there
  is accepted at least a drain later and its wait saturates at 2,047 either
  way. ``commands`` checks that wait.
* ``pcc_result_queue.sv`` line 41, ``count[2]`` stuck at 0 in ``u_part3``.
  The queue reaches four pairs only if the partition's ``res_ready`` stays
  low for about three pixels, and the ring takes each word within a few
  cycles.
* ``pcc_clock_gate.sv`` line 9, an engine's gate always open. The registers
  it would stop hold their value or are not read while stale, so only power
  changes. The interface note now states when each gate runs. A bench
  assertion on the gated clock was not added, since the benches see only the
  ports and the mutants run on a flattened netlist.

Trials
------

Two trial layouts had a whole sign-off run each, on the partition's R07
views. The first was built at 59dac13 and the second at 74dd65f, which added
the channel blockages, the per-lane targets in shift, the scan port buffers
and the scan clock cells' supply connection. The second run found three more
causes, fixed at 0cb7ee0:

* Hold in shift at the lane ports, -0.267 ns at slow, on ``lane1_data[10]``
  to ``u_lane1.capture_data[10]``. The lane registers now clock with their
  ``core_clk`` partners, about 0.5 ns after the mean arrival that the ports'
  shift budget counts from::

      4.3322 v input external delay
      4.4236 v u_lane1.capture_data[10]$_DFF_P_/D
      4.8747 ^ u_lane1.capture_data[10]$_DFF_P_/CLK
     -0.2673   slack (VIOLATED)

  The tree stage puts an ``sg13g2_dlygate4sd3_1`` ahead of each of the 52
  lane capture registers' data pins. The functional lane words keep more
  than 1 ns of setup, so we trade setup window for hold there.
* Setup -0.050 ns at slow from ``cmd_valid``, where the ECO saw +0.058 ns.
  The input budget counts from the register nearest the mean arrival, chosen
  when the SDC is read. The ECO read it before the extracted parasitics and
  its reference arrived 0.108 ns before sign-off's (``shot_count[14]`` at
  4.403 ns). The top's stages now read the constraints again once the
  extracted parasitics are in.
* Capacitance 474.7 fF and slew 3.05 ns at two partitions' configuration
  pins, behind ``wire8614``, an ``sg13g2_buf_1`` at x 1,883 um that placement
  repair had put on a 1.6 mm net to partitions 0 and 1. Placement repair on
  the top now also buffers every 500 um.

.. list-table::
   :header-rows: 1

   * - check
     - R13
     - first trial
     - second trial
   * - setup, func, slow
     - -0.099 ns, 2 endpoints
     - -0.015 ns, 3 endpoints
     - -0.050 ns, 3 endpoints (``cmd_valid``)
   * - hold, shift, slow and fast
     - -2.746 ns, -1.019 ns, 72 endpoints
     - -0.285 ns, -0.144 ns, crossings
     - -0.267 ns at slow, lane ports only, fast passes
   * - port skew, shift, slow
     - 2.349 ns
     - pass
     - pass
   * - clock-pin slew, typical
     - 250 ps, 29 pins
     - pass
     - pass
   * - capacitance, slow
     - 16 pins, 412.6 fF
     - 2 pins, 316 fF, and ``scan_in_10_hold`` in shift
     - 3 pins, 474.7 fF
   * - slew at pins, slow
     - 5 antenna diodes, 2.65 ns
     - ``A_DIN[34]``, 0.642 ns against 0.595 ns
     - 3 antenna diodes, 3.05 ns
   * - port buffers
     - 17 ports without
     - pass
     - pass
   * - grid, IR drop
     - pass after the final-stage removal
     - 242 supply pins of the scan clock cells on no net
     - pass

DRC was left to the release run in both trials.

Release run
-----------

The release run (R15) built both levels from an empty build folder with all
of the fixes above. Its top layout passes electrical, clocks, grid and IR
drop. Two misses remain, both in slack:

* Setup -0.102 ns at slow on 2 endpoints, from ``u_ring.fifo_read_pointer[3]``
  to the west buffer's ``write_data[40]``. The path now runs through the
  wire buffers that placement puts every 500 um on the ring's long nets, and
  through an ``sg13g2_a221oi_1`` with 1.26 ns of slew that has no larger
  size. The second ECO round resizes only, and its nine capacitance splits
  moved setup from -0.048 to -0.102 ns. This trades against the
  capacitance fix: the same placement option closed the 474.7 fF nets.
* Hold in shift on 21 to 27 lane crossings at every corner, -0.181 ns at
  slow, for example ``u_lane1.u_fifo.read_gray[2]`` (clocked at 4.271 ns) to
  ``u_read_gray_sync.stage[2]`` (clocked at 4.877 ns). The tree stage
  balanced lane 1's ``scan_clk`` branch to 4.565 ns against its partners'
  4.634 ns on placement parasitics, and routing added about 0.3 ns to the
  branch's trunk. The second trial's routes gave the same drift without a
  miss, so the margin is too thin to hold from run to run. A rebalance on
  the extracted tree in the first ECO round, as the partition's trim does,
  is the fix we would make next.

Both stand in ``signoff/pending``. The top's setup missed in R13, in both
trials and in this run, each time on another path, and hold in shift missed
in all four, by -2.746 ns in R13 and by at most -0.285 ns since.
