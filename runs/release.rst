Releases
========

Release 1.4, make signoff from a clean checkout of ``5031b22``
--------------------------------------------------------------

``make signoff`` (flow/signoff.mk, SIGNOFF_JOBS=6, SIGNOFF_CORES=6) ran
once on a clone of commit ``5031b22`` in a folder of its own, with an empty
build folder and the specification's locked limits beside it. It built
every level from synthesis to GDS with its routed-database ECOs, the
hand-off, both release 1.4 ECOs and their hand-off, and ran every sign-off
run and own check. It took 17,785 s (4 h 56 min, 05:27 to 10:23 UTC) and
ended with status 0 (``signoff: every step passed``).

.. code-block:: text

   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS array_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: 0 of 9 failed
   flat_timing func slow: PASS setup WNS 23.7 TNS 0.0, hold WNS 23.9 TNS 0.0 ps
   flat_timing func fast: PASS setup WNS 285.5 TNS 0.0, hold WNS 6.7 TNS 0.0 ps
   flat_timing shift slow: PASS setup WNS 6404.0 TNS 0.0, hold WNS 23.9 TNS 0.0 ps
   flat_timing shift fast: PASS setup WNS 6643.9 TNS 0.0, hold WNS 6.7 TNS 0.0 ps
   FAIL tap arrivals at slow: 2 H-tree faults off M6 and M7
   FAIL tap arrivals at fast: 2 H-tree faults off M6 and M7
   LISTED MISS array-taps: release 1.3's top fails the tap report on the H-tree hops listed in signoff/pending (htree_layers), and on nothing else
   handoff-check: 0 failed
   PASS pin_order cluster: doc/pins/cluster_pins.csv is the file generated now
   PASS pin_order lsu: doc/pins/lsu_pins.csv is the file generated now
   PASS pin_order array: doc/pins/array_pins.csv is the file generated now
   PASS array_eco hold_share: PASS hold_share array: 6.79% (limit under 10.0%), ...
   PASS array_eco slvt_share: PASS slvt_share array: 14.29% (limit at most 25.0%), ...
   PASS array_eco hold_share lsu: PASS hold_share lsu: 8.05% (limit under 10.0%), ...
   PASS array_eco slvt_share lsu: PASS slvt_share lsu: 22.50% (limit at most 25.0%), ...
   PASS array_eco utilization lsu: PASS utilization lsu: 52.62% (target 52.0% within 1.0 points), ...
   PASS array_eco tap_arrivals slow: PASS tap arrivals at slow
   PASS array_eco tap_arrivals fast: PASS tap arrivals at fast
   PASS array_eco flat_timing func slow: flat_timing func slow: PASS setup WNS 11.9 TNS 0.0, hold WNS 24.6 TNS 0.0 ps
   PASS array_eco flat_timing func fast: flat_timing func fast: PASS setup WNS 285.3 TNS 0.0, hold WNS 6.7 TNS 0.0 ps
   PASS array_eco flat_timing shift slow: flat_timing shift slow: PASS setup WNS 6403.4 TNS 0.0, hold WNS 24.6 TNS 0.0 ps
   PASS array_eco flat_timing shift fast: flat_timing shift fast: PASS setup WNS 6642.7 TNS 0.0, hold WNS 6.7 TNS 0.0 ps
   PASS array_eco idle_power: PASS idle_power: standard-cell power idle 7.960 mW is 6.80% of full load 117.095 mW at TT, and 7.953 mW (6.79%) parked after a kernel that leaves input unread ...
   PASS array_eco uop_probe: uop_probe: PASS on 7 cases
   PASS array_eco clock_figures func slow: clock_figures func slow: PASS
   PASS array_eco clock_figures func fast: clock_figures func fast: PASS
   PASS array_eco scan_shift: scan_shift: PASS
   PASS array_eco scan_shift lsu: scan_shift: PASS
   PASS array_eco reset_xcheck: reset_xcheck: PASS
   PASS array_eco handoff: handoff views: 32 files in build/handoff-eco
   PASS array_eco handoff_check: handoff-check: 0 failed
   PASS array_eco pin_order: PASS pin_order array: doc/pins/array_pins.csv is the file generated now
   PASS array_eco view_accuracy slow: ... views minus flat -3.0 to -1.1 ps (mean -2.3), 0 ends only flat, 0 only on views
   PASS array_eco view_accuracy fast: ... views minus flat -3.2 to -1.2 ps (mean -2.4), 0 ends only flat, 0 only on views
   signoff: every step passed

Release 1.3's other steps passed too: clock figures at both corners, scan
shift on every level, the reset check and the models against flat timing.
Its tap report fails on the two H-tree hops that release 1.3 keeps
(signoff/pending), and the step ``array-taps-listed`` shows the report and
passes because it fails on exactly those two nets and on nothing else.

The changed top's flat clock figures (``array-eco-clock-figures-*``):

.. code-block:: text

   PASS insertion delay          534.0 ps (limit 595 ps) at u_lsu/u_wr/u_w/skid[144]$_DFFE_PN_/CLK
   PASS skew                      91.6 ps (limit 100 ps)
   PASS partition tap spread      18.1 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   PASS spine tap match           14.3 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   PASS spine tap match            3.3 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean
   PASS insertion delay          363.8 ps (limit 595 ps) at u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK
   PASS skew                      79.7 ps (limit 100 ps)
   PASS partition tap spread       6.7 ps (limit 25 ps) over u_cluster_0, u_cluster_1, u_cluster_2, u_cluster_3, u_lsu
   PASS spine tap match            3.4 ps (limit 25 ps) mean of u_taps/u_tap_host/u_buf against the partitions' mean
   PASS spine tap match            8.4 ps (limit 25 ps) mean of u_taps/u_tap_spine/u_buf against the partitions' mean

The ``htree`` step gave the same lines as array_eco try 6 (``2 tree nets
routed across M6 and 12 other nets again in 3 rounds, 0 check markers ...;
M6 213.0 um, M7 371.0 um, 8.425 um below M6 in 23 via stacks``).

The final netlists and DEF of cluster, lsu and array (stage ``base``), of
the changed unit (``ecohold`` of build/lsu) and of the changed top
(``ecohold`` of build/array) have the same MD5 sums as those of the ``make
signoff`` at ``2ac713d`` below. The release runs (``--release``) of that
section, SIGNOFF PASS on cluster, lsu, lsu_eco and array_eco, were made on
those databases and so stand for this run's. Release 1.4 is tagged
``v1.4`` at the commit that records this run, whose design files are those
of ``5031b22``.

Make signoff with both release 1.4 ECOs, commit ``2ac713d``
-----------------------------------------------------------

``make signoff`` (flow/signoff.mk, its steps side by side in chains,
SIGNOFF_JOBS=6, SIGNOFF_CORES=6) ran at commit ``2ac713d`` in a clone in a
folder of its own, whose build folder started empty, with the
specification's locked limits beside it. It was not one invocation from an
empty folder: the partitions in it had been built first in the same clone,
from its clean checkout of commit ``2ba2e77``, by ``make -j2 cluster-final
lsu-final`` (the first step of ``make signoff``; 22:33 to 00:48 UTC, about
8,100 s), which was then stopped before the top. Release 1.3's RTL,
constraints and flow files, and every input of those stages, are the same
at both commits, and ``make signoff`` found them up to date. It then built
the top and the hand-off, both ECOs, and ran every sign-off run and check,
in 12,370 s, and ended with status 2. One step failed: ``array-taps`` on
release 1.3's top, whose two H-tree hops below M6 release 1.3 keeps
(signoff/pending). Every other step passed:

.. code-block:: text

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS array_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: 0 of 9 failed
   flat_timing func slow: PASS setup WNS 23.7 TNS 0.0, hold WNS 23.9 TNS 0.0 ps
   flat_timing func fast: PASS setup WNS 285.5 TNS 0.0, hold WNS 6.7 TNS 0.0 ps
   clock_figures func slow: PASS
   clock_figures func fast: PASS
   FAIL tap arrivals at slow: 2 H-tree faults off M6 and M7
   FAIL tap arrivals at fast: 2 H-tree faults off M6 and M7
   signoff: array-taps failed
   scan_shift: PASS (cluster, lsu, array)
   reset_xcheck: PASS
   handoff-check: 0 failed
   PASS pin_order cluster, lsu, array
   23 of 23 checks of the changed levels: PASS array_eco ..., among them
   PASS array_eco tap_arrivals slow: PASS tap arrivals at slow
   PASS array_eco tap_arrivals fast: PASS tap arrivals at fast
   PASS array_eco flat_timing func slow: PASS setup WNS 11.9 TNS 0.0, hold WNS 24.6 TNS 0.0 ps
   PASS array_eco flat_timing func fast: PASS setup WNS 285.3 TNS 0.0, hold WNS 6.7 TNS 0.0 ps
   PASS array_eco handoff_check: handoff-check: 0 failed
   PASS array_eco view_accuracy slow / fast: views minus flat -3.0 to -1.1 / -3.2 to -1.2 ps (spine to partition hold)

The changed top's clock figures, flat: insertion 534.0 ps at SS and 363.8
ps at FF, skew 91.6 and 79.7 ps, partition taps within 18.1 and 6.7 ps,
host and spine taps 14.3 and 3.3 ps (SS), 3.4 and 8.4 ps (FF) from the
partitions' mean. Its ``htree`` step repeated the stage-wise try 6 exactly
(three rounds, the same M6, M7 and stack figures; runs/array/eco.rst). The
full log lines are in the run's folder, not in the repository.

Release runs on these databases, ``signoff run signoff/NAME.toml --release
--out build/rel-NAME`` (cluster, lsu and lsu_eco at ``-j 3``, array_eco at
``-j 4``, 3,310 s):

.. code-block:: text

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS array_eco: 31 passed; not applicable: antenna, rebuilt, faults

The array_eco release run's record check passed (21 of 21 items), and its
figures are setup +11.9 ps at SS, hold +8.9 ps at FF and 113.61 mW.

Release 1.3 rebuilt for both release 1.4 ECOs
---------------------------------------------

The build folder of a new machine started empty again, so release 1.3 was
built once more in one build folder: ``make -j2 cluster-final lsu-final``
from commit ``788c90d`` (8,563 s, the top's synthesis beside it) and then
``make array-final`` at commit ``e3548f0`` (4,582 s). Release 1.3's RTL,
constraints and flow files are the same at both commits. Each level was
judged by a plain sign-off run, whose record check compares its figures
with runs/signoff.csv and passed:

.. code-block:: text

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tap report, which now measures the H-tree's routed wire, fails on this
top at both corners (runs/array/taps.rst). The load-store unit's ECO
(runs/lsu/eco.rst) and the top's (runs/array/eco.rst, try 5) start from
these databases.

Release 1.3 rebuilt for the release 1.4 ECO
-------------------------------------------

The build folder of a new machine started empty, so release 1.3 was built
again from commit ``c65f3c5`` with the lock's new limits file beside it:
``make -j2 cluster-final lsu-final`` (7,593 s) and then ``make array-final``
(11,564 s from the start, the top's synthesis having run beside the
partitions). Each level was then judged by a plain sign-off run:

.. code-block:: text

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's record check compares its figures with runs/signoff.csv and
passed, so the rebuilt databases give release 1.3's figures. The release
1.4 ECO (runs/array/eco.rst) starts from this top database.

Make signoff from a clean checkout, commit ``3e57f11``
----------------------------------------------------

``make -j2 signoff SIGNOFF_CORES=12`` ran on a clone of commit ``3e57f11``
in a folder of its own, with an empty build folder and the specification's
locked limits beside it, from synthesis of every level to the last own
script. It took 14,407 s (4 h 0 min) and ended with status 0: every step
passed.

.. code-block:: text

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: 0 of 9 failed
   flat_timing func slow: PASS setup WNS 23.7 TNS 0.0, hold WNS 23.9 TNS 0.0 ps
   flat_timing func fast: PASS setup WNS 285.5 TNS 0.0, hold WNS 6.7 TNS 0.0 ps
   flat_timing shift slow: PASS setup WNS 6404.0 TNS 0.0, hold WNS 23.9 TNS 0.0 ps
   flat_timing shift fast: PASS setup WNS 6643.9 TNS 0.0, hold WNS 6.7 TNS 0.0 ps
   clock_figures func slow: PASS
   clock_figures func fast: PASS
   PASS tap arrivals at slow
   PASS tap arrivals at fast
   scan_shift: PASS
   scan_shift: PASS
   scan_shift: PASS
   reset_xcheck: PASS
   handoff-check: 0 failed
   PASS pin_order cluster: doc/pins/cluster_pins.csv is the file generated now
   PASS pin_order lsu: doc/pins/lsu_pins.csv is the file generated now
   PASS pin_order array: doc/pins/array_pins.csv is the file generated now

The final netlist and DEF of every level are identical to those of
partition runs 13 with their ECOs and top run 14, built stage by stage, and
the SPEF differs only in its date line; the GDS files were not compared.
Every figure of the sign-off runs, the own checks, flat timing, the clock
figures, the tap report, idle power, the scan and reset simulations and the
view accuracy report is the same as on those databases (runs/array/route.rst,
Run 14; runs/flat_timing.rst; runs/array/taps.rst).

Release 1.3
-----------

Release 1.3 is signed off. The sign-off command's release runs judged the
databases of the clean ``make signoff`` above, in the same folder, with the
locked limits beside it, and gave SIGNOFF PASS on every level; the
project's own scripts pass on the same databases, and signoff/pending is
empty. The commits after ``3e57f11`` change only records, documents and
the pending list, none of the flow's inputs. The release is commit
``d8e5356`` (tag ``v1.3``).

.. code-block:: text

   signoff run signoff/cluster.toml --release --out build/rel-cluster -j 4
   signoff run signoff/lsu.toml --release --out build/rel-lsu -j 4
   signoff run signoff/array.toml --release --out build/rel-array -j 4

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - failed
     - not applicable
   * - cluster
     - SIGNOFF PASS
     - 29
     - none
     - frozen, antenna, rebuilt, levels, faults
   * - lsu
     - SIGNOFF PASS
     - 29
     - none
     - frozen, antenna, rebuilt, levels, faults
   * - array
     - SIGNOFF PASS
     - 30
     - none
     - frozen, antenna, rebuilt, faults

The clone's pending list still held the ``htree_layers`` row of commit
``3e57f11``, which names no check of the sign-off command; it was closed by
the tap report of top run 14 and of this run, and removed in the commit
after.

Make signoff from a clean checkout, commit ``d8aef91``
----------------------------------------------------

``make -j2 signoff SIGNOFF_CORES=12`` ran on a clone of commit ``d8aef91``
in a folder of its own, with an empty build folder, from synthesis of every
level to the last own script. It took 14,751 s (4 h 6 min) and ended with
status 2, because one of its steps failed:

.. code-block:: text

   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: 0 of 9 failed
   flat_timing func slow: PASS setup WNS 7.9 TNS 0.0, hold WNS 23.6 TNS 0.0 ps
   flat_timing func fast: PASS setup WNS 310.0 TNS 0.0, hold WNS 4.2 TNS 0.0 ps
   flat_timing shift slow: PASS setup WNS 6411.2 TNS 0.0, hold WNS 23.6 TNS 0.0 ps
   FAIL skew                     136.6 ps (limit 100 ps) (u_cluster_1/ld_data_q[12]$_DFF_P_/CLK 442.7, u_lsu/u_lanes/g_lane[0].u_store/g_entry[11].value[9]$_DFF_P_/CLK 579.3; late minus early 195.5)
   clock_figures func slow: FAIL
   clock_figures func fast: PASS
   signoff: clock-figures failed
   PASS tap arrivals at slow
   PASS tap arrivals at fast
   scan_shift: PASS
   scan_shift: PASS
   scan_shift: PASS
   reset_xcheck: PASS
   handoff-check: 0 failed
   PASS pin_order cluster: doc/pins/cluster_pins.csv is the file generated now
   PASS pin_order lsu: doc/pins/lsu_pins.csv is the file generated now
   PASS pin_order array: doc/pins/array_pins.csv is the file generated now

The clone has no lock beside it, so the sign-off runs count ``lock`` as not
applicable there; CI runs ``signoff lock`` against the lock. The clean
run's databases against those of partition runs 13 and top run 12 with the
clock ECO, built stage by stage:

.. list-table::
   :header-rows: 1

   * - level
     - netlist, DEF
     - SPEF
     - GDS
   * - cluster
     - identical
     - identical but for the date
     - identical but for the timestamps of its library and structures
   * - lsu
     - identical
     - identical but for the date
     - identical but for the timestamps
   * - array
     - the same cells in the same places and orientations; 1,077 repair
       cells have other names
     - differs by those names
     - differs by those names

On the new target (the partitions' mean register latency in place of the
views' mid-range) the host tap ends its fifth delay cell 4.3 ps early, where
run 12's tree step ended 0.3 ps late and stopped. The step therefore tries a
sixth cell, finds it worse and takes it out, so the cells made after it are
numbered one higher (run 12's ``u_host/fanout4496`` is ``fanout4497``). The clock ECO, the hold ECO (131 cells) and
every figure that the sign-off, the own checks, flat timing, the clock
figures, the tap report, idle power, the scan and reset simulations and the
view accuracy report are the same on both.

Release 1.2
-----------

Release 1.2 is commit ``c606fce`` (tag ``v1.2``). It is not signed off: the
sign-off command's release runs pass on every level, and of the project's
own scripts the tap report fails on the H-tree's layers (148 um of
``clk_centre`` on M4 and M5, the one row of that commit's signoff/pending).
The release runs judged the routed databases of cluster run 13 with its
routed-database ECO, load-store unit run 13 with its clock ECO and
routed-database ECO, and top run 13 built on their views with its clock ECO
and routed-database ECO, with that commit's configuration and pending list.
The databases were built stage by stage from an existing build folder by
the flow of commits ``1cece65`` (the partitions) and ``730411c`` (the top),
not by one ``make signoff`` from a clean checkout.

.. code-block:: text

   signoff run signoff/cluster.toml --release --out build/rel-cluster -j 3
   signoff run signoff/lsu.toml --release --out build/rel-lsu -j 3
   signoff run signoff/array.toml --release --out build/rel-array -j 6

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - failed
     - not applicable
   * - cluster
     - SIGNOFF PASS
     - 29
     - none
     - frozen, antenna, rebuilt, levels, faults
   * - lsu
     - SIGNOFF PASS
     - 29
     - none
     - frozen, antenna, rebuilt, levels, faults
   * - array
     - SIGNOFF PASS
     - 30
     - none
     - frozen, antenna, rebuilt, faults

On the same databases flat timing and every flat clock figure pass at both
corners (skew 93.6 ps at SS), and so do the hold-buffer and SLVT shares,
utilization, idle power, the scan and reset simulations, the hand-off checks
and the pin order (runs/flat_timing.rst, runs/array/route.rst, Run 13).

Release 1.1
-----------

Release 1.1 is commit ``fb479cb`` (tag ``v1.1``). The sign-off command's
release runs judged the routed databases of cluster run 13 and load-store
unit run 13, each with its routed-database ECO, and of top run 12, built on
their views, with that commit's configuration and pending list. The
databases were built from an empty build folder by the flow of commit
``2fc0937`` one stage after another (``make cluster-abstract
lsu-abstract``, ``make cluster-hold-eco lsu-hold-eco``, ``make
array-final``), not by one ``make signoff`` from a clean checkout.

.. code-block:: text

   signoff run signoff/cluster.toml --release --out build/rel-cluster -j 3
   signoff run signoff/lsu.toml --release --out build/rel-lsu -j 3
   signoff run signoff/array.toml --release --out build/rel-array -j 4

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - failed
     - not applicable
   * - cluster
     - SIGNOFF PASS
     - 29
     - none
     - frozen, antenna, rebuilt, levels, faults
   * - lsu
     - SIGNOFF PASS
     - 29
     - none
     - frozen, antenna, rebuilt, levels, faults
   * - array
     - SIGNOFF PASS
     - 30
     - none
     - frozen, antenna, rebuilt, faults

The project's own scripts pass on the same databases, apart from two flat
clock figures at SS that stay in signoff/pending: skew 138.6 ps against
100 ps and the spine tap 29.7 ps from the partitions' mean against 25 ps
(runs/flat_timing.rst). The sign-off command does not measure these.

Release 1.0
-----------

Release 1.0 is commit ``dc65686``. It is not signed off. The sign-off
command's release runs judged the routed databases of cluster run 12,
load-store unit run 12 and top run 9, each with that commit's
configuration and pending list, and every level fails. The partitions were
built by the flow of commit ``f1f69f0`` and the top by that of ``9a9c906``.
A clean ``make signoff`` has not been run at the release commit, so the
databases come from the runs named, not from one rebuild.

.. code-block:: text

   signoff run signoff/cluster.toml --release -j 3
   signoff run signoff/lsu.toml --release -j 3
   signoff run signoff/array.toml --release -j 6

The top's first release run stopped in ir: ``signoff/array.toml`` still held
run 8's bump points, which lie off the straps of run 9's die. The points
were copied again from the floorplan's bump report and the top was run
again from the start. The partitions' runs were made before that change,
which touches only the top's configuration.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - failed
   * - cluster
     - SIGNOFF FAIL
     - 25
     - routing, slack, clocks, electrical
   * - lsu
     - SIGNOFF FAIL
     - 26
     - slack, clocks, electrical
   * - array
     - SIGNOFF FAIL
     - 25
     - equiv, rtl, slack, electrical, levels

Every level passes lock, size, structure, design, bench, coverage, mutants,
gatesim, crossings, placement, macros, grid, lvs, drc, ir, power,
parasitics, corners, sdc, constrained, exceptions, goals and record. The
partitions pass equiv and rtl, the lsu and the top pass routing, and the top
passes clocks.
Antenna, frozen, rebuilt and faults are not applicable, and levels is not
applicable to the partitions.

Open items
~~~~~~~~~~

Lines from the runs' output, with the pending reasons cut:

.. code-block:: text

   cluster
   fail slew/func/SS: 13 pins over; worst u_srf/g_bank[1].u_arbiter/_411_/A1 0.351 ns (at most 0.32)
   fail setup/func/SS: -0.007839 ns (at least 0), scan_in[0] to cfg_count_q[0]$_DFF_P_/SI; 2 of 8904 endpoints miss
   fail hold/func/FF: -0.015354 ns (at least 0), uop_data[61] to uop_q[61]$_DFF_P_/D; 47 of 8904 endpoints miss
   fail output_hold/func/FF: -0.008376 ns (at least 0), uop_q[17]$_DFF_P_/QN to scan_out[0]; 18 of 105 endpoints miss
   fail rules/Metal_Spacing/M4: 2 (u_srf/g_bank[1].u_bank/u_ram at u_srf/bank_rdata[0], g_bank[3] at bank_rdata[128])
   fail slew/func/TT: 95.924 ps (at most 60), u_srf/g_output[1].u_buffer/g_slot[2].slot_high[12]$_DFF_P_/CLK; 13 of 4258 pins over

   lsu
   fail slew/func/SS: 16 pins over; worst u_lanes/g_lane[0].u_store/g_entry[7].value[22]$_DFF_P_/SE 0.3325 ns (at most 0.32)
   fail setup/func/SS: -0.023695 ns (at least 0), scan_in[1] to u_lanes/g_lane[0].u_store/g_entry[10].value[20]$_DFF_P_/SI; 1 of 12943 endpoints miss
   fail hold/func/TT: -0.003275 ns (at least 0), mem_st_data[26] to u_lanes/store_word[26]$_DFF_P_/D; 2 of 12943 endpoints miss
   fail hold/func/FF: -0.036141 ns (at least 0), mem_st_data[26] to u_lanes/store_word[26]$_DFF_P_/D; 175 of 12943 endpoints miss
   fail output_hold/func/FF: -0.001326 ns (at least 0), u_lanes/store_credit[3]$_SDFF_PP0_/QN to mem_st_credit[3]; 1 of 377 endpoints miss
   fail slew/func/TT: 60.953 ps (at most 60), u_lanes/g_lane[0].u_store/g_entry[0].value[5]$_DFF_P_/CLK; 2 of 6229 pins over

   array
   fail slew/func/SS: 66 pins over; worst u_spine_mem/_1568_/A 0.3917 ns (at most 0.32), u_xsw/_1512_/B 0.3746 ns (at most 0.32)
   fail hold/func/FF: -0.005155 ns (at least 0), u_spine_mem/st_valid[8]$_SDFF_PN0_/QN to u_host/write_error_q$_SDFF_PN0_/SI; 1 of 8042 endpoints miss
   fail macros: 11 of 1697 macro inputs differ from the synthesised netlist: u_lsu/scan_in[0], u_lsu/scan_in[1], u_lsu/scan_in[2], u_cluster_3/scan_in[0], u_cluster_3/scan_in[1] and 6 more
   fail macros: 11 of 1697 macro inputs differ from the RTL: u_lsu/scan_in[0], ... (rtl)
   fail spa_cluster: build/signoff/cluster/report.json says FAIL
   fail spa_lsu: build/signoff/lsu/report.json says FAIL

The shift mode repeats the func lines at each corner. The causes and the
planned fixes stand in signoff/pending, the runs' records (cluster,
load-store unit and top ``route.rst``) and the README.

Beside the sign-off command, the project's own checks on the same
databases: hold buffers 4.37%, 8.91% and 5.42% of cell area, SLVT 22.98%,
22.77% and 14.71% of cells (all pass), utilization 52.32% (pass) and 53.16%
(fail) in the partitions, idle power 7.25% and 7.24% (pass), scan shift on
every final netlist (pass), hand-off read-back (24 of 24 pass). Flat timing
fails setup by 2.3 ps and hold by 5.2 ps, and the flat clock figures fail
insertion (634.7 ps at SS) and skew (172.3 ps at SS, 139.3 ps at FF);
``make array-taps`` fails on 8 H-tree guides off M6 and M7
(runs/flat_timing.rst, runs/array/route.rst).
