route-14: release 1.3 rebuilt from an empty build
=================================================

Route-14 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit 163a219 with an
empty ``build/``, on a machine whose cache held no earlier build. Its flow, constraints and RTL are those of
commit eb41a0e, like route-13's, so every stage ran from synthesis to the project's checks in one go. The
run gave route-13's figures, so the figures of release 1.3 also come from a run of a clean checkout.

Stage times, from the logs' times: synthesis 1.5 minutes, floorplan 1.5, placement 14, the tree with the
shift hold stage 19, global routing 46, detailed routing 27 (peak 20.4 GB, 0 violations), the ECO on the
routed database 4, final report and GDS 6, sign-off 52 minutes. Beside it ran only CI (the first 34 minutes,
4 threads) and single-thread trace sessions, which fits the shorter times against route-12 and route-13.

Same result
-----------

Wherever the stages' lines were compared with route-12's and route-13's, they were the same. The repair after placement inserted 1,008 buffers, and the
tree read::

    clock trunk: 241 fine gates, 1024 copies added, 2452 leaf buffers below them
    cts skew: round 2, 2978 leaf nets from 356.4 to 425.7 ps, window 368.3 to 416.3 ps
    cts skew: 2151 delay buffers in all

Global routing's slew repair inserted 1,074 buffers in 637 nets, and its hold repair took hold from -103.03 to
+5.76 ps. The ECO read::

    eco: routed, setup at the slow corner -111.4 ps (total -2395.8 ps), hold at the fast corner -13.1 ps (total -159.1 ps)
    eco: after threshold swaps, setup at the slow corner -48.6 ps (total -418.3 ps), hold at the fast corner -13.1 ps (total -159.1 ps)

Sign-off ended::

    SIGNOFF OPEN alnus_agg (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` byte for byte as route-13 had, so every sign-off figure is route-13's
(setup -48.6 ps, ``func`` hold -13.1 ps at FF, ``scan_shift`` hold -44.9 ps at SS, 15 pins over the slew limit).
``make clock-report`` failed as in route-13 (insertion 495.5 ps, skew 178.7 ps and gate spread 26.9 ps at SS,
divider 413.1 ps), and the project's other checks passed as there.

The release run, ``signoff run signoff/alnus_agg.toml --release -j 12`` with its own output folder, ran on
route-14's database beside its project checks and ended::

    SIGNOFF FAIL alnus_agg (not signed off): 26 passed; failed: slack, electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed (24 of 24 items against ``runs/signoff.csv``). Under the release bars the two
open items fail, as they must.

Route-13's databases were gone when route-14 ran, so the databases were not compared; the comparison is by
the printed figures and the record file.

The routed clock tree against its estimate
------------------------------------------

Route-14's databases were used to find why the routed tree is later than the estimate that the tree stage
balanced. The figures below come from one-off OpenSTA and OpenDB sessions on those databases (arrivals at each
pin of one clock path, and each clock net's routed wire read from the database), which are not kept in the
repository. The latest sink, ``u_staging_buffer.u_group0.entry_data[2387]``, was followed up the tree at SS in
``func``, on the tree database with the placement estimate (clock wires at the M5 and M6 resistance, as
``make clock-table`` reads it) and on the final database with its SPEF. Arrivals in ps:

.. list-table::
   :header-rows: 1

   * - point
     - estimate
     - routed
   * - hub buffer output
     - 94.1
     - 87.8
   * - bank group 0 regional gate, clock pin
     - 151.6
     - 170.2
   * - bank group 0 regional gate, output
     - 184.2
     - 204.7
   * - third feed buffer (``clock_feed_bank0_21_2``), output
     - 260.1
     - 302.6
   * - region buffer ``clock_region_bank0_40``, input
     - 268.1
     - 331.9
   * - fine gate copy ``_94035__copy_38``, clock pin
     - 313.7
     - 414.6
   * - sink clock pin
     - 383.7
     - 495.5

Of the 111.8 ps, the wires add 96.8 ps, the cells 21.6 ps (their loads grow with the wires), and the path
to the root multiplexer is 6.6 ps earlier. Four nets hold 91.4 ps of the wires' share. Their routed length,
against the half-perimeter of their pins, and their wire delay:

.. list-table::
   :header-rows: 1

   * - net
     - half-perimeter (um)
     - routed (um)
     - wire delay, estimate / routed (ps)
   * - ``clock_arm_bank0`` and ``clock_tap_bank0`` (the trunk arm)
     - 61.3 and 58.3
     - 103.1 and 105.4
     - 14.6 / 39.0
   * - ``clock_feed_bank0_21_0_net``
     - 42.5
     - 90.4
     - 3.9 / 16.7
   * - ``clock_feed_bank0_21_2_net``
     - 67.7
     - 119.3
     - 8.0 / 29.3
   * - ``clock_region_bank0_40_net``
     - 58.3
     - 125.7
     - 13.2 / 46.1

The first three leave the band of the trunk (y 72 to 81 um, where the hub and the four regional gates sit)
and come back, and the fourth goes round a macro. The bank group 0 arm runs from its driver beside the hub (x 213 um) up M5 to y 99 um, west on M6
and down to its repeater (x 158 um), and its tap goes the same way up to y 101 um. The feed from x 104 to x
142 um climbs to y 100 um and crosses the group 0 slice 3 macro there on M6, not at its own height of 77 um.
The 16 loads of ``clock_region_bank0_40_net`` stand in two columns (x 173 and x 205 um) on either side of the
group 1 slice 0 macro, and its route climbs to y 127 um, above the macro, to cross. The ``tx_control`` arm goes
up to y 124 um and is routed 110.0 um against 72.4 um. The ``bank1`` arm, which leaves the hub to the north,
and the ``rx`` arm, which runs east at y 75.7 um on M6 across two group 1 macros, are routed at their
half-perimeter. So the arms that leave the hub to the west arrive late, and the gate spread follows (clock
pins at ``tx_control`` 160.2, ``bank0`` 170.2, ``bank1`` 144.6 and ``rx`` 143.3 ps).

Over the whole tree, the clock nets hold 76.6 mm of routed wire against 59.0 mm of half-perimeter, and 95 nets
of more than 20 um are routed at more than 1.5 times their half-perimeter. The routed database has no
routing obstruction besides the M7 reserve and the macros' own on M1 to M4, and M6 is not full where the
detours start: across x = 130, 150, 170 and 195 um between y 72 and 81 um, 41 to 58 wires cross on about
141 tracks, with no supply strap among them. The detours are already in the global router's guides
(``clock_arm_bank0``: M5 up to y 99.8 um, M6 west at y 99.2 um).

Three one-off global routing sessions on route-14's tree database (pin access and ``global_route`` with the
flow's arguments, 4 threads each, no repair) tested two candidate causes. With the flow's clock layers (M5 and
M6), the westward arms, the second feed and the region net above detoured much as in the flow (bank group 0
arm 84.4 um, its tap 102.6 um, ``tx_control`` arm 109.4 um, region net 128.8 um), while the first feed ran
straight (44.5 um). With clock nets allowed on
M2 to M7, and with the trunk's non-default rule removed from its 8 nets, they still detoured, some on other
paths (the bank group 0 arm 102.6 um in both, down to y 51 um; the region net 131.1 and 96.9 um). The clock
layer range and the double spacing are therefore not the cause. These sessions did not reproduce the flow's
global route exactly (1,074,528 um of wire with the flow's layers, against 1,063,339 um in the flow), so they
differ from the flow's session in some setting that was not found, and they compare only qualitatively. Why
the global router takes these detours was not found. The next tree run should test guided or pre-routed arms
to the west and a balance of the leaves on global-route parasitics. Neither was tried here.

Not checked here: route-10's database was not available, so its tree, which routed within 12.7 ps at the
gates, could not be traced the same way.
