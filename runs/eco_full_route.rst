The whole detailed route after the post-route repair
====================================================

The incremental route after the post-route repair (``flow/eco_zone.tcl``)
held the wires that it did not route, and no trial of it ended clean in
sign-off's routing check (``route_repair.rst``, ``seventh_pass.rst``). The
router's own incremental mode, with no wire held, visited every tile of the
die in each pass, about as long as a pass of the whole route, and stopped with
``DRT-1231`` in its third (``fifth_pass.rst``). This record holds the trials of
this session's machine (of the slow kind: the passes below ran beside other
trials) for the route that replaces them, and the probes of why the repair
has work to do at all.

From this record's commit the route after the post-route repair, and after
each B0 round, is ``flow/eco_full_route.tcl`` (``ECO_ROUTE=full`` in the
``Makefile``, the default): with any cell changed but by a threshold swap,
every signal net's wires are taken up, the clock nets keep theirs (so that the
clock arrivals that the repair timed stay as extracted), the whole global
route runs again for fresh guides, and then the whole detailed route, in one
session with the detailed route's 12 threads. With nothing changed, the routed
wires stand and the router does not run. ``ECO_ROUTE=zone`` keeps the earlier
incremental route.

Trial reroute-1: A0
-------------------

Input: the seventh pass's routed database and its extraction, and its two
shift-mode repair sessions' database (``repair_shift_tt.odb``), copied from
that pass's build folder. ``flow/route_repair.tcl`` of commit 33b9935 ran on
them with 12 threads, then ``flow/eco_full_route.tcl`` as committed with this
record. The repair's lines are the pass's own::

    route_repair: before repair
    worst slack max -8.06
    worst slack min 5.20
    [INFO RSZ-0034] Found 38 slew violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 25 buffers in 29 nets.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    route_repair: after repair
    worst slack max 1.37
    worst slack min 5.20
    route_repair: 120 cells added, resized or moved, 267 nets changed, 260 nets beside them, 304 wires taken off, 12490 nets within 0.2 um of them left ordinary routes

and the route's::

    route_repair: 493 nets without wires after the ECO, 59667 signal nets' wires taken up, 2114 clock nets keep theirs

The route, beside the other trials of this record (load about 12 on 15
cores): global route 2.5 min, pin access 3.3 min, then the router's passes
left 19,983, 1,718, 1,090, 17, 1, 1 and 0 violations; the detailed route took
2 h 47.7 min (2 h 52.4 min for the session, peak 25.5 GB), against 138.8 min
for the pass's own first route with the machine to itself. Fill and the GDS
then ran (``flow/finish.tcl``, ``flow/stream.py``), and sign-off
(``signoff run signoff/edec.toml --only routing,drc,slack,clocks,electrical``,
version 1.6d) gave::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst _55239_/A 0.1509 ns (at most 0.15), cg_data_reg_81/SI 0.1503 ns (at most 0.15)
            fail slew/scan_shift/SS: 3 pins over; worst _55239_/A 0.1509 ns (at most 0.15), cg_data_reg_81/SI 0.1503 ns (at most 0.15)
    PASS  slack        36 of 36 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row edec:routing: remove the row
    PASS  clocks       13 of 13 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row edec:drc: remove the row
    figures: wire_length_um=4.4393e+05 period_ns=1.176 setup_slack_ns=0.00861 hold_slack_ns=0.000719

So the whole route after the repair leaves no routing marker and no DRC error
(the routing and drc rows are taken out of ``signoff/pending``), timing and
clocks pass, and three pins stand 0.2% to 0.6% over 150 ps: the new route's
own detours, which the repair on the first route's extraction did not see.
Hold at sign-off is +0.7 ps, so the repair's 5 ps margin was nearly used up by
the second route. Not yet run: a second repair on the new route's extraction
(only threshold swaps, or a further whole route), and a pass of one commit with
this route; on this machine A0 would take about 6.5 h to sign-off with it,
against the four hours aimed at.

Why the repair has work to do
-----------------------------

Probes on the seventh pass's databases (``/var/cache`` scripts, not kept; one
openroad session each, 1 to 4 threads).

Transition. On the routed layout's extraction, with the functional
constraints at SS and FF, 20 pins were over 150 ps (28 over 142.5, 40 over
135, 81 over 120). The worst, ``_68714_/A2`` at 208.2 ps, is the load of a
two-pin net (``_27208_``, driven by an ``AO21x1``) whose pins lie 32.7 um apart
and whose routed wire is 93.9 um long (M5 51.5, M2 16.9, M4 16.2, M3 9.2 um,
50 vias): its wire capacitance was 5.67 fF on the placement estimate, 6.75 fF
on the global route's and 14.93 fF extracted. So the detailed router's detour
makes it, which no estimate before the route can see. Other nets over the limit
were already over it on the global route's own estimate when the stage's last
route was laid again (``place10450/Y``'s net 162 ps, ``_06056_`` at
``u_ctx.resident[206]/SI`` 189 ps, the clock gate enable of ``u_nbr.entry[11]``
157 ps): the stage repairs on its first route, and the route after the repair
is a new one. Trial gr-11 (below) tried repairing on that route too.

Shift-mode hold at FF. On the extraction, 93 endpoints were under 5 ps, the
worst ``u_regs.u_core_active.stage/D`` at -8.52 ps: a path from a core register
(``u_regs.slice_active``) to the first stage of a synchronizer on the fabric
tree, which in shift mode share one clock. The core register's clock came at
185.7 ps extracted (without the port's input transition), against 204.6 ps on
the placement estimate and 215.3 ps on the global route's: each
of its eleven stages took 0.5 to 3.5 ps longer on the placement estimate than
extracted. The fabric tree's delay buffers were sized at the tree stage to
bring its mean arrival within 10 ps of the core tree's on the placement
estimate; the fabric register's arrival on the estimates was not read, so how
much of this miss comes from that sizing is not known. The context store's
scan paths lose hold at leaves: the leaf net of
``clkbuf_1_0_0_u_ctx.resident_entry[14].gate.gclk`` took 21.9 ps on the
placement estimate and 48.1 ps extracted (``u_ctx.resident[1684]/SI`` at
-6.76 ps). The global route's estimate of shift-mode hold at FF had other
endpoints worst (-17.5 ps at ``u_ctx.resident[660]/SI``) and put
``u_regs.u_core_active.stage/D`` over 15 ps, so a shift-mode repair at that
stage would not have reached these endpoints.

Trial gr-11: transition repair on the global route stage's last route
----------------------------------------------------------------------

``flow/global_route.tcl`` with, after its last route, ``repair_design`` at
the stage's margins and, while that changed a cell, legalization and a fresh
global route, up to three times; on a copy of the seventh pass's tree-stage
database, 3 threads. The rounds found 43, 32 and 15 nets over the margin
(69, 50 and 23 buffers), and after the third the last route's estimate still
had 15 pins over 150 ps, with setup at -75.39 ps and hold at -12.74 ps against
the pass's -64.58 and -7.32: each whole route moves the detours of congested
nets elsewhere. The loop was not kept. The stage now prints the count of pins
over the limit on its last route's estimate.

Trial b0-route-1: B0's first round with the whole route
-------------------------------------------------------

``eco/b0_shift.tcl`` (FF, TT, SS) and ``eco/b0.tcl`` of commit 33b9935 with 2
threads on the layer-adjustment trial's final A0 layout (``seventh_pass.rst``),
then ``flow/eco_full_route.tcl`` with 12 threads, then ``eco/b0_finish.tcl``
(round 1 only; the second round was not run) and the GDS. The repair: pins over
110 ps from 400 to 47 on its estimates, setup +3.11 ps, hold +5.01 ps, 368 cells
added, 201 resized, 6 of 65,845 placed cells moved or removed, hold buffers
3.81% of the standard-cell area. The route ended at 0 violations. Sign-off
(``signoff run signoff/edec_b0.toml --only routing,drc,slack,clocks,electrical``)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 119 pins over; worst clkbuf_2_1_0_u_ctx.slot[0].entry[9].gate.gclk/A 0.1341 ns (at most 0.11), clkbuf_split_66/A 0.1335 ns (at most 0.11)
            fail slew/func/TT: 9 pins over; worst clkbuf_2_1_0_u_ctx.slot[0].entry[9].gate.gclk/A 0.1266 ns (at most 0.11)
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    figures: wire_length_um=4.4144e+05 period_ns=1.176 setup_slack_ns=0.008406 hold_slack_ns=0.000717

So B0's route is clean too, and B0's slack passes with 10 ps of hold
uncertainty. Its transition fails at 110 ps: the worst pins are inputs of the
frozen clock tree's buffers (built on that layout by an earlier clock repair),
and the data pins left need the second round on the new extraction.
