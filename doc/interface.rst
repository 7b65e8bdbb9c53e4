Lane array interface
====================

The lane array (``spa_array``) has one core clock, ``clk``, at 800 MHz in the
``func`` mode and 100 MHz in the ``shift`` mode. A control processor drives
it through the register port, and it moves streams to and from the NoC over
its AXI4 master. Every port of the top and of the two hardened partitions is
registered next to its pin and sampled on the rising edge of ``clk``. The
one exception is the AXI handshake that the beat counters of release 1.4
sample (Beat counters): the load-store unit registers it at its pins as
before, and the counters take it from the pins to registers beside the
register port within the cycle. Cycle
numbers count rising edges of ``clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - functional reset, active low, synchronous to ``clk``
   * - ``por_n``
     - in
     - 1
     - north
     - power-on reset, active low, synchronous to ``clk``, asserted with the NoC's reset
   * - ``ctl_req``, ``ctl_we``
     - in
     - 1, 1
     - north
     - register port request and write
   * - ``ctl_addr``
     - in
     - 16
     - north
     - register word address
   * - ``ctl_wdata``
     - in
     - 32
     - north
     - write data
   * - ``ctl_ack``
     - out
     - 1
     - north
     - acknowledge, one cycle per request
   * - ``ctl_rdata``
     - out
     - 32
     - north
     - read data, valid with ``ctl_ack``
   * - ``ctl_irq``
     - out
     - 1
     - north
     - interrupt, level
   * - ``axi_aw*``
     - out/in
     - see below
     - south
     - AXI4 write address
   * - ``axi_w*``
     - out/in
     - see below
     - south
     - AXI4 write data
   * - ``axi_b*``
     - in/out
     - see below
     - south
     - AXI4 write response
   * - ``axi_ar*``
     - out/in
     - see below
     - south
     - AXI4 read address
   * - ``axi_r*``
     - in/out
     - see below
     - south
     - AXI4 read data
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     - north
     - eleven scan chains

AXI4 master signals:

.. list-table::
   :header-rows: 1

   * - channel
     - signals (direction as seen from the array)
   * - AW
     - out ``axi_awvalid``, ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``; in ``axi_awready``
   * - W
     - out ``axi_wvalid``, ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``; in ``axi_wready``
   * - B
     - in ``axi_bvalid``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``; out ``axi_bready``
   * - AR
     - out ``axi_arvalid``, ``axi_arid[3:0]``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``; in ``axi_arready``
   * - R
     - in ``axi_rvalid``, ``axi_rid[3:0]``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]``, ``axi_rlast``; out ``axi_rready``

Timing budgets at the ports are given in the plan. Scan ports are used only
in the ``shift`` mode. In RTL the scan outputs are tied low, and the chains
are stitched in the netlist.

Register port
-------------

A request is ``ctl_req`` high with ``ctl_we``, ``ctl_addr`` and
``ctl_wdata`` stable. The requester holds all four until it sees ``ctl_ack``
high, and may change them, or start the next request, from the following
cycle. ``ctl_ack`` is high for exactly one cycle per request, and for a read
``ctl_rdata`` is valid in that cycle. ``ctl_rdata`` is zero in every other
cycle. If ``ctl_req`` is first sampled high at edge *n*, ``ctl_ack`` is
sampled high at edge *n* + 3 at the earliest and, while the array is out of
reset, at edge *n* + 7 at the latest.

Addresses select 32-bit registers. An address not listed reads zero and
ignores writes, and the request is still acknowledged. A WO register reads
zero. Bits of a register not listed read zero and ignore writes.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5350_4101
   * - 0x001
     - ``CONTROL``
     - WO
     - bit 0 ``KSTART``, bit 1 ``LSTART``, bit 2 ``SSTART``, each starting a kernel, a load or a store when written with 1
   * - 0x002
     - ``STATUS``
     - RO
     - bit 0 ``KBUSY``, bit 1 ``LBUSY``, bit 2 ``SBUSY``, bit 8 ``KMACRO`` (microcode macro of the running kernel)
   * - 0x003
     - ``ERROR``
     - RW1C
     - bit 0 ``UCODE_ACTIVE``, bit 1 ``AXI_READ``, bit 2 ``AXI_WRITE``, bit 3 ``START_BUSY``, all sticky
   * - 0x004
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 ``KDONE``, bit 1 ``LDONE``, bit 2 ``SDONE``, bit 3 ``ERROR``
   * - 0x005
     - ``IRQ_ENABLE``
     - RW
     - bits 3:0, one for each bit of ``IRQ_STATUS``
   * - 0x010
     - ``UCODE_ADDR``
     - RW
     - bits 8:0, microcode row 0 to 511
   * - 0x011 to 0x014
     - ``UCODE_DATA0`` to ``UCODE_DATA3``
     - WO
     - bits 31:0, 63:32, 95:64 and 127:96 of the row
   * - 0x020
     - ``KERNEL_START``
     - RW
     - bits 8:0, first microinstruction
   * - 0x021
     - ``KERNEL_END``
     - RW
     - bits 8:0, last microinstruction
   * - 0x022, 0x023, 0x024
     - ``LOOP0_START``, ``LOOP0_END``, ``LOOP0_COUNT``
     - RW
     - bits 8:0, 8:0 and 15:0
   * - 0x025, 0x026, 0x027
     - ``LOOP1_START``, ``LOOP1_END``, ``LOOP1_COUNT``
     - RW
     - bits 8:0, 8:0 and 15:0
   * - 0x030 + 2k
     - ``STREAMk_BASE`` (k = 0 to 5)
     - RW
     - bits 9:8 SRF bank, bits 7:0 first row
   * - 0x031 + 2k
     - ``STREAMk_LENGTH`` (k = 0 to 5)
     - RW
     - bits 11:0, length in words, 0 to 2048 (0 leaves the stream unused)
   * - 0x040
     - ``LOAD_ADDR``
     - RW
     - bits 31:0, byte address
   * - 0x041
     - ``LOAD_STRIDE``
     - RW
     - bits 31:0, signed stride in bytes (strided mode)
   * - 0x042
     - ``LOAD_LENGTH``
     - RW
     - bits 11:0, length in words, 1 to 2048
   * - 0x043
     - ``LOAD_MODE``
     - RW
     - bits 1:0: 0 unit stride, 1 strided, 2 indexed, 3 as 1
   * - 0x044
     - ``LOAD_SRF``
     - RW
     - bits 9:8 SRF bank, bits 7:0 first row
   * - 0x048 to 0x04C
     - ``STORE_ADDR``, ``STORE_STRIDE``, ``STORE_LENGTH``, ``STORE_MODE``, ``STORE_SRF``
     - RW
     - as for the load
   * - 0x050
     - ``INDEX_SRF``
     - RW
     - bits 9:8 SRF bank, bits 7:0 first row of the index stream
   * - 0x060
     - ``PERF_CYCLES``
     - RO
     - cycles from the first microinstruction of the last kernel to its last
   * - 0x061
     - ``PERF_UOPS``
     - RO
     - microinstructions issued by the last kernel
   * - 0x062
     - ``PERF_RBEATS``
     - RO
     - bits 11:0, AXI read data beats accepted since the last load started (release 1.4)
   * - 0x063
     - ``PERF_WBEATS``
     - RO
     - bits 11:0, AXI write data beats accepted since the last store started (release 1.4)

Streams 0 to 3 are the kernel inputs ``IN0`` to ``IN3``, and streams 4 and 5
are the kernel outputs ``OUT0`` and ``OUT1``. All registers reset to zero,
except ``ID``.

``ctl_irq`` is high while any bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set. ``IRQ_STATUS.ERROR`` is set when an ``ERROR``
bit goes from 0 to 1.

Microcode writes
----------------

Writes to ``UCODE_DATA0`` to ``UCODE_DATA2`` are staged. A write to
``UCODE_DATA3`` writes the 128-bit row at ``UCODE_ADDR`` from the three
staged words and its own, and then ``UCODE_ADDR`` counts up by one (511 wraps
to 0). Rows 0 to 255 are in microcode macro 0 and rows 256 to 511 in macro 1.

From a kernel's start until ``STATUS.KBUSY`` clears, the macro that holds its
``KERNEL_START`` (bit 8) is active.
A ``UCODE_DATA3`` write to the other macro goes through at once. A
``UCODE_DATA3`` write to the active macro is refused: the row is not written,
``UCODE_ADDR`` does not move, ``ERROR.UCODE_ACTIVE`` is set, and the request
is acknowledged as usual.

Kernels
-------

Writing ``CONTROL.KSTART`` starts a kernel. The kernel's registers
(``KERNEL_*``, ``LOOP*``, ``STREAM*``) are copied at the start, so writes to
them during a kernel take effect at the next start. A start while
``STATUS.KBUSY`` is set is refused and sets ``ERROR.START_BUSY``.

The program counter runs from ``KERNEL_START`` and stays within the macro of
``KERNEL_START``: bits 7:0 count up and wrap, and bit 8 is fixed. Each cycle
the sequencer issues the microinstruction at the program counter and then
takes the next one:

1. If the address equals ``LOOP1_END`` and loop 1's count has not run out,
   the next address is ``LOOP1_START`` and the count falls by one. When it
   has run out, it is reloaded from ``LOOP1_COUNT`` and the rules below apply.
2. Otherwise, if the address equals ``LOOP0_END``, loop 0 is taken alike.
3. Otherwise, if the address equals ``KERNEL_END``, the kernel ends after this
   microinstruction.
4. Otherwise the next address is one higher.

A count gives the number of times the body runs, and a count of 0 runs it
once, as a count of 1 does. Both counters load their counts at the start. A
loop whose end is never reached does nothing. Loop 1 is the inner loop,
nested inside loop 0 or after it.

The kernel issues one microinstruction every cycle, with no stall, from the
first to the last. Before the first, the array sends each cluster its stream
descriptors and waits until every kernel input stream has prefetched its
first rows. The kernel is done, and ``STATUS.KBUSY`` clears with
``IRQ_STATUS.KDONE`` set, when the last microinstruction has passed every
cluster and every output stream, its partial last row included, has been
written to its bank. Unread words of an input stream are discarded at that
point, and its prefetch stops.

Microinstruction
----------------

One 128-bit microinstruction goes to all four clusters in the same cycle.
Bits marked reserved must be zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``alu0_op``
     - ALU 0 operation
   * - 7:4, 11:8
     - ``alu0_a``, ``alu0_b``
     - ALU 0 operand addresses in LRF 0 and LRF 1
   * - 15:12
     - ``alu1_op``
     - ALU 1 operation
   * - 19:16, 23:20
     - ``alu1_a``, ``alu1_b``
     - ALU 1 operand addresses in LRF 2 and LRF 3
   * - 25:24
     - ``mul_op``
     - multiplier operation
   * - 29:26, 33:30
     - ``mul_a``, ``mul_b``
     - multiplier operand addresses in LRF 4 and LRF 5
   * - 34
     - ``comm_send``
     - send a word to the inter-cluster switch
   * - 38:35
     - ``comm_addr``
     - address of the word in LRF 6
   * - 39 + 8j +: 4
     - ``lrf_src[j]`` (j = 0 to 6)
     - source written to LRF j this cycle
   * - 43 + 8j +: 4
     - ``lrf_addr[j]``
     - LRF j write address
   * - 98:95
     - ``pop[3:0]``
     - advance input stream k after this cycle
   * - 101:99, 104:102
     - ``out0_src``, ``out1_src``
     - source pushed to output stream 0 and 1
   * - 106:105 + 2d
     - ``perm[d]`` (d = 0 to 3)
     - cluster whose word cluster d receives
   * - 127:113
     - reserved
     -

LRF j is the local register file on one unit input: 0 and 1 are ALU 0's A and
B, 2 and 3 ALU 1's, 4 and 5 the multiplier's, and 6 the communication unit's.
Each has ``LRF_DEPTH`` words of 32 bits, one write and one read each cycle.
A write to an address at or above ``LRF_DEPTH`` is dropped, and a read there
returns zero. LRF words, ALU results and the received word are not reset,
and are undefined after a reset until written.

Sources for ``lrf_src``: 0 none, 1 ALU 0, 2 ALU 1, 3 multiplier, 4 received
word, 5 to 8 the head word of input stream 0 to 3, 9 to 15 none. Sources for
``out0_src`` and ``out1_src``: 0 none, 1 ALU 0, 2 ALU 1, 3 multiplier, 4
received word, 5 to 7 none.

Timing within a cluster
~~~~~~~~~~~~~~~~~~~~~~~

Let microinstruction *t* be the one that a cluster decodes in cycle *t*. All of
its fields act in cycle *t*: it reads its operands, and it writes the LRFs and
pushes output words from the sources as they stand in cycle *t*. A read in
cycle *t* returns the value from before a write in the same cycle. The sources
stand as follows in cycle *t*:

- ALU *n*: the result of the last operation issued on ALU *n* in cycle *t* - 2
  or earlier. A no-operation leaves the result as it was.
- multiplier: the result of the last multiplier operation issued in cycle
  *t* - 4 or earlier.
- received word: the word that the cluster named by ``perm`` read from its
  LRF 6 for a send issued in cycle *t* - 3.
- input stream *k*: its head word. ``pop[k]`` makes the next word the head
  from cycle *t* + 1.

A kernel reads exactly the words of its input streams in order and pushes
output words in order. Words pushed past an output stream's length are
dropped. A kernel that reads past the end of an input stream gets undefined
data, and an assertion in RTL simulation flags a read of an empty buffer or a
push into a full one.

ALU operations (a and b are the two operands, 32 bits):

.. list-table::
   :header-rows: 1

   * - code
     - name
     - result
   * - 0
     - ``NOP``
     - none, the result stays
   * - 1, 2
     - ``ADD``, ``SUB``
     - a + b, a - b, modulo 2^32
   * - 3, 4
     - ``ADDS16``, ``SUBS16``
     - each 16-bit half, signed, saturated to -32768 and 32767
   * - 5, 6, 7
     - ``AND``, ``OR``, ``XOR``
     - bitwise
   * - 8, 9, 10
     - ``SHL``, ``SHR``, ``SRA``
     - a shifted by b[4:0], with the sign copied by ``SRA``
   * - 11, 12, 13
     - ``CLT``, ``CLTU``, ``CEQ``
     - 1 if a < b (signed), a < b (unsigned), a = b, else 0, which also sets the ALU's condition
   * - 14
     - ``SEL``
     - a if the ALU's condition is 1, else b
   * - 15
     - reserved
     - as ``NOP``

The condition of an ALU is set by its last compare, and a ``SEL`` may follow
its compare directly. The condition resets to 0.

Multiplier operations. Each operand holds two signed 16-bit halves, and the
unit holds two 32-bit accumulators, one for each half *h*. The rounded product
of a half is ``(a_h * b_h + 0x4000) >>> 15``, sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - effect
   * - 0
     - ``NOP``
     - none
   * - 1
     - ``MUL``
     - acc_h = rounded product
   * - 2
     - ``MAC``
     - acc_h = acc_h + rounded product, modulo 2^32
   * - 3
     - reserved
     - as ``NOP``

The multiplier's result is ``{sat16(acc_1), sat16(acc_0)}``, each
accumulator saturated to a signed 16-bit half, taken after the operation. The
accumulators reset to zero.

Inter-cluster switch
~~~~~~~~~~~~~~~~~~~~

When ``comm_send`` is set in microinstruction *t*, every cluster reads
``LRF6[comm_addr]``. Cluster *d* receives the word of cluster ``perm[d]``,
and it is the received-word source in cycle *t* + 3, so the word can be in
the destination LRF at the end of cycle *t* + 3, four cycles after the issue
counts its first. Several clusters may receive from one cluster. The received
word stays until the next send.

Stream register file
--------------------

Each cluster holds a slice of the SRF: four banks of 256 rows of 64 bits. Word
*i* of a stream belongs to cluster *i* mod 4. A stream's words in one cluster
form a block of consecutive rows in one bank, from the stream's first row,
with the lower-numbered word in bits 31:0. Cluster *c* holds
``(length + 3 - c) div 4`` words of a stream. A block owns whole rows: the
unused half of its last row is written with zero. Row numbers wrap from 255
to 0 within the bank.

At most two streams that move at the same time may share a bank. A bank serves
two streams at one word per cycle each. With more, a kernel's input can run
empty, which is undefined and flagged by the RTL assertion.

Loads and stores
----------------

Writing ``CONTROL.LSTART`` starts a load from memory into the SRF, and
``CONTROL.SSTART`` a store from the SRF to memory. One load and one store may
run at the same time, beside a kernel. Their registers are copied at the
start. A start while the same kind is busy is refused and sets
``ERROR.START_BUSY``, and so is an indexed start while another indexed stream
runs, because the array has one index stream.

.. list-table::
   :header-rows: 1

   * - mode
     - address of word i
     - AXI transfers
   * - 0, unit stride
     - ADDR + 4i, with ADDR bits 3:0 taken as zero
     - INCR bursts of up to 16 beats of 16 bytes, never across a 4 KB boundary
   * - 1, strided
     - ADDR + STRIDE * i
     - one single-beat transfer of 4 bytes for each word
   * - 2, indexed
     - ADDR + 4 * X[i], where X is the index stream at ``INDEX_SRF``
     - one single-beat transfer of 4 bytes for each word

The requests of a load or store are issued in word order. The array uses
``axi_arid`` = 0 and ``axi_awid`` = 0, ``axi_arburst`` and ``axi_awburst`` =
INCR, and expects responses in order. On the last beat of a unit-stride
store, ``axi_wstrb`` masks the lanes past the end of the stream, and a
unit-stride load drops those lanes. A single-beat transfer enables only the
four bytes of its word.

A load is done, and ``STATUS.LBUSY`` clears with ``IRQ_STATUS.LDONE`` set,
when its last word has been written to its bank. A store is done, and
``STATUS.SBUSY`` clears with ``IRQ_STATUS.SDONE`` set, when its last write
response has arrived. ``SBUSY`` clears, with ``SDONE`` set, 5 cycles after the
last B handshake. ``LBUSY`` clears, with ``LDONE`` set, 15 cycles after the
last R handshake when no other stream moves in the load's bank, and can be
later when one does.

A response other than OKAY sets ``ERROR.AXI_READ`` or ``ERROR.AXI_WRITE``. A
read beat with an error is written to the SRF as it came, and the stream runs
to its end.

Beat counters
-------------

``PERF_RBEATS`` counts the read data beats that the array accepts at its
AXI port, that is the edges at which ``axi_rvalid`` and ``axi_rready`` are
both high. ``PERF_WBEATS`` counts the write data beats in the same way, at
``axi_wvalid`` and ``axi_wready``. A ``CONTROL.LSTART`` that starts a load
clears ``PERF_RBEATS``, and a ``CONTROL.SSTART`` that starts a store clears
``PERF_WBEATS``. A start that is refused with ``ERROR.START_BUSY`` leaves
its count as it was.

A load or store moves at most 2,048 words. A unit-stride transfer carries
four words a beat and a strided or indexed one a single word, so no load or
store moves more than 2,048 beats. The twelve-bit counts hold up to 4,095 and
never wrap, even for the undefined lengths up to 4,095 words. Bits 31:12
read zero, and writes to either register are ignored and acknowledged as
usual.

A beat is counted two edges after the edge that accepts it. A read returns
the count as it stood one edge before the read's data was taken, so the
value returned with ``ctl_ack`` sampled high at edge *a* counts every beat
accepted at edge *a* - 3 or earlier. A beat accepted at edge *a* - 2,
*a* - 1 or *a* appears in the next read. Every beat of a load has been
counted by the time ``STATUS.LBUSY`` clears, and every beat of a store by
the time ``STATUS.SBUSY`` clears.

Both counts reset to zero with the other registers, on ``rst_n`` and on
``por_n``. A reset in the middle of a load or store clears the count, and
the beats that the load-store unit accepts and drops while it drains are not
counted, because the counters are held in reset until the array leaves
reset. Both registers therefore read zero in the first request after a
reset ends, until a new load or store starts.

Release 1.3 has neither register. At 0x062 and 0x063 it reads zero, as at
any address not listed, and ignores writes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to a kernel's, load's or store's own registers (``KERNEL_*``,
       ``LOOP*``, ``STREAM*``, ``LOAD_*``, ``STORE_*``, ``INDEX_SRF``) while
       one of that kind runs
     - takes effect at the next start of that kind
   * - start of a kind that is busy
     - refused, ``ERROR.START_BUSY`` set
   * - indexed start while another indexed stream runs
     - refused, ``ERROR.START_BUSY`` set
   * - indexed load and indexed store in one ``CONTROL`` write
     - the load starts, the store is refused with ``ERROR.START_BUSY``
   * - microcode write to the idle macro during a kernel
     - written at once
   * - microcode write to the active macro
     - refused with ``ERROR.UCODE_ACTIVE``, ``UCODE_ADDR`` unchanged,
       acknowledged as usual
   * - load and store on overlapping memory
     - order free, because AXI keeps no order between reads and writes.
       Software starts the second after the first is done.
   * - strided or indexed store that writes one word twice
     - order free, so either word may remain
   * - a load, store or kernel and another one still running, where either
       writes SRF rows that the other reads or writes
     - order free. Software starts the second after the first is done.
   * - a kernel output block that overlaps another block of the same kernel,
       or an indexed load whose block overlaps its own index block
     - order free
   * - two moving streams in one bank
     - both run at full rate, because the bank arbiter alternates between them
   * - three or more moving streams in one bank
     - memory streams slow down. Kernel input can run empty and kernel
       output can overflow, which is undefined and flagged by the RTL
       assertion.
   * - LRF read and write of one address in one cycle
     - the read returns the value from before the write
   * - several clusters naming one cluster in ``perm``
     - each receives that cluster's word
   * - ``ERROR`` or ``IRQ_STATUS`` event in the same cycle as a
       write-1-to-clear of its own bit
     - the bit stays set
   * - AXI error response
     - data as received, the stream completes, the error bit is set
   * - register request during reset
     - held by the requester, and acknowledged as a request made in the
       first cycle after reset ends
   * - read of ``PERF_RBEATS`` or ``PERF_WBEATS`` acknowledged at edge *a*
       and a beat accepted at edge *a* - 2 to *a*
     - the read returns the count without that beat, and the next read
       includes it
   * - ``CONTROL.LSTART`` or ``SSTART`` refused while the same kind is busy
     - its beat count goes on counting the running load or store

Resets
------

There is one clock domain and two resets, both synchronous to ``clk``.

``por_n`` low resets the whole array at once, the load-store unit's AXI state
and counters included. It is asserted at power-up, together with the NoC's
reset, for at least 16 cycles. The array leaves reset 8 cycles after
``por_n`` and ``rst_n`` are both high.

``rst_n`` low alone is a reset in mid-traffic. The kernel, the clusters and
the register file state reset at once. The load-store unit drains AXI first:

1. An AW, W or AR transfer that is already offered stays unchanged until its
   handshake, and counts as outstanding.
2. No new AW or AR is offered. A new AR or AW can still first appear up to
   3 cycles after ``rst_n`` goes low.
3. The remaining beats of a write burst whose AW is offered or accepted are
   sent with ``axi_wstrb`` zero and ``axi_wlast`` on the last.
4. R and B beats are accepted and dropped until no transfer is outstanding.

Only then does the load-store unit's logic reset. The array leaves reset 8
cycles after ``rst_n`` is high, or 6 cycles after the last R or B handshake
of the drain, whichever is later. A NoC that never answers therefore holds
the array in reset.

No port accepts a transfer while the logic behind it is in reset:
``ctl_ack`` stays low, and the AXI outputs other than the drain stay low. A
request made in the first cycle after reset ends is served normally.

Further rules
-------------

- ``PERF_CYCLES`` counts the cycles of the first and the last
  microinstruction and every cycle between, so it equals ``PERF_UOPS`` when
  the kernel issues without a gap. Both read their last value while no
  kernel runs, and are undefined while one runs.
- ``STATUS.KMACRO`` reads zero while no kernel runs.
- A ``CONTROL`` write with several start bits starts each kind that it
  names, in the order kernel, load, store.
- ``KERNEL_END`` and the loop ends are compared with all nine bits of the
  program counter, and the loop starts use bits 7:0 within the kernel's
  macro. A kernel whose end lies in the other macro never ends, and only a
  reset stops it.
- ``UCODE_DATA0`` to ``UCODE_DATA2`` keep their staged words after a row is
  written.
- Every address is taken modulo 2^32, with bits 1:0 of a single-beat address
  taken as zero.
- Unit-stride bursts are cut greedily: 16 beats, or fewer at the stream's end
  or at a 4 KB boundary.
- A kernel that pushes fewer words than an output stream's length leaves the
  rest of that block undefined.
- A load or store of length 0 moves nothing. Its busy bit clears, with its
  done bit set, 7 cycles after the first cycle in which it reads 1. Lengths
  above 2048 are undefined.
- Microcode and SRF contents are not cleared by either reset.
- A partition's status outputs follow a descriptor, microinstruction or
  command within four cycles of its input register taking it, and
  ``stat_busy`` stays high until the partition's output registers are idle.

Partition ports
---------------

Every partition port is registered inside the partition next to its pin, and
no valid and ready pair crosses a partition boundary without a register. The
top drives each partition's ``clk`` from its own tap clock gate.

Cluster (``spa_cluster``), all ports on the spine edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated clock, reset from the top's reset pipeline
   * - ``uop_valid``, ``uop_last``
     - in
     - 1, 1
     - a microinstruction, and the kernel's last
   * - ``uop_data``
     - in
     - 128
     - the microinstruction
   * - ``xsw_tx_data``
     - out
     - 32
     - word sent to the switch (from the send register)
   * - ``xsw_rx_data``
     - in
     - 32
     - word from the switch (into the receive register)
   * - ``mem_ld_valid``, ``mem_ld_data``
     - in
     - 1, 32
     - load word into the landing FIFO
   * - ``mem_ld_credit``
     - out
     - 1
     - one load credit returned
   * - ``mem_st_valid``, ``mem_st_data``
     - out
     - 1, 32
     - store word to the load-store unit
   * - ``mem_st_credit``
     - in
     - 1
     - one store credit returned
   * - ``mem_ix_valid``, ``mem_ix_data``
     - out
     - 1, 32
     - index word to the load-store unit
   * - ``mem_ix_credit``
     - in
     - 1
     - one index credit returned
   * - ``cfg_valid``
     - in
     - 1
     - a stream buffer descriptor
   * - ``cfg_buffer``
     - in
     - 4
     - 0 to 3 IN0 to IN3, 4 and 5 OUT0 and OUT1, 6 load, 7 store, 8 index
   * - ``cfg_bank``, ``cfg_row``
     - in
     - 2, 8
     - first row of the block
   * - ``cfg_count``
     - in
     - 10
     - this cluster's words, 1 to 512
   * - ``stat_busy``
     - out
     - 1
     - work in the cluster: pipelines, buffers not empty, credits out
   * - ``stat_kready``
     - out
     - 1
     - every configured kernel input buffer has prefetched
   * - ``stat_kbusy``
     - out
     - 1
     - kernel outputs not yet written to the banks
   * - ``stat_lbusy``
     - out
     - 1
     - load words configured but not yet written to the bank
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

The load lane carries credit flow control. The load-store unit holds 16
credits for each cluster, spends one for each word it sends and gets one
back for each ``mem_ld_credit`` pulse, which the cluster sends when a word
leaves its landing FIFO. The store and index lanes work the other way round:
the cluster holds 16 credits for each and the load-store unit returns them.
Configuring a buffer (``cfg_valid``) starts it. A load, store or index
buffer moves exactly ``cfg_count`` words. On every lane the words of a stream
travel in order: word *i* of a load or store stream, and index *X[i]*, use
the lane of cluster *i* mod 4.

The cluster takes a descriptor, microinstruction or credit in any cycle, with
no minimum delay after the status output or credit that allows it.

Load-store unit (``spa_lsu``), ``axi_*`` on its south edge and the rest on its
north edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``por_n``
     - in
     - 1, 1, 1
     - gated clock, drain-then-reset request, power-on reset
   * - ``axi_*``
     - 
     - 
     - as at the top
   * - ``mem_ld_valid``, ``mem_ld_data``
     - out
     - 4, 128
     - load words, lane c in bits 32c + 31 to 32c
   * - ``mem_ld_credit``
     - in
     - 4
     - load credits returned, one bit per cluster
   * - ``mem_st_valid``, ``mem_st_data``
     - in
     - 4, 128
     - store words
   * - ``mem_st_credit``
     - out
     - 4
     - store credits returned
   * - ``mem_ix_valid``, ``mem_ix_data``
     - in
     - 4, 128
     - index words
   * - ``mem_ix_credit``
     - out
     - 4
     - index credits returned
   * - ``cmd_valid``, ``cmd_store``
     - in
     - 1, 1
     - start a load (0) or a store (1)
   * - ``cmd_mode``
     - in
     - 2
     - 0 unit stride, 1 strided, 2 indexed, 3 as 1
   * - ``cmd_addr``, ``cmd_stride``
     - in
     - 32, 32
     - as ``LOAD_ADDR`` and ``LOAD_STRIDE``
   * - ``cmd_count``
     - in
     - 12
     - words, 1 to 2048
   * - ``stat_busy``
     - out
     - 1
     - any transfer, buffer or credit outstanding
   * - ``stat_ld_busy``, ``stat_st_busy``
     - out
     - 1, 1
     - load words not all sent to the clusters, and store responses not all received
   * - ``stat_rd_err``, ``stat_wr_err``
     - out
     - 1, 1
     - a pulse for each R beat or B response that is not OKAY
   * - ``stat_rst``
     - out
     - 1
     - draining or in reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 3, 3
     - scan
