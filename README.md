# igloo-edec

`edec` is the entropy decoder of one decoder core in an 8K broadcast decoder
SoC. It takes slice data from the stream DMA on a 128-bit valid/ready port,
decodes one context-coded bin per cycle (or two bins per cycle in bypass runs)
with a binary arithmetic decoder, and sends syntax elements (64-bit words) and
4x4 coefficient groups (256-bit words) to the reconstruction block. Firmware
configures it over a 32-bit AHB-Lite slave. The syntax is the project's own,
modelled on the coding tools of AVS3. The block is implemented flat in ASAP7
at 850 MHz, with 18 SRAM macros, as one hard macro that the SoC places twice.
Revision A0 is the layout that `make` builds; revision B0 is a hold and
transition ECO on A0's routed database (`eco/`, `make b0`).

<img src="doc/layout_final.png" width="480" alt="final layout">

Final layout of the ninth full pass (commit db3f956; `scripts/layout_picture.py`,
which `make picture` runs, on its final DEF, fill left out): standard cells in grey, the bitstream FIFO in orange, the
neighbour row in blue, the context banks in red and the level store in green.
`doc/layout_placed.png` shows the fourth pass after placement.

## Status

Neither revision is signed off. The last whole sign-off run from `make signoff`
is run 4 (the fourth full pass, commit 0dadbd2); the A0 column of the targets
table comes from it unless a row names the ninth pass.

The ninth full pass (`runs/ninth_pass.rst`) started from a clean checkout of
commit db3f956 and was not moved forward. On the eighth pass's faster machine it
reached its final database in 167 min of stages (detailed route 59 min, the
post-route repair with its whole second route 75 min), inside the four hours
aimed at for A0. `make` then stopped at the final timing report, which did
not read the RVT Liberty of the repair's swapped hold buffers (53 endpoints
unconstrained); the reports read it from commit 5062449. A whole sign-off run
by hand on the pass's final database passed 27 checks, routing, drc, lvs and
clocks among them, and failed two, now the rows of `signoff/pending`:

* electrical: 2 pins over 150 ps at SS (158.2 and 156.5 ps);
* slack: `func` setup -0.5 ps at SS on one endpoint; hold passed by 0.007 ps.

Both come from the whole detailed route after the post-route repair: it
routes clean, but it lays every signal net anew, draws new detours (a pin
from under the repair's 105 ps aim to 158 ps) and moves setup and hold by
several ps. Margins taken before it (20% and 5 ps on trial reroute-1, 30% and
8 ps on the ninth pass) have not covered it, and the threshold-swap session
after it (`flow/route_swap.tcl`) found no driver with a twin to swap. A
second repair on the second route's extraction crashed OpenROAD in a probe
(`repair_timing` in a threshold swap); its changes would need a route that
keeps every other wire, the kind that no trial has yet ended clean in
sign-off's routing check. This is the open item for A0.

B0's constraints now hold data nets to 110 ps and the frozen clock network
to A0's 150 ps (`eco/constraints/b0_sdc.tcl`), as the B0 rules name data nets
alone; sign-off's constraint check accepts this form, and its electrical
check then judges no clock pin at 110 ps (`runs/eighth_pass.rst`). Before, the
frozen tree's clock buffer inputs failed B0 at up to 134 ps (trial
b0-route-1, `runs/eco_full_route.rst`). B0's repair margin is now 15%. No B0
round has run with either change.

Run 4, closed and open. In run 4 every setup and hold item passed (`func` setup
+10.7 ps at SS; hold +2.4 ps at FF in `func`, +0.9 ps at FF in `scan_shift`),
as did clock slew, data-net transition, power, static drop, LVS and the
project's eight own checks. Its verdict was SIGNOFF FAIL only through the
post-route repair's incremental route: sign-off's routing check found 213
corner-spacing and end-of-line markers between the repair's new routes and the
wires it held as special wiring, whose corners and line ends the router does
not see, and the DRC deck found 54 corner-to-corner errors at them. The whole
route after the repair has replaced that incremental route, and on trial
reroute-1 and the ninth pass sign-off's routing and drc checks passed.

The seventh full pass (`runs/seventh_pass.rst`) started from a clean checkout
of caacbe4 and was moved forward to 448a280, a589b50 and cdd2ed8 while it ran,
each time before the stage that reads the changed files, since a trial beside
it showed three faults ahead of it: fill had no RVT fillers for the repair's
RVT hold buffers (`DPL-0050`), the post-route `repair_design` without margins
left a pin at 152.6 ps against 150, and the incremental route ended on the
router's own count although sign-off then found 182 markers between routed
and held nets. The incremental route now ends only at a check by the router's
checker in a session of its own. At the session's end the pass was in the
sixth round of that route (the first check found 309 markers at routed nets,
and the zone round after it stood at 10 violations), so it has no sign-off
run.

Still open for A0, beyond the two rows of `signoff/pending`:

* A `make signoff` of one commit that runs to its end: the ninth pass stopped
  at its final report (fixed since), so no whole run of A0's own checks with
  the sign-off run has come from one commit since run 4.
* The clock network against 150 ps at SS in B0 is met on the ninth pass (no
  clock pin failed A0's electrical check); B0's `cells_moved` goal (1,252)
  still rests on the second pass's count of placed cells.

Earlier work on these items is recorded in `runs/sixth_pass.rst` (hold
margins and the shift-mode repair one corner a session), `runs/seventh_session.rst`
(B0's constraints, the clock repair, the layer adjustments, the first round
of the incremental route in a session of its own and its `DRT-1231`
retries), `runs/eco_route_probe.rst` (the incremental route on a small
layout) and `runs/ci_time.rst` (CI's time).

The fifth full pass (commit df144f8) tried the router's own incremental mode
with no wire held (`ECO_HOLD=0`): its first two passes each visited the whole
die and left 2,632 and then 686 violations, and its third stopped with
`DRT-1231` on a pin that the repair had not touched (`runs/fifth_pass.rst`).

B0. The ECO (`eco/`, `make b0`) repairs hold in shift mode at FF, TT and SS,
one corner a session, then transition, setup and hold in the functional mode,
and routes with the same incremental route as A0's repair, in two rounds, then
fill. From commit 9ee3ce2 it repairs transition first by swapping the LVT
drivers of data nets to their SLVT twins, and from 69c3237 hold first by
swapping hold buffers on short paths to their RVT twins (the post-route repair
of A0 does the same); the twins have the same footprint and pins, so nothing
moves and nothing is routed again for them. On the sixth pass's tree-stage
database with placement estimates, 18 transition swaps took the pins over
110 ps from 371 to 262, and 2,011 hold swaps took the functional endpoints
under a 15 ps trial margin from 3,380 to 2,685. Its first trial (`runs/b0_eco.rst`), on an
earlier A0 layout, brought the pins over 110 ps from 534 to 25 and shift hold
at FF from -2.16 to +5.01 ps, with 403 cells added, 8 resized and 2 of 65,062
moved, and hold buffers of A0 and B0 at 3.22% of the standard-cell area; it
stopped in its route, so B0 has no database and no sign-off run.

The specification gives B0's 110 ps for data nets, and run 4's worst
transition, 144.2 ps at SS, is on a clock buffer's input of the tree that B0
freezes. Commit 3a7e1f1 held only the data paths of every clock to 110 ps
(`set_max_transition -data_path`); sign-off's constraint check does not accept
that form (above), so from 58dddb4 B0 held the whole design to 110 ps and
A0's tree was built towards it. From 53f0d83 B0 sets 110 ps on the design and
150 ps on the clock paths, which the check accepts (Status, above).

`make signoff` now runs both revisions: A0, and the B0 change on A0's final
database with its own checks and its sign-off run, which with `make -j2` runs
beside A0's own checks and sign-off (`make signoff-a0` for A0 alone). It has
not yet run as a whole. The block is flat, so flat timing across a hierarchy does not
apply.

## Targets

A0 figures are from whole sign-off run 4 (the fourth pass, commit 0dadbd2)
unless the row says otherwise; B0 figures are from its first trial
(`runs/b0_eco.rst`), which has no sign-off run.

| target | specification | A0 (run 4) | state | B0 (trial) |
|---|---|---|---|---|
| clock, `core_clk` | 1.176 ns (850 MHz), setup at SS | +10.7 ps (`u_seq.next1[199]` to `u_ctx.model_q[27]`) | met | +1.6 ps, flow estimate |
| clock, `fabric_clk` | 2.5 ns | met | met | not run |
| hold | 5 ps uncertainty (B0: 10 ps), SS, TT and FF | +2.4 ps at FF in `func`, +0.9 ps at FF in `scan_shift`; every corner passes | met | `scan_shift` +5.0 ps at FF, flow estimate |
| routing and DRC | no router violation; DRC as a stock block | 213 routing markers and 54 DRC errors between the post-route repair's new routes and held wires | open | not routed |
| throughput (`bin_rate`) | ideal / measured at least 1.0 | 40,447 / 40,446 on the workload | met | unchanged logic |
| bench | every run passes on the RTL | 16 of 16 runs, and every run on the synthesized and routed netlists | met | not run |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | met | -- |
| mutants | 85%, and 70% in control | 27 of 30, 18 of 20 in control | met | -- |
| faults | each planted fault caught | 6 of 6 | met | -- |
| cells | about 50,000 placed | 60,739 placed with taps; 53,747 synthesized | recorded | 403 added, 8 resized, 2 moved |
| utilization | 53% | 53.0% by the outline, 58.3% routed (cells, taps and macros) | met at the outline | frozen |
| outline | 1.5:1, die at most 23,800 um2 | core 183.168 x 122.580 um, die 187.488 x 126.900 um (23,792 um2) | met | frozen |
| SLVT share | at most 25% | 1.1% (flow report) | met | not run |
| scan | 16 chains, one on `ahb_hclk` | 15 chains of 523 or 524 flops on `clk`, one of 258 on `ahb_hclk`, shifted through on the final netlist | met | not run |
| skew at port registers | 30 ps from the mean | 48.3 ps at SS, 36.1 ps at TT, 30.002 ps at FF (`cg_data_reg_171` early); the sign-off bar of 58.8 ps passes | open | frozen |
| clock slew | 60 ps at TT | 53.8 ps | met | frozen |
| data-net transition | 150 ps (B0: 110 ps) | no pin over 150 ps; worst 144.2 ps at SS, on a clock buffer's input | met | 25 pins over 110 ps after repair, flow estimate |
| hold buffers | A0 and B0 together under 10% of the standard-cell area | 3.00% (3,423 buffers) on the final database | met | 3.22%, flow figure |
| power | workload activity, 1.5 mW per macro | 94.3 mW at TT | measured | not run |
| static IR drop | 2% per rail | 1.30% (9.1 mV), fed from the M9 pins | met | not run |
| LVS, antennas | no class beyond a stock block's | LVS passes; the kit has no antenna rules | met | not run |

The specification asks 30 ps of skew at the port registers. Sign-off's own
bar for `core_clk` is 58.8 ps, which run 4 passes, but the 30 ps target is
missed at every corner, at FF by 0.002 ps. The earliest port registers are
output registers of the reconstruction port; in the second pass the figure was
34.4 ps at SS, and in the third 46.9 ps. It stays open here.

### Whole sign-off runs

| check | run 2 (second pass, c8d4b27) | run 3 (third pass, ac237a1) | run 4 (fourth pass, 0dadbd2) |
|---|---|---|---|
| lock, design, bench, coverage, mutants | pass | pass | pass |
| gatesim, size, equiv, rtl, structure, crossings | pass | pass | pass |
| placement, macros, grid, corners, parasitics | pass | pass | pass |
| drc | pass | pass | 54 corner-to-corner errors (M2.S.6, M3.S.6) at the repair's new routes |
| lvs | pass | pass | pass |
| antenna | N/A (the kit has no antenna rules) | N/A | N/A |
| sdc, constrained, exceptions, goals, faults | pass | pass (goals now hold the outline's die area) | pass |
| power | 94.1 mW at TT | 94.3 mW at TT | 94.3 mW at TT |
| ir | 1.66% on VDD, 1.53% on VSS | 1.30% on VDD, 1.18% on VSS | 1.30% |
| routing | 3 M4 spacing markers | every item passes | 213 markers between the repair's new routes and held wires |
| slack | `func` setup +15.9 ps; hold -1.9 ps at FF on 2; `scan_shift` hold -111 ps at SS on 41 | `func` setup +1.3 ps; hold -3.4 ps at FF on 7; `scan_shift` hold -3.1 ps at TT on 13, -7.4 ps at FF on 69 | every item passes: `func` setup +10.7 ps, hold +2.4 ps at FF; `scan_shift` hold +0.9 ps at FF |
| clocks | clock slew 77.5 ps at TT on 10 pins | every item passes | every item passes |
| electrical | 482 data pins over 150 ps at SS | every item passes | every item passes |
| record | power figure missing from `runs/signoff.csv` | hold slack and wire length moved by more than 2% | figures written (`--record`) |
| verdict | SIGNOFF FAIL | SIGNOFF FAIL | SIGNOFF FAIL |

In run 3, routing, clocks and electrical failed only because their pending
rows from the second pass had nothing left to hold; in run 4, slack and record
failed only on such rows from the third pass. Those rows are gone.

### Own checks

The project's scripts cover what the sign-off command does not measure. Each
has a `-bad` target that must see it fail on an input in `tests/cases/`.
`make signoff` runs them all on the final database and netlist
(`build/edec/reports/own_checks.txt`). In run 4 all eight passed, the
hold-buffer check at 3,423 buffers (3.00%: macro inputs 675, scan inputs
2,062, crossings 210, functional flops 476). The table gives run 3's details.

| check | run 3 |
|---|---|
| `make check-layout` (utilization, aspect, SLVT share, pin sides, macro orientation, routing layers, chains) | pass: core 183.17 x 122.58 um, utilization 58.3%, SLVT 1.06%, 18 macros at R0 and MY, 222 west, 324 east and 34 south pins |
| `make check-layout-bad` (a third of the cells on SLVT, a macro at R90, `se_valid` on the west edge, a net drawn along M1) | fails on each of the four, as it must |
| `make sim-xprop` (Icarus, four-state) and `sim-xprop-bad` (no `rst_n`, no `ahb_hresetn`) | pass; fails on each, as it must |
| `make sim-scan` (every chain shifted) and `sim-scan-bad` (two swapped chains, a cut chain) | pass, 16 chains with none wrong; fails on each, as it must |
| `make check-hold-buffers` (count and area share by endpoint class, limit 10%) and `-bad` (every hold buffer at BUFx12f) | 3,292 buffers, 2.89%, on the final database, and 2,744 (2.43%) on the tree's (`runs/third_pass.rst`); the bad input fails at over 16% |
| `make clock-reports` | skew of all core registers and macros 192.6 ps at SS (macros clocked early by design), 83.6 ps at the reconstruction outputs (the sign-off check, from the mean, passes) |
| `make check-b0`, `check-b0-limits` (B0's frozen macros and grid, and its limits file against the locked one) | the bad inputs fail, as they must; the checks wait for a B0 database |

### Hand-off views

`make views` writes the views of each revision under `build/views/` (GDS,
LEF abstract, Liberty at SS, TT and FF each from a session of its own, the
netlist with and without physical cells, SPEF, a stand-alone SDC for each
mode, and the sign-off timing reports). `doc/views.rst` lists them and how
they are made; `doc/integration.rst` gives the SoC team pins, clocks, port
budgets, resets, scan and supplies. Both still quote the second pass.

### RTL freeze

The RTL is frozen at commit 47788e6. A later RTL change needs a reason from a
report, a review or a failing test. The outline follows from the cell area
that placement starts from, with every flop counted at its scan twin's area
(`build/edec/reports/outline.rpt` of the run above):

| item | value |
|---|---|
| standard cells (8,118 flops at scan area) | 7,240.2 um2 |
| macros (18) | 4,658.2 um2 |
| core at 53% | 22,449.8 um2 |
| core height at 1.5:1, in whole row pairs of 0.54 um | 122.580 um |
| core width for 53%, in steps of 0.054 um | 183.168 um |
| die, with 2.16 um around the core | 187.488 x 126.900 um |

The placed cells, with taps, port buffers and repair buffers, take 7,620.1 um2,
which is 54.7% of this core. The outline is set in `flow/settings.tcl`
(`outline_frozen`).

Known weaknesses of the bench. BIN_COUNT is compared with the model's count
of each slice, but the cycle and stall counters depend on the traffic, so the
bench holds them only to each other and to the bin count. The check that
`bs_ready` stays high up to the third edge after `rst_n` falls needs a FIFO
that cannot fill, so it judges only cases shorter than the FIFO, which every
reset case is. After the fall, `se_valid` and `cg_valid` are judged only by
the hold rule, when a word waits for ready. The bench, coverage and mutant lines of the
table come from `signoff run signoff/edec.toml --only bench,coverage,mutants
-j 2` at commit 18b9ea6. Its mutant draw leaves the same five survivors as the
draw of commit 5cfa659. Each of them was traced, and none can change
a port, so no test can catch them, and they stay listed. The reasoning and the
simulations behind it are in `runs/mutant_survivors.rst`.

| mutant | change | why no port shows it |
|---|---|---|
| 3 | clock gate of the remainder of position 6 enabled in every cycle (`rtl/cg_emit.sv`) | the register still loads only on `level_write[6]`, which never rises without `level_gate[6]` |
| 8 | bit 2 of the width of the first part of an extended quad-tree split inverted, in the step from N0 with a bin of 0 (`rtl/syntax_pkg.sv`) | that part is used only when N0 is at `mt_split_dir` after an `mt_split_type` of 1, and N0 always follows a bin of 0 |
| 25 | quad 2 of a slot marked as written when a load evicts its set (`u_ctx.quad_dirty`) | the quad goes back to the banks unchanged, and the extra write holds the next evicting load back by at most a cycle, well before that set's first coefficient bin |
| 91 | `u_nbr.do_write` stuck at 1 (`rtl/nbr_store.sv`) | the extra writes come at the first CTU of a slice and in pictures one or two CTUs wide, and every row entry that a slice reads was written by that slice after its first CTU |
| 107 | `min3` of the luma transform-unit size always 5, in the step from N0 with a bin of 0 (`rtl/syntax_pkg.sv`) | only a `cbf_y` of 1 starts a luma transform unit, so that step never uses the size |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/macros/` with the simulation models of the four macro kinds |
| `tb/` | the self-checking top-level bench (twelve runs, listed in `design.json`), the four-state and scan-shift benches of the netlist, and the clock gate's model for them |
| `model/` | the Python reference model and encoder, and the case generator |
| `tests/cases/` | generated test cases (`FORMAT.rst` gives the layout), and the bad inputs that the project's own checks must reject |
| `constraints/` | SDC for the `func` and `scan_shift` modes, in ps and fF |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, and the GDS streamer |
| `eco/` | the B0 change: its OpenROAD sessions, its settings, and the B0 constraints with the script that writes them from A0's |
| `scripts/` | the floorplan and layout check, the clock report, the four-state and scan-shift simulations, and the layout pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, layout pictures |
| `runs/` | the run table and the records of runs that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator
5, Icarus Verilog, Python 3.11, KLayout's Python module (`$PYTHON_EXE`) and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, whose
files are read where they lie.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the sign-off tool's lock, design, bench, coverage and mutant checks, the flow through global placement with its reports, `signoff run --early` on the placed database, and the floorplan check with its failing input, side by side wherever their inputs allow (global placement without its timing-driven mode, in `build/ci`; 7 min 30 s and 11 min 40 s in two local runs at `nice` 19 on a busy machine, `runs/ci_time.rst`; 178 s for `.ci/run` with an empty `HOME` on the ninth pass's faster machine, at commit b6b9c2a) |
| `make signoff` | both revisions (with `-j2`, A0's own checks and sign-off run beside the B0 change): `signoff-a0`, and the B0 change on A0's final database (`make b0`), B0's own checks on its final database and netlist (`build/edec_b0/reports/own_checks.txt`) and its whole sign-off run into `build/signoff/edec_b0`; it fails at the end if any own check failed |
| `make signoff-a0` | A0 alone: the whole flow to GDS with its timing and clock reports, the project's own checks on the final database and netlist with their failing inputs, and the whole sign-off run into `build/signoff/edec` |
| `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `groute`, `route`, `repair`, `final`, `gds` | one flow stage each; a stage runs again only when the content of its inputs changes |
| `THREADS=12`, `ROUTE_THREADS=14` | the thread count of every OpenROAD stage (8 by default) and of the two detailed routes (12 by default), each pinned so that a run repeats exactly; the passes so far ran with `THREADS=12`, the ninth with `ROUTE_THREADS=14` |
| `ROUTE_REPAIR=0` | leaves the post-route repair (`repair`, on by default) out, so that fill starts from the detailed route |
| `ECO_ROUTE=full` | the route after the post-route repair and after each B0 round (the default): with any cell changed but by a threshold swap, every signal net's wires are taken up, the clock nets keep theirs, and the whole detailed route runs again on the repaired placement (`flow/eco_full_route.tcl`, one session, `ROUTE_THREADS` threads), and after A0's route a session on its extraction gives the drivers of pins over the transition limit their threshold twins (`flow/route_swap.tcl`); with nothing changed, the routed wires stand. `ECO_ROUTE=zone` runs the incremental route of `flow/eco_zone.tcl` instead, and the three rows below apply to it |
| `ECO_ZONE_UM=0.2` | the zone of the incremental route: nets with a wire within this distance of a wire taken up or laid stay ordinary routes, in the first round and in the zone rounds after it (`flow/eco_zone.tcl`: the first round and then zone rounds, five rounds in all at most, each a session of its own, until a zone round leaves no violation; a round that stops with `DRT-1231` runs again with that pin's net laid afresh); 0 holds every other wire |
| `ECO_HOLD=0` | routes the repair's and B0's changes in the router's own incremental mode, with no wire held; the fifth pass stopped in it with `DRT-1231` (`runs/fifth_pass.rst`) |
| `ECO_CHECK=1` | adds to the repair's and B0's incremental route rounds of the router's checker in a new session and a route of the nets at its markers (`flow/eco_reroute.tcl`); they have not yet converged |
| `make release` | `signoff run --release` on both revisions' databases, into `build/signoff/edec_release` and `build/signoff/edec_b0_release`; for a commit whose `make signoff` gave SIGNOFF PASS at both |
| `make b0` | the B0 change on the final A0 database (`eco/`): database, DEF, netlists, SPEF and GDS in `build/edec_b0`, timing in B0's constraints before and after it, and B0's own checks |
| `SIGNOFF_FLAGS=--record` | lets `make signoff` renew `runs/signoff.csv` after a change that moves the main figures |
| `make reports`, `make clock-reports` | timing at SS and FF in both modes on the placed and final databases, and clock insertion and skew at the port registers and macros |
| `make check-layout`, `sim-xprop`, `sim-scan` | the project's own checks (each with a `-bad` target that must see it fail) |
| `tests/probes/eco_route/run.sh WORK [ZONE_UM]` | the incremental-route probe: a small routed layout (gcd, built by OpenROAD-flow-scripts' own make in `WORK`), five buffers added and routed by the project's incremental route, and the router's checker over the result in a fresh session; `ZONE_UM` 0 must leave markers (`runs/eco_route_probe.rst`) |
| `make picture` | the layout pictures in `doc/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Build products go to `build/`, which is never committed.
