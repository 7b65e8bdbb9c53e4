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

Release 1.4's figures come from ``make array-eco-holdshare array-eco-slvt
lsu-eco-holdshare lsu-eco-slvt lsu-eco-util array-eco-idle-power`` on the
final databases of the changed top and unit, and release 1.3's from ``make
own-checks`` on partition runs 13 and top run 14, both in the clean ``make
signoff`` of commit ``5031b22`` (runs/release.rst). The cluster is the same
in both releases.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - release 1.4
     - release 1.3
     - limit
   * - hold-buffer share
     - cluster
     - 3.80%
     - 3.80%
     - under 10%
   * - hold-buffer share
     - lsu
     - 8.05%
     - 8.03%
     - under 10%
   * - hold-buffer share
     - array
     - 6.79%
     - 6.85%
     - under 10%
   * - SLVT share
     - cluster
     - 22.64%
     - 22.64%
     - at most 25%
   * - SLVT share
     - lsu
     - 22.50%
     - 22.50%
     - at most 25%
   * - SLVT share
     - array
     - 14.29%
     - 14.15%
     - at most 25%
   * - utilization
     - cluster
     - 52.31%
     - 52.31%
     - 51 to 53%
   * - utilization
     - lsu
     - 52.62%
     - 52.55%
     - 51 to 53%
   * - idle power, parked after ``workload``
     - all
     - 6.80%
     - 6.77%
     - at most 15%
   * - idle power, parked after ``kernel_tail``
     - all
     - 6.79%
     - 6.77%
     - at most 15%

Every check passes. Idle power is almost all the top's own registers on the
two spine taps, which never stop, and the two microcode macros, which hang
on the spine's tree. In each partition only leakage is left. The power by
level is in the integration notes (Integration notes, Supply and power).
The macro figures rest on the typical-only views of the kit's SRAM macros
and are estimates. The figures of the first runs, several of which failed,
are in runs/own_checks.rst.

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
