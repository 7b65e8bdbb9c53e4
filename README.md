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

![Routed top, run 10](runs/array/routed.png)

## Status

Partition run 13 (the tree step, outlines and banks one row apart now in
the flow) routed with no router violations at both partitions. Its sign-off
runs (recorded in runs/signoff.csv): the lsu passes every check but slack
(hold at FF -11.4 ps on 117 endpoints, mostly scan links; setup at SS
+5.3 ps; clock-pin slew 18.4 ps; no slew pins; drop 0.88%); the cluster
passes routing and clocks, and misses hold at FF (-23.1 ps, 69 endpoints),
output hold (-5.0 ps) and slew on 3 pins at SS and 40 at FF (setup at SS
+40.4 ps). The routed-database ECO broke the cluster's setup on run 13 and
is now only in array-final. Top run 11 on the run 13 views was built to GDS
with its ECO (flow's figures: setup at SS -0.5 ps, hold at FF +10.0 ps) and
was not signed off; flat timing, the tap report and idle power were not run
on it. The figures below are those of the earlier runs that they name.

Not signed off. Release 1.0 is commit `dc65686` (tag `v1.0`): the sign-off command's
release runs (`signoff run signoff/NAME.toml --release`) judged the routed
databases of cluster and lsu run 12 and of top run 9 with the configuration
and pending list of that commit, and every level fails (runs/release.rst).
The databases were built by the flow of commit `f1f69f0` (partitions) and
`9a9c906` (top); `make signoff` from a clean checkout has not been run at
the release commit. Since the release, top run 10 (commit `861f45b`, on the
same partition runs) has the scan heads in the RTL and passes equiv and rtl,
and its routed-database ECO (flow of `495ac46`) closed the top's hold and
slew. Partition run 13 (branch `run13`) is being routed.
The full-size RTL passes its self-checking testbench. It was frozen at
`b0b911e`, and the scan heads are the one functional-neutral change since
(doc/plan.rst, RTL freeze).

Closed at every level: the SRAM supply, grid, lvs, macros, drop and drc,
setup at FF, the hold-buffer and SLVT shares, the scan chains and their
shift simulation, idle power, the die-area goals, and every function check
(design, bench, coverage, mutants, gatesim). The top's setup at SS and its
drop pass too, and so do its equiv and rtl checks, its hold and its slew
(top run 10 with its ECO): the top now fails only because neither partition
passes. Open, each with its row in signoff/pending:

- Hold at FF: the partitions' input registers against the port budget
  (cluster -15.4 ps, lsu -36.1 ps). The top passes after its ECO (+9.6 ps).
  Flat timing has four misses, at most -1.4 ps, inside the clusters. The
  routed-database ECO
  (slew, capacitance, then hold, timed with sign-off's own modes) is the
  last stage of `make cluster-final` and `make array-final`. On copies of
  the sign-off databases it cleared every slew pin of cluster run 12 and top
  run 9 and the top's hold miss, but not the input-register misses, and it
  is left out of the lsu's final target, where it broke setup at SS on 53
  input paths.
- Setup at SS on one scan link in each partition (cluster -7.8 ps, lsu
  -23.7 ps), and flat -2.3 ps on a bank write inside each cluster.
- The partition clock trees: TT clock-pin slew (cluster 95.9 ps on 13 pins,
  lsu 60.95 ps on 2), flat insertion 625.7 ps at SS and flat skew 165.4 ps.
- Slew over 0.32 ns at SS on 13 cluster and 16 lsu pins (the top has none
  after its ECO).
- Two M4 spacing markers at the cluster banks' first read-data pin, where
  the banks of a column abut (the floorplan now leaves a row between them,
  not yet in a routed run).
- The lsu's utilization (53.16% against 52% within one point).
- The H-tree is not held to M6 and M7 everywhere (135 um of `clk_centre`
  on M5 in top run 10).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, setup | 800 MHz, WNS >= 0 | cluster -7.8 ps on scan_in[0] (2 endpoints), lsu -23.7 ps on scan_in[1] (1 endpoint), top +13.3 ps; flat -2.3 ps (4 endpoints in the clusters) | cluster and lsu run 12, top run 10, flat on both | `f1f69f0`, `861f45b` |
| hold at FF | >= 0 | cluster -15.4 ps (47 endpoints) and lsu -36.1 ps (175 endpoints) at their input registers, top +9.6 ps after its ECO; flat -1.4 ps (4 endpoints inside the clusters) | same, top run 10 with its ECO | `f1f69f0`, `495ac46` |
| setup / hold uncertainty | 40 ps / 8 ps | in every SDC | constraints/ | `dc65686` |
| AXI input and output delay | 560 ps | in the SDC; the load-store unit keeps 550 ps of it inside | constraints/, doc/plan.rst | `dc65686` |
| register port delay | 680 ps | in the SDC | constraints/ | `dc65686` |
| partition utilization | 52% (routed) | cluster 52.32% (passes within 1 point), lsu 53.16% (fails by 0.16) | run 12, make cluster-util lsu-util | `f1f69f0` |
| die area (the specification's goals) | cluster 14,600, lsu 11,850, array 106,100 um2 | cluster 14,186, lsu 11,809, array 103,987 | partitions run 12, top runs 9 and 10 | `f1f69f0`, `861f45b` |
| channels between partitions | at most 12 um | 10.53 and 10.26 um | runs/array/placed.rst run 5, doc/floorplan.rst | `9a9c906` |
| insertion delay | at most 595 ps | flat 625.7 ps at SS (fails), 424.4 ps at FF | top run 10 with partitions run 12, runs/flat_timing.rst | `861f45b` |
| skew | at most 100 ps | flat 165.4 ps at SS, 133.2 ps at FF (fail) | same | same |
| five partition taps | within 25 ps | flat 6.1 ps at SS, 6.5 ps at FF | same | same |
| spine taps | within 25 ps of the partitions' mean | flat 10.4 and 13.3 ps at SS, 1.0 and 6.3 ps at FF | same | same |
| clock-pin slew | at most 60 ps at TT | cluster 95.9 ps (13 pins), lsu 60.95 ps (2 pins), top passes | sign-off, runs 12 and 10 | `f1f69f0`, `861f45b` |
| hold buffers | under 10% of cell area per level | cluster 4.37%, lsu 8.91%, top 5.20% | make own-checks on the routed databases (top after its ECO) | `f1f69f0`, `495ac46` |
| idle power | at most 15% of full load at TT | 7.03% parked after the workload, 7.03% after a kernel that leaves input unread | make idle-power on partitions run 12 and top run 10 | `861f45b` |
| SLVT share | at most 25% of cells | cluster 22.98%, lsu 22.77%, top 14.53% | make own-checks | `f1f69f0`, `495ac46` |
| static IR drop | 1.0% in a partition, 2.0% at the top | cluster 0.33% and 0.29%, lsu 0.35% and 0.29%, top 1.58% and 1.29% (VDD, VSS) | sign-off, runs 12 and 10 | `f1f69f0`, `861f45b` |
| scan chains | balanced within 10%, every chain shifts | cluster 0.8%, lsu 1.1%, top 0.0% (11 chains); shift simulation passes on every final netlist | make scan-sims on runs 12 and 10, doc/dft.rst | `7d16ec3` |
| MAC per cycle | 8 | 8.000 | bench run `workload` | `b0b911e` |
| ALU operations per cycle | 8 | 8.000 | bench run `workload` | `b0b911e` |
| bank accesses per cycle | 16 | 16.000 | bench run `workload` | `b0b911e` |
| AXI beats per cycle | 1.0 | 1.000 | bench run `workload` | `b0b911e` |
| microinstruction to all clusters | at most 5 cycles | 4, by construction (not visible at the ports) | doc/top.rst | `b0b911e` |
| inter-cluster transfer | at most 4 cycles | 4 | bench run `ops` | `b0b911e` |
| cluster cells | about 21,000 | 26,919 with its four macros (flow synthesis, `LRF_DEPTH` 4) | doc/plan.rst, Sizing | `b0b911e` |
| lsu cells | about 19,000 | 22,243 (flow synthesis, run 5) | runs/lsu/placed.rst | `b0b911e` |
| top cells of its own | about 10,000 | 12,901 (flow synthesis) | runs/array/placed.rst run 5, sign-off size on run 9 | `9a9c906` |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts (at `$FLOW_HOME`) with OpenROAD, Yosys and the ASAP7
  platform.
- Verilator and Icarus Verilog.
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
    make signoff                     # all of the above, signoff run on every level, own checks

The project's own checks, for what the sign-off command does not measure:

    make own-checks                  # hold-buffer share, SLVT share, utilization, idle power
    make flat-timing clock-figures   # flat timing in sta across the levels, insertion, skew, taps
    make array-taps                  # every level to GDS, then tap arrivals at SS and FF and H-tree wire by layer
    make array-tap-report            # the same report on the databases as they stand
    make cluster-check array-topcheck  # floorplan rules of the partitions and the top
    make reset-xcheck                # four-state reset simulation
    make cluster-scan-sim SCAN_STAGE=6_final   # scan shift simulation

`.ci/run` runs the test command, the function checks of sign-off on every
level (design, bench, coverage, mutants), every level through placement with
the placement gate on the cluster, the floorplan and scan chain check on
both partitions and the floorplan check on the top, and the early constraint
checks of every level.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| sim/models/ | behavioural models of the SRAM macros |
| tb/ | the top-level testbench |
| model/ | the Python reference model and microinstruction encoder |
| tests/ | model tests, the case generator and the generated cases |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and Tcl hooks by level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, design review, unit notes |
| runs/ | run records, pictures and report excerpts |
