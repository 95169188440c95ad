Fourth full pass
================

One ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 0dadbd2 (``git clone``, an empty build folder under ``/var/cache``),
with nothing brought forward: synthesis to GDS, the post-route repair as a
stage (``ROUTE_REPAIR=1``, new in make at this commit), the project's own
checks and the whole sign-off run (run 4). The detailed router had 10 threads
(``route_threads``). Trial runs shared the machine during the detailed route
and the repair (5 threads), which slowed them against the third pass.

What changed since the third pass (ac237a1)
-------------------------------------------

* Shift-mode sessions read a sequential Liberty whose clock gates' timing arc
  has no enable condition (``gate_timed_lib``), so that the gated registers
  count in the mean clock arrival that the port budgets start from, as in
  sign-off; the parasitics come before the constraints in every session after
  the tree; the post-route shift repair runs one corner a session (FF, then
  TT).
* The post-route repair (``make repair``) is a stage of ``make``, with the
  router's checker after its route.

Stage times
-----------

From ``logs/stage_times.txt`` (``scripts/stage_times.py``):

==================  ===========
stage               wall time
==================  ===========
synthesis           1.2 min
floorplan, grid     0.9 min
global placement    12.3 min
placement           3.1 min
clock tree          14.5 min
global route        10.2 min
detailed route      183.7 min
post-route repair   24.1 min
fill, GDS           1.0 min
flow reports        5.8 min
own checks          about 8 min
sign-off run        21.4 min
==================  ===========

The whole ``make signoff`` took 4 h 47.5 min (``time``: real 287m29.7s),
against 3 h 55 min for the third pass: the detailed route took 13.7 min more
beside the trial runs, and the repair is new.

Flow figures
------------

* Global route: no overflow; M2 58.2% and M3 50.3% used.
* Detailed route: 21,322, 3,319, 2,376, 52, 6, 6 and 0 violations by pass.
* Post-route repair, on the routed layout's extraction: ``scan_shift`` hold
  at FF -13.68 ps before repair (port budgets from ``u_ctx.resident[301]/CLK``),
  +5.02 ps after it with 213 hold buffers; at TT +6.86 ps, no buffer.
  ``func``: setup +10.69 ps, hold +4.40 ps before, +5.03 ps after with 1 hold
  buffer. 214 cells added, resized or moved; 874 nets routed in the first
  round against 60,429 held; the router's checker in that session found 1
  marker, whose 2 nets were routed again in a second session.
* Final database: 60,225 cells; flow timing ``func`` setup +10.7 ps at SS,
  hold +2.4 ps at FF; ``scan_shift`` hold +2.4 ps at FF, +11.4 ps at SS.
* Clock at SS: core registers 188.9 to 381.3 ps (mean 335.0), fabric
  registers 356.1 to 363.7 ps, macros 188.9 to 321.1 ps (mean 257.2).

Sign-off run 4
--------------

``signoff run signoff/edec.toml -j 8 --record`` as ``make signoff`` runs it,
with the pending list of the third pass (rows ``edec:slack`` and
``edec:record``). Verdict: SIGNOFF FAIL, 26 checks passed; failed routing,
drc, slack and record; not applicable frozen, antenna, rebuilt and levels.

* slack failed only on its pending row, which had nothing left to hold: every
  setup and hold item passed. ``func`` setup +10.7 ps at SS
  (``u_seq.next1[199]`` to ``u_ctx.model_q[27]``), hold +2.4 ps at FF;
  ``scan_shift`` hold +0.9 ps at FF (``ahb_hwdata[19]`` to
  ``u_regs.pic_height[3]``), +6.2 ps at TT, +11.4 ps at SS.
* record failed only on its pending row: the run wrote its 16 figures to
  ``runs/signoff.csv``.
* routing: 213 markers, all between a net that the repair routed and a wire
  held during its route: corner spacing M2 51, M3 134, M4 5, M5 1;
  end-of-line keep-out M2 6, M3 3, M4 9; end-of-line spacing M3 1, M4 3. The
  router's own count was 0 after the repair's second round.
* drc: 54 corner-to-corner spacing errors (M2.S.6 17, M3.S.6 37) at those
  markers; every other rule passed.
* clocks: clock slew 53.8 ps at TT; port skew of ``core_clk`` 48.3 ps at SS,
  36.1 at TT and 30.0 at FF (30.002 ps) against sign-off's bar of 58.8 ps;
  the specification's 30 ps is missed at SS and TT, and at FF by 0.002 ps.
* electrical: no pin over 150 ps; the worst is a clock buffer's input
  (``clkbuf_2_0_0_u_ctx.slot[0].entry[13].gate.gclk/A``, 144.2 ps at SS).
* power 94.26 mW at TT; static drop 1.30% (9.1 mV).
* Placed cells 60,739, utilization 58.3%, wire length 443,222 um, 696,730
  vias.
* Own checks (``reports/own_checks.txt``): all eight passed. Hold buffers
  3,423 (3.00% of the standard-cell area): macro inputs 675, scan inputs 2,062,
  crossings 210, functional flops 476.

The pending rows ``edec:slack`` and ``edec:record`` are removed; rows
``edec:routing`` and ``edec:drc`` now hold the repair's markers.
