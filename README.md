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

Final layout of the tenth full pass (commit 1194184; `scripts/layout_picture.py`,
which `make picture` runs, on its final DEF, fill left out; the same picture as the ninth pass's, whose layout
differs only in three threshold swaps): standard cells in grey, the bitstream FIFO in orange, the
neighbour row in blue, the context banks in red and the level store in green.
`doc/layout_placed.png` shows the fourth pass after placement.

## Status

**Not signed off at the current RTL.** The RTL changed after the last layout
that signed off (README, "RTL freeze"), so A0 and B0 must be laid out and
signed off again, and release 1.0 waits for that. The last layout that
finished and signed off is the tenth pass (commit 1194184, A0 run 5 and B0
run 6, both `--release` runs passed), of the RTL before those changes; the
figures under "Targets" and "Whole sign-off runs" are its figures.

Current RTL (commit e250b55 and later, whose changes since lie outside the
RTL): the bench's twelve runs pass, and so do the sign-off tool's design,
bench, coverage and mutant checks (`signoff run --only
lock,design,bench,coverage,mutants` on the tree of e250b55). `.ci/run`, which
runs `make ci`, passed on a clean clone of 01b122f with an empty `HOME`.

Layout of the current RTL, as of commit 01b122f (`runs/twelfth_pass.rst`):

* The twelfth pass (flow of e644d79) reached a final database with no routing
  violation; its whole sign-off run read **SIGNOFF FAIL** edec on clocks (one
  register clock pin at 64.3 ps at TT against 60) and electrical (clock
  gates' test-enable pins up to 204.7 ps against 150), with setup +3.5 ps at
  SS and hold +1.9 ps at FF. Commits 621b49f and e5c5401 changed the
  post-route repair and B0's repair for both.
* A clean rebuild of commit 01b122f (`make -j3 signoff release THREADS=10
  ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`) repeated the twelfth pass's
  figures stage for stage up to the post-route repair, whose session split the
  one slow clock leaf. Its whole route after the repair ended with no
  violation, and the flow's final report read setup +4.0 ps at SS and hold
  +2.2 ps at FF, but one net driven by a scan flop of the smallest drive
  (`u_nbr.above_row[78]/QN`) at 181.6 ps against the transition limit of
  150 ps, which the swap session cannot mend, since it swaps thresholds only
  and passes over registers. Its whole sign-off run had, when this README
  was written, failed electrical on that net alone and passed 16 other
  checks (clocks among them, setup +4.0 ps at SS, hold +2.4 ps at FF); the
  rest of it (drc, routing, power, IR, simulations, mutants, faults) had not
  ended (`runs/twelfth_pass.rst`, "Clean rebuild of commit 01b122f").

Still open:

* **A0 and B0 of the current RTL**: a scripted ECO on the routed database
  for the register-driven net over the transition limit (the next drive
  strength of the flop, with its nets routed again), then
  `make signoff-a0`, B0 on its final database with
  `signoff/edec_b0.toml`'s `cells_moved` goal taken again as 2% of the new
  final database's standard cells (the goal of 1,238 is the tenth pass's),
  `make signoff-b0`, both release runs, and the tag of release 1.0.
* **Skew at the port registers** (architecture target 30 ps from the mean),
  missed in every pass and a row of `signoff/pending` (`target:port_skew`):
  50.7 ps at SS, 38.2 ps at TT and 31.9 ps at FF on the tenth pass's A0,
  49.8, 36.6 and 29.2 ps on the twelfth pass's (the FIFO's input registers
  early); sign-off's own bar of 58.8 ps passes. Trial skew-1, not in the flow,
  balanced the port registers on the tree's placement estimate, which ranks
  the branches otherwise than sign-off's extraction (`runs/twelfth_pass.rst`).
* Hold margins at sign-off are thin: the tenth pass's A0 `scan_shift` hold
  at FF passed by 0.007 ps and B0's by 1.02 ps; the twelfth pass's A0 by
  +1.9 ps (`func`) and +2.8 ps (`scan_shift`) at FF.

`runs/runs.rst` lists every pass and trial with its record.

B0. The ECO (`eco/`, `make b0`) repairs hold in shift mode at FF, TT and SS,
one corner a session, then transition, setup and hold in the functional mode,
in one round (`B0_ROUNDS=2` adds a second), followed by the whole detailed
route with the clock wires kept; if that route leaves violations, the nets at
its markers are routed again with every other wire held
(`flow/eco_marker_route.tcl`); then the swap session and fill. B0's
constraints hold data nets to 110 ps and the frozen clock network to A0's
150 ps (`eco/constraints/b0_sdc.tcl`), since the B0 rules name data nets
alone; sign-off's constraint check accepts this form (`runs/eighth_pass.rst`).
Its record is `runs/b0_eco.rst`.

`make signoff` runs both revisions: A0, and the B0 change on A0's final
database with its own checks and its sign-off run, which with `make -j2` runs
beside A0's own checks and sign-off (`make signoff-a0` for A0 alone). The
block is flat, so flat timing across a hierarchy does not apply.

## Targets

These figures belong to the layout of the RTL before its changes at commits
649ebb5, 6c43ef4, 5f329c5 and e250b55 (Status), with the bench of that time. A0 figures are from whole sign-off run 5 (the tenth pass, commit 1194184,
`runs/tenth_pass.rst`) and the project's own checks in the same `make
signoff`. B0 figures are from whole sign-off run 6 and B0's own checks, on
the B0 change of the tenth pass's final database (commits cde17b2 to 0235752,
`runs/b0_eco.rst`). The state column holds for both.

| target | specification | A0 (run 5) | state | B0 (run 6) |
|---|---|---|---|---|
| clock, `core_clk` | 1.176 ns (850 MHz), setup at SS | +5.6 ps (`cg_ready` to `u_out.u_cg.u_spare_gate.u_icg/ENA`) | met | +9.8 ps (same path) |
| clock, `fabric_clk` | 2.5 ns | met | met | met |
| hold | 5 ps uncertainty (B0: 10 ps), SS, TT and FF | `func` +5.0 ps at FF; `scan_shift` +0.007 ps at FF (`ahb_hwdata[23]` to `u_regs.pic_height[7]/D`); every corner passes | met | +1.02 ps at FF in both modes (`slice_ctus[6]` to `u_regs.done_data[102]/D`); +25.4 ps at SS, +11.7 ps at TT |
| routing and DRC | no router violation; DRC as a stock block | 0 routing violations, shorts or opens; the DRC deck's 258 rules clean | met | 0 routing violations, shorts or opens; the deck's 258 rules clean |
| throughput (`bin_rate`) | ideal / measured at least 1.0 | 40,447 / 40,446 on the workload | met | 40,447 / 40,446; equivalence proved against A0's synthesized netlist |
| bench | every run passes on the RTL | 16 of 16 runs, and every run on the synthesized and routed netlists | met | 16 of 16 runs, and every run on the synthesized and B0's routed netlists |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | met | the same (A0's RTL) |
| mutants | 85%, and 70% in control | 28 of 30, 18 of 20 in control | met | the same (A0's RTL) |
| faults | each planted fault caught | 6 of 6 | met | run by A0's configuration on the RTL that B0 keeps |
| cells | about 50,000 placed | 61,935 standard cells on the final database (fill and taps left out); 53,747 synthesized | recorded | 63,344 standard cells; 1,409 added, 526 resized and 8 swapped, 38 moved (goal at most 1,238) |
| utilization | 53% | 53.0% by the outline, 58.8% routed (cells, taps and macros) | met at the outline | outline frozen; 59.3% routed |
| outline | 1.5:1, die at most 23,800 um2 | core 183.168 x 122.580 um, die 187.488 x 126.900 um (23,792 um2) | met | frozen, unchanged |
| SLVT share | at most 25% | 1.07% (660 cells, `make check-layout`) | met | 1.31% (829 of 63,344) |
| scan | 16 chains, one on `ahb_hclk` | 15 chains of 523 or 524 flops on `clk`, one of 258 on `ahb_hclk`, shifted through on the final netlist | met | the same chains, shifted through on B0's netlist (`make sim-scan`) |
| skew at port registers | 30 ps from the mean | 50.7 ps at SS, 38.2 ps at TT, 31.9 ps at FF (`cg_data_reg_171` and `cg_data_reg_95` early); the sign-off bar of 58.8 ps passes | open | 51.6 ps at SS, 38.9 ps at TT, 32.5 ps at FF; bar of 58.8 ps passes |
| clock slew | 60 ps at TT | 44.1 ps (`u_nbr.writeback[60]/CLK`) | met | 44.7 ps (same pin) |
| data-net transition | 150 ps (B0: 110 ps) | no pin over 150 ps; worst 137.6 ps at SS (`u_ctx.resident_entry[62].gate.u_icg/ENA`) | met | no pin over 110 ps; worst 107.0 ps at SS (`_73381_/C`) |
| hold buffers | A0 and B0 together under 10% of the standard-cell area | 3.75% (4,332 buffers) on the final database | met | 4.20% (4,922 buffers, A0's and B0's) |
| power | workload activity, 1.5 mW per macro | 94.2 mW at TT | measured | 94.3 mW at TT |
| static IR drop | 2% per rail | 1.30% on VDD (9.1 mV), 1.18% on VSS, fed from the M9 pins | met | 1.30% on VDD, 1.18% on VSS |
| LVS, antennas | no class beyond a stock block's | LVS passes; the kit has no antenna rules | met | LVS passes |

The specification asks 30 ps of skew at the port registers. Sign-off's own
bar for `core_clk` is 58.8 ps, which run 5 passes, but the 30 ps target is
missed at every corner. The earliest port registers are output registers of
the reconstruction port. The figure at SS was 34.4 ps in the second pass,
46.9 ps in the third, 48.3 ps in the fourth and 50.7 ps in the tenth. On
run 5's layout the early registers hang on the reconstruction port's clock
gate (`u_out.u_cg.u_head_gate`), one leaf below the top tree: its gated
branch of three buffer levels reaches `cg_data_reg_171` at 284 ps at SS in
the flow's timing, against a mean of about 300 to 315 ps. The tree builder
balances gated against ungated branches coarsely, and no pass has yet delayed
that gate's clock towards the mean (a buffer on its clock input after the
tree, ahead of the timing repair). It stays open, as the row
`target:port_skew` of `signoff/pending`.

### Whole sign-off runs

Run 2 and earlier are in `runs/second_pass.rst` and the records before it. The ninth pass's sign-off run was
started by hand on its final database, not by `make signoff`
(`runs/ninth_pass.rst`), so it has no number here.

| check | run 3 (third pass, ac237a1) | run 4 (fourth pass, 0dadbd2) | run 5 (tenth pass, 1194184) | run 6 (B0 of the tenth pass, 0235752) |
|---|---|---|---|---|
| lock | pass | pass | N/A (run outside the folder that holds the lock; `--only lock` from the repository passes) | N/A (the same) |
| design, bench, coverage, mutants | pass | pass | pass | pass |
| gatesim, size, equiv, rtl, structure, crossings | pass | pass | pass | pass (equivalence against A0's synthesized netlist) |
| placement, macros, grid, corners, parasitics | pass | pass | pass | pass |
| drc | pass | 54 corner-to-corner errors (M2.S.6, M3.S.6) at the repair's new routes | pass | pass |
| lvs | pass | pass | pass | pass |
| antenna | N/A (the kit has no antenna rules) | N/A | N/A | N/A |
| sdc, constrained, exceptions, goals, faults | pass (goals now hold the outline's die area) | pass | pass | pass; faults N/A (none listed for B0, whose RTL is A0's); goals with `cells_moved` 38 of at most 1,238 |
| power | 94.3 mW at TT | 94.3 mW at TT | 94.2 mW at TT | 94.3 mW at TT |
| ir | 1.30% on VDD, 1.18% on VSS | 1.30% | 1.30% on VDD, 1.18% on VSS | 1.30% on VDD, 1.18% on VSS |
| routing | every item passes | 213 markers between the repair's new routes and held wires | every item passes | every item passes |
| slack | `func` setup +1.3 ps; hold -3.4 ps at FF on 7; `scan_shift` hold -3.1 ps at TT on 13, -7.4 ps at FF on 69 | every item passes: `func` setup +10.7 ps, hold +2.4 ps at FF; `scan_shift` hold +0.9 ps at FF | every item passes: `func` setup +5.6 ps, hold +5.0 ps at FF; `scan_shift` hold +0.007 ps at FF | every item passes: `func` setup +9.8 ps, hold +1.02 ps at FF; `scan_shift` hold +1.02 ps at FF |
| clocks | every item passes | every item passes | every item passes | every item passes |
| electrical | every item passes | every item passes | every item passes | every item passes (110 ps on data nets) |
| record | hold slack and wire length moved by more than 2% | figures written (`--record`) | figures written (`--record`) | figures written (`--record`) |
| frozen | N/A | N/A | N/A | ports, logic, clock tree, pins, pin order and outline unchanged |
| verdict | SIGNOFF FAIL | SIGNOFF FAIL | SIGNOFF PASS | SIGNOFF PASS |

In run 3, routing, clocks and electrical failed only because their pending
rows from the second pass had nothing left to hold; in run 4, slack and record
failed only on such rows from the third pass. Those rows are gone.

Run 6 was started by hand, with the commands of `make signoff-b0`, in the
tenth pass's build folder, on a B0 database whose steps after the whole route
were also run by hand (`runs/b0_eco.rst`). The release bars were then run on
the same two databases: `signoff run signoff/edec.toml --release` gave
`SIGNOFF PASS edec: 29 passed` (lock, frozen, antenna, rebuilt and levels not
applicable), and `signoff run signoff/edec_b0.toml --release` gave `SIGNOFF PASS edec_b0: 29
passed` (record compared with run 6's rows; lock, antenna, rebuilt, levels and
faults not applicable).
Neither is the release of 1.0, which needs one clean `make signoff` of one
commit (Status).

### Own checks

The project's scripts cover what the sign-off command does not measure. Each
has a `-bad` target that must see it fail on an input in `tests/cases/`.
`make signoff` runs them all on the final database and netlist
(`build/edec/reports/own_checks.txt`). In run 5 all eight passed:

| check | run 5 |
|---|---|
| `make check-layout` (utilization, aspect, SLVT share, pin sides, macro orientation, routing layers, chains) | pass: core 183.17 x 122.58 um, aspect 1.494:1, utilization 58.8%, SLVT 1.07% (660 of 61,935), 18 macros (10 R0, 8 MY), 222 west, 324 east and 34 south pins, 8,115 of 8,115 scan flops in 16 chains |
| `make check-layout-bad` (a third of the cells on SLVT, a macro at R90, `se_valid` on the west edge, a net drawn along M1) | fails on each of the four, as it must |
| `make sim-xprop` (Icarus, four-state) and `sim-xprop-bad` (no `rst_n`, no `ahb_hresetn`) | pass, no unknown control output; fails on each, as it must |
| `make sim-scan` (every chain shifted) and `sim-scan-bad` (two swapped chains, a cut chain) | pass, 16 chains, 129 bits each, none wrong; fails on each, as it must |
| `make check-hold-buffers` (count and area share by endpoint class, limit 10%) and `-bad` (every hold buffer at BUFx12f) | 4,332 buffers, 3.75% (macro data inputs 765, scan inputs 2,748, crossings 359, functional flops 460); the bad input fails at 12.30% |
| `make clock-reports` (a report, not a check) | at SS, the reconstruction outputs' registers arrive from 284.0 to 375.8 ps (mean 300.2), the macros from 185.4 to 324.8 ps, all core registers from 185.4 to 394.6 ps |
| `make check-b0`, `check-b0-limits` (B0's frozen macros and grid, and its limits file against the locked one) | run on B0 (below) |

B0's own checks, the list of `make signoff-b0`, on B0's final database and
netlist of run 6 (`build/edec_b0/reports/own_checks.txt`), all nine passed:
`check-layout` (utilization 59.3%, SLVT 1.31%, 829 of 63,344; 8,115 scan flops
in 16 chains), `check-hold-buffers` (4,922 buffers of A0 and B0, 358.8 of
8,534.2 um2, 4.20%: macro data inputs 779, scan inputs 3,097, crossings 427,
functional flops 619) and its `-bad` input, `check-frozen-layout` (macros and
the grid's special wiring as in A0's final database) and its `-bad` input,
`check-b0-limits` and its `-bad` input, `sim-xprop` and `sim-scan` on B0's
netlist.

### Hand-off views

`make views` writes the views of each revision under `build/views/` (GDS,
LEF abstract, Liberty at SS, TT and FF each from a session of its own, the
netlist with and without physical cells, SPEF, a stand-alone SDC for each
mode, and the sign-off timing reports). `doc/views.rst` lists them and how
they are made; `doc/integration.rst` gives the SoC team pins, clocks, port
budgets, resets, scan and supplies, and what differs between A0 and B0. Both
quote A0 of the tenth pass (commit 1194184) and B0 of run 6. `make views`
built both revisions' views on the tenth pass's build folder; A0's equal byte
for byte the views that its commands had written by hand before.

### RTL freeze

The RTL was frozen at commit 47788e6 and changed at commits 649ebb5 and
6c43ef4 for three faults that bench runs showed: a START that a reset of
either side could lose or let the core decode while STATUS read idle
(`core_reset_start`, `fabric_reset_start`), and a bubble between bins when a
luma set came back soon after its eviction (`throughput` on the bubble case).
It changed again at commits 5f329c5 and e250b55, for a bubble left by a luma
set's load that waited for the write-back of another set (`throughput` on
the write_back case): the context banks now clean the slot named least
recently whenever they are free (specification, "Model cache").
A later RTL change needs a reason from a report, a review or a failing test. The outline follows from the cell area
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
the hold rule, when a word waits for ready. A luma set is taken back from the
context store's write-back buffer only in the late_take_back case of the wide
run, which has no random stalls (eight times). Two terms of the context
store's eviction logic never act in any run (counted with a bind probe in a
local build, not committed): an update landing in the victim in the cycle of
its eviction, and a cleaning write in the cycle in which an update lands in
the same slot. A mutant of either would survive. The bench, coverage and mutant lines of the
table come from `signoff run signoff/edec.toml --only bench,coverage,mutants
-j 2` at commit 18b9ea6. The mutant draw of the RTL of commit 11b2240 catches
29 of 30, and 18 of 20 in control, since the stalls run has the take_back case
and the fabric_reset run reads STATUS in every cycle around a slice end. Its
three survivors were traced, and none can change a port, so no test can catch
them, and they stay listed. The reasoning and the simulations behind it are in
`runs/mutant_survivors.rst`.

| mutant | change | why no port shows it |
|---|---|---|
| 3 | clock gate of the remainder of position 6 enabled in every cycle (`rtl/cg_emit.sv`) | the register still loads only on `level_write[6]`, which never rises without `level_gate[6]` |
| 91 | `u_nbr.do_write` stuck at 1 (`rtl/nbr_store.sv`) | the extra writes come at the first CTU of a slice and in pictures one or two CTUs wide, and every row entry that a slice reads was written by that slice after its first CTU |
| 108 | `min3` of the luma transform-unit size always 5, in the step from N0 with a bin of 0 (`rtl/syntax_pkg.sv`) | only a `cbf_y` of 1 starts a luma transform unit, so that step never uses the size |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/macros/` with the simulation models of the four macro kinds |
| `tb/` | the self-checking top-level bench (twelve runs, listed in `design.json`), its top with late-resolving synchronizers, the four-state and scan-shift benches of the netlist, and the clock gate's model for them |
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
| `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `groute`, `route`, `repair`, `final`, `gds` | one flow stage each; a stage runs again when the content of its inputs changes, or when it was cut off or failed (it moves its stamp aside while it runs); a failed recipe leaves the routed checkpoints in place for inspection |
| `THREADS=12`, `ROUTE_THREADS=14` | the thread count of every OpenROAD stage (8 by default) and of the two detailed routes (12 by default), each pinned so that a run repeats exactly; the passes so far ran with `THREADS=12`, the ninth and tenth with `ROUTE_THREADS=14` |
| `ROUTE_REPAIR=0` | leaves the post-route repair (`repair`, on by default) out, so that fill starts from the detailed route |
| `ECO_ROUTE=full` | the route after the post-route repair and after each B0 round (the default): with any cell changed but by a threshold swap, every signal net's wires are taken up, the clock nets keep theirs, and the whole detailed route runs again on the repaired placement (`flow/eco_full_route.tcl`, one session, `ROUTE_THREADS` threads; if it leaves violations, after A0's repair and after each B0 round, up to three rounds then route the nets at its last markers again with every other wire held, `flow/eco_marker_route.tcl`), and after A0's route, and after B0's last round, a session on that route's extraction gives the drivers of pins over the transition limit, and the two slowest LVT gates of each path under 3 ps of setup slack, their threshold twins (`flow/route_swap.tcl`); with nothing changed, the routed wires stand. `ECO_ROUTE=zone` runs the incremental route of `flow/eco_zone.tcl` instead, and the three rows below apply to it |
| `ECO_ZONE_UM=0.2` | the zone of the incremental route: nets with a wire within this distance of a wire taken up or laid stay ordinary routes, in the first round and in the zone rounds after it (`flow/eco_zone.tcl`: the first round and then zone rounds, five rounds in all at most, each a session of its own, until a zone round leaves no violation; a round that stops with `DRT-1231` runs again with that pin's net laid afresh); 0 holds every other wire |
| `ECO_HOLD=0` | routes the repair's and B0's changes in the router's own incremental mode, with no wire held; the fifth pass stopped in it with `DRT-1231` (`runs/fifth_pass.rst`) |
| `ECO_CHECK=1` | adds to the repair's and B0's incremental route rounds of the router's checker in a new session and a route of the nets at its markers (`flow/eco_reroute.tcl`); they have not yet converged |
| `make release` | `signoff run --release` on both revisions' databases, into `build/signoff/edec_release` and `build/signoff/edec_b0_release` (`release-a0`, `release-b0`); for a commit whose `make signoff` gave SIGNOFF PASS at both. With `make -j3 signoff release`, each release run follows its revision's own sign-off run, and A0's runs beside the B0 change |
| `B0_ROUNDS=1` | the B0 change's rounds (1, the default, or 2); a second round repairs on the first route's extraction and routes the whole die again |
| `make b0` | the B0 change on the final A0 database (`eco/`): database, DEF, netlists, SPEF and GDS in `build/edec_b0`, timing in B0's constraints before and after it, and B0's own checks |
| `SIGNOFF_FLAGS=--record` | lets `make signoff` renew `runs/signoff.csv` after a change that moves the main figures |
| `make reports`, `make clock-reports` | timing at SS and FF in both modes on the placed and final databases, and clock insertion and skew at the port registers and macros |
| `make check-layout`, `sim-xprop`, `sim-scan` | the project's own checks (each with a `-bad` target that must see it fail) |
| `make sim-late-sync` | the bench's START trials around each reset (`core_reset_start`, `fabric_reset_start`) on the RTL under a top that makes chosen synchronizers resolve one edge late, on either clock, both, or one of a crossing's flag and toggle (`tb/late_sync_tb.sv`, `scripts/sim_late_sync.py`); the sign-off bench cannot reach inside the design, so these twelve runs stay outside it |
| `tests/probes/eco_route/run.sh WORK [ZONE_UM]` | the incremental-route probe: a small routed layout (gcd, built by OpenROAD-flow-scripts' own make in `WORK`), five buffers added and routed by the project's incremental route, and the router's checker over the result in a fresh session; `ZONE_UM` 0 must leave markers (`runs/eco_route_probe.rst`) |
| `make picture` | the layout pictures in `doc/` |
| `make integration-tables`, `integration-tables-b0` | the pin and boundary tables of `doc/integration.rst` from A0's final database and views, and B0's boundary table from B0's views (`DOC_COMMIT` names the commit in their headers) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Build products go to `build/`, which is never committed.
