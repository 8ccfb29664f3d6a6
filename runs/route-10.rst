route-10: the whole flow from an empty build, in one run
=========================================================

Route-10 is ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` in a fresh clone of commit 95ef417, with an empty
``build/``, run once from synthesis to the project's own checks without a stop. It is the run behind release
1.2. Commit 95ef417 has the flow of route-9 (commit 3893688); the one change in between moves the ECO stage's
slew report reader into a file of its own with a test (the stage's commands and results are the same).

Stage times, from the files' times: synthesis 1.5 minutes, floorplan 1, placement 18, the tree with the shift
hold stage 21, global routing 31, detailed routing 35 (peak 20.0 GB, 0 violations), the ECO on the routed
database 3, final report and GDS 5, sign-off 34, and the project's checks about 40.

The run repeats route-9 exactly. The final database is byte for byte the file of route-9 (``cmp`` of both
``6_final.odb``), and so are the tree databases before and after the shift hold stage (``4_1_cts.odb``,
``4_cts.odb``) and the routed database after the ECO (``5_route.odb``); the layout picture of route-9 is also
route-10's. The tree stage added the same 15,841
hold buffers, global routing the same 405 slew buffers and 721 hold buffers, and the ECO read the same figures::

    eco: routed, setup at the slow corner -58.0 ps (total -1082.2 ps), hold at the fast corner -1.4 ps (total -2.1 ps)
    eco: after threshold swaps, setup at the slow corner -38.9 ps (total -395.1 ps), hold at the fast corner -1.4 ps (total -2.1 ps)

Sign-off
--------

::

    SIGNOFF OPEN alnus_agg (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the same figures as route-9 (no line changed). The open items,
as sign-off printed them:

- ``slack``: setup -38.9 ps at SS in ``func`` (17 endpoints, 0.37 ns in all, ``u_tx_classifier.line_rank[2]``
  to the enable of a gate copy of the fragment input buffer); hold -1.4 ps at FF in ``func`` (2 endpoints, into
  a receive ring macro's write data); hold in ``scan_shift`` -11.7 ps at SS, -16.2 ps at TT, -17.3 ps at FF (18,
  22 and 24 endpoints, ``scan_in[1]`` and the AXI4-Lite address and write data inputs into the register file).
- ``electrical``: 26 pins over 320 ps at SS, worst 346.8 ps at ``scan_enable_buffer_219/A``; at FF the same 26
  pins read up to 375.9 ps.

Project checks
--------------

The project's checks ran after sign-off, as ``make signoff`` runs them, and read the same figures as on route-9.
``clock-report`` failed, as in route-9: insertion 414.1 ps at SS against 350 (341.2 at TT, 305.5 at FF) and
skew 95.5 ps at SS against 80 (89.9 at TT, 89.7 at FF), while the divider path (371.0 ps against 420) and the
gate spread (12.7 ps) pass. The others passed:

.. list-table::
   :header-rows: 1

   * - check
     - route-10
   * - ``idle-power`` at TT, routed SPEF
     - 9.88% (clock 4.08 of 5.39 mW idle, 54.54 mW in the workload; macros, an estimate, 1.80 and 47.64 mW)
   * - ``check-layout``
     - SLVT 10.6% (9,431 of 88,606 cells), 1,969 of 5,906 M7 tracks free, none above M7, 61.3% utilization
   * - ``check-floorplan``
     - 378.0 x 151.2 um at 2.500:1, 55.8% placed, 2,244 pins on their edges, 16 chains holding 22,371 scan flops
   * - ``scan-shift``, ``four-state``
     - 16 chains, no wrong bit, on the routed netlist; 400 cycles, no unknown control output
   * - ``handoff``, ``check-views``
     - 17 views; 2,244 signal pins in the LEF, 2,246 pins in each of the six models, 16 chains as in the netlist
   * - ``risk-paths`` at SS
     - close loop 322.0 ps, fill update 432.7 ps, gate enables 417.2 ps setup (``u_cg_rx``), 175.2 ps hold at FF

``make signoff`` ended with exit status 2, as it must while a check fails (here ``clock-report``). The
hand-off models give each corner its own delays: the clock-to-output arc of ``msg_out_tvalid`` in the
``func`` models starts at 704.3 ps at SS, 537.4 ps at TT and 447.5 ps at FF (each view written in a session
of its own, from constraints without ``set_driving_cell``). The mean clock arrivals of the hand-off sessions
were clk_core 316.3, 250.4 and 216.2 ps at SS, TT and FF.


Release run
-----------

``signoff run signoff/alnus_agg.toml --release -j 10`` on route-10's database, in route-10's checkout with
the pending file of the release (the same items as route-9's, with their reasons brought up to date), read
every class as the full run did and compared ``runs/signoff.csv`` (record: 24 of 24 figures)::

    SIGNOFF FAIL alnus_agg (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 25 minutes. The verdict is release 1.1's: the release bars admit no open item.

What the run's databases showed
-------------------------------

These readings were made on route-9's databases, which route-10 repeats byte for byte.

The setup path. The 17 setup misses end at clock-gate enables whose logic starts at the aggregation control's
stall decision: ``line_rank`` (fanout 47) feeds the close decision of each context, an OR tree over the 32
contexts gives ``hold``, the classifier's ready is ``~hold``, and the fragment input buffer's head and body
gates and the classifier's own gate ``_94132_`` take their enables from that ready. The copies of these gates
sit on the ungated branch one level above their leaves and are clocked about 150 ps before the launching
register, so the 780 ps of the path leave no room.

The hold buffers. Of the 17,596 hold cells in the final database (17,563 of them HB4xp67), 12,385 drive the
scan-in pin of a register, that is a Q to SI link of a chain. Read with sign-off's parasitics and
``scan_shift`` at FF, 6,488 of these 12,385 pins have 40 ps or more of hold slack, more than the 34 ps that
one HB4xp67 gives there, and at SS every one has 30 ps or more. The tree database, read as the post-tree
repair reads it (both corners, placement estimate), shows the same spread after the repair (most at 30 to
50 ps at the fast corner). The repair adds one HB4xp67 to links that missed its 10 ps margin by a few ps, so
most of the count is the margin and the size of the cell's step, not the two-corner reading of ``clk_ctl``.

The shift-mode hold misses. In the flow's own sessions the register file's registers have no clock in
``scan_shift``: OpenSTA passes no clock edge through an ICG whose test enable is held at 1 while its clock arc
carries the condition ``(ENA) + (!ENA * SE)`` of the kit's Liberty (the trap that the asap7 notes of
``signoff help closing`` name). Sign-off reads the libraries without that condition. With the stock libraries
the routed database read +8.8 ps of shift hold at FF and no path from ``scan_in[1]`` at all; with the
condition taken off (``flow/icg_liberty.tcl``, which makes the same copies as sign-off's), one corner a session,
it read -17.3 ps at FF (46 endpoints within 5 ps) and -11.7 ps at SS, sign-off's figures. The flow's shift
hold stage after the tree has this blind spot too; trial eco-1 records what it does without it.
