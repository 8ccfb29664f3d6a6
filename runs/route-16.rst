route-16: feed lines off the trunk's band, from an empty build
==============================================================

Route-16 is ``make signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` in a fresh clone of commit b57b8a1 with an
empty ``build/``, so every stage ran from synthesis to the project's checks. CI ran beside it for its first
38 minutes (4 threads).

Cause
-----

Route-15's routed clock nets were compared with route-14's, net by net, as routed wire length against the
half-perimeter of the net's pins (one-off ``openroad -python`` sessions on each ``6_final.odb``). The long
clock nets were the first legs of the feed lines below the regional gates and the ungated buffer. Every branch
root sits in the trunk's band at y 75 to 84 um, and the tree script placed each feed line's repeaters along an
x-first path, so the 63 feed lines ran their first legs side by side in that band, across the staging macros
wherever they ran west of the hub, and M6 is the only horizontal clock layer there. Routing the clock nets
again on the settled signal usage (route-15) mended the trunk arms and left some of these legs longer:

.. list-table:: routed wire against half-perimeter, um
   :header-rows: 1

   * - net
     - half-perimeter
     - route-14
     - route-15
     - route-16
   * - ``clock_feed_ungated_45_0_net`` (feed of ``u_frag_in_buffer.out_data[171]``, route-15's worst port
       register)
     - 49.9
     - 90.1
     - 117.1
     - 60.0 against 51.0 (the line ends elsewhere in route-16's tree)
   * - ``clock_feed_bank0_19_2_net`` (on route-15's path to the latest sink)
     - 39.2
     - 61.3
     - 102.3
     - 39.9 against 39.7 (the same caveat)
   * - two-pin clock nets over 1.5 times the half-perimeter and 20 um beyond it
     - --
     - 26
     - 18
     - 1 of 2,179

Route-15's clock pin slew miss at TT (60.088 ps at ``u_rank_out_buffer.body_data[922]``) sat below a BUFx4
leaf buffer with 28 registers on 51.5 um of wire.

Fix
---

Commit 7db1d2d places a feed line's repeaters along the straight line from the branch root to the line's end,
so the lines leave the band at once and cross the macros at their own heights, and gives leaf groups above 20
registers a BUFx5. The tree stage read, as in run tree-3::

    cts skew: round 2, 2978 leaf nets from 349.3 to 417.7 ps, window 361.3 to 409.3 ps
    cts skew: 1610 delay buffers in all

Commit b57b8a1 widens the shift hold stage's bound on the functional setup total, which stopped tree-3 (record
tree-3).

Result
------

Stage times from the logs: synthesis 1 minute, floorplan 1, placement 14, the tree 13 and the shift hold
stage 3, global routing 33 (no overflow, 1,015,513 um; slew repair 744 buffers, hold repair 1,392), detailed
routing 36 (0 violations, peak 19.0 GB), final report and GDS 5, sign-off about 30. The ECO read::

    eco: routed, setup at the slow corner -49.8 ps (total -871.1 ps), hold at the fast corner -11.9 ps (total -324.2 ps)
    eco: after threshold swaps, setup at the slow corner -6.7 ps (total -10.1 ps), hold at the fast corner -11.9 ps (total -324.2 ps)

Sign-off ended::

    SIGNOFF FAIL alnus_agg (not signed off): 24 passed; failed: clocks, electrical; open: slack; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``clocks`` and ``electrical`` failed only on their pending rows (``nothing fails under the pending row
alnus_agg:clocks: remove the row``, the same for ``electrical``): every port skew, clock pin slew, signal slew
and capacitance item passed. The rows were removed from ``signoff/pending``.

.. list-table:: against release 1.2 (route-10) and release 1.4 (route-15)
   :header-rows: 1

   * - figure
     - limit
     - route-10
     - route-15
     - route-16
   * - gate spread, SS (``make clock-report``)
     - 20 ps
     - 12.7 ps
     - 10.9 ps
     - 2.9 ps
   * - insertion to every ``clk_core`` sink, SS
     - 350 ps
     - 414.1 ps
     - 458.2 ps
     - 389.9 ps (306.1 TT, 262.4 FF)
   * - skew with the macro clock pins, SS
     - 80 ps
     - 95.5 ps
     - 146.1 ps
     - 85.7 ps (68.1 TT, 59.4 FF)
   * - insertion through the divider, SS
     - 420 ps
     - 371.0 ps
     - 401.8 ps
     - 381.6 ps
   * - setup, ``func``, SS (sign-off)
     - 0
     - -38.9 ps
     - -0.95 ps
     - -6.7 ps (2 endpoints)
   * - hold, ``func``, FF
     - 0
     - -1.4 ps
     - -13.1 ps
     - -11.9 ps (89 endpoints)
   * - hold, ``scan_shift``, SS / TT / FF
     - 0
     - -11.7 / -16.2 / -17.3 ps
     - -41.4 / -39.6 / -41.1 ps
     - -38.7 / -39.2 / -39.5 ps (12, 12, 112 endpoints)
   * - port registers from the mean, ``func`` SS (sign-off ``clocks``)
     - 47.05 ps
     - pass
     - 52.3 ps
     - 29.4 ps
   * - clock pin slew at TT (sign-off ``clocks``)
     - 60 ps
     - pass
     - 60.088 ps
     - 43.9 ps
   * - signal slew over 320 ps, SS
     - 0 pins
     - 26
     - 1
     - 0 (worst 307.4 ps)

The project's checks after sign-off: ``clock-report`` failed (insertion and skew at SS), and ``check-layout``
(SLVT 10.4%, 61.0% routed, 1,969 of 5,906 M7 tracks free), ``check-floorplan``, ``scan-shift`` (16 chains),
``four-state``, ``idle-power`` (10.95%, 5.77 of 52.68 mW), ``handoff``, ``check-views`` and ``risk-paths`` (close
loop 311.5 ps, gate enables 457.0 ps setup and 148.3 ps hold at FF) passed; ``make signoff`` exited 2. The
release run (``signoff run signoff/alnus_agg.toml --release -j 10``, own output folder) on route-16's database,
with the pending rows of ``clocks`` and ``electrical`` removed, ended::

    SIGNOFF FAIL alnus_agg (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

and its record check passed (24 of 24 items).

What is still open
------------------

- Insertion and skew at SS are better than release 1.2's and still over their limits. The latest sink,
  ``u_staging_buffer.u_group0.entry_data[2387]``, lies 246 ps below the bank group 0 gate's arrival (143.7 ps).
- Functional hold at FF (worst ``u_msg_in_buffer.out_data[124]`` into the write data of the receive ring's
  bank 0 low macro) and shift-mode hold (``scan_in[1]`` and the AXI4-Lite address inputs into the register
  file) are worse than release 1.2's. The flow adds no hold buffer after detailed routing, and its shift hold
  stage does not see the register file (record tree-3 has the trial that did, and why it was not kept).
- The worst setup endpoint is again a gate copy enable fed from ``u_tx_classifier.line_rank``, as in route-10.
