R18: the pin band one row off the SRAM edge, diodes out of the repairs
======================================================================

F18 (``runs/route-12.rst``) failed on R17 in three ways, each with one cause:

- DRC (NW.d 1873, pSD.c/d/f/g about 1170, NW.b1 8) along the pin edges of the
  S2 and N2 memories: the band's first row sat against the macro's edge (at
  S2 with no gap, at N2 with 1.44 um), and where that row's NWell or implant
  faced the macro, the diodes and fillers in it broke the spacing and
  enclosure rules against the macro's own edge layers. At the other two rows
  of pin edges the row's other side faced the macro, and nothing was flagged.
- Setup, -0.015 ns on the BIST data inputs: Liberty counts a diode's pin as a
  load, so each ECO round's ``repair_design`` found the BIST data nets (one
  register's bit fanned out to every SRAM's ``A_BIST_DIN``, with a diode at
  each pin) over the fanout limit of 8 and split each net with a buffer in
  series. Probed on R17's databases with the slow corner and the flow's
  parasitics, the worst ``A_BIST_DIN`` path had +1.645 ns at the clock round
  (12 buffers from the placement's repair), +0.087 ns after the ``func``
  round and -1.174 ns after the ``shift`` round, each round adding a layer of
  ``fanout`` buffers between the placement's, until 47 buffers stood between
  ``u_mbist/bus_data_q`` and lane 0's comb memory. The signoff command sets
  antenna diodes aside from fanout, so these buffers served no limit.
- The floorplan check: 125 diodes (counted on R17's AFE stage) stayed in the
  band on nets that a later round's hold buffer had split from their SRAM pin.

The fix (8ce5e9f):

- ``macro_diodes`` leaves the first row clear of the pin edge in the halo's
  blockage, empty, and makes the 8 rows after it the band. The floorplan check
  admits diodes and fillers only from one row height to 36 um from the pin
  edge; ``tests/faults/diode_in_gap_row.tcl`` moves one band diode into the
  empty row, and the check then fails (below).
- ``macro_diodes_detach`` takes every diode of ``macro_diodes`` off its net
  before a repairing round reads parasitics, and records the pin it serves
  (the nearest SRAM input on its net for a band diode, the nearest other gate
  for the rest); ``macro_diodes_attach`` puts each back, after the repairs, on
  the net that then reaches that pin, and deletes a diode whose pin is gone.
  The ``func``, ``shift``, port, sign-off and last rounds call both; the clock
  round keeps the diodes on, and the slew round calls both since 12b3afc
  (below).
  On R17's AFE stage the fanout report listed 26 misses with the diodes on and
  none with them off, and the attach step put 2407 diodes back and deleted the
  125 that served no pin.

D18c: the kit's deck on the pin-edge strips
-------------------------------------------

The full DRC takes about 100 minutes in a signoff run, so the fix was first
judged on strips of the layout. ``sg13g2_maximal.drc`` from the kit (flat, 2
threads, about 8 minutes) ran on four strips 25 um high across the core at the
four rows of pin edges (y 688 to 713, 1095 to 1120, 1655 to 1680 and 2074 to
2099 um), cut out of a GDS with KLayout's clip. Markers on the cut edges are
left out of the counts; this is a look ahead of the signoff run, not a
sign-off. On R17's final GDS it counted NW.d 1873, pSD.d 302, pSD.f 305, pSD.g
265, pSD.c 307, NW.c 616, NW.e 912, NW.f 5 and pSD.b 956 (NW.d and pSD.d, f, g
as in F18). On R18's routed stage, streamed with fill in the same way, it
counted none.

Floorplan check, bad input
--------------------------

``tests/faults/diode_in_gap_row.tcl`` on a copy of R17's port stage with the
new band (``macro_diodes`` and ``detailed_placement`` run on it) moved
``ANTENNA_macro_2352`` into the empty row beside lane 1's history memory; the
floorplan check then failed (``FAIL ANTENNA_macro_2352 lies in the halo of
u_core\/u_lane1\/u_motion\/u_history\/u_macro``, ``FLOORPLAN CHECK FAIL``). The
unchanged copy passed the keep-out item (1940 diodes and fillers admitted).

R18: layout
-----------

R18 is the layout of a clean clone at 12 threads, begun at 8ce5e9f with
``make signoff SIGNOFF_FLAGS=--record``. Its stages up to the port stage are
R17's (copied with their digests from R17's folder; built at 4fe746b with the
same inputs), so make began at global route. Two rounds stopped on faults of
the new steps and the slew round showed a third; each was fixed and the build
continued in the same folder from the round that changed (make redid every
stage whose script changed):

- 681b3c9: the fast ``func`` last round stopped with ODB-0373. After its
  detailed route ``check_antennas`` found a clock tap net over the ratio, and
  ``repair_antennas`` could not put a diode on a net that the round holds as
  don't-touch for its timing repairs. The last and slew rounds now lift that
  hold before their antenna loop; the other rounds keep it (they met no such
  net in R17 or R18, but nothing stops one).
- d2502ab: the fast ``shift`` last round changed no cell, skipped detailed
  routing and stopped on ``nets are left unrouted``. Putting a diode back on
  its net marks that net for the incremental global router, which drops its
  wire, so every repairing round routes about 2,000 SRAM nets again (2004 to
  2018 in the last rounds). The last rounds now route whenever a net has no
  wire.
- 12b3afc: the slew round buffered 88 SRAM inputs (the BIST data pins, at
  0.638 ns against 0.595 ns: with no buffers in series, each buffer now drives
  its pins and their diodes, which the repairs did not see) and added 88
  diodes for the new nets, leaving the old ones in the band on nets that no
  longer reach their SRAM. The slew round now measures with the diodes on and
  takes them off only through its buffering.

The make that built R18's last rounds was ``make gds`` (not ``make signoff``),
so that the checks below could start on its GDS at once.

.. code-block:: text

   macro_diodes: 1940 diodes at SRAM inputs, 416 at gates driven by SRAM outputs (the farthest 44.1 um from its gate)
   func slow setup WNS  -0.910 ns, TNS    -7.599 ns, hold WNS  -0.176 ns
   func fast setup WNS   2.748 ns, TNS     0.000 ns, hold WNS  -0.058 ns

Global route ended with no overflow. Its repair tables were the same as R17's
(same input and thread count); the diodes one row further from the
pins changed the last full global route, whose estimate put lane 0's motion
line queue (``count[1]``) at -0.910 ns against R17's -0.121 ns. With placement
parasitics the same path has +2.298 ns (R17: +2.297), and after detailed
routing the ``func`` round found it at -0.129 ns and met it. Detailed routing
ended with 0 violations and 0 antennas.

In each repairing round the diodes were off their nets, and the BIST data
inputs did not come back among the setup misses of the later rounds. The
rounds put the diodes back, moving those whose SRAM pin a hold or slew buffer
had put on a new net:

.. code-block:: text

   func:      186 moved, 0 deleted, 0 new     slow:     249 moved, 0 new
   shift:      92 moved, 0 deleted, 0 new     ports:      0 moved, 0 new
   sign-off:   32 moved, 0 deleted, 0 new

The slow round began at -0.373 ns (R17: -2.331 ns on ``A_BIST_DIN``).

The last rounds and the slew round:

.. code-block:: text

   ECO last func slow: setup -0.550 ns, hold 0.076 ns before
   ECO last func slow: setup 0.103 ns, hold 0.076 ns after, on the extracted wires
   ECO last shift slow: setup 0.321 ns, hold 0.075 ns after, on the extracted wires
   ECO last func fast: setup 2.954 ns, hold 0.033 ns after, on the extracted wires
   ECO last shift fast: setup 2.643 ns, hold 0.037 ns after, on the extracted wires
   ECO slew: 88 SRAM inputs and 0 nets buffered
   macro_diodes_attach: 2268 diodes back on their nets, 88 moved to the net now at their pin, 0 deleted

Checks on R18's final layout
----------------------------

These ran side by side on R18's final database and GDS at 12b3afc. The full
signoff run (with DRC, about 100 minutes) was not run in this job, so R18 has
no sign-off verdict.

D18c and D18f, the kit's deck on the pin-edge strips (as above): on R18's
routed stage (D18c) and on its final GDS (D18f) no marker away from the cut
edges; on R17's final GDS the same strips gave the F18 rules.

F19t, ``signoff run --only timing,placement,macros,grid,routing,antenna``
with its own output folder: SIGNOFF PARTIAL, every check that ran passed but
slack:

.. code-block:: text

   FAIL  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.10557 ns (at least 0), u_core/u_lane1/set_parity$_DFFE_PN0P_/Q to u_core/u_lane1/u_filter/f3_step_even[4]$_DFF_PN0_/D; 2 of 14751 endpoints miss, by 0.21 ns in all
         fail setup/bist/slow_1p08V_125C: the same path
   PASS  placement, antenna, grid, parasitics, electrical, corners, routing, macros, exceptions, clocks, constrained, sdc
   SIGNOFF FAIL kerala_tnr (not signed off): 12 passed; failed: slack

Hold passed with +0.013 ns at the fast corner (F17: +0.030 ns), and shift
setup with +0.504 ns. Cell area 1.589 mm2 (F17: 1.575 mm2), 84,052 placed
cells.

The path ends in an ``sg13g2_o21ai_1`` that drives 122 fF to lane 1's filter
register (1.50 ns on that stage). The last slow round had sized this path
family to +0.103 ns; the rounds after it routed again about 2,000 SRAM nets
each and the cells they changed, and no later round re-timed setup. The BIST
data inputs, which F18 failed, are no longer among the misses.

The floorplan check on R18 (``make floorplan-final``) failed: 17 cells in
keep-outs (R17: 145). The ten that the check names are all diodes that
``repair_antennas`` put into pin-side halos (for example ``ANTENNA_344`` at
(1579.7, 1081.1) um, on the net ahead of a slew buffer at lane 0's reference
buffer); none of them is a band diode of ``macro_diodes``. ``repair_antennas``
places its diodes beside the gate it protects without regard to the halo or
the band's region. It inserted 213 diodes at global route, 19 at routing and
114 in the ECO rounds (R17: 220, 34 and 80); the other seven cells in
keep-outs were not listed.

L19, ``signoff run --only lvs`` with its own output folder: LVS passed, 25 of
25 items, 1979 s.

A18f, ``make antenna-gds`` on R18's final GDS: ANTENNA PASS, 2 gates from 200
to 220 (two gates of one cell at (1530.6, 1722.5) um, 202.3 on Metal3), none
over 220, no other rule.

.. code-block:: text

   ANTENNA: 2 gates at or over 200 in metal, 0 over 220 or failing another rule, 2 standing from 200 to 220; 0 items of other rules (vias limit 20)

O18, the own checks on R18 with F19t's parasitics (each run as ``make
own-checks`` runs it, with ``SIGNOFF_DIR`` at F19t's folder): scan-sim,
bist-sim, scan-chains, clock-report, hold-buffers, shift-ir, tm2-spacing,
board-timing and pad-load passed; the floorplan check failed (below). Figures:
``clk_core`` 3.318 ns insertion and 0.596 ns skew at the slow corner (limit
0.6 ns, aim 0.50 ns; F17/R16: 0.533 ns), 1109 hold cells (1.15%), shift IR at
1.25 times 6.32 mV VDD and 5.20 mV VSS.

Open
----

R18 is not a release and has no sign-off verdict. What stands open, with its
cause:

- Setup -0.106 ns (F19t) on lane 1's filter step register, behind a 122 fF
  net: no round re-times setup after the last slow round, while the rounds
  after it route about 2,000 nets again. Two changes would serve: put each
  diode back on its net only where the net changed (so that the global router
  keeps the other wires), and a setup pass on the extraction of the last
  round's output.
- The floorplan check: ``repair_antennas`` diodes in the halos. They need to
  be legalized out of the halos after each antenna loop, or the check must
  learn which of them protect an SRAM pin.
- The full signoff run on R18 (DRC over the whole GDS, power, IR, the
  function checks, the record) was not run in this job; DRC was judged only
  on the pin-edge strips (D18f).
