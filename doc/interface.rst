edec interface
==============

``edec`` has three streaming ports on the core clock ``clk`` and an AHB-Lite
slave on the fabric clock ``ahb_hclk``. The two clocks are asynchronous to each
other, and each has its own active-low reset. The stream DMA feeds the
bitstream, and the reconstruction block takes syntax elements and coefficient
groups, whose words are laid out as "edec specification", section "Output
words", gives them.

Ports
-----

The budget is the delay outside the block in ``func``, counted from the mean
clock arrival at the block's registers. In timing, every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. In ``scan_shift`` every
port has 5.0 ns outside, in and out.

Clocks and resets:

=================  =====  =====  ========================  ======================  =====
port               dir    width  clock                     budget                  edge
=================  =====  =====  ========================  ======================  =====
``clk``            in     1      ``core_clk``, 1.176 ns                            west
``rst_n``          in     1      asynchronous              one core period, max    west
``ahb_hclk``       in     1      ``fabric_clk``, 2.5 ns                            west
``ahb_hresetn``    in     1      ``ahb_hclk``              in 1.0 ns               west
=================  =====  =====  ========================  ======================  =====

Bitstream from the stream DMA:

=================  =====  =====  ========================  ======================  =====
port               dir    width  clock                     budget                  edge
=================  =====  =====  ========================  ======================  =====
``bs_valid``       in     1      ``clk``                   in 588 ps               west
``bs_ready``       out    1      ``clk``                   out 588 ps              west
``bs_data``        in     128    ``clk``                   in 588 ps               west
``bs_last``        in     1      ``clk``                   in 588 ps               west
=================  =====  =====  ========================  ======================  =====

Syntax elements and coefficient groups to reconstruction:

=================  =====  =====  ========================  ======================  =====
port               dir    width  clock                     budget                  edge
=================  =====  =====  ========================  ======================  =====
``se_valid``       out    1      ``clk``                   out 765 ps              east
``se_ready``       in     1      ``clk``                   in 765 ps               east
``se_data``        out    64     ``clk``                   out 765 ps              east
``cg_valid``       out    1      ``clk``                   out 765 ps              east
``cg_ready``       in     1      ``clk``                   in 765 ps               east
``cg_data``        out    256    ``clk``                   out 765 ps              east
=================  =====  =====  ========================  ======================  =====

AHB-Lite slave and interrupt:

=================  =====  =====  ========================  ======================  =====
port               dir    width  clock                     budget                  edge
=================  =====  =====  ========================  ======================  =====
``ahb_hsel``       in     1      ``ahb_hclk``              in 1.0 ns               west
``ahb_haddr``      in     12     ``ahb_hclk``              in 1.0 ns               west
``ahb_htrans``     in     2      ``ahb_hclk``              in 1.0 ns               west
``ahb_hwrite``     in     1      ``ahb_hclk``              in 1.0 ns               west
``ahb_hsize``      in     3      ``ahb_hclk``              in 1.0 ns               west
``ahb_hwdata``     in     32     ``ahb_hclk``              in 1.0 ns               west
``ahb_hready``     in     1      ``ahb_hclk``              in 1.0 ns               west
``ahb_hreadyout``  out    1      ``ahb_hclk``              out 1.0 ns              west
``ahb_hresp``      out    1      ``ahb_hclk``              out 1.0 ns              west
``ahb_hrdata``     out    32     ``ahb_hclk``              out 1.0 ns              west
``irq``            out    1      ``ahb_hclk``              out 1.0 ns              west
=================  =====  =====  ========================  ======================  =====

Test:

=================  =====  =====  ========================  ======================  =====
port               dir    width  clock                     budget                  edge
=================  =====  =====  ========================  ======================  =====
``test_mode``      in     1                                held at 0 in ``func``   south
``scan_en``        in     1                                held at 0 in ``func``   south
``scan_in``        in     16     chain's clock             in 588 ps               south
``scan_out``       out    16     chain's clock             out 588 ps              south
=================  =====  =====  ========================  ======================  =====

Scan chains 0 to 14 run on ``clk`` and chain 15 on ``ahb_hclk``. In
``scan_shift`` the test clock of 10 ns is applied to both clock ports,
``test_mode`` is 1, and ``rst_n`` reaches the core flops without the reset
synchronizer. In operation ``test_mode`` and ``scan_en`` must be 0, and
``scan_out`` then reads 0.

``rst_n`` is asynchronous and reaches only the first flop of the block's reset
synchronizer, so its budget bounds that one path.

Streaming transfers
-------------------

The ``bs_``, ``se_`` and ``cg_`` ports use one handshake. A transfer happens at
a rising edge of ``clk`` at which valid and ready are both high. The sender
never makes valid depend on ready. Once valid is high, the sender keeps it high
and keeps the data stable (``bs_last`` included) until the transfer. The
receiver may raise and lower ready at any time, and it may wait for valid
before raising ready. The block keeps these rules on ``se_`` and ``cg_`` and
expects them on ``bs_``. Its own ``bs_ready``, ``se_valid`` and ``cg_valid``
and its data outputs come straight from flops on ``clk``, in reset too.

The bitstream port takes words whenever the FIFO has room, before or after the
START of their slice. A slice starts on a new word, ``bs_data[127]`` is the
first bit of a word, and ``bs_last`` marks the last word of a slice. The words
of a slice are decoded after its START. When a slice ends, its remaining words
up to and including the one with ``bs_last`` are taken and dropped, so the next
slice begins with the word after it. A slice that ends before its ``bs_last``
word still needs the word after its last bit, so the stream DMA must not hold
back the words of a slice until that slice ends. The stream DMA has already
removed start codes and emulation-prevention bytes.

Each of the ``se_`` and ``cg_`` ports carries its words in decoding order. The
order between the two ports is free, so a ``cg_`` word can be transferred before
the ``se_`` word that comes ahead of it in decoding order, or long after it. The
reconstruction block may hold one port's ready low while it waits for a word
that comes earlier in decoding order on the other port, but never for a later
one. The decoder stops when either output buffer is full, so that later word
would never come.

Registers
---------

The register file sits on ``ahb_hclk``. Every access is taken as a 32-bit
word access, whatever ``ahb_hsize`` says, and address bits 1 and 0 are
ignored. The slave inserts no wait states (``ahb_hreadyout`` is always 1) and
always answers OKAY (``ahb_hresp`` is 0). Unmapped addresses, and bits outside
the fields, read as 0 and ignore writes.

=======  ============  ======  =======================================================
offset   name          access  fields
=======  ============  ======  =======================================================
0x000    ID            RO      0x45444543
0x004    CTRL          WO      bit 0 START: writing 1 requests a slice with the
                               current PIC_SIZE and SLICE values. Reads return 0.
0x008    PIC_SIZE      RW      width in luma samples [12:0], height [28:16]. Both are
                               multiples of 8, at most 7680 and 4320.
0x00C    SLICE         RW      first CTU column [6:0], first CTU row [14:8],
                               slice type [16] (0 intra, 1 inter)
0x010    STATUS        RO      [0] busy (a slice is requested or decoding),
                               [1] core in reset, [3:2] status of the last slice,
                               [31:16] CTUs started in the last slice
0x014    IRQ_STATUS    RW1C    [0] slice done, [1] slice ended with an error status
0x018    IRQ_ENABLE    RW      [1:0], enables for IRQ_STATUS
0x01C    BIN_COUNT     RO      bins decoded in the last slice
0x020    CYCLE_COUNT   RO      core cycles of the last slice, from the START's arrival
                               in the core until its SLICE_END word enters the ``se_``
                               output buffer, engine operations + 68 when nothing waits
0x024    STALL_COUNT   RO      cycles of the last slice in which an engine operation
                               was held back, 60 of them during context
                               initialisation. Waits after the last operation are
                               not counted.
=======  ============  ======  =======================================================

On ``ahb_hresetn`` every register returns to 0, except ID and STATUS bits 1 and
0, which show the state of the core.

AHB-Lite access
~~~~~~~~~~~~~~~

A transfer is taken at an edge of ``ahb_hclk`` at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high, which covers NONSEQ and SEQ.
IDLE and BUSY transfers have no effect, and a burst is taken as a series of
single transfers. A write takes ``ahb_hwdata`` in its data phase, the cycle
after the address phase, and the register holds the new value from the end of
that cycle. A read drives ``ahb_hrdata`` from flops in its data phase, and
``ahb_hrdata`` is 0 outside the data phase of a read. A read right behind a
write to the same register returns the value just written. Writes to ID and
STATUS, and to the counters, are ignored.

Slices and the interrupt
~~~~~~~~~~~~~~~~~~~~~~~~

Firmware writes PIC_SIZE and SLICE and then writes 1 to CTRL bit 0. The START
is taken when STATUS bits 0 and 1 both read 0, and it is ignored otherwise, so
firmware waits for the done interrupt, or for busy to fall, before the next
START. A taken START sets busy at once. The core captures PIC_SIZE and SLICE as
they were at the START, and it uses these values for the whole slice. The
width and height must be multiples of 8 within the limits in the table, and the
first CTU must lie inside the picture, because the block does not check them.

A slice end is recorded within six ``ahb_hclk`` cycles after the slice's
SLICE_END word has entered the ``se_`` output buffer and all its ``cg_`` words
the ``cg_`` output buffer, whether or not they have been transferred. When it
is recorded, STATUS bits 3 to 2 and 31 to 16, BIN_COUNT, CYCLE_COUNT and
STALL_COUNT take the slice's values in one ``ahb_hclk`` cycle. In the same
cycle busy falls and IRQ_STATUS bit 0 is set, together with bit 1 when the
status is not OK (1 TRUNCATED, 2 PAST_PICTURE). BIN_COUNT counts every bin of
the slice, whether context coded, bypass or terminating.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. It comes
from a flop that changes at the same edge as those registers. Firmware clears
an IRQ_STATUS bit by writing 1 to it.

Resets
------

The core reset ``rst_n`` may fall and rise at any time, and the block
synchronizes both edges to ``clk``. ``clk`` must run while ``rst_n`` is low,
and ``rst_n`` must stay low over at least two rising edges of ``clk``. At
power-on the ports are unknown until the third such edge, and STATUS bits 1
and 0 until six ``ahb_hclk`` cycles after ``rst_n`` falls. The fabric reset
``ahb_hresetn`` falls and rises in step with ``ahb_hclk`` and must be low at one
rising edge of ``ahb_hclk`` at least. With both low the block is cleared as at
power-on. Either reset can also come alone, at any time, including in the middle
of a slice.

Edges below are rising edges of ``clk``, counted from the change of ``rst_n``.
Each step can come one edge later when the synchronizer resolves late. A core
reset alone (``rst_n`` low, ``ahb_hresetn`` high) does this:

* The ports go on as usual at the first three edges after ``rst_n`` falls,
  and words transferred there count as sent and received. ``bs_ready``,
  ``se_valid`` and ``cg_valid`` fall just after the third edge and stay low
  until the reset ends, so no transfer happens from the fourth edge on.
  Like every port output, they change only just after an edge.
* The decoder is cleared at the fourth edge, and the FIFO and output buffers
  are emptied. The words of the interrupted slice that were taken and not yet
  decoded, or decoded and not yet sent, are lost, so the stream DMA offers that
  slice again from its first word and the reconstruction block drops what it
  has of it. From just after the third edge until ``bs_ready`` rises again, the
  stream DMA may withdraw or change its word. The words of a slice that had
  already ended are not offered again, and a tail of it that was still being
  dropped is forgotten, so the stream DMA goes on from the first word after its
  ``bs_last`` word.
* The registers keep their values. From six ``ahb_hclk`` cycles after ``rst_n``
  falls at the latest, STATUS bit 1 reads 1 and busy reads 0. A reset of a few
  edges can be over by then. The interrupted slice changes no status field or
  counter and sets no IRQ_STATUS bit, however short the reset.
* A START is ignored while STATUS bit 1 reads 1. A START written from the
  fall of ``rst_n`` until STATUS bit 1 has fallen again is ignored too, even
  where the register file took it before STATUS showed the reset, and no word
  is sent for it.
* ``bs_ready`` rises just after the third edge after ``rst_n`` rises, and a
  word offered at the fourth edge is taken. STATUS bit 1 falls within nine
  ``ahb_hclk`` cycles after ``rst_n`` rises, and a START written after that is
  taken.

A fabric reset alone (``ahb_hresetn`` low, ``rst_n`` high) does this:

* Every register returns to its reset value, and ``irq`` is low from the first
  ``ahb_hclk`` edge with ``ahb_hresetn`` low.
* No slice starts because of the reset, however short it is.
* The core finishes the slice it is decoding and sends all its words. Busy
  reads 1 until that slice ends, and no new slice starts. A START taken in the
  last eight ``ahb_hclk`` cycles before the reset always starts such a slice.
* The end of that slice is not recorded. The status fields, the counters and
  IRQ_STATUS keep their reset values, because the register file did not ask for
  the slice.
* The streaming ports go on as before.
* An access in the first ``ahb_hclk`` cycle after ``ahb_hresetn`` rises is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - write to PIC_SIZE or SLICE while a slice decodes
     - The register takes the value at once and reads it back. The slice
       keeps the values captured at its START, and the new value applies from
       the next START.
   * - START while busy or while the core is in reset
     - Ignored, with an OKAY response.
   * - START in the ``ahb_hclk`` cycle in which a slice end is recorded
     - Ignored, since busy is still 1 in that cycle and falls at its end.
   * - read of a register right after a write to it
     - Returns the value written.
   * - slice end and a write of 1 to the same IRQ_STATUS bit in one cycle
     - The bit stays set, because the slice end wins.
   * - slice end and a read of STATUS or a counter in one cycle
     - The read returns the values after the slice end.
   * - set load and write-back on one context bank
     - The load's four reads go first. The write-back buffer and then the
       cleaning of the slot named least recently take the free cycles after
       them. A set whose write-back is still pending loads from the buffer,
       so no read returns a stale model.
   * - level-store window read and group write of one word
     - They are never in the same cycle. Window reads start after the writes
       of the group before have landed, and the classes of the group just
       finished come from its flops.
   * - neighbour-row read for the next CTU and write-back of the CTU before
     - The read takes the first two cycles after a CTU starts and the
       write-back the next two. They belong to CTUs two apart and never
       address the same entry. In a picture one or two CTUs wide the banks
       are not used, and the rows stay in flops.
   * - FIFO write and read of one entry
     - Never in the same cycle. A word is read from the cycle after its
       write.
   * - FIFO full
     - ``bs_ready`` is low, and no word is lost.
   * - FIFO empty
     - The decoder waits. Past the word with ``bs_last`` it reads zeros
       instead of waiting.
   * - output buffer full
     - The decoder waits, and no word is dropped.
   * - words of the next slice before its START
     - They stay in the FIFO until the START.
   * - START while the words of the slice before are still being dropped
     - The slice before has ended and raised its done interrupt, but words of
       it up to the one with ``bs_last`` are still in the FIFO or not yet
       offered. They are taken and dropped as they come, and the new slice
       decodes from the word after the one with ``bs_last``. Its context
       initialisation runs meanwhile.
