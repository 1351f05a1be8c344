R16 Top wire estimates and crossing delay
=========================================

R15 left the top with two slack misses, setup in ``func`` at slow and hold
in ``shift`` on the lane crossings. We found one cause for each, fixed both
in the scripts that build the top and built two trial layouts on R15's
partition, whose views and sign-off stay those of R15.

Setup and the wire estimates
----------------------------

The top's setup misses moved from path to path between runs (R13, both R14
trials, R15), always on long nets between the result ring and the result
buffers. Global route read R15's worst path as met and extraction read it
0.61 ns short::

    5_route_global  wns_slow  0.002
    5_route         wns_slow -0.610  u_ring.fifo_read_pointer[1] to u_ring.g_buffer[1].u_buffer.address[7]

On the same routed path the placement estimate gave 11.652 ns of arrival
and the extracted wires 12.899 ns, with each wire buffer's load 30 to 60%
above its estimate. ``scripts/wire_capacitance.py`` measures the
capacitance per um of routed nets that run mostly on one layer, from R15's
routed DEF and SPEF:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - extracted, median (pF/um)
     - platform estimate (pF/um)
   * - Metal3
     - 545
     - 2.16e-4
     - 1.83e-4
   * - Metal5
     - 435
     - 2.23e-4
     - 0.86e-4

The long nets run on Metal3 and Metal5, and the estimate of Metal5 is 2.6
times too low. Repair before routing therefore left paths that extraction
found short, and the ECO rounds could mend only some of them. The top now
estimates Metal3 and Metal5 at 2.16e-4 and 2.20e-4 pF/um and its placement
wires at 2.10e-4 pF/um, each times 1.12 at slow and 0.88 at fast, as
sign-off scales its extraction (``flow/pcc_top/setup.tcl``). The partition
keeps the platform's estimates, with which it is signed off.

Hold in shift on the lane crossings
-----------------------------------

R15's hold misses in ``shift`` ran both ways across the lane FIFOs. Lanes 1
and 2 missed from ``core_clk`` registers into their own synchronizers, lane
3 from its registers into the ``core_clk`` synchronizers, and at fast lane 0
missed both ways::

    hold/shift/slow  -0.181 ns  u_lane1.u_fifo.read_gray[2] to u_read_gray_sync.stage[2]
    hold/shift/slow  -0.151 ns  u_lane3.u_fifo.u_write_gray_sync.data_in[1] to stage[1]
    hold/shift/fast  -0.067 ns  u_lane0.u_fifo.read_gray[0] to u_read_gray_sync.stage[0]
    hold/shift/fast  -0.013 ns  u_lane0.u_fifo.u_write_gray_sync.data_in[0] to stage[0]

A lane's ``core_clk`` partners spread by more than the hold margin of a
flop-to-flop path, so no balance of the lane's ``scan_clk`` branch can meet
both directions. The tree stage now puts an ``sg13g2_dlygate4sd3_1`` ahead of
each of the 44 synchronizer first stages of the lane FIFOs, at the flop and
``dont_touch``. In ``func`` these paths keep their 6 ns maximum delay and
have no hold check, and the crossings check still finds each synchronizer's
structure.

Trial layouts
-------------

Both trials started from R15's partition views with ``THREADS`` 8 and
``TOP_THREADS`` 6.

* Trial B, at d394d05, had the delay cells alone. It routed to the same
  extracted setup as R15 (-0.607 ns at slow), which showed that the cells
  leave the functional paths alone, and we stopped it there.
* Trial A, at d394d05 with the new estimates (committed as 0f2be80), ran from
  the floorplan to GDS and through a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - R15
     - trial A
   * - global route, setup at slow (flow)
     - +0.002 ns
     - -0.293 ns, reset ports to the partitions
   * - routed and extracted, setup at slow (flow)
     - -0.610 ns
     - +0.324 ns
   * - after the second ECO round, setup at slow (flow)
     - -0.102 ns
     - +0.075 ns
   * - sign-off setup, ``func``, slow
     - -0.102 ns
     - +0.075 ns
   * - sign-off hold, ``func``, fast
     - +0.100 ns
     - +0.100 ns
   * - sign-off hold, ``shift``, slow, typical, fast
     - -0.181, -0.122, -0.105 ns
     - +0.307, +0.182, +0.100 ns
   * - flat timing (own check)
     - fail
     - pass, setup +0.010 ns at slow (partition), hold +0.089 ns at fast
   * - ``core_clk`` insertion, greatest at slow
     - 4.746 ns
     - 4.743 ns
   * - ``core_clk`` skew, slow and fast
     - 0.536, 0.291 ns
     - 0.497, 0.252 ns
   * - cell area
     - 358,183 um2
     - 365,233 um2
   * - wire length
     - 1,607,357 um
     - 1,590,053 um

Trial A's sign-off ended ``SIGNOFF FAIL`` with 29 checks passed, failed on
slack only because the pending list still held the slack row, which nothing
failed under, and open on its record. We recorded its figures with
``--record`` (``--only size,placement,slack,power,routing`` and then
``exceptions,constrained,sdc``), emptied the pending list and started the
release run (R17). The own checks passed on trial A, bad inputs included.

The -0.293 ns at global route is the flow's view of the reset ports into the
partitions, whose Liberty view gives ``rst_n`` a setup time of 2.265 ns. The
new estimates make those 4 mm of wire slower there, and repair bought back
0.1 ns of it. Sign-off times these pins flat and finds them met.

Trade-offs and what was not checked
-----------------------------------

* The pessimistic estimates cost 2% of the top's cell area in repair
  buffers. The top stays within its die area goal.
* We measured the capacitance on R15's routes only and did not fit
  resistance. The partition's estimates were not measured.
* Trial B's sign-off was not run. Its crossings and shift hold were judged
  on trial A, which has the same cells.
* We ran the kit's antenna deck on R15's top GDS, which holds the
  partitions, in the strict form that the sign-off command's notes for this
  kit give. It reported no violation. We did not plant a fault to see it
  fail.
