route-13: the age-close RTL from global routing to sign-off
===========================================================

Route-13 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit e91e211, whose
flow, constraints and RTL are those of commit eb41a0e (the later commits change records, documents and a
comment of ``scripts/handoff/check_views.py``). It is the run behind release 1.3. Its ``build/`` was route-12's
up to the end of the tree stage, copied in: route-12 ran the same commit's stages from an empty build, and the
stage stamps found their inputs unchanged in content, so route-13 began at global routing. Synthesis to the
tree is therefore route-12's (record route-12), and everything from global routing on ran here without a
stop.

Stage times, from the files' times: global routing 62 minutes, detailed routing 50 (peak 19.7 GB, 0
violations), the ECO on the routed database 6, final report and GDS 8, sign-off 56 (beside trial eco-2 on 6
threads), and the project's checks 73 minutes.

Global routing ended with no overflow (25.1% of the capacity used, M3 the fullest at 35.8%). Its slew repair
inserted 1,074 buffers in 637 nets, and its hold repair then took hold from -103.0 to +5.8 ps and left setup at
-85.7 ps on the global-route estimate. The database after it holds 2,291 more HB cells than the tree database
(17,376 against 15,085, a count of the database's instances); the repair's own message reads 420. The ECO on
the routed database read::

    eco: routed, setup at the slow corner -111.4 ps (total -2395.8 ps), hold at the fast corner -13.1 ps (total -159.1 ps)
    eco: after threshold swaps, setup at the slow corner -48.6 ps (total -418.3 ps), hold at the fast corner -13.1 ps (total -159.1 ps)
    eco: 7 drivers swapped for slew, 15 pins over the limit left

Sign-off
--------

::

    SIGNOFF OPEN alnus_agg (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv``. The open items, as sign-off printed them:

- ``slack``: setup -48.6 ps at SS in ``func`` (16 endpoints, 0.29 ns in all, ``u_tx_classifier.line_rank[4]``
  to the enables of four copies of the fragment input buffer's body gate and of gate ``_94168_``); hold
  -13.1 ps at FF in ``func`` (27 endpoints, 0.16 ns in all, into ``u_msg_out_buffer.body_data`` from the
  message builder's header slots and the staging buffer); hold in ``scan_shift`` -44.9 ps at SS, -43.0 ps at
  TT and -44.0 ps at FF (13, 13 and 50 endpoints, ``scan_in[1]`` and the AXI4-Lite address and strobe inputs
  into the register file's held address and strobe registers).
- ``electrical``: 15 pins over 320 ps at SS, worst 358.2 ps at ``_75495_/A1``. Ten of them lie on one net of 17
  loads that a BUFx2 repeater drives into the staging buffer's entry data, and the rest on four nets that
  HB4xp67 hold cells drive. The scan-enable pins of route-10 are within the limit.

Every other class passed, among them ``lvs``, ``equiv``, ``rtl``, ``drc``, ``routing``, ``ir``, ``clocks``
(port registers and clock pin slew), ``bench``, ``gatesim``, ``mutants`` and ``goals``.

Project checks
--------------

``make clock-report`` failed at every corner of ``func``: insertion 495.5 ps at SS (limit 350), skew 178.7 ps
(limit 80) and the spread of the four regional gates 26.9 ps (limit 20); the divider path passed at 413.1 ps
(limit 420). ``check-layout`` (SLVT 10.8%, 61.5% utilization after routing, 1,969 of 5,906 M7 tracks free, no
signal above M7), ``check-floorplan``, ``scan-shift`` (16 chains of 1,401 to 1,403 flops, no wrong bit),
``four-state``, ``idle-power`` (11.25% at TT), ``handoff``, ``check-views`` and ``risk-paths`` (close loop
322.3 ps, gate enables 421.6 ps setup and 169.2 ps hold at FF) passed.

The ``scan_shift`` models of the hand-off now carry an arc for every clocked port, read so by ``check-views``
on the routed database: 1,096 clocked inputs and 1,109 clocked outputs in each of the SS, TT and FF models,
and 1,046 and 1,053 in the ``func`` models. ``make check-views-bad`` on these views failed with 10 checks, among
them ``liberty-arcs`` of the SS ``scan_shift`` model on ``scan_in[0]``, as it must.

With sign-off's parasitics, one corner a session, the mean ``clk_ctl`` arrival at the registers reads 375.3 ps
at SS and the mean ``clk_core`` arrival 328.9 ps, 46.4 ps apart, where route-9 read 333.9 and 324.0 ps (9.9 ps
apart). The register file sits on the ``clk_ctl`` branch, while the shift-mode input delays refer to the mean
arrival over all registers, so its registers see the shift clock later against that reference than in route-9.
This fits the larger shift-mode hold misses into the register file; it was not traced further.

Against route-10
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (release 1.2, RTL before the age change)
     - route-13
   * - setup at SS, ``func``, sign-off
     - -38.9 ps, 17 endpoints
     - -48.6 ps, 16 endpoints
   * - hold at FF, ``func``, sign-off
     - -1.4 ps, 2 endpoints
     - -13.1 ps, 27 endpoints
   * - hold in ``scan_shift``, SS / FF, sign-off
     - -11.7 / -17.3 ps
     - -44.9 / -44.0 ps
   * - pins over the slew limit, SS
     - 26, worst 346.8 ps
     - 15, worst 358.2 ps
   * - insertion / skew / gate spread at SS, ``make clock-report``
     - 414.1 / 95.5 / 12.7 ps
     - 495.5 / 178.7 / 26.9 ps
   * - synthesized cells, placed cells after the tree and repairs
     - 61,206, 88,606
     - 61,257, 88,762
   * - workload power at TT, sign-off (estimate: macro power from the abstract views)
     - 146.1 mW
     - 146.8 mW

The clock tree came out of the tree stage like route-9's on the placement estimate (latest leaf 425.7 ps,
gate arrivals within 8.3 ps), but routed it reads 495.5 ps at the latest sink, and the four regional gates
spread over 26.9 ps (``tx_control`` 160.2, ``bank0`` 170.2, ``bank1`` 144.6, ``rx`` 143.3 ps at SS). The latest
sinks hang below ``bank0`` behind three feed buffers and a gate copy whose output stage alone takes 67 ps at
SS (``_94035__copy_38``), and the earliest below ``bank1``. The larger skew between the gated branches is also
where the new hold buffers and the functional hold misses sit: the data paths from the transmit control
branch into the staging entries carry hold cells of 140 to 180 ps. Why the routed tree departs further from
its estimate than route-9's did was not traced.

Not checked here: the ECO with detailed routing (``make eco-route``) is not part of ``make signoff``; trial
eco-2 ran it on this database (record eco-2).
