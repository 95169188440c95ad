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

Final layout of the third full pass (`scripts/layout_picture.py` on its final
DEF, fill left out): standard cells in grey, the bitstream FIFO in orange, the
neighbour row in blue, the context banks in red and the level store in green.
`doc/layout_placed.png` shows the same pass after placement.

## Status

Neither revision is signed off yet.

A0. The third full pass is one `make signoff THREADS=8` from a clean
checkout of commit ac237a1, from synthesis to the whole sign-off run with
nothing brought forward (run 3 below, `runs/third_pass.rst`). It took 3 h 55
min: 212 minutes of flow stages, 170 of them in the detailed router on 10
threads, and 23 minutes of sign-off. Routing, clock slew and data-net
transition are closed: the router left no violation, and the checks that
failed in the second pass pass now. Skew at the port registers passes
sign-off's bar but misses the specification's 30 ps at SS and TT (Targets). What is open is hold by a few
picoseconds at TT and FF, since that pass ran without repair on the extracted
parasitics: `func` -3.4 ps at FF on 7 scan inputs, `scan_shift` -3.1 ps at TT
on 13 endpoints and -7.4 ps at FF on 69. The record check also fails, because
`runs/signoff.csv` holds the second pass's figures, and the third pass moved
hold slack and wire length by more than 2%.

The post-route repair (`make repair`, commit e57a3ec after ac237a1) was
tried on a copy of the third pass's routed database, by hand. It closed hold
in `func`, but sign-off still found `scan_shift` hold -7.6 ps at FF on 26
input paths into the fabric registers (their budgets count from a register
whose arrival is nearest the mean, and a flow session at FF chose one 13 ps
later than sign-off's), and 131
routing-rule violations (corner spacing and end-of-line) between its new
routes and the wires it held while routing, which the router's own count of 0
did not show. The repair therefore stays off in `make` (`ROUTE_REPAIR=0`).
Next: a shift-mode repair that takes sign-off's reference register, an incremental
route that sign-off's routing check passes, then a clean `make signoff` of one
commit with the repair as a stage.

B0. Its sign-off configuration (`signoff/edec_b0.toml`, with its own limits
file generated from the locked one and checked against it), the project's
checks of its frozen macros and grid and of its hold-buffer share, and the
hand-off views target are committed. The ECO script itself (`eco/`, `make b0`)
rests on the same incremental route as the post-route repair and is not yet
committed, so B0 has no database and no run. Timed with B0's figures (10 ps
of hold uncertainty, 110 ps transition) on the second pass's A0 layout, `func`
hold was -6.9 ps at FF on 20 endpoints and 1,325 pins were over 110 ps at SS,
which gives the ECO its size.

Each open item stands in `signoff/pending` with its figure and cause. The
block is flat, so flat timing across a hierarchy does not apply.

## Targets

A0 figures are from whole sign-off run 3 (the third pass, commit ac237a1)
unless the row says otherwise; B0 has no run yet.

| target | specification | A0 (run 3) | state | B0 |
|---|---|---|---|---|
| clock, `core_clk` | 1.176 ns (850 MHz), setup at SS | +1.3 ps, at the `se_ready` input into its clock gate | met | not run |
| clock, `fabric_clk` | 2.5 ns | met | met | not run |
| hold | 5 ps uncertainty (B0: 10 ps), SS, TT and FF | `func` -3.4 ps at FF on 7 endpoints; `scan_shift` -3.1 ps at TT on 13, -7.4 ps at FF on 69 | open | not run |
| throughput (`bin_rate`) | ideal / measured at least 1.0 | 40,447 / 40,446 on the workload | met | not run |
| bench | every run passes on the RTL | 16 of 16 runs, and every run on the synthesized and routed netlists | met | not run |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | met | -- |
| mutants | 85%, and 70% in control | 27 of 30, 18 of 20 | met | -- |
| faults | each planted fault caught | 4 of 4 | met | -- |
| cells | about 50,000 placed | 60,610 routed with taps; 53,747 synthesized | recorded | not run |
| utilization | 53% | 53.0% by the outline, 58.3% routed (cells, taps and macros) | met at the outline | frozen |
| outline | 1.5:1, die at most 23,800 um2 | core 183.168 x 122.580 um, die 187.488 x 126.900 um (23,792 um2) | met | frozen |
| SLVT share | at most 25% | 1.06% (645 of 60,610 cells) | met | not run |
| scan | 16 chains, one on `ahb_hclk` | 15 chains of 523 or 524 flops on `clk`, one of 258 on `ahb_hclk`, shifted through on the final netlist | met | not run |
| skew at port registers | 30 ps from the mean | 46.9 ps at SS, 35.1 ps at TT, 29.4 ps at FF (`cg_data_reg_82` and `cg_data_reg_95` early); the sign-off bar of 58.8 ps passes | open at SS and TT | frozen |
| clock slew | 60 ps at TT | 48.8 ps | met | frozen |
| data-net transition | 150 ps (B0: 110 ps) | 146.8 ps at SS, no pin over | met | not run |
| hold buffers | A0 and B0 together under 10% of the standard-cell area | 2.89% (3,292 buffers) on the final database, against 5.79% (6,616) in the second pass | met | not run |
| power | workload activity, 1.5 mW per macro | 94.3 mW at TT | measured | not run |
| static IR drop | 2% per rail | 1.30% on VDD, 1.18% on VSS, fed from the M9 pins | met | not run |
| DRC, LVS, antennas | no class beyond a stock block's | DRC and LVS pass, no router violation; the kit has no antenna rules | met | not run |

The specification asks 30 ps of skew at the port registers. Sign-off's own
bar for `core_clk` is 58.8 ps, which run 3 passes, but the 30 ps target is met
at FF only. The earliest port registers are output registers of the
reconstruction port; in the second pass the figure was 34.4 ps at SS, also
over 30 ps, which the README of that pass did not say. It stays open here.

### Whole sign-off runs

| check | run 2 (second pass, c8d4b27) | run 3 (third pass, ac237a1) |
|---|---|---|
| lock, design, bench, coverage, mutants | pass | pass |
| gatesim, size, equiv, rtl, structure, crossings | pass | pass |
| placement, macros, grid, corners, parasitics | pass | pass |
| drc, lvs | pass | pass |
| antenna | N/A (the kit has no antenna rules) | N/A |
| sdc, constrained, exceptions, goals, faults | pass | pass (goals now hold the outline's die area) |
| power | 94.1 mW at TT | 94.3 mW at TT |
| ir | 1.66% on VDD, 1.53% on VSS | 1.30% on VDD, 1.18% on VSS |
| routing | 3 M4 spacing markers | every item passes |
| slack | `func` setup +15.9 ps; hold -1.9 ps at FF on 2; `scan_shift` hold -111 ps at SS on 41 | `func` setup +1.3 ps; hold -3.4 ps at FF on 7; `scan_shift` hold -3.1 ps at TT on 13, -7.4 ps at FF on 69 |
| clocks | clock slew 77.5 ps at TT on 10 pins | every item passes |
| electrical | 482 data pins over 150 ps at SS | every item passes |
| record | power figure missing from `runs/signoff.csv` | hold slack and wire length moved by more than 2% |
| verdict | SIGNOFF FAIL | SIGNOFF FAIL |

In run 3, routing, clocks and electrical failed only because their pending
rows from the second pass had nothing left to hold; those rows are gone.

### Own checks

The project's scripts cover what the sign-off command does not measure. Each
has a `-bad` target that must see it fail on an input in `tests/cases/`.
`make signoff` runs them all on the final database and netlist
(`build/edec/reports/own_checks.txt`). In run 3 all six that ac237a1 runs
passed; the hold-buffer check came later and was run by hand on the pass's
tree and final databases.

| check | run 3 |
|---|---|
| `make check-layout` (utilization, aspect, SLVT share, pin sides, macro orientation, routing layers, chains) | pass: core 183.17 x 122.58 um, utilization 58.3%, SLVT 1.06%, 18 macros at R0 and MY, 222 west, 324 east and 34 south pins |
| `make check-layout-bad` (a third of the cells on SLVT, a macro at R90, `se_valid` on the west edge, a net drawn along M1) | fails on each of the four, as it must |
| `make sim-xprop` (Icarus, four-state) and `sim-xprop-bad` (no `rst_n`, no `ahb_hresetn`) | pass; fails on each, as it must |
| `make sim-scan` (every chain shifted) and `sim-scan-bad` (two swapped chains, a cut chain) | pass, 16 chains with none wrong; fails on each, as it must |
| `make check-hold-buffers` (count and area share by endpoint class, limit 10%) and `-bad` (every hold buffer at BUFx12f) | 3,292 buffers, 2.89%, on the final database, and 2,744 (2.43%) on the tree's (`runs/third_pass.rst`); the bad input fails at over 16% |
| `make clock-reports` | skew of all core registers and macros 192.6 ps at SS (macros clocked early by design), 83.6 ps at the reconstruction outputs (the sign-off check, from the mean, passes) |
| `make check-b0`, `check-b0-limits` (B0's frozen macros and grid, and its limits file against the locked one) | the bad inputs fail, as they must; the checks wait for B0 |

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
| `make ci` | the test command: model self-test, the sign-off tool's lock, design, bench, coverage and mutant checks, the flow through global placement with its reports, `signoff run --early` on the placed database, and the floorplan check with its failing input, side by side wherever their inputs allow (15.6 minutes on four processors, `runs/ci_time.rst`) |
| `make signoff` | the whole flow to GDS with its timing and clock reports, the project's own checks on the final database and netlist with their failing inputs, and the whole sign-off run into `build/signoff/edec` |
| `make synth`, `floorplan`, `pdn`, `scan`, `global`, `place`, `cts`, `groute`, `route`, `repair`, `final`, `gds` | one flow stage each; a stage runs again only when the content of its inputs changes |
| `ROUTE_REPAIR=1` | puts the post-route repair (`repair`) between the detailed route and fill; off by default until its route passes sign-off's routing check |
| `SIGNOFF_FLAGS=--record` | lets `make signoff` renew `runs/signoff.csv` after a change that moves the main figures |
| `make reports`, `make clock-reports` | timing at SS and FF in both modes on the placed and final databases, and clock insertion and skew at the port registers and macros |
| `make check-layout`, `sim-xprop`, `sim-scan` | the project's own checks (each with a `-bad` target that must see it fail) |
| `make picture` | the layout pictures in `doc/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Build products go to `build/`, which is never committed.
