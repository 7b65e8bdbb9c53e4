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

![Routed top, run 8](runs/array/routed.png)

## Status

Not signed off. Every level has been taken through the clock tree,
routing and GDS and has had a whole sign-off run, with the targets and
misses below. The full-size RTL passes its self-checking testbench and is
frozen at commit `b0b911e` (doc/plan.rst, RTL freeze); the one later RTL
change only holds the RTL's own checks until reset (design review R3-4).

Layout figures come from run 12 of both partitions and run 8 of the top
(runs/runs.rst). The partitions' run 12 re-orders the scan chains by clock
leaf, moves port registers to their pins and splits wide clock leaves; the
load-store unit got a new outline at 52% and its register files in R0. Both
routed (the lsu clean, the cluster with two M4 markers at bank pins). The
SRAM supply, grid, lvs, macros and ir now pass in both partitions, and the
lsu's routing and lvs pass too. The top's run 8 was built on the partitions'
run 10 views; its fixes since then (a scan head register at each scan
input, tap gates at their pins after placement, hold repair after global
routing, the H-tree held to M6 and M7, and a denser grid over the
partitions, which reads 1.25% of drop on run 8's database) are judged at
global routing only, and no top has been routed on run 12's partitions
yet. The main misses: hold at FF at the partitions' input registers
(cluster -15.4 ps, lsu -36.1 ps), where the hold delay at FF costs more
setup at SS than is left; the cluster's 13 slowest clock pins (95.9 ps at
TT); slew on 13 and 16 pins; the lsu's utilization at 53.16%; and at the
top everything that rests on run 8 (drop, scan inputs, spine hold) and flat
skew and insertion delay. The hold ECO stage routes the cluster's 56
changed nets in 5.9 minutes, but it moved hold only from -15.4 to -15.3 ps,
since the input registers bind, and sign-off found three corner-spacing
markers beside the rerouted nets, so it is not yet part of
`make LEVEL-final`. Every open sign-off item is listed in signoff/pending
with its reason; the runs and their records are in runs/, and flat timing
in runs/flat_timing.rst.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 800 MHz, WNS >= 0 | sign-off: cluster -7.8 ps on scan_in[0] (2 endpoints), lsu -23.7 ps on scan_in[1] (1 endpoint), top -20.3 ps on scan_in[4] (run 8); flat -103.6 ps on scan_in[10] (top run 8 with partitions run 10) | cluster and lsu run 12, top run 8 (runs/) |
| hold at FF | >= 0 | sign-off: cluster -15.4 ps (47 endpoints), lsu -36.1 ps (175 endpoints, input registers), top -10.0 ps (run 8); flat -158.5 ps (with lsu run 10) | same runs |
| setup / hold uncertainty | 40 ps / 8 ps | in every SDC | constraints/ |
| AXI input and output delay | 560 ps | in the SDC; the load-store unit keeps 550 ps of it inside | constraints/, doc/plan.rst |
| register port delay | 680 ps | in the SDC | constraints/ |
| partition utilization | 52% (routed) | cluster 52.32% (passes within 1 point), lsu 53.16% (fails by 0.16) | run 12, make cluster-util lsu-util |
| die area (the specification's goals) | cluster 14,600, lsu 11,850, array 106,100 um2 | cluster 14,186, lsu 11,809 (runs 12), array 101,588 (run 8; about 103,990 with run 12's lsu outline) | flow/*/config.mk, doc/plan.rst (Partition outlines) |
| channels between partitions | at most 12 um | 10.53 and 10.26 um | runs/array/placed.rst run 5, doc/floorplan.rst |
| insertion delay | at most 595 ps | flat 755.2 ps at SS, 546.0 ps at FF | top run 8 with partitions run 10, runs/flat_timing.rst |
| skew | at most 100 ps | flat 281.9 ps at SS, 245.1 ps at FF | same |
| five partition taps | within 25 ps | flat 13.3 ps at SS, 9.2 ps at FF | same |
| hold buffers | under 10% of cell area per level | top 3.82% (run 8), cluster 4.37%, lsu 8.91% (runs 12) | routed databases |
| idle power | at most 15% of full load at TT | 6.70% | make idle-power on the routed databases of partitions run 10 and top run 7 |
| SLVT share | at most 25% of cells | top 15.31% (run 8), cluster 22.98%, lsu 22.77% (runs 12) | routed databases |
| static IR drop | 1.0% in a partition, 2.0% at the top | top 2.20% (VDD) and 2.31% (VSS) on run 8 (fails; the new grid reads 1.25% on run 8's database, not yet routed); cluster 0.33% and 0.29%, lsu 0.35% and 0.29% | top run 8 and partition runs 12 sign-off |
| scan chains | balanced within 10%, every chain shifts | cluster 0.8%, lsu 1.1% (runs 12), top 0.0% (11 chains); shift simulation passes on the final netlists of partitions run 12, top run 7 | make scan-sims, doc/dft.rst |
| MAC per cycle | 8 | 8.000 | bench run `workload` |
| ALU operations per cycle | 8 | 8.000 | bench run `workload` |
| bank accesses per cycle | 16 | 16.000 | bench run `workload` |
| AXI beats per cycle | 1.0 | 1.000 | bench run `workload` |
| microinstruction to all clusters | at most 5 cycles | 4, by construction (not visible at the ports) | doc/top.rst |
| inter-cluster transfer | at most 4 cycles | 4 | bench run `ops` |
| cluster cells | about 21,000 | 26,919 with its four macros (flow synthesis, `LRF_DEPTH` 4) | doc/plan.rst, Sizing |
| lsu cells | about 19,000 | 22,243 (flow synthesis, run 5) | runs/lsu/placed.rst |
| top cells of its own | about 10,000 | 12,901 (flow synthesis, run 5) | runs/array/placed.rst run 5 |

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
    make handoff                     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order
    make signoff                     # all of the above, signoff run on every level, own checks

The project's own checks, for what the sign-off command does not measure:

    make own-checks                  # hold-buffer share, SLVT share, utilization, idle power
    make flat-timing clock-figures   # flat timing in sta across the levels, insertion, skew, taps
    make array-taps                  # tap arrivals at SS and FF
    make cluster-check array-topcheck  # floorplan rules of the partitions and the top
    make reset-xcheck                # four-state reset simulation
    make cluster-scan-sim SCAN_STAGE=6_final   # scan shift simulation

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
