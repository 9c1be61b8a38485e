S1: first synthesis of the full RTL
===================================

The first flat synthesis of the whole chip (ORFS with ``ABC_AREA = 1``, slow
corner library, ``CHROMA_TAPS = 9``) gave twice the estimated size.

.. code-block:: text

   140587 4.29E+06 cells
    55336 4.02E+05   sg13g2_buf_1
    13306 6.52E+05   sg13g2_dfrbpq_1

Without the ABC buffers that is about 68,900 logic cells and 1.17 mm2, against
an estimate of 32,000 cells and 0.75 mm2. The flip-flops alone are 13,306,
against about 6,200 estimated. A count per unit from the RTL showed where they
sit:

=====================================  ==========  =====================================
Unit (per lane unless noted)           Flip-flops  Why
=====================================  ==========  =====================================
chroma low-pass (``u_demod.u_fir``)    837         two 9-tap windows of 18-bit U and V
comb reader                            578         three prefetched 64-bit word streams
output FIFO                            592         32 entries of 17 bits
AFE-side parameter handshake           510         the set, its AFE copy and the return
lane register bank (each of two)       613         live registers and core-side shadows
=====================================  ==========  =====================================

The specification accepts any odd ``CHROMA_TAPS`` from 5 to 13 with the same
throughput, so we set it to 5, the length nearest the estimate, and
regenerated the testbench cases. The next synthesis (in run P1) gave 63,400
cells, 1.09 mm2 and 12,592 flip-flops. The rest of the excess is structure
that the specification asks for (shadows, the parameter handshake, prefetch
for single-port memories), so the die grows instead. The core at 52%
utilization after SRAM halos needs 2030 um, against 1950 um for the
pad-limited ring.

Timing was not measured in this run, because synthesis maps against an ideal
clock.
