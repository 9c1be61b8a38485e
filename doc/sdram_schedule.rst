SDRAM schedule
==============

The SDRAM scheduler (``sdram_scheduler``) moves four line streams per line
period: the reference read and the write-back of each lane. It runs on the
core clock and decides one SDRAM command every second core cycle, in the cycle
after each rising edge of ``clk_sdram``. We call that decision point a tick,
and one tick is one SDRAM cycle. The worst-case time that one line of traffic
takes sets the overhead ``V`` in the legal-line rule of the specification, and
we derive it here from what the RTL does.

Clocking and command path
-------------------------

The scheduler's phase register and the ``clk_sdram`` divider must leave reset
on the same core clock edge. The phase register is then high in the core
cycles that follow a rising edge of ``clk_sdram``, and the registers that drive
the PHY are loaded on the next core edge. The PHY captures those values
one core cycle later, on the following rising edge of ``clk_sdram``.

A command decided on tick ``d`` passes an issue register and a delay register
and reaches the scheduler's PHY outputs on tick ``d + 2``. The delay lets the
write buffer deliver the first block of a WRITE burst in time. Because it is
the same for all commands, the spacing rules below hold as counted at the
decision.

==================  ======  =================================================
Scheduler output    Width   Use
==================  ======  =================================================
``phy_cke``         1       low in reset, high from the first tick
``phy_cs_n``        1       high in reset, low from the first tick
``phy_ras_n``,      3       command, ``111`` (NOP) when nothing is issued
``phy_cas_n``,
``phy_we_n``
``phy_ba``          2       bank ``{lane, buffer}``, held between commands
``phy_a``           13      row, or ``{A10 = auto precharge, column}``, held
                            between commands
``phy_dqm``         1       high until the mode register is loaded, then low
``phy_dq_out``      16      write data, one word per tick
``phy_dq_oe``       1       high for the eight words of each WRITE burst
``phy_dq_in``       16      input, the PHY's ``sdram_dq`` input register
==================  ======  =================================================

``sdram_phy`` holds one ``clk_sdram`` register for each SDRAM pin. The output
enable and the mask go through one register per pad (16 and 2), and these
registers are kept out of register merging.

Read and write data
-------------------

A READ decided on tick ``d`` returns its data as below. The PHY output
register loads on the ``clk_sdram`` edge ``c`` half a tick after ``d + 2``.

=======================================  ==========  ===========================
Step                                     When        Budget
=======================================  ==========  ===========================
READ in the PHY output register          ``c``
SDRAM registers the READ                 ``c + 1``   output delay 7.5 ns
word 0 valid at the pins (CL 2)          ``c + 3``   input delay 8.3 ns after
                                                     ``sdram_clk`` edge ``c + 2``
word 0 in the PHY input register         ``c + 3``
word 0 sampled by the scheduler          ``d + 6``   half a tick after ``c + 3``
block 0 written to the reference buffer  ``d + 7``
block 3 written, ``rd_done`` if last     ``d + 13``
=======================================  ==========  ===========================

The scheduler pairs words ``2b`` and ``2b + 1`` into block ``b`` and writes it
one core cycle wide with ``ref_write``. From the last READ of a line to
``rd_done`` takes 13 ticks (217 ns). ``rd_done`` is high in the same core
cycle as the last block write.

A WRITE decided on tick ``d`` reads blocks from the lane's write buffer with
``wbuf_read`` on ticks ``d``, ``d + 2``, ``d + 4`` and ``d + 6``. The buffer's
read register holds each block for the two ticks that send its halves, and the
words enter ``phy_dq_out`` on ticks ``d + 2`` to ``d + 9``, together with the
WRITE command. ``wr_done`` is high for one core cycle after the last word of a
line enters ``phy_dq_out``. Any later command is ordered behind that word, so a
read of the same row returns the new data.

Command spacing
---------------

The spacing rules below are in SDRAM cycles, counted between the cycles in
which the SDRAM registers the two commands. The device figures are those of
the SDRAM scheduler section of the specification.

====================================  ======  ================================
Rule                                  Cycles  Derivation
====================================  ======  ================================
ACTIVE to READ or WRITE               2       tRCD
READ or WRITE to the next one         8       burst of 8, not interrupted
READ to WRITE                         11      see below
WRITE to READ                         8
READ with auto precharge to ACTIVE    10      BL + tRP
WRITE with auto precharge to ACTIVE   11      BL - 1 + tWR + tRP
ACTIVE to PRECHARGE                   3       tRAS
READ to PRECHARGE                     8       no truncated burst
WRITE to PRECHARGE                    9       last word + tWR
PRECHARGE to ACTIVE or REFRESH        2       tRP
REFRESH to any command                5       tRFC
LOAD MODE REGISTER to any command     2       tMRD
====================================  ======  ================================

The READ to WRITE gap keeps a dead bus cycle. The last word of a READ
registered at ``N`` is valid at edge ``N + 9``, and the SDRAM releases the bus
within tHZ of that edge. Our drivers turn on one cycle before the SDRAM
registers the WRITE, so a WRITE at ``N + 11`` turns them on at ``N + 10``.
tRC has no counter of its own, because a bank only comes back to ACTIVE
through tRAS and then tRP, which add up to tRC (5).

Each timer is a countdown loaded with the rule less one and tested for zero at
the decision, so a rule of ``k`` cycles allows the next command on tick
``d + k``.

Streams and their boundaries
----------------------------

A stream opens its row with ACTIVE, moves the line in bursts, and puts auto
precharge on its last burst. The ACTIVE of the next stream is decided on the
tick after that burst, well inside its eight cycles. A stream to another bank
in the same direction therefore starts its first burst eight cycles after the
last one. Only one stream is open at a time, and a stream
that is aborted before its last burst is closed with a PRECHARGE of its bank.

The boundary between two streams costs the bus the following cycles, counted
against the seamless eight:

=====================================  ===================  ====
Boundary                               Gap between bursts   Lost
=====================================  ===================  ====
other bank, read after write or same   8                    0
direction
read, then write to another bank       11                   3
read, then the same bank               12                   4
write, then the same bank              13                   5
read, refresh, then read or write      17                   9
write, refresh, then read or write     18                   10
first stream after the bus was idle    ACTIVE + 2           2
=====================================  ===================  ====

For example, with a read stream whose last READ is registered at 100, a write
stream to another bank is opened at 101 and writes at 111. With a refresh due,
the scheduler waits for the auto precharge (idle at 110), refreshes at 110,
opens the next row at 115 and issues its first burst at 117. Consecutive
streams to the same bank only occur when two requests of one lane follow each
other with nothing else waiting, which does not happen in a full line.

Refresh
-------

One refresh is owed every ``REFRESH_INTERVAL`` ticks (468 by default) from
the end of initialization. Owed refreshes are issued when no stream is open,
all banks are idle and no request is waiting. When eight are owed, the
scheduler opens no new stream, waits for the banks and issues one refresh,
which leaves seven. Under full load a due refresh is therefore served at
the first stream boundary after it, one refresh per boundary. Because a stream
lasts at most 48 bursts, well under one interval, the debt does not exceed
eight.

In a line of ``L`` SDRAM cycles under full load at most
``n = ceil(L / REFRESH_INTERVAL)`` refreshes fall, and at most one at each of
the four boundaries of the line.

Worst-case line
---------------

Under full load the four streams of a line follow each other in a cycle with
four boundaries. The cycle holds one or two read-to-write boundaries and as
many write-to-read ones. A refresh adds 10 cycles at a boundary after a write,
9 after a read into a read, and 6 at a read-to-write boundary, on top of the
turnaround that the boundary already has. The worst placements give:

=====================  =====  =====  =====  =====  =====
Refreshes in the line  0      1      2      3      4
=====================  =====  =====  =====  =====  =====
``V`` (SDRAM cycles)   6      16     26     32     38
=====================  =====  =====  =====  =====  =====

With ``L = Ā + V`` (``Ā = (A0 + A1) / 2``, which is ``A`` when the lanes are
alike) and the default refresh interval:

==================  ===============  ============  =====
``Ā``               ``L``            ``n``, most   ``V``
==================  ===============  ============  =====
32 to 896           up to 922        2             26
928 to 1344         960 to 1376      3             32
1376 to 1536        1414 to 1574     4             38
==================  ===============  ============  =====

So ``V = 38`` holds for any legal active length, and ``V = 32`` for the
720p lines (``A = 1280``). Most of ``V`` is refresh. Under full load a refresh
cannot wait for idle time, and each one costs 6 to 10 cycles.

We measured this with a unit testbench in which each stream asks again as
soon as it finishes, which keeps the scheduler from idling. The figure is the
longest time between two completions of the lane 0 read over 760 to 1300
lines:

======  ========================  ==========
``A``   Longest line (cycles)     Overhead
======  ========================  ==========
896     922.1                     26
928     960.1                     32
1280    1312.1                    32
1344    1376.2                    32
1376    1404.1                    28
1536    1574.2                    38
======  ========================  ==========

At ``A = 1376`` the line locks to three refresh intervals, and a fourth
refresh does not fall in one line.

Legal line
----------

The second bound of the specification is a throughput rule. In one line the
scheduler must move ``Ā`` words and spend up to ``V`` cycles of overhead:

.. code-block:: text

   H >= (Ā + V) x f_afe / 60 MHz

Arrival order adds a second condition. A reference read is requested at the
first active sample and is due at the next line start, so it has
``H - ACTIVE_START`` sample clocks. In that time it can wait for the other
three streams (their part of ``Ā`` plus ``V``) and then take 8 more SDRAM
cycles of fixed latency: one tick to be seen, tRCD, and the 5 ticks between
its last burst's bus slot and ``rd_done``. Reads are on time in any phase of
the two lanes if:

.. code-block:: text

   H - ACTIVE_START >= (Ā + V + 8) x f_afe / 60 MHz

A write-back has until the lane's next write-back request, about one line
after its own, which is longer than the read's window.

**720p30** (``f_afe`` = 74.25 MHz, ``A`` = 1280, ``H`` = 3300,
``ACTIVE_START`` = 360). The output bound needs 2568. The throughput rule needs
``(1280 + 32) x 1.2375 = 1624``. The read window is ``3300 - 360 = 2940``
against ``(1280 + 32 + 8) x 1.2375 = 1634``. The output bound binds, with a
wide margin on the SDRAM. The 720p30 testbench run (both lanes in step) left
at least 3345 core cycles of slack on each read.

**Burst run** (``f_afe`` = 120 MHz, ``A`` = 1280). This is a simulation of
the logic with ``afe_clk`` equal to ``clk_core``, because the pins and the
AFE-side logic are signed off at 74.25 MHz only. The output bound needs
2568 and the throughput rule ``(1280 + 32) x 2 = 2624``, which binds. The read
window needs ``H >= ACTIVE_START + 2640``, which binds as soon as
``ACTIVE_START`` is above zero. We ran 40 to 60 lines of both lanes in step,
each read requested at the first active sample and cancelled as late at the
next line start:

================  ======  ==========  =========================================
``ACTIVE_START``  ``H``   Late reads  Note
================  ======  ==========  =========================================
40                2624    0 of 120    slack at least 56 core cycles
360               2624    58 of 120   reads queue behind both write-backs
360               3000    0 of 120    all ten phase offsets of lane 1 tried
================  ======  ==========  =========================================

The shortest clean line with the lanes in step was about 2598, 2677, 2759 and
2880 for ``ACTIVE_START`` of 40, 200, 360 and 600. Lanes in step were the
tightest case we found, because both write-backs are requested just before
both reads of the next line. The burst run should therefore use
``H >= ACTIVE_START + 2640`` with ``A = 1280``.

**Lanes that differ** (``A0`` = 1280, ``A1`` = 640, ``f_afe`` = 120 MHz, a
simulation of the logic like the burst run). ``Ā = 960`` gives a throughput
need of ``(960 + 32) x 2 = 1984``, so lane 0's output bound of 2568 binds. At
``H`` = 2568 with ``ACTIVE_START`` = 360 the testbench saw no late read and no
dropped write-back in five phase offsets.

Serving reference reads ahead of queued write-backs would shorten a read's
worst wait to about three quarters of a line, and the throughput rule alone
would then be enough. The specification fixes arrival order, so the read
window condition above is part of the legal configuration for now.

Lane side
---------

Each accepted request ends in one response, ``rd_done``/``wr_done``
or ``rd_dropped``/``wr_dropped``, each one core cycle wide.

=================================================  ==============================
Event                                              Response
=================================================  ==============================
request before the end of initialization, during   drop pulse in the next cycle
``lane_hold``, or with a block count that is zero
or not a multiple of four
new request of the same kind while one is          drop pulse for the old one in
unfinished                                         the next cycle, the new one is
                                                   queued last
``rd_cancel`` or ``wr_cancel`` while unfinished    drop pulse in the next cycle
cancel with nothing unfinished                     none
``lane_hold`` while unfinished                     drop pulses in the next cycle
cancel in the cycle the line completes             drop, no done
=================================================  ==============================

A dropped stream that is already running stops at its next burst boundary and
issues no partial burst. Bursts already issued still complete, so a dropped
read can write blocks into its reference buffer half for up to 13 ticks after
the drop, and ``lane_idle`` stays low until they have. In the testbench
``lane_idle`` rose 16 core cycles after ``lane_hold`` with a write burst
running. Requests that arrive in one cycle are queued lane 0 first, and the
read before the write within a lane.

A frame buffer's valid bit is cleared by ``rst_n``, ``bist_active``, the
lane's ``lane_hold`` and ``invalidate``, the lane's ``frame_start`` for that
buffer, and any dropped write-back to that buffer. It is set when a write-back
with ``wr_last`` to that buffer completes and neither a dropped write-back to
it nor a clear of the lane's bits has come since the frame started.

Verification
------------

The scheduler, its submodules and the PHY were checked at unit level
against an SDRAM model that checks each rule in the spacing table, the
power-up sequence, the refresh debt, bus contention with one cycle for tHZ,
and that no command is issued while CKE is low. The runs covered
initialization with ``INIT_WAIT`` lowered during the wait, both lanes' streams
with data compared word for word, streams of one burst and of 48 bursts,
supersede and cancel of queued and running streams, a late read cancelled at
its deadline, a lane hold in mid-burst with a request in the first cycle after
it, BIST, the valid bits, random traffic with cancels and holds, ``rst_n`` in
mid-traffic, and the full-load runs above. The unit testbench is not part of
the repository, and the chip testbench remains the reference for these
behaviours.
