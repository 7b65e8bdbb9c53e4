Cluster clock tree trial
========================

After the fourth placement we ran the clock tree step once, to see the
insertion delay and how far hold repair closes the partition's port budgets.
It is a trial: the flow stops after this step, and nothing downstream uses
its database.

.. code-block:: text

   make cluster-cts cluster-cts-report

The step uses flow/scripts/cts_pre.tcl and cts_post.tcl. Clock wires are
estimated on M5, the four SRAM clock pins are cut before the tree is built
and joined afterwards to the nearest ungated leaf of the register tree, the
SDC is read again with ``clock_tree_built`` set, and setup and then hold are
repaired (hold margin 10 ps, HB cells allowed).

Results
-------

Figures from ``make cluster-cts-report``, placement parasitics, propagated
clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clock latency at the sinks (ps)
     - 214.8 to 332.0
     - 135.1 to 228.5
   * - latency spread (ps)
     - 117.2
     - 93.3
   * - setup WNS (ps)
     - +4.8
     - +111.4
   * - hold WNS (ps)
     - -16.4 (176 endpoints)
     - -53.9 (307 endpoints)

Hold repair inserted 948 cells, all HB4xp67, which take 96.7 um2 or 2.3% of
the standard-cell area. It began at -92.6 ps and stopped at -39.7 ps:

.. code-block:: text

   0 |  0 |   0 | 0 | +0.0% | -92.608 | -24543.586 | u_comm/received_word[24]$_DFF_P_/D
   final |  1 | 948 | 0 | +1.4% | -39.749 | -8675.997 | uop_q[19]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Findings
--------

- The remaining hold misses are at input ports (``uop_data`` to ``uop_q``
  is the worst). An input has 210 ps at SS for setup and must hold 50 ps
  before the mean clock at FF. The delay that hold needs at FF costs about
  twice as much at SS, and the repair stops where setup would fail. The
  input window of the partition budgets is too narrow for the repair as it
  stands.
- The latest sink is bank 2's clock pin. The nearest ungated leaf was 49 um
  away, because most registers beside the banks sit behind clock gates, and
  the long wire makes the macro the latest sink. The macros want a leaf
  buffer of their own.
- The first run of this step joined the macro clock pins to gated leaves,
  which would have stopped a bank whenever that gate closed. The hook now
  traces each candidate leaf back to ``clk`` through buffers only.
- The reported setup skew (227.5 ps) is a clock-gating check from a
  multiplier flop to its clock gate, not a register pair.

Not done: routing, extraction, a second corner for the tree, and any check
of the gated branches' balance.
