Own checks
==========

Four targets of the specification are not judged by ``signoff``: the share of
hold buffers in the cell area, the share of SLVT cells, partition utilization
and the ratio of idle to full-load standard-cell power. We measure each with
a script of our own, run by make from ``flow/checks.mk``. Every check prints
exactly one ``PASS`` or ``FAIL`` line with its figure and limit, and exits
non-zero on a failure. A missing database, an unparsed line, a level without
cells or a tool that stops also ends in ``FAIL``.

.. list-table::
   :header-rows: 1

   * - target
     - make
     - script
     - limit
   * - hold-buffer share
     - ``cluster-holdshare``, ``lsu-holdshare``, ``array-holdshare``
     - ``scripts/check_hold_buffers.tcl``
     - under 10% of the level's standard-cell area
   * - SLVT share
     - ``cluster-slvt``, ``lsu-slvt``, ``array-slvt``
     - ``scripts/check_slvt.tcl``
     - at most 25% of the level's standard cells
   * - partition utilization
     - ``cluster-util``, ``lsu-util``
     - ``scripts/check_utilization.tcl``
     - 52%, read as 51 to 53%
   * - idle power
     - ``idle-power``
     - ``scripts/idle_power/``
     - idle at most 15% of full load, standard cells, TT

``make own-checks`` runs all nine and reports how many failed. By default
each check reads the routed database of its level
(``build/<level>/results/asap7/<level>/base/6_final.odb``). ``CHECK_STAGE``
selects another stage for every level (``CHECK_STAGE=3_place``), and
``CHECK_INPUT`` names one database or netlist (``.v``) for a single check.
``CHECK_LIMIT`` replaces the limit. The idle-power check takes
``POWER_STAGE``, or ``POWER_INPUT_<level>`` for one level. The hold-buffer
and SLVT checks read their level and pick its standard cells through the
same procs (``scripts/level.tcl``), so both count the same cells.

``make array-htree-layers`` runs the layer check of the routed H-tree on
its own, on the top's final database or on the one that ``CHECK_INPUT``
names. The tap report runs the same check at both corners, so it is not one
of the own checks. The rule and its allowance are given in the top clock
notes (Top clock, Tree layer check).

Hold-buffer share
-----------------

A cell counts as a hold buffer when the resizer's hold repair named it
(``holdN``, in any hierarchy) or when its master is an HB delay cell. The
flow frees the HB cells for hold repair alone, so we count them too wherever
they come from. On the synthesized netlist the HB cells are synthesis
buffers, and the figure there is an upper bound only. The denominator is the
area of every standard cell except fill, decap, tap, end and antenna cells
(LEF classes ``CORE SPACER``, ``CORE WELLTAP``, ``ENDCAP`` and
``CORE ANTENNACELL``), which raises the share slightly.
Macros and, at the top, the partitions are left out.

SLVT share
----------

The share is the count of instances whose master ends in ``_ASAP7_75t_SL``
over all standard-cell instances. Fill and decap cells are placed in every
threshold flavour, SLVT among them, and switch nothing, so they are left out
of both counts, as are the taps (LVT). A master of no known flavour fails the
check.

Partition utilization
---------------------

Used area is every standard cell with scan flops, tree, repair and hold
buffers and taps, plus the macros. Fill and decap cells are left out,
since the flow adds them after routing. The core area is the database's
core box. The specification gives 52% as a target, not a bound, and the
outline snaps to sites and rows, so we read it as 52% within one point. The
check also prints the core that gives exactly 52% with the present height to
width ratio, and the die around it with the present margins, rounded up to
whole sites (0.054 um) and rows (0.27 um). Channel widths at the top are
checked by ``scripts/check_top_floorplan.tcl``.

Idle power
----------

The workload's activity comes from the RTL bench, built by Verilator with
``--trace`` and a small main program that writes the trace of one time window
only (``trace_main.cpp``). Two runs are traced:

- The ``workload`` case gives the full-load window, the 150 cycles between
  its two window events (``window_start_ns`` and ``window_end_ns``), with the
  load, the kernel and the store overlapped. A wait of 400 cycles is added
  before its ``END``, and 300 cycles of it, from 50 cycles after the last
  store, give the first idle window.
- The ``kernel_tail`` case gives the second idle window the same way. Its
  kernel ends with unread input, which is discarded (design review R2-5).

Each window is traced in a first run to find its times and in a second to
write it. ``vcd_activity.py`` turns each trace into one line per bit, with
its toggle count and the fraction of time it is high. Before any analysis the
check confirms that every partition tap toggles on every cycle of the
full-load window and never in either idle window.

Each level is analysed with OpenSTA (``openroad``) on its own database, with
the TT Liberty of the three standard-cell flavours and the one Liberty view
of each macro:

- ``read_vcd -scope`` annotates the ports. It finds no internal net of a
  flattened netlist, so registers are mapped by name. A register keeps its
  RTL name in the netlist (``word\[3\]$_DFF_P_`` is bit 3 of ``word``), and
  its output takes the toggle rate and duty of that bit (inverted on
  ``QN``). The check fails if fewer than 90% of the registers are found.
- The clock network is walked from ``clk`` through buffers and inverters,
  and every pin takes the port's activity. The output of each clock gate
  (the tap gates and the fine-grain gates) takes the gate's own trace, so
  everything behind a closed gate stops. A gate missing from the trace would
  pass its input on, which can only raise idle power.
- The SDC's clock is replaced by a virtual clock of the same period. OpenSTA
  gives every pin of a real clock network the full clock rate whatever was
  annotated, which would count a closed tap as running.
- Inputs that the trace does not reach are held still
  (``set_power_activity -input -density 0``). Combinational nets and the few
  unmatched registers take the activity that OpenSTA propagates from the
  annotated pins.
- A routed database is read with its SPEF, a placed one with the placement
  estimate (``estimate_parasitics -placement``).
- A level placed without its clock tree has clock nets of hundreds of loads
  and slews of 1 to 3 ns, at which OpenSTA would take the flops' internal
  power and cap their toggle rate. When the ``clk`` net has more than 64
  loads, every clock pin is given 60 ps (``set_assigned_transition``), the
  slew that the tree must meet at TT.

We analyse per level and add the levels. The top is analysed with the
partitions as black boxes, so its figure holds its own cells only. The one
cluster database is analysed four times, with the trace of each cluster
instance, and the load-store unit once. Full load and idle are each the sum
of the top, the four clusters and the load-store unit. Standard-cell power
is the total less the macro and pad groups, and the macros are listed
beside it.

Results
-------

The latest figures come from the routed databases (``6_final.odb``) of the
runs named in the table. The own checks were run there with ``make
LEVEL-holdshare LEVEL-slvt LEVEL-util``, and the idle power with ``make
idle-power`` while the build held top run 7 and partition run 10.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - run
     - figure
     - limit
     - verdict
   * - hold-buffer share
     - cluster
     - 10
     - 8.60% (382.8 of 4,452.8 um2)
     - under 10%
     - pass
   * - hold-buffer share
     - lsu
     - 11
     - 14.54% (7,140 ``holdN`` cells, 725.8 of 4,992.5 um2)
     - under 10%
     - fail
   * - hold-buffer share
     - array
     - 8
     - 3.82%
     - under 10%
     - pass
   * - SLVT share
     - cluster
     - 10
     - 22.99%
     - at most 25%
     - pass
   * - SLVT share
     - lsu
     - 11
     - 21.75%
     - at most 25%
     - pass
   * - SLVT share
     - array
     - 8
     - 15.31%
     - at most 25%
     - pass
   * - utilization
     - cluster
     - 10
     - 53.48%
     - 51 to 53%
     - fail
   * - utilization
     - lsu
     - 11
     - 62.32%
     - 51 to 53%
     - fail
   * - idle power
     - all
     - top 7, partitions 10
     - 6.70% (7.372 of 109.993 mW)
     - at most 15%
     - pass

Idle power by level from that run, at TT:

.. list-table::
   :header-rows: 1

   * - level
     - full load (mW)
     - idle (mW)
     - idle / full
     - macros full / idle (mW)
   * - array (own cells)
     - 9.001
     - 6.694
     - 74.4%
     - 4.562 / 4.562
   * - cluster (four)
     - 89.279
     - 0.539
     - 0.6%
     - 36.771 / 2.062
   * - lsu
     - 11.713
     - 0.140
     - 1.2%
     - 17.732 / 0.516
   * - total
     - 109.993
     - 7.372
     - 6.7%
     - 59.065 / 7.140

Idle power is almost all the top's own registers on the two spine taps,
which never stop. In each partition only leakage is left. The two microcode
macros hang on the spine's tree and draw the same 4.562 mW idle as at full
load. The macro figures rest on the typical-only views of the kit's SRAM
macros and are estimates. The routed top, with its H-tree and spine trees,
reads 9.001 mW at full load and 6.694 mW idle, against 5.828 mW and
3.512 mW for its placement with the 60 ps stand-in slew below.

Before any level was routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first figures came from copies of the placed and clock-tree databases
of 2026-12-20 in ``build/checks/db/``, made with ``make <check>
CHECK_INPUT=...`` and, for idle power, ``make idle-power`` with
``POWER_INPUT_<level>`` set to the same copies. The hold shares of the
clock-tree databases of 21:05 (cluster) and 21:03 (load-store unit) equal
those of the routed run 10 of each.

.. list-table::
   :header-rows: 1

   * - database
     - hold share
     - SLVT share
     - utilization
   * - cluster placement, 17:23 (``cluster_3_place.odb``)
     - 0.00%
     - 32.43%
     - 48.33%
   * - cluster clock tree, 19:59 (``cluster_4_cts.odb``)
     - 7.64%
     - 28.14%
     - 53.06%
   * - cluster clock tree, 21:05 (``cluster_4_cts_2105.odb``)
     - 8.60%
     - 27.59%
     - 53.48%
   * - lsu placement, 20:16 (``lsu_3_place.odb``)
     - 0.00%
     - 29.21%
     - 50.00%
   * - lsu clock tree, 20:22 (``lsu_4_cts.odb``)
     - 10.68%
     - 23.35%
     - 60.11%
   * - lsu clock tree, 20:45 (``lsu_4_cts_2045.odb``)
     - 12.31%
     - 22.51%
     - 60.93%
   * - lsu clock tree, 21:03 (``lsu_4_cts_2103.odb``)
     - 13.38%
     - 22.08%
     - 61.63%
   * - array placement, 16:36 (``array_3_place.odb``)
     - 0.00%
     - 16.38%
     -

The idle ratio on the three latest of these was 4.02% (4.245 of
105.691 mW), and 4.10% with the cluster and load-store trees of 19:59 and
20:22. The SLVT share also failed on the synthesized netlists (cluster
38.73%, top 25.89%), so synthesis and repair both took too many SLVT cells.
The final stage's SLVT swap brought the cluster to 22.99% in run 10.
Between placement and the clock tree both partitions gained 8 to 12 points
of utilization, mostly in hold buffers, so outlines are taken from routed
databases.

Tests
-----

``tests/own_checks/test_own_checks.py`` shows each check failing on a bad
input built in the test, and passing on a good one where that is cheap. A
missing tool fails the test.

.. list-table::
   :header-rows: 1

   * - test
     - input
     - outcome
   * - hold share, hold-heavy netlist
     - one ``holdN`` HB cell, one other HB cell, two inverters
     - FAIL at 70.00%
   * - hold share, good netlist
     - one ``holdN`` HB cell and 40 inverters
     - PASS at 5.51%
   * - hold share, no database
     - a path that does not exist
     - FAIL, cannot read
   * - SLVT share, SLVT-heavy netlist
     - three SLVT and one RVT inverter, four SLVT fill cells, one tap
     - FAIL at 75.00%, five cells left out
   * - SLVT share, fill left out
     - one SLVT and four RVT inverters, eight SLVT fill cells
     - PASS at 20.00%
   * - SLVT share, no cells
     - one tap cell
     - FAIL, no standard cells
   * - utilization, large core
     - 1,000 inverters in 340 sites by 34 rows
     - FAIL at 25.95%
   * - utilization, right core
     - 1,000 inverters in 170 sites by 34 rows
     - PASS at 51.90%
   * - idle power, always-on registers
     - real bench traces, with small level netlists: the 14 registers of
       the tap block on the host tap at the top, two registers in each
       partition
     - FAIL at 69.60%
   * - H-tree layers, tree on M6 and M7
     - a small top read from DEF: the ``clk`` port, root and trunk buffers
       with via stacks at their pins and a 0.072 um jog on M2, and a tap
       buffer and a delay cell whose stubs run 2 um on M2
     - PASS, 29.505 um on M7 and 11.101 um on M6, six stacks
   * - H-tree layers, trunk net on M4
     - the same, with ``clk_trunk`` run on M4
     - FAIL, 10.321 um on M4 joins two pins
   * - H-tree layers, dip
     - the same, with ``clk_root`` dropping to M5 for 0.6 um between pins
     - FAIL, a piece that touches no pin
   * - H-tree layers, long stack
     - the same, with the stack at ``htree_root/A`` walking 1.2 um on M3
     - FAIL, more than a via stack
   * - H-tree layers, port drop
     - the same, with ``htree_root`` under the ``clk`` port (M5) and the
       port's net dropping 0.223 um on M5 to its A pin
     - PASS, listed as a port drop among the stacks
   * - H-tree layers, port run
     - the same, with the port's net run 9.583 um down M5 and 0.027 um on
       M4 to ``htree_root/A``
     - FAIL, 9.610 um below M6 joins two pins
   * - H-tree layers, no routing
     - the same, with no routed wire
     - FAIL, three tree nets without routed wire
   * - H-tree layers, no database
     - a path that does not exist
     - FAIL, cannot read
   * - listed miss, listed hops
     - a tap report whose two corners fail on the layer faults of
       ``clk_host`` and ``clk_spine`` only
     - LISTED MISS, status 0
   * - listed miss, another net
     - the same, with a third net off M6 and M7 at SS
     - FAIL, faults beyond the listed nets
   * - listed miss, spread
     - the same, with the partition tap spread over its limit at FF
     - FAIL, a failure beyond the listed miss
   * - listed miss, report passes
     - a tap report that passes at both corners
     - FAIL, the pending row is out of date
   * - listed miss, one corner
     - a report of SS only
     - FAIL, no verdict at FF
   * - listed miss, unrouted net
     - the listed hops and a tree net without routed wire at SS
     - FAIL, a failure beyond the listed miss

Limits of the checks
--------------------

- A level without its clock tree is analysed with the 60 ps stand-in
  slew. The routed databases have their trees, so the figures under
  Results do not use it. Without the stand-in, the placed top gave
  21.228 mW at full load and 7.250 mW idle.
- The activity of combinational nets is propagated by OpenSTA, not traced,
  so glitches and correlation between signals are not seen.
- Register mapping relies on the synthesis keeping RTL register names. A
  register that the flow renames (a merged or cloned flop) takes the
  propagated activity, and its count is printed. On every database above, at
  most 9 registers of a level were unmatched.
- The idle window is the array parked after the ``kernel_tail`` case. The
  register port stays quiet in it, so a control processor polling the array
  while it is parked is not counted.
- The hold share counts every HB cell as a hold buffer, so it can only read
  high. It finds hold buffers by name and master, and a hold repair that
  used plain buffers under a new name would be missed.
- The utilization check reads 52% as 51 to 53%. The floorplan check at
  placement reads it as at most 52%.
