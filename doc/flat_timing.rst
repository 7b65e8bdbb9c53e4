Flat timing
===========

The array is timed flat in OpenSTA, with the top and both partitions read
as one design. Budgets per partition only hold if the paths between levels
close when the levels are joined, and the clock targets (insertion delay,
skew and the tap spread) are properties of the whole tree, which no single
level sees. The top's own sign-off reads each partition as its Liberty
view, so it leaves out every path inside a partition and every register
clock pin below a tap.

Each session loads one corner and one mode. ``make flat-timing`` runs
``func`` and ``shift`` at the slow and the fast corner, four sessions, each
reporting setup and hold. ``make clock-figures`` runs the ``func`` mode at
both corners. For release 1.4, ``make array-eco-flat-timing-func-slow``
(and ``-func-fast``, ``-shift-slow``, ``-shift-fast``) and ``make
array-eco-clock-figures-slow array-eco-clock-figures-fast`` run the same
sessions on the changed top and the changed load-store unit, with release
1.3's cluster, and pin ``FLAT_PARASITICS=1`` and ``FLAT_DEVELOPMENT=0``.
``make signoff`` runs both sets.

What is read
------------

.. list-table::
   :header-rows: 1

   * - input
     - default
     - how it is read
   * - standard cells
     - the flow's ``WC_NLDM_LIB_FILES`` (slow) or ``BC_NLDM_LIB_FILES``
       (fast) for the top, LVT, RVT and SLVT
     - ``read_liberty``
   * - macros
     - ``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``
       from the platform's ``lib/NLDM``
     - ``read_liberty``, the one typical view at both corners
   * - netlists
     - ``6_final.v`` of ``array``, ``cluster`` and ``lsu``
     - ``read_verilog`` three times, then ``link_design -no_black_boxes
       spa_array``
   * - parasitics
     - ``6_final.spef`` of each level
     - the top's SPEF as it is, the cluster's once for each of the four
       copies and the load-store unit's once, each with ``read_spef -path``
       and the instance name
   * - constraints
     - ``constraints/array_func.sdc`` or ``constraints/array_shift.sdc``
     - ``read_sdc``, then the changes below

Every path is a make variable (``FLAT_ARRAY_NETLIST``,
``FLAT_CLUSTER_SPEF`` and so on, ``FLAT_STAGE`` for all three netlists).
The partitions are found by their module names, and the session fails
unless there are exactly four ``spa_cluster`` and one ``spa_lsu``.

A net must not carry the name of the cell that drives it. OpenSTA's SPEF
reader takes a node such as ``htree_spine_delay_12:0`` for a pin of the
cell rather than a node of the net, so the node and its resistors are
lost. The top's tree scripts (flow/array/htree.tcl and cts_post.tcl)
therefore name their nets ``clk_*``, apart from their cells.

Constraints in a flat read
--------------------------

The top's SDC is written for the top with its partitions as views. Read
flat, a few things need care:

- The SDC sources the sign-off helpers and sets its port budgets with
  ``at_mean_arrival clk``. We set ``::clock_tree_built`` before the read, so
  the budgets count from the mean arrival on the built tree. Note that the
  mean is taken over every register of the flat design, partitions
  included, while the top's own sign-off takes the top's registers only.
  The spine taps are matched to the partitions' mean, so the two should lie
  close, and the clock figures print both.
- ``SCAN_EN_FREE`` is cleared, so ``func`` holds ``scan_en`` low as
  sign-off does.
- The partitions' SDCs are not read. Their port budgets have no meaning
  flat, because the real paths across each boundary are timed instead.
  Their only other content is the 10% derate on the single-view macros,
  which the session applies to all three macros.
- The clock is propagated, the 5% derates (early and late, cells and nets)
  and the uncertainties of 40 ps (setup) and 8 ps (hold) are set again after
  the SDC, so they hold whatever the SDC says.
- In ``shift`` the SDC holds ``scan_en`` at 1. OpenSTA passes no rising edge
  through an ICG whose ``SE`` is constant, which would leave every register
  behind a tap or a fine-grain gate untimed. The session therefore moves the
  constant from the port to the ``SE`` pins of the scan flops, and puts a
  false path through the ICGs' ``SE`` pins, whose gating checks cannot fail
  while ``scan_en`` is held. On development run B (runs/flat_timing.rst),
  the ``shift fast`` session without this change left 23,281 of 26,507
  register clock pins without a clock, and with it none.

What makes a session fail
-------------------------

A session prints one line that starts with ``flat_timing MODE CORNER:``
and ends in ``PASS``, ``FAIL`` or ``NO VERDICT``. It fails, with a non-zero
exit, on any of these:

- a missing Liberty, netlist, SPEF or SDC file,
- a warning or an error while reading the netlists, linking, reading a SPEF
  or reading the SDC (a port whose width differs from its net, a missing
  module, a SPEF name that is not in the netlist),
- a driver with loads that has no parasitics, or one whose loads are only
  partly annotated (a driver without loads, such as a tree's dummy load
  cell, is counted apart, because the SPEF has no net for it),
- a line of ``report_parasitic_annotation`` or ``check_setup`` that the
  script does not understand,
- a register clock pin that the rising edge of ``clk`` does not reach,
- an unconstrained endpoint,
- setup or hold WNS below zero,
- a crash or a session that runs past ``FLAT_TIMEOUT`` (an hour).

Each session writes its log and these reports to
``build/flat/flat_timing/MODE_CORNER/``:

.. list-table::
   :header-rows: 1

   * - report
     - contents
   * - ``setup_paths.rpt``, ``hold_paths.rpt``
     - the 20 worst paths, with the clock paths expanded
   * - ``crossings.rpt``
     - the worst path to each endpoint through the partitions' outputs, and
       through their inputs (clock pins aside), counted by the level of its
       start and end with worst slack and TNS, then the worst path of each
       kind
   * - ``annotation.rpt``
     - ``report_parasitic_annotation -report_unannotated``
   * - ``unclocked.rpt``, ``unconstrained.rpt``
     - written only when there are such pins

The kinds of crossing are partition to spine, spine to partition,
partition to partition, port to partition and partition to port. The plan
routes every path between partitions through a spine register, so
partition to partition should stay empty.

Clock figures
-------------

``scripts/clock_figures.tcl`` shares the session up to the constraints and
then measures the clock. Every figure is the late arrival of the rising
``clk`` edge, with the 5% late derate, at the corner of the session.

.. list-table::
   :header-rows: 1

   * - figure
     - what is measured
     - limit
   * - insertion delay
     - the latest arrival at any register clock pin or macro clock pin
       (``clk``, ``rclk``, ``wclk``) of the flat design
     - 595 ps
   * - skew
     - latest minus earliest arrival over the register clock pins of the
       whole design (top, four clusters and the load-store unit, clock
       gates left out, macros left out). The spread of the late arrival
       against the early one, which adds the derates, is printed beside it
       and not judged.
     - 100 ps
   * - partition tap spread
     - latest minus earliest of the five partition clock pins. A partition
       pin is a hierarchical pin with no timing node, so each is read at the
       leaf pins that its ``clk`` port drives inside the partition, the
       latest of them.
     - 25 ps
   * - spine tap match
     - for each of ``u_tap_host`` and ``u_tap_spine``, the mean arrival at
       the registers whose clock path passes the tap's output, against the
       mean over every partition register
     - 25 ps

The plan asks for the two spine taps "within the same 25 ps". A spine tap
drives the spine registers after a delay that matches a partition tap plus
that partition's own tree, so its own output arrives far earlier than a
partition pin. We therefore compare what the spine taps are built for, the
arrival at their registers, with the partitions' mean register arrival.

The script also checks that there are 22 macros, and fails when a figure
cannot be measured (a spine tap that matches no cell, a partition ``clk``
without a load or a driver, a clock pin without a clock).

Results
-------

Flat timing and every clock figure pass at both corners, in ``func`` and
``shift``, on release 1.4 and on release 1.3. Release 1.4's figures come
from ``make array-eco-flat-timing-*`` and ``make
array-eco-clock-figures-slow array-eco-clock-figures-fast`` in the clean ``make
signoff`` of commit ``5031b22``, which runs/release.rst records. Release 1.3's come from ``make flat-timing`` and
``make clock-figures`` on top run 14 with partition runs 13
(runs/flat_timing.rst). Figures in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, SS
     - release 1.4, FF
     - release 1.3, SS
     - release 1.3, FF
     - limit
   * - ``func`` setup WNS
     - +11.9
     - +285.3
     - +23.7
     - +285.5
     - at least 0
   * - ``func`` hold WNS
     - +24.6
     - +6.7
     - +23.9
     - +6.7
     - at least 0
   * - ``shift`` setup WNS
     - +6403.4
     - +6642.7
     - +6404.0
     - +6643.9
     - at least 0
   * - ``shift`` hold WNS
     - +24.6
     - +6.7
     - +23.9
     - +6.7
     - at least 0
   * - insertion delay
     - 534.0
     - 363.8
     - 534.0
     - 363.8
     - at most 595
   * - skew
     - 91.6
     - 79.7
     - 92.3
     - 79.7
     - at most 100
   * - partition tap spread
     - 18.1
     - 6.7
     - 18.0
     - 6.7
     - at most 25
   * - host tap registers from the partitions' mean
     - 14.3
     - 3.4
     - 16.7
     - 5.7
     - at most 25
   * - spine tap registers from the partitions' mean
     - 3.3
     - 8.4
     - 3.6
     - 8.3
     - at most 25

Every figure on a path through a macro rests on the macro's one typical
view (Open points).

Development runs
----------------

``FLAT_PARASITICS=0`` reads no SPEF, and ``FLAT_DEVELOPMENT=1`` marks any
other run that is not on the final results (placement-estimated SPEF, older
stages). Either one makes the verdict ``NO VERDICT`` when the figures meet
their limits, and a figure line reads ``met`` in place of ``PASS``. A miss
is still a ``FAIL``.

.. code-block:: sh

   make flat-timing-func-slow FLAT_STAGE=3_place FLAT_PARASITICS=0
   make clock-figures-fast FLAT_DEVELOPMENT=1 FLAT_ARRAY_NETLIST=... FLAT_ARRAY_SPEF=...

The scripts were first run this way, before any level had a routed
database (development runs A to C, runs/flat_timing.rst).

Tests
-----

``tests/test_flat_timing.py`` builds a small array (four cluster copies and
a load-store unit behind ICG taps, two spine taps, a register on each side
of every boundary) with its own netlists, SPEFs and SDCs, and runs both
scripts on it at ASAP7's SS and FF cells. The clean case passes in
``func`` and ``shift``. These inputs must fail, and do:

.. list-table::
   :header-rows: 1

   * - input
     - script
     - seen
   * - cluster SPEF missing
     - both
     - ``FAIL missing input``
   * - one net dropped from the load-store unit's SPEF
     - flat timing
     - ``1 unannotated ... drivers``
   * - a partition port that the module does not have
     - flat timing
     - ``FAIL link spa_array``
   * - a 60 ps clock period
     - flat timing
     - ``setup WNS -243.9``
   * - a tap enable held at 1 by case analysis
     - flat timing
     - ``2 register clock pins not reached``
   * - an output without a budget
     - flat timing
     - ``1 unconstrained endpoints``
   * - insertion limit of 10 ps
     - clock figures
     - ``FAIL insertion delay``
   * - three buffers after the load-store unit's tap
     - clock figures
     - ``FAIL partition tap spread``, 55.6 ps
   * - a spine tap pattern that matches nothing
     - clock figures
     - ``spine tap ... matches 0 cells``

A run without SPEF on the clean case gives ``NO VERDICT`` and no ``PASS``.
The tests fail, and do not skip, when ``sta`` is not installed.

Open points
-----------

- The macros have one typical view, used at both corners with a 10%
  derate, so every figure that passes through a macro is an estimate.
- One SPEF serves both corners, because ASAP7 has one set of extraction
  rules.
- The port budgets of the flat read count from the mean over all
  registers, not over the top's own (see above).
- The partition tap arrival is read at the first cells inside the
  partition, not at the pin, so it includes the partition's own wire from
  its pin to its tree root. The four cluster copies share that wire.
- Crossings are found as the worst path to each endpoint through the
  partitions' outputs, and again through their inputs. A register that is
  fed across a boundary from two levels (a port and a spine register, say)
  is listed under the worse of the two, so the other kind's count can be
  one short there.
