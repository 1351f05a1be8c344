R18 Lane mask ECO
=================

The lane mask (``LANE_MASK``, opcode 0x7) is added to release 1.1's
signed-off top as a functional ECO. ``eco/lane_mask/eco.tcl`` starts from the
top's final database, edits it where the function changes, places the new
cells with every start cell locked, routes incrementally and writes its own
final database and GDS to ``build/pcc_top_lane_mask``. Its sign-off
configuration ``signoff/pcc_top_lane_mask.toml`` takes the top's locked
limits, the synthesis of the patched RTL as the reference of the equivalence
check, and a frozen table against release 1.1's final database. All four
runs below started from the same release 1.1 database (R17's, commit
3caf4a6), on the development build.

What the script adds
--------------------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - where
   * - ``shadow_lane_mask[3:0]``, ``lane_mask[3:0]``, ``sg13g2_sdfrbpq_1``
     - 8
     - north strip, on the two nearest ``core_clk`` leaf nets with room for
       four more sinks, stitched into chains 8 and 9
   * - load multiplexers of both registers
     - 8
     - beside the registers
   * - opcode 0x7 decode (``and4`` on valid and bits 2:0, ``nor2b`` on bit 3)
     - 2
     - beside the opcode register
   * - hold of the opcode error count while ``LANE_MASK`` is at the head
     - 4
     - beside the count's bits
   * - parity gate on each lane's valid branch to its error count
     - 4
     - beside the count logic, north strip
   * - photon gate ahead of each lane's ``ph_valid`` register
     - 4
     - south strip
   * - repeaters on the mask nets, ``sg13g2_buf_4``
     - 22
     - every 500 um along the channel nearest each lane's receiver

The script finds every object by name or by tracing the netlist. The count
logic of each lane is the set of gates up to four levels before its
``error_count`` registers, buffers not counted, and the parity gate takes
over only the loads of the valid net's buffer tree that lie in it. The
registers' clock, reset and scan enable come from nets of the same buffer
tree as the opcode register's, with room under the fanout limit of 8.

Runs
----

The first run wrote cells and nets of the same name (the net of
``lane_mask_force_load_0`` was named after its multiplexer). Yosys refused
the final netlist, so structure, equivalence, gate simulation and power
could not run, and 40 new nets read as unextracted::

    ERROR equiv  0 of 1 items passed
        error run: yosys exited with 1: ... ERROR: Cannot add cell `\lane_mask_force_load_0'
        because a signal with the same name was already created
    FAIL  parasitics  0 of 3 items passed
        fail slow_1p08V_125C: 40 of 19688 loaded nets have no or partial parasitics

Cells now end in ``_gate``, ``_mux`` or ``_repeater``, and the script stops
when a new cell or net would take a name that the other kind already has.

The second run failed equivalence on three bits of each register::

    FAIL  equiv  4 of 6 items passed
        fail registers: 6 of 2705 registers' next states differ from the synthesised netlist:
        lane_mask[1], lane_mask[2], lane_mask[3], shadow_lane_mask[1], shadow_lane_mask[2] and 1 more
        fail resets: 6 of 2705 registers' resets and sets differ from the synthesised netlist

The script had taken the nearest ``RESET_B`` net with room, and for bits 1 to
3 that was a tie cell's net, which holds the reset of registers without one
inactive. Gate simulation of every run failed with the masks never reset.
The script now takes the clock, reset and scan enable nets only from the
buffer tree of the opcode register's own pin.

The third run passed equivalence, frozen, gate simulation and timing, and
failed one capacitance limit::

    FAIL  electrical  17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst lane_mask[0]$_DFFE_PN0P_/Q 300.6 fF (at most 300)

Lane 0's mask register drives its parity gate 600 um east and its route to the
channel at x = 1,057 um west, 1.1 mm of wire before the first repeater. The
first repeater of each route now comes as much sooner as the parity branch is
long, and 125 um from the register at the latest. That added two repeaters,
to lanes 2 and 3.

The fourth run is the ECO as it stands. ``runs/pcc_top_lane_mask_final.png``
shows its cells and the wires of their nets in red, the four mask routes
down the channels among them. Its sign-off ends in::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS pcc_top_lane_mask: 31 passed; not applicable: rebuilt, faults, record

It ran with ``--record``, which wrote the ECO's rows of ``runs/signoff.csv``.
The nets-rerouted goal was set after it, from its count of 96 nets whose pins
changed and 94 that the router moved besides. The script's own timing after
extraction read setup +0.075 ns and hold +0.098 ns, against +0.075 ns and
+0.100 ns before the ECO.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R17)
     - lane mask ECO
   * - cells added, removed, resized, moved
     -
     - 52, 0, 0, 0 (goal at most 60, 0, 0, 0)
   * - nets rerouted
     -
     - 190 (goal at most 250)
   * - setup slack, func, slow
     - +0.075 ns
     - +0.074 ns
   * - hold slack, func, fast
     - +0.100 ns
     - +0.098 ns
   * - hold slack, shift, slow and fast
     - +0.307 ns, +0.100 ns
     - +0.307 ns, +0.098 ns
   * - router violations, DRC deck
     - 0, clean
     - 0, clean
   * - cell area
     - 365,233 um2
     - 366,407 um2
   * - wire length
     - 1,590,053 um
     - 1,610,771 um
   * - power, workload
     - 165.46 mW
     - 165.52 mW
   * - scan chains 8 and 9
     - 1,070 and 1,069 flops
     - 1,074 and 1,073 flops

Our own checks ran on the ECO layout with its chain list and passed:
``xcheck``, ``scan_check`` through all 14 chains, ``scan_members`` (19,423
scan flops each on one chain, 2,643 at the top, 62 synchronizer stages
excused), the clock report (4.742 ns greatest insertion, skew 0.497 ns at
slow and 0.252 ns at fast), flat timing of both levels in both modes (setup
+0.010 ns at slow, hold +0.089 ns at fast, the top's own hold +0.098 ns), the
lane report and TM2.bR.

What was not checked
--------------------

* The kit's strict antenna deck (the form in the sign-off notes) found on
  the ECO's GDS the same two nets as on release 1.1's, at cumulative Metal3
  ratios 200.2 and 202.7, where up to 220 may stand, and no other. No
  planted fault was tried on that deck.
* The ECO's bench checks that frame 0 after a core reset counts a lane that
  an early ``LANE_MASK`` would mask in an epoch where ``FRAME_END`` follows
  1,500 cycles later. In the exact sequence ``LANE_MASK`` then
  ``FRAME_END``, frame 0 closes before the model can place any word in it
  for certain, so that run checks frame 1 alone.
* The lane mask cases wait for a drain but not for descriptor room.
