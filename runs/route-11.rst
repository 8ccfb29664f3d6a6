route-11: the age-close RTL with global placement run to convergence
=====================================================================

Route-11 is ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` in a fresh clone of commit 7a708c0, the first
commit with the age-close change of the specification's section "RTL freeze", on an empty ``build/``. It was
stopped in the tree stage, because its placement had spread every unit over the die. During placement the
clone was brought forward to commit 688d3ef and then b39e5a8, whose commits change the bench, documents and
hand-off scripts only, so no stage input changed.

Synthesis gave 61,271 cells (61,206 before the change). Global placement ran to its target overflow of 10%
this time. With the previous RTL it had stopped at 19.5%: the placer found a divergence after its second
timing-driven pass and went back to that snapshot (seen again on the previous RTL, commit dc64c4f, in a
placement outside the flow)::

    route-11:      [INFO GPL-1001] Global placement finished at iteration 2990
    previous RTL:  [WARNING GPL-0999] Revert to iter: 3368 overflow: 0.195 HPWL: 572450005

Both ended near the same wire length (571,775 and 575,679 um at the last timing-driven pass), but the
converged placement spreads every unit over the die. Mean and standard deviation of the cell positions
after global placement, in um:

.. list-table::
   :header-rows: 1

   * - unit
     - previous RTL, reverted at 19.5%
     - route-11, converged
     - trial, ``-overflow 0.2``
   * - ``u_regfile``
     - x 13.6 +- 7.4
     - x 46.6 +- 42.2
     - x 13.4 +- 6.7
   * - ``u_frag_in_buffer``
     - x 152.6 +- 22.2, y 12.3 +- 8.6
     - x 104.5 +- 58.9, y 18.6 +- 26.4
     - x 153.6 +- 22.0, y 12.7 +- 8.4
   * - ``u_msg_in_buffer``
     - x 327.4 +- 16.6
     - x 292.7 +- 48.4
     - x 328.3 +- 15.9
   * - ``u_agg_control``
     - x 115.3 +- 55.1
     - x 137.4 +- 103.7
     - x 117.4 +- 55.4
   * - repair after placement
     - 882 buffers in 15 nets
     - 4,671 buffers in 1,859 nets (1,862 slew violations)
     - 1,954 buffers in 564 nets

Outside the scan-enable nets, the slew report on the placement estimate listed 19,037 pins over the limit in
route-11 against 41 on the previous RTL, most of them on the staging write queue entries and the contexts'
stamp inputs. The tree then put 3,307 gate copies and 4,889 leaf buffers below 241 fine gates, and the skew
balance needed 5,855 buffers ahead of the fine gates before its first round, which alone took 47 minutes.
The repair after the tree started at -1,049.6 ps of setup over 4,473 endpoints and stood at -410.9 ps
(total -308.0 ns) after 2,040 iterations, when the run was stopped.

A trial of global placement at ``PLACE_DENSITY`` 0.75 on route-11's floorplan converged as well and spread
the units further (register file x 113.9 +- 84.7 um); its repair had inserted 2,827 buffers by 22,000 of
66,000 nets and was stopped. A trial with ``-overflow 0.2`` stopped the placer where the earlier runs had
ended and gave their compact placement back (table above). The flow now passes that option (commit eb41a0e).

Not checked: nothing after the tree's repair ran, so route-11 has no routed figure and no sign-off.
