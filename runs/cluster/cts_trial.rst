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


Run 13 tree
-----------

For run 13 we rebuilt the partition trees in the tree step and judged them
at global routing. Every trial starts from a new placement made with the
committed flow (run 12's synthesis, rows cut only in the bank channel) and
ends after global routing, at three threads. Run 12's own ``5_1_grt``
database is measured in the same way.

The tree-step changes of these trials (``flow/scripts/cts_tree.tcl`` and
its callers) are kept on the branch ``run13`` and are not yet in the flow of
``main``. The cluster gains on hold, clock-pin slew, port registers and
area, but its scan links lose setup at SS (-15.4 to -39.0 ps at global
routing) and its latest arrival stays over the 300 ps share. The load-store
unit loses hold endpoints and clock-pin slew. The next run takes the changes
only with the lsu's late input leaves explained and both outlines shrunk to
the smaller cell area, since both utilizations fall under the band.

Causes in run 12
~~~~~~~~~~~~~~~~

We read the tree of run 12's global-route database at SS with global-route
parasitics:

- The builder takes the 92 clock gates as macro sinks. It builds one tree
  for the gates and one for the 558 registers outside them, and matches the
  two with delay buffers at the register root. It grouped the gates four to
  a net over up to 98 um (``clknet_leaf_16_clk``), so their clock pins
  spread from 162 to 229 ps.

  .. code-block:: text

     [INFO CTS-0011]  Clock net "clk" for macros has 92 sinks.
     [INFO CTS-0011]  Clock net "clk_regs" for registers has 558 sinks.
     [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.

- The register tree has four branch buffers, all in the middle of the
  block. Its branch nets carry 13 to 19 leaf buffers, and
  ``clknet_2_3_0_clk_regs`` spans 150 um with 299 um of guides, so its leaf
  buffers see the clock from 185 to 262 ps. The port registers stand along
  the spine edge, 7 to 71 um from the nearest branch buffer, and ``uop_q``
  was clocked up to 36 ps after the mean at FF. Bank 3's clock buffer hung
  on such a net beside a leaf 84 um from the macro.
- The output stream buffers' slot gates each clock 33 to 35 registers over
  121 to 124 um from their centre, and the latest sinks sit below them
  (373.5 ps, ``g_output[1]`` slot_high).
- Every clock buffer is a BUFx24: 691 of them, 302 um2 or 7% of the cell
  area. Its input is 2.27 fF, so a branch net with 19 of them carries 43 fF
  before its wire.
- A register hung straight on a branch net makes the global router take
  that net for a leaf and put it on the signal layers (trial 5:
  ``clknet_2_3_0_clk_regs``, with ``head_half`` on it, had 323 um of
  guides on M1 to M4, and ``head_half`` 101 ps of slew at TT).

Changes
~~~~~~~

The same scripts serve both partitions:

- flow/scripts/cts_pre.tcl clones every clock gate whose registers span
  more than 40 um into gates of at most that span, each at the centre of its
  registers (69 clones here).
- flow/common.mk groups the gates within 20 um, as the registers are
  (``-macro_clustering_max_diameter 20`` in ``CTS_ARGS``).
- flow/scripts/cts_post.tcl, with its procedures in cts_tree.tcl, after the
  leaf split: gives each register on a branch net a leaf buffer of its own,
  removes the root buffer below each gate where the gate can drive the
  leaves itself (158 here), sizes each leaf buffer to the smallest of BUFx8,
  BUFx12 and BUFx24 that keeps 40 ps of slew at SS on the tree's estimate
  (573 BUFx8, 3 BUFx24), moves register leaves to the nearest branch, takes
  out delay buffers above the gates and at the register root while the
  registers below them arrive late, and gives the input port registers leaf
  buffers of their own aimed at 20 ps before the mean. Each macro's buffer
  moves to its clock pin and is aimed at the mean.
- flow/scripts/port_registers.tcl can be sourced for its walk alone, and
  clock_leaf_split.tcl's grouping takes a largest group size.
- flow/scripts/cts_figures.tcl reports the figures below for one corner on
  a global-route database.

Trials
~~~~~~

Each trial ran ``make cts grt`` of the flow on a copy of the placement
(``NUM_CORES=3``, the Makefile's ``DONT_USE_CELLS``, ``CTS_SNAPSHOTS=1``).
The trials differ as follows:

- Trial 1: gate clones, gates grouped within 20 um, and the first version of
  the port leaves. The leaf sizing sized nothing (a script fault counted the
  registers as tree loads), and the macros' buffers stood beside their leaf.
- Trial 5: the scripts as listed above, except that registers stayed on
  branch nets and the port leaves could also go on the nets that feed the
  gates.
- Trial 6: as trial 5 without the gates' feeds, with registers moved from
  branch nets to the nearest leaf, and with the macros' buffers beside their
  leaf instead of at the pin.
- Trial 8: as trial 6 with the macros' buffers at the pin again, and port
  leaves stepped back a level where they landed early.
- Trial 10: as trial 8 with the gates' feeds back, and a leaf buffer of its
  own for each register on a branch net. It ran with one more step, which
  moved early port leaves a level back down, and that step changed nothing
  here. It is taken out of the scripts, because it made the load-store
  unit worse (its trial 9, runs/lsu/cts_trial.rst). The tree step's report lines of the scripts as
  left were checked against trial 10's by running the post-tree hook again
  on the same post-tree snapshot (``4_1_pre_repair_hold_setup.odb``). Every
  line matched. The database itself was not built again.

Trials 2 to 4, 7 and 9 were stopped in the tree step or before global
routing (an endless loop in the port leaf choice, port leaves that
overshot, a trial superseded by the next) and were not measured.

The figures come from flow/scripts/cts_figures.tcl on each ``5_1_grt``
database, run as an own step of the flow's make, one corner a session:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/cluster/config.mk \
     WORK_HOME=build/cluster CORNERS=typ 'TYP_LIB_FILES=$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)' \
     CTS_FIGURES_ODB=build/cluster/results/asap7/cluster/base/5_1_grt.odb \
     -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/cts_figures.tcl

and likewise with ``CORNERS=slow`` and ``CORNERS=fast``. They use
global-route parasitics and the ``func`` SDC with ``scan_en`` held low,
with the budgets at the mean register arrival of that layout. Arrivals are late, with the 5% derate.
"Input registers" are all registers that an input port reaches, also
through logic, and the port register skew is the largest distance of any
register on a port path from the mean (midway between early and late). Hold
buffers and utilization come from ``make cluster-holdshare`` and ``make
cluster-util`` with ``CHECK_INPUT`` set to the database, and the last row
from the flow's own log. Figures in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - trial 1
     - trial 5
     - trial 6
     - trial 8
     - trial 10
   * - late clock arrival at SS, earliest to latest (ps)
     - 230.8 to 373.5
     - 246.8 to 363.4
     - 225.0 to 386.4
     - 227.6 to 342.2
     - 224.1 to 340.9
     - 225.4 to 337.7
   * - late clock arrival at FF (ps)
     - 144.2 to 255.6
     - 157.9 to 241.1
     - 143.9 to 268.8
     - 144.0 to 261.5
     - 144.5 to 232.7
     - 143.9 to 221.8
   * - mean register arrival at SS and FF (ps)
     - 273.5, 177.6
     - 270.7, 171.5
     - 257.5, 162.1
     - 255.1, 160.1
     - 258.2, 162.5
     - 256.3, 160.9
   * - input registers against the mean at SS (ps)
     - -37.4 to +23.4
     - -39.9 to +22.7
     - -47.9 to +19.2
     - -43.6 to +12.9
     - -49.3 to +22.1
     - -46.4 to +18.0
   * - input registers against the mean at FF (ps)
     - -22.3 to +36.2
     - -22.2 to +12.7
     - -23.5 to +14.3
     - -19.5 to +11.7
     - -24.7 to +18.4
     - -22.0 to +13.4
   * - input registers after the mean at FF (of 200)
     - 77
     - 5
     - 29
     - 37
     - 25
     - 37
   * - port register skew at SS and FF (ps, bar 62.5)
     - 37.4, 36.2
     - 39.9, 22.2
     - 47.9, 23.5
     - 43.6, 19.5
     - 49.3, 24.7
     - 46.4, 22.0
   * - clock-pin slew at TT, worst (ps) and pins over 60
     - 64.5, 6
     - 214.2, 5
     - 101.3, 1
     - 221.1, 6
     - 86.5, 2
     - 38.1, 0
   * - setup WNS, TNS, endpoints at SS (ps)
     - -15.4, -16.8, 2
     - -37.4, -50.2, 3
     - -38.7, -172.9, 15
     - -44.7, -141.5, 13
     - -30.3, -94.1, 11
     - -39.0, -79.2, 6
   * - setup WNS, TNS, endpoints at TT (ps)
     - +129.3
     - +118.3
     - +120.4
     - +117.2
     - +122.4
     - +120.0
   * - setup WNS, TNS, endpoints at FF (ps)
     - +204.4
     - +203.2
     - +205.4
     - +202.5
     - +202.7
     - +205.5
   * - hold WNS, TNS, endpoints at SS (ps)
     - -17.6, -37.4, 5
     - +10.9
     - +11.2
     - -6.6, -12.0, 2
     - -5.4, -5.4, 1
     - +12.2
   * - hold WNS, TNS, endpoints at TT (ps)
     - -13.8, -36.7, 5
     - -2.2, -4.2, 3
     - -27.8, -143.7, 18
     - -1.5, -2.1, 2
     - -12.4, -65.5, 14
     - +7.7
   * - hold WNS, TNS, endpoints at FF (ps)
     - -23.4, -930.5, 78
     - -30.0, -711.3, 96
     - -52.9, -2649.3, 163
     - -33.9, -442.5, 48
     - -32.1, -1526.0, 107
     - -16.3, -49.4, 8
   * - hold buffers, share of cell area (hold_share check)
     - 1,850, 4.37%
     - 1,474, 3.58%
     - 1,411, 3.52%
     - 1,664, 4.09%
     - 1,419, 3.51%
     - 1,421, 3.55%
   * - cell area (um2) and utilization (utilization check)
     - 4,343.2, 52.32%
     - 4,213.6, 51.37%
     - 4,139.8, 50.83%
     - 4,160.3, 50.98%
     - 4,140.2, 50.84%
     - 4,134.2, 50.79%
   * - flow log after global routing, worst setup and hold (ps)
     - -1.5, -18.3
     - +0.5, -30.0
     - +0.0, -52.9
     - +0.1, -33.9
     - +2.1, -32.1
     - +2.2, -16.3

Trial 10 is the best. Against run 12 at global routing:

- The latest sink at FF comes 34 ps sooner (221.8 against 255.6 ps) and at
  SS 36 ps sooner (337.7 against 373.5 ps). The mean falls by 17 ps.
- The 163 registers on port leaves are clocked before the mean: their late
  arrival at FF is 149.3 to 161.9 ps, so midway between early and late at
  most about 154 ps, against the mean's 160.9 ps. The 37 input registers
  after the mean at FF are reached through logic (``cfg_valid_q`` is the
  latest, 13.4 ps after it), and the port leaves do not take them.
- No clock pin is over 60 ps at TT (38.1 ps at bank 3). The two macros
  that were fed across the bank channel from a branch 67 um away (trial 5,
  386 ps at bank 2, hold -52.9 ps at its data inputs) or driven from a
  leaf 84 um away (trial 6, 221 ps of slew at bank 3) now sit on their own
  buffer at the pin.
- Hold at FF needs much less: -16.3 ps on 8 endpoints (bank 3's data
  inputs) against -23.4 ps on 78, and TT and SS pass. The tree step's
  repair added 2.1% of area (run 12: 2.7%), and hold buffers fell from
  1,850 to 1,421 cells.
- The clock buffers take 136.6 um2 instead of 302.2 um2 (658 against 691),
  and the 69 gate clones 21 um2.

What is still missed or unchecked:

- The latest sink at SS is 337.7 ps against the plan's 300 ps share, and
  the mean itself is at 256 ps. The gated branches run through six to
  seven stages of about 30 ps each at SS from the pin. Meeting 300 ps at
  every sink needs a shallower tree than the builder's split into a gate
  tree and a register tree, which we did not try.
- Setup at SS fails on 6 scan links by up to -39.0 ps
  (``g_input[2]`` ``fetch_left[6]/SI``, against -15.4 ps on 2 in run 12). The links
  cross between clock leaves, and no repair at global routing touches them.
- Utilization is 50.79%, under the check's band of 51 to 53%, because the
  cell area fell by 209 um2. The outline would have to shrink to come back
  into it, which this work does not change.
- The tree step aims the port leaves and macro buffers with the placement
  estimate, and global routing moves them. The banks' clocks, aimed at the
  mean, arrive at 168.9 to 221.8 ps at FF (late arrival, bank 2 the
  latest sink of the block) against the mean's 160.9 ps.
- The idle-power script traces each clock gate by its RTL name. The clones
  (``..._clone1`` and on) are not in the trace, so that script will count
  them as untraced and clocking every cycle until it maps a clone to its
  gate.
- Detailed routing, extraction and sign-off were not run on any trial.


Run 13 tree, second round
-------------------------

The tree-step and outline changes of this round are committed on the
branch ``run13`` (commit ``b46d03d``), from which partition run 13 is being
routed. The flow of ``main`` does not carry them yet, because the new
outlines move the top's die and with it the bump plan that sign-off reads
for the top, which must then follow from a top run on run 13's views.

After trial 10 we read the tree and the failing paths of its global-route
database at SS (global-route parasitics, late arrival with the 5% derate),
fixed the causes in the tree step, and ran four more trials on the outline
of run 13 (doc/plan.rst, Partition outlines). Each ran the tree step and
global routing at three threads on a new placement of the committed flow,
and was measured as trials 1 to 10 were.

Causes in trial 10
~~~~~~~~~~~~~~~~~~

- The scan-link setup misses are scan input paths. ``scan_in[1]`` reaches
  ``u_srf/g_input[2].u_buffer/fetch_left[6]/SI`` through three HB4xp67
  cells (``hold4100``, ``hold2714``, ``hold4101``), 413 ps at SS, and
  ``scan_in[0]`` reaches ``cfg_count_q[2]/SI`` through three more. The
  flow leaves ``scan_en`` free, and its SDC then gives the scan inputs a
  maximum input delay of 0, so hold repair saw no setup limit on them.
  Sign-off's ``func`` mode holds them to 800 ps like every other input.
  ``xsw_rx_data[12]`` failed by 4.7 ps behind three HB4 cells that hold
  repair had placed with placement parasitics, with no setup left for what
  global routing added.
- The latest sink, bank 2's clock pin at 337.7 ps, hangs on
  ``clknet_2_3_0_clk_regs``, a BUFx24 with 23 loads over 155.5 um
  (357 um of route guides). The branch buffer's output switches at
  248.0 ps and its far leaf buffers at 334.0 ps. The tree step's estimate
  misses most of that wire, so the macro buffer aimed at the mean landed
  late.
- The register tree starts with three delay buffers (outputs at 58.2,
  85.2 and 111.8 ps), kept to match the gated branches.

Trial 11 showed two more causes:

- The builder hangs 314 inverters and buffers with open outputs
  (``clkload*``) on its nets to balance the tree as it built it. A net with
  such a load is not an inner net of buffers and gates, so the split below
  left it alone. ``clknet_2_3_0_clk`` kept a CKINVDCx11 and nine leaf
  buffers 22 to 40 um from its driver, which saw 156 to 175 ps of slew at
  SS. ``delaybuf_0_clk`` took 54 ps behind it, on the way to the latest
  sink of trial 11 (334.4 ps).
- The split ran before the delay buffers above the gates were taken out,
  and their loads then joined the nets above again.

Trial 12 showed the last one: with every inner net cut, the copies of the
buffers one level below the clk port landed on ``clknet_0_clk``, which
then ran 184 um to 9 loads. The buffer at its far end switched 99 ps after
its driver.

Changes
~~~~~~~

- Both outlines shrink to 52% of the trial areas (doc/plan.rst, Partition
  outlines).
- flow/scripts/cts_post.tcl gives ``scan_in`` the functional 800 ps again
  after the SDC is read, and hold repair keeps 15 ps of setup
  (``-setup_margin 15``).
- The builder's dummy loads are removed before the tree is reworked.
- Leaf buffers more than 4 um from the centre of their sinks move there
  (``leaf_split``). The builder left some up to 20 um from their only
  register.
- Inner nets of the ungated trees are cut to at most 12 loads within 40 um,
  each group driven by a copy of the net's buffer at its centre
  (``branch_split`` in flow/scripts/cts_tree.tcl). This runs after the
  delay buffers above the gates are taken out, and leaves the nets driven
  from the first two buffer levels below the clk port as built.
- A port tap that lands more than 25 ps before its target gets a BUFx4 in
  front of it (the load-store unit's record).

The trials differ as follows:

- Trial 11: the outline, the scan input limit, the hold repair's setup
  margin, the leaf move, and the split before the gate delays are taken
  out.
- Trial 12: as trial 11 with the dummy loads removed and the split moved
  after the gate delays. Its placement is new, because the flow's macro
  hook now stands the two banks of each column one row apart
  (flow/cluster/macros.tcl), and it holds 84 gate clones against trial
  11's 47.
- Trial 14: as trial 12 with the top two buffer levels left unsplit and
  the port tap delay (no tap here was early enough to get one), on trial
  12's placement. Trial 13 was a load-store unit trial.

Results
~~~~~~~

Figures as for trials 1 to 10 (flow/scripts/cts_figures.tcl on each
``5_1_grt`` database, one corner a session, and ``make cluster-holdshare``
and ``make cluster-util`` with ``CHECK_INPUT`` set). Trials 11 to 14 stand
in the smaller core, trial 10 and run 12 in the old one. Figures in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - trial 10
     - trial 11
     - trial 12
     - trial 14
   * - late clock arrival at SS, earliest to latest (ps)
     - 230.8 to 373.5
     - 225.4 to 337.7
     - 228.6 to 334.4
     - 267.3 to 355.9
     - 231.2 to 320.6
   * - late clock arrival at FF (ps)
     - 144.2 to 255.6
     - 143.9 to 221.8
     - 146.6 to 225.0
     - 175.2 to 234.2
     - 148.9 to 197.5
   * - mean register arrival at SS and FF (ps)
     - 273.5, 177.6
     - 256.3, 160.9
     - 251.3, 160.5
     - 293.1, 191.7
     - 258.2, 162.0
   * - input registers against the mean at SS (ps)
     - -37.4 to +23.4
     - -46.4 to +18.0
     - -38.1 to +45.8
     - -43.9 to +9.9
     - -35.7 to +18.1
   * - input registers against the mean at FF (ps)
     - -22.3 to +36.2
     - -22.0 to +13.4
     - -19.5 to +36.1
     - -28.1 to +5.2
     - -15.5 to +17.8
   * - input registers after the mean at FF (of 200)
     - 77
     - 37
     - 37
     - 5
     - 108
   * - port register skew at SS and FF (ps, bar 62.5)
     - 37.4, 36.2
     - 46.4, 22.0
     - 46.4, 37.0
     - 43.9, 28.1
     - 35.7, 18.2
   * - clock-pin slew at TT, worst (ps) and pins over 60
     - 64.5, 6
     - 38.1, 0
     - 41.2, 0
     - 42.9, 0
     - 43.5, 0
   * - setup WNS, TNS, endpoints at SS (ps)
     - -15.4, -16.8, 2
     - -39.0, -79.2, 6
     - -5.4, -5.4, 1
     - +28.4
     - +30.8
   * - setup WNS, TNS, endpoints at TT (ps)
     - +129.3
     - +120.0
     - +145.2
     - +152.7
     - +157.2
   * - setup WNS, TNS, endpoints at FF (ps)
     - +204.4
     - +205.5
     - +226.4
     - +219.9
     - +229.8
   * - hold WNS, TNS, endpoints at SS (ps)
     - -17.6, -37.4, 5
     - +12.2
     - +1.1
     - +2.1
     - +9.7
   * - hold WNS, TNS, endpoints at TT (ps)
     - -13.8, -36.7, 5
     - +7.7
     - -4.1, -4.1, 1
     - -3.7, -3.7, 2
     - -1.6, -3.9, 4
   * - hold WNS, TNS, endpoints at FF (ps)
     - -23.4, -930.5, 78
     - -16.3, -49.4, 8
     - -10.4, -67.9, 22
     - -15.1, -436.1, 52
     - -18.0, -607.1, 101
   * - hold buffers, share of cell area (hold_share check)
     - 1,850, 4.37%
     - 1,421, 3.55%
     - 1,358, 3.38%
     - 1,312, 3.25%
     - 1,219, 3.02%
   * - cell area (um2) and utilization (utilization check)
     - 4,343.2, 52.32%
     - 4,134.2, 50.79%
     - 4,119.2, 52.10%
     - 4,125.4, 52.14%
     - 4,113.1, 52.05%
   * - flow log after global routing, worst setup and hold (ps)
     - -1.5, -18.3
     - +2.2, -16.3
     - +1.8, -10.4
     - +3.0, -39.1
     - +30.5, -18.0

Trial 14 is the best, and the scripts as left give it. Against run 12 at
global routing:

- The latest sink comes 52.9 ps sooner at SS (320.6 against 373.5 ps) and
  58.1 ps sooner at FF (197.5 against 255.6 ps). The spread of the late
  arrivals at FF falls from 111.4 to 48.6 ps.
- Setup passes at every corner (+30.8 ps at SS, against -15.4 ps on two
  scan inputs). Each scan input now passes two HB4xp67 cells where it
  passed three in trial 10, with +66.6 and +100.8 ps of setup slack at SS.
- Hold at FF is -18.0 ps on 101 endpoints (TNS -607.1 ps) against -23.4 ps
  on 78 (TNS -930.5 ps), and SS passes. Of the 101, 61 are bank data
  inputs (``wd_in``), 21 are ``uop_q``, 14 are ``u_comm/received_word``
  and 5 are other input registers. Trial 12 had fewer (-15.1 ps on 52).
- Port register skew is 35.7 ps at SS and 18.2 ps at FF. The input
  registers lie between -15.5 and +17.8 ps of the mean at FF, against up
  to +36.2 ps in run 12.
- Clock-pin slew is at most 43.5 ps at TT (bank 3's clock pin), hold
  buffers take 3.02% of the cell area, and utilization is 52.05%.

What is still missed or unchecked:

- The latest sink at SS is 320.6 ps against the plan's 300 ps share. The
  gated registers sit five stages from the clk pin (two tree levels, a
  leaf, the gate and its leaf), and the register tree still starts with
  three delay buffers to match them.
- 108 of the 200 input registers are clocked after the mean at FF, by at
  most 17.8 ps. The port leaves aim at 20 ps before the mean on the tree
  step's estimate (placement parasitics, clock wires taken as M3), which
  still misses part of the wire delay that global routing shows.
- Hold at FF still fails at the bank data inputs and at input registers.
  What the repair can add on the input paths is bounded by the setup
  margin of 15 ps at SS. Both are left to the routed database's hold ECO.
- Trial 12's floorplan and placement differ from trial 11's, so trials 11
  and 12 differ by more than the scripts. Trial 14 shares trial 12's
  placement.
- Detailed routing, extraction and sign-off were not run on any trial.
  Run 13's detailed routing starts from trial 14's databases.
