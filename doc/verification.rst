Alnus-AGG verification
======================

The top-level bench ``tb/alnus_agg_tb.sv`` drives all four streams and the AXI4-Lite port of ``alnus_agg`` and
checks every output against the transaction-level reference model ``model/alnus_agg_model.sv``. Both were
written from the interface document, by an author other than the RTL's. The model predicts, for each node, every
header and payload line of every message from the order of the lines to that node, every ``rank_out`` line in
order, and the registers, ``STATUS`` bits and counters. Messages of different nodes are compared per node,
because their order is free. The bench runs under Verilator as the sign-off command builds it, with a watchdog
in every run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
     - figures
   * - ``workload``
     - the sustained workload of the interface, both directions, sinks always ready; gives the activity for power
     - ``tx_line_pct``, ``rx_line_pct``, ``workload_start_ns``, ``workload_end_ns``
   * - ``idle``
     - traffic, then every rank's last fragment with ``phase_last``, then a long window with clocks running in
       which no output but ``ctl_phase`` moves
     - ``idle_start_ns``, ``idle_end_ns``
   * - ``latency``
     - closing fragments at an idle ``msg_out``, after a write-queue backlog in one group and after a long idle
     - ``header_latency_cycles``
   * - ``reset_core``
     - the core reset alone in mid-traffic, also while waiting halves sit at both flush queue heads, and a transfer
       in the first cycle after it ends
     -
   * - ``reset_ctl``
     - the control reset alone in mid-traffic and in mid-transaction, ``ctl_phase`` continuity, an access in the
       first cycle after it
     -
   * - ``reset_both``
     - both resets at their minimum lengths, alone and together, from a random state, with the assertion in each
       ``clk_core`` cycle of an AXI4-Lite transfer
     -
   * - ``order``
     - per-node order under a load that favours one group, every node in both half orders, fragments crossing a
       half boundary while the other half is queued, even nodes only, one node only
     - ``tx_even_nodes_pct``, ``tx_one_node_pct``
   * - ``reuse``
     - every half reused with another rank set, and flush queues whose heads wait for halves in the other queue
     -
   * - ``rx_mix``
     - alternating long and short messages, ``rank_out`` stalls, several sources with equal ranks and offsets,
       malformed messages
     -
   * - ``regs``
     - register access, byte strobes, ``SLVERR``, counters, requests that meet, age closes, node range errors;
       halves under ``AGE_LIMIT`` 254 and 255 and a half left open for 4,491 cycles with age closes off before a
       limit of 100 is written, each closed within its window by a deadline
     -
   * - ``idle_burst``
     - a one-line ``phase_last`` fragment as the first line after a long idle, traffic in the first cycle after a
       reset, and ``ctl_phase`` on ``clk_scan`` with ``scan_mode`` high
     -
   * - ``random``
     - random backpressure on both outputs and random gaps on both inputs
     -

Results
-------

The figures below are from ``signoff run signoff/alnus_agg.toml --only lock,design,bench,coverage,mutants`` at
commit 8c9f3e4.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - ``tx_line_pct``
     - at least 85
     - 93.8
   * - ``rx_line_pct``
     - at least 85
     - 100.0
   * - ``header_latency_cycles``
     - at most 9
     - 7
   * - ``tx_even_nodes_pct``, ``tx_one_node_pct``
     - at least 85
     - 100.0, 100.0
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20
   * - line and branch coverage
     - 90%
     - 99.5% and 99.5%

Four mutants survive. The first three were simulated beside the unmutated RTL in all twelve runs, with three
seeds and initial states, and every output port was identical in every cycle. That supports the reasons below,
but no proof was run. The fourth was not simulated that way.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason no port shows it
   * - receive regional gate enable stuck at 1
     - The splitter is then clocked while idle, but no write or read is enabled, the registers that reload are
       used only with their valid bits, which stay low, and the macros get no chip enable. Only power changes.
   * - header store read clock inverted
     - Read enable and address come from transmit-control registers and every write is at a rising edge, so a read
       at the falling edge inside the select cycle returns the same row as one at the next rising edge. Only the
       read timing moves, which a zero-delay simulation cannot show.
   * - reset lost on one context's waiting flags
     - A waiting flag is read only while its half is a valid flush queue head, every close rewrites it, and the
       core reset empties both queues, so a flag left set is always rewritten before it is read.
   * - overdue flag ignored in the transmit control gate request (``any_young`` follows every filling half)
     - The gate then stays open while an overdue half fills with age closes off, and the age scanner keeps
       turning. A half still closes at its next age check after a limit is written, within the same
       ``CONTEXTS + 8`` cycles, only at another point of the scan. The interface leaves that point free, so
       no test of its rules can tell the two apart, and only power changes.

The bench at 24 and 48 contexts, the scan shift simulation, the four-state reset check and the idle power ratio
are the project's own scripts, described with their results in the runs that used them.
