Runs
====

One row for each run that reached placement or decided something. WNS and TNS
are setup figures at the slow corner in ``func`` after the stage's repair, with
ideal clocks up to placement and the tree's clocks after it; hold is the worst
hold slack at the fast corner before the stage's hold repair. They rest on the
flow's estimates, except the rows at stage ``signoff``, which give the whole
sign-off run's figures on extracted parasitics (hold there is the worst in
``func``). DRC is the detailed router's own count after its last iteration. Cell counts include
buffers, tap cells and clock gates and leave out the 18 macros.

==========  ================================  =========  ========  ===========  ========  ========  ======  ==========
run         source                            stage      WNS (ps)  TNS (ps)     hold(ps)  overflow  DRC     cells
==========  ================================  =========  ========  ===========  ========  ========  ======  ==========
lanes       RTL at 2, 3, 4, 5 lanes           synthesis  --        --           --        --        --      54,355 to 61,614 (with macros)
place-1     RTL during integration, 4 lanes   placement  -369.9    -570,501.8   -11.3     --        --      68,894
place-2     RTL during integration, 2 lanes   placement  -173.2    -207,259.3   -10.4     --        --      60,076
place-3     commit 696fc81, 2 lanes           placement  +1.6      0.0          -11.2     --        --      54,243
bypass-end  commit 6e1f496, 2 lanes           synthesis  --        --           --        --        --      53,617 (with macros)
reset       commit fdc6e56                    synthesis  --        --           --        --        --      53,688 (with macros)
cts-trial   commit 5cfa659, placed            tree       -25.0     -25.0        -50.5     --        --      --
drt-trial   commit 5cfa659, trial tree        droute     -29.1     --           -25.8     0         23,448  --
pass-1      commit 1160d7b to 89f29d7         groute     -15.0     --           -18.1     0         --      66,377
pass-1      same                              droute     --        --           --        --        3,632   --
mutants     commit 18b9ea6                    RTL bench  --        --           --        --        --      --
mutants-2   RTL of 11b2240, new checks        RTL bench  --        --           --        --        --      --
pass-2      commit cb09496 to c8d4b27         placement  +0.9      0.0          --        --        --      54,701
pass-2      same                              tree       +10.6     --           -52.4     --        --      62,027
pass-2      same                              groute     -1.4      --           -15.5     0         --      62,647
pass-2      same                              droute     --        --           --        --        3       --
pass-2      same                              signoff    +15.9     0.0          -1.9      --        3       62,647
repair-7    pass-2 routed database            repair     +16.1     0.0          -76.5     --        0 new   63,032
pass-3      commit ac237a1, clean             placement  +0.1      0.0          --        --        --      --
pass-3      same                              tree       +5.7      --           -80.8     --        --      --
pass-3      same                              groute     -16.7     --           --        0         --      --
pass-3      same                              droute     --        --           --        --        0       --
pass-3      same                              signoff    +1.3      0.0          -3.4      --        0       60,610
repair-p3   pass-3 routed database, 465b917   signoff    --        --           met       --        131     --
repair-p3b  pass-3 routed database, 0dadbd2   signoff    +1.4      0.0          +2.8      --        166     --
pass-4      commit 0dadbd2, clean             placement  +2.6      0.0          --        --        --      --
pass-4      same                              groute     -14.2     --           --        0         --      --
pass-4      same                              droute     --        --           --        --        0       --
pass-4      same                              repair     +10.7     --           -13.7     --        0       --
pass-4      same                              signoff    +10.7     0.0          +2.4      --        213     60,739
repair-p4   pass-4 shift-repaired database    repair     +10.7     --           +4.4      --        2,632   --
pass-5      commit df144f8, clean             groute     -14.2     --           --        0         --      --
pass-5      same                              droute     --        --           --        --        0       --
pass-5      same                              repair     +10.7     --           -13.7     --        686     --
pass-6      commit e56a1d8, clean             tree       +5.7      --           -80.8     --        --      --
pass-6      same                              groute     -15.5     --           --        0         --      --
pass-6      same                              droute     --        --           --        --        2,344   --
b0-trial    repair-p3b final database         B0 repair  +1.6      --           -2.2      --        --      --
adj-1       pass-6 tree db, 0428e58 layers    groute     -56.3     --           --        0         --      --
adj-1       same                              droute     --        --           --        --        0       --
adj-1       same                              repair     +2.1      --           -11.2     --        --      --
tree-7      pass-6 placed database, 4a9d6da   tree       +1.6      --           -95.0     --        --      --
tree-7      same                              groute     -44.3     --           --        0         --      --
pass-7      commit caacbe4 to cdd2ed8         tree       +4.4      --           -80.8     --        --      --
pass-7      same                              groute     -64.6     --           --        0         --      --
pass-7      same                              droute     --        --           --        --        0       --
pass-7      same                              repair     +1.4      --           -8.5      --        --      --
reroute-1   pass-7 routed db, full route      signoff    +8.6      --           +0.7      --        0       443,930
pass-8      commit fa02e25, clean             groute     -64.6     --           --        0         --      --
pass-8      same                              droute     --        --           --        --        0       --
repair-8    pass-8 routed db, d96ed61         repair     +3.5      --           -8.5      --        --      --
pass-9      commit db3f956, clean             groute     -64.6     --           --        0         --      --
pass-9      same                              droute     --        --           --        --        0       --
pass-9      same                              repair     +1.4      --           -8.5      --        0       --
pass-9      same, sign-off run by hand        signoff    -0.5      -0.5         +0.0      --        0       --
pass-10     commit 1194184, clean             groute     -64.6     --           --        0         --      --
pass-10     same                              repair     +5.4      --           +5.0      --        0       --
pass-10     same, run 5 of make signoff       signoff    +5.6      0            +0.0      --        0       61,935
b0-10       pass-10 final db, cde17b2         B0 repair  +5.7      --           -5.0      --        --      --
b0-10       same                              droute     --        --           --        --        2       --
b0-10       same, marker route, f3cb332       droute     --        --           --        --        0       --
b0-10       same, run 6, by hand              signoff    +9.8      0            +1.0      --        0       63,344
pass-11a    commit 649ebb5, clean             groute     -102.5    --           -103.6    0         --      58,232
pass-11     commit 6c43ef4, clean             groute     -210.4    --           -101.9    0         --      55,657
pass-11     same                              droute     --        --           --        --        2       --
pass-11     same                              repair     +0.5      --           +8.0      --        --      --
pass-11     same, again at 2956445            droute     +3.0      --           -3.8      --        1       --
pass-10b    commit 1194184 again, to groute   groute     -64.6     --           -7.3      0         --      --
gate-80     pass-11 placed db, gates at 80    groute     -158.3    --           -12.7     0         --      --
gate-40     pass-11 placed db, gates at 40    groute     -218.0    --           -89.5     0         --      --
region-3    pass-11 scan db, resident region  groute     -93.7     --           -25.8     0         --      --
pass-12     commit e644d79                    placement  +0.7      --           --        --        --      57,279
pass-12     same                              tree       -37.4     --           -100.3    --        --      --
pass-12     same                              groute     -117.6    --           -10.8     0         --      --
pass-12     same                              droute     --        --           --        --        0       --
pass-12     same                              repair     +0.2      --           +7.5      --        --      --
nbr-1       pass-12 scan db, neighbour region groute     -179.5    --           -32.9     0         --      --
nbr-2       pass-12 scan db, two more regions groute     -121.8    --           -13.2     0         --      --
pass-12     same, make signoff at 7ffb51b     signoff    +3.5      0            +1.9      --        0       63,603
skew-1      pass-12 placed db, port balance   groute     -145.9    --           -8.7      0         --      --
pass-12r    commit 01b122f, clean             groute     -117.6    --           -10.8     0         --      --
pass-12r    same                              droute     --        --           --        --        0       --
pass-12r    same                              repair     +0.2      --           +7.5      --        --      --
==========  ================================  =========  ========  ===========  ========  ========  ======  ==========

Records: ``bypass_lanes.rst`` (lanes), ``placement_timing.rst`` (place-1 to
place-3), ``bypass_end.rst`` (bypass-end), ``reset_crossings.rst`` (reset, with
its bench runs before and after), ``mutant_survivors.rst`` (mutants, mutants-2),
``first_pass.rst`` (cts-trial, drt-trial, pass-1), ``second_pass.rst``
(pass-2), ``route_repair.rst`` (repair-7 and the trials before it),
``third_pass.rst`` (pass-3, repair-p3), ``route_repair.rst`` (repair-p3b),
``fourth_pass.rst`` (pass-4), ``route_repair.rst`` (repair-p4), ``fifth_pass.rst`` (pass-5, stopped in the repair with ``DRT-1231``), ``sixth_pass.rst`` (pass-6, stopped in the
detailed route by the session's end; its DRC figure is the router's count after its third pass), ``b0_eco.rst`` (b0-trial), ``seventh_session.rst`` (adj-1, whose repair row gives the
shift mode's hold at FF; tree-7), ``eco_route_probe.rst`` (the incremental route on a small layout), ``seventh_pass.rst`` (pass-7, moved forward three times while it ran, and in its incremental route at the session's end; its repair row gives the shift mode's hold at FF), ``eco_full_route.rst`` (reroute-1: the whole route after the repair; gr-11), ``eighth_pass.rst`` (pass-8, stopped after its detailed route; repair-8, the post-route repair at wider margins, and the probes that set them), ``ninth_pass.rst`` (pass-9: stopped by its final report, then a whole sign-off run by hand on its final database; the swap session's lookup fix tried on its layout), ``tenth_pass.rst`` (pass-10: run 5, A0 signed off; its repair row gives the figures after the swap session), ``eleventh_pass.rst`` (pass-11a, stopped in its detailed route; pass-11, whose repair row gives the repair session's own timing before the whole route after it, and whose second droute row gives the swap session's figures on the whole route after the repair, which stopped at one violation; pass-10b, the tenth pass's RTL and flow built again to its global route; gate-80 and gate-40, clock gates cloned by location), ``twelfth_pass.rst`` (region-3, the resident models held in a region on the eleventh pass's netlist, and the trials beside it; pass-12, whose groute row gives the last estimate; nbr-1 and nbr-2, guide regions for the neighbour arrays and the arithmetic decoder; pass-12's sign-off row, SIGNOFF FAIL on clock-pin slew and test-enable transition; skew-1, the port registers balanced on the tree's estimate; pass-12r, the clean rebuild of 01b122f, whose repair row gives the repair session's own timing), ``b0_eco.rst`` (b0-10: B0 on pass-10's final database, one round; its repair row's hold is the shift mode's at FF before the repair, and its run 6 was started by hand), ``ci_time.rst`` (the time of ``make
ci``, before and after its steps were run side by side). ``signoff.csv`` holds the main figures of the whole sign-off
run 5 (the tenth pass, rows ``edec``) and run 6 (B0 of the tenth pass, rows ``edec_b0``), as ``signoff run --record`` wrote them.
