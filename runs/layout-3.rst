============
Layout run 3
============

Run 3 (commit b0ff861 with the RTL of 77d7572) adds two changes to run 2.

The RTL gates every valid chain, pointer and counter that idle would still clock.
Run 1 had measured idle power at 15.4% of full load against the target of 15%; 0.52 mW of its
2.2 mW was the clock pins of the 457 flops behind no gate.
With 23 such flops left, run 3 measures:

.. table:: Power from the bench's activity, TT, routed netlist with SPEF, standard cells only

   ============  ===========  ===========
   figure        run 1        run 3
   ============  ===========  ===========
   idle          2.196 mW     1.726 mW
   quarter load  5.505 mW     5.471 mW
   full load     14.273 mW    14.174 mW
   idle / full   0.154        0.122
   quarter/full  0.386        0.386
   gated flops   97.62%       99.46%
   ============  ===========  ===========

The power grid has SRAM straps of 0.504 um joined straight up to M8, and M8 at 0.576 um every
10 um (run 1's 1.6 um M8 gave 103 markers of M6.W.2 from the M5-to-M8 via-stack pads).
Timing: setup +26.4 ps and hold +3.8 ps in the flow's extraction.
The clock report, cell mix, pin order, reset simulation of the netlist and scan shift all pass.

The sign-off run on it stopped in six checks at the netlist reader:

.. code-block:: none

   ERROR rtl   error run: yosys exited with 1: final.v:97017: ERROR: Cannot add cell
               `\clock_root' because a signal with the same name was already created
   FAIL  parasitics  1 of 90302 loaded nets have no or partial parasitics: clock_root

The root buffer and its net had one name.
The buffer is now ``clock_root_buffer`` (commit of run 4), and the run was stopped.
