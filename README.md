# Alnus-AGG

Alnus-AGG is the all-to-all aggregation engine of a 2x400G AI-cluster NIC, one engine per port. On transmit it
coalesces 64-byte chunks from the node's eight local ranks into one message per remote node, with a header line
of per-rank slots. On receive it splits arriving messages back into per-rank lines. It is built in ASAP7 for
1.0625 GHz (941 ps) at the SS corner, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream ports, an
AXI4-Lite register file on the divided clock, full scan and a planned clock trunk with four regional gates. It is
implemented flat as one level, `alnus_agg`.

![Routed layout, run route-16](runs/route-16.png)

Routed layout of run route-16: macros grey, flops colored by the regional gate that clocks them (orange transmit
control, green bank group 0, teal bank group 1, purple receive, red ungated, blue `clk_ctl`).

## Targets and results

Release 1.5 is commit 1ee6aae, which added the run record route-16. Route-16 is
`make signoff NUM_CORES=11 SIGNOFF_ARGS=--record` in a fresh clone of commit b57b8a1 with an empty `build/`,
so every stage from synthesis to the project's checks ran in it.

The design is not signed off. Route-16's sign-off run ended "SIGNOFF FAIL alnus_agg (not signed off): 24
passed; failed: clocks, electrical; open: slack". `clocks` and `electrical` failed only because their rows in
`signoff/pending` had nothing left to cover (every port skew, clock pin slew, signal slew and capacitance item
passed), and the rows were then removed. Setup and hold (`slack`) miss, and every other class passes, IR drop
and the outline goal included. The clock report meets the gate spread and the divider path and misses
insertion and skew at SS. Each miss stands in `signoff/pending` with its figure and cause. The release run (`signoff run signoff/alnus_agg.toml --release -j 10`, with its own output folder) on
route-16's database and this release's `signoff/pending` ended "SIGNOFF FAIL alnus_agg (not signed off): 27
passed; failed: slack", and its record check passed (24 of 24 items against `runs/signoff.csv`).
The RTL was frozen at commit 7b46680; the changes after it, with their reasons, are in the specification's section "RTL
freeze". Each figure names the run that made it (records in `runs/`); bench figures are from the sign-off run
of route-16.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, both modes, sign-off | no violation | -6.7 ps in `func` (2 endpoints, the worst at the enable of a fine gate copy, from the classifier's `line_rank`), after the ECO's 88 threshold swaps | route-16 |
| hold at SS, TT and FF, both modes, sign-off | no violation | `func`: -11.9 ps at FF (89 endpoints, worst into the write data of a receive ring macro); `scan_shift`: -38.7 ps at SS, -39.2 at TT, -39.5 at FF (12, 12 and 112 endpoints, `scan_in[1]` and AXI4-Lite inputs into the register file) | route-16 |
| transmit throughput, sustained workload | at least 85 lines per 100 cycles | 93.8 (92.7 at 24 contexts, 97.0 at 48) | bench `test=workload`, `make bench-sizes` |
| receive throughput, sustained workload | at least 85 lines per 100 cycles | 100.0 | bench `test=workload` |
| header latency at an idle `msg_out` | at most 9 cycles | 7 | bench `test=latency` |
| even nodes only, one node only | at least 85 lines per 100 cycles | 100.0, 100.0 | bench `test=order` |
| insertion delay to every `clk_core` sink, at SS | 350 ps | 389.9 ps (306.1 at TT, 262.4 at FF) | route-16, `make clock-report` |
| insertion through the divider, at SS | 420 ps | 381.6 ps (248.9 at FF): pass | route-16, `make clock-report` |
| skew across `clk_core` with macro clock pins | 80 ps | 85.7 ps at SS (68.1 at TT, 59.4 at FF) | route-16, `make clock-report` |
| spread of the trunk at the four regional gates | 20 ps | 2.9 ps at SS, 2.0 at TT, 1.9 at FF: pass | route-16, `make clock-report` |
| port registers from the mean arrival, clock pin slew, sign-off | 47 ps, 60 ps at TT | 29.4 ps at SS in `func` (0 of 3,184 port registers over); 43.9 ps at TT: pass | route-16, sign-off `clocks` |
| signal slew, capacitance and fanout, sign-off | 320 ps | 0 pins over, worst 307.4 ps: pass | route-16, sign-off `electrical` |
| idle standard-cell power over workload | at most 15% | 10.95% at TT on the routed SPEF (5.77 of 52.68 mW, clock 4.44 mW idle); macro power, an estimate from the abstract SRAM views, left out | route-16, `make idle-power` |
| static IR drop, sign-off | at most 3% per rail | 2.57% VDD (18.0 mV), 2.33% VSS (16.3 mV) (estimate: macro power from the specification on the abstract views) | route-16 |
| SLVT share of instances | at most 35% | 10.4% (8,990 of 86,671) | route-16, `make check-layout` |
| outline and utilization | 2.5:1, 54% at the start, die at most 57,154 um2 (frozen 378.0 x 151.2 um) | 378.0 x 151.2 um (57,154 um2), 55.7% placed, 61.0% routed | route-16, `make check-floorplan`, `make check-layout` |
| every third M7 track free, no signal above M7 | reserved across the block | 1,969 of 5,906 tracks free; none above M7 | route-16, `make check-layout` |
| routing and decks, sign-off | no violation | 0 router violations, no deck marker outside the stock classes, LVS by tracing passes | route-16 |
| RTL against netlist, sign-off | proved | passes | route-16, sign-off `rtl` |
| size | about 50,000 placed instances, 24 to 48 contexts | 61,257 cells in the synthesized netlist, 86,671 placed cells after the tree and repairs, at 32 contexts | route-16 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 (the survivors and their reasons are in the verification plan) | route-16, sign-off `mutants` |
| coverage | 90% of lines and branches | 99.5% and 99.5% | route-16, sign-off `coverage`, and in CI |
| scan shift through every chain | every chain | 16 chains of 1,401 to 1,403 flops, no wrong bit, on the routed netlist | route-16, `make scan-shift` |
| no unknown control output after reset | four-state run | none | route-16, `make four-state` |

Route-16's own checks ran after its sign-off run: `clock-report` failed (insertion and skew at SS), while
`check-layout`, `check-floorplan`, `scan-shift`, `four-state`, `idle-power`, `handoff`, `check-views` and
`risk-paths` passed. The hand-off timing models read the sequential
libraries without the condition on the ICG clock arcs, so that the `scan_shift` models carry arcs for the
ports whose registers sit behind clock gates. On route-16's views `make check-views` found a setup or
hold arc on every clocked input and a clock-to-output arc on every clocked output of each model (1,096 and
1,109 in each `scan_shift` model, 1,046 and 1,053 in each `func` model).

Below each regional gate and the ungated buffer, feed lines carry the clock to the region buffers. Each line's
repeaters are placed along the straight line from the branch root to the line's end, so the lines leave the
trunk's band at once and cross the staging macros at their own heights. The clock nets are routed twice in
global routing: after the first route, every clock driver is moved by one gcell and back inside two
incremental routes (`flow/clock_reroute.tcl`), so that the router takes every clock net again once the signal
nets have settled, and M5 and M6 keep a 10% routing reserve in place of the platform's 25%. Records route-15
and route-16 give the causes and the figures.

### ECO with detailed routing, outside `make signoff`

`make eco-route` (setup, slew, functional hold and shift-mode hold repairs on the extracted parasitics, then
the whole block routed again from its global routes) and `make eco-route-final` are not part of
`make signoff` or CI. They were last run at commit b57b8a1, on route-16's routed database (trial eco-3, record
eco-3): hold was met but for 0.4 ps at one endpoint, while the whole detailed route left 31 pins over the slew
limit and setup at -59.3 ps, so the ECO is not in the release.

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
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks (the goals, whose outline figure needs a layout, are judged by the full run); the flow through global placement with the floorplan, macro and supply checks; `signoff --early` on that database; the scan shift and four-state checks; and the floorplan, placement and four-state checks on their bad inputs, which must fail. It took 27 minutes on 8 threads at commit 1e4baa7, and 34 at 52d8073, 33 at e1f9daa, 32 at 091d98d, 33 at 2de3ff3 and 38 at 95ef417, each on 4 threads beside flow runs or a sign-off run, 37 at 7c17917 on 4 threads, 61 at 688d3ef on 4 threads beside a flow run, 54 at 205a3df on 4 threads beside route-13, 61 at c194412 on 4 threads beside a sign-off run, 34 at 163a219 on 4 threads beside route-14, 40 at a713d67 on 4 threads, 43 at 46bff4d on 4 threads beside route-15, 48 at af537b4 on 4 threads beside a release run, 38 at b57b8a1 on 4 threads beside route-16, and 29 at 012ff3c on 8 threads beside an ECO trial |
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
- `doc/release_notes.rst`: what release 1.5 contains and what is open
- `runs/`: the table of runs and a record of each run that decided something
