P1: first placement
===================

The full netlist (63,400 cells, ``CHROMA_TAPS = 5``) went through the project's
floorplan, macro, scan, grid and global placement stages in about nine
minutes on eight threads. The die came out core-limited at 2772 um with a core
of 2030 um and 51.8% utilization after SRAM halos. A global-route probe showed
no overflow once the crossings of the SRAM strips used the gaps and the strip
ends.

.. code-block:: text

   func slow setup WNS -12.58 ns, TNS -201 ns, hold WNS -0.47 ns
   shift slow setup WNS 0.77 ns
   clk_core worst path +0.23 ns (lane 1 burst CORDIC)

Two findings decided the next run.

The only setup miss is the SDRAM read capture (``sdram_dq`` to
``u_phy/phy_dq_in``). The port entry of the specification's limits gives
``sdram_dq`` both an ``sg13g2_buf_4`` driver and a 10 pF load. Because the
port is bidirectional, the timer lets the weak driver charge the 10 pF, and
the pad sees a 12.8 ns input transition. No other path is close, and the
design cannot help it. It stays open with that reason.

The four scan groups held 3291, 2741, 3291 and 3262 flip-flops, so the 16
chains ran from 685 to 823 flops, 20% apart against the 5% target. We counted
the flops behind each group gate and moved clocks at unit level: lane 1's
burst unit onto its back group, the lane 0 and lane 1 register banks onto
groups 0 and 3, the scheduler onto group 1, SPI, global registers and BIST
onto group 2, and the test-mode clock muxes so that lane 0's AFE side shifts
on group 1 and lane 1's AFE side and the SDRAM PHY on group 2.

IR drop, clock slew and insertion delay were not checked in this run, because
there was no clock tree yet.
