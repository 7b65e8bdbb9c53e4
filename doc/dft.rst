Design for test
===============

The array is full scan with one clock. Every flip-flop is an ASAP7 ``SDFH``
scan flop, swapped in for the synthesized ``DFFHQN`` right after the
floorplan, with ``SE`` on ``scan_en``. The chains are then stitched by
location in each level's placement. Each partition has two chains and the
top has ten, and every top chain passes through exactly one partition
chain. In the ``shift`` mode ``scan_en`` is high, which opens every tap and
fine-grain clock gate through its test enable, so every flop shifts on the
one clock.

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
every level. That is the first point at which both the cells and the pins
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
  the database (tests/scan/chain_inverters.tcl): one on every top chain
  from run 10 on, none in the partitions.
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
  group spread wider than that joins the serpentine flop by flop. A first
  version of the script that walked every group whole gave the cluster copy
  below 11.7 mm of chain wire, against 6.5 mm now.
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

Chain lengths
-------------

The hook is not yet in the flow. The figures below come from copies of the
``3_place`` databases of all three levels, before any chain existed,
stitched by the same script:
``make -f Makefile -f flow/dft.mk SCAN_COPY_FROM=build/dft/source
cluster-scan-copy lsu-scan-copy array-scan-copy``.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chain lengths
     - spread
     - chain wire (um, Manhattan, pin to pin)
   * - ``spa_cluster``
     - 4,258
     - 2,134 and 2,124
     - 0.5%
     - 3,325 and 3,180
   * - ``spa_lsu``
     - 6,229
     - 3,099 and 3,130
     - 1.0%
     - 4,332 and 3,653
   * - ``spa_array``
     - 3,224 own, 26,485 in all
     - 2,532 (chains 0 to 7), 3,099 and 3,130 (chains 8 and 9)
     - 23.6%, fails the 10% limit
     - top part from the partition pin to the port: 1,220 to 1,733
       (chains 0 to 7), 415 and 423 (chains 8 and 9)

We also ran the hook once in the flow's own steps for the load-store unit,
from its ``3_2_place_iop`` database through global placement, resize and
detailed placement in a build folder of its own (build/dft/flow). It gave
chains of 3,126 and 3,103 flops (0.7%), and the shift test passed on the
``3_5_place_dp`` netlist, after ``repair_design`` and legalization.

The top misses the balance limit, and no order of the flops can meet it.
The load-store unit holds 6,229 flops, so the longer of its two chains holds
at least 3,115. That is above the mean of the ten top chains (2,648.5), so
the chains through the load-store unit take no top flops. The other eight
share 17,032 cluster flops and 3,224 top flops, which gives 2,532 each, and
the longest chain is then at least 23% above the shortest. The balance needs
a third chain in the load-store unit and an eleventh top chain (or four and
twelve), which changes the top's ports and the plan's scan architecture.

Three load-store chains
-----------------------

The miss above changed the scan architecture: the load-store unit now has
three chains (``scan_in[2:0]``) and the top eleven, each through one
partition chain (design review R3-1). The stitching hook is in the flow
(``POST_GLOBAL_PLACE_TCL`` in flow/common.mk). A clean placement of every
level from one checkout gave:

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - chain lengths
     - spread
   * - ``spa_cluster``
     - 4,258
     - 2
     - 2,127 to 2,131
     - 0.2%
   * - ``spa_lsu``
     - 6,229
     - 3
     - 2,068 to 2,081
     - 0.6%
   * - ``spa_array``
     - 26,485 in all
     - 11
     - 2,407 to 2,408
     - 0.0%

The figures are from the ``scan_chains.rpt`` of each level in that build
(run 5 of the cluster and load-store placements, and run 5 of the top, in
their run records). The shift test passed on all three placed netlists of
that build (``make cluster-scan-sim lsu-scan-sim array-scan-sim``), with
no mismatch and no unknown bit on any chain:

.. code-block:: text

   scan_shift: spa_cluster, 2 chains, 4258 flops, balance ok 0.2%
   scan_shift: PASS
   scan_shift: spa_lsu, 3 chains, 6229 flops, balance ok 0.6%
   scan_shift: PASS
   scan_shift: spa_array, 11 chains, 26485 flops, balance ok 0.0%
   scan_shift: PASS

Head registers
--------------

In top run 8 each ``scan_in`` port drove its partition chain through the
port buffer and a long wire, timed against the register port's 680 ps
budget in ``func``. Sign-off found setup at SS short by 20.3 ps on
``scan_in[4]`` into ``u_cluster_2``, and flat timing by 103.6 ps on
``scan_in[10]`` into the load-store unit, whose pins lie 300 um from the
north edge.

Each top chain now starts at a head register. From top run 10 on the heads
are in the RTL: ``spa_array`` registers ``scan_in`` into ``scan_head_q`` on
the host tap and feeds the partitions from it. Top runs 8 and 9 added them
in placement, which left the partitions' ``scan_in`` pins behind a register
that neither the synthesized netlist nor the RTL had, so sign-off's equiv
and rtl checks failed on those 11 pins in run 9.

- The head is a plain register in the RTL, swapped for an ``SDFHx1`` with
  the other flops. port_registers.tcl moves it next to its pin, as it does
  every port register.
- The stitching walks from each ``scan_in`` port through the port buffer to
  the head's ``D``, connects its ``SI`` to the same net, and follows its
  ``QN`` to the partition pin. A port that reaches its partition through no
  head, or a head at any pin other than ``D``, stops the stitching.
- htree.tcl takes ``scan_head_*`` onto the host tap, as the RTL clocks them.

The wire down to the partition is then a register-to-register path with the
whole cycle, and the port budget covers only the wire to the head. No
constraint or exception was added for it. The head adds one flop to every
chain, so the chains stay balanced, and the inversion at its ``QN`` changes
each chain's parity with its length. ``scan_chains.rpt`` names each chain's
head and counts it in the chain's length.

The top's stitching reads the partition chain lengths from
``views/NAME_chains.rpt`` in the top's build folder.
flow/array/partition_chains.tcl traces each chain of the partition database
that the views come from (``PARTITION_BUILD``), from ``scan_in[k]`` through
SI, QN and any buffer to ``scan_out[k]``, and stops on a fork, a break, a
loop, a chain that ends at another port or a scan flop on no chain. Before,
the stitching read the reports in build/cluster and build/lsu, whatever
partition run they came from. Run 10's partitions gave 2,127
and 2,131 for the cluster and 2,075, 2,081 and 2,073 for the load-store
unit, the lengths that the shift test measured on their final netlists.
The tracer was seen to fail on a copy of run 10's cluster database with the
``SI`` pin of ``u_alu0/b_q[17]`` cut, and wrote no report::

    partition_chains: chain 0 forks or stops after 877 flops (0 SI pins, ports )

We took the top from run 8's ``3_2_place_iop`` database through global
routing in build/top-fix (trial A, whose placement trials B and C share,
see Top clock, Fixes after run 8) against the views of partition run 10:

.. code-block:: text

   place_post: 5 tap gates at their partition clk pins
   port_registers: 85 port registers moved to their pins; farthest before 56.3 um (ctl_we u_host/we_q$_DFF_P_)
   scan_stitch: 11 chains, 2407 to 2408 flops, balance ok (0.0%)
   place_post: 11 scan head registers, chains 2408 to 2409 flops, balance ok (0.0%)

Paths on ``scan_in`` at global routing (trial C, OpenSTA with global-route
parasitics, ``func`` with ``scan_en`` low, 5% derates), in ps:

.. list-table::
   :header-rows: 1

   * - path
     - run 8, setup SS
     - trial C, setup SS
     - trial C, hold FF
   * - ``scan_in[4]`` to ``u_cluster_2/scan_in[0]``
     - -14.4
     - +581.0 (from ``scan_head_4``)
     - +214.6
   * - ``scan_in[10]`` to ``u_lsu/scan_in[2]``
     - -52.8
     - +508.3 (from ``scan_head_10``)
     - +252.1
   * - ``scan_in[4]`` and ``scan_in[10]`` to their heads
     - none
     - +245.3 and +176.0
     - +62.4 and +53.0

The shift test passed on trial C's global-route netlist, written from its
``5_1_grt`` database by tests/scan/write_netlist.tcl, with the final
netlists of partition run 10 and the report above (scripts/scan_shift.tcl
by hand, since the make target reads build/array; 14 minutes):

.. code-block:: text

   SCAN chain 0 expected 2409 measured 2409 bits 201 mismatches 0 unknown 0 ok
   SCAN chain 8 expected 2408 measured 2408 bits 202 mismatches 0 unknown 0 ok
   scan_shift: spa_array, 11 chains, 26496 flops, balance ok 0.0%
   scan_shift: PASS

Chains 1 to 7 read as chain 0, and 9 and 10 as chain 8. The same netlists
with run 8's report, which has no heads, fail on every chain and on the
flop count::

    SCAN chain 0 expected 2408 measured 2409 bits 201 mismatches 113 unknown 1 FAIL
    scan_shift: FAIL chains hold 26485 flops, the netlist has 26496
    scan_shift: FAIL 11 of 11 chains

The heads have not been routed in detail or signed off, and the ``shift``
mode has not been timed on them.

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
  and inverted for an odd length, or one that is X or Z,
- a chain missing from the report, or a result line missing from the
  simulation,
- chain lengths that do not add up to the scan flops found in the netlist
  hierarchy,
- a balance verdict other than ``ok`` in the report,
- a testbench or simulator that does not end with ``SCAN PASS``.

Results of the run named under Chain lengths:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - bits compared per chain
     - mismatches, unknown
     - verdict
   * - ``spa_cluster``
     - 2
     - 201 and 211
     - 0, 0
     - PASS
   * - ``spa_lsu``
     - 2
     - 232 and 201
     - 0, 0
     - PASS
   * - ``spa_array``
     - 10
     - 799 (chains 0 to 7), 232 and 201
     - 0, 0
     - FAIL on the chain balance only

Every chain of every level shifts correctly. The top simulation of about
138,000 cells took 17 minutes, the cluster 2 minutes.

The test was seen to fail on a copy of the stitched cluster netlist in which
SI of ``u_alu0/b_q[19]`` was moved from QN of its predecessor to QN of the
flop before that, so that one LRF flop drops out of chain 0::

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
within one leaf shares its whole clock path, and in our trials none of
them needed a hold cell.

flow/scripts/scan_restitch.tcl re-orders the flops inside each chain once
the tree is built. It is meant for the post-tree hook, after the macro
clock pins are joined and before the SDC is read again, and the hook does
not source it yet. The script:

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

No link in the trial databases below carried a buffer. On a copy with one
buffer put on a link in mid-chain and one on the link from ``scan_in[0]``,
the first was removed and the second kept, feeding the new first flop.

Per chain it prints, and writes to ``scan_restitch.rpt`` in the reports
folder, the flops, the leaves, the leaf changes along the chain and the
chain wire (Manhattan, pin to pin), each before and after.

Trial
~~~~~

We ran the flow's clock tree stage (``do-cts``, one thread) twice on copies
of the ``3_place`` databases of run 11 of each partition: once with the
post-tree hook as it stands, and once with a copy of the hook that sources
the script just before its ``CONSTRAINTS AFTER THE TREE`` section. Hold
cells are the cells named ``holdN``. A hold cell ends on SI when every load
that it reaches through other hold cells is an SI pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ``spa_lsu`` as is
     - ``spa_lsu`` re-ordered
     - ``spa_cluster`` as is
     - ``spa_cluster`` re-ordered
   * - leaf changes along the chains
     - 5,179
     - 798
     - 3,470
     - 516
   * - chain wire (um)
     - 8,964
     - 23,447
     - 7,219
     - 12,251
   * - hold endpoints before repair
     - 6,112
     - 2,388
     - 3,525
     - 1,173
   * - hold cells
     - 5,961
     - 2,185
     - 3,294
     - 956
   * - hold cell area (um2, share of cell area)
     - 608.3 (12.2%)
     - 222.9 (4.8%)
     - 336.2 (7.5%)
     - 97.5 (2.3%)
   * - area added by hold repair (repair log)
     - +13.4%
     - +7.0%
     - +5.7%
     - +2.6%
   * - hold cells that end on SI
     - 3,481
     - 481
     - 2,316
     - 329
   * - worst hold slack at the end of the hook (ps)
     - -13.5
     - -16.4
     - -18.8
     - -18.6
   * - worst setup slack at the end of the hook (ps)
     - -55.3
     - -27.9
     - -8.3
     - -8.3

Every SI pin still behind a hold cell after the re-order sits on a leaf
change or on the link from ``scan_in``. The worst hold endpoint of the
load-store unit is in both runs the first flop of chain 2, fed from
``scan_in[2]``, which the order cannot help. In the cluster it is
``rst_n_q``, a functional path.

The chains cost more wire, 2.6 times as much in the load-store unit and
1.7 times in the cluster. A leaf net of about eight flops spans 17 um
(median half-perimeter in the load-store unit), because the flops of one
gated entry lie along the bit columns of its datapath, while the stitcher's
serpentine takes about 1.4 um a link.

We also tried a version that ordered the leaf groups by their clock arrival
at the fast corner as well, so that a link steps to an earlier leaf where it
can. In the load-store unit it left 21 links that step to a leaf more than
10 ps later (306 in the stitched order), but the hold cells fell only from
2,185 to 2,171. The arrival order matters little here, so the simpler order
was kept.

The shift test passed on netlists written from both re-ordered databases
after hold repair, with the chain reports of the placement::

    SCAN chain 0 expected 2070 measured 2070 bits 211 mismatches 0 unknown 0 ok
    SCAN chain 1 expected 2080 measured 2080 bits 201 mismatches 0 unknown 0 ok
    SCAN chain 2 expected 2079 measured 2079 bits 202 mismatches 0 unknown 0 ok
    scan_shift: spa_lsu, 3 chains, 6229 flops, balance ok 0.5%
    scan_shift: PASS
    SCAN chain 0 expected 2136 measured 2136 bits 201 mismatches 0 unknown 0 ok
    SCAN chain 1 expected 2122 measured 2122 bits 215 mismatches 0 unknown 0 ok
    scan_shift: spa_cluster, 2 chains, 4258 flops, balance ok 0.7%
    scan_shift: PASS

We then ran the flow's global routing stage (``do-5_1_grt``, one thread)
on the re-ordered load-store database and compared it with the same stage
of run 11, which had the tree as is:

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - re-ordered
   * - routed nets
     - 31,489
     - 28,089
   * - global route wire (um)
     - 212,058
     - 212,752
   * - usage, overflow
     - 27.5%, 0
     - 28.3%, 0
   * - extra router iterations to clear overflow
     - 15
     - 12
   * - slew violations repaired after global routing
     - 85 nets
     - 82 nets
   * - worst setup and hold slack at the end of the stage (ps)
     - -20.2, -112.4
     - +0.2, -105.4

The longer chains are offset by the hold cells that they save, and the
slew repair after global routing finds no more long nets than before. We
did not look up the endpoints of the hold miss at the end of the stage in
either run.

Not done: global routing of the re-ordered cluster, detailed routing of
either, the ``shift`` mode timing, and sign-off.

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
netlists of the copy run named under Chain lengths (the top and its five
partitions, about 138,000 cells, ``scan_en`` low), with the generated cell
models and the same clock gate and macro models. It gave the same result as
the RTL: only ``axi_wlast`` unknown, from cycle 16 to 144, and every read
and both transfers correct. This run is not a make target, and the netlist
run with a reset term removed has not been tried.

Not covered
-----------

- The shift test has run on the placed netlists and on the final netlists
  of partition run 10 and top run 7 (``SCAN_STAGE=6_final``). The chains
  re-ordered after the tree have been simulated on tree-stage copies only
  (see above), not yet on a routed netlist. The top's head registers have
  been simulated on trial C's global-route netlist only.
- Shift timing and hold on the chains are left to the sign-off's ``shift``
  mode. No lockup latch is used, because every flop is on the one clock.
- No capture test, ATPG or fault coverage has been run, and no scan DEF is
  written.
- The reset check covers the power-on reset only, not ``rst_n`` alone in
  mid-traffic.
