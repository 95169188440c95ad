# igloo-edec

`edec` is the entropy decoder of one decoder core in an 8K broadcast decoder
SoC. It takes slice data from the stream DMA on a 128-bit valid/ready port,
decodes one context-coded bin per cycle (or two bins per cycle in bypass runs)
with a binary arithmetic decoder, and sends syntax elements (64-bit words) and
4x4 coefficient groups (256-bit words) to the reconstruction block. Firmware
configures it over a 32-bit AHB-Lite slave. The syntax is the project's own,
modelled on the coding tools of AVS3. The block is implemented flat in ASAP7
at 850 MHz, with 18 SRAM macros, as one hard macro that the SoC places twice.

![final layout](doc/layout_final.png)

Final layout of the second full pass (`scripts/layout_picture.py` on its final
DEF, fill left out): standard cells in grey, the bitstream FIFO in orange, the
neighbour row in blue, the context banks in red and the level store in green.
`doc/layout_placed.png` shows the same pass after placement.

## Status

The RTL is frozen (below) and passes its bench. The second full pass took
the block from synthesis to a routed, filled and streamed layout, and whole
sign-off runs ran on it in both modes at every corner. The block is not signed
off: the last whole run (run 2 below) passed 25 checks and left routing,
slack, clock slew and data-net slew open. Its verdict was SIGNOFF FAIL only
because `runs/signoff.csv` lacked the power figure, which has since been
recorded. Each open item stands in
`signoff/pending` with its figure and cause, and the fixes that the run called
for are committed but have not yet run in a full pass. The block is flat, so
flat timing across a hierarchy does not apply.

Figures come from `make signoff ROUTE_REPAIR=0` on a clean checkout, cloned
at commit d62263e and brought forward before each stage that later commits
change, last to c8d4b27 before fill. No commit in between touches a stage that
had already run, so the databases equal those of a clean run of c8d4b27.
`runs/second_pass.rst` tells the pass and its runs.

| target | specification | measured (second pass) | state |
|---|---|---|---|
| clock, `core_clk` | 1.176 ns (850 MHz), setup at SS | +15.9 ps in the whole sign-off run, on extracted parasitics | met |
| clock, `fabric_clk` | 2.5 ns | met | met |
| hold | 5 ps uncertainty, every corner | `func` -1.9 ps at FF on 2 scan inputs; `scan_shift` -111 ps at SS on 41 paths from `u_regs.start_data` into the core | open |
| throughput (`bin_rate`) | ideal / measured at least 1.0 | 40,447 / 40,446 on the workload | met |
| bench | every run passes on the RTL | 12 of 12 runs, and every run on the synthesized and routed netlists | met |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches, in CI | met |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 18 of 20 | met, the five survivors change no port (below) |
| cells | about 50,000 placed | 54,701 placed, 62,647 routed, taps included; 53,747 synthesized | recorded |
| utilization | 53% | 53.0% by the outline, 58.4% routed (cells, taps and macros) | met at the outline |
| outline | 1.5:1 | core 183.168 x 122.580 um, die 187.488 x 126.900 um | frozen |
| SLVT share | at most 25% | 0.49% (307 of 62,647 cells) | met |
| scan | 16 chains, one on `ahb_hclk` | 15 chains of 523 or 524 flops on `clk`, one of 258 on `ahb_hclk`, shifted through on the final netlist | met |
| skew at port registers | 30 ps | passes | met |
| clock slew | 60 ps at TT | 77.5 ps on 10 of 8,118 clock pins | open |
| data-net transition | 150 ps | 482 pins over at SS, 459 of them macro write data and mask pins on the two tie nets | open |
| power | workload activity, 1.5 mW per macro | 94.1 mW at TT | measured |
| static IR drop | 2% per rail | 1.66% on VDD, 1.53% on VSS, fed from the M9 pins | met |
| DRC, LVS, antennas | no class beyond a stock block's | DRC and LVS pass, the kit has no antenna rules; the router left 3 M4 spacing markers | open for the 3 markers |

### Whole sign-off runs on the second pass

Run 1 is the whole run that `make signoff SIGNOFF_FLAGS=--record` made at
e743770, which wrote `runs/signoff.csv`. Run 2 is the whole run of `make
signoff` at c8d4b27, after the final stage renamed the output registers.

| check | run 1 | run 2 |
|---|---|---|
| lock, design, bench, coverage, mutants | pass | pass |
| gatesim (every bench run on the synthesized and routed netlists) | every item passed but a stale pending row | pass |
| size, equiv, rtl, structure, crossings | every item passed but a stale pending row | pass |
| placement, macros, grid, corners | pass | pass |
| drc, lvs | every item passed but a stale pending row | pass |
| antenna | nothing to judge (the kit has no antenna rules) but a stale pending row | N/A, same reason |
| sdc, constrained, exceptions | every item passed but a stale pending row | pass |
| parasitics | 352 output nets partial | pass |
| power | did not run | 94.1 mW at TT on the workload |
| ir | did not run | 1.66% on VDD, 1.53% on VSS (limit 2%) |
| routing | 3 M4 spacing markers | same |
| slack | `func` setup +15.9 ps; hold -1.9 ps at FF on 2 endpoints in `func`, -111 ps at SS on 41 in `scan_shift` | same |
| clocks | skew passes; clock slew 77.5 ps at TT on 10 pins | same |
| electrical | port buffers pass; 482 data pins over 150 ps at SS | same |
| goals | every item passed but a stale pending row | pass |
| faults | pass, 4 of 4 caught | pass |
| record | wrote `runs/signoff.csv`, failed on a stale pending row | power_mw missing from the file |
| verdict | SIGNOFF FAIL (14 stale pending rows, power and IR not run) | SIGNOFF FAIL (record only) |

In run 1, 14 checks failed only because the first pass's pending rows had
nothing left to hold. Power and IR drop did not run there: each output
register carried its port bit's name, so the SPEF nodes of the 352 output nets
read as pins of those registers. The final stage now renames them.

### What the run calls for

These fixes are committed after c8d4b27 and wait for the next full pass:

| open item | cause | fix |
|---|---|---|
| data-net slew | one low and one high tie cell feed the macros' unused write data and mask pins (about 510 pins) | a tie cell for each pin at placement (`repair_tie_fanout`); 21 other pins lie 0 to 24 ps over, with no repair after extraction |
| clock slew | leaf nets behind the context store's clock gates span up to 98 um | leaf nets wider than 40 um split between the buffer and a copy of it; 56.4 ps at TT with placement estimates |
| shift-mode hold | with `scan_en` held at 1, OpenSTA clocks no register behind a clock gate, so the shift repair never saw `start_data` | the repair sessions leave `scan_en` free at the clock gates and hold its own paths out |
| routing | the stacked context banks leave the lowest pin of each bank too close to the bank below | not yet changed: the banks need a wider gap in the floorplan |
| `func` hold, 2 paths | no repair after extraction | the post-route repair stage (`runs/second_pass.rst`), which stays out of `make` until a trial has routed clean |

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

### Own checks

The project's scripts cover what the sign-off command does not measure. Each
has a `-bad` make target that must see it fail on an input in `tests/cases/`.
`make signoff` runs them all on the final database and netlist of the second
pass (`build/edec/reports/own_checks.txt`):

| check | run 1 | now |
|---|---|---|
| `make check-layout` (utilization, aspect, SLVT share, pin sides, macro orientation, routing layers, chains) | fail: its routing rule counted the V1 from each M1 pin as M1 routing | pass in run 2, with the rule mended (commit fa9e92d): core 183.17 x 122.58 um (1.494:1), utilization 58.4%, SLVT 0.49%, 18 macros at R0 and MY, 222 west, 324 east and 34 south pins, 8,115 of 8,115 scan flops in 16 chains |
| `make check-layout-bad` (a third of the cells on SLVT, a macro at R90, `se_valid` on the west edge, and since fa9e92d a net drawn along M1) | fails on the first three, as it must | fails on each of the four in run 2, as it must |
| `make sim-xprop` (Icarus, four-state) | pass, no control output unknown after reset | pass in run 2 |
| `make sim-xprop-bad` (no `rst_n`, no `ahb_hresetn`) | fails on each, as it must | the same in run 2 |
| `make sim-scan` (every chain shifted) | pass: 16 chains, none wrong | pass in run 2, with the output registers renamed |
| `make sim-scan-bad` (two swapped chains, a cut chain) | fails on each, as it must | the same in run 2 |
| `make clock-reports` | skew 69.8 ps over all core registers at SS, 39.1 ps at the reconstruction outputs, 4.4 ps at the bitstream inputs | the same layout and figures |

Known weaknesses of the bench. BIN_COUNT is compared with the model's count
of each slice, but the cycle and stall counters depend on the traffic, so the
bench holds them only to each other and to the bin count. The check that
`bs_ready` stays high up to the third edge after `rst_n` falls needs a FIFO
that cannot fill, so it judges only cases shorter than the FIFO, which every
reset case is. After the fall, `se_valid` and `cg_valid` are judged only by
the hold rule, when a word waits for ready. The bench, coverage and mutant lines of the
table come from `signoff run signoff/edec.toml --only bench,coverage,mutants
-j 2` at commit 18b9ea6. Its mutant draw leaves the same five survivors as the
draw of commit 5cfa659. We traced each of them and found that none can change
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
| `ROUTE_REPAIR=0` | leaves the post-route repair (`repair`) out, so that fill starts from the detailed route |
| `SIGNOFF_FLAGS=--record` | lets `make signoff` renew `runs/signoff.csv` after a change that moves the main figures |
| `make reports`, `make clock-reports` | timing at SS and FF in both modes on the placed and final databases, and clock insertion and skew at the port registers and macros |
| `make check-layout`, `sim-xprop`, `sim-scan` | the project's own checks (each with a `-bad` target that must see it fail) |
| `make picture` | the layout pictures in `doc/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Build products go to `build/`, which is never committed.
