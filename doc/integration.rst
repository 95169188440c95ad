edec integration notes
======================

``edec`` is the entropy decoder of one decoder core, and the SoC places it
twice, once in each core. It is a flat hard macro in ASAP7 with a die of
187.488 x 126.900 um, 61,935 standard cells (fill and taps left out) and 18
SRAM macros. The
core clock ``clk`` runs at 850 MHz and the AHB-Lite clock ``ahb_hclk`` at
400 MHz, asynchronous to it. Both copies use the same views, whose files and
make target are listed in "edec hand-off views". What the ports do is given in
"edec interface". This note gives what the top needs to place, clock, time,
reset, test and supply the block.

The figures come from the tenth full pass of A0 at commit 1194184, which
signed off. The RTL has changed since in the register file's reset crossings
and the context store, so these figures stand for the earlier layout until
the current RTL's layout is signed off. The pins, clocks and resets are the
same. Timing, clock arrivals, power and drop are those of its whole
sign-off run (run 5 of the run record "Tenth full pass: A0 signed off"), and
the pin tables and port timing are read from its final database and from
Liberty views written from it by the commands of ``make views`` (run by hand
on that database, since its ``make signoff`` was still in B0). B0's figures,
in the last section, come from B0's whole sign-off run on the change of that
database (run 6 of the record "B0 ECO") and from ``make views`` on B0's final
database.

Placement
---------

The pins lie on the west, east and south edges, and the north edge has none.
The bitstream and AHB-Lite pins face west, toward the stream DMA and the
fabric, and the reconstruction ports face east. The abstract blocks M1 to M9
over the whole die, so the top routes no signal across the block and meets it
only at its pins and its M9 supply straps. The block's signals use M2 to M7.

Pins
----

.. include:: integration_pins.rst

The bits of a bus do not follow their index along an edge, so the top takes
each pin's place from the LEF abstract or from the tables above.
``scripts/pin_tables.tcl`` writes these tables from a final database
(``make integration-tables``).

Clocks
------

``clk`` carries ``core_clk`` in ``func``, ``ahb_hclk`` carries ``fabric_clk``,
and in ``scan_shift`` the tester's ``scan_clk`` of 10 ns drives both. Each port
feeds a tree inside the block, and the top must balance its own tree to the
block's insertion delay, so that its flops at the ports are clocked together
with the block's port registers. The mean arrival is the one that the block's
port budgets count from. The range is that of the Liberty view's clock-tree
paths (rising edge), derates included.

==============  ======  ================  ====================  ===========
clock port      corner  mean arrival      range in the view     input cap
==============  ======  ================  ====================  ===========
``clk``         SS      315 ps            141 to 347 ps         18.3 fF
``clk``         TT      235 ps            113 to 266 ps         18.7 fF
``clk``         FF      191 ps            96 to 220 ps          19.2 fF
``ahb_hclk``    SS      338 ps            310 to 330 ps         8.7 fF
``ahb_hclk``    TT      256 ps            238 to 253 ps         8.8 fF
``ahb_hclk``    FF      208 ps            196 to 208 ps         9.1 fF
==============  ======  ================  ====================  ===========

The two columns count different things. The mean is taken over the port
registers of each clock (472 on ``clk``, 208 on ``ahb_hclk``), as the sign-off
run's port-skew items measured it, and the range is the clock-tree path that
``write_timing_model`` puts in the view, whose low end on ``clk`` is the SRAM
macros' clock, which the tree gives early by design. On ``ahb_hclk`` the mean
lies above that range. In ``scan_shift`` the mean arrival of ``scan_clk`` at
its 695 port registers is 316 ps at SS, 236 ps at TT and 191 ps at FF. The
port registers' skew from the mean is 50.7 ps at SS on ``clk``: the
reconstruction output registers behind their clock gate arrive early (the
README's targets table).

Port timing
-----------

Inside the block every budget counts from the mean clock arrival at its
registers. At ``func`` the outside has 588 ps of the 1,176 ps core period on
the bitstream port and the scan ports, 765 ps on the reconstruction ports and
1.0 ns of the 2.5 ns fabric period on the AHB-Lite port and ``irq``, as "edec
interface", section "Ports", gives them. In ``scan_shift`` every port has
5.0 ns outside.

At the boundary the top sees these budgets through the Liberty views, with
the tree inside the block counted. The tables below give the worst figure of
each group of ports, against the rising edge at the clock pin. For an input,
setup is how long before that edge the data must be at the pin, and hold how
long after it the data must stay. For an output, the latest and earliest
figures bound the change at the pin after the edge, into 5 fF.

.. include:: integration_boundary.rst

For example, a ``bs_data`` bit at SS must reach its pin 15 ps before the
rising edge at ``clk``, so the top has 1,161 ps from that edge to its pin, and
must hold it 213 ps after the edge. The large hold figures follow from the
insertion delay, since the input registers see the edge about 315 ps after the
pin. ``test_mode`` and ``scan_en`` are held at 0 in ``func``, and the scan
outputs are then constant 0, so the views have no arcs for them.
``scripts/boundary_table.py`` writes these tables from the Liberty views
(``make integration-tables``).

The views leave out the ports' drivers, since the top times its own. The
block was signed off with every input driven by ``BUFx4_ASAP7_75t_L`` and
every output loaded with 5 fF, and a weaker driver or a larger load than these
is not covered by its sign-off.

Resets
------

Each domain has its own active-low reset, and the two may come in either
order or alone. At power-on both must be asserted with both clocks running.

=================  ============  ==================================================================
reset              domain        requirement
=================  ============  ==================================================================
``rst_n``          ``clk``       asynchronous at both edges, low over at least two rising edges of
                                 ``clk`` with ``clk`` running
``ahb_hresetn``    ``ahb_hclk``  asserted and released in step with ``ahb_hclk``, as AHB requires,
                                 and low at one rising edge at least
=================  ============  ==================================================================

After ``rst_n`` rises, ``bs_ready`` rises at the third edge of ``clk``, and
STATUS bit 1 falls within nine ``ahb_hclk`` cycles. A START written before
that is ignored, so firmware waits for STATUS bit 1 to read 0 before its first
START. The fabric takes an access in the first ``ahb_hclk`` cycle after
``ahb_hresetn`` rises. What each reset alone does in mid-traffic is given in
"edec interface", section "Resets".

Scan
----

The block has 16 scan chains, stitched by placement. The scan flop has only
an inverted output, so a chain inverts its data along the way.

=========  ============  ============  =====================================
chains     clock port    flops         ports
=========  ============  ============  =====================================
0 to 14    ``clk``       523 or 524    ``scan_in[0]`` to ``scan_in[14]``,
                                       ``scan_out[0]`` to ``scan_out[14]``
15         ``ahb_hclk``  258           ``scan_in[15]``, ``scan_out[15]``
=========  ============  ============  =====================================

=============  ===================  ==========================================
pin            shift                operation
=============  ===================  ==========================================
``scan_en``    1                    0
``test_mode``  1                    0
``rst_n``      held at 1            functional reset
``clk``        ``scan_clk``, 10 ns  ``core_clk``
``ahb_hclk``   ``scan_clk``, 10 ns  ``fabric_clk``
=============  ===================  ==========================================

``test_mode`` lets ``rst_n`` reach the core flops without the reset
synchronizer, and it gates every ``scan_out``, which reads 0 in operation.
``scan_en`` alone is the test enable of the clock gates. Shift is timed with
5.0 ns outside on every port. Sign-off times only ``func`` and
``scan_shift``, so the top must time the capture cycle under its own test
constraints.

Supplies and static drop
------------------------

``VDD`` and ``VSS`` are the block's M9 straps, 17 of each, which the supply
table above gives. The top must connect every strap along its length, since
the block's drop was computed with each strap held at the supply over its
whole length.

==========  ==========================  ============
rail        drop inside the block (TT)  left for the top
==========  ==========================  ============
``VDD``     1.30% (9.1 mV)              0.70% (4.9 mV)
``VSS``     1.18% (8.3 mV)              0.82% (5.7 mV)
==========  ==========================  ============

The block's drop is the sign-off run's static analysis at 94.2 mW, the
workload's power at TT with 1.5 mW for each SRAM macro, at 0.7 V. The drops of
the levels add, so the top's grid from its bumps to each copy's M9 straps must
stay within the 2% of each rail less the block's own drop, the last column
above.

A0 and B0
---------

B0 is an ECO on the routed A0 database for the chip's revised hold and
transition rules. It adds hold buffers and resizes data-path cells and leaves
everything that the top sees in the layout unchanged. Where it can, it swaps a
cell for its twin of another threshold flavour, which has the same footprint
and pins: LVT drivers of data nets to SLVT for transition, and hold buffers to
RVT for hold. Such a cell neither moves nor needs a new route, so B0's
netlist and Liberty views name RVT cells that A0's do not.

=============================  ==============================  ==============================
item                           A0                              B0
=============================  ==============================  ==============================
hold uncertainty               5 ps                            10 ps at SS and FF
data-net transition            at most 150 ps                  at most 110 ps on data nets;
                                                               the frozen clock network keeps
                                                               150 ps
setup                          met at 850 MHz, 35 ps           the same
                               uncertainty
function and ports             RTL frozen                      the same, proved equivalent
pins, outline, macros,         as placed and routed            unchanged
clock tree, power grid
standard cells                 61,935 placed                   A0's, at most 1,238 of them
                                                               moved, with hold buffers added
                                                               and data-path cells resized
hold buffers                   4,332, 3.75% of the             A0's and B0's together under
                               standard-cell area              10%
=============================  ==============================  ==============================

A0's hold-buffer count and share come from ``make check-hold-buffers`` on the
final database of the tenth pass. The limits of B0 are derived in "edec
specification", section "Hold and the B0 stepping".

For the top, B0's pins, pin order, supply straps and clock ports are A0's:
sign-off run 6 found ports, pins, pin order and outline unchanged, and the
project's frozen-layout check found the 18 macros and the grid's 104,157
special shapes unchanged. B0's LEF abstract from ``make views`` differs from
A0's only in the top edge of its obstructions, 125.555 um against 125.459 um
(15 lines; the abstract bloats the layers that the routing occupies, and B0's
routes reach a little higher). The Liberty views, the netlists, the SPEF and
the GDS differ, so a top that changes from A0 to B0 takes all of B0's views
together.

B0's mean clock arrivals at the port registers, from run 6, against A0's
from run 5:

==============  ======  ==============  ==============
clock           corner  A0              B0
==============  ======  ==============  ==============
``core_clk``    SS      314.9 ps        314.4 ps
``core_clk``    TT      235.0 ps        234.4 ps
``core_clk``    FF      190.5 ps        190.0 ps
``fabric_clk``  SS      337.7 ps        337.5 ps
``fabric_clk``  TT      255.6 ps        255.5 ps
``fabric_clk``  FF      208.3 ps        208.2 ps
``scan_clk``    SS      315.7 ps        315.1 ps
``scan_clk``    TT      235.6 ps        235.1 ps
``scan_clk``    FF      191.1 ps        190.6 ps
==============  ======  ==============  ==============

The clock nets kept their wires, and the mean arrivals moved by under 1 ps.

Port timing at the boundary moves more, since B0 added hold buffers and
resized cells on port paths. B0's boundary tables, written the same way from
B0's Liberty views (``make integration-tables-b0``, from ``make views`` on
B0's final database):

.. include:: integration_boundary_b0.rst

Against A0's tables above, the AHB inputs move most: at SS they need their
data 23 ps earlier (353 ps against 330 ps before the edge) and held 24 ps less
(202 ps against 226 ps), and at TT and FF by 7 to 18 ps. Every other figure
moves by at most 10 ps. A top timed against A0's
views must be timed again against B0's.

In B0's views, the FF session's worst functional hold reads +2.3 ps on the
path that sign-off run 6 reads at +1.02 ps (``slice_ctus[6]`` to
``u_regs.done_data[102]/D``), and the SS session's worst hold +25.4 ps, as
sign-off does; the 1.3 ps at FF was not traced.
