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
bench's 1 MiB AXI memory, its error window and its rule for addresses above
1 MiB (DECERR, each word reading its own address, writes dropped).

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
       the AXI channel named by argument bits 2:0 (0 none, 1 AW, 2 W, 3 AR,
       4 R, 5 B) for 20 cycles, pull ``rst_n`` low for 6 cycles, and
       continue in the first cycle after its release. With argument bit 3
       set, the wait is skipped and the reset falls at once. Argument bits
       7:4, when not zero, give the length of the ``rst_n`` pulse in cycles
       (1 to 15).
   * - 4
     - the same with ``por_n`` low for 16 cycles (argument bits 7:4 zero)

``mem_init.hex`` is the initial image in 128-bit words with ``@`` word
addresses (byte address / 16), and unlisted words start at zero.
``mem_expect.hex`` is the expected final image, and ``mem_check.hex`` gives a
16-bit byte mask for each expected word at the same addresses. Every store
target is checked with two words on each side, and so is every word of the
initial image. The bench's memory answers SLVERR, and still moves the data,
for every beat from 0xF0000 to 0xFFFFF. Above 1 MiB it answers DECERR, a
read returns each word's own byte address and a write is dropped.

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
       stalled, each followed by a load and a store; three more at a set time
       during a gather beside a unit-stride store and during a scatter beside
       a unit-stride load (AW or W stalled), each followed by a load; three
       ``rst_n`` pulses of one or two cycles early in a gather, each followed
       by a gather that must use only its own indices
     - 3 with arguments 1 to 5, 8, 9 and 10, and 0x18 and 0x28
   * - ``strided``
     - strided loads and stores beside unit-stride streams; strides 36, -20,
       6 from an address with bits 1:0 set, 0, -8, 4100, 4104, 4, 8 and 12;
       a 30-word load that ends in a partial load-buffer entry; 128 entries
       of strided loads in all before a last unit-stride load
     - none
   * - ``indexed``
     - gather beside a unit-stride store, scatter beside a unit-stride load,
       negative and repeated indices, an indexed start refused while another
       indexed stream runs, the scatter's indices in the bank of its data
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
       ``ctl_irq``; a unit-stride load from 0x01002340, a strided load across
       the 16 MiB boundary and a store to 0x01004000, all DECERR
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
       ``PERF_*``, five sets of loop registers over one body, and every word
       of every LRF written in its own order and read back through its unit
       beside reads of every address from 4 to 15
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

``python3 -m pytest tests/test_model.py`` runs 52 tests against figures
worked by hand from the specification: rounded products, MAC chains into
positive and negative saturation, ADDS16 and SUBS16 limits, shifts by
``b[4:0]``, compares and ``SEL``, nested and shared-end loops, counts of 0
and 1, program counter wrap, per-cluster word counts, half-row zeroing and
row wrap, 4 KB burst splits, the ``WSTRB`` of a 10-word store, strided and
indexed addresses, DECERR loads and stores above 1 MiB, unit latencies, LRF
addresses at ``LRF_DEPTH`` and from ``LRF_DEPTH`` to 7, pushes past a
stream's length, refused microcode writes and the memory left unknown by a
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
   * - decoded range of the model widened to 32 MiB
     - both DECERR tests failed
   * - LRF reads folded onto ``address mod LRF_DEPTH`` in the model
     - ``test_lrf_address_at_depth`` and
       ``test_lrf_reads_between_depth_and_seven_are_zero`` failed

Mutants
-------

``signoff run signoff/NAME.toml --only coverage,mutants -j 3`` draws 30
mutants over all modules and 20 in control logic at each level, and counts a
mutant as caught when a bench run fails or hangs. The cluster and the
load-store unit are tested where they stand, by the same twelve runs of the
top bench. The draw depends only on the text of each expression, so the
same mutants come back until a test catches them.

.. list-table::
   :header-rows: 1

   * - level
     - cases
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - out folder
   * - cluster
     - before commit 0dddfd3
     - 25 of 30
     - 14 of 20
     - ``build/verif-mutants/cluster0``
   * - cluster
     - commit 0dddfd3
     - 27 of 30
     - 16 of 20
     - ``build/verif-mutants/cluster``
   * - lsu
     - before commit 0dddfd3
     - 28 of 30 (2 proved equivalent, 1 set aside)
     - 16 of 20 (1 proved equivalent)
     - ``build/verif-mutants/lsu-before``
   * - lsu
     - commit 0dddfd3
     - 28 of 30 (2 proved equivalent, 1 set aside)
     - 19 of 20 (1 proved equivalent)
     - ``build/verif-mutants/lsu``
   * - array
     - before commit 0dddfd3
     - 26 of 30 (1 proved equivalent)
     - 15 of 20 (2 proved equivalent)
     - ``build/verif-mutants/array-before``
   * - array
     - commit 0dddfd3
     - 28 of 30 (1 proved equivalent)
     - 15 of 20 (2 proved equivalent)
     - ``build/verif-mutants/array``
   * - array
     - short ``rst_n`` pulses in ``reset_stall``
     - 28 of 30 (1 proved equivalent)
     - 16 of 20 (2 proved equivalent)
     - ``build/mut-array``

The runs before commit 0dddfd3 were made on a checkout of commit 36310d5,
except ``cluster0``, which ran on the working tree before the new cases were
written. The ``build/mut-array`` run has the short ``rst_n`` pulses of
``reset_stall``, and the cluster and load-store runs with them
(``build/mut-cluster``, ``build/mut-lsu``) gave the same counts as at
commit 0dddfd3. The RTL was the same in every run. These survivors of the earlier
cases are now caught:

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - caught by
   * - cluster 8
     - LRF 2 word 1 written on address 0 instead of 1
     - ``ops``, LRF read-back kernel
   * - cluster 94, 106
     - LRF 3 word 0 written on every write, LRF 3 word 2 never written
     - ``ops``, LRF read-back kernel
   * - cluster 11
     - bit 2 of ``mul_a`` held at 0, so addresses 4 to 7 read words 0 to 3
     - ``ops``, reads of addresses 4 to 15
   * - lsu 99, 105
     - single reads take no load-buffer entry, so the free count creeps up
       and wraps
     - ``strided``, hang of the last unit-stride load
   * - lsu 102
     - the received-word count starts at 512, so a partial last entry is
       never written
     - ``strided``, hang of the 30-word load
   * - array 3
     - a second grant for the index buffer in bank 2 of cluster 3, and none
       when it asks alone
     - ``indexed``, hang of the scatter
   * - array 11
     - bit 24 of the load address cursor held at 0
     - ``axi_errors``, ``ERROR`` and data of the DECERR load
   * - array 92
     - the spine's index valid pipeline is not reset
     - ``reset_stall``, the gathers after the short ``rst_n`` pulses: the
       index words left in the spine reach the load-store unit after its
       own reset has ended, and the next gather reads 511 wrong bytes

The survivors below change nothing that the specification lets the bench
expect at the ports. We looked for a port effect of each by comparing a
per-cycle trace of every top output, with and without the mutant, in a
scratch copy of the bench that is not part of the repository. The traces
covered the runs named below and a scratch case of 136 ``rst_n`` resets at
set times (6 to 86 cycles after the start, no stall or AW, W or AR stalled)
during a gather beside a unit-stride store and a scatter beside a
unit-stride load. For the cluster mutants they covered ``workload``,
``bank_share``, ``kernel_tail``, ``ops``, ``reset_rst``, ``lengths`` and
``indexed``, and only mutant 3 changed a port.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - why no test catches it
   * - cluster 3, 16
     - the bank 3 arbiter works as fixed priority; the store buffer of bank
       0 never enters the set above the last grant
     - With two moving streams in a bank each asks for it at most every
       second cycle, so fixed priority still serves both at full rate. In
       ``bank_share`` mutant 3 delays the first AW of the store, which
       shares bank 3 with IN3, by one cycle. Scratch variants of
       ``workload`` with the store beside IN3 in bank 3, and beside IN0 in
       bank 0, moved 150 R and 150 W beats in the 150-cycle window with and
       without either mutant.
       The specification fixes no start latency, and with three moving
       streams it lets memory streams slow down.
   * - cluster 5
     - ``stat_kbusy`` rises one cycle later
     - The sequencer reads ``stat_kbusy`` only after its nine-cycle guard
       from the last microcode read. The delay also lies inside the four
       cycles that a partition's status outputs are allowed.
   * - cluster 93, 103
     - IN2 and IN3 show a head while their only row is still landing
     - A kernel pops such a buffer only when its refill has waited for
       more than two rows, which takes three moving streams in its bank or
       a read past the end of the stream. The data are undefined in both
       cases, and the RTL assertion that flags the read is not part of the
       mutated netlist.
   * - cluster 108
     - the landing FIFO pops while the load buffer accepts no word
     - This needs a load word beyond the count of the cluster's descriptor.
       The load-store unit sends exactly the configured words, and a reset
       clears the spine, the landing FIFO and the load buffer together.
   * - cluster 109
     - ``stat_kready`` is not held low in the cycle after an input
       descriptor
     - The stale ready lasts one cycle. The sequencer's six-cycle ready
       guard counts from the last descriptor, and input descriptors always
       go before output descriptors, so the guard hides it.
   * - array 10
     - the reset settle counter keeps running after 6, so the exit from an
       ``rst_n`` reset that outlasts its pulse waits for the counter to
       come round
     - The held request was acknowledged 8 cycles after the drain on the
       RTL and 10 to 13 cycles after it with the mutant (``reset_rst``,
       ``reset_stall``). The specification gives this exit as 6 cycles after
       the last R or B handshake of the drain, but the cases check only a
       bound of 15 cycles from the drain to the ack (Top-level testbench,
       Limits), which the mutant meets. The release 1.4 bench holds the
       ack to the exact exit after unanswered writes, and catches it
       (Release 1.4 draws, below).
   * - array 30, 94, 107; lsu 3, 7
     - the load-store unit's ``stat_busy`` inverted, or one of its terms
       inverted or stuck
     - ``stat_busy`` feeds only the unit's tap enable, beside the top's
       request, which is high through every load and store. Traces of
       ``lengths``, ``indexed``, ``reset_stall`` and the reset sweep (with
       ``reset_rst`` for the array mutants, and ``strided`` and ``workload``
       for the lsu mutants) were identical, so we found no case in which the
       tap reaches a port through them. Mutant lsu 3 holds the flag high,
       which only keeps the clock running while the unit is idle.
   * - array 102
     - the word count of IN0 in cluster 3 is cleared every cycle
     - This lowers the buffer's busy flag, which only helps hold the cluster
       tap that the kernel request holds anyway, and keeps the last row of
       an odd-length stream from being freed after its last word, when
       nothing more is read from it. Traces of ``kernel_tail``,
       ``bank_share``, ``workload`` and ``ops`` were identical.
   * - array 104
     - the store side may issue a burst during the drain
     - The issued burst never enters the AW queue, whose flush is the same
       drain signal, and the unit's own reset after every drain clears the
       counts it moved. The reset sweep gave identical traces.
   * - lsu 94
     - the single-write flag of the W format stage loads in cycles without
       a read
     - It then takes the mode of the running store in every idle cycle.
       Every store has idle cycles between its start and its first read, so
       the W data do not change. The traces named for lsu 3 and 7 were
       identical.

No new test failed on the RTL, and no RTL bug was found.

Release 1.4 draws
~~~~~~~~~~~~~~~~~

Sign-off draws the mutants of the changed levels from the patched copy, and
the bench runs the patched cases. In ``make signoff`` at commits ``2ac713d`` and ``5031b22`` (the same draws and verdicts):

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - array_eco
     - 29 of 30 (1 proved equivalent)
     - 15 of 20 (1 proved equivalent)
     - 30, 93, 94, 102, 104, 107
   * - lsu_eco
     - 28 of 30 (2 proved equivalent, 1 set aside)
     - 19 of 20
     - 3, 6, 94

The draws hold the same changes as release 1.3's at array and lsu. Mutant
10 of array_eco, the reset settle counter of array 10 above, is caught by
``reset_rst``. The other survivors of both draws are changes listed in
the table above: the unit's ``stat_busy`` and its terms (array_eco 30, 94
and 107, lsu_eco 3 and 6), ``discard`` of an input buffer (array_eco 102),
the store side's burst issue during the drain (array_eco 104) and the W
format stage's single-write flag (lsu_eco 94).
Mutant 93 of array_eco (the reset of ``u_cluster_2``'s load buffer control
stuck inactive, in the logic of ``bank_q``) was proved equivalent in
release 1.3's draw of the same change on the same RTL, and array_eco's
run did not prove it, so it counts as a survivor there. We did not look
for a port effect of it.

Limits
------

- The model does not predict timing, beat order, AXI handshakes, clock
  gating or scan. The bench checks the AXI protocol and the register port on
  its own.
- ``LRF_DEPTH`` is taken as 4, the model's ``LRF_DEPTH``. If the RTL is set
  otherwise, the model's value must follow and ``ops`` must be regenerated,
  because the addresses that read zero change.
- In ``workload`` and ``bank_share``, the first three words of each output
  stream in each cluster carry unit results from before the kernel and are
  not checked (96 bytes per run). In the reset runs the interrupted store's
  target is not checked.
- Not exercised: a fall of ``ctl_irq`` (the script can only wait for it to
  rise), ``IRQ_STATUS.ERROR`` on a repeated error, more than two moving
  streams in a bank, scatters with repeated indices, zero or reserved
  lengths and modes, reserved microinstruction bits, and loop counts above
  251.
