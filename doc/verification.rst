Verification
============

We check the lane array against a Python reference model written from the
interface specification (*Lane array interface*) and the plan (*Stream
processor lane array*). The model predicts every register read and the final
memory image of each bench run. A generator drives the model and the
register-port script side by side, so each run's expected data come from the
same commands that the testbench replays on the RTL.

Reference model
---------------

``model/spa_model.py`` holds the architectural state: the register map, the
two microcode macros, the sequencer with its loop rules, four clusters with
their seven LRFs, two ALUs, multiplier and accumulators, the inter-cluster
switch, four SRF banks per cluster, and the load-store unit's address
generation for unit-stride, strided and indexed streams. It also holds the
bench's 1 MiB AXI memory and its error window.

A kernel is run cycle by cycle at the start, with the source timing of the
section *Timing within a cluster*: ALU results two cycles after issue, the
multiplier four, a received word three. Loads and stores take effect at their
start as whole streams, with the per-cluster word counts, the zeroed half of
a last row, lanes dropped past a stream's end and single-beat strided and
indexed transfers. ``unit_bursts`` gives the AXI bursts of a unit-stride
stream, which the bench does not compare but the unit tests do.

The model is not cycle-accurate, so we let it keep track of what it cannot
know:

- A memory byte, SRF word, LRF word or unit result can be unknown. Unknown
  values propagate through the units, and unknown bytes are left out of the
  byte mask of the expected image.
- A started kernel, load or store counts as running for its shortest possible
  time: its microinstruction count, or one cycle per AXI beat or per word.
  Every register access counts as at most six cycles. A start, a microcode
  write or a read of ``STATUS``, ``ERROR`` or ``IRQ_STATUS`` whose outcome
  depends on whether the operation still runs raises an error in the
  generator.
- A start that shares SRF rows or memory with an operation that may still run
  raises an error, since their order is free.
- A ``POLL`` or ``IRQ`` that waits for an operation completes it. After any
  wait of unknown length, every other operation counts as possibly done.
- A reset event (EVENT 3 or 4) clears the registers, accumulators and ALU
  conditions. SRF rows that an interrupted load or kernel was writing, and
  memory that an interrupted store was writing, become unknown.
- Each kernel stands alone. At its start the LRFs, unit results and received
  words become unknown, and so do the accumulators and conditions unless a
  reset came since the last kernel. A case that depends on state carried
  from one kernel to the next therefore fails to generate.

Reads past the end of an input stream, pops of an empty stream, reserved
modes, lengths outside 1 to 2048 and a store that writes one word twice are
refused by the model, so no case relies on them.

``model/spa_asm.py`` encodes microinstructions from named fields and builds
register scripts. Every ``RD`` and ``POLL`` takes its expected value from the
model, and a value given by hand is compared with the model first.

Case format
-----------

Each run reads ``tests/cases/NAME/``, selected by ``+test=NAME``, from the
repository root. Every file is written by ``python3 tests/gen_cases.py`` and
says so in its first line. A ``README`` beside the files describes the run.

``ctl.hex`` holds one 96-bit command per line, 24 hex digits, optionally
followed by a ``//`` comment. Commands run back to back, and the next request
is presented in the cycle after the previous acknowledge.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:88
     - op
   * - 87:72
     - register address
   * - 71:64
     - argument
   * - 63:32
     - data
   * - 31:0
     - mask

.. list-table::
   :header-rows: 1

   * - op
     - name
     - action
   * - 00
     - END
     - compare memory, print figures, finish with BENCH PASS or BENCH FAIL
   * - 01
     - WR
     - write data to the address
   * - 02
     - RD
     - read, fail unless (rdata & mask) == (data & mask)
   * - 03
     - POLL
     - read until (rdata & mask) == (data & mask), bounded by the watchdog
   * - 04
     - WAIT
     - idle for data cycles
   * - 05
     - IRQ
     - wait until ``ctl_irq`` is high, bounded by the watchdog
   * - 06
     - EVENT
     - bench action number data with the argument as its parameter

.. list-table::
   :header-rows: 1

   * - event
     - action
   * - 1
     - open the measurement window
   * - 2
     - close the measurement window
   * - 3
     - wait until a W burst is half sent and an R burst half received, stall
       the AXI channel named by the argument (0 none, 1 AW, 2 W, 3 AR, 4 R,
       5 B) for 20 cycles, pull ``rst_n`` low for 6 cycles, and continue in
       the first cycle after its release
   * - 4
     - the same with ``por_n`` low for 16 cycles

``mem_init.hex`` is the initial image in 128-bit words with ``@`` word
addresses (byte address / 16), and unlisted words start at zero.
``mem_expect.hex`` is the expected final image, and ``mem_check.hex`` gives a
16-bit byte mask for each expected word at the same addresses. Every store
target is checked with two words on each side, and so is every word of the
initial image. The bench's memory answers SLVERR, and still moves the data,
for every beat from 0xF0000 to 0xFFFFF.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - events
   * - ``workload``
     - unit-stride load, full-rate kernel and unit-stride store at once, two
       moving streams in each bank, 256 microinstructions, 1024-word streams
     - 1 and 2 around the steady state
   * - ``reset_rst``
     - ``rst_n`` alone while a kernel, a load and a store run; a write in the
       first cycle after reset; a load and a store started at once; reset
       values of registers, accumulators and conditions
     - 3 with no stall
   * - ``reset_por``
     - as ``reset_rst`` with ``por_n``
     - 4 with no stall
   * - ``reset_stall``
     - five ``rst_n`` resets in mid-traffic, each with one AXI channel
       stalled, each followed by a load and a store
     - 3 with arguments 1 to 5
   * - ``strided``
     - strided loads and stores beside unit-stride streams; strides 36, -20,
       6 from an address with bits 1:0 set, 0, -8, 4100, 4104 and 4
     - none
   * - ``indexed``
     - gather beside a unit-stride store, scatter beside a unit-stride load,
       negative and repeated indices, an indexed start refused while another
       indexed stream runs
     - none
   * - ``lengths``
     - loads and stores of 1 to 9 words checked byte by byte, lane dropping
       and half-row zeroing, address bits 3:0 ignored, 4 KB splits,
       2048-word streams with row wrap, refused load and store starts,
       ``LDONE`` and ``SDONE`` interrupts, a register written during a load
     - none
   * - ``axi_errors``
     - unit-stride and strided beats on both sides of the error window,
       ``ERROR`` bits cleared one at a time, ``IRQ_STATUS.ERROR`` and
       ``ctl_irq``
     - none
   * - ``ucode``
     - microcode writes to the idle macro during a kernel, refused writes to
       the active macro in both macros, ``UCODE_ADDR`` wrap at 511, a kernel
       whose program counter wraps from 255 to 0, kernels run again after
       the writes
     - none
   * - ``bank_share``
     - IN0 and IN1 in one bank, OUT0 and OUT1 in another, a load and a store
       sharing the other two banks with IN2 and IN3, IN0 wrapping from row
       255 to row 0
     - none
   * - ``kernel_tail``
     - a kernel ending with results in flight and unread input, odd word
       counts per cluster, a store started as soon as ``KBUSY`` clears, a
       second kernel through the same input stream
     - none
   * - ``ops``
     - every ALU operation, MUL and MAC with rounding and saturation, NOP
       and reserved codes, six switch permutations, a held received word,
       LRF addresses 8, 9, 12 and 15, pushes past a stream's length, the
       register map, ``KMACRO``, ``START_BUSY``, the ``KDONE`` interrupt,
       ``PERF_*``, and five sets of loop registers over one body
     - none

In ``workload``, EVENT 1 follows the starting ``CONTROL`` write by 56 cycles
and EVENT 2 comes 150 cycles later. Every microinstruction of its kernel pops
four streams, issues two ALU operations, a MUL or MAC and a send, and pushes
two streams in every cluster. Counts over the whole kernel and over the
window then agree, and the limits of 8 multiply-accumulates, 8 ALU operations
and 16 bank accesses per cycle are reached only if the kernel never stalls
and both AXI directions move one beat per cycle. The AXI channels are not
stalled in this run.

Decisions
---------

Where the specification leaves a point open, we took the reading below and
kept the model and the cases to it.

- ``PERF_CYCLES`` counts the cycles from the first microinstruction to the
  last, both included, so it equals ``PERF_UOPS`` for a kernel without
  stalls.
- A ``CONTROL`` write with several start bits starts each kind named, in the
  order kernel, load, store, and each is refused or accepted on its own.
- ``STATUS.KMACRO`` is read only while ``KBUSY`` is set. ``PERF_*`` is read
  only while no kernel runs.
- ``IRQ_STATUS.ERROR`` is set when an ``ERROR`` bit goes from 0 to 1. The
  cases never depend on a repeat of a bit that is already set.
- The loop ends and the kernel end are compared with the program counter on
  all nine bits. A loop start is taken within the kernel's macro, from its
  bits 7:0. The cases keep bit 8 of every loop register equal to the
  kernel's.
- ``UCODE_DATA0`` to ``UCODE_DATA2`` keep their staged words after a row is
  written. The cases write all four words of every row.
- An indexed stream adds ``4 * X[i]`` modulo 2^32 to the address and takes
  bits 1:0 of the sum as zero, as for a strided stream. Indices count as
  signed.
- A write burst is SLVERR if any of its beats lies in the error window. A
  burst never crosses 4 KB and the window starts on a 4 KB boundary, so a
  burst lies wholly inside or outside it.
- Bursts are cut greedily: each is as long as 16 beats, the stream's end and
  the next 4 KB boundary allow.
- An output stream that receives fewer pushes than its length leaves the
  rest of its block undefined. The cases always push at least the length.
- Microcode and SRF contents survive both resets except where interrupted
  work was writing, but the cases load fresh microcode and data after every
  reset and never rely on this.
- For ``por_n``, the bench's AXI memory is reset with the array, as the NoC's
  reset is asserted with ``por_n``, so no beat of an interrupted burst is
  delivered afterwards.

Checks on the model
-------------------

``python3 -m pytest tests/test_model.py`` runs 49 tests against figures
worked by hand from the specification: rounded products, MAC chains into
positive and negative saturation, ADDS16 and SUBS16 limits, shifts by
``b[4:0]``, compares and ``SEL``, nested and shared-end loops, counts of 0
and 1, program counter wrap, per-cluster word counts, half-row zeroing and
row wrap, 4 KB burst splits, the ``WSTRB`` of a 10-word store, strided and
indexed addresses, unit latencies, LRF addresses at ``LRF_DEPTH``, pushes past
a stream's length, refused microcode writes and the memory left unknown by a
reset. The last test regenerates every case into a temporary folder and
fails if any committed file differs.

Each kind of test was seen to fail once on a bad input, in a scratch copy:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``WSTRB`` of the 10-word store given as 0x0FFF by hand
     - ``test_wstrb_of_ten_word_store`` failed
   * - rounding constant 0x3FFF in the model
     - two ``test_rounded_product`` cases and the case comparison failed
   * - one command of ``lengths/ctl.hex`` edited after generation
     - ``test_cases_match_generator`` failed on ``lengths``

Limits
------

- The model does not predict timing, beat order, AXI handshakes, clock
  gating or scan. The bench checks the AXI protocol and the register port on
  its own.
- ``LRF_DEPTH`` is taken as 8. If it is set otherwise, ``ops`` must be
  regenerated with the model's ``lrf_depth`` changed, because addresses 8 and
  above then become valid.
- In ``workload`` and ``bank_share``, the first three words of each output
  stream in each cluster carry unit results from before the kernel and are
  not checked (96 bytes per run). In the reset runs the interrupted store's
  target is not checked.
- Not exercised: a fall of ``ctl_irq`` (the script can only wait for it to
  rise), ``IRQ_STATUS.ERROR`` on a repeated error, more than two moving
  streams in a bank, scatters with repeated indices, zero or reserved
  lengths and modes, reserved microinstruction bits, and loop counts above
  251.
