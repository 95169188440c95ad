CI time
=======

``make ci`` took about 26 minutes in CI, against the 20 that CI aims at. We
timed it from a clean build folder on four processors (``taskset -c 8-11``),
with ``THREADS=4`` and the sign-off function checks at ``-j 8`` as the
Makefile sets them, on a machine that other jobs were using too. The old
``make ci`` at commit 9883ae5 took 1,349 s there, and the new one 937 s. On
the full machine both are shorter, since the function checks then get
processors of their own.

Where the time went
-------------------

Each step was first timed alone, one after another, with the sign-off runs at
``-j 4``:

==================================  ======  =======================================
step                                time    note
==================================  ======  =======================================
model self-test and corrupted bin   16 s    ran alone, before everything else
synthesis                           90 s
floorplan, power grid, scan         56 s    49 s of it the power grid
global placement                    676 s   two timing-driven repair passes
timing reports at ``global``        57 s    ``func`` 30 s, ``scan_shift`` 27 s
floorplan check and its bad input   111 s   56 s and 55 s
``signoff run --early``             91 s    ``exceptions``, ``constrained``, ``sdc``
function checks                     343 s   beside the flow, mutants 341 s of it
==================================  ======  =======================================

The chain from synthesis to global placement is 822 s and cannot start any
earlier. After it, the old ``ci-flow`` ran its five checks of the placed
database one after another, 259 s in all, and the model self-test ran alone
before the flow started. The function checks ran beside the flow at full
priority and slowed synthesis, the power grid and global placement while
they shared processors:

::

       17 yosys -c flow/synth.tcl 2>&1 | tee build/edec/logs/synth.log > /dev/null
      157 openroad -exit -no_splash flow/floorplan.tcl 2>&1 | ...
      279 openroad -exit -no_splash flow/global_place.tcl 2>&1 | ...
      406 PASS  mutants      2 of 2 items passed, 389 s
     1051 stitch: 16 chains, 7857 core and 258 fabric flops
     1349 SIGNOFF PARTIAL edec (not signed off): 4 passed; ...

Fix
---

``make ci`` now starts the model self-test, the function checks and the flow
together under one ``make -j8`` with its output grouped by target. The five
checks of the placed database are targets of their own (``ci-report-func``,
``ci-report-scan_shift``, ``ci-check-floorplan``, ``ci-check-floorplan-bad``
and ``ci-early``), which run beside each other once ``global.odb`` is
written. The function checks run under ``nice -n 10``, because they end
several minutes before the flow and should not slow its chain. Every check
runs as before, with the same inputs, and no flow stage script changed.

::

      101 yosys -c flow/synth.tcl 2>&1 | tee build/edec/logs/synth.log > /dev/null
      153 scan: 8115 flops replaced, 3 kept
      442 PASS  mutants      2 of 2 items passed, 440 s
      812 stitch: 16 chains, 7857 core and 258 fabric flops
      937 SIGNOFF PARTIAL edec (not signed off): 4 passed; ...

Results
-------

Both runs started from a clean build folder on four processors:

==================================  ==============  ==================
part                                before (s)      after (s)
==================================  ==============  ==================
model self-test                     16, alone       18, beside the rest
synthesis                           140             101
floorplan, power grid and scan      122             52
global placement                    772             659
checks of the placed database       298             125
function checks                     389, beside     442, beside
whole ``make ci``                   1,349           937
==================================  ==============  ==================

Both runs passed every check. The function checks of the new run used the
bench of this branch, with lines at 99.7%, branches at 99.1% and 28 of 30 and
18 of 20 mutants caught. ``lock`` read N/A in both, because the clones used
for timing had no locked files beside them. ``make ci`` was not timed on the
full machine here, and global placement, at about 11 minutes, now sets the CI
time almost alone.

Placement without the timing-driven mode
----------------------------------------

A timed probe of global placement alone (``flow/global_place.tcl`` on the
sixth pass's scan database, two threads, each log line stamped) showed where
the stage's time goes: the Nesterov placement took 45 s to its first
timing-driven point (iteration 270), and the repair inside that point was
still running at 1,004 s. So ``make ci`` now places without the timing-driven
mode (``PLACE_TIMING_DRIVEN=0``), in a build folder of its own
(``build/ci``), and the global stamp records the mode, so that CI's placement
never stands in for the flow's. CI judges constraints, taps, pins and chains
on it, which the mode does not touch; the flow's own placement is unchanged.

A local ``.ci/run`` on commit 9e364cc, from a clean clone with an empty HOME,
at ``nice`` 19 beside a detailed route of 12 threads and probes of 3, passed in
11 min 40 s (``/usr/bin/time``). From ``build/ci/logs/stage_times.txt``:
synthesis 257 s, floorplan, grid and scan 134 s, global placement 115 s; the
function checks took design 16 s, bench 120 s, coverage 197 s and mutants
493 s, beside the flow; the early run's checks ended at 189 s. The longest
chain is now the flow to the early run, about 700 s here, with the mutants
beside it. It was not timed on an idle machine.

A second local ``.ci/run`` on commit 4bcac21 (clean clone, empty HOME,
``nice`` 19, beside an incremental route of 8 threads and a global route of
3) passed in 7 min 30 s; global placement took 65 s and the mutants 328 s.

On the faster machine of the eighth and ninth passes, ``.ci/run`` on a clean
clone of commit b6b9c2a, with an empty ``HOME`` and the machine otherwise
idle, passed in 178 s (the mutant check, the longest, 176 s).

On the same machine, ``.ci/run`` on a clean clone of commit 5796c1d, with an
empty ``HOME`` and ``nice`` 5, beside B0's whole detailed route at 14 threads
(the tenth pass), passed in 18 min 16 s.
