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

![Placed top](runs/array/placed.png)

## Status

Not signed off. The full-size RTL passes its self-checking testbench, and
every level is placed at 800 MHz at the slow corner within 46 ps of the
period (ideal clocks, placement parasitics), with scan chains stitched. The
clock tree, the H-tree, routing, GDS, the hand-off views and sign-off are the
next work, and the targets that depend on them are not measured yet.

Layout figures come from run 5 of each level, one clean rebuild: the
partitions at commit `40fa640` and the top at `25f5b86`, which changes no
input of the partitions. Bench figures come from the sign-off bench run at
`25f5b86`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 800 MHz, WNS >= 0 | placed, ideal clock: cluster -45.9 ps, lsu -20.7 ps (scan chain tails, repaired after the tree), array +111.8 ps | run 5 in runs/cluster, runs/lsu and runs/array |
| hold at FF | >= 0 | not repaired yet; placed: cluster -60.1 ps, lsu -59.4 ps, array -6.6 ps | same runs |
| setup / hold uncertainty | 40 ps / 8 ps | in every SDC | constraints/ |
| AXI input and output delay | 560 ps | in the SDC; met at placement | runs/array/placed.rst run 5 |
| register port delay | 680 ps | in the SDC; met at placement | runs/array/placed.rst run 5 |
| partition utilization | 52% (routed) | placed: cluster 48%, lsu 49% | run 5 |
| channels between partitions | at most 12 um | 10.53 and 10.26 um | runs/array/placed.rst run 5, doc/floorplan.rst |
| insertion delay | at most 595 ps | not measured (no tree yet) | |
| skew | at most 100 ps | not measured | |
| five partition taps | within 25 ps | not measured | |
| hold buffers | under 10% of cell area per level | not measured | |
| idle power | at most 15% of full load at TT | not measured | |
| SLVT share | at most 25% of cells | not measured | |
| static IR drop | at most 3% (1.0% partition, 2.0% top) | not measured | |
| scan chains | balanced within 10%, every chain shifts | cluster 0.2%, lsu 0.6%, top 0.0% (11 chains); shift simulation passes on all three | run 5, doc/dft.rst |
| MAC per cycle | 8 | 8.000 | bench run `workload` |
| ALU operations per cycle | 8 | 8.000 | bench run `workload` |
| bank accesses per cycle | 16 | 16.000 | bench run `workload` |
| AXI beats per cycle | 1.0 | 1.000 | bench run `workload` |
| microinstruction to all clusters | at most 5 cycles | 4, by construction (not visible at the ports) | doc/top.rst |
| inter-cluster transfer | at most 4 cycles | 4 | bench run `ops` |
| cluster cells | about 21,000 | 26,919 with its four macros (flow synthesis, `LRF_DEPTH` 4) | doc/plan.rst, Sizing |
| lsu cells | about 19,000 | 22,243 (flow synthesis) | runs/lsu/placed.rst |
| top cells of its own | about 10,000 | 12,901 (flow synthesis) | runs/array/placed.rst run 5 |

Open items are listed in signoff/pending.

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

which runs the reference model's unit tests and checks that the generated
test cases match their generator. The testbench runs under sign-off:

    signoff run signoff/array.toml --only design,bench --out build/signoff/bench

The flow builds each level under build/ (make it a link to a cache folder):

    make cluster-place lsu-place     # partitions through placement
    make array-place                 # top with the placed partitions' views
    make cluster-report cluster-gate cluster-check array-topcheck
    make reset-xcheck                # four-state reset check
    make cluster-scan-sim            # scan shift simulation

`.ci/run` runs the test command, the function checks of sign-off on every
level (design, bench, coverage, mutants), every level through placement with
the placement gate and the floorplan and scan chain check on the cluster and
the floorplan check on the top, and the early constraint checks of every
level.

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
