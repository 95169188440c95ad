Twelfth full pass: the cleaning of the least recent luma slot, and the resident models held in a region
=======================================================================================================

The RTL changed once more (README, "RTL freeze"): a load of a luma set no
longer waits for the write-back of another set, because the context banks
clean the slot named least recently whenever they are free (commits 5f329c5
and e250b55). The eleventh pass had also shown that the resident models of the
context store spread along the whole south edge of the core, so global
placement now holds them in a region (commit e644d79). The pass is
``make -j3 signoff release THREADS=10 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record``
in a clone under ``/var/cache`` (``r12``), started at e644d79. Its synthesis,
floorplan, power grid and scan stages came from a first start of the same
clone at e250b55, whose inputs to those stages are the same.

The RTL change
--------------

On the 504x240 intra slice at CTU (6,0), set 0 was named six cycles after
set 1's load had put set 2's four written quads in the write-back buffer, and
its load started five cycles late. The slice took 672 cycles against its ideal
count of 669, with STALL_COUNT 63. With the cleaning it takes 669 cycles and
STALL_COUNT 60, and it is the write_back case of the throughput run.

The cleaning left the take_back case without a single take-back from the
buffer, since each set is now clean by the time it is evicted, so the
late_take_back case (wide run) lays out coding units that evict the 8x8 set
with two written quads and name it again six cycles later. Two mutants built
by hand, the take-back forced off and the buffer's flags dropped on a
take-back, fail that run. A random sweep of 20,000 one-CTU slices of pictures
up to 128x64, run by hand with a local Verilator build and a bind probe
(neither committed), gave these figures on the 19,926 slices whose words fit
the FIFO:

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
slices over ideal count     17          0
write-back waits            --          0
evictions with written      --          758 slices
quads
take-backs                  --          0
==========================  ==========  ==========

A design review of the change found no stale read or lost update. It found
that a clean victim was still copied into the empty buffer, which the
specification said it was not, and that the banks' write data selected on a
signal that depended on the load request. Both were changed in e250b55.
Synthesis gave 55,919 cells with the macros and 11,395 um2, against
11,245 um2 before the cleaning.

The region of the resident models
---------------------------------

Trials on the eleventh pass's ``scan.odb``, with the flow's stages run by hand
to global route on 7 threads, gave these last estimates (worst setup at SS,
worst hold at FF):

================================================  =========  ========  =====  =========
trial                                             setup ps   hold ps   pins   overflow
================================================  =========  ========  =====  =========
eleventh pass's flow, clock gates cloned at 80    -158.32    -12.73    414    0
region: resident flops, gates, direct loads       stopped    --        --     1,679
region with the read ports' trees                 -93.71     -25.82    254    0
the same and a region for the luma slots          stopped    --        --     not cleared
================================================  =========  ========  =====  =========

With the flops, their gates and their direct loads alone, the upper cells of
the read ports' trees were pushed across the level store, and 97% of the
overflow lay at x 120 to 140 um. A cell now joins the region when two or more
of its inputs come from cells already held, which converged at 8,337 cells.
With the slots in a region of their own west of the banks, the rest of the
context store formed a ring around it and the first global route was still
removing overflow after 82 extra iterations. OpenROAD keeps every other cell
out of a region whatever its type, which is why the region of the earlier
trial, kept through legalization, fenced out the ``scan_out`` port buffers on
the south edge (``DPL-0036``). The region is now removed after scan stitching.

The pass
--------

=====================  ==========================================================
stage                  figures (flow's timing)
=====================  ==========================================================
global placement       8,317 cells of the resident models in 84.7-124.7 x
                       2.2-66.7 um
placement              setup +0.66 ps at SS after repair
clock tree             102 clock gates cloned into 154 copies; after repair
                       setup -37.44 ps, hold +12.01 ps
global route           repair on the first estimate to setup -54.67 ps; last
                       estimate setup -117.59 ps, hold -10.80 ps, 191 pins over
                       the transition limit; no overflow
detailed route         19,882, 2,310, 1,666, 31, 2, 2, then 0 violations,
                       129.2 min on 12 threads beside the trials below
shift-mode repair      hold at FF -5.55 ps before repair, met after; +14.19 ps
                       at TT (the eleventh pass: -85.17 ps at FF)
functional repair      setup -32.81 ps to +0.20 ps, hold +7.54 to +8.04 ps;
                       295 slew violations found; 515 cells added, resized
                       or moved, 1,107 nets changed
=====================  ==========================================================

Against the eleventh pass (-210.43 ps, -101.90 ps, 631 pins) the global route
is much better, but it is still far from the tenth pass (-64.58 ps, -7.32 ps,
32 pins). As on the eleventh pass, the route after the hold repair and
legalization reads far worse than the first one. The worst paths on the
trial's route made a round trip to the syntax sequencer in the north-east of
the core, and the worst hold paths there were neighbour-row scan paths
between a cloned gate and an entry's own gate.

The detailed route was let start at this estimate, which is not near met,
because no better placement was at hand and the threads were otherwise idle.
The eleventh pass's repair had taken a worse global route to +3.01 ps of
setup.

Trials beside the detailed route
--------------------------------

On the pass's global route the worst setup paths run from the arithmetic
decoder (``u_bin.bypass_outcome[32]``, a ``MAJx2`` at (61, 71)) 95 um east to
the sequencer's select logic at (156, 80), and back west to the neighbour
arrays at x 72 to 130 um along the north edge. The failing endpoints are
mostly ``above``, ``left``, ``u_nbr.above_row``, ``u_seq.next0`` and
``u_nbr.writeback``. A second global route of the pass's checkpoint in a
session of its own read -66.4 ps, -5.4 ps and 163 pins, not -117.6 ps, so the
route's estimate differs between sessions, and these paths were read for
where they run, not for their figures. Two trials started from the pass's
``scan.odb`` and ran the stages by hand to global route on 3 and 4 threads,
each with a second guide region made like the resident one:

=============================================  =========  ========  =====  ==========
trial                                          setup ps   hold ps   pins   first
                                                                           route's
                                                                           repair
=============================================  =========  ========  =====  ==========
the pass (resident region only)                -117.59    -10.80    191    -54.67
neighbour arrays (2,940 cells) in a square on  -179.50    -32.88    630    -33.19
the north edge east of the last bank
``above``, ``left`` and the entry gates        -121.75    -13.19    237    +2.62
(1,636 cells) there, and the arithmetic
decoder (1,307 cells) above the resident
models
=============================================  =========  ========  =====  ==========

Moving the row and write-back arrays away from the eight banks that they
serve doubled the slew violations. The second trial was better at every stage
up to the repair on the first route, which met setup, but the route after the
repair fell back to about the pass's figures. Its last route was not studied,
and neither trial is in the flow.

The whole route after the repair (``flow/eco_full_route.tcl``) was cut off
once with its build machine's session; ``make -j3 signoff release`` of commit
7ffb51b (whose changes since e644d79 lie outside the flow) then ran the
repair stage again from the routed database, with the same figures, and the
whole route ended with no violation after 130 min.

Sign-off of the final database
------------------------------

``make signoff`` ran A0's own checks and ``signoff run signoff/edec.toml
--record`` on the final database (63,603 standard cells by sign-off's count,
utilization 59.9%). The verdict was ``SIGNOFF FAIL edec: 26 passed; failed:
clocks, electrical``. Every other check passed, faults 6 of 6 among them:

==========================  ==========================================================
item                        figure
==========================  ==========================================================
setup, ``func``             +3.5 ps at SS
hold, ``func``              +1.9 ps at FF, +11.7 ps at TT, +25.4 ps at SS
hold, ``scan_shift``        +2.8 ps at FF
skew at port registers      49.8 ps at SS, 36.6 ps at TT, 29.2 ps at FF
                            (``u_fifo.input_data[83]`` early; sign-off's bar 58.8 ps)
clocks, clock-pin slew      fail: 64.3 ps at TT at ``u_nbr.above_row[95]/CLK``
                            (limit 60), 1 of 8,135 pins; the next pin reads 40.0 ps
electrical, transition      fail: 54 pins at SS, 52 at TT, 72 at FF over 150 ps, all
                            clock gates' ``SE`` pins, worst 204.7 ps at FF
power                       95.0 mW at TT
static IR drop              1.31% on VDD
==========================  ==========================================================

Of the own checks, ``check-hold-buffers-bad`` failed: its bad input, every
hold buffer swapped to BUFx12f, took only 8.82% of the area on this layout
(3,111 hold buffers, 2.62%), so the check passed it. The bad input now swaps
them to BUFx24 and adds unconnected buffers named as hold buffers until they
take 15% of the cell area; on this final database the check then reads 24.6%
and fails, as it must.

Causes, read on the final database:

* The ``SE`` pins are the clock gates' test enables. The net of
  ``u_ctx.slot[1].entry[8].gate.u_icg/SE`` has 60 pins over 54 x 51 um,
  driven by a placement repair buffer (BUFx16f). The gate copies of
  ``flow/cts.tcl`` joined their originals' test-enable nets after placement's
  transition repair, and every later repair holds ``scan_en`` and
  ``test_mode`` at 0 by case analysis, under which their nets have no
  transition to repair; sign-off times every pin.
* The clock leaf ``clknet_3_5__leaf_u_nbr.row_clk_loc1`` (5 registers,
  BUFx12f) carries 18.0 fF in the final extraction against 2.9 to 5.8 fF on its
  seven siblings. Its slowest pin reads 69.0, 64.3 and 62.4 ps at SS, TT and
  FF. On the final database, with the sign-off SPEF at TT, the driver as
  BUFx12f SLVT read 63.3 ps, BUFx16f 63.1 ps, BUFx16f SLVT 62.2 ps and BUFx24
  SLVT 61.5 ps: the wire sets the slew.

Changes (621b49f, e5c5401): the post-route repair (``flow/route_repair.tcl``)
and B0's repair (``eco/b0.tcl``) free ``scan_en`` and ``test_mode`` for
``repair_design``; after its timing repair, the post-route repair gives the
far half of each clock leaf whose slowest register clock pin reads over
56 ps at SS on the routed extraction to a copy of its driver, driven from the
same net, so that no register gains a level. The constraints cannot be read
twice in one session (port inputs with a reference pin), so the split comes
after the timing repair and is timed first by the swap session on the new
route's extraction. On the routed database the split found only that leaf
(74.9 ps at SS on the flow's extraction) and moved 2 of its 5 registers; the
transition repair inserted 303 buffers in 222 nets, and the test-enable net
above is now driven by a new BUFx6f over 39 x 32 um. The repair's timing was
unchanged (setup +0.20 ps, hold +8.04 ps). The repair stage of the pass was
started again with these changes (commit e5c5401 in ``r12``); its whole route
was running when this record was written.

Port-register skew trial (skew-1)
---------------------------------

The pending row ``target:port_skew`` has the gated branches of the port
registers early. A trial on the pass's placed database (``ps1``, 3 threads),
with the script ``runs/port_balance.tcl`` sourced in ``flow/cts.tcl`` after
the fabric tree's delay buffers (``set port_balance_tolerance_ps 20``, ``set
port_balance_max_changes 40``, ``source runs/port_balance.tcl``): on the
tree's placement estimate at SS, each step either moved the latest port
register's clock pin one level up the tree (kept only if it came no further
from the mean), or put a BUFx4 ahead of the clock gate of the earliest gated
port registers, whichever side lay further from the mean. In the flow's
session the estimate put the 473 port registers' mean at 308.4 ps with a
spread of 92.6 ps, the latest being the ungated ones (``bs_ready``,
``cg_valid``, ``se_valid``) near 400 ps; 40 moves of clock pins and no buffer
took the spread to 23.6 ps. The same measure on the global-route checkpoints
(placement estimate, new session) read 36.8 ps on the trial against 65.5 ps
on the pass. The trial's global route read -145.9 ps of setup, -8.7 ps of
hold and 278 pins on the last estimate (the pass: -117.6, -10.8 and 191); the
first estimate's repair reached -38.7 ps (the pass: -54.7). Since the route's
estimate varies by tens of ps between sessions, these say little about setup.

Sign-off then read the pass's own skew the other way round: the early
registers are the FIFO's input registers, 49.8 ps before the mean at SS,
while the ungated registers are within the bar. The placement estimate of the
tree, which the trial balanced, does not rank the branches as the routed
extraction does, so the trial is not in the flow. A balance for the routed
tree would read the routed extraction, as the clock split of the post-route
repair does, and would delay the FIFO input gate's branch there.


Clean rebuild of commit 01b122f
-------------------------------

The build folder of the pass (``r12``), with its repair stage's whole route
under way, was lost with its machine. ``make -j3 signoff release THREADS=10
ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` then started from an empty build
folder in a clone of commit 01b122f (``r13``), whose flow is e5c5401's. Every
figure that its logs print up to the post-route repair equals the pass's:

=====================  ==========================================================
stage                  figures of the rebuild (flow's timing)
=====================  ==========================================================
global placement       8,317 cells of the resident models in 84.7-124.7 x
                       2.2-66.7 um; 16 chains, 7,866 core and 266 fabric flops
clock tree             after repair setup -37.44 ps, hold +12.01 ps
global route           last estimate setup -117.59 ps, hold -10.80 ps, 191 pins
                       over the transition limit
detailed route         19,882, 2,310, 1,666, 31, 2, 2, then 0 violations,
                       108.1 min on 12 threads (the pass: 129.2 min beside
                       trials)
shift-mode repair      hold at FF -5.55 ps before repair, +8.04 ps after;
                       +14.19 ps at TT
functional repair      setup -32.81 ps to +0.20 ps, hold +7.54 to +8.04 ps;
                       the leaf ``clknet_3_5__leaf_u_nbr.row_clk_loc1`` at
                       74.9 ps at SS, 2 of its 5 loads onto
                       ``clkbuf_route_slew_0``; 527 cells added, resized or
                       moved, 1,129 nets changed
=====================  ==========================================================

With the thread counts pinned, the flow repeats exactly from an empty folder.

The whole route after the repair ended with no violation (24,230, 2,871,
1,970, 101, 25, 2, 2, then 0 in its passes; the repair stage took 168.8 min
in all). The swap session on its extraction read setup -9.55 ps before its
swaps and +3.97 ps after them (14 cells to SLVT), hold +2.19 ps at FF, and
left 4 pins over the transition limit, all on one net:
``u_nbr.above_row[78]/QN`` (an ``SDFHx1`` in LVT) drives ``_096908_/A``
and the scan input ``u_nbr.above_row[1]/SI`` beside it and ``_098677_/A1``
25 um east, at 180.3 to 181.6 ps at SS in the flow's final report
(limit 150). The swap session passes over register drivers, which have no
faster twin of the same footprint. In a probe session on the final database
with its SPEF at SS, the far pin read 157.0 ps with the flop in SLVT,
106.4 ps as ``SDFHx2`` (one site wider), 86.8 ps as ``SDFHx3`` and 63.6 ps as
``SDFHx4``. The whole route had laid this net on another path than the route
that the repair was timed on.

``make signoff`` of the rebuild: the eight own checks passed on the final
database and netlist (``check-hold-buffers`` 3,111 hold buffers, 2.62% of the
standard-cell area; its bad input failed, as it must). The whole sign-off run
was still running when this record was written, with these items decided:
placement, size, structure, design, parasitics, slack, corners, crossings,
grid, lvs, equiv, exceptions, constrained, clocks, sdc and coverage passed;
electrical failed on the 4 pins of the net above alone (181.6 ps at SS in
``func`` and ``scan_shift``, limit 150 ps). Its timing reports read setup
+4.0 ps at SS and hold +2.4 ps at FF in ``func``, +2.6 ps in ``scan_shift``.
The clock-pin slew that failed the pass is mended by the clock leaf split.
B0 on this final database was in its whole route.
