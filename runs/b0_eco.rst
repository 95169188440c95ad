B0 ECO: first trial
===================

The B0 change (``eco/``, ``make b0``) repairs A0's routed layout to the B0
rules: 10 ps of hold uncertainty at every corner, 110 ps data-net transition,
setup at 850 MHz with 35 ps of uncertainty, with the clock tree, macros, pins,
grid and outline frozen. This record holds its first trial. It is not the
release run: the A0 layout it started from is the post-route repair trial
repair-p3b (``route_repair.rst``), whose own routing leaves 166 markers in
sign-off's routing check, and the trial stopped in its incremental route.

How it ran
----------

Commit: the ``eco/`` scripts as committed with this record, run by hand from a
worktree with 5 threads, one session a step as ``make b0`` runs them: the
shift-mode hold repair at FF, TT and SS (``eco/b0_shift.tcl``, one corner a
session), then the functional repair with legalization and the first routing
round (``eco/b0.tcl``). The routing round was stopped in the router's pin
access, to free the machine for the fourth full pass, so there is no routed
B0 database, no extraction and no sign-off run.

Figures
-------

From the sessions' own lines (flow estimates on A0's extracted parasitics;
nets that a step split are missing from them):

===================================  =====================  ===================
figure                               before                 after
===================================  =====================  ===================
``scan_shift`` hold, FF              -2.16 ps               +5.01 ps (269 hold buffers)
``scan_shift`` hold, TT              +9.78 ps               +9.78 ps (none)
``scan_shift`` hold, SS              +17.98 ps              +17.98 ps (none)
``func`` setup, SS                   +1.57 ps               +1.57 ps
``func`` hold, FF                    +4.59 ps               +5.01 ps (1 hold buffer)
pins over 110 ps (SS and FF)         534                    25
cells added                          --                     403
cells resized                        --                     8
placed standard cells moved          --                     2 of 65,062 (0.00%)
hold buffers, A0 and B0              --                     272.9 of 8,470.3 um2 (3.22%)
nets to route                        --                     1,837 (783 changed, 1,099 beside new cells)
===================================  =====================  ===================

The tool's lines behind the transition figure::

    [INFO RSZ-0034] Found 90 slew violations.
    [INFO RSZ-0039] Resized 8 instances.
    [INFO RSZ-0038] Inserted 133 buffers in 90 nets.

The 25 pins still over 110 ps after the repair were not listed in this trial.
On the third pass's final layout, read with B0's constraints at SS, 514 pins
were over 110 ps: 511 on data nets (183 of them driven by scan flops) and 3 on
clock nets driven by BUFx12f, which the frozen tree may not change. In run 4
(``fourth_pass.rst``) the worst transition of the whole layout, 144.2 ps at SS,
is on a clock buffer's input (``clkbuf_2_0_0_u_ctx.slot[0].entry[13].gate.gclk/A``).
Whether the B0 rules' 110 ps binds clock nets is open: the specification names
data nets, and B0's constraints set 110 ps on the whole design, so sign-off
would hold the frozen tree to it.

What is open
------------

The incremental route carries the same fault as the post-route repair's
(``route_repair.rst``): the router does not see the corners and line ends of
held wires, so sign-off's routing check would find markers between new routes
and held wires. B0 is not signed off, and ``runs/b0_eco.rst`` will record the
release run's figures once the route converges.
