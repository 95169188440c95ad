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

The whole route after the repair (``flow/eco_full_route.tcl``) started at
the end of the functional repair and was running when this record was
written, so the pass has no repaired or final database yet, and no sign-off
run.
