Release 1.4 ECO on top run 14
=============================

Try 6, with the H-tree hops routed across M6
--------------------------------------------

Try 6 adds the step ``htree`` between the patch step and the hold ECO
(flow/array_eco/htree_route.tcl, doc/eco.rst), so that the changed top
carries its H-tree on M6 and M7 only. The patch step is try 5's, on the same
release 1.3 top and changed unit (its lines below). The step started from
``eco/6_1_fill.odb`` at commit ``2ac713d`` and took 1,651 s at three
threads; the hold ECO after it took 517 s.

.. code-block:: text

   htree_route: 2 nets to route on M6: clk_host, clk_spine
   htree_route: clk_host from htree_host/Y (column 199) to u_taps/u_tap_host/u_buf/A (column 202), rows 485 to 487, M2 to M5 blocked on columns 201 to 201
   htree_route: clk_spine from htree_spine/Y (column 242) to u_taps/u_tap_spine/u_buf/A (column 244), rows 313 to 315, M2 to M5 blocked on columns 243 to 243
   htree_route: 12 signal nets with M5 wire beside the hop pins routed again: u_host/net3166, store_stride\[4\], u_host/_0507_, u_host/net3154, u_host/_1122_, u_host/_1217_, u_host/_1252_, u_host/_1493_, u_host/_3010_, u_host/_3133_, u_taps/_30_, net5477
   htree_route: round 1, 14 nets, 0 router violations, 8 check markers
   htree_route: round 2, 4 nets, 1 router violations, 3 check markers
   htree_route: round 3, 2 nets, 1 router violations, 0 check markers
   htree_route: 2 tree nets routed across M6 and 12 other nets again in 3 rounds, 0 check markers (the scratch router 1); M6 213.0 um, M7 371.0 um, 8.425 um below M6 in 23 via stacks
   hold_eco: 1 cells added, 0 resized, 0 swapped to a threshold twin
   hold_eco:   func  setup          slow       11.9     11.9
   hold_eco:   func  hold           fast        8.9      8.9

The step's five trials before it, each stopped on its own error, are the
reasons for its design:

1. Guides with M1 to M5 only round the pins and M6 and M7 between, and M2 to
   M5 barred between the pins: ``clk_spine`` crossed on M6, but
   ``clk_host`` walked 1.27 um west on M4 to a free M5 track (2.08 um below
   M6 at ``htree_host/Y``, more than a via stack). Every M5 track east of
   the VSS and VDD strap pair over that pin carries a long signal wire.
2. With M2 to M5 also barred in a ring round each pin's group (two
   trials, the ring two and then one routing cell wide), the router left
   ``clk_host`` shorted, first against the signal wires on the M5 tracks
   beside the strap pair, then against VDD on M3.
3. With the signal nets on M5 beside the hop pins routed again with the
   hops, the barred columns beyond the groups covered a pin of one of those
   nets (``u_host/_1217_``), and the router left a short there.
4. With the middle column alone barred, the router routed clean but the
   check found eight corner-spacing markers against held nets, which the
   scratch router does not see. The step now runs the hold ECO's rounds:
   held nets named by the check become visible to the router, and the
   check judges each round. The first run with rounds was stopped in its
   fourth round, after round 3 had left no check marker, because its loop
   still asked for no router violation as well; the loop now ends on the
   check alone, as hold_eco_route.tcl does, and the run above is the next.

Sign-off of the changed top, ``signoff run signoff/array_eco.toml -j 4
--record`` (3,612 s, beside other runs; the databases of commit
``2ac713d``), reading lsu_eco's own PASS (runs/array/eco_signoff.txt):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  drc          3 of 3 items passed, 3599 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - try 5
     - try 6
   * - setup at SS, hold at FF (ps)
     - +11.5, +8.9
     - +11.9, +8.9
   * - cells added, moved, removed, resized
     - 172, 0, 0, 0
     - 172, 0, 0, 0
   * - nets rerouted
     - 261
     - 274
   * - static IR drop, clock-pin slew, port skew
     - 1.48%, 46.6 ps, 42.7 ps
     - 1.48%, 46.6 ps, 42.6 ps
   * - power (mW)
     - 113.6
     - 113.6
   * - H-tree below M6 beyond via stacks at pins (tap report)
     - ``clk_host`` 1.62 um, ``clk_spine`` 1.19 um (FAIL)
     - none (PASS at SS and FF)

``make array-eco-taps-slow array-eco-taps-fast`` passes at both corners on
this database (runs/array/taps.rst). The other own checks of the changed
levels ran in ``make signoff`` (runs/release.rst).

Try 5, with the changed load-store unit
---------------------------------------

Release 1.4 also changes the load-store unit (runs/lsu/eco.rst), and the
changed top now reads that unit's views (build/array_eco/views, written by
``make lsu-eco-views``) and merges its GDS. ``make array-eco`` ran again
at commit ``c56f781`` on top run 14 rebuilt for it, with the patch and
flow/array_eco/eco.tcl as in try 4 (its procedures now in
flow/scripts/eco_patch.tcl). It took 1,965 s at three threads, and its
lines are those of try 4 (171 cells in the first step, 67 release nets over
them, 270 nets routed clean in three rounds, one hold cell). The top's scan
chain 8, which runs through the unit's chain 0, grew from 2,408 to 2,412
flops with the unit's four new registers.

.. code-block:: text

   hold_eco:   func  setup          slow       23.7     11.5
   hold_eco:   func  hold           fast        8.9      8.9

Sign-off of the changed top, ``signoff run signoff/array_eco.toml -j 6
--record`` (2,555 s, at commit ``f7c7976``), reading lsu_eco's own PASS
(runs/array/eco_signoff.txt):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... cells_added=172 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=261
   SIGNOFF PASS array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures equal try 4's (setup +11.5 ps at SS, hold +8.9 ps at FF, drop
1.48%, clock-pin slew 46.6 ps, port skew 42.7 ps) but for power, 113.6 mW
against 113.9 mW, which the record row in runs/signoff.csv now holds.

The project's own checks on the changed top and the changed unit ran as the
groups of ``make array-eco-checks`` side by side, each check with its own
make and log, in about 45 minutes. 21 of the 23 checks passed: hold-buffer
and SLVT shares of the top and the unit, the unit's utilization, idle power,
flat timing in func and shift at SS and FF, the flat clock figures at both
corners, the scan shift simulation of the top and of the unit alone, the
four-state reset check on the patched RTL, the hand-off of all three levels
(32 files) read back with 0 failed, the pin order of every level unchanged,
view accuracy at both corners (views minus flat -3.2 to -1.1 ps on hold from
the spine to the partitions) and the microinstruction probe. The tap report
failed at both corners, on the H-tree's layers only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4, try 5
   * - flat setup at SS / hold at FF (ps)
     - +23.7 / +6.7
     - +11.5 / +6.7
   * - insertion, SS / FF (ps)
     - 534.0 / 363.8
     - 534.0 / 363.8
   * - skew, SS / FF (ps)
     - 92.3 / 79.7
     - 91.6 / 79.7
   * - partition taps, SS / FF (ps)
     - 18.0 / 6.7
     - 18.1 / 6.7
   * - host and spine tap match, SS (ps)
     - 16.7, 3.6
     - 14.3, 3.6
   * - hold buffers, SLVT share (top)
     - 6.85%, 14.15%
     - 6.79%, 14.29%
   * - hold buffers, SLVT share, utilization (lsu)
     - 8.03%, 22.50%, 52.55%
     - 8.05%, 22.50%, 52.62%
   * - idle power, both figures
     - 6.77%, 6.77%
     - 6.80%, 6.79%

The tap report fails at both corners on the H-tree's layers alone: the
changed top keeps release 1.3's tree wires, with three short hops below M6
(runs/array/taps.rst). The arrivals pass.


The beat counters of release 1.4 (doc/eco.rst) were added to the final
database of top run 14, as ``make array-final`` builds it from a clean
checkout (after its clock ECO and hold ECO), with ``make array-eco``. The
partitions are those of release 1.3 (runs 13 with their ECOs), rebuilt in
the same build folder.

Tries
-----

The stage was run three times. The first two stopped in detailed routing,
and each fix went into flow/array_eco/eco.tcl before the next.

1. The two strobe registers had no release neighbour and were placed at the
   mean of the patch cells they drive and read, in the spine at y = 257 to
   268 um, 60 um south of the counters. Three M2 shorts against release
   wires at ``rbeat_q`` stayed through all six routing rounds
   (``u_host/_0000_`` against ``u_host/eco_perf_023`` and ``net6248``,
   ``u_host/_3184_`` against ``scan_en``), and the stage stopped.
   Fix: a register with no release neighbour goes beside the read data
   register.
2. With the strobes beside ``ctl_rdata`` at the north edge, round 4 still
   had 9 markers, again shorts and end-of-line keep-outs on M2 between the
   new cells' nets and release nets held as they were (``u_host/_0060_``,
   ``u_host/_0056_``, ``net497``). A new cell stands where a filler was,
   and release wires over it leave its pins no access while they are held.
   The run was stopped. Fix: every release net with M1 or M2 wiring within
   0.1 um of a new cell is routed again with the patch (62 nets).
3. This try routed clean in three rounds (lines below) and went through the
   hold ECO, and sign-off failed on two items. ``frozen``: the release buffer
   ``place2537`` moved by one row (0.54 um), because the hold ECO's slew
   repair resized it on the host reset net. Synthesis had merged the
   strobes' reset into their AND3 gates at the south edge, so that net ran
   across the die. ``electrical``: ``axi_wready`` met logic with no buffer
   between, because the gates read the port nets. The other items that had
   run passed (equiv, slack, routing, ir among them), and so did flat timing
   (setup +11.5 ps at SS, hold +6.7 ps at FF) and the shares (hold buffers
   6.79%, SLVT 14.29%). Fix: the two AND gates are cells of their own in
   the patch source, so the reset stays at the strobe registers, and they
   read the handshake behind the port buffers.
4. The run recorded under Figures.

Try 4
-----

Try 4 read release 1.3's load-store unit.

.. code-block:: text

   array_eco: patch of 163 cells and 42 port bits
   array_eco: reset from net2536, one of 138 nets of the reset tree
   array_eco: 26 new registers on the clock net clknet_leaf_29_host_clk
   array_eco: 26 registers stitched between u_host/ctl_rdata\[9\]$_SDFF_PN0_ and u_host/ctl_rdata\[6\]$_SDFF_PN0_ on chain 3
   array_eco: chains of 2408 to 2435 flops, balance ok (1.1%)
   array_eco: 171 cells added, no release cell moved
   array_eco: 67 release nets with wires over the new cells routed again
   array_eco: 270 nets to route
   hold_eco_route: round 1, 270 nets, 0 router violations, 10 check markers on them, 13.1 minutes so far
   hold_eco_route: round 2, 6 nets, 0 router violations, 1 check markers on them, 16.0 minutes so far
   hold_eco_route: round 3, 1 nets, 0 router violations, 0 check markers on them, 18.0 minutes so far
   hold_eco: slew and capacitance repair added 0 cells and resized 0
   hold_eco: 1 cells added, 0 resized, 0 swapped to a threshold twin

``make array-eco`` took 1,850 s at three threads. The first step added 171
cells (reports/asap7/array/eco/array_eco_cells.rpt):

- the 163 patch cells, 26 of them SDFHx1 flops, and 8 buffers that the
  repair of the new nets put on the two beat nets (BUFx6f, y = 3.8 to
  293.5 um).
- The two AND2 gates stand beside the AXI port buffers at the south edge
  (x = 123.2 and 161.8 um), and the other patch cells at y = 300 um or
  above, beside ``ctl_rdata`` at the north edge. No release cell moved.
- All 26 registers joined the host leaf ``clknet_leaf_29_host_clk``
  (BUFx24, 20 sinks before), and chain 3 grew from 2,409 to 2,435 flops.

The hold ECO that follows found no net over a slew or capacitance limit
and added one delay cell. runs/array/eco.png shows the changed top with the
nets of both steps highlighted (make array-eco-image).

Figures
-------

Release 1.3 is top run 14 as rebuilt for this ECO (runs/release.rst). The
timing figures are the stage's own sessions (sign-off's modes and
constraints, extracted parasitics), and flat timing and the clock figures
come from ``make array-eco-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, func (ps)
     - +23.7
     - +11.5
   * - hold at FF, func (ps)
     - +8.9
     - +8.9
   * - flat setup at SS / hold at FF (ps)
     - +23.7 / +6.7
     - +11.5 / +6.7
   * - insertion, SS / FF (ps)
     - 534.0 / 363.8
     - 534.0 / 363.8
   * - skew, SS / FF (ps)
     - 92.3 / 79.7
     - 92.3 / 79.7
   * - partition taps, SS / FF (ps)
     - 18.0 / 6.7
     - 18.1 / 6.7
   * - host spine tap, SS / FF (ps)
     - 16.7 / 5.7
     - 14.3 / 3.5
   * - hold buffers, SLVT share
     - 6.85%, 14.15%
     - 6.79%, 14.29%
   * - idle power, both figures
     - 6.77%, 6.77%
     - 6.80%, 6.79%
   * - top cells (without fill, decap and tap cells)
     - 16,156
     - 16,328
   * - top scan chains
     - 2,408 to 2,409 flops
     - 2,408 to 2,435 flops (1.1%)

Setup at SS lost 12.2 ps. The worst path now starts at ``addr_q[1]`` of the
register port and ends at ``u_stream_ctl/st_stride[22]``: the patch's
address decode hangs on the ``QN`` nets of ``addr_q[6:0]``, so they carry
more load. The new paths themselves have more slack.

Sign-off of the changed top, ``signoff run signoff/array_eco.toml -j 8
--record`` (1,857 s), reading the partitions' own PASS of this rebuild:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... cells_added=172 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=261
   SIGNOFF PASS array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The same run reads setup +11.5 ps at SS and hold +8.9 ps at FF, a static
drop of 1.48% (release 1.3: 1.48% VDD), clock-pin slew 46.6 ps at TT and a
port skew of 42.7 ps (release 1.3: 39.5 ps; the strobe registers are new
port registers of the AXI inputs). The record rows of array_eco went into
runs/signoff.csv. All goals of the change hold: 172 cells added against
300, none moved or removed, 261 nets rerouted against 600.

The project's own checks on the changed top (``make array-eco-checks``,
3,889 s) ended ``array-eco-checks: 0 of 19 failed``: hold-buffer and SLVT
shares, idle power, flat timing in both modes at both corners, the clock
figures, the tap report at both corners, the scan shift simulation (11
chains, 26,522 flops), the four-state reset check on the patched RTL, the
changed top's hand-off (32 files) read back with 0 failed, the pin order
unchanged, view accuracy at both corners, and the microinstruction probe.

Open points
-----------

- No transfer of the cases moves more than 512 beats, so bits 10 and 11 of
  either count are never set in the bench (doc/testbench.rst, Limits).
