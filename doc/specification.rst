edec specification
==================

``edec`` is the entropy decoder of one decoder core in the 8K broadcast SoC.
It takes slice data from the stream DMA on a 128-bit valid/ready port, decodes
the bins with a binary arithmetic decoder, and turns them into syntax elements
(64-bit words on the ``se_`` port) and 4x4 coefficient groups (256-bit words on
the ``cg_`` port) for the reconstruction block. Firmware parses the slice
header and writes the slice parameters over a 32-bit AHB-Lite slave. The stream
DMA has already removed start codes and emulation-prevention bytes.

The syntax decoded here is the project's own. It is modelled on the coding
tools of AVS3 (quad, binary and extended quad-tree partitions, scan-region
coefficient coding, two-rate probability estimation), but it is not a
conforming AVS3 decoder and no other codec's bitstream decodes with it.

Ports, registers, transfer rules and reset behaviour are specified in "edec
interface".

Decoding process
----------------

Slices and the bitstream
~~~~~~~~~~~~~~~~~~~~~~~~

A picture is ``pic_width`` by ``pic_height`` luma samples, both multiples of 8,
at most 7680 by 4320, with 4:2:0 chroma. It is split into coding tree units
(CTUs) of 64x64 luma samples in raster order. A slice is a run of CTUs in
raster order that starts at the CTU that firmware gives (``ctu_x``,
``ctu_y``) and ends at the first CTU whose ``end_of_slice_flag`` is 1. The
slice type is intra or inter.

Each slice starts on a new 128-bit word, and ``bs_last`` marks its last word.
Bit 127 of a word is its first bit. Once a slice ends, the rest of its data up
to and including the word marked ``bs_last`` is discarded, so the next slice
starts on the word after it. When the decoder needs bits beyond the word
marked ``bs_last``, it reads zeros.

A slice can end several words before its ``bs_last`` word. A damaged slice
does this when a flipped bit makes an ``end_of_slice_flag`` decode as 1 early,
and the rest of its words may still be on their way from the stream DMA. They
are discarded all the same, however late they come. A START that arrives
while they are being discarded begins its slice only after the word marked
``bs_last``, so one damaged slice never shifts the slices after it.

The decoder counts the bits that have entered its 9-bit offset register since
the slice started, the first 9 included (``bits_read``). After each engine
operation (defined below), if ``bits_read`` exceeds 128 times the number of
words in the slice, the slice ends with status ``TRUNCATED``. Words that the
operation completed, and those that follow it before the next bin, are still
sent. If the last CTU of the picture ends with ``end_of_slice_flag`` equal to
0, the slice ends with status ``PAST_PICTURE``, and ``TRUNCATED`` takes
precedence over it. Otherwise it ends with status ``OK``.

Arithmetic decoding engine
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine follows the binary arithmetic decoder of H.264 as described in
"Context adaptive binary arithmetic decoding on transport triggered
architecture", section 4 (the decode step, bypass and terminating bins, and
renormalization by the leading-zero count of section 4.4). Only the
probability estimate and the LPS range differ.

The engine state is a 9-bit ``range`` and a 9-bit ``offset``. At the start of a
slice, ``range`` is 510 and ``offset`` is the first 9 bits of the slice. A
slice whose first 9 bits are 510 or 511 gives words that are not specified,
but it ends, and the next slice is not affected.

A context model holds two estimates of the probability that the bin is 1,
``pa`` and ``pb``, each a 14-bit unsigned fraction of 16384. A context-coded
bin is decoded as follows::

    q      = (pa + pb) >> 1
    mps    = q >> 13
    qlps   = mps ? (16383 - q) : q              # 0 .. 8191
    rlps   = ((((range >> 5) & 15) * (qlps >> 8)) >> 1) + 4
    rmps   = range - rlps
    if offset < rmps:
        bin = mps;     range = rmps
    else:
        bin = 1 - mps; offset = offset - rmps; range = rlps
    while range < 256:                          # done in one step by the leading-zero count
        range = range << 1; offset = (offset << 1) | next_bit()
    if bin: pa = pa + ((16384 - pa) >> 4); pb = pb + ((16384 - pb) >> 7)
    else:   pa = pa - (pa >> 4);           pb = pb - (pb >> 7)

``rlps`` lies between 4 and 236, so a context-coded bin shifts at most 6 bits.
A bypass bin is decoded as::

    offset = (offset << 1) | next_bit()
    if offset >= range: bin = 1; offset = offset - range
    else:               bin = 0

A terminating bin is decoded as::

    range = range - 2
    if offset >= range: bin = 1                 # no renormalization
    else:
        bin = 0
        while range < 256: range = range << 1; offset = (offset << 1) | next_bit()

The matching encoder is the H.264 encoder with a 10-bit ``low`` register and
outstanding bits, using the ``rlps`` above. After a terminating bin of value 1
it flushes as H.264 does: ``low += range - 2``, ``range = 2``, renormalize,
write bit 9 of ``low``, then write ``((low >> 7) & 3) | 1`` as two bits. The
slice is then padded with zeros to a whole word.

Engine operations and the ideal cycle count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bins are either context coded, terminating or bypass. A bypass run is a
maximal sequence of consecutive bypass bins in decoding order. The syntax below
is arranged so that no bypass bin value changes any context index, and no two
bypass runs touch.

An engine operation is one context-coded bin, one terminating bin, or up to
``BYPASS_LANES`` bins of one bypass run. The ideal cycle count of a slice is::

    ideal = CTX_INIT_CYCLES + FILL_CYCLES + DRAIN_CYCLES
          + (context-coded bins) + (terminating bins)
          + sum over bypass runs of ceil(run_length / BYPASS_LANES)

with ``CTX_INIT_CYCLES`` = 64 (256 models written into four banks),
``FILL_CYCLES`` = 4 and ``DRAIN_CYCLES`` = 4. The sum of the ideal counts of
the slices of a workload is the workload's ideal count.

Context models and their initial values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are 256 context models. At the start of each slice every model is set
to ``pa = pb = init``, with ``init`` from the table below. Models do not carry
over between slices.

=========  ======================================================  ===========
index      syntax element and selection                            init
=========  ======================================================  ===========
0-5        ``qt_split_flag``: 0 + nq + 3 * (w == 64 ? 0 : 1)       8192
6-11       ``mt_split_flag``: 6 + ns + 3 * (area >= 1024 ? 0 : 1)  6144
12-13      ``mt_split_type``: 12 + (w == h ? 0 : 1)                8192
14-16      ``mt_split_dir``: 14 + (w > h ? 0 : w == h ? 1 : 2)     8192
17-19      ``skip_flag``: 17 + number of skipped neighbours        6144
20         ``merge_idx`` bin 0                                     6144
21-23      ``pred_mode_flag``: 21 + number of intra neighbours     4096
24         ``mpm_flag``                                            10240
25         ``mpm_idx``                                             8192
26         ``chroma_mode`` bin 0                                   6144
27, 28     ``mvd_gt0`` for x, y                                    10240
29, 30     ``mvd_gt1`` for x, y                                    6144
31         ``cbf_root``                                            10240
32, 33     ``cbf_u``, ``cbf_v``                                    6144
34, 35     ``cbf_y``: 34 for an intra CU, 35 for an inter CU       10240
36-38      ``scan_region_x`` luma, bin i: 36 + min(i, 2)           10240
39-41      ``scan_region_y`` luma, bin i: 39 + min(i, 2)           10240
42-44      ``scan_region_x`` chroma, bin i: 42 + min(i, 2)         10240
45-47      ``scan_region_y`` chroma, bin i: 45 + min(i, 2)         10240
48-63      chroma coefficient set (both chroma components)         see below
64-255     luma coefficient sets 0 to 11, set s at 64 + 16 * s     see below
=========  ======================================================  ===========

In a coefficient set with base ``B``, offsets 0 to 7 are ``sig_flag``
(init 6144), offsets 8 to 11 are ``gt1_flag`` (init 4096) and offsets 12 to 15
are ``gt2_flag`` (init 4096). The luma set of a transform unit is
``s = 6 * inter + size_class``, where ``inter`` is 1 in an inter slice and
``size_class`` is ``min(max(log2w + log2h - 4, 0), 5)`` for the transform
unit's size. The set of every luma transform unit of a CU is therefore known as
soon as the CU's size is, before any of its mode syntax.

Neighbours. The above neighbour of a block at luma position (x, y) is the
coding unit that covers (x, y - 1), and the left neighbour the one that covers
(x - 1, y). A neighbour is available when it lies inside the picture and in a
CTU that belongs to the current slice, that is, a CTU whose raster address is
at least the slice's first CTU address. ``nq`` counts the available
neighbours whose quad-tree depth exceeds the block's. ``ns`` counts the
available neighbours whose area (``log2w + log2h``) is smaller than the
block's. Skipped and intra neighbours count only when available.

Partitioning
~~~~~~~~~~~~

Each CTU is parsed as ``coding_tree(x0, y0, 64, 64, qtd = 0, mtd = 0)`` and is
followed by ``end_of_slice_flag`` (terminating bin). Sizes are luma samples.
The children of a split are parsed in the order listed::

    coding_tree(x, y, w, h, qtd, mtd):
        if x >= pic_width or y >= pic_height: return          # nothing sent
        if x + w > pic_width or y + h > pic_height:           # always square here
            quad split without a bin
        qt = 0
        if mtd == 0 and w > 8: qt = qt_split_flag
        if qt: four quadrants, order top-left, top-right, bottom-left, bottom-right,
               each with qtd + 1 and mtd = 0
        else:
            bt_h  = h >= 8;             bt_v  = w >= 8
            eqt_h = h >= 16 and w >= 8; eqt_v = w >= 16 and h >= 8
            mt = 0
            if mtd < 3 and (bt_h or bt_v): mt = mt_split_flag
            if mt:
                type = (bt_h or bt_v) and (eqt_h or eqt_v) ? mt_split_type
                       : (eqt_h or eqt_v) ? 1 : 0            # 1 = extended quad tree
                allowed_h, allowed_v = type ? (eqt_h, eqt_v) : (bt_h, bt_v)
                dir = allowed_h and allowed_v ? mt_split_dir : allowed_v  # 1 = vertical
                children with qtd and mtd + 1 (below)
            else:
                coding_unit(x, y, w, h)

Binary splits halve the block: horizontally into (x, y, w, h/2) and
(x, y + h/2, w, h/2), vertically into (x, y, w/2, h) and (x + w/2, y, w/2, h).
An extended quad-tree split makes four parts. Horizontally they are
(x, y, w, h/4), (x, y + h/4, w/2, h/2), (x + w/2, y + h/4, w/2, h/2) and
(x, y + 3h/4, w, h/4). Vertically they are (x, y, w/4, h), (x + w/4, y, w/2, h/2),
(x + w/4, y + h/2, w/2, h/2) and (x + 3w/4, y, w/4, h). Coding units are 4x4 to
64x64.

Coding unit
~~~~~~~~~~~

::

    coding_unit(x, y, w, h):
        skip = slice is inter ? skip_flag : 0
        if skip:
            merge_idx                           # bin 0 context 20, then bypass TU3
            send CU word; return
        intra = slice is inter ? pred_mode_flag : 1
        chroma = w >= 8 and h >= 8              # smaller CUs carry no chroma residual
        if intra:
            mpm_flag
            if mpm_flag: mpm_idx else rem_mode  # rem_mode: 5 bypass bins, first bin is the MSB
            chroma_mode                         # bin 0 context 26, then bypass TU3
            cbf_root = 1
            if chroma: cbf_u; cbf_v
        else:
            mvd(x component); mvd(y component)
            send MVD word
            cbf_root
            if cbf_root and chroma: cbf_u; cbf_v
        send CU word
        if cbf_root:
            for each luma transform unit:       # the CU cut into min(w, 32) x min(h, 32) tiles, raster order
                cbf_y
                if cbf_y: residual(luma, tile)
            if cbf_u: residual(Cb, x/2, y/2, w/2, h/2)
            if cbf_v: residual(Cr, x/2, y/2, w/2, h/2)

    mvd(c):
        gt0 = mvd_gt0[c]
        if gt0:
            gt1 = mvd_gt1[c]
            magnitude = gt1 ? 2 + EG1 : 1       # EG1 and the sign are bypass bins
            sign                                # 1 = negative

``merge_idx`` and ``chroma_mode`` are truncated unary with a maximum of 4:
bin 0 is context coded, and if it is 1 up to three bypass bins follow, stopping
after the first 0. The value is the number of 1 bins.

Exp-Golomb codes of order k (EGk) are read as::

    v = 0; ones = 0
    while ones < 15 and bypass() == 1: v += 1 << k; k += 1; ones += 1
    for i in k-1 down to 0: v += bypass() << i

A prefix of 15 ones is not followed by a terminating 0. Values are kept
modulo 2^16, and an encoder never writes a magnitude above 32767.

Residual coding
~~~~~~~~~~~~~~~

A transform unit of ``tw`` by ``th`` samples (4 to 32 each) is cut into 4x4
groups. Its scan region is the rectangle of groups from (0, 0) to
(``srgx``, ``srgy``). Every position inside the region gets a significance
flag, and every position outside it is zero::

    residual(c, x, y, tw, th):
        srgx = tw > 4 ? scan_region_x : 0       # truncated unary, maximum tw/4 - 1
        srgy = th > 4 ? scan_region_y : 0       # bin i of either uses context base + min(i, 2)
        send TU word
        for each group g of the region in reverse diagonal order:
            for each position p of g in reverse diagonal order:
                sig = sig_flag
                if sig: gt1 = gt1_flag
                if gt1: gt2 = gt2_flag
            for each p in reverse order with gt2: remainder = EG0
            for each p in reverse order with sig: sign
            send CG word

The diagonal order of a rectangle of ``W`` by ``H`` cells lists, for
``d = 0, 1, ...``, the cells with ``x + y = d`` from the largest ``y`` to the
smallest. Reverse diagonal order is that list backwards. Groups use it over the
region's groups and positions over the 16 cells of the group. The magnitude of
a coefficient is 0 without ``sig``, 1 without ``gt1``, 2 without ``gt2`` and
``3 + remainder`` otherwise, and a sign bin of 1 makes it negative.

Coefficient contexts use a template of five positions: (x + 1, y), (x + 2, y),
(x, y + 1), (x, y + 2) and (x + 1, y + 1), in transform-unit coordinates. Each
contributes its class ``min(magnitude, 3)`` as far as it is known, and 0 when
it lies outside the region. Every template position inside the region has been
decoded before the position that uses it. With ``t1`` the sum of the classes,
``t2`` the number of classes of at least 2 and ``t3`` the number of classes
equal to 3::

    sig_flag:  B + 4 * (g == (0, 0)) + min(t1, 3)
    gt1_flag:  B + 8 + min(t2, 3)
    gt2_flag:  B + 12 + min(t3, 3)

Output words
~~~~~~~~~~~~

The ``se_`` port carries one 64-bit word per syntax group, with the type in
bits 63 to 60 and unused bits at 0:

==========  ===============  =====================================================
type        name             fields (bit ranges)
==========  ===============  =====================================================
1           CTU              ctu_x [59:53], ctu_y [52:46]
2           CU               x/4 [59:49], y/4 [48:38], log2w [37:35], log2h [34:32],
                             skip [31], intra [30], merge_idx [29:27], mpm_flag [26],
                             mpm_idx [25], rem_mode [24:20], chroma_mode [19:17],
                             cbf_root [16], cbf_u [15], cbf_v [14], qtd [13:12],
                             mtd [11:10]
3           MVD              mvd_x [59:44], mvd_y [43:28], two's complement
4           TU               component [59:58] (0 Y, 1 Cb, 2 Cr), x/4 [57:47],
                             y/4 [46:36] in that component's samples, log2w [35:33],
                             log2h [32:30], srgx [29:27], srgy [26:24]
5           SLICE_END        status [59:58] (0 OK, 1 TRUNCATED, 2 PAST_PICTURE),
                             CTUs started in the slice [57:42]
==========  ===============  =====================================================

A CTU word is sent when its CTU starts. The MVD word of an inter CU is sent
before its CU word. Inferred values (intra, cbf_root) are sent as inferred,
and other fields that the CU does not code are 0. The ``cg_`` port carries one
256-bit word per group of the region, in the order decoded, with the
coefficient at (x, y) of the group in bits ``16 * (4 * y + x) + 15`` down to
``16 * (4 * y + x)`` as a 16-bit two's complement number. Each port keeps its
own order, and the order between the two ports is free. The reconstruction
block matches them by counting, since a TU word gives the number of groups
that follow on ``cg_``.

Units and pipeline
------------------

A bitstream word from the stream DMA goes through an input register into the
bitstream FIFO. The aligner takes words from the head of the FIFO and hands the
arithmetic decoder one byte a cycle. The syntax sequencer gives every bin its
meaning and its context, residuals included, and the coefficient decoder
supplies the template windows and parses the bypass runs. Finished words leave
through the output stage, which drives the ``se_`` and ``cg_`` ports from
flops.

===================  ===============  =====================================================
unit                 module           job
===================  ===============  =====================================================
bitstream buffer     ``bs_fifo``      input register, 128-word FIFO in two macros,
                                      ``bs_last`` flags
aligner              ``bs_align``     two-word window in flops, byte pointer, one
                                      registered byte a cycle to the decoder
arithmetic decoder   ``bin_dec``      range and a 32-bit window of offset and lookahead,
                                      one context-coded or terminating bin or
                                      ``BYPASS_LANES`` bypass bins a cycle
context store        ``ctx_store``    context banks, model cache, initialisation at slice
                                      start, luma set loads and write-back
syntax sequencer     ``syntax_seq``   CTU loop, partitions, CU, transform-tree and
                                      residual syntax, context selection, ``se_`` words
coefficient decoder  ``coef_dec``     template windows, bypass run parser, group ends to
                                      the level store and the group emitter
level store          ``level_store``  level classes of decoded groups for two regions,
                                      template window reads
neighbour store      ``nbr_store``    above-neighbour row, neighbour arrays of the CTU
                                      and their prefetch
group emitter        ``cg_emit``      classes, remainders and signs of the current
                                      group, one ``cg_`` word per group
output stage         ``out_stage``    two-entry buffers of the ``se_`` and ``cg_`` ports
register file        ``ahb_regs``     AHB-Lite slave, configuration, status, interrupt,
                                      counters and the crossings into the core
===================  ===============  =====================================================

The bin loop
~~~~~~~~~~~~

The decoder settles one context-coded bin in every cycle with no bubble between
bins, so the decision of a bin and the choice of the model for the next one
must fit one period. We follow the scheme that "Context adaptive binary
arithmetic decoding on transport triggered architecture" describes in section
4.4. Both models that the next bin may use are fetched beside the decision, the
bin only selects between them, and renormalization uses the leading-zero count
in one step.

The sequencer holds its current state S in flops, and also both possible next
states N0 = f(S, 0) and N1 = f(S, 1). Every state carries its context index,
which makes ctx(N0) and ctx(N1) flop outputs. For a bypass operation N0 and N1
are both the state after the whole run. The decoder holds the model M of the
current bin, whose context is ctx(S). In the cycle that decides bin b:

* The context store reads the model cache at ctx(N0) and ctx(N1) on two read
  ports, and M takes the read that b selects. Where ctx(N0) or ctx(N1) equals
  ctx(S), the model just updated for that bin value is forwarded in place of
  the read.
* The sequencer computes f(N0, 0), f(N0, 1), f(N1, 0) and f(N1, 1) from its
  flops. S takes Nb, and N0 and N1 take the pair that b selects.
* The updated model of ctx(S) goes into a pending register. It is written into
  the cache in the next cycle, and reads in that cycle take the pending value
  where their index matches.

Because the cache is read at indices that come from flops, the read settles
beside the decision, and the late bin only drives 2:1 selects in front of
flops. Writing the update a cycle late keeps the bin away from the data inputs
of the 96 cache entries. Because no bypass bin changes a context index, the
contexts after a bypass run are known before the run is decoded. While a run
goes on, M is read at ctx(N0), the state after the run.

When an operation cannot execute, nothing moves, and M is read again at ctx(S),
so that a model updated or loaded in the meantime is seen. A model read while
its luma set is not in the cache is marked invalid, and an operation whose
model is invalid waits.

What is left inside the loop is the LPS range, the comparison with the offset,
the shift by the leading-zero count and the selects. Every cache entry, and M,
carries a summary of the averaged estimate q beside ``pa`` and ``pb``, namely
its MPS and ``qlps >> 8``, which is all that the LPS range needs. The summary
is computed when a model enters the cache, outside the loop. For the model just
updated it is computed for both bin values beside the decision, together with
both updates of ``pa`` and ``pb``, and the bin selects one. The decoder finds
``offset >= rmps`` as ``2 * (offset - range + 4) + p >= 0``, where ``p`` is
the product ``((range >> 5) & 15) * (qlps >> 8)``, in one carry-save sum with
the product, so the decision does not wait for ``rlps``. The window, range and
fill count after the operation are prepared for every possible outcome, and
the decision only selects one.

The two sides meet at these signals, all on ``clk``:

=======================  ==================  =====  ==============================================
signal                   width               from   meaning
=======================  ==================  =====  ==============================================
``seq_op``               engine_op_t         seq    operation at S, ``OP_NONE`` when idle or
                                                    waiting
``seq_ready``            1                   seq    the sequencer can take the result now (room
                                                    for the words that the operation may
                                                    complete), from flops only
``seq_ctx_cur``          8                   seq    ctx(S)
``seq_ctx_next``         2 x 8               seq    ctx(N0), ctx(N1), from flops
``seq_bypass_take``      4                   seq    bins of this cycle's run taken, 1 to
                                                    ``BYPASS_LANES``, from
                                                    ``engine_bypass_bins`` and flops
``luma_set_valid``       1                   seq    a luma set has been named in this slice
``luma_set``             4                   seq    the set of the latest coding unit that can
                                                    carry luma coefficients, 0 to 11
``engine_start``         1                   seq    pulse, a slice starts
``engine_stop``          1                   seq    pulse, the slice has ended and its remaining
                                                    words up to the one with ``bs_last`` are
                                                    dropped
``engine_ready``         1                   dec    slice active, contexts initialised, enough
                                                    bits, and M valid for ``OP_CTX``, from flops
                                                    only
``engine_fire``          1                   dec    the operation executes in this cycle
                                                    (``seq_op`` is not ``OP_NONE``, and both
                                                    ready signals are high)
``engine_bin``           1                   dec    bin of an ``OP_CTX`` or ``OP_TERM``, late in
                                                    the cycle
``engine_bypass_bins``   ``BYPASS_LANES``    dec    the next bypass bins, lane 0 first, each as if
                                                    every earlier lane were used
``engine_truncated``     1                   dec    with ``engine_fire``, ``bits_read`` now
                                                    exceeds the bits of the slice
=======================  ==================  =====  ==============================================

After ``engine_truncated`` the sequencer sends the words that the operation
completed and then ends the slice with status ``TRUNCATED``.

The sequencer waits only for room at its outputs. The neighbour row and the
template windows need no handshake, because their reads finish within a fixed
number of cycles that the shortest CTU and the shortest group always cover
(sections "Neighbour data" and "Coefficients and the level store").

Model cache
~~~~~~~~~~~

The cache holds in flops every model that the loop may read in a cycle. Models
0 to 63 are resident for the whole slice. They are the partition, mode,
transform-tree and scan-region contexts and the chroma coefficient set, whose
runs of bins are too short to pay for a load. Two slots of 16 models each hold
one luma coefficient set.

The sequencer names a luma set on ``luma_set`` when a coding unit that can
carry luma coefficients starts. In an intra slice that is at the CU's entry,
and in an inter slice it is once the CU's ``skip_flag`` is 0, so that skipped
CUs load no set. The set is ``s = 6 * inter + size_class`` of the CU's
transform units, which all have one size class. When neither slot holds the
set, the decoder loads it into an empty slot, or else into the slot named least
recently.

A set lies in four consecutive words of every bank, and one word address across
the four banks holds a quad of four consecutive models. A load starts in the
first cycle in which the set is requested and the cache can take it. It reads
its first quad in that cycle and one quad in each of the next three cycles, in
the order 1, 0, 2, 3. Quad 1 goes first because it holds the significance
contexts of group (0, 0), which a one-group region reads first. Each quad can
be read in the cycle in which its bank data arrives, because that data is
forwarded to the read ports while it is written into the slot. For example, the
set of a 32x32 transform unit in an intra slice is set 5, models 144 to 159, at
addresses 36 to 39 of each bank, and its first quad is models 148 to 151 at
address 37.

A slot keeps a flag for each quad that has been written since it was loaded
or last cleaned. Whenever the banks are free, they take the flagged quads of
the slot named least recently, one quad a cycle, and clear their flags. No bin
of the current coding unit updates that slot, so its quads stay clean once
written. An update that lands in the cycle of the write flags its quad again.

When a load evicts a set that still has flagged quads, each quad of the slot
is copied into the write-back buffer at the edge at which the same quad of the
new set arrives, after the last update of the old set has landed. The buffer
writes the flagged quads to the banks, one a cycle, in cycles in which no
initialisation or load uses them and once the last quad has been copied, ahead
of any cleaning. It drains in 0 to 4 cycles. A clean set is dropped without a
bank write and leaves the buffer as it is.

A set that is requested while the buffer still holds flagged quads of it loads
from the buffer instead of from the banks. Each quad is read from the buffer
in the cycle in which it reaches the slot, as the evicted set's quad takes its
place there, so the two sets trade places. The buffer's flagged quads become
the slot's written quads, so no bank read returns a stale model and each set
has one copy to write back. A model of the evicted set that is read in the
cycle of the eviction is marked invalid, so M never holds a model that the
cache no longer updates.

A load waits while ctx(S) lies in the set that it would evict, and a load
whose victim has flagged quads waits while the buffer holds flagged quads of
another set. The second wait cannot happen in a slice. A set gains flags only
from the bins of a coding unit with a luma residual, and such a unit decodes
at least 16 significance bins after it names its set. Before it, at most one
other set has flags, at most four quads, in the buffer or in the other slot.
In those 16 cycles the banks finish a load still issuing (at most 3 cycles),
the unit's own load (4), the cycle of the last copy (1) and the drain or
cleaning of those four quads (4). So when the unit ends, only its own set has
flags, and until the next such unit no victim can find the buffer holding
another set.

At ``engine_start`` the resident models take their initial values in the cache,
both slots and the write-back buffer are emptied, and the banks are written
with initial values, one word per bank a cycle for 64 cycles. Models never
carry over from one slice to the next.

Bit supply and bypass lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder keeps ``range`` and a window of 32 bits whose top 9 bits are
``offset`` and whose other 23 bits are lookahead, with a count of the bits
filled. An operation executes only when at least 8 lookahead bits are filled. A
context-coded bin consumes at most 6 bits, because ``rlps`` is at least 4. A
terminating bin consumes at most 1 and a bypass operation at most
``BYPASS_LANES``, and 8 bits cover every operation for up to 8 lanes. The
window is shifted by the whole amount in one step.

The aligner hands the decoder one registered byte a cycle, and the decoder ORs
it into the window at the fill level whenever at most 24 bits are filled.
Because the fill level comes from a flop, placing the byte does not wait for
the decision. A byte a cycle is more than any operation consumes, and the
window stays full through a run of bins.

The aligner keeps two words of the slice in its own flops, with a byte pointer
into the first. It takes a word from the head of the FIFO whenever it has room
for it, so a whole word is buffered ahead of the pointer. Past the word marked
``bs_last`` it feeds zero bytes, marked as lying past the slice, so the
lookahead never waits for a word that will not come. The decoder counts the
bits of its window that belong to the slice, and an operation that brings a bit
from past the slice into ``offset`` raises ``engine_truncated``, which is the
truncation rule of the decoding process. After ``engine_stop`` the aligner
drops its window and the words up to and including the one with ``bs_last``,
and the next slice starts on the word after it. When the ``bs_last`` word has
already entered the window, nothing more is dropped. Otherwise the aligner
pops the FIFO head until it has popped the ``bs_last`` word, waiting for words
that have not arrived yet. An ``engine_start`` in that time is kept pending, so
the context initialisation of the new slice runs while the old tail drains,
and the aligner starts the new slice with the next word. The decoder simply
waits for its first bytes.

A bypass operation decodes up to ``BYPASS_LANES`` bins in one cycle on the same
window. Lane i does one bypass step on the offset that lane i - 1 leaves, which
gives ``engine_bypass_bins``. The lanes compare the shifted offset with
multiples of ``range``, and no lane waits for the subtraction of the lane
before. The run parser in the coefficient decoder decides how many of these
bins the run takes in the cycle (``seq_bypass_take``), and the window moves on
by that many. It steps its control from flops for every pattern of lane bins,
so the bins only select, and it builds the values one cycle behind the
operation. The bypass runs are the suffixes of ``merge_idx`` and
``chroma_mode``, ``rem_mode``, the magnitude and sign of an mvd component, and
the remainders and signs of a group.

``BYPASS_LANES`` is 2. The plan had 4 and accepted 2 to 8, and a trial
synthesis of the whole RTL at 2, 3, 4 and 5 lanes gave the fewest cells and
the shortest bypass path at 2 (run record "Bypass lanes from trial
synthesis").

Coefficients and the level store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer decodes a residual like the rest of the syntax, the scan region
first and then one 4x4 group at a time in reverse diagonal order. Inside a
group, ``sig_flag``, ``gt1_flag`` and ``gt2_flag`` are context coded in reverse
scan, and the remainders and signs follow as one bypass run. The state carries
the class of each position of the group. The group emitter captures these
classes when the group ends, takes the remainders and signs from the run
parser, and sends the 16 values as one ``cg_`` word two cycles after the group
ends, because the parser delivers its last values a cycle late. Full 16-bit
values exist only there.

A template member inside the current group comes from the classes in the state.
The template sums of a position are worked out while the position before it
decodes, and the class of the position just decoded is added where it is a
member, which happens only for the second and the last position in scan order.
Members in the groups to the right and below come from a template window in
flops, so the loop never reads a macro. The window of a group holds columns 0
and 1 of the group to its right, rows 0 and 1 of the group below it, and
position (0, 0) of the group below and to the right.

When a group ends, the classes of its 16 positions are written to the store in
the next two cycles, rows 0 and 1 and then rows 2 and 3. Each cycle writes one
word into each row-parity macro, with a write mask over the group's four bytes.
When a group starts, the level store reads the window of the group after it in
the third to sixth cycles, which is after the writes of the group before have
landed. That takes at most four reads from the even-row macro and three from
the odd-row macro, and the window is complete in the eighth cycle, while every
group lasts at least 16 cycles, since each of its positions has a ``sig_flag``.

Note that the group that is decoding can itself be a neighbour of the group
after it, and its classes are not final when the window is read. Its part of
the window is therefore copied from the state as the next group starts. This
happens whenever the next group lies directly left of or directly above the
current one, for example for the second group of every region of more than one
group, and for group (0, 0) after (0, 1).

The copy never waits for the group's bypass run. A class is
``min(magnitude, 3)``, so it is final once the position's last context-coded
flag is decoded, and remainders and signs never change it. The first two positions of the next
group are worked out ahead, while the current group still decodes, and their
templates reach the current group only at columns 0 and 1 of rows 2 and 3 (next
group to the left) or column 3 of rows 0 and 1 (next group above). In reverse
scan those positions are final at least three flags before the group's last
one, and the sum of the first position is registered a cycle behind
(``next_first_t1``). So no path runs from a bin of the current cycle through a
class and a template sum into the next group's context. The bench asserts both
orderings in the RTL: a window read never meets a group write
(``window_read_after_write``), and a group entered from a group end carries the
sums and the first context of the window as it stands at its start
(``entry_sums_final``).

Each transform unit uses the other region from the one before, so the first
groups of a transform unit never meet the last writes of the previous one. The
context index logic reads every position outside the current scan region as
class 0 whatever the store holds, and every position inside it that a template
reaches is decoded in the current transform unit before it is used. A region is
therefore never cleared.

Neighbour data
~~~~~~~~~~~~~~

The contexts of ``qt_split_flag``, ``mt_split_flag``, ``skip_flag`` and
``pred_mode_flag`` depend on the CUs above and to the left. For the CTU being
decoded, the neighbour store keeps three arrays of 16 entries in flops, one
entry for every 4 luma samples:

* the above array, for each column the last CU that covered it, which starts as
  the bottom row of the CTU above,
* the left array, for each row the last CU that covered it, which starts as the
  right column of the CTU to the left,
* the next-above array, read ahead for the next CTU.

When the sequencer enters a CU, the CU's entry is written into the above array
over its columns and into the left array over its rows, and its ``skip_flag``
and ``pred_mode_flag`` are written in as they are decoded. Every partition of
the decoding process decodes the CUs above and to the left of a block before
the block, so the two arrays hold the above and left neighbours of the next CU.
The one CU that the arrays may still lack is the current one, and the
sequencer's step takes it from the state where it is a neighbour. A neighbour's
entry therefore reaches context selection in the cycle after the split decision
that locates the CU, within the limit of four cycles.

Availability travels in the entries. Every array is cleared at the start of a
slice and the left array at the start of each CTU row, and entries read back
from the neighbour row are available. The row is read only for a CTU whose CTU
above belongs to the slice, and otherwise the next-above array stays clear.

When a CTU starts, its above array takes the next-above array, and the above
array of the CTU before, which is that CTU's bottom row, moves into a
write-back buffer of 16 entries. The left array keeps the right column of the
CTU before, unless a new row starts. The banks then work for four cycles. The
next-above array for the CTU after the one starting is read in the first two,
eight entries a cycle, and the write-back buffer is written in the next two.
They never address the same entry, because they belong to CTUs two apart. The
next-above array is complete from the fourth cycle of the CTU. The step that
enters the next CTU is worked out one operation ahead, and in the shortest CTU,
a skipped 64x64 CU of five operations, that is in the fourth cycle, so it finds
the array ready.

In a picture one CTU wide the next CTU lies directly below and needs the bottom
row that the current CTU is still building, so there the above array keeps its
contents. In a picture two CTUs wide the next-above array takes the bottom row
of the CTU that has just ended, which lies above the CTU after the one
starting. Neither picture uses the banks.

Output stage
~~~~~~~~~~~~

Each output port has a two-entry buffer in flops, 2 x 64 bits for ``se_`` and 2
x 256 bits for ``cg_``. Valid and data come from the head entry, and the spare
entry takes a word pushed while the head waits. The ready input arrives 765 ps
into the period, so it only reaches the enables of the clock gates of the two
entries, and no data select depends on it. The room flags ``se_room`` and
``cg_room`` are the registered state of the spare entries, so a word pushed
while room is high always finds a place.

The sequencer keeps its own queue of two ``se_`` words and hands one on in
every cycle in which ``se_room`` is high. A group ends only when ``cg_room`` is
high and the group emitter has no word in flight. The sequencer holds
``seq_ready`` low while the room it needs is missing.

Memories
--------

==========  ======================  ============  ==============  ========================
instances   macro                   size (um)     wrapper         use
==========  ======================  ============  ==============  ========================
4           fakeram7_64x28          14.63 x 6.0   ``ctx_ram``     context banks C0 to C3
4           fakeregfile_64x64       8.36 x 28.0   ``level_ram``   level store L0 to L3
8           fakeram7_256x32         8.36 x 42.0   ``nbr_ram``     neighbour row N0 to N7
2           fakeregfile_128x64      8.36 x 33.6   ``fifo_ram``    bitstream FIFO F0, F1
==========  ======================  ============  ==============  ========================

The 18 macros cover 4,658 um2. Read data is valid in the cycle after an enabled
read. The kit has no simulation model that matches these macros' ports, so the
project writes its own behind each wrapper. Their Liberty is typical only, so
they are timed with a 10% derate, and every figure that rests on them is an
estimate.

Context banks
~~~~~~~~~~~~~

Model i lies in bank i mod 4 at address i div 4. The word holds ``pa`` in bits
27 to 14 and ``pb`` in bits 13 to 0. Words 16 to 63 hold the twelve luma sets,
set s at words 16 + 4s to 19 + 4s in every bank. Words 0 to 15 belong to the
resident models, which stay in the cache for the whole slice, so the decoder
never reads them.

Level store
~~~~~~~~~~~

=======  ========  ==========
macro    region    rows
=======  ========  ==========
L0       0         even
L1       0         odd
L2       1         even
L3       1         odd
=======  ========  ==========

Position (x, y) of a transform unit, in the region that the transform unit
uses, lies in the macro for the parity of y at address 4 * (y div 2) + x div 8,
in bits 8 * (x mod 8) + 7 down to 8 * (x mod 8). The byte holds the class
min(magnitude, 3) in bits 1 and 0, and its other bits are 0. A row of 32
positions fills four words, so one row parity of a 32x32 region fills the 64
words. For example, position (13, 6) in region 1 is in L2 at address 13, bits
47 to 40.

Neighbour row
~~~~~~~~~~~~~

Entry x (0 to 1919) describes the CU that covers luma columns 4x to 4x + 3 in
the bottom sample row of the last CTU decoded in those columns. It lies in bank
N(x mod 8) at address x div 8, so one access to all eight banks covers eight
consecutive entries, or 32 luma columns. Luma column 1000, for example, is
entry 250, in N2 at address 31.

=======  =======================================
bits     field
=======  =======================================
1:0      ``qtd`` of the CU
5:2      log2w + log2h of the CU
6        skip
7        intra
31:8     0
=======  =======================================

Bitstream FIFO
~~~~~~~~~~~~~~

F0 holds bits 127 to 64 of a word and F1 bits 63 to 0, at the same address.
The ``bs_last`` flags are kept in an array of 128 flops beside the macros,
which have no room for them. The write mask is all ones. Reads are issued
ahead into a head queue of two words in flops, which hides the macros' read
latency, so ``fifo_valid``, ``fifo_data`` and ``fifo_last`` come from flops and
a word can leave every cycle. An entry is never read in the cycle in which it
is written. A word accepted in cycle c at an empty FIFO is written in cycle
c + 1 and read in cycle c + 2, and it is at the head from cycle c + 4, because
the macro's data arrives in the cycle after the read.

``bs_ready`` comes from a registered flag. It leaves room for the word in the
input register, the word accepted in the same cycle and one more accepted in
the cycle in which the flag is seen, and it does not count reads of the same
cycle.

Clocks, resets and crossings
----------------------------

==============  ===========================  ===============================  ============
clock           port                         period                           mode
==============  ===========================  ===============================  ============
``core_clk``    ``clk``                      1.176 ns (850 MHz)               func
``fabric_clk``  ``ahb_hclk``                 2.5 ns (400 MHz), asynchronous   func
``scan_clk``    ``clk`` and ``ahb_hclk``     10 ns (100 MHz)                  scan_shift
==============  ===========================  ===============================  ============

The core reset ``rst_n`` is asynchronous at the pin, and module ``rst_sync``
samples both of its edges with three flops on ``clk``. The second flop drives
``rst_port_n`` to the flops behind ``bs_ready``, ``se_valid`` and ``cg_valid``,
and the third drives ``rst_core_n`` to every other core flop a cycle later.
Every core flop resets synchronously. No flop of the block sees ``rst_n``
before the synchronizer, so the three handshake outputs change only just after
a rising edge of ``clk``, and the stream DMA and the reconstruction block,
which may still be running, see ordinary synchronous outputs.

The port flags enter reset a cycle ahead of the logic behind them, so a word
taken at their last edge still reaches a running FIFO or leaves a running
output buffer, and it is then lost with the rest of the core's state. They also
leave reset a cycle ahead, so the first transfer after a reset meets running
logic. For example, when ``rst_n`` falls 300 ps before an edge E1 while a word
is offered and ``bs_ready`` is high, the word is taken at E1 as at any edge.
``rst_port_n`` falls after E2, ``bs_ready`` falls after E3, and the FIFO is
cleared at E4. A late resolution of the first flop moves each step one edge
later. The fabric flops reset synchronously on ``ahb_hresetn`` itself, which
AHB releases in step with ``ahb_hclk``, so the register file takes an access in
the first cycle after its reset. What a reset of one domain alone does is given
in "edec interface", section "Resets".

The crossings are these, with ``sync_2ff`` on every synchronized bit:

===============================  ============  =============================================
signals                          direction     scheme
===============================  ============  =============================================
PIC_SIZE and SLICE               into core     held from the START that takes them until the
                                               next one, captured by the core at each start
start toggle                     into core     synchronized toggle, one change per START
end status, CTU count, counters  into fabric   held until the next slice starts, taken by
                                               the fabric on each change of the done toggle
done toggle                      into fabric   synchronized toggle, one change per slice
core active                      into fabric   synchronized level, keeps STATUS busy while
                                               a slice decodes
core running flag                into fabric   synchronized level, STATUS bit 1
fabric running flag              into core     synchronized level
===============================  ============  =============================================

The receiver's synchronizer and its last-seen flop have no reset and follow the
toggle in every cycle, so a reset of the receiver alone leaves them equal and
raises no event. A change raises an event only while both sides are running.
A reset of the sender clears its toggle, which the receiver must not take as
an event. Each side therefore sends a running flag, which falls at the edge that
clears its toggle and rises a fixed number of cycles after its reset ends. The
receiver takes the flag through two stages and the toggle through three, so it
sees the flag fall first. The flag rises late enough that the cleared toggle
has arrived before it, and that even a reset of one edge is seen on the other
side. Without this, a core reset of two edges could fall between two fabric
edges, and the fabric would keep the aborted slice busy and record the cleared
done toggle as its end.

=======  ================================  ================================================
side     flag rises after its reset ends   longer than
=======  ================================  ================================================
core     8 core cycles (9.4 ns)            three fabric stages of the done toggle (7.5 ns)
fabric   2 fabric cycles (5 ns)            three core stages of the start toggle (3.5 ns)
=======  ================================  ================================================

The fabric flag must not rise later than this. A START written in the first
cycle after a fabric reset changes the start toggle at the edge at which the
flag rises, and the core sees the flag first only because it takes one stage
fewer.

Each side also takes the other's toggle only while its own flag is up. The
core waits five core cycles more before it takes a start toggle, because the
fabric can take a START in the three fabric cycles before it sees the core's
flag fall, and it drops that START when the flag falls. Such a toggle arrives
at the core by the eleventh core cycle after the reset began, while the core
takes start toggles from the thirteenth (a reset of one edge, as a late
synchronizer can make of two). The first START that the fabric can take after
the flag rises arrives seven core cycles after the rise at the earliest, two
cycles after the core starts to take them. For example, a core reset of three
edges with a START whose data phase ends 1.3 ns after ``rst_n`` rises gives a
toggle that the core drops, and STATUS reads idle.

A fabric reset just after a START must not make the core drop that START,
because the register file cannot tell afterwards whether the core took it.
The fabric therefore remembers each START for eight fabric cycles in flops
that the fabric reset does not clear. A fabric reset within those cycles
clears neither the start toggle nor the fabric's flag, so the START reaches
the core. Both are cleared at the first reset edge after the eight cycles,
when the toggle has long arrived. After a fabric reset STATUS reads busy while
a START is remembered, while the core is active or while a done toggle is in
flight. The core's activity flag shows the slice in the fabric at most six
fabric cycles after its START, with both synchronizers late, so busy reads 1
until that slice ends, and its end is not recorded. A core reset clears the
remembered STARTs, since the core drops them all. In a four-state simulation
the start toggle is known once ``ahb_hresetn`` has been low at an
``ahb_hclk`` edge from the sixth after ``rst_n`` falls.

The ``ahb_hclk`` period must be more than 1.5 and less than 8/3 core periods
(1.76 to 3.14 ns with ``clk`` at 850 MHz), so that both rows of the table hold,
and so that the core's extra five cycles fall after every stale start toggle
and before the first new one. The ideal count of section "Throughput" holds at
850 and 400 MHz.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` to
one period of the receiving clock, with the hold check removed. One period is
safe because the synchronized toggle reaches the receiver at least a full
receiving period after the held data was launched. The path from ``rst_n`` to
the first flop of the reset synchronizer has no clock, and it is bounded to one
core period in the same way.

Test
----

The block has full scan with 16 chains. Chains 0 to 14 are on ``clk`` and
chain 15 is on ``ahb_hclk``, and the chains are stitched in placement order
and balanced. Once the clock tree is built, each chain keeps its flops and its
first and last flop, and the flops between are regrouped by clock leaf, so
that few shift steps run from an early leaf to a late one. The kit's scan flop has only an inverted output, so a chain
inverts its data along the way. The three flops of the reset synchronizer are
not scanned. They have no clear, so the scan step finds them by their instance
names under ``u_rst``. No chain ends on the first stage of a synchronizer.

In ``scan_shift``, ``scan_clk`` runs on both clock ports and ``test_mode``
bypasses the reset synchronizer, so ``rst_n`` reaches the core flops directly.
A chain can end on a flop without a reset, so each ``scan_out`` leaves the
block through an AND gate with ``test_mode`` and reads 0 in operation. The
test enable of every clock gate is ``scan_en`` alone. We avoid a test
enable held at 1 by case analysis, because it leaves the gated registers
untimed in the flow. In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by
case analysis, and the scan ports keep the bitstream budget on their chain's
clock.

Floorplan
---------

Core size
~~~~~~~~~

The outline is a rectangle of 1.5:1 at 53% utilization, with the macros
counted in the utilization. The floorplan computes it from the synthesized
netlist, counting every flop at the area of its scan twin because scan
insertion swaps them before placement. The outline is frozen at RTL freeze.
With the estimate of 50,000 cells the sizes are these:

===================================================  ==================
item                                                 value
===================================================  ==================
standard cells, 50,000 at about 0.1 um2              5,000 um2
macros                                               4,658 um2
core at 53%                                          18,223 um2
height at 1.5:1, in whole row pairs of 0.54 um       110.16 um
width for 53%, in steps of 0.216 um                  165.46 um
die, with a margin of 2.16 um around the core        169.78 x 114.48 um
===================================================  ==================

The width step of 0.216 um is four sites. The cell area is an estimate until
the whole RTL is synthesized. After the macros and their keep-outs (about
1,700 um2), the standard cells fill about 42% of the rows that remain. This room is kept spread across the core, so that the B0
hold buffers and larger cells fit beside their nets while every unchanged cell
stays where it is.

Macro placement
~~~~~~~~~~~~~~~

The macros follow the data flow from west to east. The FIFO stands at the
bitstream pins, the context banks beside the decoder, the level store beside
the coefficient decoder, and the output stage at the east edge. The neighbour
row lines the north edge above the sequencer. Every macro has all its pins on
one long side, the west side in R0, so the orientation decides where the pins
face. Macros are placed only in R0, MY, MX or R180, and the floorplan finds
them by master and unit.

==============  ======================  ====================================================
macros          orientation             place
==============  ======================  ====================================================
F0, F1          MY, pins east           stacked against the west edge from the north
                                        corner
N0 to N7        R0 for even, MY for     against the north edge in back-to-back pairs,
                odd                     starting 14 um east of the FIFO, with 10 um
                                        channels between pairs
C0 to C3        R0, pins west           one column at 36% of the width with 6 um
                                        channels between banks, centred in the height
                                        under the neighbour row
L0 to L3        MY for L0 and L2, R0    against the south edge at 68% of the width, two
                for L1 and L3           facing pairs (L0 with L1 above L2 with L3) with a
                                        12 um channel in each
==============  ======================  ====================================================

Every macro has a keep-out of 2 um. Channels between macros are at least 6 um,
so that 2 um of rows with their taps remain between the keep-outs. The channel
beside the FIFO is 14 um, because it holds the FIFO's input and head registers
and their hold buffers. The channels of the neighbour row are 10 um, since the
pins of two banks face each other in each. The level-store channels are 12 um,
because the template selector that reads both row-parity macros of a region
sits in them. The context banks stand 6 um apart: stacked flush, the first
read-data pin of each upper bank lay within the M4 spacing of the bank below.

With the estimated core, the fit works out as follows:

* The two FIFO macros are 67.2 um tall and take y from 42.96 to 110.16 um. That
  leaves 43 um of the west edge below them for the register file and the AHB
  pins. A 42 um neighbour bank above them would leave less than 1 um, with no
  room for its keep-out.
* The neighbour banks take y from 68.16 to 110.16 um and x from 22.36 to
  119.24 um, which leaves 66 um under them for the decoder, the sequencer and
  the neighbour logic.
* The context banks take x from 59.56 to 74.19 um and y from 22.08 to
  46.08 um.
* The level-store pairs take x from 112.54 to 141.26 um and y from 0 to 56 um.
  That leaves 12 um up to the neighbour row, and a strip of 24 um at the east
  edge for the group emitter and the output stage.

Pins
~~~~

=======  ==================================================  ======  ==========
edge     ports                                               pins    layers
=======  ==================================================  ======  ==========
west     ``clk``, ``rst_n``, ``ahb_hclk``, ``ahb_hresetn``,   222     M4, M6
         ``bs_`` (131), AHB (86), ``irq``
east     ``se_`` (66), ``cg_`` (258)                         324     M4, M6
south    ``test_mode``, ``scan_en``, ``scan_in``,             34      M5, M7
         ``scan_out``
north    none                                                0
=======  ==================================================  ======  ==========

Pins use the layers that run across their edge, horizontal M4 and M6 on the
west and east edges and vertical M5 and M7 on the south edge. The bitstream
pins face the FIFO, ``clk`` and ``rst_n`` lie in the 6 um just below it, and
the AHB pins and ``irq`` lie below them next to the register file. The east
edge carries about three pins per um, against 21 tracks per um on M4 and 16 on
M6.

Power grid
~~~~~~~~~~

Signals route on M2 to M7. The grid has M1 and M2 rails along the rows, M5 and
M6 straps at a pitch of 5.4 um that also cross the macros and reach their M4
supply pins, and a mesh of M8 and M9 straps. The block's supply pins are its
M9 straps, which the SoC grid feeds along their length.

The static drop from the M9 pins must stay within 2% per rail, which is 14 mV
at the typical 0.7 V. The block is flat, so the whole budget belongs to this
one level. The 18 macros count 1.5 mW each, 27 mW in all, and we estimate the
logic at about 15 mW until the workload's power replaces it.
That is about 60 mA on each rail. The densest loads are the macros. A 256x32
bank draws about 2.1 mA along its 42 um height, and with M6 straps crossing it
every 5.4 um, an M5 strap segment fed from both ends drops under 1 mV with the
platform's layer resistances. The rest of the budget goes to the via stacks
and the M8 mesh. These figures are estimates. The measure is the static drop
on the routed database at the workload's power.

Clock tree
~~~~~~~~~~

The core tree starts at ``clk`` on the west edge. Its sinks include 24 macro
clock pins, since every two-port macro has a read and a write clock. Each of
them loads about 25 fF, as much as 50 flops. Every macro clock pin is a sink of
the register tree with a leaf driver of its own, balanced against the flops
that feed and capture it, so that no leaf buffer is overloaded and no separate
macro tree runs early. Clock nets route on M4 to M7, with double spacing on
the trunk.

The tree builder would put the macros on a tree of their own, so the flow
takes the macro clock pins off the net while it builds the register tree. It
then gives each pin a copy of the nearest ungated leaf buffer, driven from the
level of the tree whose arrival at the macro comes closest to 40 ps (SS)
before the mean arrival of the core registers. The macro inputs ask 50 ps of
hold against 34 ps of clock-to-output at FF, and the read paths, the slowest
in the block, gain the same time.

The fabric tree is small and runs far ahead of the core tree. Buffers at its
root bring its mean arrival to the core's, since in shift mode one test clock
drives both trees and the paths between the domains are timed for hold.

==========================================  =====================
target                                      value
==========================================  =====================
skew of port registers from the mean        at most 30 ps
clock-pin slew at the typical corner        at most 60 ps
==========================================  =====================

The fabric tree from ``ahb_hclk`` is small and meets the same targets at the
AHB port registers. The project's own script reports skew and insertion delay
of both trees.

Timing
------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and at FF (0.77 V, 0 C),
with 5% OCV derates early and late, in both modes at every stage after
placement. The uncertainty is 35 ps for setup and 5 ps for hold.

Loop budget
~~~~~~~~~~~

==================================================  ===========
item                                                ps
==================================================  ===========
period                                              1,176
setup uncertainty                                   -35
setup of the capturing flop                         about -25
clock-to-output of the launching flop, derated      about -72
left for the path                                   about 1,044
as library delay after the 5% late derate           about 990
==================================================  ===========

A plain series of averaging adder, LPS range, offset subtraction,
renormalizing shift and bin select costs 940 to 1,050 ps in LVT, which does not
fit. So the loop starts from the averaged estimate that the model registers
carry, and uses SLVT where it needs to. The loop's flops are placed as one
cluster beside the model cache, so that clock skew between them stays small.

End of a bypass run
~~~~~~~~~~~~~~~~~~~

A second path of one period starts at the same window flops. The bypass lanes
compare the shifted offset with multiples of ``range`` and give the lane bins,
the run parser turns them into ``run_done``, and ``run_done`` enables the step
of the sequencer, which loads S, N0 and N1 from the candidates and loads the
template window of a group that starts. It carries no level class and no
template sum. The state after a run, including the first position of the next
group with its sums, is built from flops before the run begins (section
"Coefficients and the level store"), so the bins only decide when the step is
taken. Its budget is that of the loop, about 1,044 ps after uncertainty, setup
and the 5% late derate, and it was measured in the trial synthesis at SS with
ideal clocks and no wires:

=================================================  ===========
segment                                            ps
=================================================  ===========
window flop to the lane bins (clock-to-output in)  472
run parser, take and ``run_done``                  180
step enable, buffered to about 400 flops           237
candidate select into S, N0 and N1                 47
arrival                                            936
required (1,176 less 35 uncertainty and setup)     1,122
slack                                              +186
=================================================  ===========

The synthesized netlist keeps no names on these nets, so the figure comes from
a copy of the trial synthesis that keeps ``engine_bypass_bins``, ``run_done``
and the step enable (run record "End of a bypass run"). In the same netlist no
path at all leads from a flop of the decoder to ``next_first_t1``, whose worst
arrival is 611 ps from the group's own flops.

Port budgets
~~~~~~~~~~~~

A port budget counts from the mean clock arrival at the block's registers, and
the port registers lie within 30 ps of that mean.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 50

   * - ports
     - outside
     - inside, less uncertainty
     - what must fit
   * - ``bs_`` inputs
     - 588 ps
     - 553 ps
     - input buffer and wire to the input register
   * - ``bs_ready``
     - 588 ps
     - 553 ps
     - clock-to-output and the wire to the pin
   * - ``se_`` and ``cg_`` outputs
     - 765 ps
     - 376 ps
     - clock-to-output of flops by the east edge
   * - ``se_ready``, ``cg_ready``
     - 765 ps
     - 376 ps
     - input buffer, the head and spare valid flags and the enables of their
       two clock gates
   * - AHB and ``irq``
     - 1.0 ns
     - 1,465 ps
     - address decode and read select into the ``ahb_hrdata`` flops
   * - scan ports in ``func``
     - 588 ps
     - 553 ps
     - first or last flop of the chain

The reconstruction ports leave 35% of the period inside, so no logic stands
between their pins and the output buffer's flops. In ``scan_shift`` every port
has 5.0 ns outside, the tester's half of the 10 ns shift period.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops and clock buffers are LVT. SLVT is used only where slack needs it,
mainly in the bin loop, and stays under 25% of the cells. RVT is used where
slack allows.

Hold and the B0 stepping
~~~~~~~~~~~~~~~~~~~~~~~~

A0 is closed to its own rules with the ordinary repair margins of a production
flow, which the flow states, and not with the B0 figures. Every macro input
already needs hold cells in A0, since the macros ask 50 ps of hold against
34 ps of clock-to-output at FF. B0 then adds hold buffers and resizes
data-path cells on the routed A0 database for 10 ps of hold uncertainty and a
110 ps transition limit. It moves at most 2% of the placed standard cells, and
the hold buffers stay under 10% of the standard-cell area.

B0 may move at most 2% of the standard cells that sign-off counts on A0's
final database, with fill and taps left out, rounded down.
``signoff/edec_b0.toml`` holds this as its goal on ``cells_moved``, with the
count it comes from, and it is taken again whenever A0 is laid out again. For
example, the tenth pass's 61,935 cells give 1,238. The hold-buffer limit
counts A0's and B0's buffers together against the standard-cell area after
the ECO. With A0's buffers taking an area h of a standard-cell area c, B0 has
room for x um2 of buffers where h + x is at most 10% of c + x, so
x = (0.1 c - h) / 0.9. On the tenth pass's final database A0's 4,332 hold
buffers took 3.75% of the area, which left B0 room for about 6.9% of it.
``make check-hold-buffers`` measures the share on any database, and counts the
repair's ``hold<n>`` buffers and the ECO's ``hold_<prefix>_<n>`` buffers.

Throughput
----------

At 850 MHz the block decodes 850 million context-coded or terminating bins per
second, and in bypass runs up to ``BYPASS_LANES`` bins a cycle, 1.7 billion per
second at two lanes. The workload run keeps the input always valid and the
outputs always ready. For each slice it counts the cycles from the later of
the slice's first accepted bitstream word and its START to the slice's last
output transfer, and it adds these counts over the slices. A START counts from
the first ``clk`` edge after the ``ahb_hclk`` edge that ends its data phase.
The gap between one slice's end and the next START is firmware's and is not
counted. The sum is compared with the ideal count of the decoding process, and
the ideal count divided by the measured cycles must be at least 1.0, so any
bubble between bins fails.

The fixed costs of a slice in the ideal count are ``CTX_INIT_CYCLES`` = 64,
``FILL_CYCLES`` = 4 and ``DRAIN_CYCLES`` = 4. The RTL spends them as follows
when the words of the slice are already in the FIFO at its START:

======  =========================================================
cycles  step
======  =========================================================
4       START crossing into the core, from the START as the
        workload counts it up to ``slice_start``
2       ``slice_start`` to the first initialisation write
64      initial values written into the banks, one word per bank
        a cycle
2       after the last operation, the ``SLICE_END`` word queued
        and pushed into the output buffer, which sends it in the
        next cycle
72      total
======  =========================================================

A word's way through the input register, the FIFO and the aligner, and the
sequencer's priming, are hidden under the initialisation. When the first word is
accepted after the START, the count starts that much later, which is why some
slices take a cycle less than their ideal count. A slice that ends on an
operation that completes a word other than ``SLICE_END`` can take one more
cycle for each such word, since the words leave on their port one a cycle. The
ideal count does not cover a slice that starts while words of the slice before
are still being dropped.

The workload measures 40,446 cycles against an ideal count of 40,447, so there
is no bubble between its operations. Each of the other cases, run the same
way, also takes at most its ideal count and those extra cycles.
