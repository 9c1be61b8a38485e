R17 and F18: antenna diodes at the SRAMs
=========================================

Release 1.5's GDS (4fe746b), counted with the metal and gates inside the
SRAMs, breaks the technology LEF's antenna ratio of 200 on three SRAM inputs.
That count was made outside this project; R16's layout is not kept, so it was
not repeated here:

.. code-block:: text

   u_core/u_lane1/u_comb/u_line_mem0/u_macro/A_BIST_ADDR[5] (net net26602): 262 on Metal4, against 200
   u_core/u_lane1/u_comb/u_line_mem0/u_macro/A_BIST_ADDR[7] (net net26584): 247 on Metal3, against 200
   u_core/u_lane1/u_comb/u_line_mem0/u_macro/A_BIST_ADDR[0] (net net26647): 233 on Metal4, against 200

The signoff command's antenna check is OpenROAD's ``check_antennas`` on the
routed database, where an SRAM is its LEF abstract, and the kit's deck counts a
net as protected once any diffusion joins it at the top metal. Neither sees an
SRAM input whose gate (about 0.2 um2 behind a Metal2 pin, with up to 41% of the
limit already in the macro's own wire) meets its driver only at Metal4 or
Metal5, where the router reached the pin from above.

The fix (8556608) puts an ``sg13g2_antennanp`` beside every SRAM input pin, in
the 8 rows of the pin-side halo next to the pin edge, and one on the free site
nearest each gate that an SRAM output drives (``flow/macro_diodes.tcl``,
specification, section Floorplan). The band leaves the halo's hard blockage
for an exclusive region that holds only these diodes, since the detailed
placer reads a hard blockage as rows without sites and refused the diodes
there (``DPL-0004 Placed in rows check failed (1940)`` in a trial on R17's
port stage). The global route stage places them after its repairs, and each
ECO round that makes a new net at an SRAM adds the diodes it lacks. The own
check ``make antenna-gds`` (ee430c0) runs the kit's deck with three edits
made at run time, so that a layer's ratio is 0 only where a diffusion joins the
gate at that layer; ``make antenna-case`` shows it flag a bare gate and a gate
whose diode joins at Metal2, and pass a gate whose diode joins at Metal1.

R17: layout
-----------

R17 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ee430c0
with an empty build folder, at 12 threads. The stages up to the port stage
were built by ``make ports`` in the same folder at 4fe746b while the diode
stage was written; their inputs are the same at ee430c0, and make's content
digests did not redo them.

.. code-block:: text

   macro_diodes: 1940 diodes at SRAM inputs, 416 at gates driven by SRAM outputs (the farthest 44.1 um from its gate)
   func slow setup WNS  -0.121 ns, TNS    -0.170 ns, hold WNS   0.034 ns
   func fast setup WNS   2.744 ns, TNS     0.000 ns, hold WNS   0.022 ns

Global route ended with no overflow (R16: -0.118 ns at the same stage). The
read-data registers crowd the halo's edge, so some diodes of the gates that
SRAM outputs drive stand up to 44 um from their gate. Detailed routing ended
with 0 violations; ``check_antennas`` then found 17 nets of standard cells
over the limit, which the stage's repair cleared (0 violations, 0 antennas).
The ECO rounds added 189 diodes for the new nets at SRAM inputs that their hold
and slew buffers made (func 50, shift 43, ports 1, sign-off 43, slow 39,
slew 13). Before the last slow ``func`` round, 50 endpoints missed setup by up
to 2.186 ns, the worst at lane 0's ``A_BIST_DIN[4]``; sizing 61 cells took
them to +0.125 ns on the flow's extraction. The ``shift`` round before it had
already met the same inputs at -2.331 ns. The cause of these misses on the
BIST data inputs was not traced:

.. code-block:: text

   ECO last func slow: setup -2.186 ns, hold 0.113 ns before
   ECO last func slow: setup 0.125 ns, hold 0.113 ns after, on the extracted wires
   ECO last shift slow: setup 0.211 ns, hold 0.113 ns after, on the extracted wires
   ECO last func fast: setup 2.906 ns, hold 0.032 ns after, on the extracted wires
   ECO last shift fast: setup 2.539 ns, hold 0.032 ns after, on the extracted wires
   ECO slew: 13 SRAM inputs and 0 nets buffered

A17 and A17n: the strict count on the routed stage
--------------------------------------------------

A17 streamed R17's routed stage (``5_route.odb``) with the kit's layouts and
ran ``scripts/antenna_gds.sh`` on it (2534 s at 3 threads): no gate at or over
200. A17n did the same on a copy of that stage with the 2356 diodes of
``macro_diodes`` deleted and every wire left as routed (2356 s): 122 gates at
or over 200, 112 of them over 220. 114 of them are gates inside the SRAMs (two
gates behind each of 57 inputs, up to 849.5 on Metal3) and 8 are gates of
read-data registers behind the halo that SRAM outputs drive (up to 721.5 on
Metal4). With the diodes in place the same wires pass.

.. code-block:: text

   A17n: ANTENNA: 122 gates at or over 200 in metal, 112 over 220 or failing another rule, 10 standing from 200 to 220
   A17:  ANTENNA: 0 gates at or over 200 in metal, 0 over 220 or failing another rule, 0 standing from 200 to 220

F18: sign-off of R17
--------------------

F18 is the ``signoff run --record`` of that ``make signoff``. It failed:

.. code-block:: text

   FAIL  slack        58 of 60 items passed, 216 s
         fail setup/func/slow_1p08V_125C: -0.015059 ns (at least 0), u_core/u_mbist/bus_data_q$_DFF_PN0_/Q to u_core/u_lane0/u_comb/u_line_mem0/u_macro/A_BIST_DIN[0]; 8 of 14751 endpoints miss, by 0.1034 ns in all
   FAIL  drc          3 of 9 items passed, 5957 s
         fail rule/NW.b1: 8 ... at (2051.04, 1662.40), (1624.32, 1662.40), (2051.04, 1114.11) and 5 more
         fail rule/NW.d: 1873 ... at (1689.12, 1114.72), (2188.58, 1114.74), (2226.98, 1114.74) and 1870 more
         fail rule/pSD.c: 304, pSD.d: 302, pSD.f: 302, pSD.g: 265, along y 1114.9 and 1662.4
   PASS  antenna, routing, lvs (2336 s), clocks, power, ir, gatesim (24 of 24)
   SIGNOFF FAIL kerala_tnr (not signed off): 27 passed; failed: drc, slack

The DRC markers lie along the pin edges of the strip S2 and N2 memories
(y 1115.1 and 1661.76): the diodes in the band's first row stand right against
the SRAM's edge, and their NWell and pSD meet the macro's edge. The band must
leave a gap row at the pin edge. The setup miss is on the BIST data inputs of
lane 0's comb memory, the same inputs that the last slow round sized from
-2.186 ns.

The own checks on R17 with F18's parasitics: 10 of 11 passed, among them
``antenna-gds`` (A17f, the strict count on R17's final GDS: 2 gates from 200
to 220, both of one cell at (1457.0, 1940.9) um at 202.3, none over 220). The floorplan check failed: diodes
that ``macro_diodes`` placed for an SRAM input stay in the band after a later
round's hold buffer moves the pin onto a new net, so they no longer share a
net with the SRAM, and the check's exception does not admit them
(``ANTENNA_macro_2351 lies in the halo of u_core/u_lane1/u_motion/u_history/u_macro``
and more).

R17 is not a release. Open: a gap row between the SRAM edge and the band,
the diodes left on a split net (remove them, or admit a diode on any net whose
driver side reaches the SRAM through the buffers), and the BIST data setup.
