Design review
=============

The architecture plan was reviewed before any design work. The reviewers had
no part in the plan and were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. Each finding
was checked against the plan and the kit's files, and the plan was changed as
the table says. Work that changes the architecture later is reviewed in the
same way. R13 records a change to the bin loop made during RTL design. R14 to
R16 came from a second review of the plan, and each was checked on the RTL
with a directed run. That review also raised a reset of only the receiving
side of a toggle crossing, which does not occur, because the receiving flops
have no reset and follow the toggle in reset too. The directed test written
for it found R17.

Three of these fixes are guarded by faults in the sign-off configuration.
Each is planted in a copy of the design, and the named run must then fail.
An aligner that loses a START arriving while it drops a tail fails the
``early_end`` run (R14). A reset synchronizer that clears its flops as soon
as ``rst_n`` falls puts the ports into reset at the first edge instead of
the third, so ``bs_ready`` is low at the second edge after the fall although
the FIFO has room. The ``reset_timing`` run and the ``core_reset`` run with
seed 4 both fail on that (R16). A core that takes the fabric as running
straight from ``ahb_hresetn`` fails the ``toggle_reset`` run (R17).

Bench runs are named by their plusargs. Flow runs are named by their stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a throughput goal of 0.9, a decoder that idles one cycle in ten
       passes. Counting bypass bins four to a cycle across runs gives a
       perfect decoder only 0.75 on a ``sig_flag``, a ``gt1_flag`` and a lone
       sign.
     - high
     - The ideal count takes one cycle for each context-coded or terminating
       bin, ceil(run / ``BYPASS_LANES``) for each bypass run, and only the
       fixed costs of each slice. The goal is 1.0. The workload mixes skipped
       CUs and small transform units with dense regions.
     - ``+test=workload +case=workload`` and its ``bin_rate`` goal
   * - R2
     - The four 64x64 level macros give 8 bits a position for two 32x32
       regions, but a coefficient needs 16 bits. Holding the values of two
       regions in flops would take 32,768 flops.
     - high
     - Coefficients are decoded one 4x4 group at a time. The group's 16 values
       are held in flops and sent just after the group ends, and the level store keeps
       only an 8-bit level class a position for the template.
     - ``+test=stalls +case=dense,skip_chroma,levels,take_back +seed=1``, with magnitudes of 32767 of both
       signs in every position of a group
   * - R3
     - Template members reached the bin loop through a write into a level
       macro and a read back, four cycles after they were decoded, so the
       significance pass ran at 0.67 to 0.85 bins a cycle. A row being written
       was also read in the same cycle.
     - high
     - Members in the current group come from its flops, with the flag just
       decoded forwarded. Members in neighbouring groups are read from both
       row-parity macros into a window of flops while the group before
       decodes, and a group that is itself a neighbour is copied from its
       flops. The bin loop reads no macro.
     - ``+test=workload +case=workload`` for the rate, and
       ``+test=stalls +case=dense,skip_chroma,levels,take_back +seed=1`` for dense 4x4, 8x8 and 32x32
       regions
   * - R4
     - When ``rst_n`` fell shortly before an edge, ``bs_ready`` stayed high
       from a flop with a synchronous reset, and a word went into a core in
       reset. The register file stayed in reset for two edges after
       ``ahb_hresetn`` rose, so the first access was lost with an OKAY
       response.
     - high
     - The output of the core reset synchronizer gates ``bs_ready``,
       ``se_valid`` and ``cg_valid`` directly (replaced by R16). The fabric
       flops reset on ``ahb_hresetn`` itself, which AHB releases in step with
       ``ahb_hclk``.
     - ``+test=core_reset +case=reset,reset +seed=4`` and
       ``+test=fabric_reset +case=reset +seed=5``, each a reset alone in
       mid-traffic followed by an access in the first cycle after it, and
       ``+test=regs +case=reset`` for an access in the first cycle after
       power-on reset
   * - R5
     - A fabric reset cleared the start toggle, so the core saw a change and
       started a slice. A core reset after an odd number of slices cleared the
       done toggle and raised a done interrupt for a slice that never ran.
     - high
     - Each side receives the other's reset state through a synchronizer. While
       either side is in reset, the receiver takes the toggle as seen without
       an event (with R17 for short resets). The core captures the whole
       configuration at each start.
     - the ``+test=core_reset`` and ``+test=fabric_reset`` runs above, which
       check ``irq``, STATUS and that no slice starts. After the fabric reset,
       STATUS is read in every ``ahb_hclk`` cycle up to the end of the next
       slice, and busy must fall in the read in which its end appears
   * - R6
     - Macro clock pins could land on register leaf nets after clock tree
       synthesis. One 128x64 macro on a leaf built for 22 fF makes 72 fF, with
       78 ps of clock slew at TT against the limit of 60 ps and 33 ps more
       delay at SS.
     - high
     - Every macro clock pin is a sink of the register tree with a leaf driver
       of its own, balanced against the flops that feed and capture it.
     - the clock-tree stage, with its report of clock-pin slew, skew and
       insertion delay
   * - R7
     - Groups shorter than a four-cycle set load stalled the decoder to about
       0.6 bins a cycle in skipped areas. A reload could also read a model from
       a bank before its write-back had landed.
     - medium, high for the stale read
     - Partition, mode, transform-tree, scan-region and chroma contexts stay
       resident. Luma coefficient sets are loaded by class into two slots
       as each coding unit starts. An evicted set goes to a write-back
       buffer, and a set that is requested while its write-back is still
       pending loads from that buffer, so no bank read returns a stale
       model.
     - ``+test=stalls +case=dense,skip_chroma,levels,take_back +seed=1``, whose skipped CUs and
       one-coefficient chroma units show a stale model as a mismatch against
       the reference model. Its take_back case has 4x4, 4x8 and 8x8 CUs in
       turn, so the 4x4 set is written, cleaned, evicted and loaded from the
       banks again. ``+test=wide +case=wide,narrow,edge,template,late_take_back``,
       whose late_take_back case evicts the 8x8 set with written quads eight
       times and takes it back from the buffer before the buffer drains
   * - R8
     - ``bs_last`` had no place in the FIFO. A slice whose
       ``end_of_slice_flag`` lay near the end of its last word stalled waiting
       for lookahead bits, and a truncated slice ran on into the next one.
     - medium
     - A flag array of flops beside the FIFO macros holds ``bs_last``. The
       aligner feeds zeros past the last word, and a slice that reads past its
       bits ends with status ``TRUNCATED``.
     - ``+test=slice_ends +case=slice_ends,truncated,past_picture``, with
       slices ending at each class of word position, truncated slices and
       slices that run past the picture
   * - R9
     - Ports were left without a budget in one mode. ``scan_out`` ends on a
       working flop in ``func``, the functional ports drive real paths in
       ``scan_shift`` while ``scan_en`` is free, and a clock gate whose test
       enable is held at 1 leaves its registers untimed.
     - medium
     - Every port has a locked budget in both modes, the scan ports on their
       chain's clock in ``func``. The test enable of every clock gate is
       ``scan_en`` alone.
     - placement timing in CI and ``signoff run --early``, in both modes
   * - R10
     - After uncertainty, setup and derated clock-to-output, the bin loop has
       about 990 ps of library delay, and a plain series of averaging adder,
       LPS range, subtraction, shift and select costs 940 to 1,050 ps in LVT.
     - medium
     - Every cache entry carries the MPS and ``qlps >> 8`` of its averaged
       estimate, computed for both bin values during the update, so the loop
       starts at the LPS range. SLVT is used in the loop where it is needed.
     - placement timing at SS in CI
   * - R11
     - B0 was left with too much to repair. Every macro input needs hold cells
       at FF, a quarter of them near 5 ps, and many nets of small cells pass
       150 ps but fail 110 ps, while the ECO may move only about 1,000 cells.
     - medium
     - A0 is closed with the ordinary repair margins of a production flow,
       which the flow states, and not with the B0 figures, since A0 ships to
       the current rules. Placement keeps whitespace spread across the core,
       and the ECO holds every unchanged cell in place.
     - the B0 ECO run, which reports moved cells and hold-buffer area
   * - R12
     - A 42 um neighbour bank above the two stacked 33.6 um FIFO macros fills
       the 110 um height of the west column, and the south pins were planned
       on horizontal layers.
     - medium
     - The neighbour row starts east of the FIFO column, and the south pins
       use M5 and M7.
     - the floorplan check script in CI
   * - R13
     - The plan's loop read the model cache a cycle ahead at the four contexts
       after N0 and N1 and kept two candidate models, C0 and C1, in
       registers. The four-port read and the candidate registers cost about
       8,000 cells, although ctx(N0) and ctx(N1) come from flops anyway and
       can index the cache in the cycle of the decision.
     - low
     - The cache is read at ctx(N0) and ctx(N1) in the cycle that decides the
       bin, beside the decision, and the bin selects one read into M. The
       model just updated is forwarded where an index equals ctx(S), and it
       reaches the cache a cycle later through a pending register, which
       reads of that cycle take.
     - ``+test=workload +case=workload``, which measures no bubble (40,446
       cycles against 40,447 ideal), and placement timing of the loop in CI
   * - R14
     - A slice can end before its ``bs_last`` word. In a damaged 20-word slice
       a flipped bit makes an ``end_of_slice_flag`` decode as 1 in word 12,
       while words 13 to 20 sit in the FIFO or are still at the stream DMA.
       If the next START took word 13 as its first word, that slice and the
       ones after it would decode out of step until a reset. Valid and
       truncated streams never show it.
     - high
     - None needed in the RTL. The aligner already dropped every word up to
       the ``bs_last`` word after ``engine_stop``, waiting for words not yet
       offered, and held a START that came meanwhile. Neither had been run.
       The specification now states the rule for late tails and for a START
       during the drop. An aligner that never drops, and one that loses that
       START, both passed the earlier twelve runs and fail the new one.
     - ``+test=early_end +case=early_end``: a damaged slice with 8 unread
       words, tails of 1, 2 and 3 words, and tails of 160 and 250 words, which
       the FIFO cannot hold. Where a slice is done with its tail still at the
       source, the source stops until after the next START.
   * - R15
     - The window of the next group would be read from the level store
       before the current group's classes were written. With two groups side
       by side, the left one would then pick contexts from stale classes, in
       every region of several groups. Reading after the write costs cycles
       per group, and forwarding would put the last bypass bins, a class, a
       template sum and the candidate pick into one period.
     - high
     - None needed in the RTL. The coefficient decoder already copies the
       current group's classes from the state into the next window, and the
       store reads only groups whose writes have landed. A class is final
       before the bypass run, and the next group's first sums use members
       that are final at least three flags before the group ends, so no bin
       reaches a template sum. The path from the lane bins through
       ``run_done`` to the candidate registers was added to the timing budget
       and measured in the trial synthesis at +186 ps. Two assertions in the
       RTL check the order.
     - ``+test=wide +case=wide,narrow,edge,template,late_take_back``, whose
       template case has 30 regions of 4 to 64 groups whose edge classes change 155
       contexts against a stale window, with
       one-operation bypass runs, and the assertions ``entry_sums_final`` and
       ``window_read_after_write`` in every run. A window without the copy,
       or read two cycles early, fails this run and most others.
   * - R16
     - ``rst_n`` cleared the reset synchronizer at once, and its output gated
       ``bs_ready``, ``se_valid`` and ``cg_valid``. With ``rst_n`` falling
       300 ps before an edge of a transfer, ``bs_ready`` fell inside the 588 ps
       that the stream DMA's own path takes, so the DMA could count the word
       as sent while the FIFO dropped it, and DMA flops sharing ``bs_ready``
       could disagree. The valid outputs had the same hazard inside 765 ps. The
       path is asynchronous, so timing did not check it, and zero-delay
       simulation passed.
     - high
     - ``rst_sync`` samples both edges of ``rst_n`` with three plain flops.
       The flops that drive the three outputs reset on the second, and the
       logic behind them a cycle later on the third, so no port takes a
       transfer at an edge where the logic behind it is in reset. The
       outputs come straight from flops.
     - ``+test=toggle_reset,reset_timing +case=reset,reset +seed=8``, and every run through
       testbench checks that the three outputs change only at a ``clk`` edge
       and that ``bs_ready`` stays high at the second and third edges after
       ``rst_n`` falls
   * - R17
     - A fabric reset of one ``ahb_hclk`` edge after an odd number of STARTs
       cleared the start toggle, and the core saw the fabric running again
       before the change arrived, so it decoded a slice that nobody requested
       with the held configuration. A core reset of two ``clk`` edges could
       lie between two fabric edges, so the fabric kept the aborted slice
       busy and recorded the cleared done toggle as its end.
     - high
     - Each side sends the other a running flag that falls with its toggle
       and rises 8 core cycles or 2 fabric cycles after its reset, which is
       longer than the toggle's three receiving stages and long enough to be
       seen from the other side.
     - ``+test=toggle_reset,reset_timing +case=reset,reset +seed=8``, with a core reset after
       exactly one START, a fabric reset after one done event, a core reset
       of two edges placed between fabric edges and a fabric reset of one
       edge
