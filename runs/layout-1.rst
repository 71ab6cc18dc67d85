==============
Layout run 1
==============

The first full run of the flow on the complete RTL (commit 0c5f9c6 with the flow of c8ebe55),
from synthesis to GDS and every hand-off view, and the first whole sign-off run on it
(``signoff run signoff/gharial_cce.toml -j 4``, about 31 minutes without DRC).

Results
=======

.. table:: Flow figures (the flow's own extraction, SS and FF)

   ================================  ================================
   figure                            value
   ================================  ================================
   synthesized cells, flops          72,311, 23,577
   placed standard cells             83,842
   core, die (um)                    267.30 x 178.20, 271.62 x 182.52
   utilization at floorplan, final   52.9%, 55.2%
   global-place overflow             0.10
   setup, hold slack (final)         +21.2 ps, +4.7 ps
   hold cells                        3,298
   clk insertion, skew (SS)          257 to 302 ps, 45 ps
   ctl_clk insertion, skew (SS)      283 to 299 ps, 15 ps
   SLVT share, gated flops           6.7%, 97.6%
   router violations                 0
   ================================  ================================

Sign-off
========

Passed: lock, size, placement, design, grid, lvs, macros, equiv, coverage, bench, parasitics,
electrical, corners, rtl, power, exceptions, clocks, constrained, routing.
Failed, with the cause and the fix that followed:

.. table:: Failures of the first sign-off run

   ============  ==========================================  ==========================================
   check         report line                                 cause and fix
   ============  ==========================================  ==========================================
   structure     27 constant outputs, 22 unread inputs       reserved bits and ignored AXI fields;
                 not listed                                  listed under ``[[allow]]`` with the
                                                             interface specification's reason
   crossings     rst_n reaches 960 clock-gate enables        synthesis merged the test-mode reset
                                                             bypass into an OA222 that the constant
                                                             test_mode does not block; the pins now
                                                             pass kept OR gates with the inverted
                                                             test_mode
   slack         hold/shift: -31 ps, ctl_rst_n to its        the shift mode timed the reset pins as
                 first synchronizer stage                    plain inputs that no repair saw; the
                                                             tester holds them inactive, so the shift
                                                             SDC now sets them by case analysis
   sdc           no port budget for scan ports, the ready    entries added to the configuration:
                 signals, clock and reset drivers, and the   ready signals take their link's budget,
                 shift mode                                  scan ports half a period, shift a fifth
   gatesim,      the resets run failed (a bench check        the interface now states a reset lag of
   mutants       changed during the run: 6-cycle control     3 to 6 cycles, which the bench checks
                 reset lag against 5 in the text)
   ir            VDD 4.37% at the west state SRAM            each SRAM draws about 8 mA at one place
                                                             and reached the core grid only through
                                                             0.12 um M5 straps at its edge; the SRAM
                                                             grid now has 0.504 um M5 straps, M6 straps
                                                             and vias straight up to M8 (6.1% to 1.8%
                                                             in a uniform-power test of the same
                                                             placement)
   ============  ==========================================  ==========================================

Not judged by this run: DRC (still running when this record was written), faults, record.
