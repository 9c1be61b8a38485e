Pinout and board timing
=======================

Kerala-TNR keeps the old comb decoder's pinout: 86 signal pads, four core
supply pads of each rail and three I/O supply pads of each rail, 25 pads on
each side of a square die. The ring is placed by ``flow/floorplan.tcl``, which
lists the same order as the tables below.

Pad order
---------

Each side is listed from its lower or left end, so the west and east rows run
from south to north and the north and south rows from west to east. Pads sit
on a pitch of 82 um (80 um cells with 2 um of I/O filler between them).

=====  =====================  =====================  =====================  =====================
Slot   West (S to N)          North (W to E)         East (S to N)          South (W to E)
=====  =====================  =====================  =====================  =====================
1      ``afe0_d[0]``          ``sdram_dq[0]``        ``rst_n``              ``clk_core``
2      ``afe0_d[1]``          ``sdram_dq[1]``        ``spi_miso``           IOVSS
3      ``afe0_d[2]``          ``sdram_dq[2]``        ``spi_mosi``           ``vout0_d[0]``
4      ``afe0_d[3]``          ``sdram_dq[3]``        ``spi_cs_n``           ``vout0_d[1]``
5      ``afe0_d[4]``          ``sdram_dq[4]``        ``spi_sclk``           ``vout0_d[2]``
6      ``afe0_d[5]``          ``sdram_dq[5]``        ``sdram_we_n``         ``vout0_d[3]``
7      ``afe0_d[6]``          VDD                    ``sdram_cas_n``        ``vout0_d[4]``
8      ``afe0_d[7]``          VSS                    ``sdram_ras_n``        ``vout0_d[5]``
9      ``afe0_d[8]``          ``sdram_dq[6]``        ``sdram_cs_n``         ``vout0_d[6]``
10     ``afe0_d[9]``          ``sdram_dq[7]``        ``sdram_ba[1]``        ``vout0_d[7]``
11     VDD                    ``sdram_dq[8]``        ``sdram_ba[0]``        ``vout0_clk``
12     IOVSS                  ``sdram_dq[9]``        ``sdram_a[12]``        VDD
13     ``afe_clk``            IOVSS                  IOVDD                  VSS
14     IOVDD                  ``sdram_dq[10]``       ``sdram_a[11]``        ``vout1_d[0]``
15     VSS                    ``sdram_dq[11]``       ``sdram_a[10]``        ``vout1_d[1]``
16     ``afe1_d[0]``          ``sdram_dq[12]``       ``sdram_a[9]``         ``vout1_d[2]``
17     ``afe1_d[1]``          ``sdram_dq[13]``       ``sdram_a[8]``         ``vout1_d[3]``
18     ``afe1_d[2]``          VDD                    ``sdram_a[7]``         ``vout1_d[4]``
19     ``afe1_d[3]``          VSS                    ``sdram_a[6]``         ``vout1_d[5]``
20     ``afe1_d[4]``          ``sdram_dq[14]``       ``sdram_a[5]``         ``vout1_d[6]``
21     ``afe1_d[5]``          ``sdram_dq[15]``       ``sdram_a[4]``         ``vout1_d[7]``
22     ``afe1_d[6]``          ``sdram_dqm[0]``       ``sdram_a[3]``         ``vout1_clk``
23     ``afe1_d[7]``          ``sdram_dqm[1]``       ``sdram_a[2]``         IOVDD
24     ``afe1_d[8]``          ``sdram_clk``          ``sdram_a[1]``         ``test_mode``
25     ``afe1_d[9]``          ``sdram_cke``          ``sdram_a[0]``         ``scan_en``
=====  =====================  =====================  =====================  =====================

The core clock pad is in the first slot of the south row, next to the
southwest corner, as on the old board.

Board timing
------------

All budgets are at the chip's pins, against the clock at its own pin, and hold
at both the slow corner (1.08 V, 125 C) and the fast corner. The chip is timed
with a driver of the strength of the kit's ``sg13g2_buf_4`` on every input and
10 pF on every output (5 pF on ``spi_miso``).

==================  ===========================  ==========  ==========  =====================================
Interface           Reference                    Max         Min         Note
==================  ===========================  ==========  ==========  =====================================
AFE data in         rising ``afe_clk``           6.0 ns      0.0 ns      input delay after the edge
Video data out      rising ``vout0_clk`` /       5.4 ns      0.0 ns      output delay before the next edge
                    ``vout1_clk``
SDRAM outputs       rising ``sdram_clk``         7.5 ns      -1.2 ns     the minimum covers 1.0 ns of SDRAM
                                                                         input hold and 0.2 ns of board skew
SDRAM data in       rising ``sdram_clk``         8.3 ns      0.0 ns      CAS latency 2
SPI in              rising ``clk_core``          4.2 ns      0.0 ns      ``spi_sclk`` at most 5 MHz
SPI out             rising ``clk_core``          4.2 ns      0.0 ns      timed over two core cycles, since
                                                                         ``spi_miso`` changes at most once
                                                                         per SPI bit
==================  ===========================  ==========  ==========  =====================================

``sdram_clk``, ``vout0_clk`` and ``vout1_clk`` are forwarded clocks. Their
data leaves on the same rising edge that the clock pin shows, and the receiver
captures on the next rising edge. ``rst_n`` and the test pins are static in
functional use.

In scan test ``clk_core`` carries a 100 MHz test clock, and the scan inputs
and outputs are driven and strobed within 2 ns of their group's shift edge.
``scan_en`` reaches every group, so the tester drives it 4 to 6 ns after the
test clock's rising edge at the pin, which keeps it clear of both the latest
flip-flops' hold and the earliest clock gates' setup (``constraints/shift.sdc``).
