Seventh full pass
=================

One ``make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record``, started from a
clean checkout of commit caacbe4 (``git clone``, an empty build folder under
``/var/cache``). Every stage had 12 threads. The machine was of the slow kind
of the last two sessions (synthesis 2.5 min, against 1.3 on the fifth pass's
machine). A trial on the layer-adjustment layout of the session before
(``seventh_session.rst``) shared the machine on 3 threads.

It is not a pass of one commit. The trial beside it showed two faults in
stages that the pass had not reached, and a third in the incremental route,
and the checkout was moved forward three times while the pass ran, each time
before the stage that reads the changed files:

==========  ==========================  =====================================  ====================================
commit      moved forward during        files changed                          first read by
==========  ==========================  =====================================  ====================================
448a280     the detailed route          ``flow/finish.tcl``,                   fill (A0), B0's last step
                                        ``eco/b0_finish.tcl``
a589b50     the detailed route          ``flow/route_repair.tcl``,             the post-route repair, B0's rounds
                                        ``eco/b0.tcl``, ``eco/b0_settings.tcl``
cdd2ed8     the post-route repair's     ``flow/eco_zone.tcl``,                 the incremental route after the
            extraction                  ``flow/eco_route.tcl``                 repair (``eco_zone_rounds`` only)
==========  ==========================  =====================================  ====================================

No stage before the one named read a changed file, so the stages up to it
are those of a checkout of the last commit too; but the run was not started
from that commit, and a pass that is to sign off A0 must still be started
from one.

The three faults
----------------

* Fill. The post-route repair swaps hold buffers to their RVT twins
  (``eco_swap_hold``, from 69c3237, after the last whole sign-off run), and
  fill offered fillers of the placement flavours alone. On the trial's repaired
  layout the filler placer stopped::

      [ERROR DPL-0050] No fillers found for RVTN.

  Fill now offers the RVT fillers too (448a280); the trial then filled and
  streamed its GDS.
* Transition after the post-route repair. Sign-off's electrical check on the
  trial (``--only routing,drc,slack,clocks,electrical``) failed two pins::

      fail slew/func/SS: 2 pins over; worst _86397_/B1 0.1526 ns (at most 0.15), _86392_/Y 0.1509 ns (at most 0.15)

  The flow's own extraction of the routed layout gave the same 152.6 ps, and
  a probe of the repair session showed that ``repair_design`` with no margin
  left that net as it was. With the margins of placement and global route
  (20% on slew, 10% on capacitance) it mended 32 nets (26 buffers, 11
  resized) and left no pin over 150 ps. The post-route repair takes them
  (a589b50); B0's repair takes 5% on its 110 ps, not yet run in a B0 round.
* The incremental route's end. On the trial, the zone round after the first
  round ended at 0 in the router's count, and sign-off's routing check found
  182 markers (corner spacing M2 6, M3 157, M4 3; end-of-line rules on M3 and
  M4) and its DRC deck 56 errors (M2.S.6 1, M3.S.6 51, M4.S.2 4). Each marker
  lay between a net that a round had routed and one whose wires were held:
  140 between a net of the last zone and a held net, 9 between a laid net and
  a held clock net, 33 between nets routed in earlier rounds and held ones.
  The router's checker, run over the die in a session of its own on the same
  database (``STEP=check``, 11 min on 3 threads), found 209 markers at routed
  nets. The incremental route now ends only at such a check that finds
  nothing (cdd2ed8): a zone round that leaves 0 is followed by a check, and a
  check that finds markers by another zone round.

Figures before routing
----------------------

* Tree stage, ``func``: before repair setup -137.98 ps and hold -80.83 ps;
  after it setup +4.38 ps and hold +12.01 ps, with 2,377 hold buffers.
  The clock repair (``flow/clock_slew.tcl``) ended its second pass with three
  nets over 65 ps at SS on the placement estimate, all above the clock gates,
  where it only sizes: ``delaynet_44_core_clk`` 100.3 ps,
  ``delaynet_46_core_clk`` 79.8 ps, ``delaynet_45_core_clk`` 71.2 ps.
* Tree stage, ``scan_shift``: at FF hold -19.49 ps before repair and
  +12.01 ps after it with 372 hold buffers; at TT +15.39 ps and at SS
  +20.79 ps with none.
* Global route: no overflow; usage M2 63.8%, M3 60.6%, M4 53.5%, M5 29.4%,
  M6 32.9%, M7 1.9%; 580,803 um of wire. The stage's repairs inserted 169
  buffers and 635 hold buffers; its flow estimates at the end were setup
  -64.58 ps and hold -7.32 ps.

Detailed route
--------------

138.8 min on 12 threads, ending with no violation in the router's count.
Its passes: 31.6 min (17,200 left), 48.5 min (1,664), 33.8 min (835), then
short ones to 0. The sixth pass's route, with the older layer adjustments,
had run four hours on the same kind of machine without ending.

Post-route repair
-----------------

On the flow's extraction of the routed layout:

* ``scan_shift`` at FF: hold -8.52 ps, mended to +5.04 ps with 82 hold
  buffers; at TT +12.22 ps with none.
* ``func``: setup -8.06 ps, hold +5.20 ps before repair; ``repair_design``
  found 38 nets over the limit with its margins (25 buffers in 29 nets, 13
  resized); setup ended at +1.37 ps after two threshold swaps; no hold
  violation.
* 120 cells added, resized or moved, 267 nets changed, 304 wires taken off,
  12,490 nets within 0.2 um of them left ordinary routes.

The incremental route::

    route_repair: round 1 routes 493 nets among 12490 routed nets, against 49291 held
    [INFO DRT-0199]   Number of violations = 2400.
    [INFO DRT-0199]   Number of violations = 1030.
    [INFO DRT-0199]   Number of violations = 1001.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    route_repair: round 1 left 0 routing violations

It took 22.7 min. The rounds after it, each a session of its own
(``build/edec/reports/route_repair_zone_roundN.log``,
``route_repair_check_round4.rpt``):

=====  =====  ============================================  =====================================  ========
round  step   nets                                          result                                 time
=====  =====  ============================================  =====================================  ========
2      zone   0 new, 14,451 ordinary, 47,823 held           stopped in the router's first pass:    5 min
                                                            ``DRT-1231`` at
                                                            ``u_ctx.slot[1].entry[1].value[22]/SE``
3      zone   that pin's net laid afresh, 14,450 ordinary   252, 246, 239, 3, 0 violations         17.6 min
4      check  the router's checker over the die             309 markers at nets that the ECO       4 min
                                                            routed (of 1,065 in its report); 317
                                                            nets lose their wires, with a keep-out
                                                            at each marker
5      zone   317 new, 13,955 ordinary, 48,010 held         2,226, 325, then ``DRT-1231`` at       about
                                                            ``u_ctx.quad_ready[0][2]/SE``          20 min
6      zone   that pin's net and the 317 laid afresh,       2,282, 318, 251, 34, 14, 13, 13, then  over
              14,263 ordinary                               10 in each pass from the eighth on;    30 min
                                                            running at landing
=====  =====  ============================================  =====================================  ========

The markers of the round 4 check, by kind: corner spacing 299, end-of-line
keep-out 558, metal spacing 142, end-of-line spacing 50, minimum width 16
(every marker of the report, with or without a routed net). So the zone
round of round 3, which ended at 0 in the router's count, left about as many
markers at routed nets as the trial's zone round had for sign-off (182), and
the fault that the check exposes is the one that run 4 failed on. Both
``DRT-1231`` stops were on scan-enable pins of registers that the repair had
not touched.

State at landing
----------------

At 5 h 20 min into the pass the repair stage was in round 6 of the 9 that
``eco_zone_rounds`` allows, so this pass has no fill, GDS or sign-off run, and
B0 did not start. Its build folder (``/var/cache/igloo-edec/clean8``) holds
the logs above while the machine keeps it. What it shows:

* The stages up to the detailed route ran whole and clean in 194.5 min on 12
  threads (synthesis 2.5, grid 1.0, global placement 16.7, placement 4.8,
  tree 14.5, global route 16.1, detailed route 138.8).
* The post-route repair changes 120 cells, two thirds of them for shift hold
  at FF: the tree stage left +12.01 ps there, the routed layout read -8.52 ps.
  The cause of those 20 ps between the placement estimate and extraction is
  not yet found; with it found, the repair would have little to route.
* The incremental route costs 20 min a round on this machine and did not
  settle in six rounds: the check finds markers at the edge of every zone,
  and keep-outs at 309 markers left the router at 10 violations that its
  passes did not mend. Two rounds of six stopped with ``DRT-1231`` on
  scan-enable pins that the repair had not touched.
