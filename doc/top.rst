Top level internals
===================

The top (``spa_array``) holds everything outside the five partitions: the
register port, the sequencer with its two microcode macros, the stream
descriptor and command logic, the inter-cluster switch, the spine pipelines,
the reset pipeline and the seven clock taps. It instantiates ``u_cluster_0``
(north-west), ``u_cluster_1`` (north-east), ``u_cluster_2`` (south-west),
``u_cluster_3`` (south-east) and ``u_lsu``. Ports and behaviour seen from
outside are fixed by the Lane array interface; this note gives the cycle
structure behind them.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - tap
     - contents
   * - ``spa_host``
     - ``u_host``
     - host
     - register port, registers, microcode staging, errors, interrupt
   * - ``spa_reset``
     - ``u_reset``
     - host
     - reset pipeline, drain handshake, tap reset window
   * - ``spa_taps``
     - ``u_taps``
     - host
     - seven taps, partition busy registers, tap-open tracking
   * - ``spa_useq``
     - ``u_useq``
     - spine
     - program counter, loop counters, kernel sequence, microcode macros
   * - ``spa_stream_ctl``
     - ``u_stream_ctl``
     - spine
     - copies of the stream registers, descriptors, LSU commands, load and store completion
   * - ``spa_spine_uop``
     - ``u_spine_uop``
     - spine
     - fan-out register and the north and south pair registers
   * - ``spa_xsw``
     - ``u_xsw``
     - spine
     - 4 x 4 crossbar and its output register
   * - ``spa_spine_mem``
     - ``u_spine_mem``
     - spine
     - load, store and index lanes with their credits

Every reset is synchronous. The register map and the control state are
reset, and the pipeline data registers (microinstruction, lanes, switch
words, copies taken at a start) are not.

Register port
-------------

The port takes one request every four cycles. Cycle 0 is the cycle in which
``ctl_req`` rises at the pin.

.. list-table::
   :header-rows: 1

   * - cycle
     - state
     - work
   * - 1
     - ``IDLE``
     - input registers hold the request, address bits 15:7 are decoded into a register
   * - 2
     - ``EXEC``
     - bits 6:0 decoded, registers written, starts and refusals decided, read mux
   * - 3
     - ``ACK``
     - ``ctl_ack`` and ``ctl_rdata`` from their output registers, the write has taken effect
   * - 4
     - ``GAP``
     - input registers still show the held request, which is ignored
   * - 5
     - ``IDLE``
     - a request that rose in cycle 4 is taken

The acknowledge therefore comes exactly in the third cycle after the request
rises, and ``ctl_rdata`` is forced to zero in every cycle without a read
acknowledge. While the array is in reset the state machine stays in
``IDLE``, so a held request is served once reset ends. ``ctl_irq`` is
registered from the next values of ``IRQ_STATUS`` and ``IRQ_ENABLE``, so it
follows them in the same cycle.

A start bit takes effect at the end of cycle 2: the busy flag, the copies of
the kernel, load or store registers and the tap request all change at that
edge. The refusal rules are:

- ``KSTART`` while ``KBUSY``, ``LSTART`` while ``LBUSY`` and ``SSTART`` while
  ``SBUSY`` are refused.
- An indexed ``LSTART`` is refused while an indexed store runs, and an
  indexed ``SSTART`` while an indexed load runs.
- When one write starts an indexed load and an indexed store together, the
  load is taken and the store is refused.
- A ``UCODE_DATA3`` write is refused while ``KBUSY`` is set and bit 8 of
  ``UCODE_ADDR`` equals bit 8 of the running kernel's ``KERNEL_START``.

``IRQ_STATUS.ERROR`` is set when an ``ERROR`` bit goes from 0 to 1, in the
same cycle. A done or error event in the same cycle as a write-one-to-clear
of its bit leaves the bit set. ``STATUS.KMACRO`` reads 0 while no kernel
runs.

AXI errors reach ``ERROR`` one cycle after the load-store unit's
``stat_rd_err`` or ``stat_wr_err`` pulse, through a spine register.

Sequencer
---------

The program counter holds bits 7:0 only, and bit 8 is the kernel's macro,
copied from ``KERNEL_START`` at the start with ``KERNEL_END``, both loop
ends, both loop starts (bits 7:0) and both counts. Each counter holds the
number of jumps still to take, loaded with the count less one (0 for a count
of 0). The next address is chosen from registers only:

- address equals ``LOOP1_END`` and the loop 1 counter is not zero: jump to
  ``LOOP1_START`` and count down. At zero the counter reloads and the rules
  below apply.
- otherwise, the same for loop 0.
- otherwise, address equals ``KERNEL_END``: this microinstruction is the
  last.
- otherwise, bits 7:0 count up and wrap.

Each end compare uses all nine bits, so a loop end or kernel end in the
other macro is never reached. A kernel whose ``KERNEL_END`` lies in the
other macro runs until a reset.

The microinstruction reaches all four clusters in the same cycle through
four registers after the macro read:

.. list-table::
   :header-rows: 1

   * - edge after the read
     - register
     - place
   * - 0
     - macro read
     - spine centre
   * - 1
     - SRAM output register (macro select, zero outside a read)
     - spine centre
   * - 2
     - fan-out register
     - spine centre
   * - 3
     - north or south pair register
     - beside the cluster pair
   * - 4
     - cluster input register
     - cluster

``uop_valid`` and ``uop_last`` take the same registers. The macro output is
unknown while its chip enable is low, so the SRAM output register loads
zero, an all-NOP microinstruction, in every cycle without a read. The pair
registers carry a keep attribute, because synthesis would otherwise merge
the two into one.

``PERF_CYCLES`` and ``PERF_UOPS`` read the same counter. A kernel issues in
every cycle from its first microinstruction to its last, both counted, so
the two figures are always equal. The counter clears at the start and stops
at the last microinstruction.

Kernel start and done
---------------------

Cycle S below is the first cycle in which ``STATUS.KBUSY`` reads 1. The table
holds for cluster taps that open at S. When they were already open in cycle
S - 1, as when a load or store runs, a kernel with streams runs every step
from S + 2 on one cycle sooner, and two cycles sooner if they were also open
in S - 2. A kernel with no stream issues in S + 8 either way.

For a kernel with d descriptors (streams of nonzero length):

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - S
     - cluster tap request high, stream registers copied, sequencer in ``CFG``
   * - S + 1
     - first clock edge through the cluster taps
   * - S + 2
     - first descriptor picked, one per cycle after it
   * - S + 4
     - first descriptor at the cluster pins
   * - S + 3 + d
     - last descriptor at the cluster pins, sequencer in ``READY`` with a guard of 6 cycles
   * - S + 9 + d
     - ``stat_kready`` of all four clusters checked (spine registered)
   * - S + 10 + d
     - first microinstruction issued (F), its macro read at the end of the cycle
   * - F + N - 1
     - last of N microinstructions issued (L)
   * - L + 1
     - sequencer in ``DRAIN``, guard of 9 cycles
   * - L + 10
     - ``stat_kbusy`` of all four clusters checked, done if all are low
   * - L + 11
     - ``KBUSY`` clear, ``IRQ_STATUS.KDONE`` set

A kernel with no stream skips the descriptors, and the sequencer enters
``READY`` in S + 1. Descriptors of a load or store that are waiting go first,
so they can delay a kernel's descriptors by up to four cycles.

The guards exist because a cluster's status pins show a descriptor or a
microinstruction only some cycles after its input register takes it. The
top assumes that this takes at most 4 cycles; the cluster RTL takes 1. With
the spine's status register the guards are then:

- ``READY``: last descriptor in the descriptor register at edge e = S + 3 +
  d, cluster input register e + 1, status pin by e + 5, spine register
  e + 6.
- ``DRAIN``: last macro read at edge L + 1, cluster input register L + 5,
  status pin by L + 9, spine register L + 10.

The descriptor for stream k carries ``cfg_buffer`` = k, bank and row from
``STREAMk_BASE`` and, for cluster c, ``cfg_count`` = floor(length / 4) plus
1 when length mod 4 > c. A cluster whose count is zero gets no
``cfg_valid``. A descriptor is picked into a pick register, and the word
counts are formed from that register in the next cycle, so the select and
the count's carry chain fall in different cycles. Buffer, bank and row are
one register shared by the four clusters, and the valid and count registers
are one per cluster.

Loads and stores
----------------

A load sends its load buffer descriptor (buffer 6 from ``LOAD_SRF``) and, in
indexed mode, the index buffer descriptor (buffer 8 from ``INDEX_SRF``),
then the command on ``cmd_*`` once the load-store unit's tap has been open
for two cycles. A store does the same with buffer 7 from ``STORE_SRF``. The
command is sent in the cycle after its last descriptor is picked, so it
reaches the LSU pins in the same cycle as that descriptor reaches the
cluster pins. The command register is shared, and a load command goes first
when both are waiting.

The load is done when, from 6 cycles after the command, the spine's copies
of ``stat_ld_busy`` and every ``stat_lbusy`` are low. The store is done when,
from 6 cycles after the command, the copy of ``stat_st_busy`` is low. The
6 cycles cover the load-store unit's input register, at most 4 cycles to its
status pin and the spine register. A length of zero sends no descriptor and
no command, and its guard is loaded at the start. Its done timing is given in
the Lane array interface, section Further rules.

Inter-cluster switch
--------------------

Microinstruction t is in the fan-out register in cycle t - 2, and the
cluster send registers hold its words in cycle t + 1. The switch therefore
takes ``comm_send`` and the four ``perm`` fields from the fan-out register
through three registers, and in cycle t + 1 loads its output register for
cluster d with the word of cluster ``perm[d]``. The cluster receive register
takes it at the end of cycle t + 2, and the word is a source in cycle t + 3.
Without a send the output register holds.

Spine lanes and the credit loop
-------------------------------

Every lane, in each direction, passes three registers: one beside the
load-store unit, one at the middle of the spine and one beside the cluster
pairs. The count is the same for every cluster. Valid and credit bits are
reset, data bits are not.

The load credit loop, counted from the load-store unit's output register
(cycle 0), with the cycles seen at the pins in the whole-array simulation
below:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - LSU ``mem_ld_*`` output register
   * - 1 to 3
     - three spine registers, word at the cluster pin in cycle 3
   * - 4 to 6
     - cluster input register, landing FIFO, credit register, credit at the cluster pin in cycle 6
   * - 7 to 9
     - three spine registers, credit at the LSU pin in cycle 9
   * - 10, 11
     - LSU input register and credit counter

A credit spent in cycle 0 can be spent again about 11 cycles later, against
16 credits per cluster, so the loop never throttles a unit-stride load. The
store and index lanes have the same stage count with the direction of words
and credits reversed.

Clock taps
----------

.. list-table::
   :header-rows: 1

   * - tap
     - cell
     - clocks
     - enable
   * - ``u_tap_host``
     - ``spa_clock_tap``
     - host, reset and tap logic
     - always
   * - ``u_tap_spine``
     - ``spa_clock_tap``
     - sequencer, microcode macros, descriptors, switch, lanes
     - always
   * - ``u_tap_cluster_c``
     - ``spa_clock_gate``
     - ``u_cluster_c``
     - ``KBUSY`` or ``LBUSY`` or ``SBUSY``, or ``stat_busy`` of cluster c, or the reset window
   * - ``u_tap_lsu``
     - ``spa_clock_gate``
     - ``u_lsu``
     - ``LBUSY`` or ``SBUSY``, or its ``stat_busy``, or the reset window

The test enable of every gate is ``scan_en``. The request is the busy flag,
which rises with the start write and stays high until the work is done, so
a partition's own ``stat_busy`` only has to cover what remains after that.
Each ``stat_busy`` passes one spine register on the host tap before the gate.

The top sends nothing to a partition until its enable has been high in the
two cycles before the one in which the top decides to send. A command then
reaches the LSU pins at the earliest three cycles after the enable rises,
and a descriptor reaches the cluster pins four cycles after, because of the
pick register.

The spine tap is always on. Its registers hold the lanes, credits and status
copies that run between partitions whose taps open and close
independently, so a gate there would need the OR of every partition's
activity and of every lane valid to stay safe. Its data registers see no
change at idle (the microinstruction path loads zero, the lanes follow
partition outputs that hold), so only their clock pins switch.

Resets
------

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - ``rst_n`` or ``por_n`` low at the pin
   * - 1
     - first top register low, reset window opens all five partition taps
   * - 2
     - top logic in reset, cluster ``rst_n``, LSU ``rst_n`` and ``por_n`` low at the partition pins
   * - 3
     - partitions' input registers take the reset

Clusters and the top's own logic share one reset, which stays asserted
until the array leaves reset. The LSU's ``rst_n`` follows the pins (``rst_n``
and ``por_n`` both high) through the same two registers and is the drain
request, and its ``por_n`` follows ``por_n`` alone.

The array leaves reset in the eighth cycle after ``rst_n`` and ``por_n`` are
both high at the pins, or later if the LSU is still draining. The release
takes effect when all of these hold in the first top register stage:

- ``rst_n`` and ``por_n`` have been high for 7 cycles.
- the spine's copy of ``stat_rst`` has been high since the reset began.
- that copy is low again.

The second condition is needed because ``stat_rst`` rises some cycles after
the LSU takes its ``rst_n``, so a one-cycle pulse is already over when the
drain shows. A flag clears while the top is in reset and ``stat_rst`` is
still low, and sets once it is high. With an idle LSU the release comes
exactly 8 cycles after the pins, both for ``por_n`` and for a one-cycle
``rst_n`` pulse, as long as ``stat_rst`` falls at the LSU pin within 6
cycles of the pins going high (the LSU RTL takes 4). After a long drain the
release comes 2 cycles after ``stat_rst`` falls at the LSU pin.

The reset window stays open for 4 cycles after the top's reset ends, so the
partitions take the release of their own reset with their clock running.

Measured figures
----------------

Cell count of the frozen RTL before the scan head registers (design
review R3-5), from Yosys 0.69 (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc`` against the ASAP7 RVT SS libraries) with the
partitions, macros and clock cells as black boxes:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flip-flops
   * - ``spa_host``
     - 2,521
     - 615
   * - ``spa_stream_ctl``
     - 2,029
     - 509
   * - ``spa_useq``
     - 1,497
     - 303
   * - ``spa_spine_mem``
     - 1,296
     - 1,224
   * - ``spa_xsw``
     - 886
     - 155
   * - ``spa_spine_uop``
     - 394
     - 390
   * - ``spa_taps``, ``spa_reset``
     - 80
     - 28
   * - top, flat
     - 8,615
     - 3,224

The module rows come from the same script without ``-flatten``. These are
synthesis figures before scan, buffering, hold repair and the clock tree.
The placed top of release 1.4 holds 16,328 standard cells of its own
(README, targets table).

A pre-layout timing estimate was made on the same RTL, mapped with an
ABC script that buffers and sizes (``map``, ``buffer``, ``upsize``,
``dnsize``, target 1,250 ps), timed in OpenROAD at the RVT SS corner with
ideal clocks, no wires, 40 ps of uncertainty and the partitions removed.
Apart from paths from the top's reset register, whose 660 loads synthesis
left unbuffered, the longest path arrives at 1,023 ps against 1,175 ps
required. It runs from ``LOOP0_COUNT`` through the count less one into the
sequencer's copy at a start. Wires, the reset tree and the partition-facing
paths are not in this figure.

Whole-array simulation (Icarus, the partitions' RTL, a simple AXI memory
model), a check made while the top was written and not part of the
repository's testbench:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - register read after ``por_n`` rises, request held throughout
     - array out of reset 8 cycles after the pins, acknowledged 12 cycles after ``por_n`` rose
   * - 18-instruction kernel with two nested loops and one output stream
     - instruction order as the loop rules, ``PERF_UOPS`` 18, first issue in S + 11 (d = 1), ``KBUSY`` clear in L + 11
   * - microcode read to cluster input register
     - 4 cycles, all clusters in the same cycle
   * - ``UCODE_DATA3`` to the idle and to the active macro during a kernel
     - written, and refused with ``ERROR.UCODE_ACTIVE``
   * - ``KSTART`` during a kernel
     - ``ERROR.START_BUSY``
   * - 10-word load, store of the same rows
     - memory matches, words past the end untouched, ``ERROR.AXI_READ`` and ``IRQ_STATUS.ERROR`` after a load answered with SLVERR
   * - 8-word load, kernel moving IN0 through LRF 6 and the switch (cluster d receives from d + 1) to OUT0, store
     - stored words are the loaded ones permuted as sent, ``PERF_UOPS`` 7; a switch delay one register short fails 4 of the 8 words
   * - 5-word strided load (stride 12 bytes), 8-word indexed load through an index stream, each stored back unit-stride
     - memory matches word by word; an indexed store started during the indexed load is refused with ``ERROR.START_BUSY``
   * - one ``CONTROL`` write starting a 256-word load, the switch kernel and a 10-word store
     - all three done, each result stored and compared word by word
   * - 2,048-word unit-stride load
     - 512 R beats in 512 consecutive cycles
   * - one-cycle ``rst_n`` during a kernel, LSU idle
     - array out of reset 8 cycles after the pulse, registers back at zero
   * - one-cycle ``rst_n`` during a 2,048-word load, 7 read bursts outstanding
     - array out of reset 6 cycles after the last R beat and 2 after ``stat_rst`` fell, then a 7-word load and store correct

Not checked there: an indexed store, two streams sharing a bank, a reset
with a write burst open, ``por_n`` during traffic, scan shift, and any
netlist.
