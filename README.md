# Alnus-AGG

Alnus-AGG is the all-to-all aggregation engine of a 2x400G AI-cluster NIC, one engine per port. On transmit it
coalesces 64-byte chunks from the node's eight local ranks into one message per remote node, with a header line
of per-rank slots. On receive it splits arriving messages back into per-rank lines. It is built in ASAP7 for
1.0625 GHz (941 ps) at the SS corner, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream ports, an
AXI4-Lite register file on the divided clock, full scan and a planned clock trunk with four regional gates. It is
implemented flat as one level, `alnus_agg`.

![Routed layout, run route-15](runs/route-15.png)

Routed layout of run route-15: macros grey, flops colored by the regional gate that clocks them (orange transmit
control, green bank group 0, teal bank group 1, purple receive, red ungated, blue `clk_ctl`).

## Targets and results

Release 1.4 is commit 608d179, which added the run record route-15. Route-15 is
`make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clone of commit 0011047. Its synthesis, floorplan,
placement and tree are the stages of route-14, which ran every stage of commit 163a219 from an empty build and
whose inputs to those stages are the same in content, so the stage stamps kept them; global routing, detailed
routing, the ECO, GDS, sign-off and the project's checks ran in route-15.

The design is not signed off. Route-15's sign-off run ended "SIGNOFF FAIL alnus_agg (not signed off): 24
passed; failed: clocks; open: slack, electrical". Setup, hold (`slack`), the slew of one pin (`electrical`),
and port skew and the clock pin slew of two pins at TT (`clocks`) miss, and every other class passes, IR drop
and the outline goal included. The clock report meets the gate spread and the divider path and misses
insertion and skew. Each miss stands in `signoff/pending` with its figure and cause. The release run (`signoff run signoff/alnus_agg.toml --release`) on route-15's database ended "SIGNOFF FAIL alnus_agg (not signed off): 25 passed; failed: slack, clocks, electrical", and its record check passed (24 of 24 items against `runs/signoff.csv`). The RTL was frozen at
commit 7b46680; the changes after it, with their reasons, are in the specification's section "RTL freeze".
Each figure names the run that made it (records in `runs/`); bench figures are from the sign-off run of
route-15.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, both modes, sign-off | no violation | -0.95 ps in `func` (1 endpoint, the enable of a fine gate copy), after the ECO's 115 threshold swaps | route-15 |
| hold at SS, TT and FF, both modes, sign-off | no violation | `func`: -13.1 ps at FF (27 endpoints, into the message output buffer); `scan_shift`: -41.4 ps at SS, -39.6 at TT, -41.1 at FF (13, 13 and 50 endpoints, AXI4-Lite inputs and `scan_in[2]` into the register file) | route-15 |
| transmit throughput, sustained workload | at least 85 lines per 100 cycles | 93.8 (92.7 at 24 contexts, 97.0 at 48) | bench `test=workload`, `make bench-sizes` |
| receive throughput, sustained workload | at least 85 lines per 100 cycles | 100.0 | bench `test=workload` |
| header latency at an idle `msg_out` | at most 9 cycles | 7 | bench `test=latency` |
| even nodes only, one node only | at least 85 lines per 100 cycles | 100.0, 100.0 | bench `test=order` |
| insertion delay to every `clk_core` sink, at SS | 350 ps | 458.2 ps (377.3 at TT, 337.0 at FF) | route-15, `make clock-report` |
| insertion through the divider, at SS | 420 ps | 401.8 ps (264.3 at FF): pass | route-15, `make clock-report` |
| skew across `clk_core` with macro clock pins | 80 ps | 146.1 ps at SS (131.2 at TT, 128.5 at FF) | route-15, `make clock-report` |
| spread of the trunk at the four regional gates | 20 ps | 10.9 ps at SS, 10.1 at TT, 9.9 at FF: pass | route-15, `make clock-report` |
| port registers from the mean arrival, clock pin slew, sign-off | 47 ps, 60 ps at TT | 52.3 ps at SS in `func` (109 of 3,184 port registers over); 60.088 ps on 2 clock pins at TT | route-15, sign-off `clocks` |
| signal slew, capacitance and fanout, sign-off | 320 ps | 1 pin over, 330.3 ps (a staging buffer data net) | route-15, sign-off `electrical` |
| idle standard-cell power over workload | at most 15% | 11.34% at TT on the routed SPEF (6.19 of 54.62 mW, clock 4.86 mW idle); macro power, an estimate from the abstract SRAM views, left out | route-15, `make idle-power` |
| static IR drop, sign-off | at most 3% per rail | 2.57% VDD (18.0 mV), 2.46% VSS (17.2 mV) (estimate: macro power from the specification on the abstract views) | route-15 |
| SLVT share of instances | at most 35% | 10.8% (9,572 of 88,503) | route-15, `make check-layout` |
| outline and utilization | 2.5:1, 54% at the start, die at most 57,154 um2 (frozen 378.0 x 151.2 um) | 378.0 x 151.2 um (57,154 um2), 55.7% placed, 61.4% routed | route-15, `make check-floorplan`, `make check-layout` |
| every third M7 track free, no signal above M7 | reserved across the block | 1,969 of 5,906 tracks free; none above M7 | route-15, `make check-layout` |
| routing and decks, sign-off | no violation | 0 router violations, no deck marker outside the stock classes, LVS by tracing passes | route-15 |
| RTL against netlist, sign-off | proved | passes | route-15, sign-off `rtl` |
| size | about 50,000 placed instances, 24 to 48 contexts | 61,257 cells in the synthesized netlist, 88,503 placed cells after the tree and repairs, at 32 contexts | route-15 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 (the survivors and their reasons are in the verification plan) | sign-off `mutants` at commit b39e5a8 |
| coverage | 90% of lines and branches | 99.5% and 99.5% | sign-off `coverage` at commit b39e5a8, in CI |
| scan shift through every chain | every chain | 16 chains of 1,401 to 1,403 flops, no wrong bit, on the routed netlist | route-15, `make scan-shift` |
| no unknown control output after reset | four-state run | none | route-15, `make four-state` |

Route-15's own checks ran after its sign-off run: `clock-report` failed (insertion and skew at SS), while
`check-layout`, `check-floorplan`, `scan-shift`, `four-state`, `idle-power`, `handoff`, `check-views` and
`risk-paths` passed. The hand-off timing models read the sequential libraries without the condition on the
ICG clock arcs, so that the `scan_shift` models carry arcs for the ports whose registers sit behind clock
gates. On route-15's views `make check-views` found a setup or hold arc on every clocked input and a
clock-to-output arc on every clocked output of each model (1,096 and 1,109 in each `scan_shift` model,
1,046 and 1,053 in each `func` model).

The clock nets are routed twice in global routing. After the first route, every clock driver is moved by one
gcell and back inside two incremental routes (`flow/clock_reroute.tcl`), so that the router takes every clock
net again once the signal nets have settled, and M5 and M6 keep a 10% routing reserve in place of the
platform's 25%. Record route-15 gives the cause and the figures.

### ECO with detailed routing, outside `make signoff`

`make eco-route` (setup, slew, functional hold and shift-mode hold repairs on the extracted parasitics, then
the whole block routed again from its global routes) and `make eco-route-final` are not part of
`make signoff` or CI. They were last run at commit 205a3df, on route-13's routed database (trial eco-2,
record eco-2), and were not run on route-15's layout.

The project's own scripts measure only what the sign-off command does not: insertion delay, skew and gate
spread (`make clock-report`, `make clock-table`), free M7 tracks, top layer, SLVT share, outline and
utilization (`make check-layout`, `make check-floorplan`), scan shift (`make scan-shift`), the idle ratio
(`make idle-power`), the four-state reset run (`make four-state`), the hand-off views (`make check-views`) and
the risk paths (`make risk-paths`). Each check has a `-bad` target that must fail; `idle-power-bad`,
`clock-report-bad`, `check-layout-bad` and `scan-shift-bad` were seen to fail on the databases of run route-2,
`check-views-bad` and `risk-paths-bad` on route-4's, `shift-hold-bad` on route-8's tree database and
`eco-bad` on route-5's routed database, and CI runs the floorplan, placement and four-state ones. CI also
feeds the ECO stage's slew report reader a report of OpenSTA's form and four damaged ones, on each of which it
must stop (`tests/cases/eco_slew_report_test.tcl`; both mutants of the reader, without its line check or its
count check, fail that test). The flow's
shift hold and ECO stages check their own results as well (functional setup held, every swap in place, every
net still wired) and stop the flow when a check fails.
No check of the sign-off command is open as a fault of the command itself.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and
Python 3 with its Tcl interface (tkinter), through which `make check-views` reads the constraints.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after a check of the tools |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks (the goals, whose outline figure needs a layout, are judged by the full run); the flow through global placement with the floorplan, macro and supply checks; `signoff --early` on that database; the scan shift and four-state checks; and the floorplan, placement and four-state checks on their bad inputs, which must fail. It took 27 minutes on 8 threads at commit 1e4baa7, and 34 at 52d8073, 33 at e1f9daa, 32 at 091d98d, 33 at 2de3ff3 and 38 at 95ef417, each on 4 threads beside flow runs or a sign-off run, 37 at 7c17917 on 4 threads, 61 at 688d3ef on 4 threads beside a flow run, 54 at 205a3df on 4 threads beside route-13, 61 at c194412 on 4 threads beside a sign-off run, 34 at 163a219 on 4 threads beside route-14, 40 at a713d67 on 4 threads, 43 at 46bff4d on 4 threads beside route-15, and 48 at af537b4 on 4 threads beside a release run |
| `make bench-sizes` | the bench at 24 and 48 contexts |
| `make idle-power` | the idle power ratio on a gate-level netlist |
| `make handoff`, `make check-views` | the hand-off views from the routed database (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC, scan chain table) and their read-back check; `check-views-bad` must fail |
| `make risk-paths` | the close loop and the regional gate enables timed at SS and FF on a routed database; `risk-paths-bad` must fail |
| `make clock-table` | arrival at each level of the clock tree, branch by branch |
| `make ir-estimate` | a design-time static IR estimate on a placed database, with a breakdown by layer (not a sign-off figure) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, each restarting from the stage whose inputs changed; `cts` ends with the hold repair in scan shift, `eco` is the setup repair by threshold swaps on the routed database |
| `make shift-hold-bad`, `make eco-bad` | the shift hold stage without its protection of functional setup paths, and the routed-database repair with sizing allowed; both must fail |
| `make signoff` | the whole flow to GDS (every stage from a clean checkout; with a kept `build/`, only the stages whose inputs changed in content), then the full sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |

`build/` holds every generated file and is not committed.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocks, resets, floorplan and budgets
- `doc/interface.rst`: ports, message format, registers and the outcome of colliding requests
- `doc/cycle_model.rst`: the transmit staging cycle model that set the write queue depth
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding
- `doc/verification.rst`: the bench, its runs, and the mutants that survive with their reasons
- `doc/integration.rst`: what the NIC needs to place, clock, reset and time the macro
- `doc/release_notes.rst`: what release 1.3 contains and what is open
- `runs/`: the table of runs and a record of each run that decided something
