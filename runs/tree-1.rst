tree-1: where the insertion delay of route-4 goes, and the tree below the gates
===============================================================================

Route-4 missed the insertion limit by 150 ps (499.6 ps at SS against 350) and the skew limit by 57 ps. The
arrival at each point of its tree was read with ``scripts/clock_table.tcl`` on the routed database and
sign-off's extracted parasitics, one corner a session, in mode ``func``.

Trunk
-----

.. list-table:: arrival in ps, route-4, SPEF
   :header-rows: 1

   * - point
     - SS
     - FF
   * - ``clk_core`` pin, input buffer output
     - 22.7
     - 13.5
   * - root multiplexer output
     - 58.5
     - 38.4
   * - hub buffer output
     - 88.7
     - 56.6
   * - arm repeater outputs (four arms)
     - 132.9 to 143.5
     - 85.5 to 94.3
   * - regional gate inputs
     - 141.4 to 154.1
     - 94.5 to 105.2
   * - regional gate outputs
     - 157.2 to 170.7
     - 104.5 to 115.7
   * - ungated buffer output (after a 25 ps balance buffer the builder put on its input)
     - 131.3
     - 84.5
   * - divider naming buffer output
     - 192.8
     - 117.2

The trunk meets its budget of the specification (150 ps from the pin to a regional gate, 35 ps through it): the
gates' inputs see 141 to 154 ps at SS and the gates take 16 ps. The gate spread was 12.7 ps.

Below the gates
---------------

.. list-table:: sinks and their arrival in ps, route-4, SPEF
   :header-rows: 1

   * - branch
     - registers
     - bounding box of the sinks (um)
     - SS
     - FF
   * - ``u_cg_tx_control``
     - 3,916
     - 2 to 186 x 5 to 148
     - 376.4 to 479.3
     - 260.2 to 336.8
   * - ``u_cg_bank0``
     - 4,732 and 4 macros
     - 86 to 170 x 18 to 122
     - 379.7 to 452.9
     - 255.7 to 313.9
   * - ``u_cg_bank1``
     - 4,732 and 4 macros
     - 100 to 264 x 23 to 124
     - 369.6 to 445.3
     - 254.3 to 320.1
   * - ``u_cg_rx``
     - 855 and 4 macros
     - 257 to 362 x 5 to 131
     - 362.6 to 423.0
     - 244.7 to 289.2
   * - ungated
     - 6,951
     - 2 to 364 x 2 to 148
     - 378.2 to 499.6
     - 254.0 to 355.1
   * - ``clk_ctl``
     - 94
     - 2 to 20 x 69 to 85
     - 407.9 to 423.7
     - 260.0 to 271.0

The part below the gates took 210 to 330 ps at SS against a budget of 165. The latest sink of all
(``u_msg_out_buffer.body_data[42]``, ungated) shows why:

::

     7   41.3   29.3   30.2   88.7 ^ clock_hub_buffer/Y (BUFx16f_ASAP7_75t_SL)
     1    3.1   10.6   25.1  113.8 ^ delaybuf_23_clk_core/Y (BUFx16f_ASAP7_75t_SL)
     1   11.0   16.8   17.5  131.3 ^ clock_ungated_buffer/Y (BUFx12f_ASAP7_75t_SL)
     2   23.2   24.0   29.5  160.8 ^ clkbuf_0_clock_tap_ungated/Y (BUFx16f_ASAP7_75t_SL)
     1   19.0   18.1   26.8  187.6 ^ clkbuf_1_0_0_clock_tap_ungated/Y (BUFx16f_ASAP7_75t_SL)
     2   25.5   26.5   49.3  236.9 ^ clkbuf_1_0_1_clock_tap_ungated/Y (BUFx16f_ASAP7_75t_SL)
     2   27.3   28.4   47.3  284.2 ^ clkbuf_2_0_0_clock_tap_ungated/Y (BUFx16f_ASAP7_75t_SL)
     8   52.3   38.9   47.7  331.9 ^ clkbuf_3_0_0_clock_tap_ungated/Y (BUFx16f_ASAP7_75t_SL)
     1    6.8   18.0   66.9  398.8 ^ clock_repeater_812779/Y (BUFx12f_ASAP7_75t_SL)
     2    5.6   11.2   20.3  419.1 ^ clock_repeater_712778/Y (BUFx12f_ASAP7_75t_SL)
     7   24.0   24.9   24.3  443.5 ^ clkbuf_leaf_52_clock_tap_ungated/Y (BUFx16f_ASAP7_75t_SL)
    27   21.6   80.9   52.1  495.5 ^ u_msg_out_buffer.g_body_gate[0].u_body_gate.u_icg_copy_5/GCLK (ICGx3_ASAP7_75t_SL)
                81.4    4.1  499.6 ^ u_msg_out_buffer.body_data[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The sink lies about 110 um from the hub, yet its path has eight levels below the ungated buffer. The builder
spans one H-tree over all 6,951 ungated sinks, whose box is the whole die, so its upper levels run out to the
die's far quarters and back, each a 47 to 67 ps stage dominated by wire. The gate copy at the end drives 27
registers with an ICGx3, which takes 52 ps and leaves 81 ps of slew. The gated branches show the same pattern
with five to eight levels, and the transmit control gate's sinks reach from the north-west corner to the south
middle, because the bank groups' write queue registers fill the transmit column between the groups. The
builder then balances every branch to the slowest one with single delay buffers on the arms (two to five per
arm, moved below the gates), and the skew balance after it raises the early leaves (1,905 delay buffers), so the
whole tree ends near the slowest branch. Through the divider the path was 423.7 ps because the clk_ctl
multiplexer stood beside the register file, 200 um from the divider at the hub: the builder had moved it there
from the place that the trunk script gave it, and the divider's output then ran that distance on one net.

Redesign and trial tree runs
----------------------------

Each trial ran the tree step alone (``make step STEP_NAMES=cts``, six threads) on a placed database, and was
read with the clock table on the placement estimate (clock wires on M5 and M6). In that estimate route-4's tree
reads 381 to 453 ps at SS (its extracted figure is about 10% higher).

.. list-table:: clk_core sinks at SS, placement estimate, ps
   :header-rows: 1

   * - trial
     - change
     - gated branches, latest
     - ungated, latest
     - clk_ctl, latest
   * - route-4 tree
     - builder's trees below the gates
     - 426.0 to 452.7
     - 425.1
     - 439.6
   * - T1
     - one sub-tap per compact group of leaf drivers, each fed from the branch root by its own repeater line;
       the builder builds below the sub-taps
     - 425.6 to 431.3
     - 499.0
     - 426.5
   * - T2
     - cluster buffers (10 leaf drivers within 25 um) and region buffers (within 100 um) built by script, one
       feed line a region; the builder builds only clk_ctl
     - 353.7 to 399.3
     - 381.0
     - 568.5
   * - T3
     - as T2, with clk_ctl on the same scheme, on the netlist of commit 6c646cd (registered staging head)
     - 329.8 to 401.8
     - 376.0
     - 496.8

T1 was worse: 124 sub-taps put 48 head buffers on the ungated buffer's output, which then arrived 40 ps later
(170.7 ps), and the builder still stacked two to five levels below each sub-tap. T2 took the builder out of the
gated and ungated branches and cut their latest sinks by 50 to 70 ps, but the builder moved the clk_ctl
multiplexer to the register file again, and once the script put it back its output crossed the die unbuffered.
In T3 the builder had no net left, so it left the clocks ideal; the skew balance then read arrivals about
100 ps early, set its target at 298 ps, and added four delay buffers at the clk_ctl root. The tree of commit
d442b26 reads the constraints with the tree marked built before the balance, feeds the regions over BUFx16f
repeaters every 70 um, and puts the clk_ctl multiplexer back beside the hub after the builder.

What is still over
------------------

The latest sinks of T3 lie 220 to 230 ps below their gate outputs against the budget of 165: a head buffer, two
to three feed repeaters, the region and cluster buffers, the gate copy and the balance buffers. The transmit
control gate's sinks still span 188 um, because its registers are placed among the bank groups' write queues.
A bounded region for them, or moving those registers onto the branch that fits their place, needs a new
placement and was not tried in this run.
