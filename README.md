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

Not signed off. This is the first full pass: every level has been taken
through the clock tree and routing, with the targets and misses below. The
full-size RTL passes its self-checking testbench and is frozen at commit
`b0b911e` (doc/plan.rst, RTL freeze).

Layout figures come from run 10 of each partition and run 6 of the top
(runs/runs.rst). The top is routed to M7 with its H-tree on M6 and M7, and
has had a whole sign-off run against views of the partitions' clock-tree
databases. The partitions were still in detailed routing when this pass was
landed, so they have no GDS or sign-off run yet, and neither has the top's
GDS. The runs and their records are in runs/, and every open sign-off item
is listed in signoff/pending with its reason.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 800 MHz, WNS >= 0 | top +80.0 ps in the flow's final report, but -111.9 ps in sign-off on two scan-port endpoints (scan_in[8] to u_lsu/scan_in[0]); partitions not routed to the end: after global routing and setup repair cluster +28.8 ps, lsu +0.2 ps | top run 6, partitions run 10 (runs/) |
| hold at FF | >= 0 | top -0.7 ps (sign-off, one scan link); partitions after global routing, unrepaired: cluster -61.6 ps, lsu -203.2 ps | same runs |
| setup / hold uncertainty | 40 ps / 8 ps | in every SDC | constraints/ |
| AXI input and output delay | 560 ps | in the SDC; the load-store unit keeps 550 ps of it inside | constraints/, doc/plan.rst |
| register port delay | 680 ps | in the SDC | constraints/ |
| partition utilization | 52% (routed) | not measured routed; clock-tree databases: cluster 53.5%, lsu 61.6% | run 9 trees, doc/checks.rst |
| channels between partitions | at most 12 um | 10.53 and 10.26 um | runs/array/placed.rst run 5, doc/floorplan.rst |
| insertion delay | at most 595 ps | not measured flat; estimated from the views 512.8 ps at SS | top run 6 tap report |
| skew | at most 100 ps | not measured flat; estimated from the views 120.8 ps at SS, 78.4 ps at FF | top run 6 tap report |
| five partition taps | within 25 ps | 12.6 ps at SS, 10.8 ps at FF (placement parasitics) | top run 6 tap report |
| hold buffers | under 10% of cell area per level | top 3.38%; cluster 8.60% and lsu 13.38% on their clock-tree databases | top run 6, partitions run 9 trees |
| idle power | at most 15% of full load at TT | 4.02% (clock-tree and placed databases, not routed) | doc/checks.rst |
| SLVT share | at most 25% of cells | top 15.62%; partitions not routed (cluster 27.6% before the final stage's swap, 23.0% after it in a trial) | top run 6, flow/scripts/vt_swap.tcl |
| static IR drop | at most 3% (1.0% partition, 2.0% top) | not measured by sign-off; the flow's own analysis of the top reads 3.10% with its default sources | top run 6 |
| scan chains | balanced within 10%, every chain shifts | cluster 0.2%, lsu 0.6%, top 0.0% (11 chains); shift simulation passes on all three placed netlists | run 5, doc/dft.rst |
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
