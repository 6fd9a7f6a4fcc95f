# rx_lane_allocator

The receive lane allocator of an 800G NIC port. It takes eight 106.25 Gb/s lanes from the SerDes quad's digital PMA, each carrying four symbol-interleaved FEC lanes, locks the alignment markers of all 32 FEC lanes, removes up to 100 ns of skew, puts each port's FEC lanes in order and hands the RS(544,514) decoder 1,600 bits per ck_half cycle. The breakout map runs the eight lanes as 1x800G, 2x400G, 4x200G, 8x100G or a mix on aligned groups, and moves one port's lanes without touching the others. The block is hardened flat in ASAP7 at 1.0625 GHz with 11 SRAM macros.

![Routed rx_lane_allocator, signal metals M2 to M7](doc/images/layout.png)

The picture shows the signal metals M2 to M7 of the routed GDS of run D1 (see `runs/`), drawn by `scripts/layout_picture.py`: the eight deskew macros in two mirrored banks at the west and east edges, the queue and context macros in the centre column, the keep-out for the SerDes PLL at the middle of the south edge, and the FEC bus leaving at the north edge.

**Status: not signed off.** Run D1 (commit `4af4fd2` for the flow through detailed routing, `b5f5498` for the final database and GDS, whose stage renames nets that share a cell's name) took the frozen RTL through a new power grid, shift-mode clock balancing and hold repair in both modes to a routed, filled GDS with no routing violation. One whole `signoff run` was made on it (figures in `runs/signoff.csv`, which `signoff run --record` writes), and it fails on slack, electrical, clocks and drc (see Closed and open). Run D2 (commit `a1d16d7` for the flow) answers those failures with split clock-tree nets, hold repair on the global routes and a row limit on the macro grid's via stacks. D2 has reached global route with repair, where hold and setup are met on the estimates at both corners in both modes (`runs/D2-tree-nets-and-route-repair.rst`). Its detailed route had one violation left and was still running when these figures were written, so D2 has no GDS and no sign-off run yet. The block is flat, so there is one level and no hierarchical timing.

**RTL freeze.** The RTL is frozen at commit `337b136`. Later changes to the bench, constraints and flow leave `rtl/` as it is there.

## Targets and results

Layout figures come from run D1 and its whole `signoff run`, and from the project's own checks on the D1 database, all on the frozen RTL. Bench, coverage and mutant figures come from `make ci` on commit `e983323`, whose bench catches two more mutants. Rows that D2 has already changed give its figures at global route beside D1's. Each row names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 800 bits per ck_lane cycle | 800 | bench `workload` |
| Bench runs | all pass, under 40 s together | 17 of 17 items pass (12 runs) | `make ci`, `e983323` |
| Mutants caught, all draw and control draw | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `make ci`, `e983323` |
| Line and branch coverage | 90% each | 99.87%, 99.07% | `make ci`, `e983323` |
| Short `lane_rst_n` pulses (`make reset-glitch`) | the AXI slave serves the first access after any pulse | fails: 32 of 76 pulse positions leave the slave taking no access until the next reset | `make reset-glitch`, frozen RTL |
| Latency, pin to pin, latest lane | 16 ck_lane cycles | 10 | bench `workload` |
| Synthesized cells | about 52,000 (ceiling 104,000) | 93,657 at `FINE_DEPTH` 6 (see `runs/S1-first-synthesis.rst`); signoff `size` passes | synthesis of C2, reused by D1 |
| Outline | 2:1, 46% starting utilization without the keep-out | 341.28 x 170.64 um | floorplan of D1 |
| Utilization without the keep-out, final | none | 50.6% (118,104 cells, with 13,562 func and 2,293 shift-mode hold buffers) | `make check-final`, D1 |
| SLVT share of cells | at most 28% | 8.0% | `make check-final`, D1 |
| Global route overflow | none before detailed routing | 0 on every layer | D1 |
| Detailed route violations | none | 0 after 7 passes (112 minutes with pin access, 12 threads, peak 48 GB) | D1 |
| Setup | met at SS, TT, FF in both modes | met | signoff `slack`, D1 |
| Hold, func mode | met at SS, TT, FF | SS -21.0 ps (11 endpoints), TT -46.6 ps (269), FF -76.9 ps (686); the worst are the deskew macros' write-data inputs. D2 on the global routes: FF -3.3 ps on one endpoint, SS +28.3 ps | signoff `slack`, D1; OpenROAD at global route, D2 |
| Hold, shift mode | met | SS -98.2 ps (73 endpoints), TT -48.1 ps (325), FF -84.3 ps (816); output hold met; removal -68.5 ps at SS on 4 aclk reset-synchronizer pins. D2 on the global routes: FF +10.0 ps, SS +12.7 ps with removal | signoff `slack`, D1; OpenROAD at global route, D2 |
| Clock pins and port registers | clock slew 60 ps at TT; port registers within 5% or 30 ps of the mean | clock slew 169.0 ps on 80 pins at TT; port skew met in func mode; 279.1 ps against 250 ps on 2 scan_clk port registers in shift at SS (the divider flops) | signoff `clocks`, D1 |
| Slew and capacitance | Liberty and SDC limits | slew over on 19 pins at SS (worst 383.8 ps against 320 ps) and 16 scan-enable pins at FF (331.4 ps); capacitance met | signoff `electrical`, D1 |
| Skew within each domain | 80 ps | ck_lane 137.9 ps at SS and 127.3 ps at FF (the deskew macros' clock pins are the latest sinks); ck_half 59.2 / 55.3, ck_quarter 8.4 / 8.9, aclk 7.1 / 7.7 | `make clock-report`, D1 |
| Insertion from the pin | 350 ps ck_lane, 420 ps divided | at SS ck_lane 475.0 ps (a deskew macro), ck_half 426.2 ps, ck_quarter 361.8 ps; at FF 339.0, 284.5 and 221.7 ps | `make clock-report`, D1 |
| Spread on every ck_lane to divided-clock crossing | 80 ps at SS and FF | ck_half to ck_lane 102.3 ps at SS and 105.0 ps at FF, into the deskew macros' address pins; the other three directions 76.8 ps or less | `make clock-report`, D1 |
| Power on the workload, TT | none | 124.8 mW (macros 67.3, clock 10.9, leakage 1.6) | signoff `power`, D1 |
| Static IR drop | 3% per rail | 2.17% on VDD and 1.98% on VSS (15.2 mV), met | signoff `ir`, D1, fed at 31 points per rail (`signoff/power_sources.toml`) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | on 126 of 630 windows, 172 markers of M6.W.2 (M6 upright wider than 640 nm) over the centre-column macros and 22 of V7.M7.EN.1, both from the new stacked supply vias (74,153 further markers in 18 rules that stock blocks break too); LVS passes (ASAP7 has no LVS deck, so signoff traced metal and vias to cell pins) | signoff `drc`, `lvs`, D1 |
| Scan shift through every chain | all 16 chains | 16 of 16, and a broken chain fails | `make scan-shift`, `make scan-shift-fault`, D1 |
| Four-state reset simulation | no unknown control output after reset | passes, and fails without the reset pulse | `make four-state`, `make four-state-fault` (clean CI rehearsal of `64a79b0`) |
| Sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; ir, drc, slack, clocks and electrical fail (ir only on its stale pending row, now removed) | signoff run, D1 |

## Using it

You need the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module in `$PYTHON_EXE`. `make model` also needs the Debian package `rumur`. Detailed routing peaks at about 48 GB whatever the thread count (runs D1 and D2), so on this 48 GB machine it needs swap (run D1 had a 24 GB swap file, of which it used about 1.3 GB), and nothing else should run beside it. It took 112 minutes in D1 and over four hours in D2, whose last violation kept the router iterating (its log stalled for an hour in the 49th pass).

| Command | What it does |
|---|---|
| `make ci` | The test command (about 25 minutes on this machine's 15 cores): `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, each saving its database under `build/flow/`. A stage runs again only when the content of its inputs changes. `final.odb` is the filled database; `make gds FINAL_INPUT=7_3_eco_design` runs the three ECO rounds of `flow/eco.tcl` first, which have not yet run through once |
| `make views` | Hand-off views of the final database: LEF, a Liberty timing model and SPEF for each of SS, TT and FF (one corner to a session), the netlist, the constraints of both modes and the pin order |
| `make signoff` | Every stage to GDS, the views, the whole `signoff` run and the project's own checks (`make own-checks`) |
| `make own-checks` | SLVT share, utilization and routing layers (`scripts/check_final.tcl`), clock skew, insertion and crossing spread at SS and FF (`scripts/clock_report.sh`, whose spread list is a hand-off view, each corner on its own SPEF), a shift through every scan chain (`scripts/scan_shift.sh`) with a broken chain that must fail, the four-state simulation and `make reset-glitch` |
| `make reset-glitch` | A bench run outside the twelve of `design.json` that sweeps a 0.15 ns `lane_rst_n` pulse over an aclk cycle at both ck_half phases and expects the next write and read to be served. It fails on the frozen RTL and is a listed miss |
| `make model` | Both Murphi models (outside CI) |

The specification is in `doc/` (reStructuredText): `specification.rst` for the design, floorplan and clocking, `interface.rst` for ports and registers, `units.rst` for the boundaries inside the RTL, `exceptions.rst` for the timing exceptions, `model_checking.rst`, `design_review.rst` and `integration.rst`. Every run of the flow has a row in `runs/runs.rst`, and the runs that decided something have a record beside it.

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface and register map (`doc/interface.rst`), unit boundaries, design review table with every finding and its covering test or run, and both Murphi models with their fault variants (`make model`, `make model-faults`).
- Full-size RTL, frozen at commit `337b136`. Two changes went in before the freeze: the lock engine now counts a marker missed between sweeps before the next good one, so a fourth miss ends lock (the `markers` run fails on the old engine in six of eight trials), and the front end registers its hunt-timer compare, which set the worst setup path after placement (-23.0 ps at SS).
- The bench, its reference model, coverage and mutants, with coverage in CI from the freeze.
- Flow to GDS as the project's own stages (`flow/`): synthesis, floorplan, pins and power grid, scan swap and 16 chains, placement, clock trees with shift-mode balancing (`runs/C1-clock-trees.rst`, `runs/D1-grid-and-shift-clocks.rst`), global route with no overflow (`runs/G1-scan-enable-overflow.rst`), detailed route with no violation, fill, GDS, and hand-off views (`make views`: LEF, Liberty and SPEF at SS, TT and FF, the Liberty timed on the SPEF read back, netlist, SDC of both modes, pin order; the spread list comes from `make clock-report`).
- Power grid (run D1): M8 and M9 straps every 5.4 um, stacked vias from every core M5 strap to M8, and M5 every 2.16 um over the macros with stacked vias to M8. The M5 to M7 pitch that the crossbar needs is unchanged. An OpenROAD analysis on the C2 database with sign-off's powers, resistances and feed points reproduced C2's 22.35% and gave 1.98% for this grid, with the bumps left at one feed point per rail on a 43.2 um grid.
- Shift-mode clocks (run D1): buffer chains on the scan_clk legs of the ck_half, ck_quarter and aclk muxes bring each domain's mean arrival at SS to within 20 ps of ck_lane's (aclk from 402 ps early to 0.3 ps), and hold is repaired at FF in shift mode after func mode. Shift hold went from -275.6 ps on 660 endpoints at SS (C2) to -98.2 ps on 73, output hold in shift is met, and setup is met in both modes at every corner.
- The checks of the whole `signoff run` on D1 that pass: lock, design, bench, coverage, mutants, gatesim (the bench on the synthesized and final netlists, from three random starts and all ones), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, lvs, parasitics, corners, sdc, constrained, exceptions and goals, and the ir drop itself (2.17% on VDD); antenna is not applicable, because ASAP7 has no antenna rules. The project's own checks that pass: SLVT share, utilization, routing layers, router DRC, the scan shift through all 16 chains, and the four-state simulation. Each of these scripts was seen to fail on a bad input.

Open (each miss stands in `signoff/pending`):

- Not signed off. The whole `signoff run` on D1 gives SIGNOFF FAIL: 23 checks pass; ir, drc, slack, clocks and electrical fail (ir only on its stale pending row, now removed). D2 has not reached sign-off.
- Hold in func mode fails at every corner in D1 (FF -76.9 ps on 686 endpoints): the worst paths end at the deskew macros' write-data inputs, whose clock pins were the latest ck_lane sinks (insertion 475.0 ps at SS, ck_lane skew 137.9 ps). The cause was not the macros' own buffers but the upper-level tree nets that fed them and the leaf drivers beside them: up to 50 um long, with 255 ps of slew and 85 ps of extra delay at their far ends. D2 splits every tree net over 40 um and repairs hold on the global routes, which reads FF -3.3 ps on one endpoint there. Sign-off on D2's routed wires has not been run.
- Hold in shift mode fails in D1 on 73 to 816 endpoints (worst -98.2 ps at SS), and removal on the aclk reset synchronizers (-68.5 ps at SS), now that the aclk tree is delayed to the others in shift mode and aresetn reaches them directly. D2 repairs shift-mode hold at FF and at SS, removal included, on the global routes (+10.0 and +12.7 ps there).
- Slew over its limit in D1 on 19 pins at SS and 16 scan-enable pins at FF. D2 buffers the scan enable at global route as well.
- Run D2 has no routed database yet. Its detailed route ran for over four hours (61,176 violations after the first pass against 45,308 in D1, and one left from about the 15th pass on), and `make signoff` has not been run on it or from a clean checkout.
- The ECO rounds (`flow/eco.tcl`, hold at FF in each mode, then slew, load and setup at SS, each timed on SPEF written and read back) have not run through. A first round on the C2 database (run E2) placed 38 hold buffers for 744 endpoints and routed globally, and its detailed route was stopped by hand. Detailed routing needs about 48 GB at any thread count, so each round needs the whole machine and swap.
- Clock-pin slew over 60 ps on 80 pins at TT in D1 (worst 169.0 ps), on leaf nets 45 to 90 um long that D2 now splits, and port skew in shift mode on the two divider flops (279.1 ps against 250 ps), which are clocked from the ck_lane root so that the divided trees start early. No change addresses the second yet.
- DRC in D1: the macro grid's stacked vias leave M6 landings as tall as the M8 straps, which breaks M6.W.2 on 172 markers, and 22 V7.M7.EN.1 markers sit at stacked supply vias of the macro grid. D2 limits those stacks to four cuts, as in the core, where D1 had no marker. The drop itself is met (2.17% on VDD against 3%).
- Clock targets in D1: ck_lane insertion 475.0 ps at SS against 350 ps and ck_half 426.2 ps against 420 ps; ck_lane skew and the ck_half to ck_lane spread as above. In the tree trials on the D2 placement the split nets took the latest ck_lane arrival at TT from 372.5 to 353.3 ps, but the ck_lane flops alone already reach about 400 ps at SS, so the 350 ps insertion target is likely to stay open with this tree depth and root delay.
- The synthesized netlist has 93,657 cells against the plan's 52,000 (`runs/S1-first-synthesis.rst`); signoff's size check passes.
- The specification leaves open the shortest reset pulse, how long a candidate stays pending, which spacing a context in verify uses when `SPACING` is written, the delay from a clear or a move to `LOCKED` and `fec_valid`, how soon the AXI slave accepts after a lane reset, and whether a port whose alignment is in progress restarts on a map write that does not move it. Control mutants 99 and 106 change only these. Mutant 100 (a marker compare enabled before the word timer is primed) needs a lane delay that the bench does not yet use.
- A `lane_rst_n` pulse shorter than an aclk period can leave the AXI slave taking no access until the next reset (`make reset-glitch`: 32 of 76 pulse positions, all starting in the low half of ck_half). The ck_half reset synchronizer releases from `!lane_reset`, so such a pulse makes the ck_half reset stutter, and the aclk copy of the lane reset then shows one extra short episode after the bridge has finished its own. The slave clears its fresh flag there with the ready still high and waits for a low ready that never comes. The specification leaves the shortest reset pulse open, the RTL is frozen, and the run stays a failing, listed miss. The bench's `resets` run places its short pulses in the high half of ck_half, where the slave recovers.
- Two mutants of the all draw survive in `make ci` on `e983323`. Mutant 14 inverts one bit of the word timer's reset value, which shifts every marker time by the same 32 symbols. Every use of the time is a difference or an equality modulo 2^24, so by reasoning no output changes. On a hand-made copy all twelve runs pass, and the five compared (`workload`, `resets`, `markers`, `context_pipeline`, `skew`) print the same logs as on the RTL. Mutant 3 holds bit 23 of one posted marker time at 0, which shows only after about 3.4 million ck_lane cycles, far past the bench's 40 s budget.
- The `workload` run reports a latency of 10 ck_lane cycles with the period that sign-off passes (0.941176 ns) and 9 with 0.9411765 ns. The cause has not been looked into, and the table gives 10.
- `LANE_NUMBER` is described in the interface as the number last locked, but in a bench probe it followed the number of every accepted marker, including the first one in hunt, about 45 to 90 cycles after a lane's numbers changed. The specification and the RTL disagree here, and control mutant 94 changes only this. The RTL is frozen, so the decision is open.
