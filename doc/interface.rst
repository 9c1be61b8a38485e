Kerala-TNR interface
====================

Kerala-TNR is configured over SPI and connects to the AFE, the SDRAM and the
recorder through the pins below. The computation behind the video data is
described in ``spec.rst``.

Pins
----

All signal pins are 3.3 V I/O cells from the PDK. Outputs use 16 mA cells,
except ``spi_miso`` (4 mA). ``sdram_dq`` uses bidirectional 16 mA cells.

==================  =====  ======  ============================================
Pin                 Dir    Side    Function
==================  =====  ======  ============================================
``afe0_d[9:0]``     in     W       lane 0 composite samples, on ``afe_clk``;
                                   ``afe0_d[7:0]`` are scan inputs 0 to 7
``afe1_d[9:0]``     in     W       lane 1 samples; ``afe1_d[7:0]`` scan inputs
                                   8 to 15
``afe_clk``         in     W       sample clock, 74.25 MHz, never faster than
                                   ``clk_core``. Pins and AFE-side logic are
                                   signed off at 74.25 MHz
``sdram_dq[15:0]``  inout  N       SDRAM data
``sdram_dqm[1:0]``  out    N       SDRAM data masks, high until the mode
                                   register is loaded, then low
``sdram_clk``       out    N       SDRAM clock, ``clk_core`` / 2
``sdram_cke``       out    N       SDRAM clock enable, high after reset
``sdram_a[12:0]``   out    E       SDRAM address
``sdram_ba[1:0]``   out    E       SDRAM bank = {lane, frame buffer}
``sdram_cs_n``,     out    E       SDRAM command
``sdram_ras_n``,
``sdram_cas_n``,
``sdram_we_n``
``spi_sclk``,       in     E       SPI mode 0, at most 5 MHz
``spi_cs_n``,
``spi_mosi``
``spi_miso``        out    E       SPI read data, low outside read data phases
``rst_n``           in     E       asynchronous reset, low for at least 100 ns
``clk_core``        in     S       core clock, 120 MHz; test clock in test mode
``vout0_d[7:0]``    out    S       lane 0 BT.656 bytes; scan outputs 0 to 7
``vout0_clk``       out    S       lane 0 byte clock, from ``afe_clk``
``vout1_d[7:0]``    out    S       lane 1 bytes; scan outputs 8 to 15
``vout1_clk``       out    S       lane 1 byte clock
``test_mode``       in     S       0 in functional and BIST modes
``scan_en``         in     S       scan shift enable in test mode
==================  =====  ======  ============================================

SPI
---

A frame starts at a fall of ``spi_cs_n`` after ``rst_n`` has ended and holds
24 bits, most significant first, sampled on rising ``spi_sclk``: a read bit (1
for read), a 7-bit address and 16 data bits. In a read the chip drives the
register's value on ``spi_miso`` during the 16 data bits, each bit changing
after a falling edge of ``spi_sclk``. A write takes effect after the 24th
rising edge. A frame cut short by ``spi_cs_n`` rising is discarded. A frame
that ``rst_n`` met, or whose fall came during ``rst_n``, is ignored until
``spi_cs_n`` rises. ``spi_cs_n`` stays high for at least 200 ns between
frames.

Registers
---------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. Lane
registers sit at ``0x20`` for lane 0 and ``0x40`` for lane 1 plus the offset
given. Reads of write-only registers and of unlisted addresses return 0.

Global registers
^^^^^^^^^^^^^^^^

=======  ==================  ====  ========  =========================================
Address  Name                Type  Reset     Fields
=======  ==================  ====  ========  =========================================
0x00     CHIP_ID             ro    0x4B54
0x01     CONTROL             rw    0x0003    [0] lane 0 soft reset, [1] lane 1 soft reset
0x02     STATUS              ro/   0x0000    [0] SDRAM ready, [1] lane 0 frame locked,
                             w1c             [2] lane 1 frame locked, [7:4] frame buffer
                                             valid (bit 4 + 2 x lane + buffer), [8] BIST
                                             busy, [9] BIST done, [10] BIST refused,
                                             [11] BIST fail (any memory), [12] lane 0
                                             underflow, [13] lane 1 underflow, [14]
                                             lane 0 sync lost, [15] lane 1 sync lost.
                                             [15:12] are sticky and cleared by writing 1
0x03     INIT_WAIT           rw    100       [7:0] SDRAM power-up wait in us (100 to 200)
0x04     REFRESH_INTERVAL    rw    468       [9:0] SDRAM cycles per owed refresh
0x05     BIST_CONTROL        wo    0         [0] writing 1 starts BIST
0x06     BIST_RESULT         ro    0         [9:0] fail bit per memory, in the order
                                             lane 0 line memory 0, line memory 1,
                                             history, reference buffer, write buffer,
                                             then the same for lane 1
0x07     DROP_COUNT          ro    0         [7:0] lane 0, [15:8] lane 1 dropped
                                             write-backs, saturating
0x08     LATE_COUNT          ro    0         [7:0] lane 0, [15:8] lane 1 late
                                             reference lines, saturating
=======  ==================  ====  ========  =========================================

The drop and late counts of a lane are cleared by its soft reset. An accepted
BIST start clears ``BIST_RESULT`` and the done and refused bits, and a refused
start sets refused. ``STATUS[11]`` is the OR of ``BIST_RESULT``. A start while
BIST is busy is ignored. An SPI read returns the register's value as it was
about three core cycles after the 8th rising edge of ``spi_sclk``.

A lane loses sync when its sample position reaches ``LINE_LENGTH + 64`` with no
line start. The loss ends line lock and frame lock, and where it ends frame
lock it sets the lane's sync-lost bit (``STATUS[14]`` for lane 0, ``STATUS[15]``
for lane 1). The bit stays set through the lane's relock and any later loss,
until a write of 1 to it or ``rst_n`` clears it. A loss while the lane is line
locked but not yet frame locked does not set the bit, and neither does the end
of frame lock by the lane's soft reset or by ``rst_n``. A BIST run starts only
with both lanes in soft reset, so its hold never ends frame lock itself, and a
loss during the hold does not set the bit. A soft reset leaves the bit as it is, and never
cancels or repeats a loss that is already on its way to the core clock.

The loss is detected on ``afe_clk`` and the bit is held on the core clock.
Frame lock ends on the third rising ``afe_clk`` edge after the edge that
captures the sample at position ``LINE_LENGTH + 64``. The bit is set three to
five core cycles after the ``afe_clk`` edge that ends frame lock, while the
lane's frame-locked bit falls one to three core cycles after that edge, so a
read can show frame lock lost with the sync-lost bit still clear. The recorder
should count a clear frame-locked bit as damage too. Every loss that ends frame
lock sets the bit exactly once, with ``afe_clk`` at any rate up to that of the
core clock, because two such losses of a lane are at least a line apart.

A write to ``STATUS`` acts on the third core clock edge after the edge that
first samples the 24th rising edge of ``spi_sclk``, which is three to five core
cycles after it. Where a write of 1 and a new event of the same bit act
in the same core cycle, the event wins and the bit stays set. This holds for
every sticky bit of ``STATUS``. A loss that sets the bit before the write acts
is cleared together with the earlier one, so the recorder writes 1 only to the
bits that it has just read as 1, and reads ``STATUS`` again after the write. A
loss in that window still shows there as frame lock lost, because a lane needs
a vertical sync to relock.

A soft reset that reaches the lane's ``afe_clk`` logic in the cycle of a loss
ends frame lock first, and the bit is not set. The pins can't place the two in
one cycle, so a loss within a few ``afe_clk`` cycles of the ``CONTROL`` write
may or may not set the bit.

Lane registers
^^^^^^^^^^^^^^

AFE-side parameters are marked A and core-side parameters C. The
Configuration section of ``spec.rst`` gives when each kind takes effect.

======  ====================  ====  =========  ======================================
Offset  Name                  Kind  Reset      Fields
======  ====================  ====  =========  ======================================
0x00    LINE_LENGTH           A     3300       [11:0] samples per line
0x01    ACTIVE_START          A     360        [11:0] position of the first active sample
0x02    ACTIVE_LENGTH         A     1280       [10:0] active samples, multiple of 32
0x03    FIRST_ACTIVE_LINE     A     25         [9:0]
0x04    ACTIVE_LINES          A     720        [9:0] frame height
0x05    BURST_START           A     200        [11:0]
0x06    BURST_LENGTH          A     64         [7:0]
0x07    SYNC_THRESHOLD        A     128        [9:0]
0x08    SYNC_WIDTHS           A     0x8010     [7:0] HSYNC_MIN, [15:8] VSYNC_MIN
0x09    BLANK_LEVEL           C     240        [9:0]
0x0A    LUMA_GAIN             C     85         [9:0]
0x0B    CHROMA_GAIN           C     128        [9:0]
0x0C    NCO_INCREMENT_LO      C     0x0000     [15:0]
0x0D    NCO_INCREMENT_HI      C     0x4000     [15:0], fs/4 by default
0x0E    HUE                   C     0          [15:0]
0x0F    COMB_THRESHOLD        C     16         [9:0]
0x10    MOTION_THRESHOLD      C     0x0402     [7:0] Y, [15:8] C
0x11    MOTION_CONTROL        C     0x0200     [2:0] MOTION_SHIFT, [11:8] SPREAD_DECAY
0x12    LIMIT                 C     0x0606     [7:0] LIMIT_Y, [15:8] LIMIT_C
0x13    K_TABLE_Y_0           C     0x89AB     entries 0 to 3, entry 4i+n in [4n+3:4n]
0x14    K_TABLE_Y_1           C     0x4567     entries 4 to 7
0x15    K_TABLE_Y_2           C     0x0123     entries 8 to 11
0x16    K_TABLE_Y_3           C     0x0000     entries 12 to 15
0x17    K_TABLE_C_0           C     0x89AB
0x18    K_TABLE_C_1           C     0x4567
0x19    K_TABLE_C_2           C     0x0123
0x1A    K_TABLE_C_3           C     0x0000
0x1B    FILTER_CONTROL        C     0x0001     [0] TNR_ENABLE
======  ====================  ====  =========  ======================================

Note that the reset values of the K tables give ``k = 11 - m`` for motion 0 to
11 (entry 0 is 0xB) and 0 from 12 on.
