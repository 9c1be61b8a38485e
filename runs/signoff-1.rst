F1: first full sign-off run
===========================

``signoff run`` on the R1 layout (snapshot of ``final.odb``, ``final.gds`` and
the synthesized netlist), with ``patience = 3``. Every check ran, but the
ones that read the final netlist stopped at its first line:

.. code-block:: text

   ERROR rtl   yosys exited with 1: ... Cannot add cell `\clk_balance27079' because
               a signal with the same name was already created

The tree's balance buffers were named like their nets. That one fault stops
rtl, structure, crossings, equiv, gatesim on the final netlist, power and ir,
and leaves 1077 nets without parasitics.

==============  =======  ==============================================================
Check           Verdict  Figure
==============  =======  ==============================================================
design, bench   pass     12 runs, cycles 68308, 1.000 samples/cycle, latency 80
coverage        pass     95.4% lines, 90.9% branches
mutants         pass     26 of 30 over all modules, 17 of 20 in control logic
size            pass
placement       pass
macros, grid    pass
antenna         pass
corners         pass
constrained     pass
exceptions      pass     MISO two-cycle path backed by the bench's assertion
slack           fail     setup -16.72 ns (sdram_dq), clk_core -3.95 ns; hold -0.70 ns
clocks          fail     clock slew 476 ps (typ), shift port skew 2.19 ns
electrical      fail     sdram_dq pads 21 ns slew, 10.3 pF; clock buffer fanout 32
routing         fail     top_layer: the 86 bond pads on TopMetal2 (tool row)
lvs             fail     Metal1 touching the SRAMs' inner Metal1 at their edges
==============  =======  ==============================================================

The run's DRC and density results were still being computed when this record
was written, and ``signoff/pending`` says so. The open items stand in
``signoff/pending`` with these figures.
