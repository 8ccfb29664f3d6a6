route-9: feed lines without extra repeaters, the divider on the root net, and the slew step of the ECO
======================================================================================================

Route-9 is ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` in a clean checkout of commit b8cd82d. Synthesis,
floorplan and placement ran there from an empty ``build/``. The tree stage then stopped in the hold repair after
it::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15489 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

From iteration 12,000 on, the repair held the worst hold slack at -25.9 ps on ``u_regfile.ctl_phase`` and the
total at -343 ps while it went on adding buffers. That miss is the two-corner session's reading of the divided
clock, which sign-off, one corner at a time, does not see. Commit 3893688 raised the repair's buffer cap to 35%
of the cells, and the same checkout was brought to it and ``make signoff`` was run again. The stage stamps kept
synthesis to placement, whose inputs had not changed in content, and every stage from the tree on ran anew:
the tree (13 minutes, 15,841 hold buffers), the shift hold stage, global routing (31 minutes, no overflow),
detailed routing (30 minutes, 20.5 GB, 0 violations), the ECO on the routed database, the final report and GDS,
sign-off and the project's checks.

.. figure:: route-9.png

   Routed layout of route-9: macros grey, flops colored by the regional gate that clocks them (orange transmit
   control, green bank group 0, teal bank group 1, purple receive, red ungated, blue ``clk_ctl``).

Clock tree
----------

Route-8 read the ``clk_ctl`` branch at 237 ps for 200 um, because the clock repeater step put a repeater beside
every feed-line repeater whose hop was over 50 um. The tree of route-9 repeats the feed lines every 60 um, keeps
the repeater step off them, feeds regions of one or two clusters straight from the line, and clocks the divider
from the root net ahead of the hub buffer. The shift delay chain lost one buffer to match. The tree step read::

    clock trunk: 110 cluster buffers, 79 region buffers, 60 feed lines of 124 buffers
    clock repeaters: 26 repeaters on 11 nets over 60.0 um
    cts skew: clk_ctl latest 387.8 ps, 0 buffers at its root
    cts skew: 2267 delay buffers in all

Route-8's tree had 114 clock repeaters and 4,877 balance buffers. ``make clock-report`` on the routed database
(SPEF):

.. list-table::
   :header-rows: 1

   * - figure, SS
     - limit
     - route-8
     - route-9, tree database (estimate)
     - route-9, routed
   * - insertion to every ``clk_core`` sink
     - 350 ps
     - 484.9 ps
     - 406.0 ps
     - 414.1 ps (305.5 at FF)
   * - through the divider
     - 420 ps
     - 485.0 ps
     - 365.0 ps
     - 371.0 ps (243.4 at FF): pass
   * - skew with the macro clock pins
     - 80 ps
     - 136.2 ps
     - 80.1 ps
     - 95.5 ps (89.7 at FF)
   * - gate spread
     - 20 ps
     - 15.7 ps
     - 5.5 ps
     - 12.7 ps: pass

``make clock-table`` at SS on the routed database:

.. list-table:: arrival in ps at SS, route-9, SPEF
   :header-rows: 1

   * - branch
     - gate output
     - levels below the gate
     - registers, earliest to latest
   * - ``u_cg_tx_control``
     - 183.5
     - 8
     - 334.9 to 405.5
   * - ``u_cg_bank0``
     - 183.6
     - 8
     - 335.5 to 414.1
   * - ``u_cg_bank1``
     - 172.3
     - 8
     - 318.6 to 387.9
   * - ``u_cg_rx``
     - 163.3
     - 9
     - 321.1 to 345.3
   * - ungated
     - 118.6 (buffer)
     - 10
     - 328.2 to 391.0
   * - ``clk_ctl``
     - 181.9 (multiplexer)
     - 6
     - 349.8 to 371.0

The divider path now passes with 49 ps to spare. Insertion and skew are still set below the regional gates:
each gate clocks 3,900 to 5,300 registers spread over half the die (``u_cg_tx_control`` from x = 21 to 213 um),
and the tree takes about 230 ps from the gate to the latest register against a budget of 165 ps. The latest and
earliest sinks are again write-queue registers of the two staging groups.

Sign-off
--------

::

    SIGNOFF OPEN alnus_agg (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - route-8
     - route-9
   * - setup at SS, ``func``
     - -37.5 ps, 25 endpoints
     - -38.9 ps, 17 endpoints, 0.37 ns in all (-58.0 ps on the stage's extraction before the ECO's 84 swaps)
   * - hold at FF, ``func``
     - -10.1 ps, 2 endpoints
     - -1.4 ps, 2 endpoints
   * - hold in ``scan_shift``
     - -93.4 ps at SS, -84.0 ps at FF (67 endpoints)
     - -11.7 ps at SS, -17.3 ps at FF (18 and 24 endpoints)
   * - ``electrical``
     - 7 pins, worst 333.1 ps
     - 26 pins, worst 346.8 ps at ``scan_enable_buffer_219/A``
   * - static IR drop, ``clocks``, ``goals`` and the rest
     - pass
     - pass

The 17 setup misses are all enables of fine gate copies (of the fragment input buffer's head and body gates,
and of gate ``_94132_``), launched by the classifier's ``line_rank[2]``. On the worst path the register is
clocked at 361.0 ps and the copy at 211.2 ps, one level above its leaves on the ungated branch, so 150 ps of
the cycle are gone before the enable leaves its register. The enable then takes 780 ps through 16 cells:
``line_rank[2]`` drives 47 loads through one BUFx16f, an OA22 takes 116 ps, and three OR4 levels follow::

    0.3610 ^ u_tx_classifier.line_rank[2]$_SDFFCE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.4623 v place8753/Y (BUFx16f_ASAP7_75t_SL)        fanout 47
    0.5781 v _56668_/Y (OA22x2_ASAP7_75t_SL)
    1.1418 v u_frag_in_buffer.g_body_gate[0].u_body_gate.u_icg_copy_5/ENA (ICGx5_ASAP7_75t_SL)
    1.1522 ^ u_frag_in_buffer.g_body_gate[0].u_body_gate.u_icg_copy_5/CLK (ICGx5_ASAP7_75t_SL)
   -0.0389   slack (VIOLATED) On the global-route estimate a second group appeared, the register file's event
counters (``u_rx_splitter.event_slot_error`` to ``u_regfile.counter_copy[7][31]``, -69.3 ps), whose event crosses
the die from the receive splitter to the west edge through four repeaters and then a 32-bit increment; the
routed ECO left them met. Hold in shift fell with the shorter shift chain; the AXI4-Lite address and write data
inputs and ``scan_in[1]`` still miss into the register file.

The slew repair after global routing aimed at 68% of the limit instead of 80%, and the ECO's new slew step moved
three drivers to SLVT, yet 26 pins stay over the limit, against 7 in route-8. They are scan-enable pins of the
message output buffer's data registers and scan-enable buffer inputs, on nets that BUFx24 repeaters drive, where
the wire rather than the driver sets the slew. The ECO read::

    eco: 27 pins over the slew limit
    eco: 3 drivers swapped for slew, 26 pins over the limit left

The post-tree hold repair added 15,841 buffers on the placement estimate, where the skew of the branches and
the two-corner reading of ``clk_ctl`` both count; sign-off after routing leaves 1.4 ps of hold misses in
``func``. How many of those buffers sign-off would not need was not measured.

Project checks
--------------

The project's checks ran after sign-off on route-9's database. ``clock-report`` failed on insertion and skew
(section Clock tree). The others passed:

.. list-table::
   :header-rows: 1

   * - check
     - route-8
     - route-9
   * - ``idle-power`` at TT, routed SPEF
     - 10.83% (clock 5.74 of 7.03 mW idle, 30.38 mW in the workload)
     - 9.88% (clock 4.08 of 5.39 mW idle, 54.54 mW in the workload)
   * - ``check-layout``
     - SLVT 13.2% (12,191 of 92,430 cells), 62.4% utilization
     - SLVT 10.6% (9,431 of 88,606 cells), 1,969 of 5,906 M7 tracks free, none above M7, 61.3% utilization
   * - ``risk-paths`` at SS
     - close loop 325.8 ps, gate enables 371.4 ps setup, 195.7 ps hold at FF
     - close loop 322.0 ps, gate enables 417.2 ps setup, 175.2 ps hold at FF

The workload's standard-cell power rose from 30.38 to 54.54 mW while sign-off's power figure, macros included,
fell from 156.3 to 146.1 mW; the cause of the rise was not traced, and the extra hold buffers are one candidate.
``scan-shift`` (16 chains of 1,397 to 1,399 flops, no wrong bit, on the routed netlist), ``four-state``,
``check-floorplan``, ``handoff`` and ``check-views`` (2,244 signal pins in the LEF, 2,246 pins in every model,
16 chains as in the netlist) passed.

Release run
-----------

``signoff run signoff/alnus_agg.toml --release`` of commit 2de3ff3 on route-9's database, with the pending file
of ``slack``, ``electrical`` and ``clock-report``, read every class as the full run did and compared
``runs/signoff.csv`` (24 figures)::

    SIGNOFF FAIL alnus_agg (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Open after route-9: setup at the gate-copy enables (fewer logic levels from ``line_rank``, or a register stage
ahead of the copies), the scan-enable nets of the stream buffers (a scan-enable tree built at placement with a
fanout and length bound), shift hold into the register file, and insertion and skew below the regional gates.
