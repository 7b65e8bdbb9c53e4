Release 1.4 ECO on lsu run 13
=============================

The write-count fix of release 1.4 (doc/eco.rst, Load-store unit write
count) was added to the final database of lsu run 13, as ``make
lsu-final`` builds it from a clean checkout (after its clock ECO, hold ECO
and threshold swaps), with ``make lsu-eco``. The database was rebuilt at
commit ``e3548f0`` in a build folder of its own.

Cause and fix
-------------

``aw_outstanding`` counted writes offered and not yet answered in 8 bits.
A strided store of 256 words whose responses came 712 cycles after their
AWs was done with none of them received, and after ``rst_n`` the drain
ended with all 256 unanswered. The patched RTL counts in 12 bits. On the
database the release's 8-bit count stays, and four new registers beside it
take the wraps of the low byte, up and down. The empty term that the store's
done condition and the unit's ``idle`` output read (``u_wr/_0397_``, the
output of ``u_wr/_1646_``) now passes through an AND with the four bits'
zero test.

The stage ran once. A trial placement on the unit's tree database
(``ECO_TRIAL_ODB``) passed sign-off's ``equiv`` against the patched
synthesis and failed it against release 1.3's (5 of 6,229 registers'
next states differ, ``u_wr.active`` and the drain state among them), before
the real run.

.. code-block:: text

   lsu_eco: patch of 47 cells and 15 port bits
   lsu_eco: reset from net2644, one of 3 nets of the reset tree
   lsu_eco: 47 cells, 4 of them scan flops, and 47 nets added; 2 loads of u_wr/_0397_ moved to u_wr/eco_count_empty_out
   lsu_eco: 4 new registers on the clock net clknet_leaf_82_clk_regs
   lsu_eco: 4 registers stitched between u_wr/aw_outstanding\[7\]$_SDFF_PP0_ and u_wr/aw_outstanding\[0\]$_SDFF_PP0_ on chain 0
   lsu_eco: chains of 2067 to 2085 flops, balance ok (0.9%)
   lsu_eco: 47 cells added, no release cell moved
   lsu_eco: 51 release nets with wires over the new cells routed again
   lsu_eco: 113 nets to route
   hold_eco_route: round 1, 113 nets, 0 router violations, 7 check markers on them, 5.3 minutes so far
   hold_eco_route: round 2, 7 nets, 0 router violations, 1 check markers on them, 8.1 minutes so far
   hold_eco_route: round 3, 1 nets, 0 router violations, 0 check markers on them, 8.9 minutes so far
   hold_eco: slew and capacitance repair added 0 cells and resized 0
   hold_eco: 21 cells added, 0 resized, 0 swapped to a threshold twin
   hold_eco_route: round 1, 42 nets, 0 router violations, 0 check markers on them, 2.1 minutes so far

``make lsu-eco`` took 1,551 s at three threads. The first step placed the
47 patch cells within 1.6 um of their targets, at x = 84.0 to 88.6 um and
y = 10.8 to 14.9 um, beside the count (reports/asap7/lsu/eco/
lsu_eco_cells.rpt). The repair of the new nets added nothing. The hold ECO
that follows added 21 cells on hold paths at FF, and hold at FF ended where
release 1.3 has it.

Figures
-------

Sign-off of the changed unit, ``signoff run signoff/lsu_eco.toml -j 6
--record`` (458 s):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  gatesim      24 of 24 items passed, 382 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cells_added=68 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=142
   SIGNOFF PASS lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (lsu run 13)
     - release 1.4 (lsu_eco)
   * - setup at SS, func (ps)
     - +4.4
     - +5.1
   * - hold at FF, func (ps)
     - +9.6
     - +9.6
   * - static IR drop
     - 0.88%
     - 0.87%
   * - clock-pin slew at TT (ps)
     - 18.4
     - 18.8
   * - port skew at SS (ps)
     - 44.4
     - 43.9
   * - cell area (um2)
     - 4,547.4
     - 4,554.5
   * - scan chains
     - 2,063 to 2,085 flops (1.1%)
     - 2,067 to 2,085 flops (0.9%), chain 0 +4

All goals of the change hold: 68 cells added against 150, none moved or
removed, 142 nets rerouted against 300. The record rows of lsu_eco went
into runs/signoff.csv. The mutant draw left three survivors, all in release
1.3 logic (``credits_home`` in ``u_rd.busy``, ``store_empty[0]`` of the
lanes and the W format flag ``read``, listed in doc/verification.rst).

Not checked here
----------------

- The project's own checks of the changed unit run with the changed top
  (``make array-eco-checks``), whose record is runs/array/eco.rst.
- The testbench has no indexed store and no read side with unanswered
  transfers, and its stores run without AXI stalls (doc/testbench.rst).
