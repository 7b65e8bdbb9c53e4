Top-level testbench
===================

The testbench ``spa_tb`` drives one lane array (``spa_array``, instance
``dut``, no parameter override) through its register port and serves its AXI4
master from a memory model. It was written from the interface specification
(*Lane array interface*) and the plan (*Stream processor lane array*) alone.
It makes no hierarchical reference into ``dut``, calls no DPI and writes no
file. Each run replays one case folder, ``tests/cases/NAME/``, selected with
``+test=NAME``, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - file
     - module
     - contents
   * - ``tb/spa_tb.sv``
     - ``spa_tb``
     - clock, resets, script interpreter, reset events, measurement window,
       memory comparison, figures
   * - ``tb/spa_ctl_driver.sv``
     - ``spa_ctl_driver``
     - register port requester and its port checks
   * - ``tb/spa_axi_mem.sv``
     - ``spa_axi_mem``
     - 1 MiB AXI4 slave memory, stall patterns and the master's protocol
       checks

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - none, the run fails without it
     - case folder under ``tests/cases/``
   * - ``+period_ns=P``
     - 1.25
     - clock period in ns
   * - ``+stall=N``
     - 1 to 3 from the test name, 0 for ``workload``
     - AXI stall level: 0 never, 1 about 25%, 2 about 50%, 3 and above
       about 75% of cycles on each channel
   * - ``+watchdog=N``
     - 50,000
     - cycles before the run is stopped as hung

Clock, resets and drive timing
------------------------------

The clock runs at ``+period_ns`` from time zero. ``por_n`` and ``rst_n`` are
low together for the first 20 cycles and rise together, and the first
command of the script is presented in the first cycle after that release.
``scan_en`` is held low and ``scan_in`` at zero.

Every bench output changes 0.1 ns after a rising edge, and every design output
is sampled at the rising edge. Verilator resumes a process waiting on a clock
edge before it runs the design's flops for that edge, so a bench output
assigned at the edge itself would be seen by the design one cycle early.

Register port
-------------

A request (``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``) is held until
the bench sees ``ctl_ack``, and in the next cycle the bench drops it or
presents the next command. ``ctl_wdata`` is zero on reads. A request that is
not acknowledged within 2,000 cycles fails the run at once.

Script
------

``ctl.hex`` is read with ``$readmemh`` into 16,384 commands, which start
filled with an illegal operation code, so a script without ``END`` fails
when it runs off its end. The operations are those of the case format (see
*Verification*, section *Case format*):

- ``WR`` writes, ``RD`` reads and compares under the mask, and ``POLL``
  reads back to back until the masked value matches.
- ``WAIT n`` keeps ``ctl_req`` low for exactly n cycles.
- ``IRQ`` waits until ``ctl_irq`` is high.
- ``EVENT`` runs one of the bench actions below.
- ``END`` compares the memory, prints the figures if a window was measured,
  and finishes the run.

``POLL``, ``IRQ`` and the wait of a reset event are bounded only by the
watchdog. All four case files must exist, or the run fails before reset.

AXI memory
----------

The memory holds 65,536 words of 128 bits. It starts at zero and then loads
``mem_init.hex``. It accepts INCR bursts in order, with W beats allowed ahead
of their AW, writes every byte whose ``WSTRB`` bit is set, and returns R
beats and B responses in the order of their addresses. Every beat from
0xF0000 to 0xFFFFF still moves its data but answers SLVERR. A write burst
answers SLVERR if any of its beats lies there. R and B carry the ID of their
request.

Only the 1 MiB at address 0 is decoded. A beat above it answers DECERR. A
read beat there returns the byte address of each 32-bit word as that word's
data (the word at 0x01002344 reads 0x01002344), and a write beat there writes
nothing. A burst never crosses 4 KB, so it lies wholly inside or outside the
decoded range. A transfer that reaches the wrong side of the 1 MiB boundary
then shows in the ``ERROR`` bits, in the data that it loads, and in the memory
image.

With ``+stall=N`` above zero, a 16-bit LFSR for each channel, seeded from N,
lowers ``AWREADY``, ``WREADY`` and ``ARREADY`` and leaves gaps in ``RVALID``
and ``BVALID``. The pattern is the same in every run with the same N. A
response once offered is held until it is accepted.

``por_n`` also resets the memory's channel state, because the NoC's reset is
asserted with ``por_n`` (*Lane array interface*, section *Resets*). Beats of
a burst cut off that way are never delivered. The memory contents are kept.

Checks
------

Every check below counts an error, prints a line with the cycle, and lets
the run go on. The run ends with ``BENCH FAIL`` if any error was counted.
Checks start in cycle 12 of the power-up reset, once random start values are
gone.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ``RD`` mismatch
     - ``(rdata & mask) == (data & mask)``
   * - memory at ``END``
     - every byte set in ``mem_check.hex`` equals ``mem_expect.hex``, each
       mismatch printed with its byte address
   * - open transfers at ``END``
     - no AW, W, AR or response left in the memory
   * - ack without request
     - ``ctl_ack`` only while ``ctl_req`` is high
   * - read data outside ack
     - ``ctl_rdata`` zero whenever ``ctl_ack`` is low
   * - ack latency
     - ack no earlier than the third cycle after ``ctl_req`` rises, and no
       later than the seventh for a request made while the array is out of
       reset
   * - ack in reset
     - no ``ctl_ack`` from 6 cycles after a reset is asserted until 11 cycles
       after release (the 8-cycle exit delay plus the 3-cycle ack latency) and
       3 cycles after the drain
   * - reset exit
     - a request held through a reset is acknowledged no later than 15 cycles
       after the later of release and drain
   * - valid held
     - ``AWVALID``, ``WVALID`` and ``ARVALID`` stay high with their payload
       unchanged until ready
   * - address phase
     - ID 0, burst INCR, size at most 16 bytes, at most 16 beats, address
       aligned to the size, no burst across 4 KB
   * - write beats
     - ``WSTRB`` only on the lanes of the beat's address, ``WLAST`` exactly
       on the burst's last beat
   * - ``RREADY``
     - high in every cycle while the array is out of reset
   * - drain
     - after ``rst_n`` falls and until the drain ends, no new AW or AR, and
       every newly offered W beat has ``WSTRB`` zero
   * - AXI in reset
     - no valid and no ready from the array from the end of the drain (or
       from 6 cycles after ``por_n`` falls) until 2 cycles after release
   * - ``PERF_UOPS``
     - in a measured run, equal to the count of microinstructions that the
       loaded microcode and loop registers give
   * - watchdog
     - the run ends within ``+watchdog`` cycles

Reset events
------------

``EVENT 3`` and ``EVENT 4`` interrupt traffic with a reset of one kind.

1. The memory holds ``WREADY`` low once the oldest write burst has half its
   beats written, and stops returning R beats once the oldest read burst has
   half its beats returned. Bursts of one beat are not held. The bench waits
   until both holds stand in the same cycle.
2. In that cycle ``rst_n`` (event 3) or ``por_n`` (event 4) falls, the holds
   are released, and the channel named by the argument is stalled for 20
   cycles (1 AW, 2 W, 3 AR, 4 R, 5 B, 0 none).
3. ``rst_n`` rises after 6 cycles, or after the number of cycles in
   argument bits 7:4 where those are not zero, and ``por_n`` after 16.
4. The next command is presented in the first cycle after the release and
   held until its ack.

With bit 3 of the argument set, step 1 is skipped. The reset then falls in
the cycle of the command, whatever traffic is open, so a case places it by
the ``WAIT`` before it. This is how a reset meets a gather, a scatter, or a
store whose next burst has not yet offered its AW. A pulse of one or two
cycles ends before the partitions have seen the reset, while the top's
registers have. Argument bits 7:4 must be zero for ``por_n``.

The drain is complete in the first cycle, at least 6 cycles after ``rst_n``
falls, in which the memory has no open transfer and the array offers none.
Every AR and AW offered before the reset must therefore have its beats and
response accepted, and its W burst completed, before the drain completes.
The held command must be acknowledged within the bounds of the checks
above, and ``RREADY`` must be high again from 10 cycles after the later of
release and drain. The bench's copy of the kernel registers returns to zero
at the event.

Figures
-------

``EVENT 1`` and ``EVENT 2`` open and close a window. In every cycle of the
window the bench counts one cycle, each R handshake (``RVALID`` and
``RREADY``) and each W handshake (``WVALID`` and ``WREADY``) at the ports.

The kernel's operations come from the microinstructions that the script
itself wrote through ``UCODE_ADDR`` and ``UCODE_DATA0`` to ``UCODE_DATA3``,
and from the ``KERNEL_*``, ``LOOP*`` and ``STREAMk_LENGTH`` values written
before the ``CONTROL.KSTART`` write. The bench steps the sequencer's loop
rules over them to count the microinstructions the kernel issues. Its steady
state is the body of the inner loop that is taken (loop 1, else loop 0, else
the whole kernel). In the body's microinstructions it counts, for the four
clusters together:

- ALU operations: 4 for each ALU whose operation is 1 to 14.
- Multiply-accumulates: 8 when ``mul_op`` is ``MUL`` or ``MAC`` (two halves
  in each cluster).
- Stream words: 1 per cluster for each ``pop[k]`` of a stream with a non-zero
  length, and for each output whose source is 1 to 4 and whose stream has a
  non-zero length.

``PERF_UOPS`` and ``PERF_CYCLES`` are taken from the script's own ``RD`` or
``POLL`` of them after the kernel. With L body microinstructions, window
length W cycles, R and W beats counted in the window:

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
   * - ``mac_per_cycle``
     - body multiply-accumulates / L x ``PERF_UOPS`` / ``PERF_CYCLES``
   * - ``alu_per_cycle``
     - body ALU operations / L x ``PERF_UOPS`` / ``PERF_CYCLES``
   * - ``bank_per_cycle``
     - body stream words per cluster x 4 / 2 / L x ``PERF_UOPS`` /
       ``PERF_CYCLES``, plus 2 x (R beats + W beats) / W
   * - ``beat_per_cycle``
     - the lower of R beats / W and W beats / W

A bank access moves one 64-bit row, which holds two words of one cluster. A
kernel word is a pop or a push in one cluster, and a unit-stride beat carries
one word for each of the four clusters, so a beat makes two row accesses.
``PERF_UOPS`` / ``PERF_CYCLES`` is the measured issue rate, which is 1 only
if the kernel never stalled. The run fails instead of printing figures if no
kernel was started, ``PERF_*`` was not read, or the window is empty.

The bench also prints ``window_start_ns`` and ``window_end_ns`` (simulation
time of the two events), which can bound a power window, and ``cycles``, the
length of every run.

Results of the run ``test=workload`` in ``signoff run signoff/array.toml
--only design,bench --out build/verif-mutants/bench`` (Verilator 5.046, RTL,
bench and cases at commit 0dddfd3):

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - ``mac_per_cycle``
     - 8.000
     - 8
   * - ``alu_per_cycle``
     - 8.000
     - 8
   * - ``bank_per_cycle``
     - 16.000
     - 16
   * - ``beat_per_cycle``
     - 1.000
     - 1.0

The kernel issued 256 microinstructions in 256 cycles (a loop body of one
microinstruction with 8 ALU operations, 8 multiply-accumulates and 6 stream
words per cluster), and the 150-cycle window saw 150 R and 150 W beats.

Runs
----

The runs below are those of the same sign-off run. The stall level is the
default that each test name gives. The register port acknowledged every
request made out of reset exactly 3 cycles after ``ctl_req`` rose.

.. list-table::
   :header-rows: 1

   * - run
     - stall level
     - cycles
     - result
   * - ``test=workload``
     - 0
     - 3038
     - pass
   * - ``test=ops``
     - 3
     - 8416
     - pass
   * - ``test=lengths``
     - 2
     - 4335
     - pass
   * - ``test=bank_share``
     - 1
     - 2460
     - pass
   * - ``test=kernel_tail``
     - 2
     - 972
     - pass
   * - ``test=strided``
     - 2
     - 2896
     - pass
   * - ``test=indexed``
     - 3
     - 2020
     - pass
   * - ``test=axi_errors``
     - 1
     - 1124
     - pass
   * - ``test=ucode``
     - 1
     - 4348
     - pass
   * - ``test=reset_rst``
     - 1
     - 3358
     - pass
   * - ``test=reset_por``
     - 2
     - 4030
     - pass
   * - ``test=reset_stall``
     - 2
     - 4799
     - pass

The binary of the same sign-off run also passed every case at each stall
level from 0 to 3 (``+stall=N``, 48 runs).

The bench was also built with ``--x-initial unique`` and run from random
start values (``+verilator+rand+reset+2``, seeds 1 to 10) and from all ones
(``+verilator+rand+reset+1``). With the RTL's assertions compiled out
(``--no-assert``) all 132 runs passed, RTL, bench and cases at commit
0dddfd3. With them in (RTL at commit 37aaec4), the stream buffer, landing
FIFO and load-store FIFO assertions fired in the first two cycles of the
power-up reset for most seeds, before reset had acted. Those checks now
wait until their unit has seen reset once (design review R3-4).

Readings of the specification
-----------------------------

- The register port's upper bound ("never stalls a request for longer than
  four cycles") is read as an ack no later than four cycles after the
  earliest allowed one, the seventh cycle after ``ctl_req`` rises.
- The specification gives no reset entry latency. The bench allows 6 cycles
  from the pin to quiet ports, and counts the drain from then.
- The load-store unit may leave reset before the array does, so AXI is held
  quiet only until 2 cycles after release. The register port must stay
  quiet until the array leaves reset.
- "The AXI outputs stay low" in reset is checked on the valid and ready
  signals only. A payload without its valid carries nothing.
- ``RREADY`` is checked from 10 cycles after release and drain until the next
  reset is asserted.
- A request held through a reset counts as made in the cycle in which the
  array leaves reset, so its ack comes 3 cycles after that at the soonest.
- After ``rst_n`` alone the array leaves reset 8 cycles after ``rst_n`` is
  high, or 6 cycles after the last R or B handshake of the drain, whichever
  is later (*Lane array interface*, section *Resets*). The bench's cases
  bound the exit by the drain they see rather than checking that figure: no
  ack before 3 cycles after the drain ends, and an ack within 15 cycles of
  the later of release and drain. The drain is complete in the first cycle
  in which nothing is outstanding. The RTL acknowledges the held request 8
  cycles after the drain when the drain outlasts the pulse, and exactly 11
  cycles after release otherwise.
- ``PERF_CYCLES`` counts both the first and the last microinstruction, so a
  kernel without stalls has ``PERF_CYCLES`` equal to ``PERF_UOPS``.
- Loop ends and the kernel end are compared on all nine bits, and a loop
  jumps to its start within the kernel's macro.

Checks seen to fail
-------------------

Each kind of check was made to fail once, on scratch copies that are not part
of the repository: a behavioural stand-in for the array before the RTL
existed, and single-line edits of a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - first failure
   * - stand-in with a wrong bit in loaded data
     - hand-made copy case
     - memory byte mismatch at 0x08FC0
   * - stand-in issuing new AR during the drain
     - hand-made ``rst_n`` case
     - new AR at 0x00001300 offered during the reset drain
   * - stand-in leaving reset one cycle after release
     - hand-made copy case
     - AXI ready signals active while the array is in reset
   * - stand-in keeping ``WSTRB`` in the drain
     - hand-made ``rst_n`` case
     - W beat with ``WSTRB`` 0xffff offered during the reset drain
   * - stand-in dropping ``RREADY`` once
     - hand-made copy case
     - ``RREADY`` low while the array is out of reset
   * - stand-in with ``WLAST`` one beat early
     - hand-made copy case
     - ``WLAST`` on beat 2 of a 4-beat burst
   * - stand-in ignoring 4 KB
     - hand-made copy case
     - AW burst at 0x00008fc0 of 256 bytes crosses a 4 KB boundary
   * - stand-in dropping ``AWVALID`` before ready
     - hand-made copy case
     - ``AWVALID`` dropped or AW payload changed before ``AWREADY``
   * - stand-in with ``PERF_UOPS`` one high
     - hand-made workload case
     - ``PERF_UOPS`` reads 301, the loaded microcode gives 300
   * - RTL copy, ALU ``ADD`` with carry-in 1
     - ``workload``, ``bank_share``, ``ops``
     - memory byte mismatch
   * - RTL copy, drain without ``WSTRB`` strip
     - ``reset_rst``, ``reset_stall``
     - W beat with ``WSTRB`` 0xffff offered during the reset drain
   * - RTL copy, loop count reloaded one high
     - seven runs with loops, ``workload`` among them
     - ``RD`` of ``PERF_UOPS`` (and in ``workload`` the figure check)
   * - RTL copy, ``RREADY`` low after each beat
     - every run with a load
     - ``RREADY`` low while the array is out of reset
   * - RTL copy, exit 8 cycles late
     - ``workload``, ``reset_rst``
     - acknowledge 11 cycles after the array should have left reset
   * - RTL copy, exit 1 cycle early
     - ``workload``, ``reset_rst``, ``reset_por``
     - acknowledge while the array is in reset, or sooner after it than a new
       request allows
   * - mutated RTL, bit 24 of the load address cursor held at 0 (signoff
       mutant 11 of the top)
     - ``axi_errors``
     - ``RD`` of ``ERROR`` reads 0, expected ``AXI_READ``, then memory byte
       mismatch at 0x14000 (the load got OKAY and memory data instead of
       DECERR and its addresses)
   * - ``EVENT 3`` with argument 0x10 in a copy of ``reset_rst``
     - hand-made copy case
     - reset event argument 0x10: channel 0 to 5 and bit 3 exist (before
       the pulse length was added)
   * - ``EVENT 4`` with argument 0x10 in a copy of ``reset_por``
     - hand-made copy case
     - reset event argument 0x10: channel 0 to 5, bit 3, and bits 7:4 for
       rst_n only

Limits
------

- The kernel figures rest on the decoded microcode and the design's two
  performance counters. The bench cannot see the units or the banks, so an
  operation that is issued but not carried out still counts. The data
  checks of the same run are what catch such a fault.
- Kernel and memory terms of ``bank_per_cycle`` come from different windows
  (the kernel's ``PERF_CYCLES`` and the bench window). They add up only
  because the case keeps the load, the kernel and the store running through
  the whole bench window.
- The payload of AXI signals without their valid is not checked, and the
  register port's upper latency bound is the reading above.
- ``ctl_irq`` is only waited for. It is not compared with ``IRQ_STATUS`` and
  ``IRQ_ENABLE`` in every cycle, and its fall is not checked.
- ``scan_out`` is not observed, and scan is not exercised.
- Verilator simulates two states, so the bench cannot see an unknown value.
- ``EVENT 3`` and ``EVENT 4`` either wait for a multi-beat burst on both W
  and R, or (with argument bit 3) fall at a time set by the script. A reset
  at a chosen point of a strided or indexed stream, such as the cycle in
  which one index word is in the spine, can only be hit by a sweep of
  ``WAIT`` lengths, and no case holds such a sweep.
- In the cases the bench checks only bounds on the exit from a ``rst_n``
  reset that outlasts its pulse (3 to 15 cycles from the drain to the ack),
  not the exact exit 6 cycles after the last R or B handshake that the
  specification gives. Only the release 1.4 check of a held read after
  unanswered writes (*Unanswered writes*) holds the ack to that exit, in
  one case.
- A microcode write refused because its macro is active still enters the
  bench's copy of the microcode. This affects only the figures of a run
  that both measures a window and makes such a write, which no case does.

Release 1.4 checks
------------------

Release 1.4 adds the read-only registers ``PERF_RBEATS`` and ``PERF_WBEATS``
(*Lane array interface*, section *Beat counters*) and widens the load-store
unit's count of unanswered writes to 12 bits. Its bench is this bench with
the patches ``eco/tb.patch`` and ``eco/lsu_tb.patch``, which ``make
eco-sources`` applies to the copy in ``build/eco/src`` after the RTL
patches. The cases are those of release 1.3. The bench already has the
twelve runs that sign-off allows, so the new checks run inside the existing
cases, on their own loads, stores and resets, or after a case has ended.

Beat counts
~~~~~~~~~~~

We count R handshakes (``RVALID`` and ``RREADY``) and W handshakes
(``WVALID`` and ``WREADY``) at the ports, which are the beats that the memory
model takes, and keep the totals of the last eight edges. A read
acknowledged at edge *a* must return the beats from the transfer's start up
to edge *a* - 3, so every read has one exact expected value, in
mid-transfer as well as at the end. From a reset until the next start the
expected value is zero.

The bench follows each kind of transfer from the script's own traffic:

- A ``CONTROL`` write with ``LSTART`` or ``SSTART`` starts that kind unless
  the kind is running, or unless the start is indexed while an indexed
  transfer of the other kind runs. The load is taken before the store, as
  the array takes them.
- A transfer is running until a read of ``STATUS``, the script's or the
  bench's, shows its busy bit clear. The bench then reads its count before
  the script's next command.
- Before a ``CONTROL`` write that a transfer still taken as running could
  refuse, the bench reads ``STATUS`` itself, and checks the count of any
  transfer that has ended unseen.
- After a refused start the bench reads the refused kind's count at once,
  and it must not have changed. For ``LSTART`` while ``LBUSY`` (and
  ``SSTART`` while ``SBUSY``) the write is first held until the running
  transfer has a beat in its count, so that a count cleared by the refusal
  shows. A transfer of 16 beats or fewer could end during the wait and is
  not held for.
- A refusal counts as certain only while the running transfer still owes
  beats at the write's ack, by the length and mode that it was started
  with. Otherwise ``STATUS`` could have cleared between the bench's read and
  the write, and the run fails with a line that says so. No case comes near
  it.
- At ``END`` a transfer still taken as running is settled by a ``STATUS``
  read, and one that is still busy fails the run.

The bench remains the only requester on the register port. Its reads go
through the same driver as the script's commands and stand between two
commands, never inside a ``POLL``, a ``WAIT`` or a reset event. The port
protocol therefore holds, and the script's own requests go out unchanged,
only later by the length of the reads. No case times a request from the end
of a ``POLL``, and where a case places a reset by a ``WAIT`` after a
``CONTROL`` write, no read falls between the write and the reset. The
workload's window and figures are unchanged, and its run grew from 3038 to
3078 cycles.

At ``EVENT 3`` and ``EVENT 4`` the bench drops the running transfers and
prints the beats that they had. After the release it reads both registers,
and both must be zero. The first read is presented in the first cycle after
the release and held through the rest of the reset, in place of the
script's next command, which follows the two reads. Which register comes
first alternates from one reset to the next, starting with ``PERF_RBEATS``
after ``rst_n`` and with ``PERF_WBEATS`` after ``por_n``. A transfer that
already had all its beats when a reset fell may have ended without its count
being read, and the bench prints a line for each such transfer. No case has
one.

Microinstruction probe
~~~~~~~~~~~~~~~~~~~~~~

A microinstruction must reach all four clusters in the same cycle, at most
5 cycles after its microcode read (*Stream processor lane array*, section
*Cycle budgets*). The design takes 4, so a word read from a microcode macro
at edge *n* is in every cluster input register from edge *n* + 4 (*Top level
internals*, section *Sequencer*). This is only visible inside the design.

Sign-off's design check refuses a bench that names anything inside ``dut``,
in whatever build, and an ``[[extra_bench]]`` does not serve either, because
the mutant runs build every bench on a flattened copy of the design in which
these registers have no names. The probe therefore stands in ``spa_tb``
under ``ifdef SPA_PROBES``. Sign-off never defines it, so its ``bench``,
``gatesim``, ``coverage`` and ``mutants`` checks run the bench without the
probe. The probe runs outside sign-off, on RTL only, as one of the project's
own checks (``make array-eco-uop-probe``, one of ``make array-eco-checks``).
The bench is built by Verilator with ``-DSPA_PROBES`` from the
patched RTL, the memory models in ``sim/models`` and the cell models of the
idle-power bench, and it runs the seven cases that start kernels
(``workload``, ``ops``, ``bank_share``, ``kernel_tail``, ``ucode``,
``reset_rst`` and ``reset_por``).

In every cycle out of reset the probe compares:

- a read of either ``spa_sram_256x128`` of the sequencer (chip enable high,
  write enable low) at edge *n* with ``uop_valid_q`` of all four clusters
  after edge *n* + 4. A read that a cluster lacks, or a valid
  microinstruction in a cluster with no read behind it, is an error.
- the word that the macro returned with each cluster's ``uop_q``, bits
  104:0, which are the bits a cluster keeps.
- ``uop_last_q``, which must be equal in the four clusters.

The probe counts the microinstructions that it checked. A kernel end
(``kernel_done`` of the sequencer) with none checked since the last kernel
end or reset fails the run, and so does a run whose script started a kernel
that the probe never saw end. The check uses the design's 4 cycles, so a
pipeline of 5 would meet the specification and still fail here.

Results
~~~~~~~

Beat counts from ``signoff run signoff/array_eco.toml --only design,bench
--out build/signoff-tb-2`` (Verilator 5.046, every run passed). The probe
figures come from the probe build described above, on the same sources.

.. list-table::
   :header-rows: 1

   * - run
     - loads and stores read at their end
     - refused starts read
     - reads after resets
     - microinstructions probed (kernels ended)
   * - ``workload``
     - 6 and 4
     - 0
     - 0
     - 256 (1)
   * - ``ops``
     - 15 and 12
     - 0
     - 0
     - 460 (9)
   * - ``lengths``
     - 20 and 20
     - 2
     - 0
     - not run
   * - ``bank_share``
     - 6 and 4
     - 0
     - 0
     - 152 (1)
   * - ``kernel_tail``
     - 4 and 4
     - 0
     - 0
     - 40 (2)
   * - ``strided``
     - 11 and 13
     - 0
     - 0
     - not run
   * - ``indexed``
     - 6 and 4
     - 1
     - 0
     - not run
   * - ``axi_errors``
     - 6 and 8
     - 0
     - 0
     - not run
   * - ``ucode``
     - 8 and 8
     - 0
     - 0
     - 1536 (4)
   * - ``reset_rst``
     - 8 and 4
     - 0
     - 2 after 1 reset
     - 167 (1)
   * - ``reset_por``
     - 8 and 4
     - 0
     - 2 after 1 reset
     - 174 (1)
   * - ``reset_stall``
     - 14 and 16
     - 0
     - 22 after 11 resets
     - not run

Every load and store that a case starts is either read at its end, refused,
or cut by a reset. In ``reset_rst`` and ``reset_por`` the reset falls with 8
R beats of the load and 8 W beats of the store counted, half way through a
16-beat burst of each.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was made to fail on scratch copies of the patched RTL or of
the bench, outside the repository, with the bench as sign-off builds it.

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
     - first failure
   * - RTL copy, ``PERF_RBEATS`` not cleared by ``LSTART``
     - all twelve
     - ``PERF_RBEATS`` reads 42 after the load ended, expected 32
       (``axi_errors``)
   * - RTL copy, ``PERF_WBEATS`` not cleared by ``SSTART``
     - all twelve
     - ``PERF_WBEATS`` reads 42 after the store ended, expected 10
       (``axi_errors``)
   * - RTL copy, both counts without reset
     - ``reset_rst``, ``reset_por``, ``reset_stall``
     - ``PERF_RBEATS`` reads 9 in the first request after the reset,
       expected 0 (``reset_rst``), and ``PERF_WBEATS`` reads 8 in the first
       request after the reset (``reset_por``)
   * - RTL copy, ``PERF_RBEATS`` cleared by a refused ``LSTART`` too
     - ``lengths``
     - ``PERF_RBEATS`` reads 2 after a refused load start, expected 5
   * - RTL copy, ``PERF_WBEATS`` cleared by a refused ``SSTART`` too
     - ``lengths``
     - ``PERF_WBEATS`` reads 1 after a refused store start, expected 4
   * - RTL copy, W beats counted without ``WREADY``
     - all but ``workload``, which never stalls
     - ``PERF_WBEATS`` reads 38 after the store ended, expected 32
       (``axi_errors``)
   * - RTL copy, R beat register held at 0, count step of 2, the two
       registers swapped, or bit 12 of ``PERF_WBEATS`` set
     - all twelve
     - a mismatch at the first load or store
   * - bench copy, read lag of 2 or of 4 edges
     - ``lengths``
     - ``PERF_RBEATS`` reads 4 (or 6) after a refused load start,
       expected 5
   * - RTL copy, cluster 2 behind one more register
     - every probed run
     - cluster 2 input register lacks the microinstruction read 4 edges
       before
   * - RTL copy, microcode macro 0 read without its chip enable
     - every probed run
     - cluster 0 input register holds a microinstruction 4 edges after an
       edge without a microcode read, then a kernel ended without one
       microinstruction checked (``kernel_tail``)

Without the probe, the copy with cluster 2 one register late fails
``workload``, ``ops`` and ``bank_share`` by their memory images, and passes
``kernel_tail`` and ``ucode``.

Limits
~~~~~~

- No case moves more than 512 beats in one transfer, so bits 10 and 11 of
  either count are never set. An RTL copy with bit 10 of ``PERF_RBEATS``
  read as 0 passes every run. A strided or indexed transfer of more than
  1,023 words would reach them.
- Few starts are refused. ``lengths`` refuses one ``LSTART`` and one
  ``SSTART`` while a 2048-word transfer runs. ``indexed`` refuses an
  indexed ``SSTART`` while an indexed load runs, before any store has run,
  so that read expects zero and would not show a clear.
- The exact timing of a read (beats up to edge *a* - 3) is only tested where
  beats are moving when the read is taken, which is the read after the
  refused ``LSTART`` in ``lengths``. The other reads follow the end of their
  transfer.
- The bench does not check that the number of beats matches the transfer's
  length and mode. It uses that number only to judge whether a refusal is
  certain.
- The microinstruction probe runs on RTL only and outside sign-off, as
  explained above, and only on the runs that start kernels.

Unanswered writes
~~~~~~~~~~~~~~~~~

A store is done when its last write response has arrived, and ``SBUSY``
clears with ``SDONE`` set 5 cycles after the last B handshake (*Lane array
interface*, section *Loads and stores*). After ``rst_n`` alone the
load-store unit takes R and B beats until no transfer is outstanding, and
the array leaves reset 8 cycles after ``rst_n`` is high or 6 cycles after
the last R or B handshake of the drain, whichever is later (section
*Resets*). Neither AXI4 nor the
specification limits how many writes the NoC may leave unanswered, and a
strided or indexed store issues one AW for each of up to 2,048 words.

We test this with three stores that the bench itself starts after ``END``
of two cases, once the memory image has been compared. Each is a strided
store (mode 1) from SRF bank 1 row 0 to 0x41000000, above the decoded 1 MiB,
so its writes are dropped and answered DECERR and the compared image stays
as it was. Before each start the bench clears ``IRQ_STATUS`` and ``ERROR``
and sets ``IRQ_ENABLE`` to 0x4. For these stores the memory holds
``AWREADY`` and ``WREADY`` high and gives each B response a fixed number of
cycles after the handshake of its AW (``spa_axi_mem`` input
``response_delay``, zero in every other part of a run, where B follows the
stall pattern as before). The AXI stall level is 0 from the first of these
stores on.

.. list-table::
   :header-rows: 1

   * - run
     - store
     - B after AW
     - event
   * - ``strided``
     - 256 words, stride 8
     - 712 cycles
     - none
   * - ``strided``
     - 2,048 words, stride 8
     - 2,300 cycles
     - none
   * - ``reset_rst``
     - 256 words, stride 16
     - 1,200 cycles
     - ``rst_n`` low for 3 cycles once all 256 AWs are accepted (``EVENT 3``
       with argument 0x38), with a read of ``ID`` requested in the second
       cycle of the pulse and held

The bench counts AW and B handshakes from the start of each store. It
checks:

- Every store makes one AW for each word, and all of them are unanswered at
  one time. A design whose AWs came too slowly for that would fail here
  instead of passing untested.
- ``ctl_irq`` is low at every edge before the fifth edge after the last B
  handshake and high at that edge.
- In ``strided`` the bench reads ``STATUS`` and ``IRQ_STATUS`` in turn, one
  read every 4 cycles, until shortly before the last B is due. A read
  acknowledged before the fifth edge after the last B handshake must show
  ``SBUSY`` set and ``SDONE`` clear, and a read first sampled at that edge or
  later must show ``SBUSY`` clear and ``SDONE`` set. Around the due edge one
  register is read twice, timed from the last AW and the memory's delay so
  that the first read is acknowledged at the edge before and the second is
  first sampled at the edge itself (``STATUS`` for the 256-word store,
  ``IRQ_STATUS`` for the 2,048-word one). The reads then go on in turn until
  ``SBUSY`` reads clear.
- In ``reset_rst`` the held read must return the ``ID`` value and be
  acknowledged 9 to 13 cycles after the 256th B handshake, that is 3 to 7
  cycles after the array leaves reset. After the acknowledge, a B handshake
  without an AW made since then fails the run, because it answers a write
  that the array no longer has outstanding. The checks of ``EVENT 3`` apply
  as in the cases.

We read "5 cycles after the last B handshake" in the port's terms, as for
``ctl_irq``: the change is first seen at the fifth edge after the edge of
the handshake. A held request counts as first sampled at the edge at which
the array leaves reset. The 2,048-word store takes the count through every
value from 0 to 2,048 and back, so each of its twelve bits rises and falls.

Results
^^^^^^^

These are the results of ``signoff run`` with a copy of
``signoff/lsu_eco.toml`` whose design is rtl/ and tb/ of commit dfe0fc5 with
the four patches applied (``--only design,bench``, Verilator 5.046). All
twelve runs passed, and so did the same runs of the top's configuration
(``signoff/array_eco.toml``) on the same copy.

.. list-table::
   :header-rows: 1

   * - run
     - cycles (``eco/tb.patch`` alone)
     - store
     - last B to ``ctl_irq`` high
     - reads around the due edge
     - last B to held ``ID`` acknowledge
   * - ``strided``
     - 8,520 (3,032)
     - 256 words
     - 5
     - ``SBUSY`` set, then clear
     -
   * - ``strided``
     -
     - 2,048 words
     - 5
     - ``SDONE`` clear, then set
     -
   * - ``reset_rst``
     - 4,953 (3,408)
     - 256 words
     -
     -
     - 9

A Verilator build of the same copy outside sign-off also passed every run
at each stall level from 0 to 3 (``+stall=N``), and from random start
values (``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones (96
runs).

Coverage and mutants of the load-store unit with the same configuration and
copy (``--only design,bench,coverage,mutants``): lines 314 of 314, branches
186 of 187 (the drain's ``HOLD`` state is never reached while ``rst_n`` is
still low), 28 of 30 mutants caught over all modules (2 proved equivalent,
1 set aside) and 19 of 20 in control logic. The draw holds no mutant of the
write count. The three survivors are of the kinds listed under
*Verification*, section *Mutants*: two terms of the unit's ``stat_busy``
(``credits_home`` of the read side stuck at 0, and ``store_empty[0]`` of
the lanes inverted) and the single-write flag of the W format stage loading
without a read.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Without ``eco/lsu_rtl.patch``, that is with the release 1.3 write count of 8
bits, the same ``signoff run`` on a copy patched with the other three
patches failed ``strided`` and ``reset_rst`` and passed the other ten runs.
``strided``:

.. code-block:: text

   ERROR cycle 3356: command 152: IRQ_STATUS.SDONE reads 1 with 0 of the store's 256 write responses received
   ERROR cycle 3360: command 152: STATUS.SBUSY reads 0 with 0 of the store's 256 write responses received
   ERROR cycle 4072: command 152: ctl_irq rose 708 cycles before the store's last write response
   ERROR cycle 6200: command 152: IRQ_STATUS.SDONE reads 1 with 0 of the store's 2048 write responses received
   ERROR cycle 6204: command 152: STATUS.SBUSY reads 0 with 0 of the store's 2048 write responses received
   ERROR cycle 8500: command 152: ctl_irq rose 2296 cycles before the store's last write response

``reset_rst``:

.. code-block:: text

   ERROR cycle 3738: ctl: acknowledge while the array is in reset, or sooner after it than a new request allows
   ERROR cycle 3738: ctl: acknowledge 3739 cycles after the array should have left reset, latest allowed is 7
   ERROR cycle 3739: command 186: ID read held through the reset acknowledged with 0 of the store's 256 write responses received
   ERROR cycle 4944: command 186: 256 B responses arrived after the array left reset with no write outstanding, the first at cycle 4668

The other checks were made to fail on scratch copies outside the
repository, built with Verilator outside sign-off and run on ``strided``
and ``reset_rst`` (the eight count copies on all twelve runs).

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
     - first failure
   * - RTL copy, one of bits 8 to 11 of the write count stuck at 0
     - ``strided``, and ``reset_rst`` for bit 8
     - for bits 9 to 11, ``SDONE`` reads 1 with 0 of the 2,048-word store's
       responses received. Without ``eco/lsu_tb.patch`` all twelve runs pass
       with each of these copies.
   * - RTL copy, one of bits 8 to 11 of the write count stuck at 1
     - all twelve, with or without ``eco/lsu_tb.patch``
     - a hang of the first store
   * - RTL copy, store done one cycle late
     - ``strided``
     - ``ctl_irq`` rose 6 cycles after the store's last write response
   * - bench copy, done taken as 6 cycles after the last B
     - ``strided``
     - ``ctl_irq`` rose 5 cycles after the store's last write response
   * - RTL copy, ``SDONE`` never set
     - ``strided`` (and ``reset_rst`` by its case)
     - ``SDONE`` reads 0 in a read first sampled 9 cycles after the last
       write response, and in the probe first sampled 5 cycles after it
   * - RTL copy, ``ID`` reads 0x53504102
     - ``reset_rst``
     - the held ``ID`` read returns 0x53504102 (after the case's own ``RD``)
   * - bench copy, B 712 cycles after AW for the 2,048-word store
     - ``strided``
     - at most 712 writes unanswered, the check needs all of them
   * - bench copy, no B in the fixed-delay mode
     - both
     - the 256-word store still busy after 2,224 cycles, then transfers
       still open; the held read is not acknowledged within 2,000 cycles
   * - bench copy, ``AWREADY`` low in the fixed-delay mode
     - both
     - 0 AW handshakes; in ``reset_rst`` the reset was not tried
   * - bench copy, exit taken as 7 or as 1 cycle after the last B
     - ``reset_rst``
     - held read acknowledged 9 cycles after the last write response,
       allowed 10 to 14 (or 4 to 8)
   * - bench copy, ``IRQ_STATUS`` not cleared before the store
     - both
     - ``ctl_irq`` high before the store starts

Limits
^^^^^^

- Only strided stores are tested. An indexed store issues its AWs in the
  same way, but no indexed store runs with unanswered writes, and the
  load side's count of outstanding reads is not tested beyond the cases.
- The stores run only after the cases of ``strided`` and ``reset_rst``,
  with no AXI stalls. The fixed response delay is not combined with a stall
  pattern.
- The specification does not say at which edge a register read takes its
  data, so a read is judged only when it is acknowledged before the change
  or first sampled after it. The RTL copy done one cycle late still passed
  the ``STATUS`` reads around the due edge, and only ``ctl_irq`` caught it.
  The exact edge rests on ``ctl_irq``.
- The reset is one ``rst_n`` pulse of 3 cycles with every write
  unanswered. A reset in the middle of the AW stream, and ``por_n`` with
  writes unanswered, are not tried here.
- A B handshake in the cycles between the array's exit from reset and the
  held acknowledge is not told apart from one before the exit. The lower
  bound on the acknowledge covers that window.
- While the drain is open the latest-acknowledge check of
  ``spa_ctl_driver`` adds 7 to a reset exit that is not yet known
  (0xFFFFFFFF), and the sum wraps. An acknowledge during the drain
  therefore also prints the second ``ctl`` line above with a meaningless
  cycle count. The failure itself is right.
- Sign-off's gate-level check (``gatesim``) of lsu_eco and array_eco runs
  these stores on the synthesized and final netlists, from three random
  start values and from all ones. Its logs in ``make signoff`` at commit
  ``2ac713d`` show the 256- and 2,048-word stores and the reset drain
  passing on the final netlists.
