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

Not signed off. This is the first full pass: every level has been taken
through the clock tree, routing and GDS, and has had a whole sign-off run,
with the targets and misses below. The full-size RTL passes its
self-checking testbench and is frozen at commit `b0b911e` (doc/plan.rst, RTL
freeze); the one later RTL change only holds the RTL's own checks until
reset (design review R3-4).

Layout figures come from run 8 of the top, run 11 of the load-store unit
and run 10 of the cluster (runs/runs.rst). The top is routed to M7 with its
H-tree on M6 and M7, placed, balanced and signed off against the routed
partitions' views of run 10. The load-store unit's run 11 joins its SRAM
supply to the core grid and groups its register files at the east end; the
cluster's run 11, with the same supply fix, did not finish routing, so the
cluster's figures are still run 10's, whose SRAM supply is open. The main
misses: hold after routing in every level (a hold ECO stage exists but does
not yet route in reasonable time), partition clock-pin slew and flat skew
and insertion delay, hold-buffer share and utilization of the load-store
unit, the top's static drop (2.2% against 2.0%), and scan inputs into the
partition chains at the top. Every open sign-off item is listed in
signoff/pending with its reason; the runs and their records are in runs/,
and flat timing in runs/flat_timing.rst.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 800 MHz, WNS >= 0 | sign-off: cluster met (run 10), lsu -48.1 ps (11 input endpoints, run 11), top -20.3 ps on scan_in[4] into a cluster chain (run 8); flat -103.6 ps on scan_in[10] | top run 8, lsu run 11, cluster run 10 (runs/) |
| hold at FF | >= 0 | sign-off: cluster -46.9 ps (run 10), lsu -68.2 ps (run 11; run 10: -159.4), top -10.0 ps (run 8); flat -158.5 ps (with lsu run 10) | same runs |
| setup / hold uncertainty | 40 ps / 8 ps | in every SDC | constraints/ |
| AXI input and output delay | 560 ps | in the SDC; the load-store unit keeps 550 ps of it inside | constraints/, doc/plan.rst |
| register port delay | 680 ps | in the SDC | constraints/ |
| partition utilization | 52% (routed) | cluster 53.48% (run 10), lsu 62.32% (run 11) | make cluster-util lsu-util |
| channels between partitions | at most 12 um | 10.53 and 10.26 um | runs/array/placed.rst run 5, doc/floorplan.rst |
| insertion delay | at most 595 ps | flat 755.2 ps at SS, 546.0 ps at FF | top run 8 with partitions run 10, runs/flat_timing.rst |
| skew | at most 100 ps | flat 281.9 ps at SS, 245.1 ps at FF | same |
| five partition taps | within 25 ps | flat 13.3 ps at SS, 9.2 ps at FF | same |
| hold buffers | under 10% of cell area per level | top 3.82% (run 8), cluster 8.60% (run 10), lsu 14.54% (run 11) | routed databases |
| idle power | at most 15% of full load at TT | 6.70% | make idle-power on the routed databases of partitions run 10 and top run 7 |
| SLVT share | at most 25% of cells | top 15.31% (run 8), cluster 22.99% (run 10), lsu 21.75% (run 11) | routed databases |
| static IR drop | 1.0% in a partition, 2.0% at the top | top 2.20% (VDD) and 2.31% (VSS) with the bump plan (fails); lsu 0.38% and 0.29%; cluster not computed (run 10 SRAM grid open) | top run 8 and lsu run 11 sign-off |
| scan chains | balanced within 10%, every chain shifts | cluster 0.2%, lsu 0.4%, top 0.0% (11 chains); shift simulation passes on the final netlists of partitions run 10, top run 7 and lsu run 11 | make scan-sims, doc/dft.rst |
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
