# rx_lane_allocator

The receive lane allocator of an 800G NIC port. It takes eight 106.25 Gb/s lanes from the SerDes quad's digital PMA, each carrying four symbol-interleaved FEC lanes, locks the alignment markers of all 32 FEC lanes, removes up to 100 ns of skew, puts each port's FEC lanes in order and hands the RS(544,514) decoder 1,600 bits per ck_half cycle. The breakout map runs the eight lanes as 1x800G, 2x400G, 4x200G, 8x100G or a mix on aligned groups, and moves one port's lanes without touching the others. The block is hardened flat in ASAP7 at 1.0625 GHz with 11 SRAM macros.

![Routed rx_lane_allocator, signal metals M2 to M7](doc/images/layout.png)

The picture shows the signal metals M2 to M7 of the routed GDS of run D2 (see `runs/`), drawn by `scripts/layout_picture.py`: the eight deskew macros in two mirrored banks at the west and east edges, the queue and context macros in the centre column, the keep-out for the SerDes PLL at the middle of the south edge, and the FEC bus leaving at the north edge.

**Status: not signed off.** Run D2 took the frozen RTL to a routed, filled GDS with split clock-tree nets, hold repair on the global routes, a detailed route capped at 16 passes and a timing ECO by threshold-voltage swaps (flow commits `a1d16d7` to `e74cd96` for the stages through detailed routing). Two whole `signoff run`s were made on it (figures of the later one in `runs/signoff.csv`, which `signoff run --record` writes): D2 with the ECO of commit `3b71449` (SIGNOFF FAIL, 23 checks passing), and D2b with the ECO of commit `49565d1`, which also times the registers behind clock gates in shift mode (SIGNOFF OPEN: 24 checks pass, and every failing item stands on the pending list). In D2b setup and hold are met at SS, TT and FF in func mode and at SS and TT in shift mode, with removal, clock-pin slew, the func-mode port budgets, DRC (no marker in a rule that stock blocks keep), LVS and IR drop. Left, each on the pending list: hold in shift mode at FF (-5.6 ps on 12 endpoints), slew on 4 to 36 pins per corner, shift-mode port skew on the two divider flops at SS, and one M3 spacing marker that the router left. The block is flat, so there is one level and no hierarchical timing.

**RTL freeze.** The RTL is frozen at commit `337b136`. Later changes to the bench, constraints and flow leave `rtl/` as it is there.

## Targets and results

Layout figures come from run D2b and its whole `signoff run` (commit `49565d1`; the ECO's swaps touch no wire and no clock cell, so the clock report, utilization and routing figures are those of D2 as well), and from the project's own checks on the D2b database, all on the frozen RTL. Bench, coverage and mutant figures come from `make ci` on commit `e983323`; the sign-off run on D2 repeated them (bench 17 of 17, coverage and mutants pass). Each row names the run that made it.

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
| Utilization without the keep-out, final | none | 51.3% (122,548 cells) | `make check-final`, D2 |
| SLVT share of cells | at most 28% | 7.8% | `make check-final`, D2b |
| Global route overflow | none before detailed routing | 0 on every layer | D2 |
| Detailed route violations | none | 1: an M3 spacing to a VDD via landing, left at the 16-pass cap (126 minutes with pin access, 12 threads, peak 48.8 GB); signoff `routing` fails on it | D2, signoff `routing` |
| Setup | met at SS, TT, FF in both modes | met: +11.2 ps at SS in func mode, the worst | signoff `slack`, D2b and D2 |
| Hold, func mode | met at SS, TT, FF | met at every corner (D2: SS +17.8 ps, TT +11.2, FF +3.9; D1: -21.0, -46.6, -76.9) | signoff `slack`, D2b and D2 |
| Hold, shift mode | met | SS and TT met; FF -5.6 ps on 12 endpoints (D2: -12.5 ps on 66; D1: -84.3 ps on 816), from the port manager's spacing registers into the lock engines' work registers behind their clock gates; removal met | signoff `slack`, D2b |
| Clock pins and port registers | clock slew 60 ps at TT; port registers within 5% or 30 ps of the mean | clock slew met (53.4 ps, D1: 169.0); port skew met in func mode and in shift mode at TT and FF; 276.8 ps against 250 ps at SS in shift mode on the 2 divider flops | signoff `clocks`, D2 |
| Slew and capacitance | Liberty and SDC limits | slew over on 8 pins at SS (worst 342.3 ps against 320 ps), 4 at TT (320.2 ps) and 36 scan-enable pins at FF (335.8 ps); capacitance met | signoff `electrical`, D2b |
| Skew within each domain | 80 ps | ck_lane 92.6 ps at SS and 85.4 ps at FF (the lane 5 deskew macro's clock pin is the latest sink; D1: 137.9 and 127.3); ck_half 63.2 / 53.7, ck_quarter 7.1 / 8.0, aclk 6.6 / 7.5 | `make clock-report`, D2 |
| Insertion from the pin | 350 ps ck_lane, 420 ps divided | at SS ck_lane 422.2 ps (the lane 5 deskew macro), ck_half 428.1 ps, ck_quarter 357.4 ps; at FF 291.5, 283.6 and 219.0 ps | `make clock-report`, D2 |
| Spread on every ck_lane to divided-clock crossing | 80 ps at SS and FF | met: 75.7 ps at SS (ck_lane to ck_half) and 56.5 ps at FF, over 2,762 crossing endpoints (D1: 102.3 and 105.0) | `make clock-report`, D2 |
| Power on the workload, TT | none | 125.5 mW | signoff `power`, D2 |
| Static IR drop | 3% per rail | 2.83% on VDD and 2.67% on VSS (19.8 mV, at the context store's macros), met; D1 had 2.17% and 1.98% | signoff `ir`, D2, fed at 31 points per rail (`signoff/power_sources.toml`) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | no marker in a judged rule on 126 of 630 windows (70,819 markers in 19 rules that stock blocks break too); D1's 172 M6.W.2 and 22 V7.M7.EN.1 markers are gone; LVS passes (ASAP7 has no LVS deck, so signoff traced metal and vias to cell pins) | signoff `drc`, `lvs`, D2 |
| Scan shift through every chain | all 16 chains | 16 of 16, and a broken chain fails | `make scan-shift`, `make scan-shift-fault`, D2b |
| Four-state reset simulation | no unknown control output after reset | passes, and fails without the reset pulse | `make four-state`, `make four-state-fault` (clean CI rehearsal of `64a79b0`) |
| Sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; routing, slack, clocks and electrical are open on their pending rows | signoff run, D2b (D2: SIGNOFF FAIL, 23 pass) |

## Using it

You need the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module in `$PYTHON_EXE`. `make model` also needs the Debian package `rumur`. Detailed routing peaks at about 48 GB whatever the thread count (runs D1 and D2), so on this 48 GB machine it needs swap (a 24 GB swap file served), and nothing else should run beside it. It took 112 minutes in D1 and 126 minutes in D2, whose route is capped at 16 passes because its last marker kept the router iterating for hours.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 25 minutes on this machine's 15 cores): `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, each saving its database under `build/flow/`. A stage runs again only when the content of its inputs changes. `route` is the capped detailed route and its antenna check; `final` takes the swap ECO of `flow/eco.tcl` (one extraction, hold rounds at FF, TT and SS in each mode, a setup check at SS and fill again) on the filled database; `make final FINAL_INPUT=6_final` leaves the ECO out |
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
- Flow to GDS as the project's own stages (`flow/`): synthesis, floorplan, pins and power grid, scan swap and 16 chains, placement, clock trees with split tree nets and shift-mode balancing (`runs/C1-clock-trees.rst`, `runs/D1-grid-and-shift-clocks.rst`, `runs/D2-tree-nets-and-route-repair.rst`), global route with no overflow and four hold-repair rounds on the global routes (`runs/G1-scan-enable-overflow.rst`), detailed route capped at 16 passes, fill, a scripted timing ECO on the routed database, GDS, and hand-off views (`make views`: LEF, Liberty and SPEF at SS, TT and FF, the Liberty timed on the SPEF read back, netlist, SDC of both modes, pin order; the spread list comes from `make clock-report`).
- Hold in func mode at every corner, and in shift mode at SS and TT, with removal (runs D2 and D2b, whole sign-off runs): the split tree nets took the deskew macros' clocks from 475.0 to 422.2 ps at SS, the hold rounds on the global routes and the swap ECO did the rest, and setup stayed met (+11.2 ps at SS). In D1 hold failed on 686 endpoints at FF in func mode (-76.9 ps) and on 816 in shift mode.
- Clock-pin slew (53.4 ps against 60 ps at TT, D1 169.0 ps on 80 pins) and the crossing spread (75.7 ps at SS, D1 105.0 ps), both from the split tree nets.
- DRC (signoff `drc` passes in D2b): the macro grid's via stacks limited to four cuts took away D1's 172 M6.W.2 and 22 V7.M7.EN.1 markers; no judged rule has a marker on the sampled windows.
- Power grid (run D1): M8 and M9 straps every 5.4 um, stacked vias from every core M5 strap to M8, and M5 every 2.16 um over the macros with stacked vias to M8. IR drop 2.83% on VDD in D2 (3% allowed), up from 2.17% in D1 now that the macro grid's stacks have four cuts.
- The checks of the whole `signoff run` on D2b that pass: lock, design, bench, coverage, mutants, gatesim (the bench on the synthesized and final netlists, from three random starts and all ones), size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs, parasitics, corners, sdc, constrained, exceptions and goals; antenna is not applicable, because ASAP7 has no antenna rules. The project's own checks that pass on D2b: SLVT share, utilization, routing layers, every signal net routed, the scan shift through all 16 chains, ck_half, ck_quarter and aclk skew, ck_quarter insertion, the spread on every crossing, and the four-state simulation. Each of these scripts was seen to fail on a bad input.

Open (each miss stands in `signoff/pending`):

- Not signed off. The whole `signoff run` on D2b gives SIGNOFF OPEN: 24 checks pass, and routing, slack, clocks and electrical are open, each only on its pending row. The one on D2 gave SIGNOFF FAIL with 23 checks passing; its drc and clock-slew failures were only pending rows that nothing failed under any more, now removed.
- Hold in shift mode at FF: -5.6 ps on 12 endpoints (D2b), from the port manager's spacing registers, on the ck_half leg of scan_clk, into the lock engines' work registers behind their clock gates on ck_lane, about 90 ps later. OpenSTA passes no clock edge through a clock gate whose arc is conditioned on an enable held by case analysis (SE at 1 in shift mode), so the hold rounds at global route and the first swap ECO (D2) timed those registers as unclocked, and sign-off found -12.5 ps on 66 endpoints. The ECO now reads a run-time copy of the register libraries with that condition taken off the gates' CLK to GCLK arcs (commit `49565d1`), and reads the same figures as sign-off. The cells left on these paths are already R or hold too little setup slack, so the rest needs hold buffers and a detailed route.
- Slew over 320 ps on 8 pins at SS (342.3 ps), 4 at TT (320.2 ps) and 36 scan-enable pins at FF (335.8 ps), run D2b. The scan-enable pins are over at FF and not at SS, which has not been looked into.
- Port skew in shift mode at SS on the two divider flops (276.8 ps against 250 ps), which are clocked from the ck_lane root so that the divided trees start early. Met at TT and FF. No change addresses it yet.
- One M3 spacing marker between `net5250` and a VDD via landing at (251.78, 112.59) um, which the detailed router kept from its 14th pass on; signoff `routing` and `make check-final` fail on it. A repair needs another detailed route of the whole block (two hours or more); the swap ECO routes nothing.
- Clock targets (`make clock-report`, D2): ck_lane skew 92.6 ps at SS and 85.4 ps at FF against 80 ps, with the lane 5 deskew macro's clock pin the latest sink; ck_lane insertion 422.2 ps at SS against 350 ps and ck_half 428.1 ps against 420 ps (both met at FF). The ck_lane flops alone reach about 400 ps at SS, so the 350 ps insertion target is likely to stay open with this tree depth and root delay.
- `make signoff` has not been run from a clean checkout; D2's stages ran one at a time from committed scripts, and the global-route stages were not run again after the detailed route moved into its own file (their scripts' global and repair parts are unchanged).
- The synthesized netlist has 93,657 cells against the plan's 52,000 (`runs/S1-first-synthesis.rst`); signoff's size check passes.
- The specification leaves open the shortest reset pulse, how long a candidate stays pending, which spacing a context in verify uses when `SPACING` is written, the delay from a clear or a move to `LOCKED` and `fec_valid`, how soon the AXI slave accepts after a lane reset, and whether a port whose alignment is in progress restarts on a map write that does not move it. Control mutants 99 and 106 change only these. Mutant 100 (a marker compare enabled before the word timer is primed) needs a lane delay that the bench does not yet use.
- A `lane_rst_n` pulse shorter than an aclk period can leave the AXI slave taking no access until the next reset (`make reset-glitch`: 32 of 76 pulse positions, all starting in the low half of ck_half). The ck_half reset synchronizer releases from `!lane_reset`, so such a pulse makes the ck_half reset stutter, and the aclk copy of the lane reset then shows one extra short episode after the bridge has finished its own. The slave clears its fresh flag there with the ready still high and waits for a low ready that never comes. The specification leaves the shortest reset pulse open, the RTL is frozen, and the run stays a failing, listed miss. The bench's `resets` run places its short pulses in the high half of ck_half, where the slave recovers.
- Two mutants of the all draw survive in `make ci` on `e983323`. Mutant 14 inverts one bit of the word timer's reset value, which shifts every marker time by the same 32 symbols. Every use of the time is a difference or an equality modulo 2^24, so by reasoning no output changes. On a hand-made copy all twelve runs pass, and the five compared (`workload`, `resets`, `markers`, `context_pipeline`, `skew`) print the same logs as on the RTL. Mutant 3 holds bit 23 of one posted marker time at 0, which shows only after about 3.4 million ck_lane cycles, far past the bench's 40 s budget.
- The `workload` run reports a latency of 10 ck_lane cycles with the period that sign-off passes (0.941176 ns) and 9 with 0.9411765 ns. The cause has not been looked into, and the table gives 10.
- `LANE_NUMBER` is described in the interface as the number last locked, but in a bench probe it followed the number of every accepted marker, including the first one in hunt, about 45 to 90 cycles after a lane's numbers changed. The specification and the RTL disagree here, and control mutant 94 changes only this. The RTL is frozen, so the decision is open.
