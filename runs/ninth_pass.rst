Ninth full pass
===============

One ``make -j2 signoff THREADS=12 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record``,
started from a clean checkout of commit db3f956 (``git clone`` into a folder
under ``/var/cache``, an empty build folder), on the fast machine of the
eighth pass (``eighth_pass.rst``). It was not moved forward. What it added to
the seventh pass: the whole detailed route after the post-route repair
(``flow/eco_full_route.tcl``), the threshold-swap session on that route's
extraction (``flow/route_swap.tcl``), post-route margins of 30% on slew and
8 ps on hold, and B0 constraints with 150 ps on the clock paths.

``make`` stopped at A0's final timing report, before A0's own checks, its
sign-off run and B0::

    check_setup:
    Warning: There are 53 unconstrained endpoints.
    Error: report.tcl, 80 report: final in func has unconstrained or unclocked endpoints

The report read the Liberty of the placement flavours alone, and the
post-route repair swaps hold buffers to their RVT twins (``eco_swap_hold``):
their pins had no timing. The report and the clock report now read the RVT
Liberty too (5062449); on this pass's final database the report's
``check_setup`` is then clean in ``func`` and in ``scan_shift``. No earlier
whole pass had reached the final report with such swaps.

Stage times (``scripts/stage_times.py``)::

    synth.v                      0.9 min
    floorplan.odb                0.1 min
    pdn.odb                      0.6 min
    scan.odb                     0.0 min
    global.odb                   8.1 min
    placed.odb                   1.7 min
    placed.done                  0.8 min
    cts.odb                      9.0 min
    groute.odb                  10.3 min
    routed.odb                  59.1 min
    repaired.odb                75.0 min
    final.odb                    0.5 min
    final.gds                    0.1 min
    clock.done                   0.9 min
    sum of stages              167.1 min

A local CI run shared the machine during global placement and the tree.
Every stage up to the detailed route gave the eighth pass's figures.

Post-route repair
-----------------

On the flow's extraction of the first route::

    worst slack min -8.52                     (scan_shift at FF, before)
    route_repair_shift_FF: pass 1, 223 endpoints under 8 ps, 63 hold buffers swapped from LVT to RVT
    [INFO RSZ-0032] Inserted 192 hold buffers.
    worst slack min 8.00                      (after; TT +12.22 ps with none)
    route_repair: before repair
    worst slack max -8.06
    worst slack min 7.99
    [INFO RSZ-0034] Found 166 slew violations.
    [INFO RSZ-0039] Resized 68 instances.
    [INFO RSZ-0038] Inserted 140 buffers in 105 nets.
    route_repair: after repair
    worst slack max 1.37
    worst slack min 8.00
    route_repair: 400 cells added, resized or moved, 883 nets changed, ...

The whole route after it (14 threads)::

    route_repair: 1619 nets without wires after the ECO, 58789 signal nets' wires taken up, 2091 clock nets keep theirs
    passes: 20,898 (17.5 min), 1,774 (23.9 min), 1,184 (16.4 min), 12 (8.3 min), 0 (1.4 min)
    route_repair: the route left 0 routing violations

The swap session on that route's extraction::

    worst slack max -0.50
    worst slack min 5.04
    route_swap: 2 pins over the transition limit of the constraints
    route_swap: pass 1, 2 pins over the transition limit, 0 drivers swapped to a faster twin, 0 kept for hold
    route_swap: 0 drivers swapped, 2 pins left over 145.5 ps

So the second route again took pins over the limit, now from under 105 ps
(a gain of over 50%), and took 6.5 ps of setup and 3 ps of hold; the swaps
had nothing to swap.

Sign-off of the pass's final database
-------------------------------------

Since ``make`` had stopped, ``signoff run signoff/edec.toml -j 8`` (1.6d)
ran by hand on the pass's final database, GDS and netlist: a whole run, but
not one that ``make signoff`` started, and the project's own checks did not
run. 27 checks passed, among them routing (6 of 6), drc, lvs, clocks (13 of
13), power (94.2 mW), ir, bench, coverage, mutants, equiv, gatesim and
record; lock, frozen, antenna, rebuilt and levels were not applicable. Two
failed::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_ctx.resident_entry[62].gate.u_icg/ENA 0.1582 ns (at most 0.15), _96562_/Y 0.1565 ns (at most 0.15)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000502 ns (at least 0), se_room/QN to u_ctx.model_q[12]/D; 1 of 17220 endpoints miss, by 0.000502 ns in all
    figures: ... wire_length_um=4.4435e+05 power_mw=94.233 period_ns=1.176 setup_slack_ns=-0.000502 hold_slack_ns=7e-06 ...
    SIGNOFF FAIL edec (not signed off)

The whole route after the repair is clean in sign-off's routing and DRC
checks, as on trial reroute-1, but each such route draws new detours and
moves setup and hold by several ps, and no margin taken before it has yet
covered them: A0 is not signed off.

Probe: a second repair on the whole route's extraction
------------------------------------------------------

A scratch session (not committed) read the pass's repaired database and its
extraction, ran ``repair_design`` with 5% margins (one slew violation found,
one cell resized) and then, for the setup miss, ``repair_timing -setup``:
OpenROAD stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet`` under
a threshold swap (``rsz::VTSwapSpeedMove``). With threshold swaps by
``replace_cell`` along the worst paths in its place (seven LVT gates to
SLVT), the session aborted after the swaps, before legalization. The routing
of such a second repair in the router's incremental mode did not run.

B0
--

B0's first round started by hand on a copy of the pass's build folder
(``make b0``) and was stopped in its first shift session, to free the
machine for the probe above; B0 has no result from this pass.

The swap session's miss, and the layout with the swaps
------------------------------------------------------

The swap session had found no driver to swap because it never looked at the
nets of those two pins: it looked each net up in the database by the timer's
name, and the database's names escape their brackets
(``u_ctx.resident_entry\[62\].gate.enable``), so every bracketed net was
skipped. Both pins lie on that net, driven by ``_96562_`` (AO21x1, LVT), whose
hold slack is 187 ps. From 8c05c47 the session looks nets and cells up from the
timer's objects (``sta::sta_to_db_net``, ``sta::sta_to_db_inst``), and then
swaps, on each path with less than 3 ps of setup slack, the two slowest LVT
gates to their SLVT twins (``eco_swap_setup``). Like the transition swaps, these
keep footprint and pins, so no wire moves.

Run by hand on a copy of the pass's repaired database and its extraction
(``flow/route_swap.tcl``, 4 threads), then ``flow/finish.tcl`` and
``flow/stream.py``::

    route_swap: before the swaps
    worst slack max -0.50
    worst slack min 5.04
    route_swap: pass 1, 2 pins over the transition limit, 1 drivers swapped to a faster twin, 0 kept for hold
    route_swap: pass 2, 0 pins over the transition limit, 0 drivers swapped to a faster twin, 0 kept for hold
    route_swap: setup pass 1, 1 endpoints under 3 ps, 2 cells swapped from LVT to SLVT
    route_swap: setup pass 2, 0 endpoints under 3 ps, 0 cells swapped from LVT to SLVT
    route_swap: after the swaps
    worst slack max 5.44
    worst slack min 5.04

In that session ``report_worst_slack -max`` read -825.69 ps after the swaps,
while ``report_checks`` in the same session, and a new session on the written
database, found no path under +5 ps; the session now reads its worst slacks
off the worst paths.

``signoff run signoff/edec.toml --only slack,electrical,clocks`` (1.6d) on
the result: clocks passed; electrical (13 of 14) and slack (36 of 37) failed
only on their rows in ``signoff/pending``, under which nothing failed any
more, so the rows were removed (1194184). Its figures: setup +5.6 ps at SS,
hold +0.007 ps (``scan_shift`` at FF, ``ahb_hwdata[23]`` to
``u_regs.pic_height[7]/D``, as in the pass's whole run). The project's eight
own checks (``check-layout`` and the rest, with their bad-input twins) passed
on the same database: SLVT share 1.07%, hold buffers 3.75% of the
standard-cell area. The other checks of sign-off did not run on it; they
run in the tenth pass (``tenth_pass.rst``).
