# rx_lane_allocator

The receive lane allocator of an 800G NIC port. It takes eight 106.25 Gb/s lanes from the SerDes quad's digital PMA, each carrying four symbol-interleaved FEC lanes, locks the alignment markers of all 32 FEC lanes, removes up to 100 ns of skew, puts each port's FEC lanes in order and hands the RS(544,514) decoder 1,600 bits per ck_half cycle. The breakout map runs the eight lanes as 1x800G, 2x400G, 4x200G, 8x100G or a mix on aligned groups, and moves one port's lanes without touching the others. The block is hardened flat in ASAP7 at 1.0625 GHz with 11 SRAM macros.

![Routed rx_lane_allocator, signal metals M2 to M7](doc/images/layout.png)

![Placed rx_lane_allocator, cells coloured by unit](doc/images/placement_units.png)

The second picture is F19's final placement with every cell coloured by its unit (`make placement-picture`, `scripts/unit_cells.tcl` and `scripts/unit_picture.py`): the front ends under their pins in the south band, coarse deskew in the channels of the deskew banks, fine deskew around the banks, the candidate path beside the queue macro, the lock engines round the lock and skew RAMs with the context store north of them, and the crossbar and output registers in the north band.

The first picture shows the signal metals M2 to M7 of the routed GDS of run F19, drawn by `scripts/layout_picture.py`: the eight deskew macros in two mirrored banks at the west and east edges, the queue and context macros in the centre column, the keep-out for the SerDes PLL at the middle of the south edge, and the FEC bus leaving at the north edge.

**Status: the mended RTL is laid out and signed off in run F19; release 1.1 is not cut.** F19 is a `make signoff --record` of commit `bd123d2` (runs/F19-clean-run.rst), whose sign-off was made again at `28d199f` (`make signoff-tool SIGNOFF_FLAGS="--record"`, on the same databases and views) once `signoff` had asked for F16's stale pending row to go: SIGNOFF PASS, 29 checks passing, with frozen, antenna, rebuilt, levels and record not applicable (record writes `runs/signoff.csv` and compares nothing). Its own checks meet every target: the clock report gives ck_lane insertion 326.9 ps and skew 59.9 ps at SS (limits 350 and 80 ps), the worst crossing spread is 59.7 ps at SS, and scan shift and capture, the four-state simulation, the clock-reset sweep, the short resets, the final database check, the timing models, the abstract and the forwarded edges pass, each bad input failing as it must. `signoff/pending` has no rows. The hand-off views (`make views`) come from F19, and the figures below give F19 where a row names it. The commits after `28d199f` change documents and the comment above the far-load step in `flow/cts.tcl`; that comment is an input of the tree stage's hash, so `make` at the head runs the tree stage again, which gave byte-identical tree databases in F19's two attempts. The last released state is release 1.0 (tag `v1.0`, commit `557fff8`), whose own clock report misses insertion at SS (ck_lane 423.6 ps against 350 ps, ck_half 432.6 ps against 420 ps, run F5), although `signoff run --release` passed on it. No `--release` run was made on the mended RTL and there is no `v1.1` tag.

After F12, simulation at the ports found three faults in the RTL (a port could stay in `link_fault` on a good link, no missed marker was counted under a full candidate load, and `fec_marker` followed marker patterns in the payload). Commits `25a61fa` to `aa21630` mend them at their causes (the table of changes below), each with a bench case that fails on the old RTL and a fault patch that `signoff` sees caught, and the lane side was retimed for the mends (`2cd3753`, `aa21630`, `7de56be`, `a90fa9d`, `3f59287`; trials N1 to N7 in runs/N1-mended-rtl-trials.rst). The runs of the mended RTL:

- F14 (`9f9e92d`, runs/F14-clean-run.rst) fails static IR drop (3.23% against 3%) and meets every own target. `c5ea25b` adds M5 pairs at the centre column's row ends.
- F15 (`c5ea25b`, runs/F15-clean-run.rst) meets IR drop (2.87%), setup (+3.3 ps), hold (+0.9 ps) and every own target, and fails load slew: 28 loads of one scan-enable net at 337.6 ps at FF against 320 ps, 2.6 times its global-route estimate. `a23221f` splits the scan-enable tree to 120 ps at FF (176 ps before).
- F16 (`a23221f`, runs/F16-clean-run.rst) meets load slew, IR drop, setup and hold; its two router markers were mended by a wire edit written for its route (`97e7151`, run on from `84d5f60`). Its sign-off fails only on clock slew at TT, 63.1 ps against 60 ps on four pins of one leaf, and its own clock report misses ck_lane skew (81.9 ps) and insertion (354.8 ps) at SS. F15 met all three on the same trees (43.8, 65.5 and 339.3 ps).
- F17 (`2fedd0c`) and F18 (`52aa447`) gave every clock net twice the default spacing, from the global route on and in the detailed route alone; both were stopped (longer clock routes at the global routes, a detailed route about three times as slow), and neither rule is in the flow (runs/F17-clock-spacing-before-global-route.rst, runs/F18-clock-spacing-in-detailed-route.rst). Trials N8 (twice the default width, outside the width tables) and N9 (a split of the ck_lane root net, later insertion) were not kept either.
- Trial N10 (runs/N10-far-tree-loads-trial.rst) found where the late ck_lane registers lose their time on F16's placement: each sits behind one wire-bound stage of 65 to 120 ps, a long stub from a tree net to a copy that the long-net split made, such as the ck_lane root net's 13 loads over 256 um with input slews up to 272 ps at SS. Stronger drivers gained nothing there, and clock routes confined to M6 and M7 overflowed the global router. Taking such loads off their stubs one at a time, through a repeater or onto a nearby tree net, took the latest ck_lane register on the tree stage's estimates from 364.9 to 349.5 ps.
- F19 (`bd123d2`, runs/F19-clean-run.rst) has that step in the tree stage (four loads moved; ck_lane insertion on the tree stage's estimates 347.9 ps against F16's 358.1 ps, skew 57.0 against 65.3 ps) and leaves F16's wire edit out of the flow. Its detailed route converged to no marker in 10 of 16 passes (72 min, 37.3 GB). Setup is met by +14.9 ps (SS, func) and hold by +5.0 ps (FF, func and shift) at sign-off, the worst clock slew at TT is 38.2 ps (limit 60 ps), IR drop is 2.87% on VDD and 2.71% on VSS (limit 3%), and on the routed wires ck_lane insertion at SS is 326.9 ps (F16 354.8 ps) and skew 59.9 ps (F16 81.9 ps).

The targets table below gives release 1.0's figures (F5) unless a row names another run; the release 1.1 figures of F13 to F16 and F19 are in the table that follows it.

In release 1.0 two targets of the specification were not met. They are measured by the project's own clock report, not by `signoff`, and were missed after three attempts: clock insertion from the pin at SS, ck_lane 423.6 ps against 350 ps and ck_half 432.6 ps against 420 ps (F5; both met at FF). They stand in `signoff/pending` as the project's own rows and in the open list below. The block is flat, so there is one level and no hierarchical timing.

Unless a row says otherwise, the figures below are F5's. F4's route fitted in the session because the global router now leaves more of M2 to M4 to the detailed router (run L1) and the router runs at 14 threads: its first two passes took 88 min where F3's took 109.

## RTL freeze and the changes after it

The RTL was frozen at commit `337b136`. Four changes went in after the freeze for release 1.0, two for release 1.1, three mends of faults found by simulation at the ports after F12 and three timing changes of the lane side that the trials of the mends asked for (the candidate path twice, the copies of `half_phase` once), each for a reason that a check or a review gave. Run F2 is the first whole run on them. A fifth, a clock of their own for the divider flops, was tried on the trees and left out, because the form that keeps every flop on `scan_clk` in shift mode gave nothing (runs/S4-divider-flops-on-the-pin.rst).

| Commit | Change | Reason |
|---|---|---|
| `a6bc3eb` | Each reset synchronizer gives a release flag. ck_half and ck_quarter release from the ck_lane flag, and the slave's copy of the lane reset from the ck_quarter flag, so a `lane_rst_n` pulse of any length gives each domain one reset episode. The slave drops its fresh flag and serves an access accepted on a ready left over from a reset. | `make reset-glitch` failed on 32 of 76 pulse positions, because a short pulse left the AXI slave taking no access until the next reset. It now passes (0 of 76). |
| `194f94b` | The divider clear comes from the ck_lane synchronizer's own plain stages. | Sign-off `clocks` failed port skew in shift mode on the two divider flops (276.8 ps against 250 ps at SS, run D2), because `lane_rst_n` reached their D pins through the scan-mode reset bypass. With `scan_mode` low the clear is the same expression as before. |
| `21ab549` | `LANE_NUMBER` takes the lane number as last locked. | The interface and the RTL disagreed, because the field followed every accepted marker, including those in hunt. |
| `4b7cb42` | A `MAP` write aborts only the evaluation of a port that it moves. The interface gives the outcome of every behaviour that it had left open. | The interface says that a write that does not move a port changes nothing for it, but every map change restarted the port under evaluation. |
| `1e6f0cf`, `67b2844` | Release 1.1: ck_half and ck_quarter come from two integrated clock gates of the kit on the lane mux output, with `scan_en` as their test enable. The phase counter and the gates' enable flops are ordinary ck_lane scan flops that drive the enables one cycle ahead. The divider clear holds both enables low in its own cycle and the three after it. The divider flops and the divided clock muxes are gone. | The divider flop put ck_half's root buffer output 110.7 ps behind ck_lane's, so ck_lane needed about 100 ps of root delay to keep the crossing spread and missed its insertion target at SS (423.6 ps against 350 ps, run F5). With `scan_mode` as the gates' test enable scan could not see a stuck enable (release 1.1 review, row 13). Holding the registered enables for the four cycles after the clear instead delayed ck_quarter's first edge to eight cycles, and the bench's `resets` run then counted bad markers after a long `lane_rst_n` pulse. |
| `1e6f0cf`, `86875eb`, `2c1e917` | The ck_lane synchronizer holds its reset for 16 ck_lane cycles after `lane_rst_n` asserts (`LANE_RESET_STRETCH`), however short the pulse. The ck_half and ck_quarter resets retime the ck_lane domain's reset in one plain flop instead of synchronizing the pin in two stages of their own. | The release 1.1 review (row 14) asks for at least 16 cycles, so that the ck_half and ck_quarter logic applies its reset at three or more of its edges before the ck_lane release. With the divided domains' own two-stage synchronizers that needed 18 cycles, and the first accept after a short pulse then came 24 to 26 aclk cycles after `lane_rst_n` rose, where the interface and the locked bench allow 18. The divided clocks are gated from ck_lane and share its edges, so one retiming flop serves, and the divided domains release 12 ck_lane cycles sooner. The clock-reset sweep passes at 16 (the least that passes) and the bench's `resets` run sees accepts at 10 to 18 aclk cycles. |
| `25a61fa`, `a92c10a` | A locked context posts its next expected marker time at every write-back that leaves it in lock, whether the marker was accepted, bad or missed. The port manager folds each difference of posted times by up to four spacings. | A port stayed in `link_fault` on a good link after one of its FEC lanes relocked beside a FEC lane that had stayed locked across one or two bad markers: posted times followed accepted markers only, so they could stand periods apart, and one fold left a whole period, which failed the 1,023-symbol range check. At spacings below 288 symbols, or under a candidate flood, a missed marker can still take more than a period to handle, hence the wider fold. The `fine_depth` run's relock cases fail without the mend. |
| `b9cb0f9`, `81b8eb3` | `fec_marker` and `fec_marker_pos` follow each lane's marker grid: the deskew memories take marks from the posted next marker time of the lane's context with lane number 4i, compared with each word's time in two registered steps, instead of the front end's pattern matches. | A copy of a marker in the payload of FEC lane 4i raised `fec_marker`, and a corrupted marker of a locked FEC lane 4i left it low. The `workload` run's copy and broken-complement cases fail without the mend. The `skew` run now expects no mark on the true marker that stands off the receiver's grid while `SPACING` is doubled, because to the block it is a payload copy. |
| `f144d96` | An engine whose queue region has given it a candidate in 8 reads in a row holds the next read back and sweeps its contexts in that slot. A miss found by such a forced sweep counts after 300 FEC-lane symbols, one found in a free slot after 120 as before. | An engine flooded with marker patterns had no free slot, so no missed marker was counted for the other lane of the engine, whose port kept delivering noise as valid data. Under normal marker traffic no sweep is forced. The `context_pipeline` run's flood case fails without the mend. |
| `7de56be` | A pending candidate keeps a flag that sets when the word time's low byte wraps while it waits, and a queue entry holds the low byte plus the index with its carry and the upper time bits as they stand and plus one. | The queue write compared the granted base with the low byte behind the 32-way select, and the read added the index to the 24-bit time after the macro's clock-to-output; both mapped as ripple chains and were N3's worst paths (-48.2 ps at the tree stage, -48.8 ps on the global routes). An assertion checks the flag against the compare at every write. |
| `a90fa9d` | The arbiter's two 32-bit prefix ORs are five levels of instantiated OR cells (`rtl/prefix_or.sv`). | Synthesis mapped the behavioural prefix as a ripple of 22 cells, -61.2 ps at N6's tree stage and -93.2 ps after its global-route rounds, where F13's mapping of the same RTL met by 92.9 ps. In N7 no arbiter path is under zero after the tree stage. |
| `3f59287` | `lane_align` registers ten local copies of `half_phase` (word timer, candidate path, each lane's front end and coarse deskew) from the low bit of the next phase, each an instantiated flop (`rtl/phase_copy.sv`); an assertion checks every copy against `half_phase`. | One register drove 526 loads across the lane side, and in N7 every endpoint under zero after the global-route rounds started at it (-58.3 ps). F14 reads +9.5 ps at the end of its global-route rounds. |

## Targets and results

Layout and sign-off figures come from run F5 (runs/F5-hold-eco.rst and the `runs/signoff.csv` that its `--record` wrote; the file now holds F19's record) and the release run on it, and from the project's own checks that F5 ran. Figures of the route and of memory come from F4, whose routed wires F5 keeps. `make ci` figures come from a clean CI rehearsal of commit `d2b2731`. Each row names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 800 bits per ck_lane cycle | 800 | signoff `bench` (`workload`), F5 |
| Bench runs | all pass, under 40 s together | 17 of 17 items pass (12 runs and `time_wrap`) | signoff `bench`, F5 |
| Mutants caught, all draw and control draw | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors 14; 94 and 100, see Bench) at F5; 27 of 30, 18 of 20 at `27d3754` (survivors 8 and 19; 100 and 110) | signoff `mutants`, F5 and `27d3754` |
| Line and branch coverage | 90% each | 99.6%, 98.5% | signoff `coverage`, F5 |
| Short `lane_rst_n` pulses (`make reset-glitch`) | the AXI slave serves the first access after any pulse | passes, 0 of 76 pulse positions fail (32 on the frozen RTL) | `make own-checks`, F5 |
| Latency, latest lane, from the ck_lane edge that samples the last bit of the marker's first symbol to the rising `fec_ck_half` edge at which the decoder captures the word | 16 ck_lane cycles | 12 when ck_half rises at that ck_lane edge, 11 when it does not (every marker measured in the twelve bench runs at `2c1e917`). `bench_latency_cycles`, which counts from the symbol's first bit to the launching edge, is 10 in `workload` and 9 to 11 over the runs at `27d3754` (9 in `workload` at F5) | bench, signoff `goals` |
| Synthesized cells | about 52,000 (ceiling 104,000) | 93,807 (84,608 without buffers and ties); signoff `size` passes | synthesis of F4, signoff `size`, F5 |
| Outline | 341.28 x 170.64 um (die 58,230 to 58,240 um2) | 58,236 um2 | signoff `goals`, F5 |
| Utilization without the keep-out, final | none | 50.7% (117,542 cells) | `make check-final`, F5 |
| SLVT share of cells | at most 28% | 8.6% | `make check-final`, F5 |
| Global route overflow | none before detailed routing | 0 on every layer | F4 |
| Detailed route violations | none | 0 after 16 of at most 16 passes (3 h 26 min with pin access, 14 threads) | F4, signoff `routing` |
| Detailed route memory | about 36 GB, no swap | 36.4 GB peak resident (35.6 GB by the router's own count), in its third pass; F2 48.1 GB | F4 (sampled once a minute) |
| Setup | met at SS, TT, FF in both modes | met: +9.2 ps at SS, the worst (F4 +13.5 ps; the ECO's clock leaf took 4.3 ps from `grant[6]`) | signoff `slack`, F5 |
| Hold, func mode | met at SS, TT, FF | met: +0.6 ps at FF (`word_time_high_less[14]` into the candidate queue macro's `wdata_in[27]`, -0.9 ps in F4), +14.8 at TT, +27.3 at SS | signoff `slack`, F5 |
| Hold, shift mode | met | met: +0.04 ps at FF (`axi_awvalid` into the AXI slave's state), +6.9 at TT, +9.1 at SS (F2: -40.8 ps on 174 endpoints at FF) | signoff `slack`, F5 |
| Clock pins and port registers | clock slew 60 ps at TT; port registers within 5% or 30 ps of the mean | met in both modes at every corner (F2: clock slew 95.4 ps on 8 pins at TT) | signoff `clocks`, F5 |
| Slew and capacitance | Liberty and SDC limits | met at every corner (F2: 40, 28 and 71 pins over at SS, TT and FF) | signoff `electrical`, F5 |
| Skew within each domain | 80 ps | met: ck_lane 70.7 ps at SS and 65.8 ps at FF; ck_half 59.2 / 49.1, ck_quarter 11.7 / 12.6, aclk 15.7 / 15.3 | `make clock-report`, F5 (F4 the same) |
| Insertion from the pin | 350 ps ck_lane, 420 ps divided | at SS ck_lane 423.6 ps, ck_half 432.6 ps, ck_quarter 378.2 ps; at FF 291.5, 286.7 and 235.2 ps. Missed after three attempts (designed trunk, clock gates copied by location, the divider flops' clock): best ck_lane 380.7 ps at SS on placement estimates (T1, trunk 1g); ck_half 403.0 ps on global-route estimates only with a divider clock that the RTL cannot have (T2) | `make clock-report`, F5 (F4 the same); T1, T2, S4 |
| Spread on every ck_lane to divided-clock crossing | 80 ps at SS and FF | met: 50.2 ps at SS, 39.8 ps at FF | `make clock-report`, F5 |
| Power on the workload, TT | none | 125.4 mW | signoff `power`, F5 |
| Static IR drop | 3% per rail | 2.84% on VDD and 2.68% on VSS | signoff `ir`, F5, fed at 31 points per rail (`signoff/power_sources.toml`) |
| DRC and LVS | no class of error beyond a stock block's; LVS clean | no marker in a judged rule (73,193 markers in 19 rules that stock blocks break too); LVS passes (ASAP7 has no LVS deck, so signoff traced metal and vias to cell pins) | signoff `drc`, `lvs`, F5 |
| Scan shift through every chain | all 16 chains | 16 of 16 (15,940 scan flops, 1,409 cycles), and a broken chain fails | `make scan-shift`, `make scan-shift-fault`, F5 |
| Four-state reset simulation | no unknown control output after reset | passes, and fails without the reset pulse | `make four-state`, `make four-state-fault`, F5 |
| Timing model against the block | within 5 ps optimistic and 25 ps pessimistic at every port | passes at SS, TT and FF; largest difference 21.57 ps pessimistic at SS (`fec_data[307]`) | `scripts/compare_timing_model.sh`, F5 views (F4 the same) |
| Sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS with `--release`: 30 checks pass, 4 not applicable (F4 gave SIGNOFF FAIL on the 0.9 ps hold miss and stale pending rows) | `signoff run --release` at `849d0d2` on F5 |

### Release 1.1, runs F13 to F16 and F19

F13 is the clean `make signoff` of `219a59c`, the tree fix `b321bb3` on the RTL before the three mends (runs/F13-clean-run.rst). F14, F15 and F16 are clean `make signoff SIGNOFF_FLAGS="--record"` runs of the mended RTL from fresh clones: F14 of `9f9e92d` (runs/F14-clean-run.rst), F15 of `c5ea25b` with M5 pairs at the centre column's row ends (runs/F15-clean-run.rst), and F16 of `a23221f` with the scan-enable tree split to 120 ps (runs/F16-clean-run.rst), which went on from its marker edit at `84d5f60` and had its sign-off made by a `make signoff-tool SIGNOFF_FLAGS="--record"` of its own. F19 is the `make signoff --record` of `bd123d2` in a clone beside the lock, with synthesis to placement taken from a fresh clone of `0b06ef2` with equal stage hashes, and its sign-off made again at `28d199f` (runs/F19-clean-run.rst). The earlier runs F10 and F11 of release 1.1 are in `runs/runs.rst` and their records.

| Target | Limit | F13 | F14 | F15 | F16 | F19 | Run |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL only on the pending row of clock slew at TT, under which nothing fails any more (38.9 ps); 27 checks pass | SIGNOFF FAIL with `--record`: 27 checks pass; `ir` fails (VDD 3.23%, VSS 3.20% against 3%); lock, frozen, antenna, rebuilt, levels and record do not apply | SIGNOFF FAIL with `--record`: 27 checks pass; `electrical` fails (28 loads of one scan-enable net at 337.6 ps at FF against 320 ps); lock, frozen, antenna, rebuilt, levels and record do not apply | SIGNOFF FAIL with `--record`: 28 checks pass; `clocks` fails (clock slew at TT); frozen, antenna, rebuilt, levels and record do not apply | SIGNOFF PASS with `--record` (at `28d199f`): 29 checks pass; frozen, antenna, rebuilt, levels and record do not apply | signoff |
| Setup, hold | met in both modes at every corner | setup +6.7 ps, hold +4.3 ps | setup +13.4 ps, hold +2.4 ps | setup +3.3 ps, hold +0.9 ps | setup +2.7 ps, hold +2.7 ps | setup +14.9 ps, hold +5.0 ps | signoff `slack` |
| Clock pins and port registers | clock slew 60 ps at TT | met: 38.9 ps at TT | met in both modes at every corner | met: 43.8 ps at TT | **missed**: 63.1 ps on 4 register clock pins of one leaf, in both modes | met: 38.2 ps at TT, in both modes | signoff `clocks` |
| Bench, coverage, mutants, faults | as in release 1.0 | 17 of 17; 90.0% and 85.0%; 8 of 8 | 17 of 17; 99.4% and 97.8%; 90% and 90% (27 of 30, 18 of 20); 12 of 12 | 17 of 17; 99.4% and 97.8%; 93.3% and 90% (28 of 30, 18 of 20; 90% and 90% by the bench alone); 12 of 12 | 17 of 17; 99.4% and 97.8%; 93.3% and 90% (28 of 30, 18 of 20; 90% and 90% by the bench alone); 12 of 12 | 17 of 17; 99.4% and 97.8%; 93.3% and 90% (28 of 30, 18 of 20; 90% and 90% by the bench alone); 12 of 12 | signoff |
| Power on the workload, TT | none | 124.7 mW | 127.1 mW | 127.2 mW | 127.2 mW | 127.7 mW | signoff `power` |
| Detailed route | no marker | 0 after 8 of 16 passes, router peak 34.5 GB | 0 after 8 of 16 passes, router peak 35.6 GB | 0 after 8 of 16 passes, machine peak 36.8 GB | 2 after 16 of 16 passes, router 36.3 GB; 0 after the wire edit of `flow/route_fix.tcl` | 0 after 10 of 16 passes, router 36.4 GB (37.3 GB peak resident) | signoff `routing`, router logs |
| Utilization, SLVT share | none, 28% | 50.6%, 8.6% | 52.4%, 8.4% | 52.4%, 8.4% | 52.5%, 8.4% | 52.6%, 8.3% | `make check-final` |
| Skew within each domain | 80 ps | met: ck_lane 77.9 ps at SS, 70.2 ps at FF; ck_half 58.4, ck_quarter 12.7, aclk 17.7 at SS | met: ck_lane 69.3 ps at SS, 59.4 ps at FF; ck_half 57.1, ck_quarter 10.4, aclk 5.2 at SS | met: ck_lane 65.5 ps at SS, 62.9 ps at FF; ck_half 61.3, ck_quarter 20.1, aclk 4.4 at SS | missed on ck_lane at SS: 81.9 ps; 74.0 ps at FF; ck_half 59.3, ck_quarter 16.7, aclk 4.9 at SS | met: ck_lane 59.9 ps at SS, 53.4 ps at FF; ck_half 56.0, ck_quarter 16.4, aclk 4.9 at SS | `make clock-report` |
| Insertion from the pin at SS | 350 ps ck_lane, 420 ps divided | ck_lane 351.2 ps (missed by 1.2 ps), ck_half 358.9 ps, ck_quarter 322.0 ps; at FF ck_lane 245.7 ps | met: ck_lane 342.5 ps, ck_half 355.5 ps, ck_quarter 319.7 ps; at FF ck_lane 236.7 ps | met: ck_lane 339.3 ps, ck_half 364.6 ps, ck_quarter 328.8 ps; at FF ck_lane 239.0 ps | ck_lane 354.8 ps (missed by 4.8 ps), ck_half 358.8 ps, ck_quarter 324.1 ps; at FF ck_lane 250.0 ps | met: ck_lane 326.9 ps, ck_half 353.7 ps, ck_quarter 303.1 ps; at FF ck_lane 222.0 ps | `make clock-report` |
| Spread on every ck_lane to divided-clock crossing | 80 ps | 64.2 ps at SS, 52.4 ps at FF | 50.5 ps at SS, 44.8 ps at FF | 59.6 ps at SS, 46.4 ps at FF | 73.6 ps at SS, 56.3 ps at FF | 59.7 ps at SS, 45.6 ps at FF | `make clock-report` |
| Scan shift through every chain | 16 chains | 16 of 16 | 16 of 16 (17,036 scan flops), and the bypassed chain fails | 16 of 16 (17,036 scan flops), and the bypassed chain fails | 16 of 16 (17,036 scan flops), and the bypassed chain fails | 16 of 16 (17,036 scan flops), and the bypassed chain fails | `make scan-shift`, `make scan-shift-fault` |
| Scan capture, four-state, clock-reset sweep, short resets | pass, and fail on their bad inputs | pass, and their bad inputs fail | pass, and their bad inputs fail | pass, and their bad inputs fail | pass, and their bad inputs fail | pass, and their bad inputs fail | `make own-checks` |
| Timing model, abstract, forwarded edges, pin order | pass; pin order as committed | pass at SS, TT and FF; pin order unchanged | pass at SS, TT and FF; `pin_order.csv` equals `doc/pin_order.csv` byte for byte | pass at SS, TT and FF; `pin_order.csv` equals `doc/pin_order.csv` byte for byte | pass at SS, TT and FF; `pin_order.csv` equals `doc/pin_order.csv` byte for byte | pass at SS, TT and FF; `pin_order.csv` equals `doc/pin_order.csv` byte for byte | `make views` |

## Using it

You need the machine's `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module in `$PYTHON_EXE`. `make model` also needs the Debian package `rumur`. Detailed routing runs at 14 threads (`ROUTE_CORES`) and peaked at 36.4 GB of resident memory in run F4, on a machine with 47.2 GiB; nothing else should run beside it. On this machine a whole `make signoff` from an empty build folder took 6 h 31 min in F4: 1 h 22 min to the detailed route, 3 h 26 min in it, and about 1 h 43 min for the ECO, the GDS, the views, the sign-off run and the own checks. A stage is only rebuilt when the content of its inputs changes, so `make signoff` again in the same checkout and build folder goes on from the last stage saved. In F5 that took 18 min for the ECO and 78 min for the views, the sign-off run and the own checks side by side. The stage hashes name each file by its path under `build/`, so to work on a run's database from another checkout, link that checkout's `build` to the run's build folder (`ln -s /path/to/run build`). Setting `FLOW_BUILD` to another path makes every stage run again.

| Command | What it does |
|---|---|
| `make ci` | The test command (776 s in a clean rehearsal of commit `28d199f`, a fresh clone with an empty HOME, beside F19's sign-off; 705 s for `948314f` beside F19's tree stage; 693 s for `6f8ce54` beside the first attempt's tree stage; 741 s for `86c4046` with nothing else running; 776 s for `2fedd0c` beside F17's synthesis and placement; 747 s for `2e37ba8` with nothing else running; 831 s for `26b0732` beside a trial's global route at 8 threads; 823 s for `c5ea25b` beside F15's synthesis and placement; 842 s for `b9f146d` beside F14; 932 s for `a90fa9d` beside trial N7; 692 s for `6ad1123` with nothing else running; 1,164 s for `e2466b7` beside a sign-off run): `signoff` on lock, design, bench, coverage and mutants, the four-state reset simulation and its bad input, the clock-reset sweep with the stretch set from its bench and with no stretch (which must fail), `make reset-glitch`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow stages, each saving its database under `build/flow/`. A stage runs again only when the content of its inputs changes. `route` is the capped detailed route and its antenna check; `final` takes the swap ECO of `flow/eco.tcl` on the filled database: one extraction, then hold rounds at FF, TT and SS in each mode. A path that its data cells cannot mend gets its launching register's clock leaf slowed. A setup check at SS and fill again end it. `make final FINAL_INPUT=7_7_route_fix` puts in the wire edits of `flow/route_fix.tcl` between the ECO and the final database (written for F16's route; it copies the database when the router left no marker), and `make final FINAL_INPUT=6_final` leaves the ECO out |
| `make views` | Hand-off views of the final database: LEF with the keep-out cut out of every layer, a Liberty timing model and SPEF for each of SS, TT and FF (one corner to a session), each model with a `_min` library of the earliest clock-to-output, the netlist with and without supply pins, the constraints of both modes, the pin order and the GDS. `scripts/compare_timing_model.sh` then checks each model against the block's own port slacks, `scripts/check_lef_keepout.py` checks the abstract, and `scripts/forwarded_edges.py` writes the forwarded-clock edges of each model to `views/forwarded_edges.txt` |
| `make signoff` | Every stage to GDS, the views, the whole `signoff` run and the project's own checks (`make own-checks`) |
| `make own-checks` | SLVT share, utilization and routing layers (`scripts/check_final.tcl`), clock skew, insertion, crossing spread and register counts per domain at SS and FF (`scripts/clock_report.sh`, each corner on its own SPEF, every register traced to the mux or divider gate that drives it), a shift through every scan chain (`scripts/scan_shift.sh`) with a broken chain that must fail, a capture through the divider gates with each enable stuck (`scripts/scan_capture.sh`) and with the gates' test enable on `scan_mode`, which must fail, the four-state simulation, the clock-reset sweep (`scripts/clock_reset_sweep.sh`) and `make reset-glitch`. On F10 it exits with status 2, because the clock report misses ck_lane skew at SS and FF and ck_lane insertion at SS. On F11 the clock report misses only ck_lane insertion at SS, by 1.1 ps |
| `make reset-glitch` | A bench run outside the twelve of `design.json` that sweeps a 0.15 ns `lane_rst_n` pulse over an aclk cycle at both ck_half phases and expects the next write and read to be served |
| `make clock-reset-sweep` | The clock and reset unit alone, with `lane_rst_n` pulses from 0.15 ns to 20 ck_lane cycles at every divider phase: no divided period shorter than nominal, each divided domain's reset applied at three or more of its edges before the ck_lane release, and pulses longer than the stretch released as without it. It passes at the RTL's `LANE_RESET_STRETCH` of 16 (648 cases, at least 3 ck_quarter edges in reset). `make clock-reset-sweep-stretch` sets the same 16 from the bench, and `make clock-reset-sweep-fault` runs it with no stretch, which must fail |
| `make placement-picture` | Draws `doc/images/placement_units.png` from the final database, every cell coloured by its unit |
| `make model` | Both Murphi models (outside CI) |

The specification is in `doc/` (reStructuredText): `specification.rst` for the design, floorplan and clocking, `interface.rst` for ports, registers and resets, `units.rst` for the boundaries inside the RTL, `exceptions.rst` for the timing exceptions, `model_checking.rst`, `design_review.rst` and `integration.rst` for the chip team. Every run of the flow has a row in `runs/runs.rst`, and the runs that decided something have a record beside it.

## Bench

The bench is `tb/rx_lane_allocator_tb.sv` with its reference model `tb/reference_model.sv`, and its twelve runs are listed in `design.json`. The `time_wrap` run is an extra bench in `signoff/rx_lane_allocator.toml`. It waits 3.36 million ck_lane cycles, with aclk and the lane drive held, until bit 23 of the word time is set, then aligns a 1x800G port across that bit and again after it. The bench checks every behaviour that `doc/interface.rst` settles, as assertions that fail a run:

| Behaviour | Runs | Check |
|---|---|---|
| `LANE_NUMBER` as last locked | `port_move`, `robustness`, `resets` | Kept while contexts are out of lock (move, missed markers, foreign markers), 0 after `lane_rst_n` |
| Pending limit of 33 cycles | `markers` | Extra markers 2 cycles late are dropped and counted at once, and those 38 cycles late are never dropped |
| Spacing after a `SPACING` write | `skew` | Contexts in lock and in verify keep the expected time that they hold and use the new spacing after it |
| Release to `LOCKED` and to `fec_valid` | `workload`, `breakout`, `port_move`, `robustness`, `signal_pulse`, `map_bounce`, `skew` | Each bound on its own: `LOCKED` shows a port's last context within 1.2S + 70 cycles of the release (plus 0.4S + 68 for each bit-offset step), and `fec_valid` rises within 2(41k + C + 24) cycles after that, with the bounds of ports that rose in between added. A bound fails when the back-to-back `LOCKED` reads prove it missed |
| Accept after `lane_rst_n` and `aresetn` | `resets`, and the `make reset-glitch` sweep | At most 18 and 11 aclk cycles (the runs saw 12 to 16 and 9) |
| Second access after a response | `registers` | Accepted 2 aclk cycles after the handshake at the earliest |
| A map write restarts only the ports that it moves | `map_bounce`, `port_move` | An unmoved port aligns within its bound while other lanes are moved every few dozen cycles |
| Alignment after a relock beside a lane that stayed locked | `fine_depth` | A FEC lane misses four markers and locks again while another FEC lane of its port misses one or two markers or mislabels two. `fec_valid` and `link_up` rise within 2(41k + C + 24) cycles of the `LOCKED` read that shows the lock, and `link_fault` never rises (2 cases on 1x800G and 32 on 8x100G at spacing 1001, and 8 on 8x100G at spacing 160, where the other FEC lane's first missed marker is counted after the relock on half the lanes) |
| Missed markers under a full candidate load | `context_pipeline` | Beside a lane that floods its engine with marker patterns, a lane without markers counts 16 bad markers and 4 lock losses by the end of the fifth period, and its port is down one marker period after the fourth miss is due |
| `fec_marker` on the port's markers only | `workload` | Low on the word of a marker copy in the payload, high with its position on a marker whose lane-number complement is broken, on 8x100G and 1x800G. Each copy or broken marker counts one bad marker and the port stays up |

Each of these checks was seen to fail on a bad input. The patches in `tests/faults` plant one bug each, and `signoff run --only faults` showed all twelve caught by their runs at commit `8b1570c` and again on the RTL of `aa21630` (the first eight also at `30eee80` and `4568a69`). The last four put back the three faults mended after F12: `marker_times_on_accept_one_fold` (posted times on accepted markers only and one fold, caught by `fine_depth`), `marks_from_pattern` (`workload`), `sweep_in_free_slots_only` (`context_pipeline`) and `one_fold` (the single fold alone, caught by `fine_depth` at spacing 160, where a port comes up late with 32 coarse words too many). Each of the three new cases of `fine_depth` at spacing 1001, `context_pipeline` and `workload` also failed on the RTL of `219a59c`, before the mends. Two of them (`late_locked_view` and `slow_settle`) each break one of the two bounds to `fec_valid` and leave their sum met. `late_locked_view` delays `LOCKED` by 48 ck_half cycles since `4568a69`. The gated divider of release 1.1 locks the `port_move` windows 62 to 86 ck_lane cycles inside their release-to-`LOCKED` bounds, and the run reads `LOCKED` every 22 cycles, so the earlier 32-cycle delay passed `port_move` in run F7 (it was caught by `breakout`). A sweep of the delay on the F7 RTL showed `port_move` catching it from 38 ck_half cycles.

The `LOCKED` to `fec_valid` bound cannot be shown met in most runs. The reads bracket the moment `LOCKED` shows the last context only to about 33 cycles, and in the runs of commit `30eee80` the window holds the limit (for example 779 to 812 cycles against 806 in `workload`, and 365 to 398 against 386 in `port_move`). The bench then prints a note and counts it, and fails only when the reads prove a miss. `latency_cycles` counts ck_lane edges from the edge that samples the first bit of a marker's first symbol to the `fec_ck_half` edge that launches its word, which is 2 fewer than the latency of the interface (to the edge at which the decoder captures the word, from the edge that samples the symbol's last bit), or 1 fewer when the symbol spans two pin cycles.

At commit `27d3754` four mutants survive (27 of 30 and 18 of 20 caught, 90% in both draws; `signoff run --only lock,design,bench,coverage,mutants,faults`, 1,217 s for the mutants). Line and branch coverage are 99.3% and 97.4%. Two survivors, one in each draw, sit in the lane reset stretch of `2c1e917`: mutant 8 holds its `active` flag at 0 and control mutant 110 holds bit 15 of its count at 1. The bench sees no change from either, and only the clock-reset sweep catches them, which is a weakness of the bench's reset runs and not an argument that they are equivalent. The other two are shown free by argument:

- Mutant 19 holds the `scan_clk` input of the aclk clock mux at 1. The mux passes that input only when `scan_mode` is high, and the bench never raises `scan_mode` nor toggles `scan_clk`, so no run can see it. In the netlist, a stuck `scan_clk` leg would stop every aclk flop in shift mode, which the scan shift check through the aclk chain would show; that check runs on the netlist, not on the mutant, so this is an argument and not a catch.
- Control mutant 100 ignores the reset copies in the slave's `start_ok`. During `aresetn` the slave is held in reset, and during the lane reset every ready is masked, so the only change is an accept one aclk cycle earlier after the lane reset ends (12 cycles instead of 13 in `resets`). The interface bounds this accept from above only, so the mutant changes only what the specification leaves free.

## Closed and open

Closed:

- Specification (`doc/specification.rst`, now with an insertion budget by sink group), interface and register map (`doc/interface.rst`), unit boundaries, the design review table with every finding and its covering test or run (the review of the divider clock change added findings 30 to 35), and both Murphi models with their fault variants (`make model`, `make model-faults`).
- Three faults of the RTL found at the ports after F12 (the table of changes above), each mended at its cause with a bench case that fails on the RTL of `219a59c` and a fault patch that `signoff run --only faults` sees caught (twelve of twelve at `8b1570c`). The reset-pin exception gives its true reason.
- The interface states what a reader of the ports had to guess: word and slot, the bit offset, the first marker taken after a release, the stop bounds of a port, the register lag, counter writes with no strobe, the order of waiting accesses, refused `SPACING` writes, the lane reset racing a completed access, and the latency to the `fec_ck_half` edge at which the decoder captures the word (11 or 12 ck_lane cycles), which the bench now checks against the 16-cycle limit.
- Clock slew at TT on routed wires: 38.9 ps in F13 (`b321bb3`), where F11 and F12 had 107.3 ps.
- The four RTL changes after the freeze, each with its reason (above). `make reset-glitch` passes, and sign-off finds no shift-mode port skew on the divider flops (F2).
- The bench checks every behaviour that the interface settles, each bound to `fec_valid` on its own, with a fault patch for each that `signoff run --only faults` catches (eight); mutant 2 (the bit-23 time) is caught by `time_wrap`; the latency is exact at any period.
- Flow to GDS as the project's own stages (`flow/`), run from an empty build folder in F2: synthesis, floorplan, pins and power grid, scan swap and 16 chains stitched again by clock leaf, placement, clock trees with macro branches of their own and shift-mode balancing, global route with four hold rounds, detailed route, fill, the swap ECO, GDS and hand-off views (`make views`).
- Shift-mode hold at its causes (runs/H1-shift-hold.rst): every timing session reads the clock gates' arcs unconditioned, so the global-route rounds see the registers behind the gates in shift mode, and the scan_clk legs are SLVT buffers checked at FF (the flow stops when a domain's mean is 20 ps or more off ck_lane's). On F3's global routes no endpoint is under zero at FF or SS in shift mode after the rounds. The hold class tables at FF and TT before repair and the buffer counts are in H1.
- Slew after routing (runs/R1-slew-after-route.rst): the global-route repair keeps a 30% slew margin, measured by net class on F2's routed wires, and the scan-enable tree is split to 176 ps at FF. A repair stage on the routed database (`flow/route_slew.tcl`) is written but kept out of the default flow, because each of its rounds is a whole detailed route on this OpenROAD.
- Router memory at its driver (runs/M1-router-memory.rst): neither the allocator nor the thread count moved the first pass's memory; the rails' V1 arrays did, and one V1 cut every 0.54 um took 37% off the first pass on F2's global routes, with the static drop of F2's layout unchanged (2.84% and 2.67%). F3's route peaked at 36.3 GB resident in its first two passes, against F2's 48.1 GB.
- The grid's M3 landings are centred on the M3 tracks and checked in CI (`scripts/check_grid_landings.tcl`). The ECO's -484 ps setup figure in shift mode was a stale worst-slack figure of OpenSTA, and the ECO now reports each step from a full timing update (true figure +512.8 ps). `scripts/hold_classes.tcl` takes its build folder from `FLOW_BUILD` or the checkout.
- Macro branches set against their own launch registers, 10 ps ahead, on placement estimates and again on the global routes with the clock nets routed. On the designed trunk that step can take a delay stage out, which made the global route stop in T2 (EST-0104), so the repair of the global routes now runs in a session of its own.
- Clock insertion: three attempts on the trees (runs/T1-designed-clock-trunk.rst, runs/T2-designed-trunk-to-global-route.rst, runs/S4-divider-flops-on-the-pin.rst), each judged at the tree stage and the trunk through global route. The designed trunk (`CTS_TRUNK=designed`) took the latest ck_lane sink at SS from 458.8 to 408.8 ps and the latest ck_half sink from 445.7 to 429.2 ps on F3's placement, on global-route estimates, kept every crossing spread within 80 ps, and saved 17% of the hold buffers (T4). Its detailed route ran about 44% slower than F3's and had a third more violations at 80% of the first pass, so the stock tree stays the default, and with its defaults the merged tree part gives a tree identical to F3's. The gate copies are a setting too (`CTS_GATE_CLONE=1`).
- Sign-off: `signoff run --release` at `849d0d2` on F5's database gives SIGNOFF PASS. lock, design, bench, coverage, mutants, faults, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs, parasitics, corners, routing, electrical, slack, clocks, sdc, constrained, exceptions, goals and record pass. antenna (ASAP7 has no antenna rules), frozen, rebuilt and levels do not apply. The project's own checks on F5 that pass: SLVT share, utilization, routing layers, every signal net routed, no router marker, the scan shift through all 16 chains, every skew and crossing spread at SS and FF, ck_quarter insertion, every insertion at FF, the four-state simulation and the short reset pulses. Each of these scripts was seen to fail on a bad input.

- Route time (runs/L1-route-layer-reserve.rst): the global router leaves 60, 45 and 30% of M2, M3 and M4 to the detailed router and 15% of M5 to M7 (`flow/route_layers.tcl`). On F3's tree database that moved 41% of M2's demand to higher layers for 2.5% more wire, and in F4 the router's first two passes ended with a quarter fewer markers; with 14 threads they took 88 min against F3's 109, and the route converged to no marker in its 16th pass. The whole run fitted in one session for the first time.
- Run F4 cleared what F2 left open at slew (every corner), clock-pin slew at TT, hold in shift mode at TT, ck_lane skew (70.7 ps at SS) and the crossing spread (50.2 ps at SS).
- F4's last hold miss (0.9 ps at FF, runs/F5-hold-eco.rst): the ECO now slows the clock leaf of a launching register where a path's data cells are all of the slowest flavour already, guarded by setup at SS and by hold into the leaf's registers. In F5 it swapped one leaf from SL to L and mended the path (+0.6 ps) without a wire changed.
- Release 1.0 (below), with the integration notes and views from F5.

Open (`signoff/pending` has no rows after F19):

- Release 1.0 (F5): clock insertion targets at SS, missed after three attempts: ck_lane 423.6 ps against 350 ps and ck_half 432.6 ps against 420 ps (F4 and F5; met at FF). They are the specification's targets, which `signoff` does not measure, and they stood as the project's own rows in `signoff/pending` for that release. What limits them: the far ck_half taps are four 60 um repeater stages from the root, which with the divider flop (about 70 ps to its clock pin and 70 ps clock to output) puts the latest ck_half sinks at about 435 ps, and ck_lane is delayed to keep the spread, which puts its latest sinks (behind clock gates of the candidate path and the context store) at 380 to 425 ps. Clocking the divider flops from the pin would take 30 ps off every divided sink, but in shift mode every flop must run on `scan_clk`, and a divider mux of their own gave nothing. The designed trunk is not the default, because its first detailed-route pass was slower and had more violations than the stock tree's (T4); why it routes worse was not found.
- Release 1.0 (F5): hold margins after the ECO are thin, +0.04 ps in shift mode at FF at `axi_awvalid` and +0.6 ps in func mode at FF. Both are met on sign-off's own extraction. The ECO's clock-leaf step stopped at L where sign-off's parasitics gave +3.5 ps at R, and which of its tests put back the R swap was not logged.
- The slew stage on the routed database is not in the default flow, and no run has used it to its end (R1); F4 met slew without it.
- The synthesized netlist has 93,807 cells against the plan's 52,000 (`runs/S1-first-synthesis.rst`); signoff's size check passes.
- Mutants 8 and 19 and control mutants 100 and 110 survive at `27d3754`, and the same four at `f4e6946` and in the CI rehearsals of `a90fa9d` (numbered 8, 20, 101 and 111 there, since `rtl/prefix_or.sv` joined the file list) and `b9f146d` and `c5ea25b` and inside F14's sign-off (9, 21, 101 and 111, with `rtl/phase_copy.sv`) (see Bench): 19 and 100 are free by argument, and 8 and 110 sit in the lane reset stretch, which only the clock-reset sweep catches. The `LOCKED` to `fec_valid` bound is seldom settled by the reads (see Bench).
- Release 1.1 is not cut: F19 is the first layout of the mended RTL that meets sign-off and every own target, and no `--release` run has been made on it. F14, F15 and F16, the earlier layouts of the mended RTL, each missed one sign-off check (IR drop, load slew of one scan-enable net, clock slew at TT). The word timer's `word_time_next` add from its local copy of `half_phase` was the worst setup path in F15 and F16 (+3.3 and +2.7 ps after the ECO); in F19 setup at SS read +14.9 ps on the ECO's extraction. The retry of a global-route repair session after a router error leaves setup repair out of that session (`9de0793`); no run has needed it since.
- ck_lane insertion at SS on the routed wires was 351.2 ps in F13, 342.5 ps in F14, 339.3 ps in F15, 354.8 ps in F16 and 326.9 ps in F19 (limit 350 ps). On placement estimates after the tree stage F19 reads 347.9 ps, 2.1 ps inside the limit, so the margin before routing is thin; the routed clock came 3.3 to 21.0 ps earlier than that estimate in F15, F16 and F19. Two far loads stay behind wire-bound stages in F19 (`clkbuf_split_74` and `clkbuf_split_59`, 348.9 and 348.5 ps on the tree stage's estimates), for which no way that the step tries was faster without taking registers before 300 ps.
- Clock leaves are routed as signals, mostly on M2 to M4 (the clock layers M5 to M7 bind only nets that drive no register), so a leaf's clock slew follows its detailed route. F16 missed the TT limit on one branch of one leaf (`fec_valid[1]` at 63.1 ps, where F15's route of the same net gave 35.7 ps); F19 meets it (38.2 ps). No check before the detailed route bounds a leaf's routed slew.
- In F19 the ECO's own extraction left three hold endpoints under its 5 ps margin at FF in shift mode, the worst at -1.2 ps (`u_lane_align.lane_signal_ok[1]`, from an input), which the ECO's data-cell swaps could not mend; sign-off's `slack` check, on its own extraction, passes all 45 items.
- The wire edit of `flow/route_fix.tcl` is written for F16's route of one net, and is out of the flow from `6f8ce54` on; it runs at `84d5f60` (F16's continuation) and with `make final FINAL_INPUT=7_7_route_fix`. On any other route it copies the database when the router left no marker, and stops on a marker that no edit covers.
- Finding 33 (a short `lane_rst_n` pulse and the divider clear): with the stretch of 16 the clock-reset sweep shows no short divided period and at least 3 ck_quarter edges in reset before the ck_lane release for pulses from 0.15 ns to 20 cycles, but no test runs the shortest pulse in traffic, and the stretch's own bounds have no slack (16 is the least that passes the sweep, and the bench's first accept after the pulse comes at up to 18 aclk cycles against 18).
- Leaving shift mode needs the reset order of `doc/integration.rst` (finding 34), which the bench does not run.
- `doc/integration.rst` takes its views, clock, sign-off, power and IR figures from F19; where a paragraph still gives F16's figures (the macros' own power rows, the short-reset and port-budget paragraphs), it names F16. The reconvergence credit of the timing model's pessimism was measured on F5 only. D2b is named only where it gave the bad input on which the timing-model check and the abstract check were seen to fail.

## Release 1.1 (not cut)

What changed from release 1.0, and why (each change is in the table of changes above, the design review rows 13 to 17, the specification and the exception table):

- ck_half and ck_quarter come from two clock gates on the lane mux output, enabled one cycle ahead by the phase counter, with `scan_en` as test enable, so the divider flop's 110 ps no longer sits in the divided clocks' path and scan sees the divider (`make scan-capture`). The clear holds both enables low for four cycles. The constraints define the divided clocks with `-edges`, and the views, `scripts/forwarded_edges.py` and the integration notes give the forwarded clocks' 25% waveform.
- The tree step puts no delay stage on the ck_lane root and takes the tree builder's delay stages out where they make a branch late (run K1, judged at the tree stage and on the global routes). The designed trunk is gone.
- Strips without rows beside the deskew macros' inner pin edges. F7's detailed route reached no marker in its 6th pass of 16 (F4 needed all 16).
- The ECO's clock-leaf step logs which test put a swap back. The placement picture by unit is new, and the integration notes break down sign-off's `macro_power_mw` (the macros' own rows plus 25.5 mW that the limits add for the IR check).
- The ck_lane reset is stretched to 16 cycles (review row 14), and the ck_half and ck_quarter resets retime the ck_lane domain's reset in one plain flop (`2c1e917`), so that both the three-edge rule and the bench's 18-cycle accept bound hold.
- The tree step splits again the nets that take over trimmed stages' loads, gives registers that a macro separates from their leaf buffer a buffer copy on their side (`f60f08a`, for F7's clock slew at TT), and aims the shift-mode aclk leg 15 ps behind ck_lane at SS (`29728d6`). `e28f6c0` feeds the late clock gates of ck_lane from the ungated tree (trials Q1 to Q5, F11's tree stage). `b321bb3` takes macros less than 5 um apart as one wall, and a tree buffer left on a macro at its nearest edge, when it gives registers behind a macro a buffer copy (F11's clock slew at TT, trial W1).
- The ECO has a setup step guarded by the FF hold rounds (`e6406b0`); a global-route repair session that the router stops (GRT-0228 after GRT-0304) runs once more, at first with the net held out (`2f1c16b`), then on placement estimates with a full route (`82f41fa`), now with setup repair left out of the repeated session (`9de0793`); `make check-final` counts the pin-edge strips and `make scan-shift` models every clock gate flavour (`981272d`); the `late_locked_view` fault lags by 48 ck_half cycles (`4568a69`).
- The three RTL mends of the table of changes: the marker grid for `fec_marker`, posted marker times on the grid with a fold of up to four spacings, and a forced sweep under a full candidate load, with a bench case and a fault patch for each.

Why it is not cut: F10 gives SIGNOFF PASS with `--record`, but it loses ck_lane skew, which release 1.0 met. F11 and F12 lose clock slew at TT. F13 loses nothing that release 1.0 met, but its RTL has the three faults mended after it. Of the runs of the mended RTL, F14 fails IR drop, F15 load slew on one scan-enable net and F16 clock slew at TT with ck_lane skew and insertion at SS; F19 gives SIGNOFF PASS with `--record` and meets every own check, but no `--release` run was made on it and the release is not cut.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its sign-off is `signoff run --release` at commit `849d0d2` on the database of run F5, which gave **SIGNOFF PASS** (30 checks pass; frozen, antenna, rebuilt and levels do not apply; 14:13 to 15:25 UTC, 2026-12-22). The commits after `849d0d2` up to the tag change only the documents and the run records.

- The run it comes from: F5 (runs/F5-hold-eco.rst) is run F4, the clean `make signoff` of commit `3c9ee0d` from a fresh clone and an empty build folder (6 h 31 min, router peak 36.4 GB resident, runs/F4-clean-run.rst). F5 is what `make signoff` at commit `fa6dfe8` did in a copy of F4's build folder: it ran again from the ECO stage, whose script had changed, and reused every stage before it. Whether a second such run repeats F5 byte for byte was not tried. From an empty build folder, `make signoff` is a whole run again.
- What it contains: the RTL (`rtl/`), constraints of both modes (`constraints/`), the flow (`flow/`, `Makefile`), the bench and its faults, the sign-off configuration, and the hand-off notes (`doc/integration.rst`, `doc/pin_order.csv`). `make views` writes the views from the run's database: the GDS, the LEF with the keep-out cut out of every layer, Liberty with `_min` libraries and SPEF at SS, TT and FF, the netlist with and without supplies, and the SDC of both modes with the exception table. On F5 the timing-model check passes at all three corners and so does the abstract check. None of these files is committed.
- The pin order did not change: the `pin_order.csv` that F5's `make views` wrote equals `doc/pin_order.csv` line for line (2,649 signal pins and 202 strap shapes).
- Not met, and open: the two clock insertion targets at SS, which the specification sets and the own clock report measures (ck_lane 423.6 ps against 350 ps, best 380.7 ps on placement estimates; ck_half 432.6 ps against 420 ps, best 403.0 ps on global-route estimates with a divider clock that shift mode forbids). Both were missed after three attempts, and the cause is given in the open list above. They do not enter `signoff`'s verdict.
- Trial as a new user (2026-12-22, commit `d2b2731`). A fresh clone ran `make ci` with an empty HOME and an empty build folder (`.ci/run`), and passed in 1,488 s. A second fresh clone had its `build` linked to a copy of F5's build folder. There, `make views` found every input unchanged and rebuilt nothing (30 s). `make own-checks` took 19 min and gave F5's figures. It exited with status 2, and its only failure was the clock insertion at SS. Two things in the README were wrong or missing, and both are now fixed: it did not say that another checkout must reach a run's database through the `build` link, because `FLOW_BUILD` set to another path renames every stage's inputs and rebuilds from synthesis; and it did not say that `make own-checks` fails while the insertion targets are open.
