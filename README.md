# rx_lane_allocator

The receive lane allocator of an 800G NIC port. It takes eight 106.25 Gb/s lanes from the SerDes quad's digital PMA, each carrying four symbol-interleaved FEC lanes, locks the alignment markers of all 32 FEC lanes, removes up to 100 ns of skew, puts each port's FEC lanes in order and hands the RS(544,514) decoder 1,600 bits per ck_half cycle. The breakout map runs the eight lanes as 1x800G, 2x400G, 4x200G, 8x100G or a mix on aligned groups, and moves one port's lanes without touching the others. The block is hardened flat in ASAP7 at 1.0625 GHz with 11 SRAM macros.

![Placed rx_lane_allocator](doc/images/placement.png)

The picture shows the cell density after placement in run P5 (see `runs/`), as written by `flow/report.tcl`: the eight deskew macros in two mirrored banks, the context and queue macros in the centre column, and the keep-out for the SerDes PLL at the middle of the south edge.

**Status: not signed off.** The design has been taken through placement only. Clock trees, routing, GDS and a whole `signoff` run are open (see Open items).

## Targets and results

Placement figures come from commit `bd6e14f` (run P5). Bench, mutant and `signoff --early` figures come from a clean CI run of commit `b554e91`, and coverage from a run of the same bench. Each row names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 800 bits per ck_lane cycle | 800 | bench `workload` |
| Bench runs | all pass, under 40 s together | 12 of 12, 8.1 s | `make bench` |
| Mutants caught, all draw and control draw | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `make ci` |
| Line and branch coverage | 90% each | 99.87%, 99.07% | `signoff --only coverage` (not in CI until RTL freeze) |
| Latency, pin to pin, latest lane | 16 ck_lane cycles | 10 | bench `workload` |
| Synthesized cells | about 52,000 (ceiling 104,000) | 93,758 at `FINE_DEPTH` 6 (see `runs/S1-first-synthesis.rst`) | synthesis of P5 |
| Setup at SS, ck_lane, after placement | WNS within about 5% of 941 ps (-47 ps) | -4.1 ps, TNS -8.4 ps, 3 endpoints | placement P5 |
| Setup at SS, ck_half, ck_quarter, aclk | met | +116.6, +100.3, +520.6 ps | placement P5 |
| Hold at SS and FF | met | SS +26.0 ps; FF -15.7 ps on 968 ck_lane endpoints, before clock trees and hold repair | placement P5 |
| SLVT share of cells | at most 28% | 7.9% | placement P5 |
| Starting utilization without the keep-out | 46% | 46.2% at the floorplan, 47.6% after placement | floorplan P5 |
| Outline | 2:1 | 341.28 x 170.64 um | floorplan P5 |
| Skew, insertion, crossing spread | 80 ps, 350/420 ps, 80 ps | not measured | needs clock trees |
| Static IR drop | 3% per rail | not measured | needs routing |
| Sign-off in every mode and corner | SIGNOFF PASS | not run | needs GDS |

## Using it

You need the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module in `$PYTHON_EXE`. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 30 minutes on this machine's 15 cores): `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, each saving its database under `build/flow/`. A stage runs again only when the content of its inputs changes |
| `make views` | Hand-off views of the final database: LEF, a Liberty timing model and SPEF for each of SS, TT and FF (one corner to a session), the netlist, the constraints of both modes and the pin order |
| `make signoff` | Every stage to GDS, the views, the whole `signoff` run and the project's own checks (`make own-checks`) |
| `make own-checks` | SLVT share, utilization and routing layers (`scripts/check_final.tcl`), clock skew, insertion and crossing spread at SS and FF (`scripts/clock_report.sh`, whose spread list is a hand-off view), a shift through every scan chain (`scripts/scan_shift.sh`) with a broken chain that must fail, and the four-state simulation |
| `make model` | Both Murphi models (outside CI) |

The specification is in `doc/` (reStructuredText): `specification.rst` for the design, floorplan and clocking, `interface.rst` for ports and registers, `units.rst` for the boundaries inside the RTL, `exceptions.rst` for the timing exceptions, `model_checking.rst`, `design_review.rst` and `integration.rst`. Every run of the flow has a row in `runs/runs.rst`, and the runs that decided something have a record beside it.

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface and register map (`doc/interface.rst`), unit boundaries, design review table with every finding and its covering test or run.
- Both Murphi models pass (`make model`), and each fault variant fails (`make model-faults`). Their three findings are in the RTL and the specification.
- Full-size RTL of every unit, own models of the three macros, and the self-checking testbench with its reference model. All twelve bench runs pass, coverage and mutants pass, and the four-state reset simulation passes and fails on a missing reset.
- Constraints for the func and shift modes, with every exception in `doc/exceptions.rst`. `signoff --early` on the placed database passes lock, placement (taps), constrained, exceptions and sdc in both modes and at every corner (SIGNOFF PARTIAL, as an early run can give at best).
- Synthesis, floorplan (2:1, keep-out, mirrored deskew banks, clock root north of the keep-out), pins with the pin order, power grid M1 and M5 to M9, scan swap and 16 per-domain chains, placement with repair. Placed setup at SS is within 5% of the period on ck_lane and met on every other clock. The flow checks and the floorplan check pass, and each was seen to fail on a bad input.

Open:

- Mutants pass (27 of 30 and 17 of 20). Of the survivors, the AXI slave's stale-ready guard cannot be reached while aclk and ck_half run at one frequency, a marker-time top bit needs 3.4 million cycles, and the word-time reset value shifts every time alike. Three control survivors change behaviour that the specification leaves open: how soon the slave accepts after a lane reset, whether a marker on the pins during reset is seen, and whether a port evaluation aborts in the cycle of a map write that does not concern it.
- Design fault found by the bench: when a marker arrives late but on the next expected time, the lock engine counts the missed marker in `BAD_MARKERS` but clears its bad count, so four missed markers in a row can leave a context locked if the idle sweep misses its window. The bench's check of four missed markers passes at its present timing, which hides it. The fix belongs in `lock_engine` before RTL freeze.
- `port_move` fails when every flop starts at one (as gate simulation starts): while lanes 4 to 7 relock they can catch a marker of the old stream, and the bench's `BAD_MARKERS` check on those lanes depends on that timing. The specification allows such counts, so the bench check needs the allowance before gate simulation runs.
- The specification leaves open the shortest reset pulse, how long a candidate stays pending, which spacing a context in verify uses when `SPACING` is written, and the delay from a clear or a move to `LOCKED` and `fec_valid`. The bench allows 10 to 30 cycles for the last.
- The synthesized netlist has 93,758 cells against the plan's 52,000. ASAP7 has no 2:1 mux, and the crossbar, fine deskew and shifter selects take two to three cells per mux input (`runs/S1-first-synthesis.rst`). It is below the ceiling of 104,000.
- ck_lane misses setup at SS by 4.1 ps on 3 endpoints after placement. Two RTL changes are planned before RTL freeze: register the event counts in ck_half before the saturating add, and release the divided domains' synchronizers from a dedicated flop.
- FF hold on ck_lane (-15.7 ps, mostly the front ends' write data into the deskew macros) waits for the clock tree and hold repair.
- The placer estimates 2.0% overflowed tiles, in the centre column where the two banks' deskew buses meet the crossbar. Global routing has not been run.
- Not started: clock tree synthesis with the skew, insertion and spread scripts, routing, GDS, ECO, the scan shift simulation, the hand-off views and a whole `signoff` run. The block is flat, so there is one level and no hierarchical timing.
