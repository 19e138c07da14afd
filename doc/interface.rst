Interface
=========

The detector ``htd`` has three interfaces: the sample port on the west
edge, the score port on the east edge and the configuration ring on the
north edge, next to the scan ports. Both data ports are valid/ready
interfaces in the ``clk`` domain. A transfer takes place on a rising edge
of ``clk`` at which both valid and ready are high.

Ports
-----

==================  =====  ===  ==========  =====================================
port                width  dir  clock       function
==================  =====  ===  ==========  =====================================
``clk``             1      in               core clock, 120 MHz
``rst_n``           1      in               core reset, low, asynchronous assert
``smp_valid``       1      in   ``clk``     sample beat valid
``smp_ready``       1      out  ``clk``     sample beat accepted
``smp_data``        48     in   ``clk``     four 12-bit bands, band 0 in [11:0]
``smp_eop``         1      in   ``clk``     last beat of a pixel
``smp_eob``         1      in   ``clk``     last beat of a block
``scr_valid``       1      out  ``clk``     score beat valid
``scr_ready``       1      in   ``clk``     score beat accepted
``scr_data``        64     out  ``clk``     score beat
``ring_clk``        1      in               ring clock, 25 MHz, asynchronous
``ring_rst_n``      1      in               ring reset, low, asynchronous assert
``ring_in``         1      in   ring_clk    ring serial input
``ring_shift``      1      in   ring_clk    shift the ring segment
``ring_update``     1      in   ring_clk    hand the frame to the core
``ring_out``        1      out  ring_clk    ring serial output
``scan_mode``       1      in   ``clk``     test mode
``scan_en``         1      in   ``clk``     scan shift enable
``scan_in``         8      in   ``clk``     scan chain inputs
``scan_out``        8      out  ``clk``     scan chain outputs
==================  =====  ===  ==========  =====================================

``scan_mode`` and ``scan_en`` must be low in functional operation.

Resets
------

Each clock domain has its own reset. ``ring_rst_n`` asserts
asynchronously and is released through a two-stage synchronizer. It
clears the ring segment, its request and the overrun bit, and never cuts
a frame that the core is executing. The ring takes a shift or an update
from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises (the
fourth where the release meets the first stage's setup window); one at an
earlier edge is lost.

``rst_n`` is sampled by a two-stage synchronizer, so that both its
assertion and its release act on rising edges of ``clk``. ``clk`` must
run while ``rst_n`` is low, and ``rst_n`` must stay low for at least 8
cycles of ``clk``. Edges are counted from the first edge k at which the
synchronizer's output is low, which is the second or third rising edge
after ``rst_n`` falls.

=========  ==============================================================
edge       effect
=========  ==============================================================
k + 1      ``smp_ready`` and ``scr_valid`` go low, no ring frame is
           taken, and every SRAM enable is held off
k + 3      every other register of the core is cleared
=========  ==============================================================

The core is released three edges after the synchronizer's output rises,
and the ports open and the SRAM enables are freed one edge after that.
The SRAMs are therefore quiet for two edges before any register that
drives their address, data or enables is cleared, and no SRAM write
can take a partly cleared address. A sample beat taken before edge k + 1
is dropped with its block. A score beat that has not been taken when
``scr_valid`` falls is lost with the output queue.

Sample port
-----------

A pixel is eight beats. Beat b of a pixel carries bands 4b to 4b + 3, band
4b in ``smp_data[11:0]``. The eighth beat of a pixel carries ``smp_eop``,
and the eighth beat of the 128th pixel of a block carries ``smp_eob`` as
well. ``smp_data`` is unsigned.
``smp_valid`` may fall before its beat is taken: only a transfer counts.

The block keeps its own beat and pixel counters and checks the flags
against them. A beat whose ``smp_eop`` or ``smp_eob`` disagrees with the
counters is a framing error. A beat with ``smp_eob`` must also carry
``smp_eop``. A framing error increments the framing error count, ends the
current block and puts the sample stage into discard. The partial pixel
is dropped. Pixels of that block that were already complete
are still scored, but no beat of the block carries the last-pixel bit and
no factor update follows. A framing error in a block with no complete
pixel only starts the discard.

In discard the sample stage accepts and drops beats up to and including
the next beat that carries ``smp_eob`` (which may be the beat that caused
the error), with or without ``smp_eop``. No beat in discard is checked
against the counters or counted as a framing error. The next beat starts
a new block. That block is scored with
no statistics, and its first score beat carries the resynchronized bit.

``smp_ready`` is high when the half of the pixel register being filled has
room, and low while the core is in reset (see Resets). After a core reset the sample
stage starts in discard, because the sensor interface is not reset with
the core. You must therefore send a beat with ``smp_eob`` (any data) after
a core reset before the first block.

Score port
----------

One 64-bit beat leaves for every pixel that is scored, in pixel order.

=========  ==========================================================
bits       field
=========  ==========================================================
[23:0]     RX, unsigned, units of 2^-4 (see Arithmetic)
[47:24]    best score, signed, units of 2^-8
[50:48]    index of the best score (lowest index on a tie)
[58:51]    flags, bit 51 + k set when score k >= threshold k
[59]       last pixel of the block
[60]       statistics valid
[61]       factor clamped (the statistics used had a clamped pivot)
[62]       resynchronized (first beat of the first block after a reset or a discard)
[63]       any target flagged, the OR of bits 58:51
=========  ==========================================================

Bit 63 lets a downstream formatter keep a pixel's cut-out without
decoding the eight flags. It is set exactly when one of bits 58:51 is,
so it is zero wherever they are. With statistics valid at 0, bits 58:0
other than bit 59 are zero, and so is bit 63. Bit 61 is then zero too.
With statistics valid at 1 but targets valid (status bit 10) at 0, bits
58:24 and bit 63 are zero. Every bit of the beat, bit 63 included, is
driven by a flip-flop of the output queue. ``scr_valid`` is low while the core is in reset, and the
output queue is emptied by a core reset. A beat is held on ``scr_data``
until it is taken.

Configuration ring
------------------

The ring segment is a 36-bit shift register in the ``ring_clk`` domain.
On a rising edge of ``ring_clk`` with ``ring_shift`` high the segment
shifts towards bit 0: ``ring_in`` enters bit 35, and ``ring_out`` always
shows bit 0. A frame is therefore shifted in least significant bit first.

=========  ======================================================
bits       frame field
=========  ======================================================
[23:0]     data
[33:24]    address
[34]       write (1) or read (0)
[35]       response (0 in a request)
=========  ======================================================

A rising edge of ``ring_clk`` with ``ring_update`` high (and
``ring_shift`` low) hands the frame to the core and starts it. The core
writes the addressed register or signature word, or reads the addressed
register, or refuses the frame. The ring segment is then loaded with the
response, and the frame ends when the handshake between the clock domains
has returned to idle. No frame waits on the datapath, so the response is
loaded within 8 ``ring_clk`` cycles of the update and the frame ends
within 16.

=========  ======================================================
bits       response field
=========  ======================================================
[23:0]     read data, zero for a write, or the refusal reason
[33:24]    address of the request
[34]       refused (1): the frame was not executed
[35]       response (1)
=========  ======================================================

=====  ==================================================================
bit    refusal reason (response bits 23:0 with bit 34 at 1)
=====  ==================================================================
0      core in reset
1      signature busy: the previous signature word still waits for its
       write slot
2      commit pending: signatures are locked from a write to ``commit``
       until its copy ends
3      overrun: an earlier update or shift came while a frame was in
       progress
=====  ==================================================================

Every reason that holds sets its bit: a signature word that meets both a
waiting word and a pending commit is refused with data 6.

You must wait 16 ``ring_clk`` cycles after an update before you shift
or update again. A shift or an update while a frame is in progress is an
overrun. Such an update is ignored, and a shift still moves the segment,
so the response of the frame in progress can land in the middle of the
bits being shifted. The ring keeps a sticky overrun bit. The next update
after the frame in progress has ended is refused with reason 3, and that
refusal clears the overrun bit. Send both frames again after an overrun
refusal, because the first one may have been executed or not.

A refused frame changes no register and no signature word. Check the
response of every frame, and send a refused frame again once its reason
has gone: at once for reason 1, and after the next factor update for
reason 2 (read ``commit`` until bit 0 is 0). A signature word normally
waits at most about 40 cycles of ``clk`` for its slot, and longer only
while the score port holds the core stalled at the start of a factor
update.

While the core is in reset a frame is refused with reason 0. An update
can still be refused so after the ports open (Resets), until the core's
reset state has crossed into the ring domain: the core clears it two
``clk`` edges after the ports open, or up to four after the ring drops a
request that was up across the reset if that is later, and a two-stage
synchronizer passes it on. At 120 and 25 MHz an update is refused with
reason 0 for at most 4 ``ring_clk`` cycles after the ports open, and 6
where a core reset of less than 5 ``ring_clk`` cycles cut a frame in
progress. Send a frame refused with reason 0 again 7 ``ring_clk`` cycles
after ``rst_n`` rises. A frame that
is in progress when a core reset asserts is answered either as executed or
with reason 0, depending on whether the core's acknowledge crossed back
before the reset cleared it. It has been executed whole or not at all,
and the reset then sets every register to its reset value, so the answer
tells you nothing about the state after the reset. A signature word that
the core had already taken may still reach its bank, or may be dropped. A core
reset also ends every commit, so write all signatures again after a core
reset, and then commit them. Bits of the frame are held unchanged in the
ring domain until the core has taken them, so the core never samples a
changing frame.

``ring_clk`` may stop between frames, and frames work once it runs again.
After a core reset during the stop, an update can be refused with reason 0
for up to 4 ``ring_clk`` cycles after the clock runs again, counted from
the later of its restart and the ports' opening.

Registers
---------

Addresses are 10 bits. Data is 24 bits. Reads of unmapped addresses and of
signature addresses return zero, and writes to unmapped addresses and to
read-only registers are ignored. Such frames are executed, not refused,
and a write is answered with data zero.

=============  ==========  ======  ==========  ==========================================
address        name        access  reset       function
=============  ==========  ======  ==========  ==========================================
0x000-0x0FF    signature   W       kept        staged band: target addr[7:5], band addr[4:0], data[11:0]; data bits 23:12 are ignored
0x100-0x107    threshold   RW      0x7FFFFF    threshold of target addr[2:0], signed, units of the score
0x108          loading     RW      0x000040    diagonal loading, bits 16:0, taken at the start of each factor update
0x109          commit      RW      0           write: copy staged signatures to live at the next factor update; read bit 0: commit pending
0x10A          status      R       0           bit 0 statistics valid, bit 1 factor clamped, bits 8:4 exponent e, bit 9 in discard, bit 10 targets valid
0x10B          framing     R       0           framing error count, saturating
0x10C          cycles      R       0           cycles of the last complete block, saturating
0x10D          stalls      R       0           stalled cycles of the last complete block, saturating
0x10E          waits       R       0           cycles of the last complete block spent waiting for a pixel, saturating
0x10F          ident       R       0x4801nn    identification, nn = LANES
0x110          blocks      R       0           complete blocks since reset, saturating
=============  ==========  ======  ==========  ==========================================

Status bits 10 and 8:1 read zero while statistics valid is 0. Statistics valid
clears at a core reset, and when an abort token or the first pixel after
a resynchronization reaches the lanes. It sets at the end of the next
factor update. Bits 23:17 of ``loading`` are ignored and read zero.

A write to ``loading`` changes the register at once, and its read-back
shows the new value, but the factor unit copies the register at the start
of each factor update and uses only that copy. A write that lands while a
factor update runs therefore takes effect at the next one, and every
entry of one factor update has the same loading.

A threshold write applies to the beats formed after it: each score is
compared with the threshold that stands when the pixel's result reaches
the score unit, so a beat already in the output queue keeps its flags.

Signature words are write-only and live in the banks. A signature write
only changes the staged copy. Any write to ``commit``, whatever its data,
sets commit pending. The sequencer then copies all staged signatures into
the live copy at the start of the next factor update, so every target of
a block is whitened from one consistent set. Commit pending clears when
that copy ends. From the write to ``commit`` until then, every signature
write is refused with reason 2, so the copy always takes the set that was
committed.

Targets valid (status bit 10) tells you whether the live targets come
from a complete commit copy since the last core reset. A core reset
clears it, because bank contents are kept through the reset but a copy
or a signature word may have been cut short. The factor update that
completes a commit copy sets it in the statistics it forms. While the
statistics in use have targets valid at 0, the best score, its index and
the flags of every score beat are zero, and RX is reported as usual.
After power-up and after every core reset you must therefore load the
signatures and commit them before the matched-filter fields mean
anything.

Cycle accounting
----------------

A block is counted from the cycle in which its first pixel enters the
lanes to the cycle in which its factor update ends. ``cycles`` counts
every cycle of that span except the unstalled cycles in which the lanes
wait for a pixel from the sample port (counted in ``waits``). ``stalls``
counts the cycles of the span in which the stall froze the pipeline. A
stalled cycle counts in ``cycles`` and ``stalls``, never in ``waits``, even
while the lanes wait for a pixel. In every
complete block::

    cycles = unstalled count + stalls

The unstalled count is a constant of the schedule, given in the
specification.
