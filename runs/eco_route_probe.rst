Incremental route on a small routed layout
==========================================

Until this probe, the zone rounds of the incremental route (``flow/eco_zone.tcl``)
had run only on synthetic wires and with a stand-in round script. This probe
runs them with the router on a routed layout: ``tests/probes/eco_route/run.sh``,
on ASAP7's gcd from the OpenROAD-flow-scripts installation, built by that
installation's own make at 70% utilization and a placement density of 0.75
(``gcd_config.mk``; about 400 nets, not the project's flow). A buffer goes in
front of one load pin of each of five signal nets; they are legalized with
every other cell locked (``eco_legalize``), the wires are taken up as the
post-route repair and B0 take them up (``eco_route``), the rounds run in
sessions of their own, and the router's checker then reads the result afresh
over the whole layout (``check.tcl``), as sign-off's routing check reads it.
Two threads, on commit 7b79e12, which makes the change below.

The change: the repair's own session no longer routes. ``eco_route`` takes up
the wires and names the nets that stay ordinary routes
(``PREFIX_free.txt``), and ``eco_zone.tcl`` runs the first round
(``STEP=first``) as a session of its own, then at least one zone round. A round
whose router stops with ``DRT-1231`` is run again with that pin's net laid
afresh, the first round included; before, a ``DRT-1231`` in the first round
ended the repair's session and lost its work.

Results (``run.sh WORK 0.2`` and ``run.sh WORK 0``)::

    zone 0.2 um (the default)
    probe: 5 cells added, resized or moved, 10 nets changed, 19 nets beside them, 24 wires taken off, 324 nets within 0.2 um of them left ordinary routes
    probe: round 1 routes 29 nets among 324 routed nets, against 80 held
    probe: round 1 left 0 routing violations
    probe: round 2 checks 29 routed nets and 336 nets within 0.2 um of them as ordinary routes
    probe: round 2 routes 0 nets among 365 routed nets, against 68 held
    probe: 2 rounds, 0 left
    probe: 0 markers on the routed probe layout

    zone 0 (every wire held, as in the fourth pass's repair)
    probe: round 1 routes 29 nets among 0 routed nets, against 404 held
    probe: round 1 left 0 routing violations
    probe: 2 rounds, 0 left
    probe: 9 markers on the routed probe layout

With every wire held, the router reported no violation and the fresh check
found nine corner-spacing markers on M2 between new routes and held wires, the
fourth pass's fault in small; with the zone of 0.2 um it found none. So the
check tells the two apart, and the zone removes the fault here.

The ``DRT-1231`` path was run with a stand-in ``openroad`` ahead on ``PATH``
that failed the first session with the message for pin ``_271_/A`` and then
ran the real one::

    probe: round 1 (first) stopped with DRT-1231 at _271_/A; the next round repeats it and lays their nets afresh
    probe: round 2 takes up the wires of 1 nets at pins without access
    probe: round 2 routes 30 nets among 324 routed nets, against 80 held
    probe: round 3 checks 30 routed nets and 342 nets within 0.2 um of them as ordinary routes
    probe: 3 rounds, 0 left

What this does not show: gcd is small enough that the zone takes most of its
nets, so it says nothing of the route's time on edec, where the zone is a small
part of 61,000 nets; nor does it show that edec's routed layout routes clean,
which only a sign-off run on it can show. A real ``DRT-1231`` was not met.

A real ``DRT-1231`` on edec
---------------------------

The post-route repair on the layer-adjustment trial's routed layout
(``runs/seventh_session.rst``) met one in the first round's third router pass,
on a pin that the repair had not touched::

    [ERROR DRT-1231] Pin u_ctx.resident\[2138\]/SE does not have access point
    route_repair: round 1 (first) stopped with DRT-1231 at u_ctx.resident[2138]/SE; the next round repeats it and lays their nets afresh
    Error: eco_round.tcl, 54 route_repair: pin u_ctx.resident[2138]/SE not found

``eco_zone.tcl`` had taken the router's escapes out of the name, and the
database holds the name with them, so the next round found no such pin and
stopped. The stand-in above used a pin without brackets and could not show
this. The name now stays as the router prints it; ``findITerm`` on
``u_ctx.resident\[2138\]/SE`` finds the pin in the repaired database. The
next attempt then failed the same way in ``eco_round.tcl``, which read the
names from the environment as a Tcl list and so took the escapes out again;
it now splits them on blanks (commit eab71ba).

The stand-in was run again on commit eab71ba with a pin whose name holds the
router's escapes, ``ctrl.state.out\[0\]$_DFF_P_/D``::

    probe: round 1 (first) stopped with DRT-1231 at ctrl.state.out\[0\]$_DFF_P_/D; the next round repeats it and lays their nets afresh
    probe: round 2 takes up the wires of 1 nets at pins without access
    probe: round 2 routes 30 nets among 324 routed nets, against 80 held
    probe: round 3 checks 30 routed nets and 335 nets within 0.2 um of them as ordinary routes
    probe: 3 rounds, 0 left
