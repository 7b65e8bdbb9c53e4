Load-store unit internals
=========================

The load-store unit (``spa_lsu``) moves streams between the cluster lanes and
the 128-bit AXI4 master. One load and one store can run at the same time. The
load side turns a command into AR requests, lands R beats in a 128-entry load
buffer and sends one entry per cycle to the four load lanes. The store side
collects words from the four store lanes into a 128-entry store buffer and
writes them out as AW and W bursts. An indexed stream takes its word offsets
from the four index lanes. Ports and behaviour seen from outside are fixed by
the Lane array interface, sections Loads and stores, Resets and Partition
ports. This note gives the structure and the cycle timing behind them.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - contents
   * - ``spa_lsu_drain``
     - ``u_drain``
     - ``rst_n`` and ``por_n`` input registers, drain state machine, logic reset
   * - ``spa_lsu_lanes``
     - ``u_lanes``
     - store and index lane registers, a 16-word buffer per lane, credit returns
   * - ``spa_lsu_rd``
     - ``u_rd``
     - AR issue, R registers, lane tags, entry assembly, load buffer, load lanes and credits
   * - ``spa_lsu_wr``
     - ``u_wr``
     - entry assembly, store buffer, AW issue, open bursts, W read and format, B registers
   * - ``spa_lsu_agen``
     - ``u_rd.u_agen``, ``u_wr.u_agen``
     - burst split, strided accumulator, indexed adder
   * - ``spa_lsu_queue``
     - ``u_rd.u_ar``, ``u_wr.u_aw``, ``u_wr.u_w``
     - AXI output channel with its head register at the pins
   * - ``spa_lsu_fifo``
     - lane buffers, tags, bursts, queue storage
     - small FIFO in clock-gated flip-flops

All resets are synchronous. Control state is reset. Data registers (buffer
entries, channel payloads, lane words) are not, because a valid flag guards
each of them.

Address generation
------------------

Each side has its own generator. It holds one request in an output register
and computes the next one in the cycle the consumer takes it. The 32-bit adder
adds a registered addend to the address register, with no mux in front of it.

- Unit stride. The start address has bits 3:0 cleared and the generator counts
  beats, which are ``(count + 3) / 4``. Bursts are cut greedily: 16 beats, or
  fewer at the end of the stream or at a 4 KB boundary. The burst size is
  registered as the addend in the cycle before the burst goes out, so a stream
  issues at most one burst every two cycles, which is far more than 16-beat
  bursts need.
- Strided. The stride is the addend, so the address register accumulates it
  once per word and no multiplier is needed. Bits 1:0 of each address are
  cleared. One request per cycle.
- Indexed. The index of word *i* is taken from lane *i* mod 4, scaled by four
  and registered as the addend. The address is the base plus the addend, with
  bits 1:0 cleared. The lane buffer read and the add are in separate cycles,
  and the stream still runs at one request per cycle.

The generator also gives each request its data need: the beats up to the end
of its burst, or the store buffer entry of its word. The store side compares
that with the entries it has assembled.

Load path
---------

An AR is issued when the load buffer has room for the whole burst. The
entries are allocated at that moment, so every R beat has a place to land and
``axi_rready`` stays high from the end of reset on. A single read allocates
an entry for every fourth word.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - set by
   * - beats allocated and not yet sent to the lanes
     - 128
     - load buffer entries
   * - AR requests between issue and handshake
     - 3
     - AR queue
   * - single reads outstanding
     - 16
     - lane tag FIFO

R beats are registered at the pins. A unit-stride beat fills a 128-bit entry
at once. A single read returns its word on lane ``addr[3:2]``, which the tag
FIFO keeps in request order, and word *i* goes into slot *i* mod 4 of the
entry. A full entry, or the last word of the stream, is written to the load
buffer in the next cycle. Beats with an error response are written as they
came and pulse ``stat_rd_err``.

The buffer is read one entry per cycle towards the lanes. An entry goes out
when every lane that has a word in it holds a credit. On the last entry, lanes
past the end of the stream carry no valid, so a unit-stride load drops them.
Each lane starts with 16 credits.

The load side counts its reads in flight in the registers below.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - counts
     - bound
     - set by
   * - ``ar_credits``
     - 2
     - AR requests from issue until ``taken``
     - 3
     - AR queue capacity
   * - ``u_tags.count``
     - 5
     - single reads from issue until their beat
     - 16
     - tag FIFO depth
   * - ``buffer_free``
     - 8
     - load buffer entries not allocated
     - 128
     - allocated at issue, freed at send
   * - ``ar_outstanding``
     - 8
     - ARs offered and not yet answered by their last beat
     - 128
     - buffer allocation and tag FIFO, proved
   * - ``g_credit[c].value``
     - 5
     - credits held for load lane *c*
     - 16
     - one credit returned per word sent

Every unanswered AR holds at least one buffer entry. A unit-stride AR
reserves all its beats at issue, and an entry is freed only when it is sent,
which needs its beat. A single read needs a free tag. A new load starts only
after the previous one has sent its last entry, so reads of two loads never
mix. At most 128 reads are therefore outstanding, and the 8-bit count cannot
wrap. ``make lsu-read-bound`` proves this on ``spa_lsu_rd`` with SymbiYosys
by induction of depth 1. Besides the bound it asserts 57 invariants, which
link the count to the AR queue, the slave, the load buffer and the address
generator. They are split into three shares (control, unit stride, single
reads), and each share is proved by its own task with the other two assumed
one cycle late. This is sound by induction over time and keeps each solver
call short. Our run passed all three tasks in 1, 8 and 45 s (45 s wall with
two processes). The proof assumes:

- reset in the first cycle. Each later reset clears the slave as well, as
  ``por_n`` does with the NoC, and a drain ends with nothing owed.
- at most 2,048 words per command, the specification's limit (Lane array
  interface, Further rules).
- a slave kept as two counts, accepted ARs and beats owed. A beat needs an
  accepted AR, a beat without RLAST needs more beats owed than ARs, and a
  beat with RLAST leaves at most 16 beats for each remaining AR. Every
  in-order AXI4 slave obeys this. So does one that moves beats between ARs
  or drops RVALID before the handshake, so the proof covers more than AXI4
  allows.
- every other input free, ``draining``, ARREADY and the load credits
  included, with ``scan_en`` low.

The load buffer macros are black boxes with free read data. The clock gates
use the kit's latch model, and Yosys turns each gated register into one with
an enable.

The proof fails on bad input. Its ``tight`` task (``sby -f
lsu_read_bound.sby tight`` in ``formal/``) lowers the bound to 15 and finds
a strided load with 16 single reads offered and none answered, at step 21
(97 s). A copy of the unit with a 4-bit ``ar_outstanding`` fails the
outstanding-count invariant at the same step. A bound of 127 gives no
counterexample: induction fails (UNKNOWN) on 128 unit-stride ARs that each
owe one beat, a state far deeper than any bounded run reaches. The largest
count seen in a trace is 16.

Not covered: lengths above 2,048 words, which the specification leaves
undefined. The last entry keeps only bits 10:2 of the last word, so such a
load can end with reads outstanding and mix with the next. The lane credit
counters would wrap if a cluster returned more credits than it was sent
words. They only hold back sends, so the bound does not depend on them, but
they are not proved.

Store path
----------

Store and index words are registered at the pins and pushed into a 16-word
buffer per lane. The clusters hold 16 credits per lane, so one cluster can run
16 words ahead of the others without loss. Entry *e* of the store buffer takes
word 4\ *e* + *c* from lane *c*. All lanes of an entry are popped together,
and each pop returns one ``mem_st_credit``.

An AW is issued only when all data of its burst, or the entry of its word for
a single write, is in the store buffer. The W channel then never waits for a
cluster once a burst has begun, which is also what the drain relies on. The
generator, the store buffer read and the W queue each run at one beat per
cycle.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - set by
   * - words buffered per store or index lane
     - 16
     - lane buffer
   * - entries written and not yet read for W
     - 128
     - store buffer
   * - AW requests between issue and handshake
     - 3
     - AW queue
   * - bursts with AW issued and W not yet read
     - 8
     - open burst FIFO
   * - W beats from buffer read to handshake
     - 4
     - W queue
   * - writes offered and not yet answered
     - 2,048
     - store length, one AW for each word of a strided or indexed store

A burst enters the open burst FIFO only when its AW is offered at the pins.
The W read takes bursts from that FIFO, one beat per cycle. A unit-stride beat
is the entry as stored, with ``axi_wstrb`` cleared for lanes past the end on
the stream's last beat. A single write reads the entry of its word, puts the
word on all four lanes and enables the four bytes of lane ``addr[3:2]``.

A store is done when its generator has issued every AW, the AW queue is empty
and every B response has come back. The count of writes outstanding
(``aw_outstanding``) has 12 bits in release 1.4 (eco/lsu_rtl.patch on the
frozen RTL), so it holds the 2,048 writes of the
longest store with none answered. Nothing stops the AW issue while
responses are due. A B response other than OKAY pulses ``stat_wr_err``.

AXI channels at the pins
------------------------

Every AXI input goes to a register, and every AXI output comes from one. The
R and B inputs are registered without logic in front, and a beat counts when
the registered valid meets the ready that was driven in the same cycle.

An AR, AW or W request passes through a small FIFO, a skid register and a
head register that drives the pins. The head must change in the cycle after a
handshake to keep one transfer per cycle, so the ready pin is used in that
cycle. It reaches only the head and skid valid flags, the clock gates of the
head and skid payloads, and two status flops (``taken`` and ``offered``). The
FIFO moves an entry on only while the skid is empty, so its pointers never see
the pin. No input reaches an output without a register.

A producer counts its requests from push until it sees ``taken``, one cycle
after the handshake, and pushes only while that count is below the queue
capacity. The AR and AW loops are three cycles long and the W loop is four,
because of the store buffer read. The AR and AW queues hold three requests
(one FIFO entry, the skid and the head) and the W queue holds four, which
keeps each channel at one transfer per cycle.

Reset and drain
---------------

``rst_n`` and ``por_n`` are registered at the pins. The drain state machine
then drives one registered reset for the rest of the unit.

.. list-table::
   :header-rows: 1

   * - state
     - work
     - next
   * - ``RUN``
     - normal operation
     - ``DRAIN`` when ``rst_n`` is low
   * - ``DRAIN``
     - no new AR or AW, queued requests not yet offered are dropped, offered ones stay until their handshake, W beats of offered bursts go out with ``axi_wstrb`` zero, R and B are accepted and dropped
     - ``HOLD`` when no AR or AW is outstanding and the open burst FIFO and W queue are empty
   * - ``HOLD``
     - logic reset, ``axi_rready`` and ``axi_bready`` low, every AXI valid low
     - ``RUN`` when ``rst_n`` is high

``por_n`` low forces ``HOLD`` from any state. The fourth state code is read as
``HOLD``, so ``por_n`` clears every counter and valid whatever the flops held
at power-up. ``stat_rst`` is high in ``DRAIN`` and ``HOLD``. The unit spends
at least one cycle in ``HOLD`` after a drain, so its logic is reset even when
``rst_n`` is already high again.

A request counts as outstanding from the cycle its AR or AW is offered until
its last R beat or its B response. During the drain the load lanes send
nothing, because the clusters are in reset. Lane words that arrive during the
drain are kept until the reset clears them.

Cycle timing
------------

Cycle 0 is the cycle in which the named input is high at the pin. The figures
assume that the next stage has room and that the AXI ready inputs are high.

.. list-table::
   :header-rows: 1

   * - from (cycle 0)
     - event
     - cycle
   * - ``cmd_valid``
     - ``stat_ld_busy`` or ``stat_st_busy`` high
     - 2
   * - ``cmd_valid`` (load)
     - first AR offered, strided or unit stride
     - 5 or 6
   * - R handshake
     - its words on ``mem_ld_valid``
     - 5
   * - ``mem_ld_credit``
     - credit counted in a send decision
     - 2
   * - send decision
     - words on ``mem_ld_valid``
     - 2
   * - last words on ``mem_ld_valid``
     - ``stat_ld_busy`` low
     - 1
   * - ``mem_st_valid`` (last lane of an entry)
     - ``mem_st_credit``
     - 3
   * - ``mem_st_valid`` (last word of a burst)
     - AW offered
     - 5
   * - AW offered
     - first W beat offered
     - 4
   * - last B handshake of a store
     - ``stat_st_busy`` low
     - 3
   * - ``rst_n`` low
     - last cycle in which a new AR or AW can first appear
     - 1
   * - ``rst_n`` low
     - ``stat_rst`` high, W beats offered from here on have ``axi_wstrb`` zero
     - 2
   * - drain complete (cycle 0), ``rst_n`` high
     - ``stat_rst`` low, a command at the pin is accepted
     - 2
   * - ``por_n`` low
     - ``stat_rst`` high and the logic in reset
     - 2

The load lane adds one stage to the credit loop of the plan: the load buffer
read between the send decision and the lane output register. The loop is then
15 cycles against 16 credits, so a unit-stride load still sends one entry per
cycle.

Clock gates
-----------

Every gate is a ``spa_clock_gate`` with its test enable on ``scan_en``. There
is one for each word of a lane buffer, each entry of the tag, burst and queue
FIFOs, each queue head and skid, each slot of the load entry and the load
lane register. Quick synthesis counts 167 of them.

Behaviour where the specification is open
-----------------------------------------

- A command whose count is zero moves nothing and leaves the busy flags low.
  A command of a kind that is already running is ignored.
- A single write drives its word on all four lanes, and only the strobes of
  lane ``addr[3:2]`` are set.
- Error pulses are suppressed during the drain.
- Store or index words that arrive before their command wait in the lane
  buffers.

Size and status
---------------

A quick Yosys synthesis of the unit (``synth -flatten`` with the flow's
Kogge-Stone carry map, then ABC against the ASAP7 RVT SS Liberty, without
scan) gives 15,947 cells, of which 6,173 are flip-flops, 167 are clock gates
and 4 are ``fakeregfile_128x64`` macros. The
plan estimates 19,000. The eight lane buffers hold 4,096 of the flip-flops.
The flow's own synthesis report supersedes this figure.

The RTL is lint clean under ``verilator --lint-only -Wall`` and elaborates in
Yosys with ``read_slang``. The top-level testbench cases that exercise the
unit (workload, strided, indexed, lengths, axi_errors, reset_rst, reset_stall,
reset_por, bank_share, kernel_tail) pass in Verilator at 1.25 ns, several of
them also at AXI stall levels 1 and 3, and the workload run reports
``beat_per_cycle`` 1.000.

The unit is signed off. Its sign-off passes with 29 checks in release 1.3
and, as changed in release 1.4 (lsu_eco), with 30. The checks include
gate-level simulation, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 (lsu_eco)
   * - setup at SS, ``func``
     - +4.4 ps
     - +5.1 ps
   * - hold at FF, ``func``
     - +9.6 ps
     - +9.6 ps

The AXI ports get 550 ps inside the unit and the spine ports 450 ps
(Stream processor lane array, section Timing budgets and hold).
