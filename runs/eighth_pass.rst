Eighth full pass and its probes
===============================

The eighth pass ran on a machine of a faster kind than the earlier passes'
(synthesis 0.8 min, against 1.3 and 2.5 min on the earlier kinds). It was
started from a clean checkout of commit fa02e25 (``git clone`` into a folder
under ``/var/cache``), as ``make -j2 signoff THREADS=12 ROUTE_THREADS=14
SIGNOFF_FLAGS=--record``, and stopped after its detailed route, since the
probes below on its routed database changed the B0 constraints (53f0d83) and
the post-route repair's margins (d96ed61, db3f956). A start of 53f0d83 and one
of d96ed61 were stopped in global placement for the same changes. The ninth
pass, of db3f956, started after them (``runs.rst``).

Stage times (``scripts/stage_times.py`` on the pass's
``logs/stage_times.txt``)::

    synth.v                      0.8 min
    floorplan.odb                0.0 min
    pdn.odb                      0.4 min
    scan.odb                     0.0 min
    global.odb                   5.7 min
    placed.odb                   1.2 min
    placed.done                  0.5 min
    cts.odb                      7.0 min
    groute.odb                   6.4 min
    routed.odb                  55.6 min
    sum of stages               77.7 min

The seventh pass, of the same stages on the slow kind, took 194.5 min to
the end of its detailed route. The stages' figures were the seventh pass's:
global route with no overflow, its last estimates setup -64.58 ps and hold
-7.32 ps, 32 pins over the transition limit on the last route's estimate.
The detailed route on 14 threads left 17,200, 1,664, 835, 8 and 0
violations in passes of 11.9, 18.5, 13.9, 9.0 and 1.0 min (the seventh pass,
on 12 threads, had the same first three counts), with a peak of 25.8 GB.

Probe 1: threshold swaps after a route
--------------------------------------

``flow/route_swap.tcl`` (commit fa02e25) ran on the pass's routed database
and its own extraction (``flow/extract.tcl``), 2 threads, before any repair::

    route_swap: 20 pins over the transition limit of the constraints
    route_swap: pass 1, 22 pins over the transition limit, 3 drivers swapped to a faster twin, 0 kept for hold
    route_swap: pass 2, 21 pins over the transition limit, 0 drivers swapped to a faster twin, 0 kept for hold
    route_swap: 3 drivers swapped, 21 pins left over 145.5 ps
    route_swap: 20 pins over the transition limit of the constraints

The drivers of the worst pins are SLVT already (``place10450``,
``BUFx6f_ASAP7_75t_SL``, drives ``_80957_/A2`` at 196.7 ps;
``_68612_``, ``AO21x1_ASAP7_75t_SL``, drives ``_68714_/A2`` at
183.2 ps through net ``_27208_``, the detour of ``eco_full_route.rst``).
So the swaps stay in the flow for the few LVT drivers they find, but they do
not stand in for a margin: the post-route repair's slew margin went from 20%
to 30% (``route_slew_margin_pct`` in ``flow/settings.tcl``).

This probe ran before the lookup fix of 8c05c47: the session then skipped
every net with a bracketed name, so its count of drivers swapped is a floor,
and the drivers of those skipped pins were not read (``ninth_pass.rst``).

Probe 2: pins over a limit at SS
--------------------------------

The same database and extraction read at SS in B0's ``func`` constraints,
the limit on the design set in turn (the clock paths at 150 ps)::

    limit (ps)   110   100    93.5   88     82.5    77      71.5
    pins over    398   1,179  2,638  5,521  10,825  19,400  29,267

These set the two margins: 30% on A0's 150 ps (105 ps, about 750 pins)
rather than 35% (97.5 ps, about 1,500), and 15% on B0's 110 ps.

Probe 3: B0's clock paths in sign-off
-------------------------------------

The B0 constraints held the whole design to 110 ps, since sign-off's
constraint check had refused 150 ps on the design with 110 ps on the clocks'
data paths; the frozen tree's clock buffer inputs then failed B0's
electrical check at up to 134 ps (trial b0-route-1, ``eco_full_route.rst``).
From 53f0d83 they set 110 ps on the design and 150 ps on every clock's clock
paths (``set_max_transition 150 -clock_path [all_clocks]``), as the B0 rules
name data nets alone and keep A0's figures elsewhere. Sign-off 1.6d with
``signoff/edec_b0.toml``:

* ``--only sdc`` on a scratch B0 database (the eighth pass's global-route
  database with one net drawn, for the extraction to find a routed net):
  ``PASS sdc 23 of 23 items passed``.
* ``--only sdc,electrical`` on the eighth pass's routed database (not a B0
  database: no repair has run on it): the tool's effective constraints hold
  the two ``-clock_path`` lines, its SS slew report lists 400 violators with
  no clock pin among them, and the check failed on data pins alone::

      fail slew/func/SS: 399 pins over; worst _68714_/A2 0.2082 ns (at most 0.11), _80957_/A2 0.2019 ns (at most 0.11)
      fail slew/func/TT: 22 pins over; worst _80957_/A2 0.1911 ns (at most 0.11), place10449/A 0.1869 ns (at most 0.11)
      fail slew/func/FF: 16 pins over; worst _80957_/A2 0.1862 ns (at most 0.11), place10449/A 0.1818 ns (at most 0.11)

Probe 4: the post-route repair at 35% and 8 ps
----------------------------------------------

The repair stage's sessions of commit d96ed61 (shift-mode hold at FF and TT,
then ``flow/route_repair.tcl`` with a 35% slew margin and an 8 ps hold
margin), 2 threads, on the routed database of probe 1 (which then held its 3
swaps)::

    worst slack min -8.52                     (scan_shift, FF, before)
    route_repair_shift_FF: pass 1, 223 endpoints under 8 ps, 63 hold buffers swapped from LVT to RVT
    [INFO RSZ-0032] Inserted 192 hold buffers.
    worst slack min 8.00                      (scan_shift, FF, after; TT +12.22 with none)
    route_repair: before repair
    worst slack max -8.06
    worst slack min 7.99
    [INFO RSZ-0034] Found 325 slew violations.
    [INFO RSZ-0039] Resized 149 instances.
    [INFO RSZ-0038] Inserted 262 buffers in 182 nets.
    route_repair: after repair
    worst slack max 3.53
    worst slack min 8.00
    route_repair: 603 cells added, resized or moved, 1376 nets changed, ...

against 120 cells with 20% and 5 ps on the seventh pass. The whole route
after it did not run in this probe, since it and the ninth pass's first route
do not fit in memory together.
