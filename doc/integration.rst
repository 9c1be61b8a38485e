Integration notes
=================

Kerala-TNR is one flat chip with a pad ring of its own. Integration here
means the board, the recorder's software and the test floor rather than a
parent design. Pins and board timing are in ``pinout.rst``, and registers in
``interface.rst``.

Bring-up sequence
-----------------

1. Hold ``rst_n`` low for at least 100 ns with ``clk_core`` and ``afe_clk``
   running. ``test_mode`` and ``scan_en`` are tied low on a functional board.
2. Release ``rst_n``. Both lanes come up in soft reset (``CONTROL`` = 3) and the
   SDRAM controller starts its power-up wait of ``INIT_WAIT`` microseconds
   (100 by default). Write it first if the part needs up to 200.
3. Write each lane's picture parameters. The AFE-side set takes effect at the
   formatter's next line reference, which at the reset geometry can be up to
   one 3300-clock line (44 us) later. Wait that long before step 5.
4. Poll ``STATUS[0]`` until the SDRAM is ready.
5. Clear the lane's soft reset bit. The first locked frame passes through
   unfiltered and fills the frame buffer, and filtering starts with the next
   frame. ``STATUS`` shows frame lock and the buffer valid bits.

A camera can be changed at any time by setting the lane's soft reset bit,
writing the new geometry and clearing the bit again. The video port keeps
sending well-formed blanking lines with EAV and SAV meanwhile.

Status
------

While the lanes run, ``STATUS`` shows each lane's frame lock and buffer valid
bits. Its sticky bits keep an event until the software clears it. They are
the underflow bits ``STATUS[12]`` and ``STATUS[13]`` and, from release 1.2,
the sync-lost bits ``STATUS[14]`` (lane 0) and ``STATUS[15]`` (lane 1). A
sync-lost bit is set when a loss of sync ends the lane's frame lock. The
interface gives the exact outcomes, and the software follows them like this:

1. Read ``STATUS``.
2. Write 1 only to the sticky bits that read as 1. A new event wins over the
   write, but an event that comes after the read and before the write acts is
   cleared with the earlier one.
3. Read ``STATUS`` again. A loss of sync in that window still shows there as
   a clear frame-locked bit, because a lane needs a vertical sync to relock.

The sync-lost bit can lag the fall of the frame-locked bit by a few core
cycles, so the software should count a clear frame-locked bit as damage too,
whether or not the sync-lost bit is set yet. Soft reset and BIST neither set nor
clear the sync-lost bits.

Line timing limits
------------------

A lane's line must satisfy the three bounds in the legal configurations of
the specification. At 720p30 (``LINE_LENGTH`` 3300, ``ACTIVE_LENGTH`` 1280,
``ACTIVE_START`` 360) only the output-rate bound ``H >= 2A + 8`` binds. Lines
whose reference arrives late are passed through unfiltered and counted in
``LATE_COUNT``, and write-backs that could not be served are counted in
``DROP_COUNT``. Non-zero counts on a legal configuration mean a board or
clock problem.

BIST
----

BIST runs from the SPI registers at the full core clock and needs both lanes in
soft reset. Write 1 to ``BIST_CONTROL``, wait at least 60 us (the test takes
5129 core clock cycles, about 43 us), and then read ``STATUS``
and ``BIST_RESULT``. A start with a lane running is refused and flagged in
``STATUS[10]``. BIST clears the valid bits of the frame buffers, so the next
frame of each lane is passed through.

Scan test
---------

Drive ``test_mode`` and ``scan_en`` high and a 100 MHz test clock on
``clk_core``. The chip's test clock controller pulses the four groups in turn,
each at 25 MHz. Chain ``k`` shifts in on ``afe0_d[k]`` (``afe1_d[k-8]`` for
``k >= 8``) and out on ``vout0_d[k]`` (``vout1_d[k-8]``). Chains 4g to 4g+3
belong to group ``g``, and the tester drives and strobes each chain's pins
within 2 ns of its group's edge. ``scan_en`` changes 4 to 6 ns after a test
clock edge. Capture is one test clock cycle with ``scan_en`` low, in the same
group order. ``rst_n`` drives every register reset directly in test mode and
must stay high while shifting.

The chains are stitched by placement, so their lengths and order change with
every layout. Scan patterns for a part must be made from the netlist of its
own release.

Supplies
--------

The core supply (VDD, VSS) reaches the grid only through the eight core supply
pads, with one pair on the west side, two pairs on the north side and one pair
on the south side. The east side carries I/O supply only, so the board must not
rely on it for core current.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/kerala_tnr/handoff/``
from the final database (``build/kerala_tnr/final.odb``). None of the views is
kept in the repository. The netlist's equivalence is checked against the
synthesized netlist (``build/kerala_tnr/1_synth.v``).

==============================  =======================================  =============================================
View                            Written by                               Checked against
==============================  =======================================  =============================================
``final.gds``                   ``flow/stream.sh`` (PDK layouts, seal    sign-off DRC with the density rules, and LVS
                                ring, ``flow/fill.py``)                  of its extraction against the database's nets
``final_lvs.v``                 ``flow/finish.tcl``                      written from the same database as the GDS,
                                                                         with supply pins, not compared separately
``kerala_tnr.v``                ``flow/handoff.tcl``                     sign-off equivalence with the synthesized
                                                                         netlist, gate simulation of the bench
``kerala_tnr.lef``              ``flow/handoff.tcl``                     the database's outline and pads (abstract
                                                                         only, for the package and board tools)
``kerala_tnr_<corner>.lib``     ``flow/handoff.tcl``, one session per    sign-off timing of ``func`` at the same corner
                                corner, from ``func.sdc`` without the
                                board's driver
``kerala_tnr_<corner>.spef``    ``flow/extract_corner.tcl`` (slow and    the sign-off extraction
                                fast, capacitance scaled 1.12 and
                                0.88) and ``flow/extract.tcl`` (typ)
``func.sdc``, ``bist.sdc``,     ``constraints/``                         sign-off's ``sdc`` and ``constrained`` checks
``shift.sdc``
==============================  =======================================  =============================================

The SRAMs have no layout-extracted timing. Every figure that crosses an SRAM
(read and write paths, BIST, the SRAM clock pins' slew and their power) rests
on the PDK Liberty views of the memories, which are given at the slow,
typical and fast corners. The fast view of the memories is characterized
at -55 C and that of the standard cells at -40 C, and fast-corner hold at the
SRAM pins is read with that difference in mind.

Release 1.3
-----------

Release 1.3 keeps the pins, their order and the die outline. It holds the
sync-lost bits of release 1.2 and four repairs that the software and the
test floor see: the last lines of a frame are sent whole and written back,
line 0 uses a new ``NCO_INCREMENT`` or ``BLANK_LEVEL`` from its first
sample, a free-running line takes a new ``ACTIVE_LENGTH`` with the rest of
the set, and the SPI port ignores a frame that ``rst_n`` cut or that began
during it (``interface.rst``). The chip is laid out again (layout R13), so
the test floor needs scan patterns from its netlist. R13 is signed off
(sign-off run F13). Its scan window was narrower than release 1.2's:
``scan_en`` had to settle by 6.21 ns after a test clock edge at the slow
corner, 0.21 ns after the tester's latest drive.

Release 1.4
-----------

Release 1.4 keeps the pins, their order, the register map and the die
outline. A frame whose first active line follows the last active line of the
frame before at once, as after a change of ``FIRST_ACTIVE_LINE`` to 0, now
sends that last line whole with its own frame's settings. The chip is laid
out again (layout R15, sign-off run F16), so the test floor needs scan
patterns from its netlist, and the board timing in ``pinout.rst`` and the
results in ``results.rst`` were R15's. Its scan window was narrower again:
``scan_en`` had to settle by 6.13 ns after a test clock edge at the slow
corner, 0.13 ns after the tester's latest drive.

Release 1.5
-----------

Release 1.5 keeps the pins, their order, the register map and the die
outline. A frame's first active line may now follow the last active line of
the frame before at once on lines of the shortest legal length, with either
``CHROMA_TAPS`` and any ``afe_clk`` up to ``clk_core``: both lines are sent
whole, the old line is filtered and written back to its own frame's buffer,
and no write-back is dropped. The chip is laid out again (layout R16,
sign-off run F17), so the test floor needs scan patterns from its netlist,
and the board timing in ``pinout.rst`` and the results in ``results.rst`` are
R16's. The scan window is wider than release 1.4's: ``scan_en`` must settle
by 6.37 ns after a test clock edge at the slow corner, 0.37 ns after the
tester's latest drive. ``make handoff`` writes R16's views.
