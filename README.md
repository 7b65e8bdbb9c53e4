# crockett-spa: stream processor lane array

A four-cluster stream processor lane array for an imaging and video-encoding
DSP, in ASAP7 at 800 MHz. A microcontroller broadcasts one 128-bit VLIW
microinstruction per cycle to four arithmetic clusters in SIMD. Each cluster
has two ALUs, a dual 16x16 multiply-accumulate unit, a communication unit,
seven local register files and a slice of the stream register file (four
256x64 SRAM banks). A load-store unit moves streams between the SRF and the
NoC over a 128-bit AXI4 master, and a control processor loads microcode and
launches kernels through a request/acknowledge register port.

The design has three levels: `array` (the top, with two 256x128 microcode
SRAMs), `cluster` (placed four times, the west pair mirrored) and `lsu`
(four 128x64 1R1W register files). The specification is doc/plan.rst and
doc/interface.rst.

![Routed top, run 14](runs/array/routed.png)

## Status

Release 1.4 is release 1.3 with two changes, each an ECO on a signed-off
final database (doc/eco.rst). The RTL and testbench of release 1.3 stay
frozen in rtl/ and tb/, and the changes are patches in eco/.

- The top gains two read-only registers, `PERF_RBEATS` (0x062) and
  `PERF_WBEATS` (0x063), which count the AXI data beats of the last load
  and store (doc/interface.rst, Beat counters). `make array-eco` makes the
  changed top.
- The load-store unit counts unanswered writes in 12 bits instead of 8, so
  that a store of 256 words or more whose responses are all outstanding is
  no longer reported done early and an `rst_n` drain no longer ends with
  writes outstanding. `make lsu-eco` makes the changed unit
  (runs/lsu/eco.rst). A formal proof (`make lsu-read-bound`) shows that at
  most 128 reads are ever outstanding, so the 8-bit read count stays.
- In the same layout run of the top, the two H-tree nets that release 1.3's
  top joins below M6 (`clk_host` and `clk_spine`, each from a tree buffer
  to the spine tap beside it) are routed again across M6 (doc/eco.rst,
  step `htree`), so that the changed top carries its H-tree on M6 and M7
  only, apart from the via stacks at its pins.

On the release 1.3 databases rebuilt in one build folder (partitions
8,563 s, top 4,582 s), sign-off gives SIGNOFF PASS on lsu_eco (29 checks,
frozen and equiv among them; setup +5.1 ps at SS, hold +9.6 ps at FF, 68
cells added, 142 nets rerouted; commit `2b34954`) and on array_eco, which
reads the changed unit's views and PASS and has its H-tree hops routed
across M6 (30 checks, frozen, equiv and levels among them; setup +11.9 ps
at SS, hold +8.9 ps at FF, 172 cells added, 274 nets rerouted; try 6 at
commit `2ac713d`, runs/array/eco.rst), and cluster, lsu and array of
release 1.3 pass as before (runs/release.rst). On the changed top the tap
report passes at both corners: the routed H-tree has 213.0 um on M6 and
371.0 um on M7 and below M6 only 23 via stacks at its pins
(runs/array/taps.rst). `make signoff` at commit `2ac713d`, in a clone
whose partitions had been built just before by its first step from a clean
checkout, built the top, the hand-off and both ECOs and ran every step in
12,370 s: SIGNOFF PASS on cluster, lsu, array, lsu_eco and array_eco, and
all 23 checks of the changed levels pass; it ended with status 2 on one
step, release 1.3's tap report (its two hops, signoff/pending). The
release runs on those databases pass on cluster, lsu, lsu_eco and
array_eco (runs/release.rst). Release 1.4 is not tagged: its clean run, one
`make signoff` from an empty build folder, has not been made.

Release 1.3 is still built by the same commands as before (`make
cluster-final lsu-final array-final`), and `make signoff` builds it and its
checks, and both ECOs with the checks of the changed levels, side by side
where one does not wait for another (flow/signoff.mk).

![Changed top of release 1.4, the ECO's nets highlighted](runs/array/eco.png)

Release 1.3 is signed off. One `make signoff` from a clean checkout of commit `3e57f11`
(empty build folder, 4 h 0 min, status 0; runs/release.rst) built every
level from synthesis to GDS with its routed-database ECO, and gave:

- cluster (run 13 with its ECO): SIGNOFF PASS, 29 checks.
- lsu (run 13 with its clock ECO and hold ECO): SIGNOFF PASS, 29 checks.
- array (run 14 with its clock ECO and hold ECO): SIGNOFF PASS, 30 checks,
  levels among them (it reads both partitions' PASS).

The project's own scripts pass on the same databases: flat timing in func
and shift at SS and FF (setup +23.7 ps at SS, hold +6.7 ps at FF), every
flat clock figure at both corners (skew 92.3 ps at SS and 79.7 ps at FF;
runs/flat_timing.rst), the tap report (which then measured the global
router's guides of the H-tree on M6 and M7), the hold-buffer and SLVT
shares, utilization, idle power (both figures), scan shift on every
level's final netlist, the four-state reset check, the hand-off views'
read-back, the view accuracy report and the pin order. The tap report now
measures the routed wire, and on top run 14 it fails at both corners: two
short hops of the tree lie below M6 (`clk_host` 1.62 um, `clk_spine` 1.19
um, each between a tree buffer and the spine tap beside it), which the
requirement of M6 and M7 only does not allow. Release 1.3 keeps them
(signoff/pending), and release 1.4's top routes them across M6
(runs/array/taps.rst). The clean run's
netlists and DEF are identical to those of partition runs 13 and top run 14
built stage by stage, so the run records of those runs describe the signed
databases. The commits after `3e57f11` change only records, documents and
the pending list.

Release 1.3 is commit `d8e5356` (tag `v1.3`), and it is signed off: the
sign-off command's release runs on the clean
run's databases give SIGNOFF PASS on cluster (29 checks), lsu (29) and
array (30) (runs/release.rst, Release 1.3). Release 1.2 is commit `c606fce`
(tag `v1.2`), not signed off: its release runs passed on every level and the
tap report failed on the H-tree's layers (148 um of `clk_centre` on M4 and
M5, fixed in top run 14 by the tree's non-default rule on the H-tree's
nets). Release 1.1 is commit `fb479cb` (tag `v1.1`) and release 1.0 commit
`dc65686` (tag `v1.0`), neither signed off. The full-size RTL passes its
self-checking testbench. It was frozen at `b0b911e`, and the scan heads are
the one functional-neutral change since (doc/plan.rst, RTL freeze).

The layout figures below, read on the runs named, were read again, equal,
on the databases of the clean `make signoff` of `3e57f11`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, setup | 800 MHz, WNS >= 0 | cluster +40.1 ps, lsu +4.4 ps, top +23.7 ps; flat +23.7 ps | cluster run 13 with ECO, lsu run 13 with the clock ECO, top run 14, flat on all | `1cece65`, `3e57f11` |
| hold at FF | >= 0 | cluster +5.9 ps, lsu +9.6 ps, top +8.9 ps; flat +6.7 ps | same | `1cece65`, `3e57f11` |
| setup / hold uncertainty | 40 ps / 8 ps | in every SDC | constraints/ | `dc65686` |
| AXI input and output delay | 560 ps | in the SDC; the load-store unit keeps 550 ps of it inside | constraints/, doc/plan.rst | `dc65686` |
| register port delay | 680 ps | in the SDC | constraints/ | `dc65686` |
| partition utilization | 52% (routed) | cluster 52.31%, lsu 52.55% (within 1 point) | make own-checks on run 13 with ECO | `1cece65` |
| die area (the specification's goals) | cluster 14,600, lsu 11,850, array 106,100 um2 | cluster 13,808, lsu 11,420, array 101,723 | partitions run 13, top run 14 | `1cece65`, `3e57f11` |
| channels between partitions | at most 12 um | 11.07 and 9.99 um | make array-topcheck on top run 14 (widest 11.07 um) and its partition positions, doc/floorplan.rst | `3e57f11` |
| insertion delay | at most 595 ps | flat 534.0 ps at SS, 363.8 ps at FF | top run 14, partitions run 13, runs/flat_timing.rst | `3e57f11` |
| skew | at most 100 ps | flat 92.3 ps at SS, 79.7 ps at FF | same | same |
| five partition taps | within 25 ps | flat 18.0 ps at SS, 6.7 ps at FF | same | same |
| spine taps | within 25 ps of the partitions' mean | host 16.7 and 5.7 ps, spine 3.6 and 8.3 ps (SS and FF) | same | same |
| H-tree layers | M6 and M7 only | release 1.4 top: routed wire 213.0 um on M6 and 371.0 um on M7, below M6 only 23 via stacks at pins (8.4 um, longest 0.998 um, the `clk` pin's 0.33 um drop to the root buffer among them); release 1.3 top: two hops of 1.62 and 1.19 um below M6, not met (signoff/pending) | make array-eco-taps-slow array-eco-taps-fast on array_eco try 6; make array-tap-report on top run 14; runs/array/taps.rst | `2ac713d`; `2b34954` |
| clock-pin slew | at most 60 ps at TT | cluster 21.1 ps, lsu 18.4 ps, top 46.6 ps | sign-off, partitions run 13, top run 14 | `1cece65`, `3e57f11` |
| port-register skew | the command's bar (62.5 ps) | cluster 37.3 ps, lsu 44.4 ps, top 39.5 ps at SS | sign-off, partitions run 13, top run 14 | `1cece65`, `3e57f11` |
| hold buffers | under 10% of cell area per level | cluster 3.80%, lsu 8.03%, top 6.85% | make own-checks on the final databases | `1cece65`, `3e57f11` |
| idle power | at most 15% of full load at TT | 6.77% parked after the workload, 6.77% after a kernel that leaves input unread | make own-checks on partitions run 13 and top run 14 | `3e57f11` |
| SLVT share | at most 25% of cells | cluster 22.64%, lsu 22.50%, top 14.15% | make own-checks | `1cece65`, `3e57f11` |
| static IR drop | 1.0% in a partition, 2.0% at the top | cluster 0.28% and 0.33%, lsu 0.88% and 0.29%, top 1.48% and 1.38% (VDD, VSS) | sign-off, partitions run 13, top run 14 | `1cece65`, `3e57f11` |
| scan chains | balanced within 10%, every chain shifts | cluster 0.8%, lsu 1.1%, top 0.0% (11 chains); shift simulation passes on every final netlist | make scan-sims on partitions run 13 and top run 14, doc/dft.rst | `1cece65`, `3e57f11` |
| MAC per cycle | 8 | 8.000 | bench run `workload` | `b0b911e` |
| ALU operations per cycle | 8 | 8.000 | bench run `workload` | `b0b911e` |
| bank accesses per cycle | 16 | 16.000 | bench run `workload` | `b0b911e` |
| AXI beats per cycle | 1.0 | 1.000 | bench run `workload` | `b0b911e` |
| microinstruction to all clusters | at most 5 cycles | 4 in all four clusters in the same cycle, 2,785 microinstructions over 7 runs (probe assertion, RTL only) | make array-eco-uop-probe, doc/testbench.rst | `760902c` |
| inter-cluster transfer | at most 4 cycles | 4 | bench run `ops` | `b0b911e` |
| cluster cells | about 21,000 | 26,919 with its four macros (flow synthesis, `LRF_DEPTH` 4); 28,307 placed after scan, tree and repair | doc/plan.rst, Sizing; own checks on run 13 | `b0b911e`, `2fc0937` |
| lsu cells | about 19,000 | 22,243 (flow synthesis, run 5); 28,275 placed after scan, tree and repair | runs/lsu/placed.rst; own checks on run 13 with the clock ECO | `b0b911e`, `1cece65` |
| top cells of its own | about 10,000 | 12,901 (flow synthesis); 16,156 placed after scan, tree, repair and both ECO rounds | runs/array/placed.rst run 5; own checks on run 14 | `9a9c906`, `3e57f11` |
| placed cells in all | about 113,000 | 157,659 (four clusters, the lsu and the top, without fill, decap and tap cells) | own checks on partition runs 13 and top run 14 | `3e57f11` |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts (at `$FLOW_HOME`) with OpenROAD, Yosys and the ASAP7
  platform.
- Verilator and Icarus Verilog.
- SymbiYosys with Yices (the formal proof).
- KLayout (layout pictures).
- Python 3 with pytest (the reference model's tests).

## Building and testing

The test command is

    python3 -m pytest -q tests

which runs the reference model's unit tests, checks that the generated test
cases match their generator, and shows each of the project's own layout
checks and the flat timing scripts failing on a bad input (these need
OpenROAD, sta and Verilator). The testbench runs under sign-off:

    signoff run signoff/array.toml --only design,bench --out build/signoff/bench

The flow builds each level under build/ (make it a link to a cache folder):

    make cluster-final lsu-final     # partitions to GDS
    make array-final                 # top, with the routed partitions' views
    make handoff                     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC, budgets, pin order
    make handoff-check handoff-timing  # read every view back, models against flat timing
    make eco-sources                 # release 1.4: eco/*.patch applied to a copy of rtl/ and tb/ in build/eco/src
    make lsu-eco                     # release 1.4: the ECO on the load-store unit's final database
    make array-eco                   # release 1.4: the ECO on the top's final database, reading the changed unit
    make array-eco-checks            # the own checks below, on the changed top and the changed unit
    make lsu-read-bound              # formal proof of the load-store unit's outstanding-read bound
    make signoff                     # all of the above, signoff run on every level, lsu_eco and array_eco, own checks
                                     # (steps side by side in chains, SIGNOFF_JOBS=6 at a time; flow/signoff.mk)

The project's own checks, for what the sign-off command does not measure:

    make own-checks                  # hold-buffer share, SLVT share, utilization, idle power
    make flat-timing clock-figures   # flat timing in sta across the levels, insertion, skew, taps
    make array-taps                  # every level to GDS, then tap arrivals at SS and FF and H-tree wire by layer
    make array-tap-report            # the same report on the databases as they stand
    make array-taps-listed           # release 1.3's tap report, judged against its listed miss (signoff/pending)
    make array-htree-layers CHECK_INPUT=X.odb  # the H-tree's routed wire by layer on any top database
    make cluster-check array-topcheck  # floorplan rules of the partitions and the top
    make reset-xcheck                # four-state reset simulation
    make cluster-scan-sim SCAN_STAGE=6_final   # scan shift simulation

`.ci/run` runs the test command, the formal proof, the function checks of
sign-off on every level and on release 1.4's patched top and unit,
array_eco and lsu_eco (design, bench, coverage, mutants), every level through placement with
the placement gate on the cluster, the floorplan and scan chain check on
both partitions and the floorplan check on the top, and the early constraint
checks of every level.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| sim/models/ | behavioural models of the SRAM macros |
| tb/ | the top-level testbench |
| eco/ | release 1.4's RTL and testbench patches and the netlist sources of its database changes |
| formal/ | the formal proof of the load-store unit's outstanding-read bound |
| model/ | the Python reference model and microinstruction encoder |
| tests/ | model tests, the case generator and the generated cases |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and Tcl hooks by level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, design review, unit notes |
| runs/ | run records, pictures and report excerpts |
