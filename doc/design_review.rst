Alnus-AGG design review
=======================

The plan was reviewed before design work by readers who had no part in it and got only the requirements and the
plan. Each row gives the failing case they worked through, its severity, the fix now in the specification, and the
test or run that covers it. Rows R-01 to R-06 come from a second reading of the plan and the requirements, in
which nothing was run. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With single-port staging macros and a one-line holding register, a second line to a group that is being
       flushed stalls ``frag_in`` for up to seven cycles; cycle models gave 68 to 77 lines per 100 cycles.
     - serious
     - A write queue per bank group, drained into the cycles the flush leaves free, its depth set by the cycle
       model; the flush prefers the group whose queue holds fewer lines.
     - cycle model (section Cycle model of the specification); ``workload`` (``tx_line_pct``)
   * - DR-02
     - Node 5's half in group 1 closes and waits, its half in group 0 closes later, and a group rule sends the newer
       message first.
     - serious
     - A flush queue head is eligible only if its context's other half is not queued ahead of it.
     - ``order`` (per-node order under a group-biased load)
   * - DR-03
     - A line classified from one-cycle-old state is not held and overwrites line 0 of the node's queued half.
     - serious
     - The hold is decided in the context update stage from the context's own flops.
     - ``order`` (fragments crossing a half boundary while the other half is queued)
   * - DR-04
     - Receive banks alternated by message collide when a short message follows a long one (8 then 1 lines: 31%
       stalls).
     - serious
     - One 128-line ring with even and odd lines in opposite banks and reads trailing writes; a collision needs a
       ``rank_out`` stall and costs one cycle.
     - ``workload`` (``rx_line_pct``); ``rx_mix`` (alternating long and short messages)
   * - DR-05
     - Masked slot writes keep the slots of an earlier use of a header store row, so a header claims lines of a
       rank that sent none.
     - serious
     - Presence bits per half and rank in flops; absent slots are sent as zero.
     - ``reuse``
   * - DR-06
     - One 128-bit header store entry per half overflows the store above 32 contexts.
     - serious
     - 8-bit slots (4-bit offset and length), one row per context in the store of each bank group.
     - synthesis at ``CONTEXTS`` 24 and 48 (run size-1) and ``make bench-sizes`` (24 of 24 runs pass)
   * - DR-07
     - A reset that falls while ``tvalid`` and the registered ``tready`` are high lets logic in reset accept a line;
       a divider on the core reset stops ``clk_ctl`` and freezes the AXI4-Lite ready outputs.
     - serious
     - Handshake outputs ANDed with the domain's synchronized reset; the divider held only while both resets are
       asserted.
     - ``reset_core``, ``reset_ctl``, ``reset_both``
   * - DR-08
     - Gate enables behind their own gate never open again; a line at an idle port meets a gated skid register; a
       gate closed in reset keeps its logic out of reset.
     - serious
     - Enable registers on the ungated branch, set by the port ``tvalid`` and pending work and forced on in reset;
       stream buffers on the ungated branch.
     - ``idle_burst``
   * - DR-09
     - Every free M7 track has a reserved neighbour, so a wide or double-spaced trunk wire there takes a reserved
       track; 0.064 um is not a legal M6 or M7 width.
     - serious
     - Trunk on M5 and M6 at legal widths with double spacing; M7 carries only minimum-width signals.
     - ``make check-layout`` on the routed database (runs route-1 and route-2: 1,969 of 5,906 M7 tracks free of
       metal, no signal above M7); sign-off ``drc`` (run route-1: no trunk marker, 14 V7 enclosure markers on the
       supply stacks at the north edge; run route-2, with 19 cuts in those stacks: no marker)
   * - DR-10
     - A divider on a balanced leaf brings ``clk_ctl`` sinks to about 545 ps against 420.
     - serious
     - The divider is clocked from the root net ahead of the hub buffer (from the trunk hub up to run
       route-8), its clock pin left out of the skew figure.
     - ``make clock-report`` at every corner (run route-2, with the divider on the trunk hub: 420.0 ps at SS, a
       fail at the limit; run route-16: 381.6 ps at SS and 248.9 ps at FF, a pass); run cts-stock-1 showed the
       fault with the stock tree
   * - DR-11
     - Root multiplexer, regional ICG and a fine ICG reach about 415 ps of insertion against 350; ungated
       handshake registers beside gated data registers sit about 70 ps apart.
     - serious
     - Budget of 150 ps to a regional gate, 35 ps through it and 165 ps below it; SLVT trunk allowed; every
       register of a stream buffer behind one gate level.
     - ``make clock-report`` and sign-off ``clocks`` (run route-16: insertion 389.9 ps and skew 85.7 ps at SS
       against 350 and 80 ps, both met at TT and FF, gate spread 2.9 ps, ``clk_core`` port registers up to
       29.4 ps from the mean against 47.05 ps); not met at SS
   * - DR-12
     - A path between regions loses the skew and the unshared-clock derate, about 760 ps of 870, and about 470 ps
       after a macro read.
     - minor
     - Budgets of 760 ps between regions and registered macro outputs.
     - placed timing report at SS (run place-1, setup -3 ps)
   * - DR-13
     - A facing pair of 64x256 macros puts 1,024 bits into one channel, and two stacked pairs are 93.6 um tall.
     - minor
     - Receive channel sized for 1,024 bits; edge bands checked in the floorplan.
     - global routing of routes 1 to 4: no overflow (route-2 at 22.9% use of M2 to M7)
   * - R-01
     - ``rank_out`` does not say which node a line came from, so chunks of two senders with the same rank and
       offsets mix.
     - serious
     - The header carries the source node from ``NODE_ID``, and ``rank_out_tuser`` carries it; lines of one source
       and rank are appended in arrival order.
     - ``rx_mix``
   * - R-02
     - An asynchronously asserted reset drops ``frag_in_tready`` and ``msg_out_tvalid`` inside the neighbours'
       setup window and changes the synchronous resets at any moment.
     - serious
     - Reset assertion is synchronized as well as release; handshake gates and synchronous resets come from that
       register, and ``clk_ctl`` runs until the control domain has taken its reset.
     - ``reset_core``, ``reset_ctl``, ``reset_both``; sign-off ``crossings``
   * - R-03
     - ``ctl_phase`` timed only against ``clk_ctl`` reaches the NIC at the second ``clk_core`` edge at SS and the
       first at FF, so the phase read from it depends on the part.
     - serious
     - ``ctl_phase`` is also constrained against ``clk_core``, 380 ps of outside delay at most, so its change is
       seen exactly one ``clk_core`` cycle after the launching edge.
     - sign-off ``timing`` in ``func`` at SS and FF on the routed layout of route-4, where no ``ctl_phase`` path is
       among the violating endpoints
   * - R-04
     - With halves fixed to groups by node parity, the even nodes in rotation put every message on one group,
       about 56% of the line rate.
     - serious
     - When both halves are free, the half in the group other than that of the most recently opened half opens.
     - ``order`` (``tx_even_nodes_pct``); cycle model load (b)
   * - R-05
     - A half freed only when its last line leaves the port stalls full-rate traffic to one node (16 payload lines
       in 21 cycles, 363 Gb/s at 48 contexts).
     - serious
     - A half is free once the builder has taken its header; new writes wait behind the flush's read pointer.
     - ``order`` (``tx_one_node_pct``); cycle model load (a)
   * - R-06
     - A write-queue backlog holds a closing half's line, and the half's eligibility with it, for about 14 cycles
       at an idle ``msg_out``.
     - serious
     - A closed half is eligible without waiting for the write queue; each flush read waits for its own line.
     - ``latency`` (``header_latency_cycles``); cycle model load (c)
