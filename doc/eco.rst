Release 1.4 change
==================

Release 1.4 is release 1.3 with two changes, each made as an ECO on a
signed-off final database, since release 1.3 is signed off:

- The top gains two read-only registers on the register port,
  ``PERF_RBEATS`` and ``PERF_WBEATS``, which count the AXI data beats of the
  last load and store (interface specification, Beat counters).
- The load-store unit's count of outstanding writes grows from 8 to 12 bits
  (Load-store unit write count, below), so that a store is done, and a
  reset drain ends, only when every write response has arrived however many
  the NoC leaves unanswered (interface specification, Loads and stores and
  Resets).

The cluster is that of release 1.3, and ``make`` still builds release 1.3
exactly. The changed top reads the changed unit's views.

Sources
-------

The RTL and testbench of release 1.3 stay as they are. The changes are
patches in eco/, which ``make eco-sources`` applies in this order to a copy
of rtl/ and tb/ in build/eco/src, with a design.json and a designs/lsu.json
that name the copies (scripts/eco_design.py).

- eco/rtl.patch adds the two beat counters to ``spa_host``. Two strobe registers
  take ``axi_rvalid & axi_rready`` and ``axi_wvalid & axi_wready`` from the
  top's ports, and two 12-bit counters count the strobes. A started load or
  store clears its counter. The read mux returns them at 0x062 and 0x063.
- eco/tb.patch adds the testbench's checks of both registers (Top-level
  testbench, Release 1.4 checks).
- eco/lsu_rtl.patch widens ``aw_outstanding`` in ``spa_lsu_wr`` to 12 bits.
- eco/lsu_tb.patch adds the testbench's checks of stores with slow write
  responses (Top-level testbench, Release 1.4 checks).

``make array-eco-netlist`` and ``make lsu-eco-netlist`` synthesize the
patched copy as the top's and the unit's flows synthesize release 1.3. Those
netlists are the references of sign-off's equivalence checks on the changed
databases.

Top database change
-------------------

Release 1.3 reads zero at 0x062 and 0x063, so the read data register's
``D`` takes the new counts with an OR, behind the decode of those two
addresses, and the rest of the read mux stays as it is. eco/array/
spa_host_perf_patch.v holds exactly the logic that the database gains: the
strobes, the counters with their clear and increment, the decode and the OR
in front of ``ctl_rdata[11:0]``. The flow's own synthesis maps it to 163
cells, 26 of them flops (``make array-eco-patch``). The two AND gates of the
strobes are instantiated as cells in that source, because synthesis would
otherwise merge the strobes' reset into them and take the host reset across
the die to the AXI pins. Its inputs are nets of the release database: the
four AXI handshake nets behind their port buffers, ``lstart`` and ``sstart``,
the host reset, the ``D`` of ``ctl_ack`` (EXEC out of reset), the ``QN`` of
``we_q``, ``local_q`` and ``addr_q[6:0]``, and the old ``D`` of
``ctl_rdata[11:0]``.

``make array-eco`` takes the top's final database (after its clock ECO and
hold ECO) through three flow variants of its own:

1. ``eco`` (flow/array_eco/eco.tcl): the patch cells are made under their
   RTL names, flops as their scan twins. The two AND gates of the strobes
   go beside the AXI port buffers they read, and every other cell to the
   mean of the release cells it connects to, next to the read data
   registers at the north edge. A register with no release neighbour (the
   strobes) goes beside the read data register. Each new register joins the clock net of the nearest
   register of the register port, so all of them hang on the host tap. They
   are stitched into the top chain link nearest to them, and the scan
   report gets that chain's new length. The new nets alone are repaired for
   slew and capacitance, with every release net held. Release cells stay
   locked while the new cells are legalized, and the stage stops if any
   release cell moved. Release nets with M1 or M2 wiring within 0.1 um of a
   new cell are routed again with the patch, because held as they are they
   leave the new pins no access. The touched nets are routed globally, then in
   detail as the hold ECO routes its nets (hold_eco_route.tcl), and filled.
2. ``htree`` (flow/array_eco/htree_route.tcl): the H-tree nets that join a
   tree buffer to the pin beside it below M6 (``clk_host`` and
   ``clk_spine``; scripts/htree_layers.tcl finds them) are routed again
   across M6, so that the changed top carries the tree on M6 and M7 only
   (Requirements, Floorplan). Their guides give M1 to M5 only round each
   pin and M6 and M7 between, and M2 to M5 are barred between the pins in
   the scratch routing session. Round the host tree buffer every M5 track
   beside the strap pair is taken by a long signal wire, so the signal nets
   on M5 beside the hop pins are routed again with them. The rounds, the
   scratch session and the router's check are those of the hold ECO, and
   the tree is measured again before the database is written. No cell
   changes.
3. ``ecohold``: the release's slew, capacitance and hold repair
   (hold_eco.tcl) with its own margins, routed the same way, then the flow's
   final report and GDS.

A beat crosses the die as one net, from its AND gate at the south edge to
its strobe register at the north edge. The path has the cycle less the AXI
input budget of 560 ps, and the inputs are timed from the mean clock
arrival, as every AXI input is.

The top's ECO reads the partitions through views written from the changed
unit's final database and the cluster's of release 1.3 (``make
lsu-eco-views``, into build/array_eco/views), and its GDS takes the changed
unit's GDS.

Size of the top change
----------------------

These bounds are sign-off's goals for the changed top
(signoff/array_eco.toml).

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - cells added
     - 300
     - the patch's 163 cells, about ten buffers on the two beat nets of
       about 360 um and on the new nets, and the hold delay that the
       release's repair may add on the touched paths, with room for half
       the patch again
   * - cells moved, cells removed
     - 0
     - a release cell that had to move would show that the patch could not
       be placed beside its logic
   * - nets rerouted
     - 600
     - about 170 patch nets, about 30 release nets with a new pin (ports,
       starts, reset, scan enable, clock leaves, decode inputs, read data
       ``D``), about 60 release nets with wiring over the new cells, the
       nets of the hold repair, the two H-tree hops routed across M6 with
       the signal nets beside them, and the neighbours that the router
       moves to clear its markers

Load-store unit write count
---------------------------

A strided or indexed store issues one AW for each of up to 2,048 words, and
neither AXI4 nor the specification limits how many writes the NoC may leave
unanswered. Release 1.3 counted the writes offered and not yet answered in 8
bits, so with 256 or more unanswered the count wrapped to zero: the store was
reported done early, and after ``rst_n`` the drain ended with writes
outstanding. Release 1.4 counts them in 12 bits, which holds every write of
the longest store. Nothing else in the unit changes.

The reads need no change. Each AR takes at least one entry of the 128-entry
load buffer when it is issued, and a single read also takes one of the 16
slots of the lane tag FIFO, so at most 128 reads are outstanding, which the
8-bit ``ar_outstanding`` holds. ``make lsu-read-bound`` proves that bound
(Load-store unit internals, Load path).

Release 1.3's 8-bit count still counts modulo 256, so the database keeps it
and gains the top four bits beside it. eco/lsu/spa_lsu_wr_count_patch.v
holds exactly the logic that the database gains: four registers, which step
up when the low byte wraps from 255 on an offered AW without a response and
down when it wraps from 0 on a response without an AW, and an AND that lets
the empty term through only while the four bits are zero. The empty term is
the AND of the low byte's zero test and the AW queue's empty flag
(``u_wr/_1646_``), whose two loads are the store's done condition and the
unit's ``idle`` output, so both see the whole count. The flow's own
synthesis maps the patch to 47 cells, 4 of them flops (``make
lsu-eco-patch``). Its inputs are nets of the release database: the ``QN`` of
``aw_outstanding[7:0]``, of the AW queue's ``offered`` register, of
``b_valid`` and of ``b_ready``, the unit's logic reset and the empty term.

``make lsu-eco`` takes the unit's final database (after its clock ECO, hold
ECO and threshold swaps) through two flow variants of build/lsu, as the top's
ECO does: ``eco`` (flow/lsu_eco/eco.tcl) places, clocks, stitches and routes
the patch, and ``ecohold`` runs the release's slew, capacitance and hold
repair, then the final report and GDS. The four registers take the names
that the patched RTL gives them (``aw_outstanding[11:8]``), join the clock
leaf of the nearest register of the low byte, and go into the chain link
nearest to them. The final stage of these variants connects supplies only
(flow/lsu_eco/final_connect.tcl), because the release's threshold swaps
are already in its final database.

Size of the unit change
-----------------------

These bounds are sign-off's goals for the changed unit
(signoff/lsu_eco.toml).

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - cells added
     - 150
     - the patch's 47 cells, a few buffers on its nets, and the hold delay
       that the release's repair may add on the four new registers and the
       paths through the empty term, with room for the patch again
   * - cells moved, cells removed
     - 0
     - a release cell that had to move would show that the patch could not
       be placed beside its logic
   * - nets rerouted
     - 300
     - about 50 patch nets, about 15 release nets with a new pin (the low
       byte's ``QN``, the offer and response ``QN``, the reset, scan enable,
       clock leaf, the empty term and the chain link), the release nets
       with wiring over the new cells, the nets of the hold repair, and the
       neighbours that the router moves to clear its markers
