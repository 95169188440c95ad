Sixth full pass
===============

One ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit e56a1d8 (``git clone``, an empty build folder under ``/var/cache``),
with nothing brought forward: synthesis to GDS, the post-route repair as a
stage, the project's own checks and the whole sign-off run (run 6). Every
stage had 12 threads. The machine was a new one of the same kind, whose stages
ran slower than the fifth pass's (global placement 19.6 min against 11.7). A
local ``.ci/run`` (4 processors, ``nice`` 19) and two short probes of one or
two threads shared it during the first 50 minutes of the detailed route.

What changed since the fifth pass (df144f8)
-------------------------------------------

* The shift-mode hold repair after the tree (``flow/cts_shift.tcl``) runs one
  corner a session, FF, TT and then SS, each with that corner's Liberty alone.
  With two corners loaded it had counted the port budgets from the fabric
  register ``se_data[60]``, while sign-off and the post-route repair at FF
  counted them from ``u_ctx.resident[301]``; the difference was the fifth
  pass's -13.7 ps shift hold at FF on the routed layout, and the 213 hold
  buffers that the post-route repair then added.
* Hold margins before routing are 12 ps in both modes (``hold_margin_ps`` and
  ``shift_hold_margin_ps``, from 10 and 2 ps), so that every hold slack should
  stay above the post-route repair's margin of 5 ps on the routed layout's
  extraction and the repair should find nothing to change.
* With no cell and no net changed, the post-route repair leaves the routed
  wires as they stand and the router does not run.
* The routing and drc rows left the pending list, which is empty.

Figures before routing
----------------------

* Tree stage, ``func``: before repair setup -138.0 ps and hold -80.8 ps; the
  repair inserted 2,382 hold buffers, and left setup +5.65 ps and hold
  +12.00 ps.
* Tree stage, ``scan_shift``: at FF the port budgets count from
  ``u_emit.position[0].value[0]/CLK``; hold -19.49 ps before repair, +12.01 ps
  after it with 411 hold buffers. At TT (budgets from ``se_data[44]/CLK``)
  +15.39 ps and at SS (from ``u_ctx.slot[0].entry[12].value[23]/CLK``)
  +21.18 ps, with no buffer.
* Global route: no overflow; M2 58.1% and M3 50.1% used; 550,617 um of wire
  on 61,358 nets. Flow estimates: setup -15.49 ps, hold -15.44 ps.

Stage times
-----------

From ``logs/stage_times.txt`` (``scripts/stage_times.py``), against the fifth
pass on the machine of its session:

==================  ===========  ===========
stage               sixth pass   fifth pass
==================  ===========  ===========
synthesis           2.3 min      1.3 min
floorplan, grid     1.4 min      0.8 min
global placement    19.6 min     11.7 min
placement           4.8 min      2.7 min
clock tree          23.6 min     13.7 min
global route        16.0 min     10.7 min
detailed route      stopped      152.5 min
==================  ===========  ===========

The clock tree stage ran four sessions in place of the fifth pass's two (the
shift-mode repair at FF, TT and SS). The detailed router's first pass took
61.5 min and 11 h 15 min of processor time (peak 21.9 GB) and left 21,978
violations, against 29.4 min, 5 h 38 min and 21,322 in the fifth pass: the
same work cost twice the processor time. Time stolen by the host was small
(``/proc/stat``: 3.7% of the processors' time in the first 116 minutes after
boot, 0.8% over ten minutes of the router's second pass), so each processor
of this machine does about half the work of the fifth pass's. In the router's
first 50 minutes the machine also ran a local ``.ci/run`` at ``nice`` 19, whose
own time rose to 44 min from about 16.

The router's passes, against the fifth pass's:

=====  =======================  =======================
pass   sixth pass               fifth pass
=====  =======================  =======================
0      61.5 min, 21,978 left    29.4 min, 21,322 left
1      82.5 min, 3,184 left     40.3 min, 3,319 left
2      64.7 min, 2,344 left     35.2 min, 2,376 left
=====  =======================  =======================

The route then went on into its fourth pass, which the session's end stopped.
At this speed the detailed route would have taken about five hours.

What follows
------------

* The pass must run again from a clean checkout, whole, on a machine whose
  processors do the fifth pass's work in its time, or with the time of each
  stage planned from this record.
* The routing and drc rows return to the pending list with run 4's figures,
  since no later run has judged them; the run that is to pass takes them out
  before it starts, as e56a1d8 did.
