Integration notes
=================

The lane array is delivered as one hardened top (``spa_array``) that holds
four copies of the cluster partition and one load-store partition. The chip
places eight arrays. This note lists what chip integration sees of one
array. The views named here are built by make: ``make handoff`` collects,
for each level under build/handoff/LEVEL/, the GDS, the LEF abstract, a
Liberty model for each corner (each written in an openroad session with only
that corner loaded, from the SDC with the clock's driving cell removed), the
netlist, the SPEF, both modes' SDC (the partitions' SDC carries their port
budgets) and the pin order (LEVEL_pins.csv, by edge and position).

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget in ``func``, against the mean clock at the port registers
   * - south
     - ``axi_*`` (AXI4 master, 128-bit data)
     - 560 ps in and out
   * - north
     - ``ctl_*`` (register port), ``rst_n``, ``por_n``
     - 680 ps in and out
   * - north
     - ``clk``
     - root of the H-tree, at the north end of the spine
   * - north
     - ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 3.0 ns in ``shift``

The ports and their behaviour are specified in the interface note. The pin
positions come from flow/array/pins.tcl, which places them by edge. Their
order along each edge is written to array_pins.csv in the hand-off set.

Resets
------

``por_n`` must be asserted with the NoC's reset at power-up for at least 16
cycles. ``rst_n`` alone drains the AXI master before the array resets, so a
NoC that never answers holds the array in reset. Both arrive synchronized to
``clk`` from the chip's reset controller, and the array has no clock-domain
crossing.

Scan
----

Eleven chains run from ``scan_in[k]`` to ``scan_out[k]``. Each passes
through one partition chain: chains 0 to 7 through the clusters (two each)
and chains 8 to 10 through the load-store unit. On the placed top every
chain holds 2,407 or 2,408 flops. The chains invert, because the ASAP7 scan
flop has only an inverted output. The shift mode runs at 100 MHz with
``scan_en`` high, which also opens every clock gate.

Power
-----

The top carries its supply on an M8 and M9 mesh under 16 um bumps on a
50 um lattice for each rail, VSS offset from VDD, as doc/floorplan.rst
gives. Partitions take their supply on M5 pins. The static IR drop limit is
3% in all, 1.0% inside a partition and 2.0% from the bumps to the partition
pins. No IR analysis has been run yet.

Partition budgets
-----------------

Each partition port is registered next to its pin. The partition budgets are
250 ps on each side of a boundary (input and output ``-max 1.0`` ns), with
outputs held 90 ps past the mean clock and inputs tolerating data that moves
50 ps before it. The plan derives these numbers. The clock-tree trials of the
partitions show that hold repair at the input ports does not close within
these budgets yet (runs/cluster/cts_trial.rst, runs/lsu/cts_trial.rst).
