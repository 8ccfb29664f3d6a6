route-5: the tree below the gates by script, the registered staging head, and synthesis that keeps names
=========================================================================================================

The netlist of commit 6c646cd (staging head copies, the project's own synthesis script) was synthesized and
placed in a trial folder, and the tree step of commit d442b26 ran on that placement (tree trial T4 of record
tree-1, four threads). Global routing with the hold repair followed on two threads, and detailed routing, fill,
the final report and GDS on thirteen (``make step``). Sign-off ran in full on the routed database
(``signoff run signoff/alnus_agg.toml -D flow=flowT4 --record``), with the own checks beside it. The supply grid
of this run is the one of route-4: the grid of commit 72f0c91 was not in it. Like route-3 and route-4 the run
restarted from databases of earlier stages, so no single ``make signoff`` produced it.

.. image:: route-5.png

Flops are colored by the regional gate that clocks them, as in run place-1.

Tree and routing
----------------

The tree step copied the 241 fine gates 2,467 times, buffered their scan enables with 824 buffers, and built
412 cluster buffers, 53 region buffers and 101 feed repeaters below the gates; the skew balance added 5,513
delay buffers. Global routing had no overflow (24.8% use of M2 to M7, 1.08 m); the slew repair there added 239
buffers on 153 nets, and the hold repair found 1,176 endpoints (worst -47.3 ps) and inserted 998 hold buffers,
leaving +8.8 ps of hold and -81.6 ps of setup on global-route parasitics. It took 52 minutes. Detailed routing
took 28 minutes on thirteen threads and ended with no violation (1,006,443 vias).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - route-4
     - route-5
   * - insertion at SS (``make clock-report``, routed SPEF)
     - 499.6 ps
     - 433.6 ps (342.5 at TT, 294.9 at FF)
   * - through the divider at SS
     - 423.7 ps
     - 417.2 ps, passes
   * - skew at SS
     - 137.0 ps
     - 91.1 ps (71.5 at TT, 62.6 at FF)
   * - gate spread at SS
     - 12.7 ps
     - 12.5 ps
   * - setup at SS, ``func``
     - -28.8 ps, 16 endpoints
     - -99.5 ps, 142 endpoints (3.79 ns in all), at the enables of gate copies
   * - hold at FF, ``func``
     - -7.5 ps, 24 endpoints
     - -3.8 ps, 2 endpoints
   * - hold in ``scan_shift``
     - -82.8 ps at FF, 167 endpoints
     - -47.1 ps at SS, 39 endpoints; -44.3 ps at FF, 130 endpoints
   * - signal slew (``electrical``)
     - 422 pins over the limit at SS
     - passes
   * - ``rtl``
     - 55 registers and 16 macro inputs differ
     - passes
   * - IR drop (same grid)
     - 7.51% VDD, 7.34% VSS
     - 7.97% VDD, 7.79% VSS
   * - SLVT share
     - 9.4%
     - 13.6% (12,126 of 89,018)
   * - outline
     - 378.0 x 151.2 um
     - 382.05 x 152.82 um, off the frozen outline (see below)

Setup
-----

The worst setup paths now end at the enable pins of gate copies (clock gating checks). A copy is a leaf driver,
so its clock pin sits one level above the registers that it clocks and up to 120 ps ahead of the registers that
launch its enable, which sit behind their own copies and the balance buffers. On global-route parasitics the
worst such path (``u_msg_builder.taken[1]`` to a copy's ``ENA``) launched at 369 ps, passed a 151 ps hold buffer
(HB4xp67) that the hold repair had put on the enable's shared net, and was captured at 247 ps. The previous tree
had its copies at the same depth but the builder's levels above them balanced the enables' launch and capture
less unevenly. The output setup miss is ``msg_in_tready`` by 11.2 ps from the core reset synchronizer.

Scan shift
----------

With the shift clock of ``clk_ctl`` delayed like the divider, the misses from ``u_regfile.node_id`` to the message
builder are gone. What is left in shift are paths from ``scan_in`` ports into the register file's chain heads
(``scan_in[8]`` to ``u_regfile.axil_rdata[26]``, -47.1 ps at SS), which the flow's hold repair in ``func`` never
sees, since the scan inputs carry no data there.

Outline
-------

The floorplan script derived the core from the netlist at 54% utilization, and the head copies (1,106 flops)
made it 382.05 x 152.82 um, over the outline frozen at the RTL freeze and carried by the locked goal on
``die_area_um2``. Commit 52d8073 holds the outline at 378.0 x 151.2 um; at that size the placed utilization of
this netlist is about 55.8%, within the floorplan check's window of 52 to 57%.

Views and risk paths
--------------------

``make handoff`` and ``make check-views`` on this database passed (16 chains of 1,398 or 1,399 flops with one
lockup latch each, every LEF and Liberty pin against the RTL ports, the reserved M7 tracks free).
``make risk-paths`` on sign-off's parasitics of this run: the close loop from ``line_select`` has 380.3 ps of
setup slack at SS in all 32 contexts, and the four regional gate enables have at least 392.5 ps of setup slack at
SS and 197.0 ps of hold slack at FF. The specification's risk table still gives the route-4 figures.

What was not run
----------------

No ``make signoff`` from a clean checkout produced this run. The clean run of commit 72f0c91 (route-6, with the
new supply grid) was stopped in the repair after placement: it had buffered 3,455 nets with 7,464 buffers
(+5.9% area) at 62,000 of 66,284 nets, against 886 buffers on 16 nets for the same netlist on the old grid.
Global placement on the new grid had ended at a weighted routing congestion of 1.60 without the revert to its
best snapshot that the old grid's run made. The same repair step on the global placement that CI made at commit
52d8073 (the new grid at the frozen outline, eight threads) inserted 882 buffers in 15 nets, so the new grid
alone does not cause it; route-6 differed in its larger derived outline and in the end of its global placement.
The cause was not traced further.

The tree step was also run on CI's global placement of commit 52d8073 (new grid, frozen outline), after the
repair and legalisation of placement (ten threads). On the placement estimate at SS it reads 450.3 ps of
insertion, 443.4 ps through the divider and 82.3 ps of skew (T4 on the larger outline: 422.5, 411.7 and 75.2),
with 8,498 balance buffers and 4,911 hold buffers after the tree. The frozen outline therefore costs the tree
about 28 ps at SS and brings the divider path over its limit again; this was seen at the end of the session and
is not yet acted on.

