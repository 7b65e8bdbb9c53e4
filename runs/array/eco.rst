Release 1.4 ECO on top run 14
=============================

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

Try 3
-----

.. code-block:: text

   array_eco: patch of 161 cells and 42 port bits
   array_eco: reset from net2536, one of 138 nets of the reset tree
   array_eco: 26 new registers on the clock net clknet_leaf_29_host_clk
   array_eco: 26 registers stitched between u_host/ctl_rdata\[9\]$_SDFF_PN0_ and u_host/ctl_rdata\[6\]$_SDFF_PN0_ on chain 3
   array_eco: chains of 2408 to 2435 flops, balance ok (1.1%)
   array_eco: 166 cells added, no release cell moved
   array_eco: 62 release nets with wires over the new cells routed again
   array_eco: 260 nets to route
   hold_eco_route: round 1, 260 nets, 0 router violations, 9 check markers on them, 12.6 minutes so far
   hold_eco_route: round 2, 5 nets, 0 router violations, 1 check markers on them, 15.3 minutes so far
   hold_eco_route: round 3, 1 nets, 0 router violations, 0 check markers on them, 17.2 minutes so far

Cells added by the first step (reports/asap7/array/eco/array_eco_cells.rpt):

- 161 patch cells, 26 of them SDFHx1 flops, and 5 buffers that the repair
  of the new nets put on the two beat nets (BUFx6f at y = 71 to 268 um).
- 155 cells stand at y = 300 um or above, beside ``ctl_rdata`` at the north
  edge, and the two AND3 gates of the strobes at the south edge beside the
  AXI pins (x = 123.1 and 161.8 um). Legalization moved a cell 0.74 um from
  its target on the mean and 3.9 um at most. No release cell moved.
- All 26 registers joined the host leaf ``clknet_leaf_29_host_clk``
  (BUFx24, 20 sinks before), and chain 3 grew from 2,409 to 2,435 flops.

Figures
-------

The fourth try was running when this record was written, and its figures
follow once its sign-off run ends.

Open points
-----------

- No transfer of the cases moves more than 512 beats, so bits 10 and 11 of
  either count are never set in the bench (doc/testbench.rst, Limits).
