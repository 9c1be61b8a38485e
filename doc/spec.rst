Kerala-TNR specification
========================

Kerala-TNR decodes two channels of 720p30 composite video from a 10-bit AFE and
removes temporal noise from both before sending them to the recorder as 8-bit
BT.656-style 4:2:2. It replaces the old 3D-comb part on DVR boards and keeps its
pinout. The previous filtered frame of each channel is held in an external
16-bit SDR SDRAM at 4 bits per pixel and serves as the reference for the next
frame. The chip is one flat design in IHP SG13G2: a 100-pad ring around about
63,000 logic cells and ten single-port SRAMs, with a 120 MHz core clock.

Ports and registers are specified in ``interface.rst``. Every formula below is
bit-exact and is implemented the same way in the reference model (``model/``)
and in the RTL.

Conventions
-----------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``clamp(v, lo, hi)`` limits ``v`` to the range.
``clampS(v, L)`` is ``clamp(v, -L, L)``. Samples are counted from zero.

Data flow
---------

Each channel is a lane of its own (``video_lane``, instances ``u_lane0`` and
``u_lane1``). A lane has an AFE-clock part and a core-clock part, joined by two
asynchronous FIFOs.

.. code-block:: text

   afe_d -> capture -> sync_detector -> input FIFO -> line writer -> comb line memory
                |                                                        |
                |                      comb_filter -> chroma_demodulator -> motion_detector
                |                                                        -> temporal_filter
                |                                      frame_codec (decode ref, encode out)
                v                                                        |
   vout_d <- bt656_formatter <------------ output FIFO <-----------------+

The input FIFO carries every sample of every line, tagged, into the core clock
domain. The core writes each active line into the comb line memory as it
arrives. Processing of picture line n-1 starts when line n begins to arrive and
reads the memory at the output rate, which is half the input rate during the
active line, because the 4:2:2 output carries two bytes per pixel at one byte
per sample clock. The line memory absorbs the rate change, so no other
line-sized buffer is needed. The output of line n-1 must end before the output
of line n begins, which is where the first line-length bound of the legal range
comes from (see `Legal configurations`_).

Every core unit accepts one sample per core cycle. The processing pipeline is
fed only when the output FIFO has room for every pixel already in flight, so
the pipeline itself never stalls.

Input and sync detection
------------------------

``afe0_d`` and ``afe1_d`` are captured on the rising edge of ``afe_clk``. The
``sync_detector`` of each lane slices the captured sample ``s`` against
``SYNC_THRESHOLD``. A sample with ``s < SYNC_THRESHOLD`` is a sync sample.

* A run of at least ``HSYNC_MIN`` sync samples is a sync pulse. Shorter runs are
  ignored.
* A line starts at the first non-sync sample after a sync pulse. That sample has
  position ``x = 0``, and ``x`` counts up by one every sample until the next line
  starts.
* A pulse of at least ``VSYNC_MIN`` samples is a vertical sync. The line that it
  starts is line 0 of a frame. Every other line start increments the line number.
* Samples with ``BURST_START <= x < BURST_START + BURST_LENGTH`` form the burst
  window.
* Samples with ``ACTIVE_START <= x < ACTIVE_START + ACTIVE_LENGTH`` on lines
  ``FIRST_ACTIVE_LINE <= line < FIRST_ACTIVE_LINE + ACTIVE_LINES`` are active.
  The active sample index is ``j = x - ACTIVE_START`` and the active line index
  is ``p = line - FIRST_ACTIVE_LINE``.

The detector is *line locked* from the first line start after reset or after a
loss of sync. It loses sync when ``x`` reaches ``LINE_LENGTH + 64`` with no new
line start, and it is then unlocked until the next line start. The lane is
*frame locked* from the first vertical sync that comes while the detector is
already line locked. A vertical sync whose line start ends the unlocked state
does not frame lock, but the next one does. Lines before that are not tagged
active, and the frame counter of the lane starts at that vertical sync. A loss
of sync ends frame lock and clears the lane's two frame buffer valid bits.
From release 1.2 a loss that ends frame lock also sets the lane's sticky
sync-lost bit in ``STATUS`` (see `Configuration`_).

Each sample enters the input FIFO as one 16-bit entry:

==========  ==================================================================
Bits        Meaning
==========  ==================================================================
[9:0]       sample ``s``
[10]        active
[11]        burst window
[12]        line start (``x = 0``) of a frame-locked line
[13]        frame start (line start of line 0)
[14]        last active line (set on every sample of that line)
[15]        geometry changed (with frame start, see `Configuration`_)
==========  ==================================================================

The input FIFO is 8 entries deep with Gray-coded pointers. The core side reads
one entry per core cycle whenever one is present, so it never fills, even when
``afe_clk`` equals the core clock.

Comb line memory
----------------

Each lane has two 512x64 memories (``u_comb.u_line_mem0`` and
``u_comb.u_line_mem1``) that hold four line slots of 256 words. The lane's
active lines take the slots in turn, and the turn runs on across frame starts:
the ``n``-th active line since the lane's soft reset (from 0) goes to slot
``n mod 4``. A frame's first line therefore never lands in the slot of the
frame before's last two lines, which may still be read when it arrives. Slots 0
and 1 are in ``u_line_mem0``, slots 2 and 3 in ``u_line_mem1``, and slot ``q``
starts at address ``(q mod 2) x 256``.
A word holds six samples. Active sample ``j`` is in word ``j / 6`` at bits
``[10k+9:10k]`` with ``k = j mod 6``. Bits [63:60] are zero, and so are unused
sample fields of the last word of a line.

The line writer packs samples as they arrive and writes each word when it is
full, or at the end of the active window. Processing reads sample ``j`` of the
line being written only after the word that holds it has been written. Reads
and writes meet on one slot only in that way, so the outcome is always the new
data. Writes have priority over reads on each memory. Because the reader
prefetches words, a write waits at most one cycle.

Comb filter
-----------

For output line ``p`` the comb uses ``s0`` from line ``p-1``, ``s1`` from line
``p`` and ``s2`` from line ``p+1``, all at the same active sample ``j``. At the
first active line ``s0 = s2``, and at the last ``s2 = s0``. With a single active
line both are ``s1``. The composite subcarrier inverts from line to line, so
lines ``p-1`` and ``p+1`` carry chroma opposite to line ``p``.

.. code-block:: text

   d02 = |s0 - s2|
   c3  = (2*s1 - s0 - s2) >>> 2
   cu  = (s1 - s0) >>> 1
   cd  = (s1 - s2) >>> 1
   c   = c3               if d02 <= COMB_THRESHOLD
         cu               else if |cu| <= |cd|
         cd               otherwise
   y   = s1 - c

``c`` is 11 bits signed and ``y`` 12 bits signed.

Luma
----

.. code-block:: text

   Y(j) = clamp(16 + (((y(j) - BLANK_LEVEL) * LUMA_GAIN + 128) >>> 8), 1, 254)

Chroma demodulator
------------------

The subcarrier is generated by a numerically controlled oscillator whose phase
at line position ``x`` is ``theta(x) = (x * NCO_INCREMENT) mod 2^32``. It
restarts at every line start. The sine table has 256 entries per turn:

.. code-block:: text

   sinT(k) = round(255 * sin(2*pi*k/256))        (9 bits signed, k = 0..255)
   cosT(k) = sinT((k + 64) mod 256)

**Burst phase.** Over the burst window of each line the demodulator forms, with
``b = s - BLANK_LEVEL`` and ``k = theta(x)[31:24]``:

.. code-block:: text

   I = sum of b * cosT(k)        Q = sum of b * sinT(k)

Both sums are 28 bits signed. The burst angle ``beta`` (16 bits, one turn is
65536) is ``atan2(-I, -Q)``, computed by CORDIC vectoring on ``X = -Q``,
``Y = -I`` (30 bits signed):

.. code-block:: text

   z = 0
   if X < 0:  X = -X; Y = -Y; z = 32768
   for i in 0..13:
       if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + A[i]
       else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A[i]
   beta = z mod 65536
   A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

``A[i]`` is ``round(atan(2^-i) * 65536 / (2*pi))``. The burst angle of line
``p`` is measured while the line arrives and is kept with its line slot.

**Mixers.** For active sample ``j`` of line ``p`` at position ``x = ACTIVE_START
+ j``:

.. code-block:: text

   psi(j) = (theta(x)[31:16] + beta(p) + HUE) mod 65536
   k      = psi(j)[15:8]
   u(j)   = c(j) * sinT(k)        v(j) = c(j) * cosT(k)       (20 bits signed)

**Low-pass filter.** ``u`` and ``v`` are filtered by a symmetric FIR of
``CHROMA_TAPS`` taps (``N``, odd, 5 to 13). Its coefficients are the binomial
numbers of order ``N-1``, which sum to ``2^(N-1)`` and null the 2fsc mixing
product at fs/2 exactly:

===  ==================================================  =====
N    Coefficients                                        Shift
===  ==================================================  =====
5    1 4 6 4 1                                           4
7    1 6 15 20 15 6 1                                    6
9    1 8 28 56 70 56 28 8 1                              8
11   1 10 45 120 210 252 210 120 45 10 1                 10
13   1 12 66 220 495 792 924 792 495 220 66 12 1         12
===  ==================================================  =====

.. code-block:: text

   U(j) = (sum over t of h[t] * u(j + t - (N-1)/2)) >>> (N-1)

``u`` and ``v`` are zero outside ``0 <= j < ACTIVE_LENGTH``. ``V(j)`` is formed
the same way. The filter produces one output per cycle at every length.

**4:2:2.** Chroma is kept at even pixels:

.. code-block:: text

   Cb(i) = clamp(128 + ((U(2i) * CHROMA_GAIN + 8192) >>> 14), 1, 254)
   Cr(i) = clamp(128 + ((V(2i) * CHROMA_GAIN + 8192) >>> 14), 1, 254)

Pixel pair ``i`` is sent as ``Cb(i) Y(2i) Cr(i) Y(2i+1)``.

Frame codec
-----------

The reference is stored at 4 bits per pixel. A block of eight pixels (8 Y, 4
Cb, 4 Cr, all 8 bits) is packed into one 32-bit word. Y is coded by DPCM with a
step chosen per block, and each chroma component by its block mean.

========  =====================================================================
Bits      Field
========  =====================================================================
[31:26]   ``yb = Y0 >> 2``
[25:24]   ``ye``, the step exponent (step ``1 << ye``)
[23:10]   ``q1`` to ``q7``, 2 bits signed each, ``q1`` in [23:22]
[9:5]     ``cb5 = ((Cb0 + Cb1 + Cb2 + Cb3 + 2) >> 2) >> 3``
[4:0]     ``cr5``, the same for Cr
========  =====================================================================

Decoding:

.. code-block:: text

   r0 = yb*4 + 2
   ri = clamp(r(i-1) + qi * (1 << ye), 0, 255)         for i = 1..7
   Cb = Cr = cb5*8 + 4 and cr5*8 + 4, for all four chroma samples

Encoding tries the four steps side by side. For step exponent ``e``:

.. code-block:: text

   r0 = yb*4 + 2
   qi = clamp((Yi - r(i-1) + ((1 << e) >> 1)) >>> e, -2, 1)
   ri = clamp(r(i-1) + qi * (1 << e), 0, 255)
   err(e) = max over i = 0..7 of |Yi - ri|

It keeps the ``e`` with the smallest ``err``, the smallest ``e`` on a tie.

**Largest error on static content.** Because the codec is lossy, its bound
depends on the picture. ``model/codec_bounds.py`` measures it exhaustively
(random blocks for the 8-code ramps) and fails if a figure below is exceeded:

=========================================================  ======================
Content of a block                                         Largest error (codes)
=========================================================  ======================
flat Y, or Y changing by at most 1 code per pixel          2
Y changing by at most 8 codes per pixel                    4
flat chroma component                                      4
chroma edge between the 2nd and 3rd sample                 half the edge + 4.5
chroma edge after the 1st or 3rd sample                    3/4 of the edge + 4.5
=========================================================  ======================

A luma step inside a block is followed at most 8 codes per pixel upward and 16
downward, so a step of 16, 32 or 128 codes upward leaves 6 to 9, 22 to 25 or
118 to 121 codes of error. Such a block reads as motion and is not filtered,
which is the safe outcome. The motion thresholds (2 for Y and 4 for chroma by
default) and the filter's correction limits are set from the table, which
keeps the recursive filter from holding a codec error in a still picture.
Note that chroma that varies inside a block (fine colour detail) also reads as
motion, so such pictures get little chroma noise reduction.

Reference storage
-----------------

Each lane has a 512x32 write buffer (``u_codec.u_write_buffer``) and a 512x32
reference buffer (``u_codec.u_reference_buffer``). Both are split in two halves
of 256 words. The active lines take the halves in turn, as they take the comb
slots: the ``n``-th active line since the lane's soft reset uses half
``n mod 2`` (its slot mod 2), block ``b`` at address ``(n mod 2) x 256 + b``.
One half is filled while the other drains, also where a frame's first line
follows the last line of the frame before at once.

In the SDRAM each lane has two frame buffers. Bank = ``{lane, buffer}``, row =
``p``, and block ``b`` of line ``p`` sits at columns ``2b`` (bits [15:0]) and
``2b+1`` (bits [31:16]). A line takes ``ACTIVE_LENGTH / 4`` SDRAM words. In
frame ``f`` (the lane's frame counter) a lane reads its reference from buffer
``(f+1) mod 2`` and writes its filtered frame to buffer ``f mod 2``.

Each frame buffer has a valid bit. It is cleared when the lane starts writing a
frame into it, and set when the write-back of that frame's last active line
completes with no write-back of the frame dropped. All valid bits are cleared
by ``rst_n``, by SDRAM initialization and by BIST. A lane's two bits are
cleared by its soft reset, by a change of its frame geometry and by its loss of
sync. After such a clear only a frame that starts later can set a valid bit. A
frame ``f`` is filtered only if buffer ``(f+1) mod 2`` is valid when the
lane requests the reference of its first active line. Otherwise the lane makes
no reference reads in that frame and passes the input through.

Motion detector
---------------

For pixel ``x`` of line ``p`` with reference ``rY``, ``rCb``, ``rCr`` from the
decoded reference block, and ``i = x >> 1``:

.. code-block:: text

   dY   = |Y(x) - rY(x)|
   dC   = max(|Cb(i) - rCb(i)|, |Cr(i) - rCr(i)|)
   e    = max(dY - MOTION_THRESHOLD_Y, 0) + max(dC - MOTION_THRESHOLD_C, 0)
   mraw = min(15, e >> MOTION_SHIFT)
   hs   = max(h(x-1), h(x), h(x+1))                    (missing neighbours read 0)
   m(x) = max(mraw, hs - SPREAD_DECAY, 0)

``h`` is the motion of line ``p-1`` as stored in the motion history memory
(``u_motion.u_history``, 512x16, four 4-bit values per word, pixel ``x`` in word
``x >> 2`` at bits ``[4(x mod 4)+3 : 4(x mod 4)]``). Line ``p`` then overwrites
``h(x)`` with ``m(x)``. For the first active line of a frame ``h`` reads 0. When
the line has no reference, ``m(x) = 0`` and the history is written with zeros.

Temporal filter
---------------

.. code-block:: text

   kY   = K_TABLE_Y[m(x)]                               (4 bits)
   kC   = K_TABLE_C[max(m(2i), m(2i+1))]
   Yo   = clamp(Y + clampS((kY * (rY - Y) + 8) >>> 4, LIMIT_Y), 1, 254)
   Cbo  = clamp(Cb + clampS((kC * (rCb - Cb) + 8) >>> 4, LIMIT_C), 1, 254)
   Cro  = clamp(Cr + clampS((kC * (rCr - Cr) + 8) >>> 4, LIMIT_C), 1, 254)

The output moves at most ``LIMIT_Y`` or ``LIMIT_C`` from the decoded input,
which keeps a codec error from building up in a still picture. The motion
thresholds should be set at or above the codec's bound for the content (2 for Y
and 4 for chroma by default), so that codec error alone does not read as
motion. A line without a reference, or with ``TNR_ENABLE`` clear, passes
``Y``, ``Cb`` and ``Cr`` through unchanged. ``TNR_ENABLE`` changes only the
output. Reference reads, late counts and write-backs go on as with it set. The
encoder always codes the output pixels, filtered or not.

Line schedule of a lane
-----------------------

Let ``E(m)`` be the core cycle in which the line start of input line ``m`` is
read from the input FIFO. At ``E(m)`` line ``p = m - 1 - FIRST_ACTIVE_LINE``,
if it is an active line, becomes ready for processing. Processing is paced by
the output, so the previous line may still be in the pipeline at ``E(m)``.
Processing of line ``p`` starts when the last sample of line ``p - 1`` has been
issued, or at ``E(m)`` if that is later. At that start (``proc_start``) the lane
checks whether the reference read of line ``p`` has completed. If it has not,
the line is *late*. It passes through unfiltered, the late counter increments,
and the unfinished read is cancelled.

The reference read of an active line goes into its own reference buffer half,
which the active line two before it used (line ``p - 2`` inside a frame, a
line of the frame before for lines 0 and 1). The lane requests it once the
first active sample of the line has been read from the input FIFO and the
decoder has read the last block of that earlier line. Nothing is requested
when the frame is not filtered. At the first active sample of line 0 the lane
decides whether the frame is filtered.

When the encoder has written the last block of a line it requests the
write-back of that line from its write buffer half, to row ``p`` of its own
frame's buffer. The lane's next write-back request supersedes an unfinished
one, which is counted as dropped. When the encoder is about to write the first
block of the active line two after it into the same half and the write-back is
still unfinished, that write-back is cancelled and counted as dropped. A
dropped write-back clears the valid bit of its buffer.

SDRAM scheduler
---------------

The scheduler runs in the core clock domain and drives the SDRAM through
``sdram_phy``, whose registers run on ``clk_sdram``, the core clock divided by
two. The scheduler changes its command outputs only in the core cycle after a
rising edge of ``clk_sdram``. Its phase register and the divider are released
by the same reset edge.

**Initialization.** After ``rst_n`` the scheduler holds CKE high and issues
NOP for ``INIT_WAIT`` microseconds (60 SDRAM cycles each, read live, so the
host may change it during the wait), then PRECHARGE ALL, eight AUTO REFRESH
commands and LOAD MODE REGISTER with ``13'h023`` (burst length 8, sequential,
CAS latency 2, burst writes). After ``tMRD`` it is ready. Until then every
request is answered as dropped (write) or late (read). Initialization restarts
only after ``rst_n``.

**Timing used (SDRAM cycles of 16.667 ns).**

=========  ====================  =======================================
Parameter  Used                  Rule
=========  ====================  =======================================
CL         2                     CAS latency
tRCD       2                     ACTIVE to READ or WRITE
tRP        2                     PRECHARGE to ACTIVE
tRAS       3                     ACTIVE to PRECHARGE
tRC        5                     ACTIVE to ACTIVE, same bank
tWR        2                     last write data to PRECHARGE
tRFC       5                     AUTO REFRESH to any command
tMRD       2                     LOAD MODE REGISTER to any command
tREFI      ``REFRESH_INTERVAL``  refresh interval, 468 by default
=========  ====================  =======================================

**Streams.** A stream moves one line of one lane, either a read (SDRAM to
reference buffer) or a write (write buffer to SDRAM). Each lane has at most one
read and one write outstanding. A new request of the same kind supersedes an
unfinished one, which is aborted at the next burst boundary. The scheduler keeps
requests in the order of arrival, lane 0 first when two arrive in one cycle, and
serves them one stream at a time. A stream opens its row with ACTIVE, moves the
line in bursts of eight words with READ or WRITE, and closes the row with auto
precharge on its last burst. The next stream goes to another bank, so its
ACTIVE is issued during the previous stream's bursts. ``ACTIVE_LENGTH`` is a
multiple of 32, so a line is a whole number of bursts.

**Refresh.** One refresh is owed every ``REFRESH_INTERVAL`` cycles. Owed
refreshes are issued between streams, all banks precharged, when no request is
waiting or when eight are owed.

**Soft reset and BIST.** A lane in soft reset, or held by BIST, has its queued
requests removed and its running stream aborted at the next burst boundary. No
partial burst is issued. The scheduler signals when the lane has no stream
left.

**Worst-case line.** ``V`` is the overhead per line in SDRAM cycles on top of
the ``A`` data cycles of the four streams. ``doc/sdram_schedule.rst`` derives it
from the scheduler. Most of it is refresh, so it depends on how many refresh
intervals a line spans. At the default ``REFRESH_INTERVAL`` of 468, ``V`` is 16
for lines of up to 468 SDRAM cycles, 26 up to 936, 32 up to 1404 and 38 beyond.
It is 32 at 720p30 and does not exceed 38.

Output and BT.656 formatter
---------------------------

The output FIFO carries one pixel per entry (``Y``, the pixel's chroma byte,
``Cb`` for even and ``Cr`` for odd pixels, and a first-pixel flag) into the AFE
clock domain. It is 32 entries deep.

The formatter runs on ``afe_clk`` and sends one byte per clock. Each output line
starts at a line reference. While the lane is out of soft reset and the detector
is frame locked, the line reference is the detector's line start, so the output
follows the camera and absorbs small differences in line length in the
horizontal blanking. Otherwise the formatter free-runs and makes its own line
reference every ``LINE_LENGTH`` clocks. A line reference whose SAV would fall
while the formatter is still sending a line, from its SAV to the end of its
EAV, is ignored, and the formatter relocks at the next one.

Relative to the line reference of input line ``m`` the formatter sends SAV, then
``2 x ACTIVE_LENGTH`` bytes of line ``m - 1``, then EAV, then blanking bytes
(``80 10`` repeated) until the next SAV. If the first active sample of input
line ``m`` is captured on rising edge ``k`` of ``afe_clk``, the first active byte
of line ``m - 1`` is launched on rising edge ``k + 80``. The testbench
figure ``latency_over_line`` is therefore 80 sample clocks when the lines are
``LINE_LENGTH`` apart, against the limit of 96 with one clock kept for the
pads. Output line ``m`` is active (V = 0) when input line ``m - 1`` was active
and the lane is frame locked and out of reset. Other lines carry blanking
bytes between SAV and EAV, with V = 1. F is always 0.

========  ======================================================
Code      Bytes
========  ======================================================
SAV       ``FF 00 00 XY`` with H = 0
EAV       ``FF 00 00 XY`` with H = 1
XY        ``1 F V H P3 P2 P1 P0``, P3 = V^H, P2 = F^H, P1 = F^V, P0 = F^V^H
========  ======================================================

At SAV of an active line the formatter discards FIFO entries until one with the
first-pixel flag is at the head. If the FIFO runs empty during an active line,
the rest of the line is sent as ``80 10`` and the lane's underflow status is
set. A soft reset during an output line sends the rest of it as ``80 10`` and
does not set the underflow bit. During ``rst_n`` every ``vout*_d`` pin is
``8'h10`` and every ``vout*_clk`` pin is low.

Configuration
-------------

The host writes registers over SPI (``interface.rst``). Control, status and
BIST registers act at once. A lane's picture parameters have shadow copies.

* AFE-side parameters (``LINE_LENGTH``, ``ACTIVE_START``, ``ACTIVE_LENGTH``,
  ``FIRST_ACTIVE_LINE``, ``ACTIVE_LINES``, ``BURST_START``, ``BURST_LENGTH``,
  ``SYNC_THRESHOLD``, ``HSYNC_MIN``, ``VSYNC_MIN``) are carried into the AFE
  clock domain as one complete set through a request and acknowledge handshake.
  The detector applies the newest complete set at a vertical sync. The
  formatter applies it at the line reference of the line that the vertical
  sync starts. While the lane is frame locked, the line sent from that
  reference keeps the previous active length, because it carries the previous
  frame's last line. While the lane is in soft reset or not frame locked, both
  apply the set at the formatter's next line reference. When the applied set
  differs from the one before, the next frame start carries the
  geometry-changed flag, which clears the lane's valid bits.
* Core-side parameters (all other lane registers) are loaded into their shadow
  copies at the lane's frame start in the core domain, or at once while the lane
  is in soft reset. Each line is processed with the core-side set loaded at
  its own frame's start. The last lines of a frame and the first line of the
  next can be in the pipeline together, so each sample carries its frame's
  parity, and every stage behind the line memory takes either the shadow or
  ``line_params``, the set that the shadow held before its last load, by that
  parity. The demodulator's phase at ``ACTIVE_START`` is kept the same way.
  A frame's first line starts processing no earlier than 27 core cycles after
  the frame start, while the new phase settles. Line 0 is processed from the
  start of the line after it at the earliest, so this wait never delays it.
  A register written in the same core cycle as a shadow load reaches the
  shadow at the next load.

``STATUS`` has four sticky bits, an underflow bit and a sync-lost bit for each
lane. The sync-lost bits (``STATUS[14]`` for lane 0 and ``STATUS[15]`` for
lane 1) come with release 1.2. Each is set by a loss of sync that ends the
lane's frame lock, and only a write of 1 or ``rst_n`` clears it. Where a new
event and a write of 1 act in the same core cycle, the event wins. The
interface gives the exact outcomes, including which ends of frame lock set the
bit, its delay behind the frame-locked bit and how the host reads and clears
it.

Resets
------

======================  ==================  =========================================
Reset                   Minimum length      Effect
======================  ==================  =========================================
``rst_n`` pin           100 ns              Whole chip. Asserted asynchronously, released
                                            per domain through ``reset_control``. SDRAM
                                            initialization restarts.
Lane soft reset         1 us                Clears the lane in both clock domains,
(``CONTROL``)                               except the formatter's line timing and byte
                                            phase and the toggles and synchronizers of
                                            the lane's status bits. Aborts the lane's
                                            SDRAM streams at a burst boundary and
                                            clears its valid bits.
BIST hold               while BIST runs     As a soft reset of both lanes.
======================  ==================  =========================================

The 100 ns of ``rst_n`` covers four periods of the slowest clock, ``afe_clk``.
The 1 us of the soft reset covers the handshake into the AFE domain and back
(about 12 AFE and 6 core cycles) and the abort of a running SDRAM burst (8 SDRAM
cycles), with margin. The core side of a lane leaves soft reset only after its
AFE side has left it, which keeps the input FIFO's two sides consistent. During
``rst_n`` the video pins hold the values given above. After either reset the
first access that a port accepts is a valid one. The FIFOs are empty, the first
line start begins a new line, and the formatter sends blanking until the lane
is frame locked again.

BIST
----

``mbist_controller`` runs March C- on all ten SRAMs at once through their BIST
ports, at the full core clock:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is 5120 operations, about 43 us. The sequencer broadcasts address, data
and the expected value. The comparator beside each macro checks its registered
read data and keeps one sticky fail bit, which the sequencer collects.

A run has a fixed length, so a tester can read the result at a known time.
Count the rising edges of ``clk_core`` from the first one that samples the 24th
rising edge of ``spi_sclk`` in the accepted start. When neither lane had a
stream running at the start, a read of ``STATUS`` whose 8th rising ``spi_sclk``
edge is first sampled 5129 edges or more later shows BIST done and not busy,
and an earlier read shows it busy.

A start (``BIST_CONTROL``) is accepted only while both lanes are in soft reset.
Otherwise it is refused and ``STATUS.bist_refused`` is set. From an accepted
start until the last ``A_BIST_EN`` change has completed, both lanes are held in
reset whatever their soft reset bits say, and the scheduler has aborted their
streams. Every memory enable is low for one cycle on each side of each
``A_BIST_EN`` change. BIST clears all frame buffer valid bits. The lanes then
follow their soft reset bits again.

Legal configurations
--------------------

``ACTIVE_LENGTH`` (``A``) is a multiple of 32 from 32 to 1536.
``ACTIVE_LINES`` is 1 to 1023. A frame has at least four lines that are not
active, so that the write-back of a frame's last line completes before the next
frame requests its first reference. ``BURST_LENGTH`` is at least 1, because
every active line needs a burst to lock its chroma phase to, and
``BURST_START + BURST_LENGTH <= ACTIVE_START`` and ``HSYNC_MIN < VSYNC_MIN``.

With the AFE clock at ``f_afe`` a lane's line of ``H`` sample clocks is legal
only if all three bounds hold:

.. code-block:: text

   H >= 2A + 8
   H >= ((A0 + A1)/2 + V) * f_afe / 60 MHz
   H - ACTIVE_START >= ((A0 + A1)/2 + V + 8) * f_afe / 60 MHz

with ``V`` from `SDRAM scheduler`_ for the line's duration. The first bound
comes from the output rate. The second is the SDRAM schedule. In one line the
scheduler moves the reads and writes of both lanes (``A0/4`` and ``A1/4`` words
each) plus ``V`` cycles of overhead. With both lanes alike it reads
``(A + V) * f_afe / 60 MHz``. The third keeps reference reads on time. Because
requests are served in order of arrival, a read can wait behind both
write-backs, and it has only the part of the line after ``ACTIVE_START`` to
complete. At 720p30 the first bound binds. The output needs lines of 2568
sample clocks (they have 3300), the SDRAM schedule needs 1624, and the read
window of 2940 sample clocks needs 1634 (``sdram_schedule.rst``). The burst
run is a simulation of the logic with ``afe_clk`` equal to ``clk_core``
(``f_afe`` at 120 MHz), because the pins and the AFE-side logic are signed off
at 74.25 MHz only. With ``A = 1280`` and lines of 2720 sample clocks (1360
SDRAM cycles, ``V = 32``) the SDRAM bounds bind there: ``H >= 2624`` and
``H - ACTIVE_START >= 2640``. The small test frames (``A = 64``, ``H = 200``)
have ``V = 16`` and meet all three.

The second bound assumes that the lines of both lanes last about the same
time, as they do when both cameras run the same standard. Lanes of different
line rates need ``H`` of each lane long enough for the streams of the other
lane that can fall into one of its lines. A lane whose reference arrives late
passes that line through unfiltered, which also covers one lane changing its
geometry before the other.

Clocks and modes
----------------

=================  ======================================  ========  ===========  ========
Clock (SDC name)   Source                                  Func      Shift        BIST
=================  ======================================  ========  ===========  ========
``clk_core``       port ``clk_core``                       8.333 ns  10.0 ns      8.333 ns
``clk_afe``        port ``afe_clk``                        13.468    not used     13.468
``clk_sdram``      divide by 2 of ``clk_core``             16.667    shift clock  16.667
``sdram_clk``      generated on port ``sdram_clk``         16.667                 16.667
``vout0_clk``,     generated on those ports from           13.468                 13.468
``vout1_clk``      ``clk_afe``
``clk_shift0-3``   generated at the four group clock                 40 ns
                   gates
=================  ======================================  ========  ===========  ========

``test_clock_control`` contains the clock structure: the four group clock gates
that split ``clk_core`` into the group trees, the divider for ``clk_sdram``, and
the clock muxes that move the AFE and SDRAM registers onto group clocks in test
mode (lane 0's AFE registers onto group 1, lane 1's and the SDRAM registers
onto group 2).

The mode is set by two pins:

=============  =========  =======  =================================================
Mode           test_mode  scan_en  Clocks
=============  =========  =======  =================================================
functional     0          0        all four group gates enabled
BIST           0          0        as functional, BIST started over SPI
scan shift     1          1        test clock on ``clk_core`` (100 MHz), one group
                                   gate enabled per test clock, groups 0 to 3 in turn
scan capture   1          0        as shift, with scan enable low
=============  =========  =======  =================================================

In test mode the group gates pulse in the order 0, 1, 2, 3, so group ``g`` sees
a 25 MHz clock ``g`` quarter periods after group 0. Capture uses the same order
as shift, so a path from group ``g`` to group ``g+1`` captures one quarter
period after launch and every path between groups is timed in the shift mode
with ``scan_en`` left free. The tester changes ``scan_en`` 4 to 6 ns after a
test clock edge, because it reaches every group within one test clock period.
Flip-flops of the clock divider and of the test clock counter are not scanned.
In test mode the synchronized resets follow ``rst_n`` directly.

Scan
----

Scan is full, with 16 chains, four in each group, balanced within 5%. Chain
``k`` belongs to group ``k / 4``. Chain ``k`` takes its input from
``afe0_d[k]`` for ``k < 8`` and from ``afe1_d[k-8]`` otherwise, and drives
``vout0_d[k]`` or ``vout1_d[k-8]`` in test mode through ``u_scan_out_mux``.
Groups are assigned at unit level inside the lanes and trimmed at register
level:

=====  =====================================================================
Group  Units
=====  =====================================================================
0      lane 0 comb filter, burst phase and chroma demodulator, lane 0
       register bank
1      lane 0 motion detector, temporal filter, codec and lane control,
       lane 0 AFE side, ``u_sched``
2      lane 1 comb filter and chroma demodulator, lane 1 AFE side, ``u_phy``,
       ``u_spi``, global registers, ``u_mbist``, ``u_reset``
3      lane 1 burst phase, motion detector, temporal filter, codec and lane
       control, lane 1 register bank
=====  =====================================================================

The assignment splits the 12,585 scan flip-flops of the frozen netlist into
groups of 3183, 3184, 3094 and 3125 flip-flops (groups 0 to 3, run P2). In functional mode
all of them are ``clk_core``, so the grouping changes no timing there.

The stitching script balances the chains, orders each by placement, and ends no
chain on the first stage of a synchronizer.

Floorplan
---------

The die is square. Its side is the larger of the pad-limited ring and a core at
52% utilization after SRAM halos. The ring has 25 pads a side (80 um each),
180 um corners and 140 um of bond pad and seal ring offset, which gives about
2.7 mm. The SRAMs take 1.01 mm\ :sup:`2` (four 512x64 at 784.48 x 191.34 um,
four 512x32 at 416.64 x 191.34 um, two 512x16 at 236.8 x 191.34 um), or about
1.65 mm\ :sup:`2` with 40 um halos. The first estimate of 0.75 mm\ :sup:`2` of cells
would have left the die pad-limited, with a core of about 1.95 mm square. The
frozen netlist is larger, and the die is core-limited at 2772 um (see `RTL
freeze`_).

The lanes are mirrored about the horizontal center line, lane 0 in the south
half and lane 1 in the north half, each flowing from the AFE pads on the west
toward the SDRAM logic on the east.

===================  ==========================================================
Region (S to N)      Contents
===================  ==========================================================
South band           clock entry from the southwest pad, both formatters,
                     test pins
Strip S1             lane 0 comb memories, pins facing north, 60 um gap at the
                     core's center for the clock spine
Lane 0 band          capture and input FIFO at the west edge, then comb,
                     demodulator, motion, temporal filter and codec toward east
Strip S2             lane 0 motion history and buffers, pins facing south, gap
                     in line with S1's, buffers at the east end
Center band          group clock gates and divider at the spine's end, BIST
                     sequencer, scheduler, SPI and registers in the east part
Strip N2, lane 1     mirror of S2, lane 0 band and S1
band, strip N1
North band           SDRAM data PHY beside the north pads
===================  ==========================================================

The address and command PHY sits at the east edge. Macros facing each other
leave channels of at least 80 um. The macros block Metal1 to Metal4, and Metal5
carries the supply straps over them, so a signal crosses a strip only through
its gap or around its east end.

Each SRAM keeps a halo of 40 um on its pin edge and 10 um on the others, in
which no cell stands except antenna diodes. An SRAM input drives a gate of
about 0.2 um\ :sup:`2` behind its Metal2 pin, and the macro's own wire to it
already takes up to 41% of the antenna ratio of 200. The router often reaches
such a pin from Metal4 or Metal5, so the wire on the pin's side meets its
driver only at that layer, and the kit's rule counts a driver or diode only
from the metal at which it joins the gate. Every SRAM input, the clock
included, therefore has an ``sg13g2_antennanp`` beside its pin, in a band of 8 rows
of the halo that begins one row away from the pin edge (an exclusive placement
region that holds only these diodes, with filler cells in its free sites; the
row between the band and the macro stays empty, since cells there put their
well and implant edges within the rule distances of the macro's edge), and
every gate that an SRAM output drives has one on the nearest free site, at
most 10 rows and 40 um away. ``flow/macro_diodes.tcl`` places them at global
route and again in each ECO round that makes a new net at an SRAM. A diode is
not a logic load, and sign-off sets antenna diodes aside from the fanout
limit; the ECO rounds therefore take these diodes off their nets while they
repair or buffer, so that the fanout repair does not put buffers in series on
the nets that carry them, and then put each back on the net that reaches its
pin. The project's own antenna check (``make antenna-gds``) measures the
ratios on the GDS with the metal and gates inside the macros.

RTL freeze
----------

The RTL is frozen at ``CHROMA_TAPS = 5``. The synthesized netlist holds 63,400
logic cells (ABC buffers aside) and 12,592 flip-flops, 1.09 mm\ :sup:`2`, which
is about twice the first estimate (the first synthesis at 9 taps had 68,900).
With every flip-flop counted in its scan version the cells take 1.28 mm\
:sup:`2`. The die side then follows from the sizing rule in `Floorplan`_:

=========================================  ============
Figure                                     Value
=========================================  ============
SRAMs with 40 um halos                     1.65 mm2
cells at 52% utilization                   2.46 mm2
core side needed                           2030 um
core side of the pad-limited ring          1950 um
die side (core-limited)                    2772 um
=========================================  ============

The core margin is 51 um to the pad ring, and the pads sit 140 um inside the
die edge for the bond pads and the seal ring. The outline is fixed at these
figures. ``flow/floorplan.tcl`` sets the 2772 um side as a constant and only
prints the utilization that the current netlist gives, so that a later change
cannot move it. Later RTL changes need a reason from a report, a review or a
failing test.

The 52% rule sized the die for the frozen netlist. Release 1.3 adds the
line-parameter copies of both lanes (536 registers, 37,200 um2 of cells at
placement), which takes the placed utilization from 51.9% for the release 1.2
RTL (run P1) to 53.4% (run R10) on the same outline. Release 1.4's frame
hand-over adds 42 registers and their logic, and with the remapping that came
with them the placement of R14 has 8,200 um2 more cells than R12's and 53.7%.
Release 1.5 gives every stage behind the line memory the set of the frame
before as well as the newest one, with a select by the frame parity that each
sample carries, which adds 10,000 um2 of cells at placement and takes it to
54.1% (R16). The floorplan check holds a placement at 54.2% from release 1.5
on.

The 52% rule applies to the frozen netlist as placed (52.0% in P2). The cells
that the clock trees, hold repair and the SDRAM output delay chains add after
that raise the figure on the routed layout. The floorplan check reports it
there beside the rule and does not hold it to 52%.

Clock distribution
------------------

The core clock pad is at the southwest corner, far from the scheduler and the
codecs. The target is at most 3.5 ns from the pad to every flip-flop and SRAM
clock pin at the slow corner, and at most 0.6 ns of skew within a domain, the
four group trees counted together, in every mode.

Skew is the latest less the earliest clock arrival over a domain's sinks at
one corner, both taken as late arrivals, so that the derate on the shared
trunk counts once. OCV stays in every timing check. The sinks are the clock
pins of the registers and SRAMs. The divider's register is not one of them,
because it is a node of the ``clk_sdram`` tree and its only data path is to
itself. ``scripts/clock_report.tcl`` gives insertion and skew per domain, mode
and corner by this definition, and prints the spread from the earliest early
arrival to the latest late one beside it.

``clk_core`` is built in five parts and rebalanced once routed. Every clock
net leaves the tree stage within the PDK's fanout limit of 8, which holds on
clock nets too, and the routed rebalance and the AFE stage after the ECO
rounds are the only edits of a routed clock net. The release 1.2 ECO only connects its new registers to existing
leaf nets (see `Release 1.2 ECO`_).

Spine
  The pad's output runs east along the south band, then north through the
  strip gaps to the center band, about 2.2 mm. A buf_16 stands at each corner
  and at most 500 um apart, and none is placed in a strip. The spine ends at
  the four group gates, the divider and the test clock counter.

Distribution
  Each group gate drives a buf_16 root beside it. The root drives one band
  driver on the spine's line for each band that holds the group's registers,
  and each band driver drives the taps of its band. In each column of the
  band (a quarter of the core's width) one register tap sits at the middle of
  the group's ungated register and SRAM clock pins there. The clock gates of
  the column hang on gate taps directly, up to 8 to a tap, in strips 150 um
  wide. Segments longer than 600 um get repeaters, on the spine's line through
  the strip gaps and along the middle of the band. All of these cells are
  buf_16, except the register taps (buf_8).

Gate trees
  Nine in ten registers are gated (10,119 of 11,091), so the gated branch sets
  the insertion delay. A gate whose registers spread over more than 600 um
  (width plus height) is first copied, once for each part of them found by
  halving them across their longer side, and each copy takes the gate's
  enable, test enable and clock. A lane's line-parameter registers sit beside
  their users across up to 1.9 mm, and under one gate their latest register
  ended 1 ns after the gate's output. Each clock gate stands at the middle of
  its registers and drives a tree of two levels: leaf buffers (buf_8) at the
  middle of clusters of at most 8 registers within 150 um, and buf_16 roots
  beside the gate that drive at most 8 leaves each. A gate that needs more than two roots
  drives one buf_16 that drives them, because the gate's output is weak. The
  largest gate (555 registers, 70 leaves, 9 roots) gets two such buffers. The
  builder's own trees had up to six levels below a gate, with nodes of 16 to
  32 loads.

Register trees
  The tree builder grows a tree below each register tap, with clusters of at
  most 8 sinks within 60 um. A register more than 250 um from its leaf gets a
  buffer of its own. A net that is still over the fanout limit gets copies of
  its driving buffer beside it, each with at most 8 of its loads, so that the
  branch keeps its depth.

Balancing
  Each branch whose latest sink is more than 0.2 ns ahead of the domain's
  latest gets delay cells at its input, so that it moves as a whole.

Routed rebalance
  Routing moves whole branches by up to 0.4 ns from the placement estimate
  (R3). After detailed routing, ``flow/eco_clock.tcl`` times each branch with
  the routed parasitics scaled to the slow corner. It removes balance cells
  from branches that end after 3.30 ns, where the branch still ends inside the
  window without them and their loads fit on the net above within the fanout
  limit. It then puts delay cells ahead of branches that end more than
  0.45 ns before the latest register left, and descends into any branch whose
  earliest sink is before that, down to single registers and SRAMs. That leaves 0.2 ns of insertion and
  0.15 ns of skew for the step to sign-off's extraction and for the other
  corners. Only the AFE stage below and the divider's buffer of the last
  rounds edit a clock net after it.

The other clocks follow from the same structure:

* ``clk_afe`` enters at the west edge and runs through one builder tree to the
  spine's end, where both AFE clock muxes sit beside the group gates. Each mux
  drives root buffers beside it and a distribution of its own, built like a
  group's but without band drivers. It serves the lane's capture at the west
  edge and its formatter and output FIFO. The forwarded ``vout0_clk`` and
  ``vout1_clk`` are leaves of the same trees.
* ``clk_sdram`` comes from the divider at the spine's end through the SDRAM
  clock mux and a distribution of the same kind. Because every path between
  ``clk_core`` and ``clk_sdram`` is synchronous, the divider's clock pin is
  delayed until the latest ``clk_sdram`` register lands with the latest
  ``clk_core`` register. The forwarded ``sdram_clk`` is a leaf of that tree.
  The divider's register sits 470 um from the last spine buffer on the net
  that feeds the gate taps, and in R14 the router took that net round the
  spine gap, which left the register's clock pin at 160 ps at the typical
  corner. The last rounds therefore drive that pin from a buf_8 beside the
  register, ahead of the hold rounds, which delays ``clk_sdram`` by one
  buffer.

Test mode
^^^^^^^^^

In ``shift`` each ``clk_shiftN`` domain is one group tree with the budget of
``clk_core``, and the clock muxes bring the AFE and SDRAM registers into
groups 1 and 2. A mux therefore has to deliver its test clock to its
registers as late as the group's own registers get theirs, while its
functional clock meets the limits of its own domain.

Each mux takes its test clock straight from the group gate's output, ahead of
the group's root. From there the group's registers pass the root, a band
driver, repeaters, a tap and their local tree, and the mux's registers pass
the mux, its roots, repeaters, a tap and their local tree. The mux stands in
for the band driver, and the two paths have the same number of stages.

The test clock still reaches an AFE mux later than the AFE clock does, by
0.47 ns for lane 0 and 0.50 ns for lane 1 at the slow corner (R7, tree
stage). A register below the mux ends that much later in ``shift`` than in
``func``. The tree stage therefore balances each AFE tree up to the latest
``clk_core`` register less that offset, so that in ``shift`` the AFE registers
end with their group and in ``func`` they end about 0.5 ns before the latest
core register. Take lane 0's input FIFO (``u_input_fifo/storage[112]``): its
clock pin is the latest of ``clk_afe`` at 3.116 ns in ``func`` at the tree
stage, and in ``shift`` it ends at 3.619 ns against 3.628 ns for the latest
``clk_core`` register.

Routed, the offset comes out larger than at the tree stage. In R12 lane 1's
AFE registers ended at 3.528 ns in ``clk_shift2``, whose other registers end
at 3.265 ns, which broke both the insertion and the skew limit in ``shift``.
``flow/eco_afe_clock.tcl`` therefore runs after the ECO rounds, in ``shift`` at
the slow corner. For each AFE tree it takes out the balance cells that the
tree stage put in, starting with the one nearest the mux on the latest
register's path, until the tree's latest register is estimated at 3.40 ns or
less and within 0.50 ns of the earliest register of its group clock, that is,
0.1 ns inside both limits. A cell is kept where its loads would take the net
above it over the fanout limit. The AFE registers move earlier in ``func`` by
the same amount, where their domain had 0.17 ns of skew to spare (R12).
In R16 the stage took out one cell, and ``clk_shift2`` ends at 3.328 ns with
0.481 ns of skew and ``clk_afe`` at 2.845 ns with 0.392 ns (F17's
parasitics).

The SDRAM mux is the other way round. The divided clock, which passes the
divider and its delay cells, reaches the mux 0.14 ns after group 2's clock,
so the mux's test input gets that delay and the SDRAM registers end with
their group in ``shift`` as they end with ``clk_core`` in ``func``.

Budget
^^^^^^

The insertion budget at the slow corner follows the latest register of the
tree stage of R7, a gated register of ``u_lane1.u_output_fifo`` behind the
largest clock gate (555 registers, ``_233423_``). The tree stage figures come
from the placement estimate, which reads later than the routed layout, and
the routed ones from R8, the layout of release 1.1, with F8's parasitics.

==========================================  ==========  ==========  ==========  ==========
Segment                                     Tree stage  Cumulative  Routed      Cumulative
==========================================  ==========  ==========  ==========  ==========
board driver into the pad, and the pad      0.46 ns     0.46 ns     0.45 ns     0.45 ns
spine, four buf_16 and the gates' buffer    0.99        1.45        0.75        1.20
group gate                                  0.21        1.66        0.21        1.41
root, band driver, rib repeater             0.76        2.42        0.57        1.99
gate tap                                    0.18        2.61        0.16        2.15
clock gate and its driver buffer            0.58        3.19        0.62        2.77
gate tree, root and leaf                    0.44        3.63        0.36        3.12
==========================================  ==========  ==========  ==========  ==========

Ungated registers are delayed to the arrival of the gated ones. At the tree
stage the ``clk_core`` registers end between 3.22 and 3.63 ns, 95 in 100 of
them after 3.36 ns.

Power
-----

Signals route on Metal1 to Metal5. The core ring and grid are on TopMetal1 and
TopMetal2 and are fed only from the core supply pads. Metal1 follow-pin rails
join the grid by stacked vias, and Metal5 straps over each SRAM strip join the
SRAMs' Metal4 supply pins to TopMetal1. TopMetal2 lines wider than 5 um keep
5 um to their neighbours where they run side by side for over 50 um (TM2.bR),
the ring included. The static drop must stay within 24 mV (2%) on each rail at
1.25 times the functional workload and at 1.25 times the shift power. Because
the chip is flat, its one level takes the whole budget.

Revisions since RTL freeze
--------------------------

The RTL was frozen at commit 369938d. Release 1.2 changed it by an ECO patch
on the release 1.1 database (see `Release 1.2 ECO`_). Release 1.3 holds that
change in ``rtl/`` together with four repairs, each with a test that fails
without it, and the chip is laid out again from synthesis. Release 1.4
repairs the hand-over from one frame to the next where the next frame's first
active line follows the last one at once, and is laid out again from
synthesis. The other changes below are to the constraints, the physical
design and this specification.

==========  ===================================================================
Commit      Change
==========  ===================================================================
9681803     Metal1 rails stop 1 um short of every SRAM. The spine uses the
            default wire rule, and the SDRAM outputs get delay chains. The
            ECO rounds load one corner per session.
c74dac8     The tester drives ``scan_en`` 4 to 6 ns after the test clock
            edge.
5a35183     Designed clock distribution (`Clock distribution`_), with skew
            taken between late arrivals and the divider's register out of the
            sinks. ``sdram_dq`` takes the memory's read edge by
            ``set_input_transition`` in place of a driver cell. The outline is
            a constant of ``flow/floorplan.tcl``.
f2248e5     The tester drives ``sdram_dq`` 4 to 6 ns after group 2's edge in
            test mode.
67d185e     A clock rebalance round after detailed routing, and a last ECO
            round in shift mode at the slow corner for slew, capacitance,
            fanout and the test-mode reset.
ea36c2f     The fast ECO round gives the video outputs delay cells for hold
            against their forwarded clocks, and the last round buffers the
            nets that repair_design leaves over the slew limit.
b68f02f     This specification states the late test input of the sample-clock
            muxes and corrects the 720p30 bounds, the burst run's line, the
            scan groups and the BIST duration.
e450b55     ``sdram_dq`` carries 9.5 pF of board load in every mode.
3125d98     Gate trees of two levels, gate taps without builder levels, a
            distribution below each clock mux fed from the group gate's
            output, AFE trees balanced for ``shift`` and the SDRAM mux's test
            input delayed, every clock net within the fanout limit at the
            tree stage, and a routed rebalance that is the last clock edit.
f801b1b     Release 1.2: sync-lost bits ``STATUS[14]`` and ``STATUS[15]``, added by
            ``eco/sync_lost_rtl.patch`` and ``eco/function.tcl`` to the
            release 1.1 database and signed off with
            ``signoff/kerala_tnr_eco.toml``.
c6df652     Release 1.3: a frame start lets the last lines of the frame before
            finish, and each line is processed with its own frame's core-side
            set. The shadow registers load as the frame start entry leaves the
            input FIFO. A free-running output line takes the new
            ``ACTIVE_LENGTH`` at once. The SPI port ignores a frame that
            ``rst_n`` cut or that began during it. The returned parameter set
            is a qualified crossing.
0ff91f5     The tree stage copies a clock gate whose registers spread over
            more than 600 um.
1da6034     The filter's tables of the line-parameter copy load on the
            back-end group clock, which keeps the scan groups balanced. A
            placement is held at 53.5% utilization on the fixed outline.
80e26da     A chain never ends on a synchronizer's first stage, also where
            several lie at its end. Release 1.3's layout R12 is built from
            synthesis.
d64fedd     After the ECO rounds, the AFE trees lose the balance cells that
            leave them late in ``shift`` (`Test mode`_), and the last rounds
            repair setup at the slow corner by sizing and hold at the fast
            corner, each on the extraction of its own input with one corner
            loaded. Release 1.3's layout is R13.
105b910     Release 1.4: the comb's line slots are taken in turn across frame
            starts, and the burst angles follow them. Behind the line memory
            the next frame's core-side set and ``ACTIVE_START`` load only once
            no line of the frame before is held in the comb and no sample of
            it is in flight, and its first line waits 27 cycles after the
            load.
3fcca68     The floorplan check holds a placement at 53.8% utilization.
92bf0a1     The last rounds give outputs timed against a forwarded clock
            delay cells after the AFE stage, within the setup slack that the
            slow ``func`` round records.
17b6b94     A last round in ``shift`` at the slow corner sizes up the buffers
            on failing setup paths and clocks the divider's register through
            a buffer of its own, ahead of the hold rounds.
51a508d     Finishing ties don't-touch cells to the rails. Release 1.4's
            layout is R15.
b5c7130     Release 1.5: active lines take the reference and write buffer
            halves in turn across frame starts, as they take the comb slots.
            Every sample carries its frame's parity, and each stage behind the
            line memory takes the newest core-side set or the one before it
            by that parity, so the next frame's first line no longer waits
            for the frame before to drain. The floorplan check holds a
            placement at 54.2% utilization.
8556608     Every SRAM input has an antenna diode beside its pin, in the 8
            rows of the halo next to the pin edge, and every gate that an
            SRAM output drives has one on the nearest free site
            (`Floorplan`_). Its layout R17 is not signed off.
8ce5e9f     The band of antenna diodes begins one row away from the SRAM's
            pin edge, and that row stays empty; the ECO rounds that repair
            take the diodes off their nets and then put each back on the net
            that reaches its pin (`Floorplan`_). The last rounds and the slew
            round follow (681b3c9, d2502ab, 12b3afc). Its layout R18 is not
            signed off.
==========  ===================================================================

Release 1.2 ECO
^^^^^^^^^^^^^^^

Release 1.2 added the two sync-lost bits to the signed-off database of release
1.1 (commit 6c5f591, layout R8) as an ECO rather than a new build. At its
commit (f801b1b) the design in ``rtl/``, ``tb/``, ``constraints/`` and the
flow's stage scripts stayed as in release 1.1, and ``eco/eco.mk`` applied
``eco/*.patch`` to copies in ``build/eco/src`` and built the ECO from the 1.1
database in ``build/eco``. The scripts stay under ``eco/`` but are no longer
part of ``make`` or CI, since release 1.3 is built from ``rtl/`` alone.

In each lane the patch (``eco/sync_lost_rtl.patch``) adds a toggle to
``sync_detector`` that flips when a loss of sync ends frame lock. A two-flop
``sync_cell`` on the lane's back-end group clock and an edge detector behind
it turn each flip into a pulse of one core cycle, in the same way as the
formatter's underflow toggle. ``config_registers`` keeps the two sticky bits,
where the pulse wins over a write of 1. That makes 12 new registers:

=====================================  =====  ==========================================
Register                               Count  Clock
=====================================  =====  ==========================================
``u_sync.sync_lost_toggle``            2      ``afe_clk``
stages of ``u_sync_lost_sync``         4      the lane's back-end group clock (group 1
                                              for lane 0, group 3 for lane 1)
``sync_lost_before``                   2      the same
``sync_lost``, the pulse               2      the same
``u_regs.sync_lost_q[1:0]``            2      the global registers' clock (group 2)
=====================================  =====  ==========================================

A lane's toggle flips at most once a line, so each flip stays far longer than
the synchronizer needs to take it. The path from ``u_sync.sync_lost_toggle``
of each lane is therefore a synchronizer crossing, and it is listed with the
other synchronizer crossings in the sign-off configuration of release 1.2.

**Finding the difference.** ``make`` synthesizes the patched RTL with the
release 1.1 settings, and ``eco/netlist_difference.py`` compares the result
with the release 1.1 netlist. Registers, pads and macros keep their names
from one synthesis to the next, but gates do not, so the script compares
values instead of names. It drives the same random values on the outputs of
every named register, pad and macro in both netlists and simulates every
register input. Equal registers that synthesis merged under another name are
matched by their inputs. The script finds the 12 new registers and two
register inputs that now give other values, ``reg_read_data[14]`` and
``reg_read_data[15]`` of the SPI read path. The fan-in cones of the new
registers and of the two changed inputs are copied from the new netlist. 55
of their gates are already in the layout with outputs that give the same
values and are reused, which leaves 88 new gates.

**Building it.** ``eco/function.tcl`` adds the 12 scan flops and 88 gates to
the release 1.1 final database and removes the 32 read-data gates of
``STATUS[15:14]`` that then feed nothing. The clock trees of release 1.1 are
balanced, and a new buffer or branch would need another rebalance. A new
register therefore joins a leaf net of its own clock at the nearest leaf
driver with fewer than 8 pins, so it ends with the registers beside it and the
net stays within the fanout limit. It takes its reset and scan enable from the
nearest register of the same clock. Scan is full, so each new register is
stitched into the chain of its own shift group next to the nearest scan flop
of that group, which keeps the new scan paths within one group clock and
short. A first synchronizer stage never ends a chain. The new cells are placed
in free sites with every start cell locked, and the changed nets are routed
incrementally.

The release 1.1 repair rounds (``flow/eco_ports.tcl`` at the slow and then
the fast corner, ``flow/eco_signoff.tcl`` and ``flow/eco_slew.tcl``) then run
again on the changed layout through ``eco/round.tcl``, which holds every start
cell ``dont_touch``, so a round can only add cells. Finishing and the stream
are redone into ``build/eco/final.odb`` and ``build/eco/final.gds``.

**Goals.** ``signoff/kerala_tnr_eco.toml`` signs off the ECO's layout with the
same locked limits as release 1.1, the patched copies as the design and the
resynthesized netlist as the synthesized one. Its ``[frozen]`` table starts
from ``build/kerala_tnr/final.odb`` and keeps pins, pin order, outline and
placement, with the 32 removed gates as its exceptions. The rest of the
layout met every limit in F8, so the rounds should find little beyond the new
nets and paths to repair, and we allow at most one repair cell (buffer, delay
cell or diode) for each of the 100 cells of the patch:

===================  ============  ===========================================================
Goal                 Limit         Reason
===================  ============  ===========================================================
``cells_added``      100 to 200    12 scan flops and 88 gates, and at most one repair cell for
                                   each of them
``cells_removed``    at most 32    the release 1.1 read-data gates of ``STATUS[15:14]``
``cells_moved``      0             every start cell is locked
===================  ============  ===========================================================

The ECO chain built on R8 is run E1, and F10 is its sign-off. F10 found 133
cells added, 32 removed and none moved or resized, and 460 nets routed again.
The layout figures elsewhere in this specification are those of the release
1.1 runs named beside them, which the ECO leaves as they were.
