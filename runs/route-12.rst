route-12: the age-close RTL with global placement stopped at 20% overflow
=========================================================================

Route-12 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit eb41a0e on an empty
``build/``, the first run with global placement stopped at 20% overflow. It did not finish: it was still in
the hold repair after global routing when the work was landed, about two hours after it started, and it has
no routed figure and no sign-off.

Global placement stopped at iteration 2900 and gave the placement of the trial in record route-11 exactly
(the same position figures to the tenth, register file at x 13.4 +- 6.7 um). The repair after placement inserted 1,008 buffers in
84 nets (87 slew violations), against 4,671 in route-11. Synthesis to the end of placement took 29 minutes.

The tree came back to the size of route-9's::

    clock trunk: 241 fine gates, 1024 copies added, 2452 leaf buffers below them
    clock trunk: 118 cluster buffers, 85 region buffers, 63 feed lines of 133 buffers
    cts skew: 2151 delay buffers in all
    trunk: tx_control gate clock arrival 172.8 ps
    trunk: rx         gate clock arrival 166.9 ps

Route-11's tree had 3,307 copies and needed 5,855 delay buffers ahead of its fine gates alone. On the
placement estimate the latest leaf reads 425.7 ps at SS (route-9: 406.0 ps), and the trunk arrivals at the
four regional gates lie within 8.3 ps. The setup repair after the tree took setup from -205.1 ps (136
endpoints) to +1.8 ps on the placement estimate. The hold repair after it ended so::

    final |       1 |     188 |            0 |    +4.8% | -38.376 | -385.380 | u_regfile.ctl_phase$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 188 hold buffers.

The count of 188 in that message and in the table's buffer column is not the number of buffers: the column
falls back five times during the repair, and the tree database after the stage (``4_1_cts.odb``) holds 15,023
HB cells (15,085 after the shift hold stage), read by a count of the database's instances. The repair took the
total hold slack from -151,453 ps to -385.4 ps over 18,330 endpoints, as in route-10 (15,841 buffers); the
worst endpoint left, ``u_regfile.ctl_phase`` at -38.4 ps, is the clk_ctl capture that the flow's session with
both corners loaded misreads (comment in ``flow/post_cts.tcl``). The shift hold stage read functional setup at
-64.5 ps before and after its repair (62 hold buffers, 27 nets held), and passed its check. The tree and shift
hold stages took 31 minutes.

Global routing (14 threads) inserted 1,074 slew buffers in 637 nets and then found 2,892 endpoints with hold
violations. Its hold repair had added about 1,800 buffers after 35 minutes, with the worst endpoint stuck at
-35.0 ps (a scan-in pin of the staging write queue of group 0), when the run ended.

Not checked: detailed routing, the ECO, GDS, sign-off and the project's checks did not run. The record first
read the message's 188 as the number of hold buffers; the count above replaces it.