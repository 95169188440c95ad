Seventh session: trials on the sixth pass's databases
=====================================================

This session's machine ran as slowly as the sixth pass's: synthesis of a
clean ``make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record`` of commit b2750c9
took 2.6 min (1.3 min in the fifth pass, 2.3 min in the sixth). At that speed
A0 alone takes about 7 h, more than a session can give a run that must land,
so that pass was stopped in global placement, and the session worked on the
sixth pass's databases (commit e56a1d8, whose stages up to the global route
are the same as the current flow's) instead. Nothing here is a clean pass.

B0 constraints in an early sign-off run
---------------------------------------

``signoff run signoff/edec_b0.toml --early`` on the sixth pass's placed
database (``global.odb``), B0 constraints with ``set_max_transition 150
[current_design]`` and ``set_max_transition -data_path 110 [all_clocks]``::

    PASS  placement    2 of 2 items passed, 28 s
    PASS  exceptions   3 of 3 items passed, 174 s
    PASS  constrained  19 of 19 items passed, 175 s
    FAIL  sdc          21 of 23 items passed, 176 s
            fail limits/func: set_max_transition: 0.15 (at most 0.11)
            fail limits/scan_shift: set_max_transition: 0.15 (at most 0.11)

Sign-off's constraint check reads the design-wide limit alone, so from commit
58dddb4 the B0 constraints set ``set_max_transition 110 [current_design]``
(``eco/constraints/b0_sdc.tcl``). The own check ``check-data-transition``,
which held the nets that no clock times to 110 ps while the constraints held
only the clocks' data paths to it, now does what sign-off's electrical check
does, and was taken out with its script.

Clock nets at B0's limit
------------------------

With 110 ps on the whole design, the clock tree that B0 freezes must meet it
too. A probe read the sixth pass's global-route database with the flow's
estimate (``global_route``, then ``estimate_parasitics -global_routing``) and
``set_max_transition 110``: 460 pins over 110 ps at SS, 33 of them clock pins,
the worst::

    clkbuf_2_0_0_u_ctx.slot[0].entry[13].gate.gclk/A   167.87
    clkbuf_2_1_0_u_ctx.slot[0].entry[13].gate.gclk/A   167.18
    clkbuf_split_106/A                                 163.66
    clkbuf_split_459/A                                 154.16

All are loads of the first buffer below a clock gate of the context store
(``clknet_0_u_ctx.slot[0].entry[13].gate.gclk``, a BUFx12f with nine loads
over 109 x 23 um, 29.8 fF of wire on the placement estimate), of the delay
chain that clocks the macros early, or of the clock port's wire. The fourth
pass's routed layout gave the first pin 144.2 ps; the placement estimate with
M5's resistance gives it 94.4 ps.

``flow/clock_slew.tcl`` (from 58dddb4, in ``flow/cts.tcl`` after the macro
drivers and the fabric delay) mends each clock net whose slowest load reads
over 65 ps at SS on the placement estimate: a buffer under BUFx12f takes the
next size; spread loads get a level of two buffers at the centroids of their
halves; loads far from their driver have the driver moved halfway to them; a
port's buffers move halfway to its pin. Four trials on the sixth pass's
tree-stage database (``cts.odb``; probes in ``/tmp``, not kept), judged on the
placement estimate and, where the item says so, on the global-route estimate:

* Copies of the driver on the net above, so that no sink gains a level: the
  nets above the copies, a clock gate's output among them, then carried the
  long wires, and after eight passes 90 nets stood over 65 ps against 53
  before; a gate's output read 234 ps.
* Two buffers below the driver, with the database edited through odb alone:
  the new buffers of a pass had no arrival and their loads kept the slews of
  before, so the count rose pass by pass (53, 87, 156). The timing graph is
  now built again after each pass (``sta::network_changed``), and since that
  drops the clocks' hold on their pins, ``flow/cts.tcl`` reads its
  constraints again after the repair.
* Levels anywhere in the tree: 52 nets over 65 ps in the first pass, 2 in the
  second (the macros' delay chain, whose buffers then moved 47 and 36 um
  towards their loads), none in the third. On the global-route estimate one
  clock net stood over 95 ps, ``delaynet_44_core_clk`` at 119.1 ps, against
  21 over 95 ps and 8 over 110 ps before. But the tree stage run with it
  (from the sixth pass's placed database, 3 threads) read setup -260.7 ps and
  hold -203.5 ps before its repair, against -138.0 and -80.8 ps in the sixth
  pass, and a probe of the clock arrivals at the registers found why: the
  ungated registers were clocked 57 ps later on the mean and up to 123 ps
  later, since levels had gone into the balanced tree above the gates, while
  the context store's gated entries moved 2 ps. That run was stopped.
* Levels below clock gates only (commit 4a9d6da), the tree above them taking
  sizes and moves: 52 nets over 65 ps in the first pass and none in the
  second; the mean clock arrival moved by 0 to 9 ps by group of registers.
  Its tree stage from the sixth pass's placed database (3 threads) read
  setup -152.2 ps and hold -95.0 ps before repair (sixth pass: -138.0 and
  -80.8), and +1.55 and +12.01 ps after it with 2,753 hold buffers (sixth
  pass: +5.65, +12.01, 2,382); shift mode at FF -28.3 ps before repair and
  +12.0 after with 378 buffers (sixth: -19.5, 411). Its global route ended at
  setup -44.29 ps (sixth: -15.49), with 447 + 44 hold buffers (275 + 10).
  The worst path's launch, ``model_qlps[1]/CLK``, was clocked 29.7 ps later
  than in the sixth pass: the repair had moved the tree's delay buffers
  ``delaybuf_44`` to ``46`` 32 to 47 um towards the macros' leaf drivers,
  which lengthened the nets between them.
* Above the gates, the macros' leaf drivers moved instead of the delay
  buffers: the tree was left as built (``model_qlps[1]`` 7 ps earlier), but
  the macros' own clock nets then read up to 122 ps on the placement
  estimate.
* The version committed: above the gates, sizes alone. The mean arrival of
  the ungated registers moved by 0.9 ps, ``model_qlps[1]/CLK`` not at all,
  the context store's slots by 8.8 ps (their new level). On the global-route
  estimate two clock nets stayed over 110 ps at SS: ``clk`` from its port to
  the root buffers (118.3 ps) and ``delaynet_44_core_clk`` to three macros'
  leaf drivers (117.3 ps); the next is a gated net at 91.5 ps. The fourth
  pass's routed layout read 0.86 of the global-route estimate on the worst
  pin, so both may pass routed, but neither was routed here. They are open.

Global-route layer adjustments
------------------------------

The sixth pass's global route used M2 to M4 heavily and M7 hardly at all
(usage 58.1, 50.1, 38.5, 16.2, 15.1 and 0.4% on M2 to M7), and most of the
router's violations after its first pass lay on M2 to M4. A trial from the
sixth pass's tree-stage database ran ``flow/global_route.tcl`` and
``flow/detail_route.tcl`` (12 threads) with ``M2 0.65 M3 0.6 M4 0.45 M5 0.2 M6
0.15 M7 0.1`` in place of ``M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.15 M7 0.15``:

============================  ========================  ========================
figure                        sixth pass                trial
============================  ========================  ========================
demand on M2, M3, M4          187.6k, 243.9k, 193.7k    133.4k, 185.7k, 178.2k
demand on M5, M6, M7          82.3k, 62.6k, 1.8k        149.1k, 139.8k, 12.6k
wire length                   558,327 um                574,713 um
setup after the repair        -7.01 ps                  +0.42 ps
setup at the stage's end      -15.49 ps                 -56.28 ps
hold buffers                  275 + 10                  444 + 10
router pass 0                 61.5 min, 21,978 left     61.6 min, 17,753 left
router pass 1                 82.5 min, 3,184 left      49.0 min, 1,719 left
router pass 2                 64.7 min, 2,344 left      29.5 min, 829 left
whole detailed route          stopped after 4 h         156.6 min, 0 left
============================  ========================  ========================

The stage's last global route, after its hold repair and legalization,
moved the trial's setup estimate from +0.42 to -56.28 ps (the worst path,
``u_seq.next1[196]`` to ``u_ctx.model_q[20]``, runs through six placement
buffers and a 14 fF net); the sixth pass's moved from -7.01 to -15.49 ps.
The trial's detailed route ended clean after seven passes (61.6, 49.0, 29.5
and 14.5 min, then four short ones: 8, 4, 1 and 0 violations), 156.6 min and
28 h 12 min of processor time, where the sixth pass's was in its fourth pass
after 209 min. On the trial's extraction the post-route repair (its own
scripts, run by hand in the Makefile's order) read::

    route_repair_shift: FF before repair
    worst slack min -11.21
    [INFO RSZ-0032] Inserted 77 hold buffers.
    route_repair_shift: FF after repair
    worst slack min 5.02
    route_repair_shift: TT before repair
    worst slack min 11.24
    route_repair: before repair
    worst slack max -26.54
    worst slack min 4.81
    [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    route_repair: after repair
    worst slack max 2.11
    worst slack min 5.14
    route_repair: 83 cells added, resized or moved, 173 nets changed, 174 nets beside them, 184 wires taken off, 8885 nets within 0.2 um of them left ordinary routes

So the extraction gave back 30 ps of the global route's -56.28 ps, and the
rest took four resized cells. The flow takes these adjustments from commit
0428e58.

That commit also ended the global-route stage with a setup repair by sizing
alone on the repaired netlist's route, aimed at the step from +0.42 to
-56.28 ps above. Run once on the sixth pass's tree-stage database (3 threads),
it resized 798 cells, 642 of them to a faster threshold, and took setup to
-31.6 ps, but hold read -24.9 ps after the last route; with a hold repair
after it (eab71ba) that repair inserted 684 hold buffers more, against the
454 of the stage before it. Since the post-route repair had mended the
routed layout's -26.5 ps with four resized cells, the stage's last repair
was taken out again, and the stage is as it was before 0428e58.

The incremental route of those 83 cells: the first round routed 341 nets
among 8,885 left ordinary routes, against 52,913 held (passes of about 8 to
9 min on 8 threads; 1,719 and then 926 violations), and stopped in its third
pass with ``DRT-1231`` at ``u_ctx.resident\[2138\]/SE``, a pin that the repair
had not touched. The next round could not find the pin by its unescaped
name. Commit 5b2eaf5 kept the escapes in ``eco_zone.tcl``, and the rounds,
started again, met the same ``DRT-1231`` at the same point (the route
repeats exactly); the next round again found no pin, since ``eco_round.tcl``
read the names as a Tcl list, which takes the escapes out too. Commit eab71ba
splits them on blanks. On the third start the first round stopped at the
same pin, and the next round took up the wires of that pin's net and routed
342 nets among the 8,885 ordinary routes::

    route_repair: round 1 (first) stopped with DRT-1231 at u_ctx.resident\[2138\]/SE; the next round repeats it and lays their nets afresh
    route_repair: round 2 takes up the wires of 1 nets at pins without access
    route_repair: round 2 routes 342 nets among 8885 routed nets, against 52913 held
    route_repair: round 2 left 0 routing violations

Its router passes left 1,727, 934, 917, 17 and then no violation, in 21 min on 8
threads. The zone round after it was running when the session landed, so
this layout has no fill, GDS or sign-off run; if ``/var/cache`` is kept, the
trial's ``post3.log`` and ``build/edec/reports/route_repair_zone_round3.log``
show how it went on.
