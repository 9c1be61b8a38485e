R2: second routed layout
========================

R2 runs the flow of R1 with the fixes that F1 called for, from the power grid
on (8 threads, about two and a half hours to GDS). The netlist is the S1
synthesis at five chroma taps. The only later RTL change is the loop form of
the line writer in commit c02dadb, which is the same logic, and the sign-off
equivalence check of F2 compares against it.

What changed against R1:

- The Metal1 follow-pin rails stop 1 um short of every SRAM (``flow/pdn.tcl``).
  All 204 pieces that end up without a via to the grid lie between two
  neighbouring SRAMs, inside their halos, where no cell can sit.
- The spine runs on the default wire rule. With double width and spacing the
  detailed router had left its nets open at the buffer pins without a marker.
- Registers more than 250 um from their leaf buffer get a buffer of their own
  (163 buffers), for the clock-pin slew at the typical corner.
- The balance buffers and every other inserted clock cell carry names apart
  from their nets, so the final netlist reads.
- The SDRAM outputs get delay chains ahead of their pads, sized with one
  corner loaded per session (``flow/port_delay.tcl``), and ``test_mode``,
  which every mode holds by case analysis, gets its buffer tree.
- ``scan_en`` is driven by the tester 4 to 6 ns after the test clock edge in
  place of a delay chain (below).
- Three ECO rounds on the routed database: functional and shift mode with both
  corners loaded, then one session at each corner with parasitics scaled to
  sign-off's corners (``flow/extract_corner.tcl``, ``flow/eco_ports.tcl``).

Placement, tree and global route
--------------------------------

Utilization after SRAM halos is 52.0% at placement, as in P2. The tree
balancing ends with the latest register at 4.11 ns (slow, placement
estimate), against 3.79 ns in the trial run without the far-register buffers.
Global routing has no overflow (Metal2 38%, Metal3 34%, Metal4 and Metal5
11%), and detailed routing ends with no violation.

SDRAM output hold
-----------------

The forwarded ``sdram_clk`` leaves the core's center through a 1.1 mm route
and a pad that is 2.5 ns slower into 10 pF than the data pads, so without
help the data change 3.0 ns before the SDRAM's hold window closes (F1). The
delay cells that fix hold at the fast corner are nearly three times slower at
the slow corner, where the same outputs have about 7 ns of setup slack, so the
chains are sized in short final steps:

.. code-block:: text

   slow: 148 delay cells; SDRAM outputs setup 3.407 ns, hold 0.153 ns
   fast: 284 delay cells; SDRAM outputs setup 5.563 ns, hold 0.166 ns
   slow: 0 delay cells; SDRAM outputs setup 0.804 ns, hold 1.568 ns

After routing, sign-off's extraction left 7 of 53 outputs up to 0.56 ns short
of hold at the fast corner while the worst setup slack at the slow corner was
+0.34 ns, on other bits. The last ECO round spends the slow setup slack of
each pad input on short delay cells where its fast hold is short.

Scan enable
-----------

A delay chain behind the ``scan_en`` pad cannot meet both ends. Its hold check
at the latest flip-flops needs about 2.5 ns at the fast corner, and its setup
check at the earliest clock gates allows at most about 10 ns at the slow one,
where delay cells and buffers alike take 2.3 to 3 times as long. Both chains
that were tried on the placed layout broke setup at the slow corner (-0.17 ns
with delay cells, -0.72 ns with buffers). With the tester's ``scan_en`` edge
moved to 4 to 6 ns after the test clock edge, the placed layout has +1.0 ns of
setup and +0.84 ns of hold at the slow corner without any chain:

.. code-block:: text

   slow scan_en window 0.0..2.0: setup 4.999856 hold -3.156533
   slow scan_en window 3.0..5.0: setup 1.999856 hold -0.156533
   fast scan_en window 0.0..2.0: setup 6.604924 hold -1.657346
   fast scan_en window 3.0..5.0: setup 3.604924 hold 1.342654

Sign-off's parasitics
---------------------

Sign-off checks of the routed and the first ECO databases (``--only
parasitics,slack,clocks,electrical``) showed what the flow timing did
not: up to 0.58 ns of ``clk_core`` setup misses and SRAM input slews up to
2.4 ns at the slow corner. The flow's extraction is nominal, while sign-off
takes the slow corner's capacitance 12% higher and the fast corner's 12%
lower, and the first two ECO rounds judged both corners in one session. The
last two rounds each load one corner with parasitics scaled the same way.

ECO rounds
----------

.. code-block:: text

   ECO func: 417 cells new, resized or moved (344 hold buffers, 74 slew violations)
   ECO shift: 493 cells new, resized or moved (466 hold buffers)
   slow round: 17 SRAM clock drivers resized, 118 buffers on 147 slew violations,
               23 setup endpoints repaired to -0.04 ns, 2 hold buffers
   fast round: 42 clock nets split to a fanout of 8, 19 SDRAM delay cells
   ECO ports: 115 cells new or moved

Every round ends with no router violation and no antenna violation.

Against R1
----------

Both columns are figures from the signoff command (F1 on R1, F2 on R2).

======================================  ==============  ==============
Item                                    F1 (R1)         F2 (R2)
======================================  ==============  ==============
clk_core setup, slow                    -3.95 ns        -0.03 ns
Hold, worst internal                    -0.70 ns        -0.02 ns
SDRAM output hold                       -3.04 ns        met
Clock-pin slew, typical                 476 ps          104 ps
Clock-buffer fanout                     32              8
Nets without parasitics                 1077            0
Final netlist checks                    do not read     pass
LVS                                     Metal1 faults   clean
DRC and density                         9 rules fail    clean
======================================  ==============  ==============

The SDRAM read capture (-17.09 ns) is the limits' port model and is unchanged.
The project clock report shows what balancing at placement leaves after
routing. ``clk_core`` has 5.01 ns of insertion and 4.00 ns of skew, most of it
between the divider flip-flop ahead of the group gates and the latest group
leaf. That and the last tens of picoseconds of hold are the next round's work.
