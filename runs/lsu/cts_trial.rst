Load-store unit clock tree trial
================================

After the fourth placement we ran the clock tree step once with the same
hooks as the cluster (flow/scripts/cts_pre.tcl and cts_post.tcl). It is a
trial, and nothing downstream uses its database. The output hold budget
changed from 60 to 90 ps between the placement and this step, and the hook
reads the SDC as it stands, so the placement was timed with 60 ps and this
step with 90 ps. The cluster trial used 60 ps.

.. code-block:: text

   make lsu-cts lsu-cts-report

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clock latency at the sinks (ps)
     - 250.0 to 367.5
     - 157.0 to 247.0
   * - latency spread (ps)
     - 117.5
     - 90.0
   * - setup WNS (ps)
     - -86.0 (91 endpoints)
     - +33.7
   * - hold WNS (ps)
     - -53.7 (677 endpoints)
     - -79.3 (879 endpoints)

The database holds 1,400 HB4xp67 cells named as hold buffers, 142.9 um2 or
3.3% of the standard-cell area. The repair's own log counted 934:

.. code-block:: text

   0 | 0 |   0 | 0 | +0.0% | -137.665 | -74086.578 | u_lanes/index_word[83]$_DFF_P_/D
   final | 0 | 934 | 0 | +2.7% | -70.439 | -39688.820 | u_lanes/index_word[83]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

We did not find the cause of the difference between the two counts.

Findings
--------

- The worst setup paths run from ``axi_wready`` to the enables of the clock
  gates ``u_wr/u_w/u_skid_gate`` and ``u_head_gate`` (-86.0 and -83.2 ps).
  A gate is clocked at the root of its branch, well ahead of the mean
  register arrival that the port budget counts from, so an input that
  reaches a gate enable without a register loses the difference. These paths
  had 51.7 ps at placement with ideal clocks.
- Hold misses remain at inputs (``mem_ix_data`` to ``u_lanes/index_word``,
  -79.3 ps at FF) and at outputs (``u_wr/u_w/data`` to ``axi_wdata``, -65.8
  ps at SS). The latency spread of about 120 ps puts many port registers far
  from the mean arrival that the budgets assume, and sign-off holds them to
  30 ps of it. The tree must balance the port registers to the mean before
  the budgets can close.
- The macro clock pins joined ungated leaves 5.7 to 12.7 um away.

Not done: routing, extraction, and any tree balancing beyond the stock
builder.
