Release 1.4 change
==================

Release 1.4 is the top of release 1.3 with two read-only registers added to
the register port, ``PERF_RBEATS`` and ``PERF_WBEATS``, which count the AXI
data beats of the last load and store (interface specification, Beat
counters). Release 1.3 is signed off, so the change is made as an ECO on its
final database. The partitions, their databases, views and sign-off are
those of release 1.3, and ``make`` still builds release 1.3 exactly.

Sources
-------

The RTL and testbench of release 1.3 stay as they are. The change is a pair
of patches in eco/, which ``make eco-sources`` applies to a copy of rtl/ and
tb/ in build/eco/src, with a design.json that names the copies
(scripts/eco_design.py).

- eco/rtl.patch adds the two counters to ``spa_host``. Two strobe registers
  take ``axi_rvalid & axi_rready`` and ``axi_wvalid & axi_wready`` from the
  top's ports, and two 12-bit counters count the strobes. A started load or
  store clears its counter. The read mux returns them at 0x062 and 0x063.
- eco/tb.patch adds the testbench's checks of both registers (Top-level
  testbench, Release 1.4 checks).

``make array-eco-netlist`` synthesizes the patched copy as the top's flow
synthesizes release 1.3. That netlist is the reference of sign-off's
equivalence check on the changed database.

Database change
---------------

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
hold ECO) through two flow variants of its own:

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
2. ``ecohold``: the release's slew, capacitance and hold repair
   (hold_eco.tcl) with its own margins, routed the same way, then the flow's
   final report and GDS.

A beat crosses the die as one net, from its AND gate at the south edge to
its strobe register at the north edge. The path has the cycle less the AXI
input budget of 560 ps, and the inputs are timed from the mean clock
arrival, as every AXI input is.

Size of the change
------------------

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
       nets of the hold repair, and the neighbours that the router moves to
       clear its markers
