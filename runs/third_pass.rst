Third full pass: context-bank channels, hold-buffer economy and ties
===================================================================

The third pass is ``make signoff THREADS=8`` from a clean checkout of commit
ac237a1, run once from synthesis to the whole sign-off run, with nothing
brought forward between stages. The detailed router ran on 10 threads (the
stage's pinned count), beside other work on the machine. The post-route repair
stage was off (``ROUTE_REPAIR=0``, the default at ac237a1).

What changed since the second pass
----------------------------------

=====================================  ==========================================================
change                                 cause in the second pass
=====================================  ==========================================================
context banks 6 um apart               3 M4 spacing markers where the ``read_data[0]`` pin of
                                       banks 1 to 3 met the bank below
a tie cell per constant pin            459 macro write data and mask pins on two tie nets
20% of the slew limit and 10% of the   21 data pins 1 to 16% over 150 ps on extracted parasitics
load limit kept in hand before
routing
leaf nets over 40 um split             clock slew 77.5 ps at TT on the context store's gated
                                       leaves, whose flops spread over 98 um
macro clock taken from the tree level  the macros sat at their leaves' depth, 13 ps after the
whose arrival is closest to 40 ps      core registers' mean at FF; 1,923 hold buffers stood at
(SS) before the registers' mean        macro inputs
fabric tree delayed to the core's      in shift mode the fabric registers were clocked 100 ps
mean arrival                           (FF) before the core's, so every path between the
                                       domains and every port missed hold there
chains regrouped by clock leaf after   3,493 hold buffers on scan inputs: the chains, stitched by
the tree                               location, stepped between leaves 6,045 times
shift hold in its own session with     a free ``scan_en`` timed its own paths to every scan
``scan_en`` held at the scan flops'    enable pin (4,716 buffers in a trial); with it held at
SE pins only, at a 2 ps margin         the port, the clock gates passed no edge and the gated
                                       ``start_data`` registers were never repaired
global route repairs hold between      the same crossing paths, as the shift mode times them
the domains with the functional
hold exceptions taken away
=====================================  ==========================================================

Hold buffers by endpoint class
------------------------------

``scripts/hold_buffers.tcl`` on the tree stage's database (``cts.odb``, after
the functional and the shift-mode repair), each class by the loads that the
buffer reaches:

=================================  ======================  ======================
class                              second pass             third pass
=================================  ======================  ======================
macro data inputs                  1,923 (1.69%)           625 (0.55%)
scan inputs                        3,493 (3.07%)           1,686 (1.49%)
crossings between clock domains    22 (0.02%)              106 (0.09%)
functional flops                   450 (0.40%)             327 (0.29%)
output ports                       139 (0.12%)             0
total                              6,027 (5.31%)           2,744 (2.43%)
=================================  ======================  ======================

Shares are of the standard-cell area without fill and taps. Regrouping
reduced the steps between leaves from 6,045 to 2,626. The functional repair
at the tree found 1,541 endpoints (3,388 on the second pass's placement
without these changes) and the shift session 44 (857). Global routing added
506 more in ``func`` and 19 on the crossing paths.

Trials before the pass, on the second pass's placement (commit e4b1b9b and
f63eb1c, 6 threads, not part of this pass): with macro clocks two levels above
their leaves, hold took 5,948 buffers, since on this tree two levels up is a
net across half the die and the macros came out later than before. Choosing
the level by its arrival took that trial to 2,174, and the shift session from
2,185 to 196.

Stages
------

=================================  ============================================
stage                              third pass
=================================  ============================================
synthesis                          1.3 min
floorplan, grid, scan              0.8 min
global placement                   10.4 min
placement, setup WNS               1.8 min, +0.1 ps
ties                               385 low, 129 high
tree, before repair (setup/hold)   -138.0 / -80.8 ps
tree, after repair                 +5.7 / +10.0 ps, 11 fabric delay buffers,
                                   2,637 hold buffers; shift session -36.7 ps
                                   on 44 endpoints to +2.4 ps with 107
tree stage                         10.9 min
global route, overflow             0; M2 58.4%, M3 50.4% of the reduced capacity
after global route (setup/hold)    -16.7 / -7.7 ps on the route's estimates
global route stage                 9.8 min
=================================  ============================================
detailed route                     170.4 min, 0 violations after iteration 7
final stage, GDS, reports          6.2 min
whole sign-off run                 23 min
=================================  ============================================

The flow's stages took 212.4 minutes in all (``scripts/stage_times.py`` on
``logs/stage_times.txt``), and the whole ``make signoff`` 3 h 55 min.

Detailed routing
----------------

The router ran on 10 threads while other work shared the machine (load
average 11 to 16), and reached no violation in its eighth iteration. The
second pass's router had spent about an hour on its last 3 to 10 markers at
the stacked context banks; with the banks 6 um apart, none came back::

    [INFO DRT-0199]   Number of violations = 0.

=========  ==========  ========
iteration  violations  minutes
=========  ==========  ========
0          21,991      35.1
1          3,188       48.8
2          2,244       38.8
3          64          23.8
4          6           9.7
5          4           3.6
6          4           1.8
7          0           5.7
=========  ==========  ========

Wire length came to 443,467 um (422,766 in the second pass), utilization to
58.3% (cells, taps and macros over the core), and the SLVT share to 1.06%,
with 60,610 standard cells (62,647).

Whole sign-off run 3
--------------------

``make signoff`` ran the six own checks of ac237a1 (all passed) and then the
whole run into ``build/signoff/edec`` (23 minutes)::

    SIGNOFF FAIL edec (not signed off): 25 passed; failed: routing, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels

Routing, clocks and electrical failed only because their pending rows from
the second pass had nothing left to hold (``nothing fails under the pending
row``); every other item of those checks passed:

=====================  ==========================  ===============================
item                   second pass (run 2)         third pass (run 3)
=====================  ==========================  ===============================
routing rules          3 M4 spacing markers        0 violations
clock slew, TT         77.5 ps on 10 pins          48.8 ps, none over 60
port skew, SS          34.4 ps                     46.9 ps (bar 58.8)
data-net slew, SS      482 pins over 150 ps        none over; worst 146.8 ps
setup, ``func`` SS     +15.9 ps                    +1.3 ps (``se_ready`` into its
                                                   clock gate's enable)
hold, ``func`` FF      -1.9 ps on 2                -3.4 ps on 7
hold, shift TT / FF    -88.9 / -76.5 ps            -3.1 ps on 13 / -7.4 ps on 69
power, TT              94.1 mW                     94.3 mW
IR drop, VDD / VSS     1.66% / 1.53%               1.30% / 1.18%
=====================  ==========================  ===============================

The hold misses are those of a layout without repair on its extracted
parasitics: the flow's own final report, on its own extraction, gave -3.4 ps
(``func``) and -5.5 ps (shift) at FF. The record check failed because
``runs/signoff.csv`` holds the second pass's figures.

The specification's 30 ps of skew at the port registers is not met at SS (46.9
ps) or TT (35.1 ps), only at FF (29.4 ps); sign-off's own bar, 5% of the
period, passes. The second pass was over it as well, at 34.4 ps. The clock
report of the final database shows why the spread grew: the macros take
their clock from the level of the tree nearest 40 ps ahead of the registers'
mean on placement estimates, and on this tree that put four macros on the
level-1 net of one half of the die and others on the root's delay chain. On
the extracted layout the macros came 77 ps (SS) ahead of the registers' mean
on average, not 40, and the half of the tree with the extra load on its
level-1 net runs later than the other. The next pass should keep the macro taps
off nets that feed ordinary branches of the tree.

Post-route repair on this layout (trial)
----------------------------------------

After ac237a1 the post-route repair was made to route clean and put in
``make`` (commit e57a3ec, ``route_repair.rst``). A trial ran its scripts, as
of commit 465b917, on a copy of this pass's routed database, by hand and not
through ``make``, with 6 threads: extraction, the shift-mode session, the
functional session and its incremental route, then the final stage, the
GDS, the flow's reports and a whole sign-off run into ``build/signoff/trial``.
It is a trial: its layout is not that of a clean run of one commit.

=================================  ============================================
item                               trial
=================================  ============================================
shift session, worst hold          -5.5 ps to +5.0 ps, 138 hold buffers for 134
                                   endpoints
functional session, worst hold     +1.4 ps to +5.0 ps, 4 hold buffers
cells added, resized or moved      142; 284 nets changed, 294 wires taken off
incremental route                  574 nets against 60,742 held; 855, 96, 43,
                                   6, 5, 5, 1 and then 0 violations
repair stage                       22.6 min
flow's final report, FF hold       ``func`` +4.6 ps, shift +4.6 ps
sign-off, ``func`` hold            passes at SS, TT and FF
sign-off, ``scan_shift`` hold      -3.3 ps at TT on 14 endpoints, -7.6 ps at FF
                                   on 26 (``ahb_hwdata[4]`` to
                                   ``u_regs.pic_width[4]/D``)
sign-off, routing rules            131 violations: corner spacing 41 on M2, 78
                                   on M3 and 1 on M4; end-of-line keep-out 3 on
                                   M2 and 6 on M4; end-of-line spacing 2 on M4
sign-off, DRC deck                 M2.S.6 (corner-to-corner) 7, M3.S.6 23 and
                                   M4.S.2 2, in the 50 of 247 windows that the
                                   deck ran on
verdict                            SIGNOFF FAIL: 24 passed; failed: drc,
                                   clocks, electrical (their stale pending
                                   rows), record; open: routing, slack
=================================  ============================================

The router's own count ended at 0, but sign-off's routing check found 131
violations on the repaired layout, between the new routes and wires that the
repair held as special wiring while the router ran (for instance ``_03857_``
and ``net9805`` at 28.794, 28.251 um on M2). The router checks its new routes
against held shapes as fixed ones, and these rules did not come out in that
check. The repair therefore does not yet route clean, and ``ROUTE_REPAIR``
is 0 again in ``make`` until a trial passes sign-off's routing check. The
second pass's repair trial (``route_repair.rst``) was judged by the router's
count only.

The repair closed hold in ``func``, but in ``scan_shift`` the sign-off run
still finds input paths from the AHB write data into the fabric registers
short by up to 7.6 ps, where the repair's own session saw +5.0 ps. In shift
mode every input counts from the register whose clock arrival is nearest the
mean of all registers, which the SDC finds through a procedure of the sign-off
tool. On the repaired layout at FF, sign-off took ``u_ctx.resident[995]/CLK``
at 174.0 ps. A session of the flow with FF alone and the flow's SPEF read
before the SDC took ``u_seq.queue[74]/CLK`` at 187.0 ps and gave the path
+5.4 ps (+9.6 ps with the SPEF read after the SDC, as the repair and report
sessions do). The 13 ps between the two references is the miss. Why the two
sessions choose differently is not yet known. The fabric registers, delayed to
the core tree's mean at SS, run 19 ps after it at FF, so input paths into them
are where the reference matters most.

The router's own count ended at 0, but sign-off's routing check found 131
violations on the repaired layout, between the new routes and wires that the
repair held as special wiring while the router ran (for instance ``_03857_``
and ``net9805`` at 28.794, 28.251 um on M2). The router checks its new routes
against held shapes as fixed ones, and these rules did not come out in that
check. The repair therefore does not yet route clean, and ``ROUTE_REPAIR``
is 0 again in ``make`` until a trial passes sign-off's routing check. The
second pass's repair trial (``route_repair.rst``) was judged by the router's
count only.

The repair closed hold in ``func``, but in ``scan_shift`` the sign-off run
still finds input paths from the AHB write data into the fabric registers
short by up to 7.6 ps, where the repair's own session saw +5.0 ps. In shift
mode every input counts from the mean clock arrival of all registers, which
the SDC finds by a procedure of the sign-off tool. The likeliest cause, not yet
shown by a run: the repair's session loads SS and FF together, and sign-off one
corner at a time, so the two may take their reference from different
registers; the fabric registers, delayed to the core
tree's mean at SS, run 19 ps after it at FF, which makes the input paths into
them the ones where the reference matters. The next step is a shift-mode
repair that loads one corner at a time, as sign-off does.
