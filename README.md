# Alnus-AGG

Alnus-AGG is the all-to-all aggregation engine of a 2x400G AI-cluster NIC, one engine per port. On transmit it
coalesces 64-byte chunks from the node's eight local ranks into one message per remote node, with a header line
of per-rank slots. On receive it splits arriving messages back into per-rank lines. It is built in ASAP7 for
1.0625 GHz (941 ps) at the SS corner, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream ports, an
AXI4-Lite register file on the divided clock, full scan and a planned clock trunk with four regional gates. It is
implemented flat as one level, `alnus_agg`.

![Routed layout, run route-9](runs/route-9.png)

Routed layout of run route-9: macros grey, flops colored by the regional gate that clocks them (orange transmit
control, green bank group 0, teal bank group 1, purple receive, red ungated, blue `clk_ctl`).

## Targets and results

Release 1.2 is commit 6f6fca8, which added the run record route-10. Route-10 is
`make signoff NUM_CORES=10 SIGNOFF_ARGS=--record` in a fresh clone of commit 95ef417 with an empty `build/`,
run once from synthesis to the project's own checks; the commits after 95ef417 that the release includes
change documents and records only. It rebuilt route-9's final database byte for byte, so the picture above,
taken of route-9, is route-10's too. Release 1.1 (commit 2de3ff3) was the same database, released from route-9,
which had been resumed after a fix of the tree stage; release 1.0 was commit eff1366, from route-8's database.

The design is not signed off. Route-10's sign-off run passed 25 checks and ended
"SIGNOFF OPEN alnus_agg (not signed off): 25 passed; open: slack, electrical": setup, hold (`slack`) and the
slew of 26 scan-enable pins (`electrical`) stay open, and every other class passes, IR drop, port skew and
the outline goal included. The clock report meets the divider path and the gate spread, and misses
insertion and skew at SS. The RTL was frozen at commit 7b46680; the changes after it, with their reasons, are in
the specification's section "RTL freeze". Each figure names the run that made it (records in `runs/`); bench
figures are from the sign-off run of route-10.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, both modes, sign-off | no violation | -38.9 ps in `func` (17 endpoints, enables of fine gate copies), after the ECO's 84 threshold swaps; -37.5 ps in route-8 | route-10 |
| hold at SS, TT and FF, both modes, sign-off | no violation | `func`: -1.4 ps at FF (2 endpoints); `scan_shift`: -11.7 ps at SS, -17.3 ps at FF (18 and 24 endpoints, AXI4-Lite inputs and `scan_in[1]` into the register file); -93.4 ps in route-8 | route-10 |
| transmit throughput, sustained workload | at least 85 lines per 100 cycles | 93.8 (92.7 at 24 contexts, 97.0 at 48) | bench `test=workload`, `make bench-sizes` |
| receive throughput, sustained workload | at least 85 lines per 100 cycles | 100.0 | bench `test=workload` |
| header latency at an idle `msg_out` | at most 9 cycles | 7 | bench `test=latency` |
| even nodes only, one node only | at least 85 lines per 100 cycles | 100.0, 100.0 | bench `test=order` |
| insertion delay to every `clk_core` sink, at SS | 350 ps | 414.1 ps (341.2 at TT, 305.5 at FF); 484.9 ps in route-8 | route-10, `make clock-report` |
| insertion through the divider, at SS | 420 ps | 371.0 ps (243.4 at FF): pass | route-10, `make clock-report` |
| skew across `clk_core` with macro clock pins | 80 ps | 95.5 ps at SS (89.9 at TT, 89.7 at FF); 136.2 ps in route-8 | route-10, `make clock-report` |
| spread of the trunk at the four regional gates | 20 ps | 12.7 ps at SS, 11.1 at FF | route-10, `make clock-report` |
| port registers from the mean arrival, clock pin slew, sign-off | 47 ps, 60 ps at TT | pass | route-10, sign-off `clocks` |
| signal slew, capacitance and fanout, sign-off | 320 ps | 26 pins over, worst 346.8 ps (scan-enable nets of the message output buffer and the gate copies) | route-10, sign-off `electrical` |
| idle standard-cell power over workload | at most 15% | 9.88% at TT on the routed SPEF (5.39 of 54.54 mW, clock 4.08 mW idle; 10.83% in route-8, with 30.38 mW in the workload, a rise whose cause was not traced); macro power, an estimate from the abstract SRAM views, left out | route-10, `make idle-power` |
| static IR drop, sign-off | at most 3% per rail | 2.58% VDD (18.1 mV), 2.14% VSS (15.0 mV) (estimate: macro power from the specification on the abstract views) | route-10 |
| SLVT share of instances | at most 35% | 10.6% (9,431 of 88,606) | route-10, `make check-layout` |
| outline and utilization | 2.5:1, 54% at the start, die at most 57,154 um2 (frozen 378.0 x 151.2 um) | 378.0 x 151.2 um (57,154 um2), 55.8% placed, 61.3% routed | route-10, `make check-floorplan`, `make check-layout` |
| every third M7 track free, no signal above M7 | reserved across the block | 1,969 of 5,906 tracks free; none above M7 | route-10, `make check-layout` |
| routing and decks, sign-off | no violation | 0 router violations, no deck marker outside the stock classes, LVS by tracing passes | route-10 |
| RTL against netlist, sign-off | proved | passes | route-10, sign-off `rtl` |
| size | about 50,000 placed instances, 24 to 48 contexts | 61,206 cells in the synthesized netlist, 88,606 placed cells after the tree and repair, at 32 contexts | route-10 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 (the survivors and their reasons are in the verification plan) | sign-off `mutants` at commit b39e5a8 |
| coverage | 90% of lines and branches | 99.5% and 99.5% | sign-off `coverage` at commit b39e5a8, in CI |
| scan shift through every chain | every chain | 16 chains of 1,398 or 1,399 flops, no wrong bit, on the routed netlist | route-10, `make scan-shift` |
| no unknown control output after reset | four-state run | none | `make four-state` |

Route-9's tree and the ECO's slew step are described in the specification's section "Timing closure" and in
record route-9. Route-10's own checks ran after its sign-off run: `clock-report` failed (insertion and skew at
SS), while `check-layout`, `check-floorplan`, `scan-shift`, `four-state`, `idle-power`, `handoff`, `check-views`
and `risk-paths` passed. The release run (`signoff run signoff/alnus_agg.toml --release`) on route-10's
database ends
"SIGNOFF FAIL alnus_agg (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults", since the release bars admit no open item.

### After release 1.2

The RTL changed after release 1.2: the age of an open half now saturates instead of reading modulo 256 ticks
(specification, sections "Context update" and "RTL freeze"), and bench run `regs` checks age closes under
`AGE_LIMIT` 254 and 255 and after a limit written on a half that has been open for 4,491 cycles. Those checks
fail on the RTL of release 1.2 at 32 and 48 contexts and pass now at 24, 32 and 48. The changed RTL has not
yet been carried to GDS and sign-off, so the figures of the table above, which are route-10's, belong to the
RTL before the change. Route-11, `make signoff` of commit 7a708c0, was stopped in the tree stage: global
placement ran to its target overflow and spread every unit over the die, and setup after the tree read
-1,049.6 ps (record route-11). The flow now stops global placement at 20% overflow, where the earlier runs had
ended (commit eb41a0e). Route-12, `make signoff` of that commit, got the compact placement and a tree of
route-9's size back (setup +1.8 ps after the tree on the placement estimate), but it was still in the hold
repair after global routing when this work was landed, so it has no routed figure (record route-12).

The hand-off timing models now read the sequential libraries without the condition on the ICG clock arcs,
so that the `scan_shift` models carry arcs for the ports whose registers sit behind clock gates, and
`make check-views` requires a setup or hold arc on every clocked input and a clock-to-output arc on every
clocked output of each model (`check-views-bad` removes the arcs of `scan_in[0]` and must fail). Both were
tried on a placed database with estimated parasitics only, not yet on a routed one.

Trial eco-1 (record eco-1) ran an ECO with detailed routing on route-10's routed database, outside `make
signoff`, with the scripts of commit 1c9abe0: `make eco-route` (setup, slew, functional hold and shift-mode hold repairs on the extracted
parasitics, then the whole block routed again from its global routes) and `make eco-route-final`. Its
`scan_shift` sessions read the kit's Liberty without the condition on the ICG clock arcs
(`flow/icg_liberty.tcl`), as sign-off does; with the stock Liberty, OpenSTA leaves every register behind a clock
gate unclocked in shift, which is why the flow's shift hold stage never saw the register file's misses. Its
sign-off run met hold in both modes at every corner (worst +3.5 ps), left setup at -38.8 ps (the same gate-copy
enables, the edit session's +5.1 ps after six pin swaps did not hold once routed) and 11 pins over the slew
limit at SS (26 in route-10), and passed `lvs`, `equiv`, `rtl`, `drc`, `routing` and `ir`; `record` failed only
because its hold figure is not route-10's. These scripts (`make eco-route`, `make eco-route-final`) are not part
of `make signoff` or CI.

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
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks (the goals, whose outline figure needs a layout, are judged by the full run); the flow through global placement with the floorplan, macro and supply checks; `signoff --early` on that database; the scan shift and four-state checks; and the floorplan, placement and four-state checks on their bad inputs, which must fail. It took 27 minutes on 8 threads at commit 1e4baa7, and 34 at 52d8073, 33 at e1f9daa, 32 at 091d98d, 33 at 2de3ff3 and 38 at 95ef417, each on 4 threads beside flow runs or a sign-off run, 37 at 7c17917 on 4 threads, and 61 at 688d3ef on 4 threads beside a flow run |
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
- `doc/release_notes.rst`: what release 1.2 contains and what is open
- `runs/`: the table of runs and a record of each run that decided something
