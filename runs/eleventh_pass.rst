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

The whole route after the repair (``flow/eco_full_route.tcl``, 14 threads)
left 26,093 and then 1,871 violations in its first two passes, against
20,898 and 1,774 on the tenth pass, and was in its third pass when this
record was written. The swap session, fill, the final reports, the own checks
and the sign-off runs had not run, so the pass has no sign-off figure yet.
