Pinout and board timing
=======================

Kerala-TNR keeps the old comb decoder's pinout: 86 signal pads, four core
supply pads of each rail and three I/O supply pads of each rail, 25 pads on
each side of a square die. The ring is placed by ``flow/floorplan.tcl``, which
lists the same order as the tables below.

The pinout is the same in every release, since ``flow/floorplan.tcl`` places
the ring. The measured figures below come from R16, the release 1.5 layout,
with the parasitics of its sign-off run F17.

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
at both the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C).
In every mode each input except ``sdram_dq`` is timed with a driver of the
strength of the kit's ``sg13g2_buf_4``, and each output with the largest board
load in the table below. The memory drives ``sdram_dq`` in a read, so those
pins take the memory's edge instead (see `SDRAM`_).

==========================================  ===============  =========================================
Pins                                        Max board load   Note
==========================================  ===============  =========================================
``sdram_dq[15:0]``                          9.5 pF           one x16 SDRAM data pin (4.0 to 6.5 pF)
                                                             and its trace
other SDRAM pins, ``vout*``, forwarded      10 pF
clocks
``spi_miso``                                5 pF
==========================================  ===============  =========================================

The data lines carry less than the other outputs because the bidirectional
pad's delay tables end at 10 pF on the pad net, and that net also holds the
pad's own input capacitance of 0.27 pF. A board that puts more on a data line
is outside the timing below.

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

Measured at the pins
^^^^^^^^^^^^^^^^^^^^

The tables below give what the routed chip needs and delivers at its pins at
each corner, with sign-off's extracted parasitics. Setup and hold are what the
chip requires of an input around the rising edge of the reference clock at its
pin, for the worst bit of the bus. A negative hold means that the data may
change that long before the edge. Clock to output is the range after the
reference clock's rising edge at its pin in which an output changes. Each
figure is the budget less the timer's slack, so the clock uncertainty of the
SDC and the 5% derate are part of it. BIST mode has the same pins and
constraints as functional mode and gives the same figures.

.. table:: Inputs, functional and BIST modes, generated by ``scripts/board_timing.tcl`` from run R16

   ========================================  =============  ===============  ==============  ===============  ==============
   Pins                                      Reference      Setup slow (ns)  Hold slow (ns)  Setup fast (ns)  Hold fast (ns)
   ========================================  =============  ===============  ==============  ===============  ==============
   ``afe0_d[9:0]``                           ``afe_clk``    3.98             -1.21           1.81             -0.44
   ``afe1_d[9:0]``                           ``afe_clk``    3.63             -1.05           1.66             -0.35
   ``sdram_dq[15:0]``                        ``sdram_clk``  8.05             -4.37           4.59             -1.83
   ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``  ``clk_core``   3.11             -0.88           1.29             -0.19
   ========================================  =============  ===============  ==============  ===============  ==============

.. table:: Outputs, functional and BIST modes, generated by ``scripts/board_timing.tcl`` from run R16

   ==================================  =============  =========================  =========================
   Pins                                Reference      Clock to output slow (ns)  Clock to output fast (ns)
   ==================================  =============  =========================  =========================
   ``vout0_d[7:0]``                    ``vout0_clk``  0.94 to 3.84               0.10 to 1.66
   ``vout1_d[7:0]``                    ``vout1_clk``  1.15 to 4.72               0.14 to 1.92
   SDRAM data, mask, address, command  ``sdram_clk``  3.60 to 8.85               1.31 to 3.72
   ``spi_miso``                        ``clk_core``   9.31 to 11.16              3.69 to 4.74
   ==================================  =============  =========================  =========================

``sdram_a[12]`` and ``sdram_a[11]`` are tied low, since an SDRAM row holds one
picture line and a frame has at most 1023 lines.

Forwarded clocks
^^^^^^^^^^^^^^^^

``sdram_clk``, ``vout0_clk`` and ``vout1_clk`` show the rising edge that
launched their data, so data and clock leave the chip together, within the
clock-to-output ranges above, and the receiver captures on the next rising
edge. The delay from the source clock's pad to the forwarded clock's pin is
long, and at the fast corner it is less than half of its slow value.
``sdram_clk``, for example, leaves 6.70 to 7.48 ns after the ``clk_core`` edge
at the slow corner (145 to 162 degrees of its period) and 2.90 to 3.23 ns after
it at the fast corner (63 to 70 degrees). The byte clocks lag ``afe_clk`` by
167 to 188 degrees at the slow corner and 72 to 81 degrees at the fast corner.
The board must therefore time the SDRAM and the recorder against the forwarded
clocks only, never against ``clk_core`` or ``afe_clk``.

.. table:: Forwarded clocks, functional and BIST modes, generated by ``scripts/board_timing.tcl`` from run R16

   =============  ============  ===========  ===============  ===============
   Clock          Source pad    Period (ns)  Delay slow (ns)  Delay fast (ns)
   =============  ============  ===========  ===============  ===============
   ``sdram_clk``  ``clk_core``  16.67        6.70 to 7.48     2.90 to 3.23
   ``vout0_clk``  ``afe_clk``   13.47        6.28 to 7.02     2.71 to 3.02
   ``vout1_clk``  ``afe_clk``   13.47        6.26 to 7.00     2.68 to 2.99
   =============  ============  ===========  ===============  ===============

SDRAM
^^^^^

The memory captures the data, mask, address and command on the rising edge of
``sdram_clk``. At the chip's pins each of them is valid at least 7.5 ns before
that edge and held at least 1.2 ns after it, which is the memory's 1.0 ns input
hold plus 0.2 ns of board skew, so the board may delay ``sdram_clk`` by at most
0.2 ns more than any other SDRAM trace. The outputs change 3.60 to 8.85 ns
after the clock edge at the slow corner, which leaves 7.82 ns of setup, and
from 1.31 ns at the fast corner, 0.11 ns more hold than the 1.2 ns.

In a read the memory drives ``sdram_dq``. The data must reach the chip's pins
at most 8.3 ns after the rising edge of ``sdram_clk`` at the chip's pin and stay
until the next rising edge, which captures it (CAS latency 2). The 8.3 ns
covers the clock's flight to the memory, the memory's access time and the
data's flight back. For example, with 0.8 ns of trace each way, a memory whose
access time from the clock is 6.0 ns at CAS latency 2 delivers its data at
7.6 ns, 0.7 ns inside the window. The layout itself needs the data by 8.62 ns
(slow) and 12.07 ns (fast) after the edge, and lets it change up to 1.83 ns
before the next edge.

The read edge at the pads is part of that timing. The SDC gives ``sdram_dq`` a
10-90% transition of 0.7 to 2.5 ns, from LVTTL outputs that swing at 1 to
4 V/ns into the board load (2.4 ns at the 3.0 V of the slow corner and 0.72 ns
at 3.6 V). This is a requirement on the memory and the board: the edge of the
read data at the chip's pins must slew at 1 to 4 V/ns. A slower edge costs
setup and a faster one costs hold.

Video outputs
^^^^^^^^^^^^^

The recorder captures ``vout0_d`` on the rising edge of ``vout0_clk`` and
``vout1_d`` on ``vout1_clk``, with the budget's 5.4 ns of setup and 0 ns of hold
at the chip's pins. The data change 0.94 to 4.72 ns after the byte clock's edge
at the slow corner, which leaves at least 8.75 ns of setup, and from 0.10 ns
after it at the fast corner, which meets the 0 ns hold.

SPI
^^^

The SPI inputs are oversampled by ``clk_core`` through two-stage synchronizers,
so the SPI master needs no phase relation to ``clk_core``, and ``spi_sclk`` runs
at 5 MHz at most (mode 0). ``spi_cs_n`` falls at least 50 ns before the first
rising ``spi_sclk`` edge and rises at least 50 ns after the 24th. ``spi_sclk``
stays high for at least 50 ns and low for at least 100 ns. The three pins are
synchronized separately, so closer edges can lose an ``spi_sclk`` edge or
shift a read word by one bit. The 4.2 ns budget against ``clk_core`` only
bounds the path to the first synchronizer stage.

``spi_miso`` changes at most once per SPI bit, after a falling edge of
``spi_sclk``, and the testbench asserts that its register never changes on two
consecutive core cycles. It is therefore timed over two core cycles. The pin
changes 9.31 to 11.16 ns after the ``clk_core`` edge of its register at the
slow corner, against the 2 x 8.333 - 4.2 = 12.47 ns that the two-cycle path
allows. With the synchronizer, the edge detection and the output register
ahead of it, ``spi_miso`` changes about 35 to 49 ns after the falling
``spi_sclk`` edge at the slow corner, well before a 5 MHz master samples it on
the rising edge 100 ns later.

Reset and mode pins
^^^^^^^^^^^^^^^^^^^

``rst_n`` is asynchronous. It must stay low for at least 100 ns (four periods
of ``afe_clk``) with ``clk_core`` and ``afe_clk`` running. Each clock domain
releases its own synchronized reset, so the rising edge of ``rst_n`` needs no
timing relation to any clock. In test mode ``rst_n`` drives the register resets
directly and stays high while shifting.

``test_mode`` and ``scan_en`` are tied low on a functional board. The
functional and BIST constraints hold both at 0 by case analysis, so no change
of either is timed while the chip runs, and both must stay static.

Scan test
^^^^^^^^^

In scan test ``clk_core`` carries a 100 MHz test clock. Group ``g`` shifts on
the rising test clock edge that comes 10 ns x ``g`` after group 0's, once every
40 ns. The tester drives the scan inputs and strobes the scan outputs within
2 ns of their group's edge, and drives ``scan_en`` 4 to 6 ns after a test clock
edge (``constraints/shift.sdc``). The SDC counts those 2 ns from each group
clock at its clock gate, which lags the ``clk_core`` pin by the spine's delay.
The tables give the figures at the pin, after the rising
``clk_core`` edge that clocks the group. Latest change is the time after that
edge by which an input must be stable.

.. table:: Inputs, scan shift, after the group's test clock edge, generated by ``scripts/board_timing.tcl`` from run R16

   ===========================  ============  ==============  =======================  ==============  =======================
   Pins                         Reference     Hold slow (ns)  Latest change slow (ns)  Hold fast (ns)  Latest change fast (ns)
   ===========================  ============  ==============  =======================  ==============  =======================
   ``afe0_d[3:0]``, group 0     ``clk_core``  0.52            6.92                     0.31            8.72
   ``afe0_d[7:4]``, group 1     ``clk_core``  0.13            36.77                    0.34            38.77
   ``afe1_d[3:0]``, group 2     ``clk_core``  0.39            37.16                    0.33            38.78
   ``afe1_d[7:4]``, group 3     ``clk_core``  -0.33           27.17                    0.05            28.84
   ``afe0_d[9:8]``, group 1     ``clk_core``  -1.43           36.75                    -0.51           38.62
   ``afe1_d[9:8]``, group 2     ``clk_core``  -0.75           37.57                    -0.19           38.98
   ``sdram_dq[15:0]``, group 2  ``clk_core``  2.26            39.19                    1.03            38.55
   SPI inputs, group 2          ``clk_core``  -1.07           37.08                    -0.26           38.78
   ``scan_en``                  ``clk_core``  2.03            6.37                     1.01            8.64
   ===========================  ============  ==============  =======================  ==============  =======================

.. table:: Outputs, scan shift, after the group's test clock edge, generated by ``scripts/board_timing.tcl`` from run R16

   =========================  ============  =========================  =========================
   Pins                       Reference     Clock to output slow (ns)  Clock to output fast (ns)
   =========================  ============  =========================  =========================
   ``vout0_d[3:0]``, group 0  ``clk_core``  8.72 to 11.21              3.43 to 4.75
   ``vout0_d[7:4]``, group 1  ``clk_core``  9.15 to 11.57              3.59 to 4.87
   ``vout1_d[3:0]``, group 2  ``clk_core``  8.60 to 11.70              3.32 to 4.83
   ``vout1_d[7:4]``, group 3  ``clk_core``  8.45 to 11.38              3.31 to 4.67
   SDRAM outputs, group 2     ``clk_core``  10.79 to 15.47             4.43 to 6.59
   ``spi_miso``, group 2      ``clk_core``  12.64 to 14.46             5.22 to 6.24
   =========================  ============  =========================  =========================

Read together, the figures give the tester these windows at the pins:

- Scan inputs may change from 0.52 ns after their group's edge. Chains 0 to 3
  must be stable by 6.92 ns, because their pins also feed lane 0's AFE capture
  registers in group 1, and the other chains by 27.17 ns.
- Scan outputs are valid from 11.70 ns after their group's edge until 3.31 ns
  after the group's next edge, so a strobe within 2 ns of that next edge lies
  inside the window.
- ``scan_en`` may change between 2.03 and 6.37 ns after a test clock edge at
  the slow corner and between 1.01 and 8.64 ns at the fast corner, so the
  tester's 4 to 6 ns leaves 0.37 ns at the late end.
- ``sdram_dq`` must be held 2.26 ns after group 2's edge at the slow corner.
  The tester drives it 4 to 6 ns after that edge, as the SDC assumes.
