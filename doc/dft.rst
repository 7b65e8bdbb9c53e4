Design for test
===============

The array is full scan with one clock. Every flip-flop is an ASAP7 ``SDFH``
scan flop, swapped in for the synthesized ``DFFHQN`` right after the
floorplan, with ``SE`` on ``scan_en``. The chains are then stitched by
location in each level's placement. Each cluster has two chains, the
load-store unit three and the top eleven, and every top chain passes
through exactly one partition chain. In the ``shift`` mode ``scan_en`` is
high, which opens every tap and fine-grain clock gate through its test
enable, so every flop shifts on the one clock. No lockup latch is used,
because every flop is on that clock.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - chain k runs
   * - ``spa_cluster``
     - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``scan_in[k]``, partition flops, ``scan_out[k]``
   * - ``spa_lsu``
     - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``scan_in[k]``, partition flops, ``scan_out[k]``
   * - ``spa_array``
     - ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``scan_in[k]``, head register ``scan_head_q[k]``, one partition
       chain, top flops, ``scan_out[k]``

``scan_in[2c+1:2c]`` of the top reach cluster ``c`` and ``scan_in[10:8]`` the
load-store unit through the head registers ``scan_head_q``, as the RTL
connects them (see Head registers).
The RTL ties every ``scan_out`` low. Stitching removes each tie cell and
drives the port from the end of its chain through a ``BUFx2`` placed at the
pin.

Stitching
---------

flow/scripts/scan_stitch.tcl runs in the ``POST_GLOBAL_PLACE_TCL`` hook of
every level (flow/scripts/place_post.tcl in the partitions and
flow/array/place_post.tcl at the top), right after the port registers are
moved to their pins. That is the first point at which both the cells and the pins
have their final places. The pins are placed only in the step before
(``3_2``), so stitching after the first placement without pins would order
the chains against pins that then move. Running ahead of the resize step
also lets ``repair_design`` buffer the new scan nets, and detailed placement
legalizes the port buffers with the rest.

Order rules:

- SI of each flop is fed from QN of the flop before it. ``SDFHx1`` to
  ``SDFHx4`` have no Q, so every stage inverts and a chain of odd length
  returns its input inverted. We keep the inversion rather than add
  inverters, and the shift test expects it. At the top the RTL's head
  register feeds its partition through an inverter after ``QN``, so the
  test also counts the inverters between each chain's ports and its ends on
  the database (tests/scan/chain_inverters.tcl). There is one on every top
  chain and none in the partitions.
- In a partition the flops are cut into one strip per chain across the line
  from the ``scan_in`` pins to the ``scan_out`` pins (columns in the
  cluster, whose scan pins sit at the north and south ends of its spine
  edge, and rows in the load-store unit, whose pins run from east to west
  along its north edge). The cut falls between bus groups.
- Each strip is walked in a serpentine from the ``scan_in`` end. The band
  width is sqrt(3 A / n) for n flops in area A, which minimizes the sum of
  band crossings and hops in a uniform strip.
- A bus group (flops of one register that differ only in the last index) is
  walked whole, nearest neighbour first, when it fits within one band. A
  group spread wider than that joins the serpentine flop by flop. On a copy
  of the cluster's placed database, a first version of the script that
  walked every group whole gave 11.7 mm of chain wire, against 6.5 mm with
  this rule (runs/dft_trials.rst).
- The last flop of every chain is clocked without a clock gate in its path,
  so no chain ends on a gated branch. It is the ungated flop nearest the
  ``scan_out`` pin.
- At the top, each chain starts at the head register that its ``scan_in``
  feeds, and then enters its partition chain. The head's ``SI`` takes the
  net at its ``D``, so it loads the same value in every mode, and it never
  joins the pool of top flops.
- At the top, each chain leaves its partition chain and runs through a slice
  of one serpentine over the top's own flops, walked from the south. Slices
  go to the chains in the order of their partition pins from the south. The
  top flops fill the chains to one common length, and a partition chain
  already above that length gets none.
- Chains must balance within 10% of the shortest. The script writes the
  lengths and the balance verdict to ``scan_chains.rpt`` in the level's
  reports folder. A miss does not stop the flow, and the shift test fails
  on it.

The ECOs of release 1.4 add flops to signed-off databases
(flow/lsu_eco/eco.tcl, flow/array_eco/eco.tcl). Each new flop is swapped to
its scan twin with ``SE`` on ``scan_en``, as in the flow. The new flops go
into the chain link (a release flop's ``QN`` to the next one's ``SI``)
nearest to them, in nearest-neighbour order from the start of that link,
and at the top the scan heads stay first in their chains. Each ECO writes
a copy of the release's ``scan_chains.rpt`` with the new lengths into its
own reports folder, and the shift test reads that copy.

Chain lengths
-------------

With two load-store chains, the longer would hold at least 3,115 flops,
while the eight cluster chains could reach only 2,532 with every top flop,
at least 23% apart against the 10% limit. The unit therefore has three
chains and the top eleven (design review R3-1, runs/dft_trials.rst).

The lengths below are those of each level's ``scan_chains.rpt`` on its
final database. The top's count includes its partitions and its 11 heads.

.. list-table::
   :header-rows: 1

   * - level
     - release
     - chains
     - scan flops
     - chain lengths
     - balance
   * - ``spa_cluster``
     - 1.3 and 1.4
     - 2
     - 4,258
     - not recorded
     - 0.8%
   * - ``spa_lsu``
     - 1.3
     - 3
     - 6,229
     - 2,063 to 2,085
     - 1.1%
   * - ``spa_lsu`` (lsu_eco)
     - 1.4
     - 3
     - 6,233
     - 2,067 to 2,085
     - 0.9%
   * - ``spa_array``
     - 1.3
     - 11
     - 26,496
     - 2,409 (chains 0 to 7), 2,408 (chains 8 to 10)
     - 0.0%
   * - ``spa_array`` (array_eco)
     - 1.4
     - 11
     - 26,526
     - 2,408 to 2,435
     - 1.1%

In release 1.4, top chain 3 holds the 26 flops of ``PERF_RBEATS`` and
``PERF_WBEATS``. The load-store unit's chain 0 holds the 4 flops of
``aw_outstanding[11:8]``, and top chain 8, which runs through it, grows by
the same 4 flops. The re-order after the clock tree keeps every chain's
length.

Head registers
--------------

Each top chain starts at a head register. ``spa_array`` registers
``scan_in`` into ``scan_head_q`` on the host tap and feeds the partitions
from it (design review R3-5). The wire down to the partition is then a
register-to-register path with the whole cycle, and the port budget covers
only the wire to the head. In top run 8, which had no heads, the
``scan_in`` wires to the partitions missed setup at SS on the register
port's 680 ps budget (runs/dft_trials.rst).

- The head is a plain register in the RTL, swapped for an ``SDFHx1`` with
  the other flops. port_registers.tcl moves it next to its pin, as it does
  every port register.
- The stitching walks from each ``scan_in`` port through the port buffer to
  the head's ``D``, connects its ``SI`` to the same net, and follows its
  ``QN`` to the partition pin. A port that reaches its partition through no
  head, or a head at any pin other than ``D``, stops the stitching.
- htree.tcl takes ``scan_head_*`` onto the host tap, as the RTL clocks them.

No constraint or exception was added for the heads. The head adds one flop
to every chain, so the chains stay balanced. ``scan_chains.rpt`` names each
chain's head and counts it in the chain's length.

The top's stitching reads the partition chain lengths from
``views/NAME_chains.rpt`` in the top's build folder.
flow/array/partition_chains.tcl traces each chain of the partition database
that the views come from (``PARTITION_BUILD``), from ``scan_in[k]`` through
SI, QN and any buffer to ``scan_out[k]``, and stops on a fork, a break, a
loop, a chain that ends at another port or a scan flop on no chain. The
lengths therefore always come from the partitions that the top is built on.
The tracer was seen to fail on a copy of run 10's cluster database with the
``SI`` pin of ``u_alu0/b_q[17]`` cut, and wrote no report::

    partition_chains: chain 0 forks or stops after 877 flops (0 SI pins, ports )

Shift test
----------

scripts/scan_shift.tcl simulates a level's netlist after stitching in
Icarus Verilog (tests/scan/scan_shift_tb.v). Cell models are generated by
Yosys ``read_liberty`` from the kit's slow-corner Liberty into the build
folder. The clock gates are modelled in tests/scan/icg_cells.v, because the
reader leaves them out, and the macros use the behavioural models in
sim/models. The top is simulated with its partitions' netlists.

The testbench holds ``scan_en`` high and leaves every functional input open,
so any dependence of the shift path on functional state shows as X. Each
chain gets its own 32-bit LFSR pattern, and the test shifts the longest
chain's length plus 200 cycles. Every flop starts unknown in Icarus, so the
chain's length is one more than the number of unknown bits that leave
``scan_out`` before the first known one. A level fails on any of these:

- a measured length other than the report's,
- an output bit that differs from the pattern delayed by the chain length
  and inverted when the length plus the inverters at the chain's ends is
  odd, or one that is X or Z,
- a chain missing from the report, or a result line missing from the
  simulation,
- chain lengths that do not add up to the scan flops found in the netlist
  hierarchy,
- a balance verdict other than ``ok`` in the report,
- a testbench or simulator that does not end with ``SCAN PASS``.

``make cluster-scan-sim lsu-scan-sim array-scan-sim`` (flow/dft.mk) runs the
test on the netlists of the stage that ``SCAN_STAGE`` names, ``3_place`` by
default. ``make signoff`` runs it on the final netlists of every level:

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - netlists
     - chains
     - verdict
   * - ``scan-sims`` (``cluster-scan-sim``, ``SCAN_STAGE=6_final``)
     - cluster
     - 2
     - PASS
   * - ``scan-sims`` (``lsu-scan-sim``, ``SCAN_STAGE=6_final``)
     - load-store unit
     - 3
     - PASS
   * - ``scan-sims`` (``array-scan-sim``, ``SCAN_STAGE=6_final``)
     - top with its partitions
     - 11
     - PASS
   * - ``lsu-eco-scan-sim``
     - changed load-store unit of release 1.4
     - 3
     - PASS
   * - ``array-eco-scan-sim``
     - changed top of release 1.4 with the cluster and the changed
       load-store unit
     - 11
     - PASS

The release 1.4 steps are in flow/array_eco_checks.mk and read the ECOs'
chain reports. The results are those of the ``make signoff`` run recorded
in runs/release.rst. Shift timing and hold on the chains, heads included,
are left to sign-off, which times the ``shift`` mode on every level.

The test was seen to fail on a copy of the stitched cluster netlist of the
two-chain copies (runs/dft_trials.rst) in which SI of ``u_alu0/b_q[19]``
was moved from QN of its predecessor to QN of the flop before that, so
that one LRF flop drops out of chain 0::

    SCAN chain 0 expected 2134 measured 2133 bits 201 mismatches 113 unknown 0 FAIL
    SCAN chain 1 expected 2124 measured 2124 bits 211 mismatches 0 unknown 0 ok
    scan_shift: FAIL 1 of 2 chains

Scan links after the tree
-------------------------

The chains are stitched by location before the clock tree exists, so two
neighbours in a chain often hang on different leaf nets of the tree. A link
between two leaves has the skew between them and the 5% derate on the clock
path below their common point, on top of the hold uncertainty and the
10 ps repair margin, and hold repair then puts a delay cell on it. A link
within one leaf shares its whole clock path.

The partitions therefore re-order the flops inside each chain by clock leaf
once the tree is built. Their post-tree hook, flow/scripts/cts_post.tcl,
sources flow/scripts/scan_restitch.tcl in its section SCAN LINKS, after the
macro clock pins are joined and before the SDC is read again and hold is
repaired. In a trial on copies of partition run 11's placements, the
re-order cut the hold cells from 5,961 to 2,185 in the load-store unit and
from 3,294 to 956 in the cluster (runs/dft_trials.rst). The top's post-tree hook (flow/array/cts_post.tcl)
does not source the script, so the top's own flops keep the order of the
stitching. The script:

- finds every chain by tracing from its ``scan_in`` port through SI and QN,
  passing any buffer on a link,
- keeps each chain's flops, head port, tail flop and length, so the tail
  stays the ungated flop that the stitcher put nearest ``scan_out``,
- groups the other flops by the net at their clock pin, walks each group by
  nearest neighbour, and orders the groups by nearest neighbour from the
  ``scan_in`` pin, improved by 2-opt on the group centroids, with the tail's
  own group last,
- joins each SI pin to QN of its new predecessor, gives the first flop the
  net that fed the old first flop, and removes buffers left without a load,
- traces every chain again and checks its flops, order, tail and port.

Long links are not buffered by the script, because ``repair_design`` after
global routing sizes them. The script stops with an error on a flop in no
chain or in two, a chain that forks, stops, loops or ends at another port,
a tail on a gated clock, and any change of flops, length or tail after the
reconnection. It was seen to stop on a copy of the load-store database in
which one SI pin had been cut::

    scan_restitch: chain 2 forks or stops after 2 flops at u_lanes/_226_ (scan loads: )

Per chain it prints, and writes to ``scan_restitch.rpt`` in the reports
folder, the flops, the leaves, the leaf changes along the chain and the
chain wire (Manhattan, pin to pin), each before and after.

Reset check
-----------

scripts/reset_xcheck.tcl simulates the top RTL (the files of the design
description, with the macro models in sim/models and the clock gate and
buffer cells that the RTL instantiates) in Icarus Verilog. Every register
starts at X. The testbench (tests/reset/reset_xcheck_tb.v) holds ``por_n``
and ``rst_n`` low together for 16 cycles, the specification's shortest
power-on reset, and then raises both. From the 16th cycle on, through 600
cycles in all, it samples the control outputs in the middle of every cycle
and fails on any X or Z:

- ``ctl_ack``, ``ctl_irq``,
- ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``,
  ``axi_rready``, ``axi_wlast``.

After reset it reads ``ID``, writes and reads back ``IRQ_ENABLE``, runs a
40-word unit-stride load and a 40-word unit-stride store against an AXI
responder in the testbench, and checks ``IRQ_STATUS`` and ``ERROR``. It also
fails on an unknown ``ctl_rdata`` with ``ctl_ack``, a wrong read, a request
not acknowledged within 200 cycles, a load or store that does not finish,
no AXI beat in either direction, and a missing ``RESET XCHECK PASS``.

The check failed on the first full RTL. ``axi_wlast`` is bit 144 of the W
queue's head register in ``spa_lsu_wr``, which has no reset, so it stayed
unknown from reset until the first write beat::

    RESET XCHECK FAIL cycle 16: unknown control output ctl_ack 0 ctl_irq 0 awvalid 0 wvalid 0 wlast x bready 0 arvalid 0 rready 0
    RESET XCHECK cycles 601 checked 585 controls known from cycle 145 read beats 10 write beats 10
    reset_xcheck: FAIL

``wlast`` is now masked by ``wvalid`` in the RTL, and the check passes with
every control output known from cycle 5 and 10 read and 10 write beats
moved. Before that change, copies outside the repository gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - controls known from cycle
     - verdict
   * - as committed
     - 145
     - FAIL, ``axi_wlast``
   * - ``wlast`` masked by ``wvalid`` (copy)
     - 5
     - PASS
   * - the same, and ``irq_status`` without its reset term (copy)
     - 94
     - FAIL, ``ctl_irq`` from cycle 31

The last row is the check seen to fail on a bad input. Once the testbench
enables the interrupts, ``ctl_irq`` follows the unknown status bits::

    RESET XCHECK FAIL cycle 31: unknown control output ctl_ack 1 ctl_irq x awvalid 0 wvalid 0 wlast 0 bready 1 arvalid 0 rready 1
    reset_xcheck: FAIL

The copies were run with ``make -f Makefile -f flow/dft.mk reset-xcheck
RESET_XCHECK_FILES="..."``, which puts each named file in place of the RTL
file of the same name.

Note that an RTL simulation is optimistic about X. A synchronous reset
written as ``if (!rst_n)`` takes the other branch while ``rst_n`` is still
unknown, so a register whose next state comes only from known inputs
becomes known without its reset. Removing the reset term of ``ctl_ack`` in
``spa_host`` was therefore not detected, because ``ctl_ack`` loads the
known request decode. The check catches a missing reset only where the
register's next state depends on itself or on other unreset state.

A netlist is less optimistic, because a reset becomes logic there. We ran
the same testbench once, by hand with iverilog and vvp, on the stitched
netlists of the two-chain copies (runs/dft_trials.rst), which were the top
and its five partitions, about 138,000 cells, with ``scan_en`` low. The
generated cell models and the same clock gate and macro models were used.
It gave the same result as the RTL, with only ``axi_wlast`` unknown, from
cycle 16 to 144, and every read and both transfers correct. This run is not
a make target, and the netlist run with a reset term removed has not been
tried.

Not covered
-----------

- No capture test, ATPG or fault coverage has been run, and no scan DEF is
  written.
- The reset check covers the power-on reset only, not ``rst_n`` alone in
  mid-traffic.
