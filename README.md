# rx_lane_allocator

The receive lane allocator of an 800G NIC port. It takes eight 106.25 Gb/s lanes from the SerDes quad's digital PMA, each carrying four symbol-interleaved FEC lanes, locks the alignment markers of all 32 FEC lanes, removes up to 100 ns of skew, puts each port's FEC lanes in order and hands the RS(544,514) decoder 1,600 bits per ck_half cycle. The breakout map runs the eight lanes as 1x800G, 2x400G, 4x200G, 8x100G or a mix on aligned groups, and moves one port's lanes without touching the others. The block is hardened flat in ASAP7 at 1.0625 GHz with 11 SRAM macros.

![Routed rx_lane_allocator, signal metals M2 to M7](doc/images/layout.png)

The picture shows the signal metals M2 to M7 of the routed GDS of run C2 (see `runs/`), drawn by `scripts/layout_picture.py`: the eight deskew macros in two mirrored banks at the west and east edges, the queue and context macros in the centre column, the keep-out for the SerDes PLL at the middle of the south edge, and the FEC bus leaving at the north edge.

**Status: not signed off.** Run C2 (commit `765e138` for the flow through detailed routing, `823d14e` for fill and GDS) took the frozen RTL to a routed, filled GDS with no routing violation. Its sign-off checks ran in groups, each in its own folder, not as one whole `signoff run`, and several fail (see Closed and open). The block is flat, so there is one level and no hierarchical timing.

**RTL freeze.** The RTL is frozen at commit `337b136`. Later changes to the bench, constraints and flow leave `rtl/` as it is there.

## Targets and results

Layout figures come from run C2 and its sign-off groups, bench figures from `signoff --only design,bench`, and coverage and mutant figures from a clean CI rehearsal of commit `2d459fa` (about 25 minutes), all on the frozen RTL. Each row names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 800 bits per ck_lane cycle | 800 | bench `workload` |
| Bench runs | all pass, under 40 s together | 12 of 12, 4.5 s of simulation | `signoff --only design,bench` on commit `0ebe689` |
| Mutants caught, all draw and control draw | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | clean CI rehearsal of commit `2d459fa` |
| Line and branch coverage | 90% each | 99.87%, 99.07% | clean CI rehearsal of commit `2d459fa` (in CI from RTL freeze) |
| Latency, pin to pin, latest lane | 16 ck_lane cycles | 10 | bench `workload` |
| Synthesized cells | about 52,000 (ceiling 104,000) | 93,657 at `FINE_DEPTH` 6 (see `runs/S1-first-synthesis.rst`); signoff `size` passes | synthesis of C2 |
| Outline | 2:1, 46% starting utilization without the keep-out | 341.28 x 170.64 um, 46.3% at the floorplan | floorplan of C2 |
| Utilization without the keep-out, final | none | 50.0% (114,480 cells, with the 13,538 hold buffers inserted after the clock tree) | `make check-final`, C2 |
| SLVT share of cells | at most 28% | 8.1% | `make check-final`, C2 |
| Global route overflow | none before detailed routing | 0 on every layer | C2 |
| Detailed route violations | none | 0 after 7 passes (82 minutes, 12 threads) | C2 |
| Setup, func mode | met at SS, TT, FF | SS -5.6 ps on 1 of 33,940 endpoints; TT and FF met | signoff `slack`, C2 |
| Hold, func mode | met at SS, TT, FF | SS -13.4 ps (4 endpoints), TT -30.3 ps (18), FF -45.0 ps (208); the worst at each corner is a scan input of a front-end pin register | signoff `slack`, C2 |
| Hold, shift mode | met | SS -275.6 ps (660 endpoints), TT -226.1 ps (858), FF -201.7 ps (1,666); output hold -175.7 ps (40 ports); removal -33.4 ps (4) | signoff `slack`, C2 |
| Clock pins and port registers | clock slew 60 ps at TT; port registers within 5% or 30 ps of the mean | clock slew 154.9 ps on 39 pins at TT; port skew 47.8 ps against 47.1 ps on 16 of 808 ck_lane port registers at FF, and 317.0 ps against 250 ps on 99 scan_clk port registers in shift at SS | signoff `clocks`, C2 |
| Slew and capacitance | Liberty and SDC limits | slew over on 990 pins at SS (worst 495 ps against 320 ps), 33 at FF, 1 at TT; capacitance over on 1 pin (23.6 fF against 23.0 fF) | signoff `electrical`, C2 |
| Skew within each domain | 80 ps | ck_lane 96.5 ps at SS and 92.6 ps at FF (the deskew macros' clock pins are the latest sinks); ck_half 66.0 / 44.5, ck_quarter 9.6 / 10.9, aclk 7.2 / 8.0 | `make clock-report`, C2 |
| Insertion from the pin | 350 ps ck_lane, 420 ps divided | at SS ck_lane 425.8 ps, ck_half 432.7 ps, ck_quarter 360.7 ps; at FF 297.9, 273.9 and 222.2 ps | `make clock-report`, C2 |
| Spread on every ck_lane to divided-clock crossing | 80 ps at SS and FF | 69.4 ps at SS and 74.6 ps at FF, worst over 2,762 crossing endpoints (spread list in `build/flow/reports/clock_spread_SS.txt` and `_FF.txt`, a hand-off view) | `make clock-report`, C2 |
| Power on the workload, TT | none | 122.8 mW (macros 67.3, clock 10.6, leakage 1.6) | signoff `power`, C2 |
| Static IR drop | 3% per rail | 22.4% on VDD and 22.2% on VSS at the lock-context macro's supply node; 7.5% at the worst standard cell, 2.0% median | signoff `ir`, C2, fed at 31 points per rail (`signoff/power_sources.toml`) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | DRC passes on the 126 of 630 windows that the deck drew (41,330 markers in 18 rules that stock blocks break too); LVS passes (ASAP7 has no LVS deck, so signoff traced metal and vias to cell pins) | signoff `drc`, `lvs`, C2 |
| Scan shift through every chain | all 16 chains | 16 of 16, and a broken chain fails | `make scan-shift`, `make scan-shift-fault`, C2 |
| Four-state reset simulation | no unknown control output after reset | passes, and fails without the reset pulse | `make four-state`, `make four-state-fault` |
| Sign-off in every mode and corner | SIGNOFF PASS | not run as one whole run; by groups, slack, clocks, electrical and ir fail (see Closed and open) | C2 |

## Using it

You need the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module in `$PYTHON_EXE`. `make model` also needs the Debian package `rumur`. Detailed routing peaks at about 48 GB whatever the thread count (run D1), so on this 48 GB machine it needs swap (run D1 had a 24 GB swap file, of which it used about 1.3 GB), and nothing else should run beside it.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 25 minutes on this machine's 15 cores): `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, each saving its database under `build/flow/`. A stage runs again only when the content of its inputs changes. `final.odb` is the filled database; `make gds FINAL_INPUT=7_3_eco_design` runs the three ECO rounds of `flow/eco.tcl` first, which have not yet run through once |
| `make views` | Hand-off views of the final database: LEF, a Liberty timing model and SPEF for each of SS, TT and FF (one corner to a session), the netlist, the constraints of both modes and the pin order |
| `make signoff` | Every stage to GDS, the views, the whole `signoff` run and the project's own checks (`make own-checks`) |
| `make own-checks` | SLVT share, utilization and routing layers (`scripts/check_final.tcl`), clock skew, insertion and crossing spread at SS and FF (`scripts/clock_report.sh`, whose spread list is a hand-off view), a shift through every scan chain (`scripts/scan_shift.sh`) with a broken chain that must fail, and the four-state simulation |
| `make model` | Both Murphi models (outside CI) |

The specification is in `doc/` (reStructuredText): `specification.rst` for the design, floorplan and clocking, `interface.rst` for ports and registers, `units.rst` for the boundaries inside the RTL, `exceptions.rst` for the timing exceptions, `model_checking.rst`, `design_review.rst` and `integration.rst`. Every run of the flow has a row in `runs/runs.rst`, and the runs that decided something have a record beside it.

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface and register map (`doc/interface.rst`), unit boundaries, design review table with every finding and its covering test or run, and both Murphi models with their fault variants (`make model`, `make model-faults`).
- Full-size RTL, frozen at commit `337b136`. Two changes went in before the freeze: the lock engine now counts a marker missed between sweeps before the next good one, so a fourth miss ends lock (the `markers` run fails on the old engine in six of eight trials), and the front end registers its hunt-timer compare, which set the worst setup path after placement (-23.0 ps at SS). The two other planned changes (event counts and a dedicated release flop) were not made, because no report called for them: ck_half setup after routing is met.
- The bench (12 runs, 4.5 s), its reference model, coverage (99.87% of lines, 99.07% of branches) and mutants (27 of 30, 16 of 20). Coverage runs in CI from the freeze. The `port_move` check now allows the old-stream markers that relocking lanes may count from an all-ones start, and still holds untouched lanes at zero.
- Flow to GDS as the project's own stages (`flow/`): synthesis, floorplan, pins and power grid, scan swap and 16 chains, placement, clock trees (`runs/C1-clock-trees.rst`), global route with no overflow (`runs/G1-scan-enable-overflow.rst`), detailed route with no violation, fill, GDS, and hand-off views (`make views`: LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes, pin order; the spread list comes from `make clock-report`).
- signoff groups that pass on run C2: gatesim (the bench on the synthesized and final netlists, from three random starts and all ones), size, equiv, rtl, structure, crossings (after the entries in `signoff/rx_lane_allocator.toml`), placement, macros, grid, routing, power, drc, lvs, parasitics, corners, sdc, constrained, exceptions, and lock, design and bench. antenna is not applicable, because ASAP7 has no antenna rules. The project's own checks that pass: SLVT share, utilization, routing layers, router DRC, the crossing spread at SS and FF, the scan shift through all 16 chains, and the four-state simulation. Each of these scripts was seen to fail on a bad input.

Open (each miss stands in `signoff/pending`):

- Not signed off. The sign-off checks ran as groups on one database; a whole `signoff run` has not been made, and `make signoff` has not been run from a clean checkout.
- Setup at SS misses by 5.6 ps on one endpoint, and func hold misses at every corner (worst -45.0 ps on 208 endpoints at FF). Hold was repaired after the tree on placement estimates; the ECO stage (`flow/eco.tcl`, repair on extracted parasitics with incremental routing) was tried once at FF (run E1): it inserted 29 hold buffers for 642 endpoints, and its incremental global route then stopped with congestion (GRT-0116) on the 1,000 nets it had torn up, so no ECO database exists yet.
- Shift mode: hold misses on 660 to 1,666 endpoints (worst -275.6 ps), output hold on 40 ports and removal on 4 reset-synchronizer pins. In shift mode every domain runs on scan_clk through trees balanced for their functional clocks, and the flow repairs hold in func mode only.
- Slew over its Liberty limit on 990 pins at SS and capacitance on one pin: the flow's last repair_design ran on global-route estimates. Clock-pin slew is over 60 ps on 39 pins at TT (worst 154.9 ps), and port-register skew misses on 16 ck_lane port registers at FF (47.8 ps against 47.1 ps) and on 99 scan_clk port registers in shift mode (317.0 ps against 250 ps).
- Static IR drop of 22.4% at the lock-context macro and 7.5% at the worst cell, against 3%. The feed points are one per rail at every M8 and M9 crossing (43.2 um apart). The worst cells sit beside the queue and context macros in the centre column (near x = 180 um, y = 67 um), and each macro draws its current through one supply node in the analysis. The grid there and the macro grids are the first suspects; the cause has not been analysed yet, and any fix is a new floorplan stage.
- Clock targets: ck_lane skew 96.5 ps at SS and 92.6 ps at FF against 80 ps, because the deskew macros' clock pins are the latest sinks; insertion at SS 425.8 ps on ck_lane against 350 ps and 432.7 ps on ck_half against 420 ps. The crossing spread, which the timing depends on, is within 80 ps at both corners.
- The synthesized netlist has 93,657 cells against the plan's 52,000 (`runs/S1-first-synthesis.rst`); signoff's size check passes.
- The specification leaves open the shortest reset pulse, how long a candidate stays pending, which spacing a context in verify uses when `SPACING` is written, the delay from a clear or a move to `LOCKED` and `fec_valid`, how soon the AXI slave accepts after a lane reset, and whether a port whose alignment is in progress restarts on a map write that does not move it. Control mutants 99 and 106 change only these. Mutant 100 (a marker compare enabled before the word timer is primed) needs a lane delay that the bench does not yet use.
- `LANE_NUMBER` is described in the interface as the number last locked, but in a bench probe it followed the number of every accepted marker, including the first one in hunt, about 45 to 90 cycles after a lane's numbers changed. The specification and the RTL disagree here, and control mutant 94 changes only this. The RTL is frozen, so the decision is open.

