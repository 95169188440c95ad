Post-route repair: an incremental route that converges
=====================================================

The post-route repair (``make repair``) extracts the routed layout, repairs
timing on those parasitics, and routes again only what the repair changed. All
trials below start from the second full pass's routed database (commit
c8d4b27, 3 router markers), and its extraction is read at both corners with
``read_spef -corner``. Trials 1 and 2 are those of ``second_pass.rst``. Trials
3 to 7 ran with 4 threads on a shared machine (load average 6 to 20), and the
last of them is ``make repair THREADS=4``.

Why the router did not converge
-------------------------------

The detailed router treats a database that already has wires as an
incremental job. Nets that keep their wires are left alone in its first
three passes, and only nets without wires are routed. Each of those passes
still visits every tile of the die and checks every wire in it. With the
whole routed block loaded, a pass costs about as much as a pass of the full
route, whatever the size of the change. In trial 3, 10% of the first pass took
6 min 12 s at 4 threads, so each of the first three passes would take about an
hour.

The violations came from the same rule. A new hold buffer is legalized into
whitespace that the old routing crosses, and the wires kept over its pins on
M1 and M2 cannot move in those passes, so the new routes can only violate
them. Trial 2 left 594 violations after two passes, 460 of them M2 spacing
and 69 M1 spacing near the new cells::

    Viol/Layer          M1     M2     M3     M4     V5
    Metal Spacing       69    460      6      3      0
    Short                0     35      0      0      0

Fixes
-----

``flow/eco_route.tcl`` holds the procedures that the repair and the B0 change
share:

* Before any edit, a snapshot of every cell's master and place and every
  net's pins is written to a file. The edits then run in as many sessions as
  needed (shift mode and functional mode here).
* New and resized cells are legalized with every other cell locked, and
  set back to placed afterwards.
* A changed cell that lies under a clock wire on M1 or M2 is legalized again
  with row-high blockages over the clock wires near it. Clock nets keep their
  wires, since rerouting a clock leaf would move its arrival. Trial 5 tried
  that and the router stopped on the clock net's guide (``DRT-0218``).
* Nets whose pins changed or that reach a changed cell lose their wires, and so
  do the signal nets with a wire on M1 or M2 over a changed cell or within
  0.1 um beside it. These are routed together in the first pass.
* A whole global route (about a minute) gives every unrouted net a fresh
  guide.
* Every net that keeps its wires is held while the router runs. It is made
  special for that time, its shapes are copied into special wires, its own
  wire is set aside and its guides are removed. The router then routes and
  checks only the new routes, against the held shapes as fixed ones. After it,
  the special wires are deleted and the nets get their own wires back. Holding
  62,800 nets takes about 10 s.
* Pin access is cleared for every cell before the router runs. With old
  access points beside new cells that had none, the router crashed writing
  them back in trial 4::

      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

* If violations remain, the signal nets that the router names in them lose
  their wires, and another round runs (at most three).

The shift mode's hold repair is now a session of its own
(``flow/route_repair_shift.tcl``) with ``constraints/scan_shift.sdc``. The
enable is held at 1 on the scan flops' SE pins, left free at the clock gates,
and its own paths are false paths, as in ``flow/cts_shift.tcl``. It replaces
the earlier pass in the functional session with the enable free and the
crossing hold exceptions removed. The functional session follows it and routes.
The output registers that carry a port's name are now renamed before
extraction too. Before that, the routed extraction gave 352 output nets no
parasitics in the repair session (``STA-1652 ... pin cg_data[201]:8 not
found``).

Trials
------

=====  ==========================================  ======================  =============================  ==========
trial  change                                      cells, nets rerouted    violations by pass (minutes)   result
=====  ==========================================  ======================  =============================  ==========
1      extraction in the same session               9 cells, 21 nets        821,712 at 30% of pass 0        stopped
2      own extraction session, 8 threads            372 cells, 466 nets     805 (34), 594 (29)              stopped
3      shift session, neighbours rerouted           355 cells, 290 wires    380 at 30% of pass 0 (15)       stopped
4      wires held                                   same database           442 (4.0), 38 (5.3), 33, 2,     crashed
                                                                            then 1 to pass 15 (13 in all)
5      pin access cleared, rounds                   same                    as trial 4, then ``DRT-0218``   stopped
                                                                            on the clock net in round 2
6      clock wires kept clear by legalization       355 cells, 311 wires    465 (5.0), 47 (5.7), 44, 2,     clean
                                                                            2, 0 (12.9 in all)
7      hold margin 5 ps in place of 2 ps            388 cells, 350 wires    596 (5.9), 51 (7.4), 29, 1,     clean
                                                                            1, 0 (14.9 in all)
=====  ==========================================  ======================  =============================  ==========

Trial 6 came out clean, but shift-mode hold after a fresh extraction was
-1.6 ps at FF on ``cfg_pic_width[6]`` (from ``u_regs.start_data[34]``). A net
that a hold buffer splits keeps its old parasitics, the whole old wire, in the
repair session, which times its driver slower than the new route does. The
hold margin of the post-route repair is now 5 ps (``route_hold_margin_ps``).

Trial 7 is ``make repair THREADS=4``. It took 24 min 51 s in all: 0.5 min to
extract, 1.8 min for the shift session, and 22.6 min for the functional
session, of which 4.9 min were pin access and 14.9 min detailed routing. The
router's peak was 13.5 GB (25 GB in trial 2). Its lines::

    route_repair_shift: before repair
    worst slack min -111.27
    [INFO RSZ-0032] Inserted 382 hold buffers.
    route_repair_shift: after repair
    worst slack min 5.09
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: 62 clock wire shapes over changed cells, legalized again around them
    eco: 1 clock wire shapes over changed cells, legalized again around them
    route_repair: 388 cells added, resized or moved, 500 nets changed, 347 nets beside them, 350 wires taken off
    route_repair: round 1 routes 842 nets against 62756 held
    route_repair: round 1 left 0 routing violations

Timing of the repaired layout, from a fresh extraction of it
(``flow/extract.tcl``, then ``flow/report.tcl`` with ``STAGE=repaired``),
against the second pass's whole sign-off run on its final layout:

==================  ==========================  =================
figure              second pass, sign-off run   trial 7, repaired
==================  ==========================  =================
``func`` setup, SS  +15.9 ps                    +16.1 ps
``func`` hold, SS   --                          +7.0 ps
``func`` hold, FF   -1.9 ps (2 scan inputs)     +5.1 ps
shift hold, SS      -111 ps (41 paths)          +7.0 ps
shift hold, FF      --                          +2.8 ps
router violations   3                           3 (held from A0)
cells               62,647                      63,032
==================  ==========================  =================

The flow's shift-mode report now times the same way as the repair: its
endpoint check runs with the enable free, as before, and its slack with the
enable held on the SE pins and its own paths held out. With the enable free,
the repaired layout read -43.1 ps at SS, all of it on paths from the
``scan_en`` port, which sign-off does not time.

What was not checked
--------------------

The router checks new routes against the held wires but not the held wires
among themselves. These are A0's routes, and their 3 markers at the stacked
context banks stay as they were. No sign-off DRC or LVS has read a repaired
layout yet. Neither has a whole sign-off run, so the figures above are the
flow's own. The 460 slew violations on the two tie nets of the macros'
unused write data remain in this database. Placement gives each constant pin
its own tie from commit 2f5617b on, and the repair does not touch them.

Judged by sign-off's routing check
----------------------------------

Trial 7 above was judged by the router's own count. The same stage, run on
the third pass's routed layout (``third_pass.rst``, trial repair-p3), also
ended at 0 in the router's count, but sign-off's routing check found 131
violations on the result (corner spacing on M2, M3 and M4, end-of-line rules
on M2 and M4) between new routes and wires that were held as special wiring
while the router ran. Sign-off's routing check was not run on trial 7's
layout. ``ROUTE_REPAIR`` is 0 again in ``make`` until a trial passes it.

The router's blind spot, measured
---------------------------------

Trial repair-p3b (the repair stage of commit 0dadbd2, run by hand on a copy of
the third pass's routed database with 5 threads) repeated the repair with the
shift-mode repair at FF and TT in sessions of their own. Sign-off's timing
checks (``--only routing,drc,timing``) passed every setup and hold item on its
result: ``func`` setup +1.4 ps at SS, hold +2.8 ps at FF in both modes. The router's own
checker (``drt::check_drc``), run in the session that had just routed, found 2
markers at new routes; sign-off's routing check then found 166 on the result
(corner spacing on M2, M3 and M4, end-of-line rules on M2, M4 and M5), and its
DRC deck found 29 corner and spacing errors (M2.S.6, M3.S.6, M4.S.2). Run in a
new session on the same database, the checker found all 166. So the router
does not see the corners and line ends of wires held as special wiring, and in
the session that routed, the checker shares the router's view.

What was tried next, each on a copy of that repaired database:

==========================================  ==============================================  ====================================
round 2 routes                              how                                             result
==========================================  ==============================================  ====================================
235 nets (both nets of each marker)         every other wire held                           138 markers at new routes; 131 new
235 nets, with 14,067 nets near their       those nets left ordinary routes                 first pass 10% in 4.5 min on 5
guides left free                                                                            threads; stopped
the 106 new nets of the markers             a routing obstruction on each marker,           router at 56 violations after 7
                                            keep-out 20 nm                                  passes; stopped
the 106 new nets of the markers             the 1,221 nets within 0.3 um of a marker left   router at 232 violations after 5
                                            ordinary routes                                 passes; stopped
all 61,356 nets, none held                  the router's own incremental mode               first pass under 10% in 6 min on 4
                                                                                            threads; stopped
==========================================  ==============================================  ====================================

A held round thus leaves markers at about half of the nets it routes when
they are long, and the router's incremental mode without held wires costs
about an hour a pass. None of these converged within the time a stage of
``make`` can take. The rounds with the checker in a new session and an
obstruction at each marker are in ``flow/eco_round.tcl`` and
``flow/eco_reroute.tcl``, run only with ``ECO_CHECK=1``; the other variants
were trial scripts and are not kept. Without ``ECO_CHECK``, the repair's route
ends when the router reports no violation, so sign-off's routing check still
finds the markers that it cannot see.

The router's own incremental mode, no wire held
-----------------------------------------------

From commit df144f8 the repair's route holds no wire (``eco_hold`` 0 in
``flow/eco_route.tcl``; ``ECO_HOLD=1`` brings the held route back). Every wire
that stays is an ordinary route, so the router sees its corners and line ends,
and the router runs its own incremental mode: in its first three passes the
nets that kept their wires are not routed again, and from the fourth pass it
repairs markers as in a full route, old wires included.

Trial repair-p4 ran ``flow/route_repair.tcl`` of commit df144f8 with 14
threads on a copy of the fourth pass's shift-repaired database
(``repair_shift_tt.odb``), beside the first stages of the fifth pass (load
about 22 on 15 cores). Its lines::

    route_repair: before repair
    worst slack max 10.69
    worst slack min 4.40
    [INFO RSZ-0032] Inserted 1 hold buffers.
    route_repair: 214 cells added, resized or moved, 426 nets changed, 448 nets beside them, 448 wires taken off
    route_repair: round 1 routes 874 nets in the router's incremental mode, no wire held
    [INFO DRT-0199]   Number of violations = 2632.
    [INFO DRT-0267] cpu time = 05:16:12, elapsed time = 00:25:49, memory = 23236.40 (MB), peak = 26712.88 (MB)

The first pass took as long as the first pass of the whole route (30 min on
12 threads in the fifth pass) and left 2,632 violations, nearly all between
the 874 new routes and wires that may not move in that pass: shorts (M2 336,
M3 304, M4 150), metal spacing (M2 569, M3 105), end-of-line keep-out (M2
303, M3 153) and cut spacing (V3 60). The second pass visited the whole die
again (about 60% in 16 min). The trial was stopped there, since the router of
the fifth pass needed the memory (its peak was 26.7 GB, the whole route's
about 24 GB, on 47 GB). The fifth pass's repair stage (``fifth_pass.rst``)
ran this mode to its third pass: 2,632 and then 686 violations, after which
the router stopped with ``DRT-1231`` on a register's data pin that the repair
had not touched. The held route is the default again.
