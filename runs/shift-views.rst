=====================================
Shift-mode timing models, first build
=====================================

Release 1.1 handed off timing models of the functional mode only.
The shift mode holds ``scan_en`` and ``test_mode`` at 1, and with that the test enable of every
clock gate, so this record checks whether the flops behind the gates are still timed in a model's session
before adding the shift models to ``make views``.

Layout and runs
===============

All runs read the layout of release 1.1 rebuilt from commit 35bd8ec (its SPEF has the SHA-256 of
layout run 9's, a97fe190...), with one corner loaded a session.
``make views`` wrote the four models with ``PNR_THREADS=4``, and ``make scan-arcs`` compared the
shift models with a sign-off run of the same layout with the slack check alone
(``signoff run signoff/gharial_cce.toml --only slack -j 4``).
For the comparison of timers, the same shift constraints were read in an OpenROAD session of
``final.def`` with the layout's SPEF at SS, with and without the additions of
``constraints/gharial_cce_shift_view.sdc``.
That session is not part of the flow.

Cause
=====

OpenROAD's report of the edges of one activity gate in the shift mode, on the placed layout
without parasitics:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 33.19:38.81
     v -> v 54.06:66.57
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 54.06:66.57

With ``SE`` at 1 the condition of the gate's falling-edge arc holds, so OpenSTA disables the
unconditional arc, and only falling edges reach the gated flops.

Fix and result
==============

The shift model's session now moves the two constants from the ports to the leaves of their
buffer trees and leaves the 268 gates' ``SE`` pins unknown (integration notes, Hand-off).

.. table:: Registers reached by a rising edge of ``clk``, and scan ports with arcs in the model (SS)

   ==================  ==============  ===================  ==================  ================
   session             additions       registers with a     scan ports with     timing groups
                                       rising ``clk``       arcs (of 32)        in the model
   ==================  ==============  ===================  ==================  ================
   OpenROAD            no              35 of 16,660         0                   6
   OpenROAD            yes             16,660 of 16,660     32                  521
   flow (layout tool)  no              16,660 of 16,660     32                  652
   flow (layout tool)  yes             16,660 of 16,660     32                  652
   ==================  ==============  ===================  ==================  ================

Without the additions the flow's models equal those with them in every arc but the minimum high
pulse on ``clk`` (130.51 ps instead of 132.64 ps at SS, 166.47 ps instead of 166.49 ps at FF),
because the gate's falling arc for a closed gate is then also timed.
The two OpenROAD models were not compared value for value with the flow's, because its
model writer arranges the groups differently (521 against 652).
The functional models written by the changed ``flow/views.tcl`` are byte for byte those of the
flow before the change and those in ``views/`` (SHA-256 94bb5aee... at SS, 57ab8f1c... at FF).

Scan-port arcs against the sign-off slacks
==========================================

``make scan-arcs`` found all 128 arcs (setup, hold or clock to output, late and early, on the 32
scan ports in both models) and a sign-off slack for each.
On a copy of the SS model with the setup arc of ``scan_in[5]`` taken out it failed with
``FAIL scan-port arcs: 127 of 128``.

.. table:: Slack from the model less the sign-off slack (ps)

   ======  ============  =====  =====  ====
   corner  ports         check  least  most
   ======  ============  =====  =====  ====
   SS      ``scan_in``   setup  12.6   18.3
   SS      ``scan_in``   hold   28.4   33.6
   SS      ``scan_out``  setup  11.6   18.2
   SS      ``scan_out``  hold   -18.8  -2.8
   FF      ``scan_in``   setup  7.3    10.4
   FF      ``scan_in``   hold   15.8   18.7
   FF      ``scan_out``  setup  6.1    9.6
   FF      ``scan_out``  hold   -10.2  -2.5
   ======  ============  =====  =====  ====

The script counts the budgets from the reference register's midway latency (248.4 ps at SS,
151.5 ps at FF in the sign-off run), while the sign-off run counts from its late or early arrival
and adds the port drivers.
A path report of ``scan_in[3]`` in the flow's timer accounts for the largest difference, at hold
(integration notes, Hand-off).
The sign-off run's worst shift-mode slacks were +7.288 ns for setup at SS and +3.8 ps for hold at
FF, the latter on a flop-to-flop link of lane 1's divider.
The whole sign-off run, with the ``rebuilt`` check of the new committed models, was not made.
