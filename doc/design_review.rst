Design review
=============

The architecture plan was reviewed against the requirements before design
work started, by working concrete cases through it. A second reading of the
plan added the cases R2-1 to R2-6, the first stitching of the scan chains
added R3-1, and the clock tree, routing and sign-off runs that followed added
R3-2 to R3-5, and reading the routed layouts and CI added F1 to F6. Each fault found is listed with its fix
and the test or run that covers it.

Checks that were recomputed and closed: the microinstruction at all clusters
in cycle 4 (limit 5), an inter-cluster transfer in cycle 4 (limit 4), 8 MAC
and 8 ALU operations per cycle, about 320 cluster pins on the spine edge,
insertion delay about 440 of 595 ps, and idle power about 8% with the spine
taps running.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Four load credits per cluster against a 10 to 14 cycle round trip give
       0.3 words per cluster per cycle, so a unit-stride load reads about 0.3
       beats per cycle.
     - high
     - A 16-word landing FIFO at each cluster's load lane with one credit per
       word. The loop is counted stage by stage in the plan.
     - ``workload`` run, ``beat_per_cycle``
   * - DR-2
     - Two input streams in one bank, both read every cycle: the second
       grant lands a cycle after the kernel reads an empty two-row buffer.
     - high
     - Kernel-side buffers three rows deep, refill on the last word of a row,
       grant-to-data latency stated, and an RTL assertion on reading an empty
       or pushing a full buffer.
     - ``bank_share`` run and the assertion
   * - DR-3
     - A scatter needs index and data from the same cluster, which has one
       lane towards the LSU.
     - medium
     - A ninth stream buffer for indices and a 32-bit index lane per cluster.
     - ``indexed`` run
   * - DR-4
     - Tap gates that follow the sequencer close with results in flight, at
       reset release and for descriptors sent to an idle cluster, and a gated
       ``spa_host`` kills the register port.
     - high
     - Enable is request or partition busy or the reset window. The request
       rises with the starting write, and nothing is sent until two cycles
       after the tap opens. ``spa_host`` is never gated.
     - ``kernel_tail`` and ``reset_rst`` runs
   * - DR-5
     - Reset with half a burst outstanding each way: after reset the new AR
       takes the old beats and the new W beats finish the old burst.
     - high
     - The LSU drains before its own reset, and the array leaves reset after
       that.
     - ``reset_rst`` run
   * - DR-6
     - A 10-word store writes a full last beat past the stream's end.
     - high
     - Lengths in words, per-cluster counts, WSTRB on the last beat, dropped
       load lanes, 16-byte aligned unit-stride streams.
     - ``lengths`` run, byte by byte
   * - DR-7
     - A microcode write into the macro of a running kernel steals a read
       cycle or blocks the register port.
     - medium
     - Staged rows, kernels within one macro, writes to the idle macro go
       through and writes to the active one are refused with a sticky error.
     - ``ucode`` run
   * - DR-8
     - An outline sized at 52% of synthesized area ends near 56 to 60% after
       scan, tree and repair.
     - medium
     - 52% is measured on the routed database, and the first floorplan
       takes synthesized area times 1.2.
     - floorplan check script on the placed database, utilization check on
       the routed database
   * - DR-9
     - Ten partition chains do not balance over eight top chains.
     - medium
     - Ten top chains, each through exactly one partition chain.
     - scan shift simulation and chain-length check; superseded by R3-1
   * - DR-10
     - The die's 4:3 read as 3 wide by 4 high fails a width-over-height
       check.
     - medium
     - Outline ratios are width to height, and the die's 4:3 is long side to
       short side, standing north to south.
     - floorplan check script
   * - R2-1
     - At power-up the LSU's outstanding counter starts at a random value and
       the drain never ends, so the array stays in reset.
     - high
     - A power-on reset input ``por_n`` clears the LSU's AXI state and
       counters unconditionally. The drain stays for ``rst_n`` alone.
     - ``reset_por`` run and gate-level runs from random starts
   * - R2-2
     - No defined done point: a load issued after a store's last W beat can
       overtake it, and a kernel done at its last fetch leaves output rows in
       the buffers.
     - high
     - Done is defined in the interface note: a store after its last B, a
       load after its last bank write, a kernel after every output row has
       reached its bank.
     - ``kernel_tail`` and ``lengths`` runs
   * - R2-3
     - The top's IR analysis gets power for the microcode macros only.
     - medium
     - The top's analysis loads each partition with the power of its own
       full-load run, which is what sign-off does for a hardened block unless
       told otherwise, and fails on a partition with zero power.
     - the top's sign-off IR check, which loads each partition with the
       power of its own sign-off run
   * - R2-4
     - The reset drain changes the strobes of an offered W beat or drops an
       offered ARVALID.
     - high
     - Offered AW, W and AR stay unchanged until their handshake and count
       as outstanding. Zero strobes start from the next W beat.
     - ``reset_stall`` run, one reset with each AXI channel stalled
   * - R2-5
     - Prefetched but unread input keeps ``stat_busy`` high, so four cluster
       taps stay open while the array is parked.
     - medium
     - Unread input rows are discarded and their prefetch stopped at kernel
       end.
     - ``kernel_tail`` run, and the second idle figure of ``make
       idle-power`` after it (6.64% on partition runs 12 and top run 8, no
       tap toggling in the parked window)
   * - R2-6
     - The hold budget counts margins at both partition ports, but every
       crossing passes a spine register and has only one.
     - high
     - The partition output holds 90 ps after the mean clock, which covers OCV,
       uncertainty, tap spread and library hold at the spine register. The
       spine taps are held to the same 25 ps window as the partition taps.
     - partition SDC budgets and flat timing
   * - R3-1
     - With the built flop counts (clusters 4,258, load-store unit 6,229, top
       3,224), two load-store chains hold at least 3,115 flops each while the
       eight cluster chains reach 2,532 with every top flop, 23.6% apart
       against the 10% limit. The stitching of the placed databases showed
       it.
     - medium
     - Three load-store chains and eleven top chains, each top chain through
       exactly one partition chain. Every chain then holds about 2,400 flops.
     - scan shift simulation and its chain-length check on every level
   * - R3-2
     - The AXI ready inputs of the load-store unit reached the enables of the
       W and AW head and skid clock gates (-86 ps after the clock tree trial,
       because a gate is clocked ahead of the registers), and with the gates
       fed from the queue the ready fanout to the 144-bit W head missed the
       250 ps partition budget by 23 ps after the tree.
     - high
     - The gates open on what is waiting and the ready input selects each
       payload's hold mux (``spa_lsu_queue``). The AXI ports get 550 ps inside
       the unit, from the top's 560 ps AXI budget less up to 140 ps for the
       top's port buffers and wires.
     - the bench (all runs), the load-store unit's sign-off timing
   * - R3-3
     - With 250 ps of setup on the partition side of a spine port, the hold
       delay that the 50 ps input and 90 ps output budgets need at the fast
       corner does not fit at the slow one. After the clock tree, hold repair
       stopped at -73 ps in the load-store unit and -53 ps in the cluster, on
       input ports, with the hold buffers already at 11% of the unit's cell
       area.
     - high
     - A spine port gives 450 ps to the partition and 760 ps to the spine
       side, which needs about 300. The hold budgets stay as they are.
     - the partitions' sign-off timing and flat timing
   * - R3-4
     - The top's gate-level simulation in sign-off starts from random
       register values. In the partitions, which it runs as RTL, the
       stream buffer's underrun check fired in the first clock cycle, before
       the reset had reached the buffer (seeds 1 and 3, 24 of 91 runs,
       top run 6's sign-off run). The check compares state that reset has
       not yet set.
     - low
     - The four RTL checks (landing FIFO credit check, load-store FIFO flow
       check, stream buffer underrun and overflow checks) wait until their
       unit has seen reset once. The flag feeds only the checks, which
       synthesis removes, so the netlists do not change (Stream processor lane
       array, RTL freeze).
     - the top's gate-level simulation in sign-off, the bench (all runs)
   * - R3-5
     - Each top scan input ran to its partition chain as a long wire on the
       register port's 680 ps budget and missed setup at SS (top run 8,
       -20.3 ps on ``scan_in[4]``). Top run 9 put a head register at each
       pin in placement, and sign-off's equiv and rtl checks then failed on
       the 11 partition ``scan_in`` pins, which the head stood in front of
       in the layout only.
     - medium
     - ``spa_array`` registers ``scan_in`` into ``scan_head_q`` on the host
       clock and feeds the partitions from it. The register does nothing in
       the RTL's function, since the partitions read ``scan_in`` only once
       scan is stitched. The stitching keeps each head first in its chain.
     - the top's equiv and rtl checks, the shift simulation at the top,
       the bench (all runs)
   * - F1
     - The lsu's north pins (``mem_*``, ``cmd_*``, ``stat_*``) spread from
       x = 51 to 225 um at the top, while the spine above them is 75 um wide,
       so those lanes fan out through the 10.5 um lower channel.
     - low
     - Measured on top run 8: of 496 north nets, the top's end lies within
       1.7 um of the pin in x at the median, 31 um at the 90th percentile and
       64 um at most, and the nets' half-perimeter is 35 um at the median and
       75 um at the 90th percentile. Global routing has no overflow (M2 7.2%,
       M3 17.1% used), and the congestion map is hot only where the spine
       meets the lsu. The pins stay spread.
     - top run 8 global route and congestion map
   * - F2
     - The lsu's run 11 routed picture shows its south-west corner, about
       55 x 25 um, without standard cells, while the 52% counts the whole
       core.
     - medium
     - The placer packs cells to its target density and leaves empty
       whatever no net pulls on (run 11 placed at 0.62 against a design
       density of 0.42). The target is now the design's density plus two
       hundredths of the rest (0.44), for 5.6% more wire in the trial
       placement. On run 13's final database the empty corner is
       32.5 x 7.5 um with cells over 5.6% of it, and in 5 um bins 4.0% of
       the core outside the macros holds under 10% cells. Closed.
     - lsu runs 11 and 12, placement; run 13 final database, cell density
       read by bins and regions
   * - F3
     - The cluster's row-less channel between the bank columns and the
       corner above the outer column hold no cells, about 15% of the core.
     - medium
     - The 10 um row halo (``MACRO_ROWS_HALO_X``) cut rows on every side of
       every bank, not only in the channel (run 12, 20.0% of the core
       without rows). The macro script now cuts rows only in the channel
       and leaves the flow's 2 um halo elsewhere, and every row holds a
       tap. Both columns centred, the one alternative tried at placement,
       gave 0.4% less wire and more row-less area, so the arrangement
       stays. On run 13's final database 11.9% of the core has no rows, all
       of it in the channel. The cells do not follow the rows into the
       corner above the outer column, whose east part (618 um2) has 4.3%
       cell cover against 39.2% over the core outside the banks. Run 13
       passes sign-off with it (utilization 52.31%). Closed.
     - cluster run 12 placement, trial placement with both columns centred;
       run 13 final database, rows and cell density read by bins and
       regions
   * - F4
     - The tap gates arrive 70 to 87 ps later at the slow corner than the
       plan's estimate (H-tree 150 ps and tap gate 40 ps).
     - medium
     - The 595 ps are shared again from the measured tap arrivals (260 to
       277 ps in top run 8): 270 ps for the H-tree with its tap gate, 300 ps
       for each partition's tree and 25 ps between taps (doc/plan.rst,
       Clock). Every share holds at SS on the routed top. The tap gates
       arrive at 248.6 to 265.8 ps, the partitions' views give clock trees
       of at most 253.0 ps (cluster) and 276.2 ps (lsu), and the taps lie
       within 17.2 ps (tap report of top run 14 and of release 1.4's top
       alike). Flat insertion delay is 534.0 ps at SS (Top-level flat
       timing). Closed.
     - top run 8 tap report, flat timing; top run 14 tap report
       (runs/array/taps.rst) and flat timing (runs/flat_timing.rst)
   * - F5
     - CI takes 25 to 40 minutes, against an aim of 20, and the three
       levels' function runs go one after another.
     - low
     - The function runs overlap the flow, which is the longest path: the
       cluster's placement, then the top's. The top's synthesis runs beside
       the partitions' placement (``make array-netlist``, since the flow's
       synth target also reads the partitions' views), and the three early
       constraint runs go side by side. The top cannot start from the
       partitions' floorplans, because its scan stitching reads their
       placed chains. CI on clean clones took 817 s (``c65f3c5``) before
       release 1.4's function checks were added, and 1,148 to 1,630 s with
       them, above the aim in two of five runs (1,358 s at ``f7c7976``,
       1,630 s at ``cdd6969``). Open.
     - CI at ``f469eec``, ``a3c743b``, ``c65f3c5`` and on every later
       landing
   * - F6
     - The floorplan and scan-chain check runs in CI for the cluster and the
       top, but not for the lsu.
     - low
     - CI runs ``make lsu-check`` after the lsu's placement. It passed on
       the clean clone (utilization 43.8%, every macro and row rule, 3
       chains of 2,061 to 2,085 flops).
     - CI at ``f469eec``
