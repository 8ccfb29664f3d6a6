# Alnus-AGG

Alnus-AGG is the all-to-all aggregation engine of a 2x400G AI-cluster NIC, one engine per port. On transmit it
coalesces 64-byte chunks from the node's eight local ranks into one message per remote node, with a header line
of per-rank slots. On receive it splits arriving messages back into per-rank lines. It is built in ASAP7 for
1.0625 GHz (941 ps) at the SS corner, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream ports, an
AXI4-Lite register file on the divided clock, full scan and a planned clock trunk with four regional gates. It is
implemented flat as one level, `alnus_agg`.

![Routed layout, run route-4](runs/route-4.png)

Routed layout of run route-4: macros grey, flops colored by the regional gate that clocks them (orange transmit
control, green bank group 0, teal bank group 1, purple receive, red ungated, blue `clk_ctl`).

## Targets and results

The design is not signed off. It is routed to GDS with no router or deck violation, and the latest full
sign-off run in both modes (route-4) ends SIGNOFF OPEN: setup at SS, hold, slew, clock port skew and clock pin
slew, IR drop and the RTL comparison miss, and each miss stands in `signoff/pending` with its figure and run.
The clock report misses insertion and skew. The RTL is frozen at commit 7b46680 (specification,
section "RTL freeze"); from there on an RTL change needs a reason from a report, a review finding or a failing
test. Each figure names the run that made it (records in `runs/`); bench figures are from the sign-off run of
route-4.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, both modes, sign-off | no violation | -28.8 ps in `func` (16 endpoints, into a staging macro's write data) | route-4 |
| hold at SS, TT and FF, both modes, sign-off | no violation | `func`: met at SS and TT, -7.5 ps at FF (24 endpoints); `scan_shift`: -82.8 ps at FF (167 endpoints) | route-4 |
| transmit throughput, sustained workload | at least 85 lines per 100 cycles | 93.8 (92.7 at 24 contexts, 97.0 at 48) | bench `test=workload`, `make bench-sizes` |
| receive throughput, sustained workload | at least 85 lines per 100 cycles | 100.0 | bench `test=workload` |
| header latency at an idle `msg_out` | at most 9 cycles | 7 | bench `test=latency` |
| even nodes only, one node only | at least 85 lines per 100 cycles | 100.0, 100.0 | bench `test=order` |
| insertion delay to every `clk_core` sink, at SS | 350 ps | 499.6 ps | route-4, `make clock-report` |
| insertion through the divider, at SS | 420 ps | 423.7 ps | route-4, `make clock-report` |
| skew across `clk_core` with macro clock pins | 80 ps | 137.0 ps at SS | route-4, `make clock-report` |
| spread of the trunk at the four regional gates | 20 ps | 12.7 ps at SS, 10.7 at FF | route-4, `make clock-report` |
| port registers from the mean arrival, sign-off | 47 ps | 66.3 ps (191 of 3,184) | route-4 |
| clock pin slew at TT, sign-off | 60 ps | 68.5 ps (67 of 21,281 pins) | route-4 |
| signal slew, sign-off | 320 ps | 461 ps at SS (422 pins) | route-4 |
| idle standard-cell power over workload | at most 15% | 10.37% (TT, routed SPEF; macro power, an estimate from the abstract SRAM views, left out) | route-3, `make idle-power` |
| static IR drop, sign-off | at most 3% per rail | 7.51% VDD, 7.34% VSS (estimate: macro power from the specification) | route-4 |
| SLVT share of instances | at most 35% | 9.4% (7,667 of 81,526) | route-4, `make check-layout` |
| outline and utilization | 2.5:1, 54% at the start | die 378.0 x 151.2 um, core 373.68 x 146.88 um (54,886 um2), 54.7% placed, 59.8% routed | route-2 and route-4, `make check-floorplan`, `make check-layout` |
| every third M7 track free, no signal above M7 | reserved across the block | 1,969 of 5,906 tracks free; none above M7 | route-4, `make check-layout` |
| routing and decks, sign-off | no violation | 0 router violations, 0 deck markers, LVS by tracing passes | route-4 |
| size | about 50,000 placed instances, 24 to 48 contexts | 53,708 logic cells in the synthesized netlist, 81,526 placed cells after the tree and repair (sign-off's counts), at 32 contexts | route-4 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.5% and 99.5% | sign-off `coverage`, in CI |
| scan shift through every chain | every chain | 16 chains of 1,328 or 1,329 flops, no wrong bit, on the routed netlist | route-2, route-3 and route-4, `make scan-shift` |
| no unknown control output after reset | four-state run | none | `make four-state` |

`make signoff` last ran on commit 1e4baa7, from a clean clone, as run route-2: it failed, because the sign-off
run and `make clock-report` failed; `check-layout`, `check-floorplan`, `scan-shift`, `four-state` and
`idle-power` passed. Synthesis to GDS took 68 minutes on twelve threads, the sign-off run 27 and the own checks
about 25. Run route-3 is the flow of the current scripts from the clock tree on (repeaters on long clock wires,
scan enable repair at global routing), run on the placed database of route-2: the stages up to placement are
the same as at 1e4baa7. A denser supply grid was tried and taken back (run record route-3).
Run route-4 adds the hold repair on global-route parasitics (commit 85e7554) on the tree database of route-3:
1,037 hold buffers in 25 minutes took the hold estimate at global routing from -54.9 to +7.0 ps. Runs route-3
and route-4 use the current scripts, but each restarted from the database of the run before it, so no single
`make signoff` has produced them yet.

The project's own scripts measure only what the sign-off command does not: insertion delay, skew and gate
spread (`make clock-report`), free M7 tracks, top layer, SLVT share, outline and utilization
(`make check-layout`, `make check-floorplan`), scan shift (`make scan-shift`), the idle ratio
(`make idle-power`) and the four-state reset run (`make four-state`). Each has a `-bad` target that must fail; `idle-power-bad`, `clock-report-bad`, `check-layout-bad` and
`scan-shift-bad` were seen to fail on the databases of run route-2, and CI runs the floorplan, placement and
four-state ones.
No check of the sign-off command is open as a fault of the command itself.

### Changes after route-4

The figures above are those of route-4. Since then the flow and the RTL changed, and their full run from a
clean checkout (route-5, commit 72f0c91) is in progress; until it ends, the figures below are estimates from
trial runs on placed or tree databases, not sign-off results.

| change | estimate | run |
|---|---|---|
| tree below the gates built by script (cluster and region buffers, repeated feed lines), shift clock of `clk_ctl` delayed like the divider | insertion 422.5 ps at SS, skew 75.2 ps, 411.7 ps through the divider, on the placement estimate (route-4's tree: 453 ps in the same estimate) | tree trial T4, `make clock-report`, record tree-1 |
| staging write data from one register copy per macro (RTL change after freeze) | worst setup slack at the macros' write data 543 ps on the placed database, against 182 ps for route-4 | synthesis trial, own timing script |
| synthesis keeps register names and don't-care values | `rtl` proves all 22,383 registers and 2,460 macro inputs | sign-off `rtl` on the trial build |
| supply grid: M6 under M8, M7 on its tracks, grids over the register files | 18.1 mV VDD, 10.7 mV VSS against 21 (52.7 mV for the old grid) | `make ir-estimate` on route-2's placement |
| scan enables of gate copies buffered, `scan_mode` repaired, slew repair at global route aimed at 80% of the limit | not yet measured | |

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after a check of the tools |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks (the goals, whose outline figure needs a layout, are judged by the full run); the flow through global placement with the floorplan, macro and supply checks; `signoff --early` on that database; the scan shift and four-state checks; and the floorplan, placement and four-state checks on their bad inputs, which must fail. It took 27 minutes on 8 threads at commit 1e4baa7, and 38 at 72f0c91 on 4 threads beside a full flow run |
| `make bench-sizes` | the bench at 24 and 48 contexts |
| `make idle-power` | the idle power ratio on a gate-level netlist |
| `make handoff`, `make check-views` | the hand-off views from the routed database (GDS, LEF, Liberty per corner and mode, netlists, SPEF, SDC, scan chain table) and their read-back check; `check-views-bad` must fail |
| `make risk-paths` | the close loop and the regional gate enables timed at SS and FF on a routed database; `risk-paths-bad` must fail |
| `make clock-table` | arrival at each level of the clock tree, branch by branch |
| `make ir-estimate` | a design-time static IR estimate on a placed database, with a breakdown by layer (not a sign-off figure) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, each restarting from the stage whose inputs changed |
| `make signoff` | the whole flow from a clean checkout to GDS, then the full sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |

`build/` holds every generated file and is not committed.

## Documents

- `doc/specification.rst`: the design, its pipeline, clocks, resets, floorplan and budgets
- `doc/interface.rst`: ports, message format, registers and the outcome of colliding requests
- `doc/cycle_model.rst`: the transmit staging cycle model that set the write queue depth
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding
- `doc/verification.rst`: the bench, its runs, and the mutants that survive with their reasons
- `doc/integration.rst`: what the NIC needs to place, clock, reset and time the macro
- `doc/release_notes.rst`: what release 1.0 contains and what is open
- `runs/`: the table of runs and a record of each run that decided something
