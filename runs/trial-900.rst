=====================================
Trial of the 900 MHz grade: endpoints
=====================================

The trial lays out the RTL of release 1.2 at the grade's period: synthesis at 1.111 ns, the
floorplan and spare groups of release 1.2, placement and the clock tree, with the grade's
functional constraints (``clk`` 1.111 ns with 40 ps of setup uncertainty, ``ctl_clk`` 2.222 ns
with 75 ps).
The stage logs give these figures:

.. table:: Stage figures of the trial, from its logs (SS, placement estimates)

   ====================  =============  ===========  =========================================
   stage                 setup (ps)     hold (ps)    note
   ====================  =============  ===========  =========================================
   ``5_place``           +32.2          -4.7         24,423 um2, 56%
   ``6_cts``, tree only  +4.0           -60.7        latency 263.4 to 302.7 ps, skew 39.3 ps
   ``6_cts``             +10.2          +8.0         24,578 um2, after repair and flavours
   ====================  =============  ===========  =========================================

The threshold plan of the tree stage read: 21,571 candidates, swapped L>R 8,253, SL>R 3,458,
SL>L 1,052, 8,808 kept; cells R 52,651 -> 64,362, L 17,329 -> 10,128, SL 8,987 -> 4,477; leakage
at SS 829.3 -> 530.3 uW; worst setup 19.1 ps and hold -50.2 ps before the hold repair.

The synthesis at the default effort gave 11,162 um2 of cells (71,107 cells), 203 um2 more than the
800 MHz part's, and ``make check-floorplan-900`` on the trial's first global placement read
12,526.9 um2 of cells, 54.06% of the core, and failed the floorplan check's bound of 54.00%
(design review, Release 1.3 plan, S2); the grade's layout therefore synthesizes at the high
effort (``runs/layout-900-1.rst``).

What was run
============

``make GRADE=900 endpoint-report STAGE=6_cts`` and ``STAGE=5_place`` on the trial's databases
(``scripts/endpoint_report.tcl`` and ``scripts/endpoint_summary.py``, 4 threads, about 15 s
each).
Each reads the stage at SS only (``FLOW_CORNERS=slow``), with the grade's functional
constraints, 5% OCV and wires estimated from the placement; after the tree the clocks are
propagated.
No extracted parasitics, no FF corner and no shift mode were read.
The report times every check endpoint (register data, scan and enable pins, clock-gate enables,
SRAM inputs and output ports: 51,681 timed), then sets every logic cell and flop outside the
clock network to RVT, to LVT and to SLVT in turn, in memory only, and reads every endpoint
again.
Spares and cells held as dont_touch (the activity clock gates) keep their cells.
An endpoint's slack depends only on its fan-in cone, so the reading with the whole logic in one
flavour stands for that flavour on its cone.
The spot check below swaps single cones alone: they read 2 to 12 ps better than with the whole
logic swapped, because the side loads of the cone's nets stay RVT, so the sort below is
slightly pessimistic.

Endpoints failing with RVT everywhere are sorted into those that LVT on their cone closes, those
that need SLVT on it, and those still short with SLVT on the whole cone.
The leakage of each group is that of the union of its cones in that flavour with the rest RVT,
from the power report at SS.

The pipeline stage of an endpoint is the stage whose logic ends at it, derived from the RTL by
the summary script: a register named ``*_sN`` holds its event from sN, so its input is the logic
of s(N-1); bit k of a valid vector declared by stage holds in sk; a clock gate enabled by such a
bit and the registers behind it load at the end of sk (where both rules apply they agree, and the
script fails otherwise); a multiplier whose product is ``*_sN`` has its first stage in s(N-2) and
its product in s(N-1).
The rest come from the RTL comments and the specification's stage plan: the issue and in-flight
tags in s0, the commit in s23, the BBR carried register n at the end of s(3+2n), the BBR rate
in s13, the pacing, bdp and window multipliers in s15-s16 and s17-s18, the CUBIC congestion
register in s3 and the new window in s22, and the slot pointers in their stages.
The divider is shared, so its registers are listed by divider stage k, which is s(12+k) for CUBIC
and s(3+k) for BBR.
13,386 of the 13,650 lane endpoints get a stage; the rest are the control-port access register
and the valid gates.

Results at the tree stage
=========================

The tree stage as built meets setup at 1.111 ns with +10.2 ps, and leaks 530.3 uW at SS, below
the grade's budget of about 0.75 mW.
No endpoint fails, but 295 data ends and 105 scan-enable ends sit below the threshold plan's
margin of 40 ps (these are the ends the plan had to keep fast).
With every logic cell RVT, 8,087 ends fail (worst -651.7 ps, the CUBIC increment product of lane
1 in s11), and every one of them closes with SLVT on its cone: no stage stays short, so no stage
needs RTL on this reading.
The whole-cone swaps cost far more than the budget, though: 617 uW for the ends that LVT closes
and 2,735 uW for those that need SLVT (38,685 cells), against 530 uW for the layout as built, whose
repair and per-cell flavours close the same ends.
The cones that need SLVT are mostly the multipliers and the divider: s3 to s11 and s22, s15 to
s18, and divider stages 1 to 9.

.. table:: Endpoints of ``6_cts`` by pipeline stage (ps; margin 40 ps)

   =========================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   group                      ends  <0  <40  worst  RVT <0  RVT worst  LVT closes  SLVT closes  short  SLVT worst
   =========================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   s0                         502   0   0    40.6   26      -305.8     26          0            0      199.0     
   s1                         2     0   0    358.9  0       358.9      0           0            0      -         
   s2                         756   0   0    50.9   41      -43.3      41          0            0      391.5     
   s3                         480   0   11   21.9   209     -553.6     137         72           0      91.1      
   s4                         288   0   6    32.4   202     -469.1     121         81           0      135.6     
   s5                         326   0   0    40.2   132     -524.4     112         20           0      122.5     
   s6                         186   0   62   20.5   134     -470.2     58          76           0      141.4     
   s7                         222   0   2    35.7   52      -619.7     28          24           0      68.5      
   s8                         160   0   1    33.8   64      -463.2     0           64           0      131.2     
   s9                         194   0   0    40.1   25      -347.3     25          0            0      217.8     
   s10                        272   0   51   19.1   152     -518.5     70          82           0      107.9     
   s11                        194   0   2    30.7   50      -651.7     17          33           0      45.0      
   s12                        10    0   0    398.4  0       398.4      0           0            0      -         
   s13                        116   0   0    401.4  0       401.4      0           0            0      -         
   s14                        140   0   0    40.5   58      -200.6     58          0            0      278.5     
   s15                        242   0   19   22.5   172     -468.2     145         27           0      144.6     
   s16                        160   0   0    40.1   64      -479.7     49          15           0      149.4     
   s17                        246   0   14   20.1   106     -544.7     67          39           0      97.0      
   s18                        76    0   0    40.2   31      -443.2     29          2            0      171.7     
   s19                        120   0   32   10.2   63      -140.0     63          0            0      315.2     
   s20                        6     0   0    258.1  0       258.1      0           0            0      -         
   s21                        118   0   0    351.5  0       351.5      0           0            0      -         
   s22                        68    0   2    37.9   65      -535.0     1           64           0      93.3      
   s23                        652   0   0    162.0  0       64.5       0           0            0      -         
   divider 0                  194   0   0    40.4   167     -302.2     167         0            0      226.4     
   divider 1                  272   0   0    40.5   148     -422.2     138         10           0      167.9     
   divider 2                  280   0   1    33.4   164     -451.6     108         56           0      152.0     
   divider 3                  288   0   3    28.7   180     -450.5     101         79           0      147.6     
   divider 4                  296   0   0    40.3   196     -407.0     114         82           0      176.6     
   divider 5                  304   0   28   29.9   212     -473.3     57          155          0      134.6     
   divider 6                  312   0   21   30.8   228     -466.0     117         111          0      130.0     
   divider 7                  320   0   1    39.3   244     -443.1     84          160          0      152.4     
   divider 8                  332   0   2    33.2   264     -448.2     99          165          0      132.3     
   divider 9                  64    0   1    29.5   64      -430.9     32          32           0      146.6     
   SRAM (s1 read, s24 write)  1104  0   0    328.9  0       328.9      0           0            0      -         
   divider control            24    0   0    196.8  0       197.6      0           0            0      -         
   no stage                   264   0   0    197.8  0       197.8      0           0            0      -         
   slot buffer                4060  0   5    37.6   3660    -356.7     3660        0            0      201.4     
   =========================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========

.. table:: Endpoints of ``6_cts`` by kind

   ===========  =====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   group        ends   <0  <40  worst  RVT <0  RVT worst  LVT closes  SLVT closes  short  SLVT worst
   ===========  =====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   data         17728  0   295  10.2   7390    -651.7     5886        1504         0      45.0      
   gate_enable  269    0   0    40.5   14      -354.7     13          1            0      158.3     
   gate_test    267    0   4    30.7   7       -63.0      7           0            0      118.8     
   port         129    0   0    157.3  0       157.5      0           0            0      -         
   scan_se      16644  0   105  30.2   676     -100.8     676         0            0      155.9     
   scan_si      16644  0   0    336.1  0       336.1      0           0            0      -         
   ===========  =====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========

.. table:: Endpoints of ``6_cts`` by unit

   =====================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   group                  ends  <0  <40  worst  RVT <0  RVT worst  LVT closes  SLVT closes  short  SLVT worst
   =====================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   ports                  129   0   0    157.3  0       157.5      0           0            0      -         
   u_axi                  312   0   0    109.9  0       76.4       0           0            0      -         
   u_cbrt                 855   0   29   19.1   222     -519.4     167         55           0      129.7     
   u_clk_div              3     0   0    97.4   0       97.4       0           0            0      -         
   u_credit0              17    0   2    29.4   6       -396.3     5           1            0      154.9     
   u_credit1              17    0   0    41.6   5       -286.0     5           0            0      239.3     
   u_csr                  2274  0   0    58.9   25      -56.8      25          0            0      177.7     
   u_egress               6233  0   42   31.2   72      -70.3      72          0            0      171.7     
   u_ingress              3272  0   15   30.2   29      -291.8     29          0            0      188.5     
   u_lane0                1728  0   0    46.1   58      -43.3      58          0            0      206.7     
   u_lane0.g_slot         6060  0   4    37.6   1830    -356.7     1830        0            0      201.4     
   u_lane0.u_access_gate  2     0   0    93.6   0       36.0       0           0            0      -         
   u_lane0.u_bbr          2120  0   49   10.2   268     -529.7     227         41           0      110.7     
   u_lane0.u_commit       945   0   0    58.1   1       -75.4      1           0            0      175.8     
   u_lane0.u_cubic        3102  0   71   19.1   569     -619.7     307         262          0      68.5      
   u_lane0.u_div          4018  0   63   29.5   1041    -450.5     690         351          0      132.3     
   u_lane0.u_filter_ram0  138   0   0    478.9  0       478.9      0           0            0      -         
   u_lane0.u_filter_ram1  138   0   0    586.5  0       586.5      0           0            0      -         
   u_lane0.u_inflight     332   0   1    39.9   3       -149.6     3           0            0      207.1     
   u_lane0.u_issue        418   0   0    40.5   13      -305.8     13          0            0      207.9     
   u_lane0.u_state_gate   2     0   0    101.3  0       43.7       0           0            0      -         
   u_lane0.u_state_ram0   138   0   0    382.9  0       382.9      0           0            0      -         
   u_lane0.u_state_ram1   138   0   0    412.3  0       412.3      0           0            0      -         
   u_lane0.u_valid_gate   2     0   0    248.5  0       190.9      0           0            0      -         
   u_lane1                1728  0   0    42.4   44      -95.2      44          0            0      161.0     
   u_lane1.g_slot         6060  0   1    38.8   1902    -336.9     1902        0            0      188.3     
   u_lane1.u_access_gate  2     0   0    53.6   0       18.2       0           0            0      -         
   u_lane1.u_bbr          2120  0   19   21.5   304     -544.7     262         42           0      97.0      
   u_lane1.u_commit       945   0   0    58.3   0       25.7       0           0            0      -         
   u_lane1.u_cubic        3102  0   72   20.8   640     -651.7     386         254          0      45.0      
   u_lane1.u_div          4018  0   31   28.7   1007    -473.3     508         499          0      130.0     
   u_lane1.u_filter_ram0  138   0   0    400.2  0       400.2      0           0            0      -         
   u_lane1.u_filter_ram1  138   0   0    479.3  0       479.3      0           0            0      -         
   u_lane1.u_inflight     332   0   1    34.1   3       -261.4     3           0            0      154.6     
   u_lane1.u_issue        418   0   4    36.7   45      -253.2     45          0            0      155.9     
   u_lane1.u_state_gate   2     0   0    51.3   0       16.1       0           0            0      -         
   u_lane1.u_state_ram0   138   0   0    328.9  0       328.9      0           0            0      -         
   u_lane1.u_state_ram1   138   0   0    424.3  0       424.3      0           0            0      -         
   u_lane1.u_valid_gate   2     0   0    211.0  0       161.8      0           0            0      -         
   u_rst_sync             7     0   0    713.2  0       713.2      0           0            0      -         
   =====================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========

.. table:: Flavours and leakage of ``6_cts`` at SS (uW)

   =========================================  ====  =============  =======  =======  ========  ==============================================
   case                                       ends  cells swapped  leakage  vs RVT   vs built  cells, worst                                  
   =========================================  ====  =============  =======  =======  ========  ==============================================
   as built                                   -     -              530.3    +353.3   -         R 64962, L 10128, SL 4477                     
   all logic RVT                              -     -              177.0    0.0      -353.3                                                  
   LVT on the cones of the ends LVT closes    6582  44481          617.3    +440.3   +87.0                                                   
   SLVT on the cones of the ends SLVT closes  1505  38685          2735.3   +2558.3  +2205.0                                                 
   SLVT on the cones of the ends still short  0     0              177.0    +0.0     -353.3                                                  
   all three together                         -     -              2905.3   +2728.3  +2375.0   R 23204, L 17678, SL 38685; worst setup 7.7 ps
   =========================================  ====  =============  =======  =======  ========  ==============================================

.. table:: Spot check on ``6_cts``: single cones swapped from RVT (ps)

   ==========================================================  =======  ======  ===========  ==========
   endpoint                                                    flavour  RVT     whole logic  cone alone
   ==========================================================  =======  ======  ===========  ==========
   u_lane0.u_bbr.u_mul_window.high_product[29]$_DFF_P_/D       L        -382.8  1.5          4.9       
   u_lane0.u_cubic.u_mul_increment.high_product[32]$_DFF_P_/D  L        -382.8  0.7          3.5       
   u_credit0.credits[3]$_DFF_P_/D                              L        -382.4  0.9          4.7       
   u_lane1.u_bbr.u_mul_window.high_product[27]$_DFF_P_/D       L        -380.2  0.3          4.3       
   u_lane1.u_cubic.u_mul_increment.product[62]$_DFF_P_/D       SL       -651.7  45.0         56.2      
   u_lane1.u_cubic.u_mul_increment.product[63]$_DFF_P_/D       SL       -642.2  50.1         60.8      
   u_lane0.u_cubic.u_mul_cube.product[61]$_DFF_P_/D            SL       -619.7  68.5         75.7      
   u_lane1.u_cubic.u_mul_increment.product[61]$_DFF_P_/D       SL       -617.6  63.7         74.9      
   ==========================================================  =======  ======  ===========  ==========

Port paths
==========

The budget of a port path runs from its arrival at the start pin (the port's input delay from the
mean register clock arrival, or the launch clock at the register) to the required time at the
end, so slack is budget minus delay.
The setup column holds the output delay for output ports.
``upd_ready`` to lane 0's credit return register holds +29.4 ps at the tree stage (373.7 ps of
path and 46.5 ps of setup over 6 cells), against about -26 ps estimated from layout run 11;
the repair of the tree stage shortened it.
``scan_en`` reaches the scan flops in 456.1 ps through 9 cells (+30.2 ps) and the clock-gate
test enables in 404.4 ps (+30.7 ps), with the grade's 444.4 ps of input delay.
Both are placement estimates, and both keep less than the 40 ps of margin.

.. table:: Port paths of ``6_cts`` (ps)

   ===================================  =====  ======  =====  =====  =====  ===================================================================
   group                                slack  budget  delay  setup  cells  start -> end                                                       
   ===================================  =====  ======  =====  =====  =====  ===================================================================
   ack_valid, ack_data inputs           200.0  342.3   142.3  39.7   3      ack_valid -> u_ingress.u_port_gate.g_cell.u_cell/ENA               
   ack_ready output                     169.9  284.1   114.1  650.0  2      u_ingress.ack_ready$_DFF_P_/QN -> ack_ready                        
   upd_valid, upd_data outputs          157.3  274.4   117.1  650.0  2      u_egress.upd_valid$_DFF_P_/QN -> upd_valid                         
   upd_ready input                      29.4   402.7   373.7  46.5   6      upd_ready -> u_credit0.credit_return$_DFF_P_/D                     
   upd_ready to lane 0's credit return  29.4   402.7   373.7  46.5   6      upd_ready -> u_credit0.credit_return$_DFF_P_/D                     
   AXI inputs                           380.1  823.0   443.0  33.1   11     axi_wvalid -> u_axi.axi_awready$_DFF_P_/D                          
   AXI outputs                          168.2  309.6   141.4  650.0  2      u_axi.axi_phase$_DFF_P_/QN -> axi_phase                            
   scan_en                              30.2   486.1   456.1  82.5   9      scan_en -> u_ingress.g_lane[1].g_entry[2].value[60]$_SDFF_PP0_/SE  
   scan_en to the scan flops            30.2   486.1   456.1  82.5   9      scan_en -> u_ingress.g_lane[1].g_entry[2].value[60]$_SDFF_PP0_/SE  
   scan_en to the clock-gate enables    30.7   435.4   404.4  66.3   7      scan_en -> u_lane1.u_cubic.u_avoid_s6_gate.g_cell.u_cell/SE        
   scan_in                              366.4  559.3   192.5  17.5   3      scan_in[12] -> u_lane1.u_div.g_stage[2].sum_register[26]$_DFF_P_/SI
   scan_out                             311.7  513.1   201.4  444.4  3      u_egress.read_select[15]$_DFFE_PP_/QN -> scan_out[14]              
   rst_n, ctl_rst_n                     713.2  772.4   58.8   28.4   1      rst_n -> u_rst_sync.core_sync_n[0]$_DFF_P_/D                       
   ===================================  =====  ======  =====  =====  =====  ===================================================================

Results at placement
====================

``5_place`` has ideal clocks and the flavours of synthesis (9,461 SLVT), so it leaks 829.8 uW at
SS, above the budget; with every logic cell RVT, 7,283 ends fail (worst -629.7 ps, the same
product), and again none stays short with SLVT on its cone.

.. table:: Endpoints of ``5_place`` by pipeline stage (ps; margin 40 ps)

   =========================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   group                      ends  <0  <40  worst  RVT <0  RVT worst  LVT closes  SLVT closes  short  SLVT worst
   =========================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   s0                         502   0   0    175.6  20      -229.7     20          0            0      279.0     
   s1                         2     0   0    433.8  0       331.5      0           0            0      -         
   s2                         756   0   0    203.3  5       -10.7      5           0            0      421.8     
   s3                         480   0   0    62.0   196     -503.2     135         61           0      124.5     
   s4                         288   0   0    79.6   199     -420.3     175         24           0      177.1     
   s5                         326   0   0    91.9   130     -510.0     114         16           0      140.7     
   s6                         186   0   8    32.2   132     -454.1     88          44           0      161.7     
   s7                         222   0   0    51.1   52      -603.0     32          20           0      88.5      
   s8                         160   0   0    102.2  64      -384.0     64          0            0      197.3     
   s9                         194   0   0    96.0   24      -336.2     24          0            0      239.8     
   s10                        272   0   0    42.0   150     -484.4     83          67           0      137.6     
   s11                        194   0   0    45.5   50      -629.7     21          29           0      63.6      
   s12                        10    0   0    436.8  0       274.1      0           0            0      -         
   s13                        116   0   0    447.0  0       274.5      0           0            0      -         
   s14                        140   0   0    270.6  48      -157.8     48          0            0      334.5     
   s15                        242   0   1    36.1   162     -449.1     155         7            0      168.6     
   s16                        160   0   0    94.6   63      -456.0     53          10           0      170.0     
   s17                        246   0   0    42.2   104     -508.2     72          32           0      118.9     
   s18                        76    0   0    82.9   30      -418.3     29          1            0      192.9     
   s19                        120   0   0    231.5  59      -82.2      59          0            0      367.6     
   s20                        6     0   0    337.7  0       165.7      0           0            0      -         
   s21                        118   0   0    444.9  0       282.1      0           0            0      -         
   s22                        68    0   0    92.3   64      -413.1     31          33           0      183.2     
   s23                        652   0   0    247.8  0       112.0      0           0            0      -         
   divider 0                  194   0   0    154.4  165     -336.1     165         0            0      226.2     
   divider 1                  272   0   0    141.6  147     -319.3     147         0            0      237.1     
   divider 2                  280   0   0    97.9   164     -395.4     140         24           0      186.9     
   divider 3                  288   0   0    114.4  180     -404.8     178         2            0      185.8     
   divider 4                  296   0   0    96.9   196     -394.7     165         31           0      188.7     
   divider 5                  304   0   0    90.0   212     -408.1     152         60           0      178.3     
   divider 6                  312   0   0    108.7  228     -365.3     228         0            0      209.7     
   divider 7                  320   0   0    101.6  244     -383.0     244         0            0      198.2     
   divider 8                  332   0   0    106.5  264     -367.8     263         1            0      193.1     
   divider 9                  64    0   0    78.2   64      -385.1     60          4            0      189.9     
   SRAM (s1 read, s24 write)  1104  0   0    367.2  0       367.2      0           0            0      -         
   divider control            24    0   0    372.4  0       173.1      0           0            0      -         
   no stage                   264   0   0    352.9  0       184.6      0           0            0      -         
   slot buffer                4060  0   0    67.6   3619    -313.6     3619        0            0      233.1     
   =========================  ====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========

.. table:: Endpoints of ``5_place`` by kind

   ===========  =====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   group        ends   <0  <40  worst  RVT <0  RVT worst  LVT closes  SLVT closes  short  SLVT worst
   ===========  =====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========
   data         17728  0   9    32.2   7252    -629.7     6775        477          0      63.6      
   gate_enable  269    0   0    224.2  6       -193.3     6           0            0      280.9     
   gate_test    267    0   0    230.6  0       94.8       0           0            0      -         
   port         129    0   0    210.4  0       187.9      0           0            0      -         
   scan_se      16644  0   0    180.6  25      -21.2      25          0            0      219.2     
   scan_si      16644  0   0    368.1  0       368.4      0           0            0      -         
   ===========  =====  ==  ===  =====  ======  =========  ==========  ===========  =====  ==========

.. table:: Flavours and leakage of ``5_place`` at SS (uW)

   =========================================  ====  =============  =======  =======  ========  ==============================================
   case                                       ends  cells swapped  leakage  vs RVT   vs built  cells, worst                                  
   =========================================  ====  =============  =======  =======  ========  ==============================================
   as built                                   -     -              829.8    +687.8   -         R 52415, L 16841, SL 9461                     
   all logic RVT                              -     -              142.0    0.0      -687.8                                                  
   LVT on the cones of the ends LVT closes    6806  51366          629.8    +487.8   -200.0                                                  
   SLVT on the cones of the ends SLVT closes  477   27098          1849.8   +1707.8  +1020.0                                                 
   SLVT on the cones of the ends still short  0     0              142.0    +0.0     -687.8                                                  
   all three together                         -     -              2120.8   +1978.8  +1291.0   R 23730, L 27889, SL 27098; worst setup 0.8 ps
   =========================================  ====  =============  =======  =======  ========  ==============================================

.. table:: Port paths of ``5_place`` (ps)

   ===================================  ======  ======  =====  =====  =====  ========================================================================
   group                                slack   budget  delay  setup  cells  start -> end                                                            
   ===================================  ======  ======  =====  =====  =====  ========================================================================
   ack_valid, ack_data inputs           335.8   464.5   128.8  41.9   3      ack_valid -> u_ingress.u_port_gate.g_cell.u_cell/ENA                    
   ack_ready output                     236.4   326.1   89.7   650.0  2      u_ingress.ack_ready$_DFF_P_/QN -> ack_ready                             
   upd_valid, upd_data outputs          210.4   304.6   94.2   650.0  2      u_egress.upd_valid$_DFF_P_/QN -> upd_valid                              
   upd_ready input                      139.5   463.8   324.5  42.8   7      upd_ready -> u_egress.count[2]$_DFF_P_/D                                
   upd_ready to lane 0's credit return  166.6   461.8   295.1  45.2   6      upd_ready -> u_credit0.credit_return$_DFF_P_/D                          
   AXI inputs                           520.3   852.0   332.0  41.6   11     axi_wvalid -> u_axi.axi_awready$_DFF_P_/D                               
   AXI outputs                          242.0   338.2   96.2   650.0  2      u_axi.axi_phase$_DFF_P_/QN -> axi_phase                                 
   scan_en                              180.6   543.2   362.5  78.5   8      scan_en -> u_cbrt.scale_nine[10]$_DFF_P_/SE                             
   scan_en to the scan flops            180.6   543.2   362.5  78.5   8      scan_en -> u_cbrt.scale_nine[10]$_DFF_P_/SE                             
   scan_en to the clock-gate enables    230.6   567.7   337.4  53.7   6      scan_en -> u_lane0.u_bbr.u_operand_gate.g_cell.u_cell/SE                
   scan_in                              546.7   583.8   37.2   39.9   1      scan_in[9] -> u_lane1.u_cubic.u_mul_increment.low_product[37]$_DFF_P_/SI
   scan_out                             368.9   547.7   178.8  444.4  3      u_egress.read_select[15]$_DFFE_PP_/QN -> scan_out[14]                   
   rst_n, ctl_rst_n                     1033.0  1075.5  41.7   32.4   1      rst_n -> u_rst_sync.core_sync_n[0]$_DFF_P_/D                            
   ===================================  ======  ======  =====  =====  =====  ========================================================================

Not checked
===========

Hold, the FF corner, the shift mode and extracted parasitics were not read here.
The cone leakage is an upper bound of what the flavours cost, because it swaps whole cones, and
the sort leans pessimistic by the few picoseconds of the spot check.
The check fails when its database is missing (``make GRADE=900 endpoint-report
STAGE=4_global_place``: ``FAIL endpoint-report: build/flow_900/4_global_place.odb is missing``) and
when a section is missing (a port path file removed: ``FAIL endpoint report: port path report
... scan_en_gates.json is missing or empty``; a leakage row removed: ``FAIL endpoint report:
flavour section lacks group_slvt_leakage_uw``).
