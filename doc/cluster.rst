Arithmetic cluster internals
============================

The cluster partition (``spa_cluster``) executes the broadcast
microinstruction on its own slice of every stream. It holds two ALUs, the
dual multiply-accumulate unit, the communication unit, seven local register
files, the intra-cluster switch and its SRF slice with four banks and nine
stream buffers. There are no interlocks. Every timing below is fixed, and
the kernel schedule relies on it. Ports and behaviour seen from outside are
given in the Lane array interface, and this note covers the cycle structure
behind them.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - contents
   * - ``spa_decode``
     - 1
     - field decode, qualified by the valid bit, with one-hot source selects
   * - ``spa_lrf``
     - 7
     - ``LRF_DEPTH`` x 32 flip-flops, one clock gate per word, AND-OR read mux
   * - ``spa_alu``
     - 2
     - operand registers, one execute stage, result and condition registers
   * - ``spa_mul``
     - 1
     - operand registers, three stages, two accumulators
   * - ``spa_comm``
     - 1
     - send register (drives ``xsw_tx_data``) and receive register
   * - ``spa_icsw``
     - 1
     - AND-OR muxes from eight sources to seven LRF write ports and two output streams
   * - ``spa_srf``
     - 1
     - banks, buffers, arbiters, landing FIFO, lanes, kernel state and status registers
   * - ``spa_stream_in``
     - 6
     - IN0 to IN3, store and index buffers, three rows each
   * - ``spa_stream_out``
     - 3
     - OUT0, OUT1 and load buffers, three rows each
   * - ``spa_bank_arbiter``
     - 4
     - round-robin grant and bank command mux for one bank
   * - ``spa_landing_fifo``
     - 1
     - 16 words at the load lane
   * - ``spa_mem_lane``
     - 2
     - store and index lanes with 16 credits each

Pipeline
--------

Every input port is registered at the pin, so a microinstruction at the
``uop_*`` pins in cycle t - 1 is in the cluster input register in cycle t
(stage 4 of the broadcast budget). Decode and all of its fields act in
cycle t.

.. list-table::
   :header-rows: 1

   * - cycle
     - ALU
     - multiplier
     - COMM
   * - t
     - LRF read, operand registers load
     - LRF read, operand registers load
     - LRF 6 read, send register loads
   * - t + 1
     - execute, result register loads
     - two 8 x 16 partial products per half
     - word on ``xsw_tx_data``, switch output register loads
   * - t + 2
     - result is a source
     - sum and rounding
     - receive register loads from ``xsw_rx_data``
   * - t + 3
     -
     - accumulate
     - received word is a source
   * - t + 4
     -
     - saturated result is a source
     -

LRF writes and output pushes of microinstruction t take the sources as they
stand in cycle t and land at the end of the cycle. The input stream heads
are read in the same cycle, and ``pop`` moves the head at its end.

The multiplier splits each 16-bit operand half into a signed high byte and
an unsigned low byte, so stage 1 holds four 8 x 16 products. Stage 2 adds
them with the rounding constant and keeps bits 31:15. Stage 3 accumulates,
and the 16-bit saturation is taken from the accumulator registers on the way
to the switch. The ALU's add, subtract and both compares share one adder
whose carry-in sits in an extra low bit, so synthesis sees a two-operand add.

Stream buffers and banks
------------------------

A buffer holds three 64-bit rows and a bank serves one buffer per cycle.
Each bank has its own round-robin arbiter over the nine buffers that are
configured into it. The priority starts above the last grant, so two
buffers that request every cycle take alternate cycles.

The arbiter drives the SRAM pins in the grant cycle from the buffers'
request, row and data registers, without a register in between. The macro
registers the command at the end of that cycle, and its read word is
captured by the buffer at the end of the next one.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - last word of a row popped (input) or pushed (output)
     - t
   * - request seen by the arbiter
     - t + 1
   * - grant, command at the SRAM pins
     - g >= t + 1
   * - read row in the buffer, head readable
     - g + 2
   * - written row free for new pushes
     - g + 1

The grant-to-data latency is therefore two cycles for a read. A read buffer
requests whenever it has a free row and rows left to fetch, so prefetch and
refill are the same request.

Three rows cover a two-cycle wait for an input stream read every cycle. When
the pop in cycle t empties a row, two full rows remain and cover the reads
in cycles t + 1 to t + 4. The refilled row must be readable in cycle t + 5,
so g + 2 <= t + 5 and the grant may come as late as t + 3, two cycles after
the request. An output stream written every cycle has one more cycle,
because its two remaining rows take the pushes in t + 1 to t + 4 and the
drained row is free again from g + 1. With two moving streams in a bank,
round robin keeps every wait at one cycle or less, so one cycle of margin is
left. A third moving stream can make a kernel input run dry, and the
assertion below then fires.

A row is written to the bank when it has two words, when it holds the last
word of the stream's count, or at a kernel flush with one word in it. The
first word of every row also clears the upper half, so a partial last row
reaches the bank with zero there.

Words pushed after the count is reached are dropped, and pops past the end
of an input stream are ignored and leave the head undefined. A cluster that
received no descriptor for a stream (its count is zero) treats every push
and pop of it in the same way.

Kernel start and end
--------------------

A ``cfg_valid`` for IN0 to IN3 starts the buffer's prefetch at once.
``stat_kready`` is high when every configured input buffer is primed, which
means that it holds three rows, or its whole block if that is shorter, with
no read in flight. An unconfigured buffer counts as primed. The register is
held low in the cycle after an input descriptor enters, so from the second
cycle after ``cfg_valid`` at the pin the flag accounts for it.

``stat_kbusy`` rises with a descriptor for IN0 to OUT1 or with any
microinstruction, in the second cycle after the pin. The flush follows the
cycle in which the last microinstruction acts, so that its own pushes are
in the buffers first. In that cycle the output buffers mark a partial row
complete and stop taking words, and the input buffers drop their rows and
stop fetching. A read that is in flight when an input buffer is flushed is
not captured. ``stat_kbusy`` falls once both output buffers have written
their last row.

``stat_lbusy`` rises in the second cycle after the load descriptor at the
pin and falls once the last load word of the count has been written to its
bank.

The figures below come from the cluster smoke simulation described under
Verification, with no other stream in the bank. Cycle counts run from the
cycle in which the event is at the pins to the first cycle in which the
result is at the pins.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``cfg_valid`` (load)
     - ``stat_lbusy`` high
     - 2
   * - ``cfg_valid`` (IN0)
     - ``stat_kready`` low
     - 2
   * - ``cfg_valid`` (IN0, one row)
     - ``stat_kready`` high
     - 5
   * - ``cfg_valid`` (IN1, three rows or more)
     - ``stat_kready`` high
     - 7
   * - ``uop_last``, pushing a partial row
     - ``stat_kbusy`` low
     - 6
   * - last load word
     - ``stat_lbusy`` low
     - 5
   * - ``cfg_valid`` (store)
     - first ``mem_st_valid``
     - 5

Load, store and index lanes
---------------------------

A load word at the pin in cycle c enters the input register at the end of
c, the landing FIFO at the end of c + 1, and leaves for the load buffer at
the end of c + 2 when the buffer has room. The credit register loads in the
same edge, so the cluster's part of the credit loop is three cycles, with
the credit at the pin in cycle c + 3. Words that arrive before the load
buffer is configured wait in the FIFO. An RTL assertion fires if a word
arrives while all 16 entries are taken.

The store and index buffers feed their lanes through ``spa_mem_lane``,
which sends a word whenever the buffer head is ready and a credit is left,
and registers it at the pin. A credit at ``mem_st_credit`` in cycle c can be
spent on a word that is at the pins in cycle c + 3. Both counters reset to
16.

Status and busy
---------------

``stat_busy`` is registered from the OR of the work left in the cluster: a
microinstruction, descriptor or load word in the input registers, the kernel
state, every buffer with words left to move, a non-empty landing FIFO and
credits out on the store and index lanes. The unit pipelines have no term of
their own. The kernel state is set from the first microinstruction or
descriptor until the output buffers are empty after the flush, which keeps
``stat_busy`` high to the end of the third cycle after the last
microinstruction, and that edge loads the accumulators with its multiply.
The top keeps the tap open for at least one edge after the flag falls, so
status and pulse registers that are one cycle behind this state (the load
credit among them) also settle before the clock stops.

Clock gates
-----------

All gates are ``spa_clock_gate`` with ``test_enable`` on ``scan_en``, so
every gated register shifts in the ``shift`` mode.

.. list-table::
   :header-rows: 1

   * - registers
     - gates (LRF_DEPTH = 4)
     - enable
   * - LRF words
     - 28
     - LRF write to that address
   * - input buffer rows
     - 18
     - row landing from the bank
   * - output and load buffer row halves
     - 18
     - word pushed into that half
   * - landing FIFO entries
     - 16
     - word written to that entry
   * - ALU operand and result registers
     - 4
     - operation issued, operation executing
   * - multiplier operand, stage 1 and stage 2 registers, accumulators
     - 4
     - operation in that stage, and reset for the accumulators
   * - send and receive registers
     - 2
     - send issued, and two cycles later
   * - store and index lane data
     - 2
     - word sent

Only the accumulators are reset behind a gate, so only their enable includes
the reset. The control registers run on the partition clock.

Reset
-----

``rst_n`` is registered once at the pin, and every reset behind it is
synchronous, because the ASAP7 scan flip-flops have no asynchronous reset.
Control state, valid bits, credits, the ALU condition and the accumulators
are reset. LRF words, buffer rows, FIFO entries, operand and pipeline data,
the ALU results and the send and receive registers are not. The Lane array
interface, section Microinstruction, gives the LRF words, the ALU results and
the received word as undefined after a reset until written.
``scan_in`` is unread and ``scan_out`` is tied low, because the chains are
stitched in the netlist. ``scan_en`` goes to the gates without a register.

Assertions
----------

Three immediate assertions guard the schedule in RTL simulation:

- a kernel reads or pops an input stream whose head has not landed while
  words of the stream are still to come (``spa_stream_in``),
- a kernel pushes into an output buffer with three rows waiting while words
  of the count are still to come (``spa_stream_out``),
- a load word arrives with the landing FIFO full (``spa_landing_fifo``).

Reads past the end of an input stream and pushes past the count do not
fire, because a stream whose length is not a multiple of four leaves some
clusters with one word fewer while the kernel runs the same schedule in all
four.

Size
----

Cell counts of the synthesized netlist, standard cells only (the four SRAM
macros aside), before scan insertion, placement and repair:

.. list-table::
   :header-rows: 1

   * - ``LRF_DEPTH``
     - flow synthesis
     - flip-flops
     - clock gates
   * - 4
     - 26,915
     - 4,258
     - 92
   * - 8
     - 29,819
     - 5,154
     - 120
   * - 12
     - 31,535
     - 6,050
     - 148

The flow synthesis is the ``synth`` step of OpenROAD-flow-scripts with
``flow/cluster/config.mk`` and ``VERILOG_TOP_PARAMS`` set to the depth. About
5,200 of the cells at depth 8 are buffers and inverters from its speed
script.

We timed the depth 8 and depth 12 netlists in OpenROAD at the SS corner, with
ideal clocks and zero wire load after ``repair_design``. No path between
registers had negative slack. The longest path at both depths is the
multiplier's first stage at 661 ps, and at depth 8 the bank arbiter reaches
the SRAM address pins in 504 ps against a required time of 1,160 ps. These
figures leave out wires, clock skew and OCV, so they only show that the
logic depth fits.

Verification
------------

The cluster is verified where it stands, by the twelve runs of the
top-level testbench (Top-level testbench). The cluster's sign-off runs them
on the RTL and on the netlist, with coverage and mutants, and ``make
signoff`` runs the scan shift simulation on its final netlist (Design for
test, Shift test). Both pass.

A short smoke simulation (Icarus and Verilator) of the cluster by itself,
kept outside the repository, gave the cycle counts under Kernel start and
end. It ran on the RTL at ``LRF_DEPTH`` 8, before the depth was set to 4.
It loaded streams through the landing FIFO with the credit rule, ran a
small kernel through both ALUs, the multiplier (``MUL`` then ``MAC``), the
switch path and an input stream, checked the bank rows including a row wrap
and a zeroed half, stored the result, sent an index stream with credits
held back, and ran a kernel with two input and two output streams in two
banks at one word per cycle beside a load and a store. Two further runs,
three input streams in one bank and two output streams plus a load in one
bank, were seen to fire the underrun and overflow assertions.
