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

Release 1.4 is the design: release 1.3 with two changes, each an ECO on a
signed-off final database (doc/eco.rst). Release 1.3's RTL and testbench
stay frozen in rtl/ and tb/, and the changes are patches in eco/.

- The top has two read-only registers, `PERF_RBEATS` (0x062) and
  `PERF_WBEATS` (0x063), which count the AXI data beats of the last load
  and store (doc/interface.rst, Beat counters). `make array-eco` makes the
  changed top.
- The load-store unit counts unanswered writes in 12 bits, so that a store
  is done, and an `rst_n` drain ends, only once every write response of
  up to 2,048 words has arrived. `make lsu-eco` makes the changed unit
  (runs/lsu/eco.rst). A formal proof (`make lsu-read-bound`) shows that at
  most 128 reads are ever outstanding, within the 8-bit read count.
- The changed top carries its H-tree on M6 and M7 only, apart from the via
  stacks at its pins: its ECO routes the two tree nets that release 1.3's
  top joins below M6 (`clk_host` and `clk_spine`) across M6 (doc/eco.rst,
  step `htree`).

Release 1.4 is signed off. One `make signoff` from a clean checkout of
commit `5031b22`, with an empty build folder, built every level from
synthesis to GDS, both ECOs included, and ran every sign-off run and own
check in 4 h 56 min (17,785 s), ending with status 0 (runs/release.rst):

- cluster (release 1.3): SIGNOFF PASS, 29 checks.
- lsu (release 1.3): SIGNOFF PASS, 29 checks.
- array (release 1.3): SIGNOFF PASS, 30 checks.
- lsu_eco, the changed unit: SIGNOFF PASS, 30 checks, frozen and equiv
  among them.
- array_eco, the changed top: SIGNOFF PASS, 31 checks, frozen, equiv and
  levels among them (it reads the cluster's and the changed unit's PASS).

The project's own scripts pass on the changed levels in the same run: flat
timing in func and shift at SS and FF, every flat clock figure, the tap
report with the H-tree's routed wire by layer at SS and FF, the hold-buffer
and SLVT shares, the unit's utilization, idle power, scan shift of the top
and of the unit, the four-state reset check on the patched RTL, the
hand-off views of the changed top and unit read back, the view accuracy
report, the pin order of all three levels and the microinstruction probe.
Release 1.3's own checks pass on its levels too, but for one listed miss:
its top keeps two hops of the H-tree below M6 (`clk_host` 1.62 um,
`clk_spine` 1.19 um), so its tap report fails at both corners. Release 1.3
is frozen. The row is in signoff/pending, and `make signoff` shows the
report and accepts only that failure (step `array-taps-listed`). The
sign-off command's release runs (`--release`) give SIGNOFF PASS on cluster,
lsu, lsu_eco and array_eco (runs/release.rst).

Release 1.4 is the commit tagged `v1.4`, whose design files are those of
`5031b22`. Release 1.3 is commit `d8e5356` (tag `v1.3`), signed off
(runs/release.rst, Release 1.3). Release 1.2 (`c606fce`, tag `v1.2`),
release 1.1 (`fb479cb`, tag `v1.1`) and release 1.0 (`dc65686`, tag
`v1.0`) are not signed off. The RTL was frozen at `b0b911e`. The reset-qualified
RTL checks and the scan heads are the two changes since, and neither
changes the function (doc/plan.rst, RTL freeze).

![Changed top of release 1.4, the ECO's nets highlighted](runs/array/eco.png)

The figures below are release 1.4's, read in the clean run of `5031b22`
(commit column) unless the row names another run. The cluster is release
1.3's run 13 with its ECO, unchanged; lsu_eco and array_eco are the ECOs
of the load-store unit's run 13 and of top run 14, whose outline,
placement, pins and pin order the ECOs keep.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, setup | 800 MHz, WNS >= 0 | cluster +40.1 ps, lsu_eco +5.1 ps, array_eco +11.9 ps; flat +11.9 ps | sign-off of each level; make array-eco-flat-timing-func-slow | `5031b22` |
| hold at FF | >= 0 | cluster +5.9 ps, lsu_eco +9.6 ps, array_eco +8.9 ps; flat +6.7 ps | same | `5031b22` |
| setup / hold uncertainty | 40 ps / 8 ps | in every SDC | constraints/ | `dc65686` |
| AXI input and output delay | 560 ps | in the SDC; the load-store unit keeps 550 ps of it inside | constraints/, doc/plan.rst | `dc65686` |
| register port delay | 680 ps | in the SDC | constraints/ | `dc65686` |
| partition utilization | 52% (routed) | cluster 52.31%, lsu_eco 52.62% (within 1 point) | make own-checks (cluster), lsu-eco-util | `5031b22` |
| die area (the specification's goals) | cluster 14,600, lsu 11,850, array 106,100 um2 | cluster 13,808, lsu_eco 11,420, array_eco 101,723 (276.210 x 368.280 um) | sign-off of each level | `5031b22` |
| channels between partitions | at most 12 um | 11.07 and 9.99 um | make array-topcheck on top run 14 (widest 11.07 um), doc/floorplan.rst; placement frozen in the ECO | `3e57f11` |
| insertion delay | at most 595 ps | flat 534.0 ps at SS, 363.8 ps at FF | make array-eco-clock-figures-slow, -fast | `5031b22` |
| skew | at most 100 ps | flat 91.6 ps at SS, 79.7 ps at FF | same | `5031b22` |
| five partition taps | within 25 ps | flat 18.1 ps at SS, 6.7 ps at FF | same | `5031b22` |
| spine taps | within 25 ps of the partitions' mean | host 14.3 and 3.4 ps, spine 3.3 and 8.4 ps (SS and FF) | same | `5031b22` |
| H-tree layers | M6 and M7 only | routed wire 213.0 um on M6 and 371.0 um on M7; below M6 only 23 via stacks at pins (8.4 um, longest 0.998 um, the `clk` pin's 0.33 um drop to the root buffer among them) | make array-eco-taps-slow, -fast; runs/array/taps.rst | `5031b22` |
| clock-pin slew | at most 60 ps at TT | cluster 21.1 ps, lsu_eco 18.8 ps, array_eco 46.6 ps | sign-off of each level | `5031b22` |
| port-register skew | the command's bar (62.5 ps) | cluster 37.3 ps, lsu_eco 43.9 ps, array_eco 42.6 ps at SS | sign-off of each level | `5031b22` |
| hold buffers | under 10% of cell area per level | cluster 3.80%, lsu_eco 8.05%, array_eco 6.79% | make own-checks (cluster), lsu-eco-holdshare, array-eco-holdshare | `5031b22` |
| idle power | at most 15% of full load at TT | 6.80% parked after the workload, 6.79% after a kernel that leaves input unread | make array-eco-idle-power | `5031b22` |
| SLVT share | at most 25% of cells | cluster 22.64%, lsu_eco 22.50%, array_eco 14.29% | make own-checks (cluster), lsu-eco-slvt, array-eco-slvt | `5031b22` |
| static IR drop | 1.0% in a partition, 2.0% at the top | cluster 0.28% and 0.33%, lsu_eco 0.87% and 0.28%, array_eco 1.48% and 1.38% (VDD, VSS) | sign-off of each level | `5031b22` |
| scan chains | balanced within 10%, every chain shifts | cluster 0.8%, lsu_eco 0.9%, array_eco 1.1% (11 chains, 2,408 to 2,435 flops); shift simulation passes on every final netlist | make scan-sims, array-eco-scan-sim, lsu-eco-scan-sim; doc/dft.rst, runs/array/eco.rst, runs/lsu/eco.rst | `5031b22` |
| MAC per cycle | 8 | 8.000 | sign-off bench run `workload` of array_eco | `5031b22` |
| ALU operations per cycle | 8 | 8.000 | same | `5031b22` |
| bank accesses per cycle | 16 | 16.000 | same | `5031b22` |
| AXI beats per cycle | 1.0 | 1.000 | same | `5031b22` |
| microinstruction to all clusters | at most 5 cycles | 4 in all four clusters in the same cycle, 2,785 microinstructions over 7 runs (probe assertion, RTL only) | make array-eco-uop-probe, doc/testbench.rst | `5031b22` |
| inter-cluster transfer | at most 4 cycles | 4 | bench run `ops` | `b0b911e` |
| cluster cells | about 21,000 | 26,915 synthesized (`LRF_DEPTH` 4); 28,307 placed after scan, tree and repair | sign-off of cluster (its count of the flow's netlist); make own-checks | `5031b22` |
| lsu cells | about 19,000 | 23,023 synthesized from the patched RTL; 28,343 placed after scan, tree, repair and the ECO | sign-off of lsu_eco; make lsu-eco-holdshare | `5031b22` |
| top cells of its own | about 10,000 | 12,886 synthesized from the patched RTL; 16,328 placed after scan, tree, repair, the clock and hold ECOs and the release 1.4 ECO | sign-off of array_eco; make array-eco-holdshare | `5031b22` |
| placed cells in all | about 113,000 | 157,899 (four clusters, the changed unit and the changed top, without fill, decap and tap cells) | the three share checks above | `5031b22` |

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
