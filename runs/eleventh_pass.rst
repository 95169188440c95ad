Eleventh full pass: the RTL after the reset and write-back changes
===================================================================

The RTL changed for three faults that bench runs showed (README, "RTL
freeze"): a START that a reset of either side could lose or let the core
decode while STATUS read idle, and a bubble between bins when a luma set came
back soon after its eviction. So A0 was laid out again from the RTL, with the
flow of the tenth pass unchanged. The runs below are
``make -j3 signoff release THREADS=12 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record``
from a clean clone under ``/var/cache`` with an empty build folder.

First attempt: two write-back buffers (649ebb5)
-----------------------------------------------

The first mend of the bubble gave the context store a second write-back
buffer and a register for the quad taken back from a buffer. Synthesis gave
56,844 cells with the macros, against 53,765 on the tenth pass's RTL, and
placement 58,232 cells at a utilization of 0.572 in the frozen outline. The
global route's last estimate was::

    worst slack max -102.54
    worst slack min -103.55
    global_route: 219 pins over the transition limit on the last route's estimate

against -64.58, -7.32 and 32 on the eighth to tenth passes. The worst setup
path ran from ``u_seq.slice_state[2]`` through the read-port index logic to
``u_ctx.model_q[31]``, with a 44 fF net of 213 ps between a wire buffer at
(161, 62) and its load at (94, 23). The worst hold paths ended on
``u_ctx.resident`` flops whose gated clock branches arrived 150 ps after the
reference at FF, behind clock nets of up to 340 ps of slew. The larger store
had spread the context store's flops and their gated clock nets, and timing
was far from met, so the run was stopped in its detailed route.

Second attempt: one write-back buffer that trades places (6c43ef4)
------------------------------------------------------------------

The mend now keeps the single buffer. A set taken back from it is read in the
cycle in which each quad reaches the slot, while the evicted set's quad is
copied into the buffer at the same edge. Synthesis gave 54,491 cells with the
macros and 8,132 scan flops, placement 55,657 cells at a utilization of 0.554.
The clone was started at commit 6c43ef4 and moved forward once, at the end
of the detailed route, to 1e97d34, whose changes lie in the bench, its cases,
the documents and the sign-off configuration's fault list, none of them an
input of a flow stage.

=====================  ==========================================================
stage                  figures (flow's timing)
=====================  ==========================================================
placement              setup +2.7 ps at SS; hold -11.2 ps at FF before repair
clock tree             after repair setup +10.14 ps, hold +12.00 ps
global route           last estimate setup -210.43 ps, hold -101.90 ps, 631 pins
                       over the transition limit; no overflow
detailed route         21,088, 2,005, 1,300, 18, 6, 6, then 2 violations in six
                       passes, 117.5 min on 14 threads beside CI and bench runs
shift-mode repair      hold at FF -85.17 ps to +8.01 ps with 1,831 hold buffers
                       (the tenth pass: -8.52 ps and 192 buffers)
functional repair      420 slew violations (214 resized, 257 buffers); setup
                       -65.11 ps to +0.48 ps on 24 endpoints; hold -20.90 ps to
                       +8.01 ps; 255 hold buffers kept RVT
=====================  ==========================================================

The functional repair's first figure, -194.57 ps, is taken on the routed
extraction before the slew repair, with the nets that the shift-mode repair
split still carrying their old wires. The worst endpoints before its setup
repair were ``model_qlps`` bits, on the path from ``u_ctx.read_quad`` through
the buffer's quad select into the model summary, which the new take-back path
adds beside the bank read.

Stage times (``scripts/stage_times.py``) up to the detailed route::

    synth.v                      1.1 min
    floorplan.odb                0.1 min
    pdn.odb                      0.6 min
    scan.odb                     0.0 min
    global.odb                   9.2 min
    placed.odb                   2.0 min
    placed.done                  0.8 min
    cts.odb                      8.8 min
    groute.odb                  11.2 min
    routed.odb                 117.5 min

The whole route after the repair was cut off in its third pass. ``make`` was
started again in the same build folder at commit 2956445, whose changes since
1e97d34 lie in the documents. The cut-off stage had left ``repaired.odb``
newer than its stamp, so that file was removed by hand, or ``make`` would have
taken the stage as finished (the Makefile now moves a stage's stamp aside
while the stage runs). The repair stage ran again from the detailed route and
repeated its figures to the last digit: shift-mode hold at FF -85.17 ps to
+8.01 ps with 1,831 hold buffers, TT +10.80 ps with none, and the functional
repair's +0.48 ps setup and +8.01 ps hold, with 2,345 cells added, resized or
moved.

The whole route after the repair (``flow/eco_full_route.tcl``, 14 threads)
took 2 h 9 min. Its passes left 26,093, 1,871, 1,148, 18, 4 and 4
violations, and 1 from the sixth pass to the last: an end-of-line keep-out on
M4 at (147.10, 4.73) between net ``_52123_`` and the ``read_data[26]`` pin of
level bank 3. The swap session on its extraction read::

    route_swap: before the swaps
    worst slack max -42.18
    worst slack min -3.82
    route_swap: 123 pins over the transition limit of the constraints
    route_swap: 14 drivers swapped, 112 pins left over 145.5 ps
    route_swap: 52 cells swapped for setup
    route_swap: after the swaps
    worst slack max 3.01
    worst slack min -3.82
    route_swap: 103 pins over the transition limit of the constraints

The stage then failed on the one violation left, and ``.DELETE_ON_ERROR``
removed ``repaired.odb``. The Makefile now runs up to three rounds of
``flow/eco_marker_route.tcl`` on such markers, as B0 does, and keeps the
routed checkpoints when a recipe fails. That would not have closed this pass:
the worst pins over the limit were clock pins of the context store's gated
trees, ``clkbuf_split_319/A`` at 246.2 ps and
``clkbuf_2_3__f_u_ctx.resident_entry[23].gate.gclk/A`` at 244.0 ps, whose
wires the whole route keeps, and hold was -3.82 ps in the flow's own timing.
The pass has no final database, and no sign-off run was made.

``make check-hold-buffers-bad`` was run on the pass's ``routed.odb``, with
the build folder set elsewhere. It failed on both bad inputs, as it must: at
13.18% of the standard-cell area with every hold buffer at BUFx12f, and at
14.71% with BUFx12f buffers named ``hold_bad_<n>``, the ECO's name form.

What the layout shows
---------------------

The figures below come from scripts run by hand on the pass's checkpoints,
which are not part of the flow: a global route of ``groute.odb`` again, with
the flow's layer adjustments, and OpenSTA on its estimate; clock arrivals at
each clock gate on ``cts.odb`` at FF; and pictures of the placed flops by
group. On that route the worst setup path at SS (-157.3 ps) runs from
``se_room`` through the sequencer's context index into the read ports of the
context store and ends at ``u_ctx.model_q[29]``, with wires of 140 ps and
106 ps between placement buffers. The worst hold path at FF (-82.1 ps) is a
scan path between two flops of the resident models,
``u_ctx.resident[855]`` clocked at 225.3 ps and ``u_ctx.resident[957]`` at
369.7 ps. The late branch runs from the gate of entry 35 through nets of
50.1 fF and 41.3 fF, which add 101.4 ps and 63.0 ps. 528 pins were over
150 ps at SS, up to 549 ps, on nets such as ``net11400``: a BUFx5 at
(98, 18) with 13 loads inside 51 x 11 um and 45.1 fF of wire, three to four
times its pins' span.

The 2,176 flops of the 64 resident entries fill the strip along the south edge
of the core, from x = 2 to 183 um and y = 2 to 29 um, and each entry's 34
flops span that whole width. Each entry has one clock gate near (90, 14), so
its tree reaches across the core. On ``cts.odb`` those flops were clocked from
198 to 223 ps at FF on the placement estimate, so the spread of 145 ps comes
from the routed wires. The tenth pass's RTL, built to its global route again
on this machine from commit 1194184, repeated that pass's estimate to the
digit (-64.58 ps setup, -7.32 ps hold, 32 pins), and its placement put the
resident flops in the same strip. What differs is the sequencer: on this pass
part of ``u_seq`` sits in the 10 um channels between the neighbour-row banks
along the north edge, which also carry those banks' pins, and farther from the
context store.

Trials at the clock tree
------------------------

Two trials cloned each clock gate by location before the tree was built
(``flow/cts.tcl``, ``clock_gate_span_um``, now 80 by default). A gate whose
flops span more than the setting, width and height added, gets copies with the
same clock, enable and test enable, and its flops are halved along the longer
side until no group spans more. Each trial started from this pass's
``placed.odb`` and ran the clock-tree and global-route stages' commands by
hand on 7 threads.

=======  ===========  ===========  ============  =====================================
trial    gate copies  leaf splits  clock-slew    global route, last estimate
                                   changes
=======  ===========  ===========  ============  =====================================
none     --           585          46            -210.43 setup, -101.90 hold, 631 pins
gate-80  247          242          1             -158.32 setup, -12.73 hold, 414 pins
gate-40  819          10           0             -218.04 setup, -89.45 hold, 1,372 pins
=======  ===========  ===========  ============  =====================================

Cloning tidied the tree: before the tree's repair, hold read -104.40 ps at
80 um and -77.98 ps at 40 um, against -108.49 ps without, and setup -130.90
and -115.69 ps against -139.54 ps. At 80 um every figure of the last global
route improved, hold most of all, but setup stayed 94 ps short of the tenth
pass's, and the repair on the route's first estimate ended at -16.13 ps of
setup with hold left at -18.14 ps. At 40 um the 819 copies made the last
route worse than without, though its first estimate repaired to +5.07 ps.
In every case the route after the hold repair and legalization read much
worse than the one before it, which points at crowding in the south strip and
the channels as well as at the tree. So the step is on at 80 um, and the next
pass also needs a change of the placement of the context store and the
sequencer, judged at global route. No trial was routed in detail, and none was
judged by sign-off's checks, among them the equivalence of the cloned gates.

Trial at global placement
-------------------------

One trial held the 2,176 resident flops in a region of the core's south-west
corner, 120 x 40 um from the core's origin, west of the level store: a
``dbRegion`` of type ``INCLUSIVE`` with a group of those flops, made in a
copy of ``flow/global_place.tcl`` and started from this pass's ``scan.odb``
on 7 threads. The global placer warned that the density of 0.62 was too low
for the free area (``GPL-0302``), and the legalization after stitching failed
on three cells outside the group (``DPL-0036``). A first try at 120 x 36 um,
with the region's type left at its default, ended the same way. Neither
reached the clock tree, and the change is not in the flow.

