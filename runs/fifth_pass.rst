Fifth full pass
===============

One ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit df144f8 (``git clone``, an empty build folder under ``/var/cache``),
with nothing brought forward: synthesis to GDS, the post-route repair as a
stage, the project's own checks and the whole sign-off run. The detailed
router had 12 threads (``route_threads``), and so had every other stage. The
run stopped in the post-route repair, so it reached neither fill nor sign-off.
The machine was shared only during the first 50 minutes, with the repair trial
repair-p4 (14 threads, ``route_repair.rst``) and a local ``.ci/run`` on 4
processors (17 min 52 s, passed).

What changed since the fourth pass (0dadbd2)
--------------------------------------------

* The post-route repair's incremental route holds no wire (``eco_hold`` 0 in
  ``flow/eco_route.tcl``). Every wire that stays is an ordinary route, and the
  router runs its own incremental mode, in which it sees the corners and line
  ends of the wires beside the new routes.
* The detailed route and the repair run on 12 threads in place of 10.
* The pending rows ``edec:routing`` and ``edec:drc`` were taken out before the
  run.

Every stage before the repair read the same inputs as in the fourth pass, and
its figures came out the same: 21,322, 3,319, 2,376, 52, 6, 6 and 0 violations
by pass of the detailed route, ``func`` setup -14.18 ps at global route, and
``scan_shift`` hold -13.68 ps at FF on the routed layout's extraction.

Stage times
-----------

From ``logs/stage_times.txt`` (``scripts/stage_times.py``):

==================  ===========
stage               wall time
==================  ===========
synthesis           1.3 min
floorplan, grid     0.8 min
global placement    11.7 min
placement           2.7 min
clock tree          13.7 min
global route        10.7 min
detailed route      152.5 min
post-route repair   stopped after 98 min
==================  ===========

The detailed route took 152.5 min on 12 threads, against 183.7 min on 10
threads beside trial runs in the fourth pass. Its passes took 30.0, 40.3,
35.2, 20.8 and 7.2 min among others. ``make`` stopped after 272 min 55 s
(``time``).

The post-route repair
---------------------

The shift-mode and functional repairs gave the fourth pass's figures::

    route_repair_shift: FF port budgets count from u_ctx.resident[301]/CLK
    worst slack min -13.68
    [INFO RSZ-0032] Inserted 213 hold buffers.
    route_repair_shift: FF after repair
    worst slack min 5.02
    route_repair_shift: TT before repair
    worst slack min 6.86
    route_repair: before repair
    worst slack max 10.69
    worst slack min 4.40
    [INFO RSZ-0032] Inserted 1 hold buffers.
    route_repair: 214 cells added, resized or moved, 426 nets changed, 448 nets beside them, 448 wires taken off
    route_repair: round 1 routes 874 nets in the router's incremental mode, no wire held

Pin access took 2.1 min. The router's first pass took 29.4 min on 12 threads
(5 h 38 min of processor time, peak 26.1 GB) and left 2,632 violations, as in
trial repair-p4; its second took 30.2 min and left 686 (metal spacing M1 51,
M2 524, M3 22; shorts M2 17, M3 4; end-of-line keep-out M2 24, M3 8; the rest
19). In both the router visits every tile of the die, and it may not move the
wires that nets kept, so the M1 spacing markers at them stood. At 70% of the
third pass, after 11 min, it stopped::

    [ERROR DRT-1231] Pin u_emit.position\[13\].value\[12\]/D does not have access point
    Error: route_repair.tcl, 32 DRT-1231

This is a register's data pin; its net is not among the repair's changes.
Its access was computed afresh with every other pin's (``eco_clear_pin_access``),
since the router had crashed writing mixed old and new access points in an
earlier trial.

A probe on the copy of trial repair-p4 (``/tmp`` script, not kept): the
repair session up to the route, then the router's ``pin_access`` command
alone on the same state, and a count of the pins of signal nets with no
preferred access point. It found 2,112, every one a macro pin (``wdata_in``,
``wmask_in``, ``rdata_out`` and the rest), which the router reaches by other
means; ``u_emit.position[13].value[12]/D`` had its access points there. So the
stop does not come from the pin access that the route starts with, and its
cause is not yet found.

What follows
------------

* The held route (``eco_hold`` 1) is the default again, since it ends; it
  leaves the corner and line-end markers of the fourth pass.
* The route without held wires needs the cause of ``DRT-1231`` in its third
  pass, and passes that cost less: its first two took an hour on 12 threads,
  and in them no marker at an old wire could move.

A second probe on the same copy, with 15 threads and the machine otherwise
idle, ran the router in its single-step mode (``detailed_route
-single_step_dr``, then ``drt::step_dr`` for each pass): a first pass in the
incremental mode, then passes that repair markers, old wires included, in the
tiles that hold them (the rip-up mode of the router's own fourth pass, size 7,
offsets 0 to -6). The first pass took 22.3 min and left the same 2,632
violations. The second, a marker pass, had done 20% of the die's tiles in
5.0 min with the count unchanged, since the markers lie spread over most tiles
and each tile is read whole; the probe was stopped there to land this record.
So a marker pass costs about as much as an incremental one here, and the
count after it is not known.
