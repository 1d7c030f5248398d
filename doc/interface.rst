.. ----------------------------------------------------------------------------
.. interface.rst  Largs-IDWT ports, formats and registers
.. ----------------------------------------------------------------------------

====================
Largs-IDWT Interface
====================

1. Overview
===========

Largs-IDWT takes a compressed stream of 64-bit words on ``cs_*``, decodes four
colour planes and sends 2x2 Bayer quads on ``quad_*``. Quantizer steps and control
are loaded over a request and acknowledge register port. This document gives
everything that is seen at the top's ports and registers, and at the ports of the
plane partition ``idwt_plane``, which is hardened on its own and placed four
times. The schedule and the coefficient order that the stream follows are given
in Largs-IDWT Specification, section 5.

All ports are synchronous to ``clk`` except the register port, which is
synchronous to ``reg_clk``, and the reset pins. A cycle is a ``clk`` cycle unless
the text says otherwise. Bit 63 is the most significant bit of a word. N is the
number of decoders per partition (``N_DEC``), which is 3 in this design.

2. Frames and samples
=====================

A frame is W x H pixels of 12-bit Bayer data. W and H are multiples of 16, with
16 <= W <= 4096 and 16 <= H <= 2160. Plane p holds the PW x PH samples of one
colour, where PW = W / 2 and PH = H / 2. Sample (y, x) of plane p is the Bayer
pixel in row 2y + (p >> 1) and column 2x + (p & 1). Plane 0 is R, 1 is Gr, 2 is Gb
and 3 is B, and plane p is decoded by partition ``u_plane<p>``.

The frame size is also counted in units of 16 pixels, WU = W / 16 (1 to 256) and
HU = H / 16 (1 to 135). These units are used on ``cfg_*`` and in the schedule.

3. Ports
========

3.1 Top
-------

The top's ports are listed in the next table. Each functional input and output
is registered at its pin. Widths are in bits.

===============  ===  =====  ============  ======  =========================================
Port             Dir  Width  Clock         Edge    Function
===============  ===  =====  ============  ======  =========================================
``clk``          in   1                    south   core clock, 118.8 MHz
``rst_n``        in   1      asynchronous  south   core reset, active low
``reg_clk``      in   1                    south   register port clock, 50 MHz
``reg_rst_n``    in   1      asynchronous  south   register port reset, active low
``cs_valid``     in   1      ``clk``       west    stream word valid
``cs_ready``     out  1      ``clk``       west    stream word accepted when both are 1
``cs_data``      in   64     ``clk``       west    stream word (section 4)
``quad_valid``   out  1      ``clk``       east    quad valid
``quad_ready``   in   1      ``clk``       east    quad accepted when both are 1
``quad_data``    out  64     ``clk``       east    quad (section 11)
``quad_sof``     out  1      ``clk``       east    first quad of a frame
``quad_eol``     out  1      ``clk``       east    last quad of a plane row
``reg_req``      in   1      ``reg_clk``   south   request (section 12)
``reg_ack``      out  1      ``reg_clk``   south   acknowledge
``reg_write``    in   1      ``reg_clk``   south   1 for a write, 0 for a read
``reg_addr``     in   16     ``reg_clk``   south   word address
``reg_wdata``    in   32     ``reg_clk``   south   write data
``reg_rdata``    out  32     ``reg_clk``   south   read data, valid while ``reg_ack`` is 1
``scan_en``      in   1      ``clk``       south   scan shift enable, 0 in functional mode
``scan_mode``    in   1      static        south   test mode, 0 in functional mode
``scan_in``      in   8      ``clk``       south   scan chain inputs
``scan_out``     out  8      ``clk``       south   scan chain outputs
===============  ===  =====  ============  ======  =========================================

The clock and reset pins sit at the foot of the channel between the lower
partitions. The outside delays are 3.4 ns on ``cs_*``, 3.8 ns on ``quad_*`` and
8 ns on the register port.

3.2 Partition
-------------

The partition's ports are listed in the next table. They all lie on its strip
edge, which faces the top's central strip. Every functional port is registered
inside the partition next to its pin, and the scan ports are not.

================  ===  =====  ========  ======  ========================================================
Port              Dir  Width  Clock     Edge    Function
================  ===  =====  ========  ======  ========================================================
``clk``           in   1                strip   core clock
``rst_n``         in   1      ``clk``   strip   core reset from the top, active low
``lnk_valid``     in   1      ``clk``   strip   a link word transfers in this cycle
``lnk_ready``     out  1      ``clk``   strip   1 while the partition is out of reset
``lnk_dec``       in   3      ``clk``   strip   decoder that the word is for
``lnk_frame``     in   2      ``clk``   strip   number of the word's frame, modulo 4 (section 8.2)
``lnk_data``      in   64     ``clk``   strip   link word
``lnk_credit``    out  N      ``clk``   strip   bit d pulses once for each word that leaves decoder d's FIFO
``cfg_valid``     in   1      ``clk``   strip   configuration access in this cycle
``cfg_write``     in   1      ``clk``   strip   1 for a write, 0 for a read
``cfg_addr``      in   5      ``clk``   strip   partition register address (section 9.2)
``cfg_wdata``     in   16     ``clk``   strip   write data
``cfg_rdata``     out  16     ``clk``   strip   read data
``pix_valid``     out  1      ``clk``   strip   a sample transfers in this cycle
``pix_ready``     in   1      ``clk``   strip   0 is a stop request (section 10)
``pix_data``      out  12     ``clk``   strip   sample
``pix_sof``       out  1      ``clk``   strip   first sample of a frame
``scan_en``       in   1      ``clk``   strip   scan shift enable, not registered
``scan_mode``     in   1      static    strip   test mode, not registered
``scan_in``       in   2      ``clk``   strip   scan chain inputs, not registered
``scan_out``      out  2      ``clk``   strip   scan chain outputs, not registered
================  ===  =====  ========  ======  ========================================================

4. Compressed stream
====================

4.1 Words
---------

The stream on ``cs_*`` is a sequence of 64-bit words, each accepted in a cycle in
which ``cs_valid`` and ``cs_ready`` are both 1. The kind of a header word is given
by its tag in bits [63:60], as the next table shows.

======  =============  ========  ==================================================
Tag     Kind           Bits      Field
======  =============  ========  ==================================================
4'hA    frame header   [56]      frame parity
                       [31:16]   W in pixels
                       [15:0]    H in pixels
4'h5    packet header  [56]      frame parity
                       [54:52]   plane, 0 to 3
                       [50:48]   decoder, 0 to N - 1
                       [3:0]     payload length, 1 to 8 words
======  =============  ========  ==================================================

The other bits of a header are written as 0 and are not checked. A packet header
is followed by its payload words, which may hold any value. A frame is a frame
header followed by the packets of its frame, and a stream starts with a frame
header.

4.2 Frame header
----------------

A frame header is valid if W and H meet the limits of section 2. Its parity
alternates from frame to frame in a conformant stream (0, 1, 0, 1 and so on, from
any start). When the parser accepts a valid frame header, it writes the frame's
size and step commit (section 12.3) to the four partitions over ``cfg_*``.
Packets that follow belong to this frame.

4.3 Packets and substreams
--------------------------

The coefficients that one decoder of one plane decodes in one frame form a
substream. Each decoder takes the coefficients of its own bands, as the next
table gives for N = 3. The bands are numbered as in Largs-IDWT Specification,
section 5.4, which also gives the assignment for the other values of N.

=======  ======================  ==========  ===========
Decoder  Bands                   Band index  Peak load
=======  ======================  ==========  ===========
0        LL3, HL3, HL2, HL1      0, 1, 4, 7  1.0
1        LH3, LH2, LH1           2, 5, 8     0.875
2        HH3, HH2, HH1           3, 6, 9     0.875
=======  ======================  ==========  ===========

The peak load is the number of coefficients a cycle that the decoder takes in
the slots in which all three levels take input, one level-1 A slot in four.
Decoder 0 then has no spare cycle.

A substream starts at a word boundary, its last word is padded with zeros, and
it is cut, in order, into packets of 1 to 8 payload words. A frame holds at least
one word for each (plane, decoder) pair. The parser writes the payload words of a
valid packet, in order, into the region of that plane and decoder, a circular
buffer of 64 words, and the top sends them to the partition over the link
(section 8).

4.4 Packet order
----------------

Within a frame, packets are ordered by the schedule index of the first
coefficient whose code, a RUN symbol included, has a bit in the packet's first
payload word. Ties are broken by plane and then by decoder. The schedule index
counts coefficients over the whole stream in the order given in Largs-IDWT
Specification, section 5.4, so every packet of a frame precedes every packet of
the next frame.

The block relies on this order. With it, a full region can only hold the stream
while the other substreams already hold the words that the partitions need to
drain it. A stream that breaks the order can hold ``cs_ready`` low for good, and
so can a frame that ends early (section 15).

4.5 Errors
----------

The parser checks each word where it expects a header, and recovers as the next
table gives. Each flag is a sticky bit of the ERRORS register (section 12.2).

=====================================================  ==============  ====================================================
Case                                                   Flag            Action
=====================================================  ==============  ====================================================
Frame header with a size outside the limits            ``ERR_HEADER``  The header is dropped, and so is every word up to
                                                                       the next word with tag 4'hA.
Packet header with length 0 or more than 8             ``ERR_LENGTH``  The header word is dropped, and the next word is
                                                                       taken as a header.
Word with another tag where a header is expected       ``ERR_LENGTH``  The word is dropped, and the next word is taken
                                                                       as a header.
Packet with plane above 3 or decoder N or above        ``ERR_INDEX``   The header and its payload are dropped.
Packet whose parity differs from the frame header's    ``ERR_PARITY``  The header and its payload are dropped.
=====================================================  ==============  ====================================================

A packet with a bad index and a bad parity flags ``ERR_INDEX`` only. A packet
header with a bad length flags ``ERR_LENGTH`` only, whatever its index and
parity. While the
parser skips after an invalid frame header, it flags nothing and takes any word
with tag 4'hA as a frame header, a payload word included. A frame that ends early
(packets missing at its end) raises no parser flag. The decoders then follow the
word rules of section 8.3, and section 4.7 gives how the top makes sure that a
later frame's words reach them.

4.6 Flow control
----------------

``cs_ready`` is 0 while the core is in reset, while CONTROL.ENABLE is 0, and
while the parser's input queue of four words is full, which follows within two
words when the parser waits on a full region or holds a valid frame header
because four frames are in flight (parsed and not yet fully output as quads). It
can also be 0 for a few cycles while the parser writes a frame header to the
partitions or writes the markers of section 4.7. A word transferred while
``cs_ready`` is 1 is always taken. After a write of 0 to ENABLE takes effect,
``cs_ready`` is 0 within 3 cycles, before ``reg_ack`` rises.

4.7 Damaged frames
------------------

A frame that ends early, or that has no word for a decoder, leaves that decoder
without the bits that it needs. It waits until a word of a later frame reaches
its FIFO, and then starves by rule 3 of section 8.3. Two rules of the top make
sure that such a word comes.

Frame-close markers. When the parser meets a frame header, valid or invalid,
while a frame is open, every region that received no payload word of that frame
first gets one marker word, 64'h0, tagged with that frame. The markers are
written in region order (plane x N + decoder, lowest first) and wait for room
like payload words, and the header is then handled as section 4.2 gives. A
conformant frame holds a word for every decoder, so markers appear only in a
damaged stream. A decoder reads the marker as one escape code of value 0
(41 bits), needs bits that the word does not hold, and starves on the next
frame's first word. Every coefficient of that decoder in that frame is
therefore 0, as for a decoder that starves at its first symbol. With markers
each frame holds a word for each decoder, so the frame tag never wraps onto a
frame that a decoder has not started.

Stream watchdog. A decoder that waits can stop its plane, and through the merger
every plane, while the words that follow it in the stream fill the other
regions. The parser then waits on a full region before it reaches the word that
would let the decoder go on. The parser counts the cycles in which it holds a
payload or marker word for a full region. The count restarts whenever a word is
read out of any region, a quad is transferred, or the parser does not wait, and
it holds in a cycle in which ``quad_valid`` is 1 and ``quad_ready`` is 0. When
the count reaches WATCHDOG (section 12.2), the watchdog expires, and three
things follow.

1. The parser drops the word that it holds and every payload word after it up
   to the next frame header. The markers of the closing frame are still written
   at that header.
2. Every word that is in a region at the expiry is read out and dropped by the
   link senders, without a credit and without reaching the link. These words
   would otherwise keep the regions of the stopped planes full, so that the
   next frame's packets could not pass them. Words written after the expiry,
   markers among them, are sent as usual.
3. ERRORS.STOPPED is set.

The signals reach the parser through pipeline registers, so the expiry comes
between WATCHDOG and WATCHDOG + 8 cycles after the later of the last word read
or quad and the cycle in which the parser began to wait. A WATCHDOG of 0 turns
the watchdog off and holds the count at 0.

In a conformant stream the parser waits on a full region only while every other
substream holds the words that the partitions need to drain it (section 4.4).
A region read or a quad then follows within the longest stretch without
output, the lead-in passes and the first level-1 pass of a frame, which is
7 x PW / 4 cycles (3,584 at PW = 2048). The reset value of 16,384 leaves more than
four times that at full size, so it never drops a word of a conformant stream.

The next table gives what the ports show.

=========================================  =================================================
Case                                       Ports
=========================================  =================================================
A frame ends early and the stream does     The frame decodes by section 8.3, with 0 for
not stop                                   every coefficient that the starved decoder
                                           misses, as the reference model gives.
A frame has no word for a decoder          As above, through the decoder's marker, when
                                           the stream does not stop. Any number of such
                                           frames in a row is recovered.
The stream stops after damaged frame d,    The samples of frames d to p are not
and the watchdog expires while the parser  specified. Every quad of these frames is
is in frame p (d, or d + 1 when the        sent, with ``quad_sof`` and ``quad_eol`` as for
parser had passed frame d's end)           any frame, and FRAMES counts them.
                                           ERRORS.STOPPED is set, and ERRORS may show any
                                           plane as starved. The frames after p decode
                                           exactly.
A core reset during any of these           Section 13.1. The recovery is cleared with
                                           the rest of the state.
=========================================  =================================================

5. Entropy code
===============

5.1 Bits and contexts
---------------------

A decoder reads its substream most significant bit first, bit 63 of a word
first. For each band that it decodes it keeps a context of two values, the
parameter k (0 to 14, initially 2) and the run counter rc (16 bits, initially 0).
All contexts are set to their initial values at the start of each frame.

5.2 Symbols
-----------

A symbol is read with a parameter k as follows. Let z be the number of 0 bits
before the first 1 bit, counted up to 24.

* If z < 24, the symbol is z + 1 + k bits long and its value is (z << k) joined
  with the next k bits.
* If z = 24, the symbol is an escape of 41 bits. The bit after the 24 zeros is
  skipped whatever it holds (the encoder writes 1), and the value is the
  following 16 bits, unsigned.

The encoder uses the escape if and only if (value >> k) >= 24. Values are below
65536. A damaged substream can code a larger value, of which the decoder keeps
the low 16 bits.

5.3 Coefficients and zero runs
------------------------------

A coefficient of band b is decoded with that band's context as follows.

1. If rc > 0, the coefficient is 0, rc is decreased by 1, no bits are read and k
   is unchanged.
2. Otherwise a symbol with parameter k is read, giving u. The coefficient is
   q = u / 2 for an even u and q = -(u + 1) / 2 for an odd u.
3. The parameter is then updated. With p = z, the symbol's zero count, k becomes
   min(k + 1, 14) if the symbol was an escape or p >= 2. Below 65536, p equals
   u >> k, and only a damaged substream codes a larger value. Otherwise k becomes k - 1 if p = 0, k > 0 and
   u < 2^(k - 1). Otherwise k is unchanged.
4. If u = 0 and k was 0 before the update, a RUN symbol with parameter 3 follows
   at once, giving r, and rc becomes r. The RUN symbol belongs to this
   coefficient.

The run length r is the number of further zero coefficients of the same band in
the frame, counted in the coefficient order, up to 65535. Where a longer run is
capped, the next zero is coded as a symbol again.

5.4 Frame end
-------------

After a decoder's last coefficient of a frame, the bits left in its bit buffer
are discarded, the rest of the current word included. Its next frame starts at the
next word of its substream.

6. Dequantization
=================

Each (plane, band) has a step of 16 bits, unsigned, with 12 integer and 4
fraction bits. Its reset value is 16, which is 1.0 and makes the code lossless. A
decoded integer q is reconstructed as

    r = (q x step + 8) >> 4

where the shift is arithmetic (the floor of the quotient), and r is saturated to
-32768 to 32767. The steps that a frame uses are given in section 12.3.

7. Inverse transform
====================

7.1 One dimension
-----------------

Each plane is a three-level integer 5/3 wavelet, the reversible transform of
JPEG 2000. The inverse in one dimension takes a low band s[0 .. M - 1] and a high
band d[0 .. M - 1] and gives x[0 .. 2M - 1]:

    x[2n]     = s[n] - floor((d[n - 1] + d[n] + 2) / 4),    with d[-1] = d[0]

    x[2n + 1] = d[n] + floor((x[2n] + x[2n + 2]) / 2),      with x[2M] = x[2M - 2]

The encoder's forward transform is its exact inverse, d[n] = x[2n + 1] -
floor((x[2n] + x[2n + 2]) / 2) and then s[n] = x[2n] + floor((d[n - 1] + d[n] + 2)
/ 4), with the same extensions.

7.2 Levels
----------

Level l (3, then 2, then 1) reconstructs an array of (PW >> (l - 1)) columns by
(PH >> (l - 1)) rows from four bands of (PW >> l) x (PH >> l). The bands and their
index b are listed in Largs-IDWT Specification, section 5.4. LL3 is the only coded
low band. The low band of level l - 1 is the output of level l.

At each level each band row is first synthesized horizontally, L row n from the
LL and HL rows n and H row n from the LH and HH rows n. The rows are then
synthesized vertically:

    E(n) = L(n) - floor((H(n - 1) + H(n) + 2) / 4),    with H(-1) = H(0), output row 2n

    O(n) = H(n) + floor((E(n) + E(n + 1)) / 2),        with E(M) = E(M - 1), output row 2n + 1

The forward transform takes the vertical analysis first and then the horizontal.

7.3 Arithmetic
--------------

Each value stored or passed between stages is 16-bit two's complement. Sums are
formed wide, and a stored result wraps to 16 bits (a valid stream never wraps).
The level-1 output samples are clipped to 0 to 4095 before they leave the
partition.

8. Link
=======

8.1 Transfer and credits
------------------------

The top feeds each partition over a link (``lnk_*``). A word transfers in every
cycle in which ``lnk_valid`` is 1, and there is no handshake per word. The
partition writes the word and its frame tag into the input FIFO of decoder
``lnk_dec``, which holds 4 words.

The top keeps a credit counter for each decoder, set to 4 by reset. It sends a
word for decoder d only while it sees ``lnk_ready`` at 1 and holds a credit for d,
and sending takes one credit. The partition raises ``lnk_credit[d]`` for one cycle
for each word that leaves decoder d's FIFO, whether the decoder uses it or drops
it, and each pulse returns one credit. A decoder FIFO therefore never overflows.
``lnk_ready`` is 0 while the partition is in reset.

8.2 Frame tag on the link
-------------------------

``lnk_frame`` carries the tag of the frame to which the word belongs, the frame's
number modulo 4. The top numbers the frames from 0 after reset, one for each
valid frame header that the parser accepts and pushes to the partitions. Each
partition counts the same pushes, so frame f is also entry f of its frame queue
(section 9.3). For each region the top keeps up to four frame boundary marks
beside the region's pointers, each with the tag of the words that follow it, so
that each word is sent with the tag of the frame whose header preceded its packet.
The parity bit of the packet header is checked by the parser (section 4.5) and
does not reach the link.

8.3 Decoder word rules
----------------------

Each decoder works through the frames in the order of the frame queue (section
9.3). With tags taken modulo 4, it follows these rules in frame f.

1. Until it has loaded a word of frame f, it drops every FIFO word tagged f - 1.
   These are the surplus of the frame before. Words of older frames have always
   left the FIFO by then.
2. It loads into its bit buffer only words tagged f, and it decodes a symbol once
   all its bits are in the buffer.
3. If it needs more bits and the word at the head of its FIFO carries another tag
   and is not dropped by rule 1, the word belongs to a later frame (f + 1, or
   f + 2 or f + 3 when frames in between have no word for the decoder). The
   decoder leaves the word in the FIFO and sets its sticky starved status. Every
   remaining coefficient of frame f, this one included, is then 0, with no bits
   read and the contexts unused.
4. After its last coefficient of frame f it discards the bits left in its bit
   buffer.

A frame that ends early, or holds no word at all for a decoder, thus costs that
frame only, and the next frame decodes exactly. Three frames in a row without
a word for a decoder are outside this specification, since the fourth frame's
words carry the tag f - 1. The top's markers give every frame a word for each
decoder (section 4.7). Section 4.7 gives how the top brings a later frame's
word to the waiting decoder.

9. Configuration bus
====================

9.1 Access
----------

The top reaches each partition's registers over its ``cfg_*`` bus. A write is
performed in a cycle with ``cfg_valid`` and ``cfg_write`` at 1. A read is made in
a cycle with ``cfg_valid`` at 1 and ``cfg_write`` at 0, and ``cfg_rdata`` shows
the value 3 cycles later and holds it until the next read. The bus carries one
access a cycle at most.

A partition takes accesses from the second cycle after ``rst_n`` rises at its
pin, because its reset register holds the logic behind the bus in reset for one
more cycle. An access in the first cycle is not performed. The top's first
access after a core reset comes later than that, since the request passes two
synchronizer stages and the bus's two pipeline registers after the release.

9.2 Partition registers
-----------------------

The partition's registers are listed in the next table. Addresses not listed read
0 and ignore writes, and write-only registers read 0.

============  ============  ====  =====================================================
Address       Name          Mode  Function
============  ============  ====  =====================================================
0x00 to 0x09  STEP[b]       R/W   [15:0] shadow step of band b, reset 16
0x10          FRAME_W       W     [8:0] WU of the next frame, held for FRAME_PUSH
0x11          FRAME_PUSH    W     [7:0] HU, [9] commit, [8] ignored. Pushes {WU, HU,
                                  commit} into the frame queue.
0x18          STATUS        R     [3:0] frames queued, [8] starved (sticky, cleared
                                  by the read that returns it)
============  ============  ====  =====================================================

9.3 Frame queue and steps
-------------------------

Each partition keeps a queue of four frame entries. The parser writes FRAME_W and
then FRAME_PUSH for each valid frame header, and no other write reaches that
partition's bus between the two. If the pushed entry has commit 1, the shadow
steps are copied into the committed set in the same cycle.

Each level takes WU and HU from entry f at its first pass of frame f. Each decoder,
at its first coefficient of frame f, loads its bands' steps from the committed
set if entry f has commit 1, and otherwise keeps the steps it had. An entry is
released when level 1 has output the frame's last sample. The parser holds a
frame header while four frames are in flight, so a push never finds the queue
full.

10. Samples
===========

A partition sends its plane's samples on ``pix_*`` in raster order, row 0 columns
0 to PW - 1, then row 1 and so on. A sample transfers in every cycle in which
``pix_valid`` is 1. ``pix_sof`` is 1 with the first sample of each frame.

``pix_ready`` at 0 is a stop request. From the first cycle in which it is 0 at the
partition pin, the partition sends at most 16 more samples, and it sends no more
until ``pix_ready`` is 1 again. Once ``pix_ready`` is 1 again at the pin, the
next sample follows within 7 cycles, unless level 1 is between two slots or
waits for a band sample (Largs-IDWT Specification, section 5.7). The
merger lowers ``pix_ready`` while fewer than 16 places plus its own round trip
are free in its FIFO for that plane, so no sample is lost, and raises it again
while the FIFO still holds enough samples to last until the next one arrives
(Largs-IDWT Specification, section 6.7).

11. Quads
=========

The top sends one quad for each sample position of the planes, in raster order,
on a valid and ready handshake (``quad_valid`` holds the quad until it is taken).
Lane p of ``quad_data``, bits [16p + 15:16p], holds {4'b0, sample of plane p}, so
the quad at (y, x) holds the Bayer pixels in rows 2y and 2y + 1 and columns 2x and
2x + 1. ``quad_sof`` is 1 with the first quad of a frame, and ``quad_eol`` is 1
with the last quad of each row (x = PW - 1).

The cycles at which quads come follow the slot schedule. The edge at which the
first quad after a core reset is offered, and the cycles between the rows of a
frame with ``quad_ready`` at 1, are derived in Largs-IDWT Specification,
section 5.7.

12. Register port
=================

12.1 Handshake
--------------

The register port is a four-phase request and acknowledge in the ``reg_clk``
domain. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The block performs the access and raises ``reg_ack``, and
for a read ``reg_rdata`` is valid while ``reg_ack`` is 1. The host then lowers
``reg_req``, the block lowers ``reg_ack``, and only then may a new request start.
The inputs stay stable until the host has seen ``reg_ack`` at 1.

The registers are in the ``clk`` domain. An access takes effect in the ``clk``
cycle in which the core side performs it, and ``reg_ack`` rises after that, so a
write that the host has seen acknowledged has taken effect.

12.2 Register map
-----------------

The registers are 32 bits wide at word addresses, as the next table lists them.
Bits not listed read 0 and ignore writes. Other addresses read 0, ignore writes
and are acknowledged normally. Mode R/W1C means that a bit is read, and cleared by
writing 1 to it. All values here are reset by ``rst_n``.

====================  ========  =====  ========================================================
Address               Name      Mode   Function
====================  ========  =====  ========================================================
0x0000                ID        R      32'h4C49_4457
0x0001                CONTROL   R/W    [0] ENABLE, reset 1, stream accepted while 1.
                                       [1] COMMIT, write 1 to commit the steps (section
                                       12.3), reads 1 while the commit is pending.
0x0002                STATUS    R      [2:0] frames in flight (0 to 4), [3] commit pending
0x0003                ERRORS    R/W1C  [0] ERR_HEADER, [1] ERR_INDEX, [2] ERR_PARITY,
                                       [3] ERR_LENGTH, [7:4] plane p starved,
                                       [8] STOPPED (section 4.7)
0x0004                FRAMES    R      frames fully output as quads since reset, wraps
0x0005                WATCHDOG  R/W    [15:0] stream watchdog limit in ``clk`` cycles,
                                       reset 16,384, 0 turns the watchdog off
                                       (section 4.7)
0x0100 + 16p + b      STEP      R/W    [15:0] step of plane p (0 to 3), band b (0 to 9),
                                       reset 16
====================  ========  =====  ========================================================

A write to CONTROL writes ENABLE from bit 0, so a commit with the stream enabled is
a write of 3. A write of 1 to COMMIT while it reads 1 has no effect. The ERRORS
bits are sticky. Bit 4 + p is set when
partition p reports its starved status (section 8.3). A write to STEP reaches
plane p's shadow over ``cfg_*``, and a read of STEP returns that shadow.

12.3 Step commit
----------------

Steps written over the register port go to each plane's shadow set and do not
affect decoding until they are committed. A write of 1 to CONTROL.COMMIT attaches
the shadow sets of all four planes to the next frame header that the parser
accepts. That frame is decoded with the committed steps for all planes and bands,
and so are the frames after it until the next commit. After reset each step is
16 in the shadow, the committed set and the decoders.

COMMIT reads 1 until every plane has started the output of the committed frame.
A read of CONTROL or STATUS that starts after that frame's first quad has been
transferred therefore returns COMMIT at 0. Section 14 gives the outcome when a
commit or a step write meets a frame header.

13. Resets
==========

The two resets are active low and asserted asynchronously, and each is released
through a synchronizer in its own domain. ``rst_n`` is also released through a
synchronizer in the ``reg_clk`` domain, which clears only the register port's
acknowledge synchronizer (section 13.1). The clock of each reset's own domain
must run during its minimum length. What each reset does alone is given in the
next table.

===============  ===============  ==============================  ==================================
Reset            Minimum length   Clears                          Ports while it is low
===============  ===============  ==============================  ==================================
``rst_n``        4 ``clk``        the top's core logic, the four  ``cs_ready`` 0, ``quad_valid`` 0,
                 cycles           partitions, the register map    ``lnk_ready`` 0, ``pix_valid`` 0,
                                  and the register port's         ``reg_ack`` does not rise
                                  acknowledge synchronizer        (section 13.1)
``reg_rst_n``    4 ``reg_clk``    the port registers and the      ``reg_ack`` 0
                 cycles           handshake in the ``reg_clk``
                                  domain
===============  ===============  ==============================  ==================================

13.1 Core reset
---------------

``rst_n`` resets the top's core logic, the four partitions and the register map
to its reset values. Frames in flight are lost, and a quad offered but not taken
is withdrawn. SRAM contents are not cleared and are not needed (Largs-IDWT
Specification, section 3). After the release the parser expects a frame header,
and the first frame may have either parity.

The assertion is asynchronous in the synchronizer. It reaches the partitions'
registers through at most two clocked stages, the top's distribution register and
each partition's reset register. Four cycles are enough because each register of
the domain is in reset after the first two edges, and the last two cycles hold it
there with the clock running, so that each clock gate's enable register and each
SRAM enable is at its reset value before the release. The register port's
acknowledge synchronizer is cleared by the fall of ``rst_n`` itself, so a reset
of any length clears it. On release, the top and all four partitions leave reset
within four edges after ``rst_n`` rises, the partitions in the same cycle. The
acknowledge synchronizer leaves reset at the second ``reg_clk`` edge after
``rst_n`` rises.

A request is in progress while ``reg_ack`` is 0. After one whose ``reg_ack`` rose
before the reset began, its register holds either the written value or its reset
value. A request that is in progress when ``rst_n`` falls, or that starts during
the core reset, is held with ``reg_ack`` at 0. It is performed after the core
leaves reset and then acknowledged, a second time if it had been performed before
the reset began, so a read returns a value read after the reset. Each register
write is idempotent, so a repeated write has the same effect as one.

The rest of the ``reg_clk`` side is not reset by ``rst_n``. A request whose
``reg_ack`` is 1 when ``rst_n`` falls keeps ``reg_ack`` at 1 until the host lowers
``reg_req``, as in section 12.1. If ``reg_req`` is still 1 when the core leaves
reset, the core performs that request once more. The next request is still
acknowledged only after its own access. Whether ``reg_ack`` rose before the reset
is decided at the rising edge of ``reg_clk`` at which it rises. A fall of
``rst_n`` after that edge leaves ``reg_ack`` at 1, a fall before it keeps
``reg_ack`` at 0, and a fall within the reset path's delay of the edge may take
either outcome.

13.2 Register port reset
------------------------

``reg_rst_n`` resets only the ``reg_clk`` side, the port registers and the
handshake, and ``reg_ack`` is 0 while it is low. The register values and the
decoding are not affected. A transfer cut by ``reg_rst_n`` may or may not have
been performed in the core.

Four ``reg_clk`` cycles (80 ns) are enough because the synchronizer and the port
registers are asserted asynchronously, and because within that time the core side
sees the request fall through its two-stage synchronizer (two ``clk`` cycles,
16.8 ns) and returns its acknowledge to 0. The handshake is therefore idle when the
``reg_clk`` side leaves reset.

13.3 After a reset
------------------

After either reset ends, or both, a new request may start in the first
``reg_clk`` cycle. It is held until the handshake is idle and is then performed.
A stream word can be offered in the first cycle after the core reset ends, and it
is taken once ``cs_ready`` is 1. ``cs_ready`` first rises at the fifth rising
edge of ``clk`` after ``rst_n`` rises, or the third with ``scan_mode`` at 1, so
such a word is taken at the sixth edge. Largs-IDWT Specification, section 4.2
gives the registers on the way.

13.4 Resets in scan test
------------------------

With ``scan_mode`` at 1 both reset pins drive every register's reset directly,
past the synchronizers, so a low reset pin clears every chain register. The
tester therefore follows the protocol in the next table.

================  =========================================================
Pin               Value during scan shift
================  =========================================================
``clk``           tester clock, 40 ns, in phase with ``reg_clk``
``reg_clk``       tester clock, 40 ns, in phase with ``clk``
``scan_mode``     1
``scan_en``       1 while shifting, 0 for a capture cycle
``rst_n``         1 from before the first shift edge to after the last
``reg_rst_n``     1 from before the first shift edge to after the last
================  =========================================================

Each top chain starts in the ``clk`` registers and ends in the ``reg_clk``
registers before its partition. A lockup latch, open while the launching clock
is low, stands where a chain changes clock, so the two clock trees may differ in
insertion delay by up to half the shift cycle.

14. Requests that meet
======================

Where two requests can meet on one address or resource, the outcome is given in
the next table, or the table says that the order between them is free.

+------------------------------------+--------------------+------------------------------------------------------------+
| Requests                           | Resource           | Outcome                                                    |
+====================================+====================+============================================================+
| A CONTROL.COMMIT write and a frame | parser             | A header accepted in the cycle in which the COMMIT write   |
| header                             |                    | takes effect, or earlier, does not carry the commit. The   |
|                                    |                    | first header accepted after that cycle carries it.         |
+------------------------------------+--------------------+------------------------------------------------------------+
| A STEP write and the header that   | step shadow of a   | A STEP write that takes effect before that header is       |
| carries the commit                 | plane              | accepted is in the committed set, also when it was written |
|                                    |                    | after the COMMIT. For one that takes effect after the      |
|                                    |                    | header is accepted the order is free, and it may or may    |
|                                    |                    | not be in that set.                                        |
+------------------------------------+--------------------+------------------------------------------------------------+
| A COMMIT write while COMMIT reads  | CONTROL            | The write has no effect on the commit, which keeps its     |
| 1                                  |                    | header.                                                    |
+------------------------------------+--------------------+------------------------------------------------------------+
| A read and a write on one register | register port      | They never meet, because the port carries one request at a |
|                                    |                    | time. A read returns the value of the last write that took |
|                                    |                    | effect before it. A STEP read returns the shadow, not the  |
|                                    |                    | committed or active step.                                  |
+------------------------------------+--------------------+------------------------------------------------------------+
| A register request and a core      | register map       | A request in progress (``reg_ack`` 0) is held, then        |
| reset                              |                    | performed and acknowledged after the core leaves reset. A  |
|                                    |                    | request whose ``reg_ack`` rose before the reset is         |
|                                    |                    | finished, and its register holds either the written value  |
|                                    |                    | or its reset value (section 13.1).                         |
+------------------------------------+--------------------+------------------------------------------------------------+
| A parser write and a link read     | one substream SRAM | The order is free, an arbiter picks one. Neither is lost,  |
|                                    |                    | and a word is sent only after its write.                   |
+------------------------------------+--------------------+------------------------------------------------------------+
| A register block write or read and | one partition's    | Both are performed, in arbiter order. FRAME_W and its      |
| a frame push by the parser         | cfg_* bus          | FRAME_PUSH are never split by another write to that        |
|                                    |                    | partition.                                                 |
+------------------------------------+--------------------+------------------------------------------------------------+
| An ERRORS write of 1 and a new     | ERRORS             | The new error stays set.                                   |
| error of the same bit in the same  |                    |                                                            |
| cycle                              |                    |                                                            |
+------------------------------------+--------------------+------------------------------------------------------------+
| A STATUS read and a new starved    | partition STATUS   | The new event stays set and is returned by the next read.  |
| event in the same cycle            |                    |                                                            |
+------------------------------------+--------------------+------------------------------------------------------------+
| A FRAMES read and its increment in | FRAMES             | The order is free. The read returns the count before or    |
| the same cycle                     |                    | after the increment, never a mix.                          |
+------------------------------------+--------------------+------------------------------------------------------------+
| A credit pulse and a word sent for | credit counter     | Both are counted, and the counter is unchanged.            |
| the same decoder in the same cycle |                    |                                                            |
+------------------------------------+--------------------+------------------------------------------------------------+
| A frame push with commit and a     | committed step set | They never meet. A new commit can only be written after    |
| decoder loading its steps          |                    | every plane has started the output of the frame of the     |
|                                    |                    | earlier commit, and every decoder has loaded its steps     |
|                                    |                    | before that.                                               |
+------------------------------------+--------------------+------------------------------------------------------------+
| A frame push and a level taking    | frame queue        | They never meet on one entry. A push writes a free entry,  |
| its frame size                     |                    | and an entry is released only after its frame's last       |
|                                    |                    | sample.                                                    |
+------------------------------------+--------------------+------------------------------------------------------------+
| A valid frame header while four    | parser             | The header is held with cs_ready at 0 until a frame has    |
| frames are in flight               |                    | been fully output as quads. No header is lost.             |
+------------------------------------+--------------------+------------------------------------------------------------+
| A payload word for a full region   | region             | The word is held with cs_ready at 0 until its decoder's    |
|                                    |                    | link sender frees a place, or until the watchdog expires   |
|                                    |                    | (section 4.7).                                             |
+------------------------------------+--------------------+------------------------------------------------------------+
| A WATCHDOG write and a running     | parser             | The new limit applies within 20 cycles after the write     |
| count                              |                    | takes effect. A count already at or above it expires then. |
+------------------------------------+--------------------+------------------------------------------------------------+
| A watchdog expiry and a region     | parser             | The read wins. The count restarts and nothing is dropped.  |
| read or quad in the same cycle     |                    |                                                            |
+------------------------------------+--------------------+------------------------------------------------------------+
| A CONTROL.ENABLE write of 0 and a  | cs_* port          | A word transferred while cs_ready is 1 is taken. No word   |
| stream word in the same cycle      |                    | is taken once cs_ready is 0.                               |
+------------------------------------+--------------------+------------------------------------------------------------+
| pix_ready falling and the samples  | merger FIFO        | At most 16 more samples follow, and all are stored.        |
| on their way                       |                    |                                                            |
+------------------------------------+--------------------+------------------------------------------------------------+
| A register port reset and a        | register handshake | The transfer may or may not have been performed (section   |
| transfer in progress               |                    | 13.2).                                                     |
+------------------------------------+--------------------+------------------------------------------------------------+

15. Limitations
===============

The block is specified for conformant streams. Section 4.7 gives how it recovers
from frames that end early or lack a decoder's words. The cases below are
recovered less well.

* A damaged frame with no frame after it is not completed. Its waiting decoder
  needs a word of a later frame, and the watchdog counts only while the parser
  waits on a full region.
* When the parser has passed the damaged frame's end before the regions fill,
  the watchdog expires in the next frame and drops the rest of it, so an intact
  frame is lost with the damaged one (section 4.7). The top cannot bring the
  waiting decoder a word of that frame without the words that the stopped
  planes hold in front of it, and the decoder word rules (section 8.3) have no
  word that a decoder skips. ERRORS.STOPPED and the starved bits carry no frame
  number. FRAMES, read when STOPPED is first seen, bounds the frames concerned.
* A marker that waits for room when the watchdog expires is not written. Its
  region then holds no word of that frame, which is harmless unless the same
  decoder also misses words in the two frames after it.
* A stream cut inside a packet, so that the packet's header gives more payload
  words than follow it, makes the parser take the words after the cut as
  payload, a frame header among them. The frame whose header is lost is not
  decoded, its packets are dropped with ERR_PARITY, and the parser finds the
  frame header after it. A word that the parser wrongly takes as a valid frame
  header pushes a frame of that header's size, whose decoders starve through
  their markers.
* A stream that does not start with a frame header, or whose packets break the
  order of section 4.4, is outside this specification.
