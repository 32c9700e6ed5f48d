.. ===========================================================================
.. index.rst : table of the runs that decided something
.. ===========================================================================

==========
Run table
==========

Each row is a run of the flow that decided something, with its record. WNS,
TNS and hold are at SS with ideal clocks up to placement. From the clock tree
on, clocks are propagated, setup is at SS and hold at FF. DRC is not reached
before detailed routing.

==========================  ==============  ========  ==========  =========  ========  ======  ==============  ==============================
Run                         Stage           WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC     Area            Record
==========================  ==============  ========  ==========  =========  ========  ======  ==============  ==============================
bank, first RTL             synthesis       --        --          --         --        --      48,907 cells    bank_synthesis.rst
bank, second RTL            synthesis       --        --          --         --        --      39,767 cells    bank_synthesis.rst
bank, first RTL             placement       -166      --          --         --        --      --              bank_placement.rst
bank, second RTL            placement       -120      --          --         --        --      --              bank_placement.rst
bank, third RTL             placement       -5.5      -20.9       -16.7      --        --      57.3% of core   bank_placement.rst
bank, depth 11 (CI clone)   placement       -7.0      -23.0       -17.5      --        --      57.2% of core   bank_placement.rst
bank, one tag and time      placement       -4.1      -22.5       +23.8      --        --      57.8% of core   top_placement.rst
bank, no delay cells        placement       -27.2     -126.9      +1.9       --        --      --              bank_routing.rst
bank                        clock tree      -21.5     -258.5      +7.6       --        --      23.6% SLVT      bank_routing.rst
bank                        global route    -60.6     -7,904.8    +9.4       0         --      62.1% of core   bank_routing.rst
bank, gates placed again    global route    -45.2     -7,539.5    +9.4       0         --      --              bank_routing.rst
bank, set aside             detailed route  -29.6     --          -0.0       --        0       --              bank_routing.rst
bank, committed flow        global route    -35.7     -6,171.6    +10.0      0         --      62.1% of core   bank_routing.rst
bank, committed flow        detailed route  -21.6     --          +1.8       --        0       --              bank_routing.rst
bank, committed flow        ECO, final      -15.1     -153.3      +3.0       --        0       62.3% of core   bank_routing.rst
top, run 1                  placement       -242.4    --          --         --        --      --              top_placement.rst
top, run 2                  placement       -176.7    -257,600    --         --        --      --              top_placement.rst
top, run 3 (bank estimate)  placement       -23.0     -23.4       +10.9      --        --      --              top_placement.rst
top, run 5 (placed bank)    placement       -381.4    -11,631     +11.7      --        --      35.3% of rows   top_placement.rst
top, run 6 (placed bank)    placement       -166.1    -4,269      +11.7      --        --      --              top_placement.rst
top, run 7 (placed bank)    placement       +0.2      0           +11.3      --        --      45.5% of rows   top_placement.rst
top, gates split (scratch)  clock tree      -176.6    --          -11.4      --        --      +6,500 buffers  top_routing.rst
top, east column on pitch   clock tree      -218.5    -22,501.3   -44.8      --        --      +5,976 buffers  top_routing.rst
top, east column on pitch   global route    --        --          --         stopped   --      --              top_routing.rst
top, 24 um band (scratch)   GR, no repair   --        --          --         558,658   --      37,772 cells    top_routing.rst
top, 48 um band (scratch)   GR, no repair   --        --          --         177,828   --      36,081 cells    top_routing.rst
top, 48 um band, M7 open    GR, no repair   --        --          --         76,134    --      36,081 cells    top_routing.rst
top, 72 um band, M7 open    GR, no repair   --        --          --         69,334    --      37,057 cells    top_routing.rst
top, 48 um, density 0.40    GR, no repair   --        --          --         116,137   --      37,312 cells    top_routing.rst
bank, clean checkout        signoff         -15.1     --          +3.0       --        55      62.3% of core   clean_build.rst
top, clean checkout         placement       -24.2     -74.9       +11.5      --        --      --              clean_build.rst
top, clean checkout         clock tree      -232.2    -31,461.2   -28.0      --        --      --              clean_build.rst
bank, new grid              global route    -46.6     -8,158.6    +7.0       0         --      62.2% of core   bank_routing.rst
bank, new grid              detailed route  -29.0     --          +5.6       --        0       --              bank_routing.rst
bank, new grid              signoff         -53.9     --          +6.8       --        0       62.4% of core   bank_routing.rst
top, 48 um band, M8 (t48)   clock tree      -187.7    -25,070.3   +4.5       --        --      +5,131 buffers  top_routing.rst
top, 48 um band, M8 (t48)   GR, no repair   --        --          --         89,170    --      --              top_routing.rst
top, strip (t48h)           GR, no repair   --        --          --         13,499    --      --              top_routing.rst
top, committed (t48c)       placement       -168.5    -3,829.1    +11.5      --        --      --              top_routing.rst
top, committed (t48c)       clock tree      -287.3    -62,470.1   -24.5      --        --      +6,477 buffers  top_routing.rst
top, committed (t48c)       GR, no repair   --        --          --         25,754    --      --              top_routing.rst
top, skid RTL (t48n)        placement       -33.9     -395.0      +11.6      --        --      32,519 cells    top_routing.rst
top, skid RTL (t48n)        clock tree      -68.8     -3,125.2    -34.5      --        --      +6,469 buffers  top_routing.rst
queue model, depths 4-16    model           --        --          --         --        --      --              queue_model.rst
bench and mutants           RTL             --        --          --         --        --      --              bench.rst
top, stall RTL              synthesis       --        --          --         --        --      32,519 cells    top_stall_rtl.rst
top, 60 um band             placement       +0.3      0           +11.4      --        --      15.6% of rows   top_routing.rst
top, 60 um band             clock tree      -51.5     -2,514.7    -25.7      --        --      +2,772 cells    top_routing.rst
top, 60 um band             global route    --        --          --         0         --      --              top_routing.rst
top, 60 um band, GR repair  global route    -72.8     -7,474.5    -41.0      GRT-0116  --      +863 cells      top_routing.rst
top, 60 um band, no repair  global route    -290.0    -25,295.5   --         0         --      1,825 slews     top_routing.rst
top, 60 um band             DR iteration 0  --        --          --         --        36,985  --              top_routing.rst
top, 60 um band             DR, 2 iter.     --        --          --         --        9,956   --              top_routing.rst
top, 60 um band             final, no ECO   -320.0    -46,051.8   -124.4     --        9,956   3,043 slews     top_routing.rst
top, 60 um band             signoff         -320.0    --          -59.0      --        FAIL    16 DRC rules    top_routing.rst
top, trunk, GR repair       placement       -61.2     -61.2       +11.4      --        --      --              top_routing.rst
top, trunk, GR repair       global route    -52.4     -349.7      --         0         --      76 slews        top_routing.rst
top, trunk, GR repair       DR, 2 iter.     --        --          --         --        9,374   --              top_routing.rst
top, trunk, GR repair       final, no ECO   -99.8     -2,835.3    --         --        9,374   828 slews       top_routing.rst
top, density 0.35           placement       +0.2      0           +11.6      --        --      33% a bin max   top_routing.rst
top, density 0.35           clock tree      -15.0     -482.4      --         --        --      --              top_routing.rst
top, density 0.35, M2-M4    global route    --        --          --         stopped   --      --              top_routing.rst
top, M8 and M9 mesh grid    static drop     --        --          --         --        --      2.03% VSS       top_power_grid.rst
top, new grid, -nofsm       placement       +0.8      0           +11.5      --        --      --              top_routing.rst
top, new grid, -nofsm       clock tree      -86.0     -2,616.2    --         --        --      --              top_routing.rst
top, new grid, -nofsm       global route    -432.0    -3,309.5    --         0         --      110 slews       top_routing.rst
top, new grid, -nofsm       DR iteration 0  --        --          --         --        38,467  --              top_routing.rst
bank, ECO round (trial)     ECO route       -30.6     -1,184.9    +10.0      --        1,025   unrouted nets   bank_eco2.rst
bank, final from fill       signoff         -29.0     -2,234      +5.4       --        0       21 slews        bank_eco2.rst
top, res_ready registered   synthesis       --        --          --         --        --      34,351 cells    bench.rst
top, ring 3 (first seeds)   placement       -129.0    -722.4      +11.5      --        --      15.9% of rows   top_routing.rst
top, ring 3 (first seeds)   clock tree      -134.0    -5,355.4    -53.8      --        --      --              top_routing.rst
top, ring 3 (first seeds)   global route    -239.2    -12,085.5   --         0         --      109 slews       top_routing.rst
top, ring 4 (captures)      placement       -63.8     -1,163.0    +11.7      --        --      --              top_routing.rst
top, ring 4 (captures)      clock tree      -166.5    -177,193.4  -72.2      --        --      --              top_routing.rst
top, ring 4 (captures)      global route    -185.1    -113,277.0  --         0         --      60 slews        top_routing.rst
top, ring 4 (captures)      DR iteration 0  --        --          --         --        23,329  --              top_routing.rst
top, ring 5 (bank resets)   placement       -70.1     -15,047.5   +11.4      --        --      15.0% of rows   top_routing.rst
top, ring 5, closed bank    clock tree      -242.1    -125,207.0  -61.6      --        --      --              top_routing.rst
top, ring 5, closed bank    global route    -135.8    -61,132.7   --         0         --      22 slews        top_routing.rst
top, ring 6 (density 0.45)  placement       -15.1     -34.6       --         --        --      --              top_routing.rst
top, ring 6, region trees   clock tree      -39.8     -1,807.8    --         --        --      --              top_routing.rst
top, ring 6, region trees   global route    -40.7     -2,151.9    -74.6      0         --      42 slews        top_routing.rst
top, ring 6, region trees   detailed route  --        --          --         --        2       7,158 s         top_routing.rst
top, ring 6, sign-off part  final           -91.8     --          -131.6     --        --      TT +15.5        top_routing.rst
top, ring 8 (route_hold)    clock tree      -40.2     -2,643.3    --         --        --      --              top_routing.rst
top, ring 8 (route_hold)    global route    -43.0     -2,457.3    -28.0      0         --      36 slews        top_routing.rst
top, ring 8 (route_hold)    detailed route  --        --          --         --        2       5,936 s, 12 th  top_routing.rst
top, ring 8, sign-off part  final           -77.6     -5,575      -23.0      --        --      LVS, grid pass  top_routing.rst
top, ring 9, bridge copies  placement       -137.3    -55,255.8   --         --        --      --              top_routing.rst
top, ring 9, bridge copies  clock tree      -87.3     -26,140.0   --         --        --      --              top_routing.rst
top, ring 9, bridge copies  global route    -108.4    -39,008.3   --         0         --      set aside       top_routing.rst
top, ring 10, multicycle    placement       -158.1    -14,111.9   +11.6      --        --      34,806 cells    top_routing.rst
top, ring 10, multicycle    clock tree      -142.1    -77,832.8   -54.4      --        --      set aside       top_routing.rst
top, ring 8, ECO trial      ECO route       --        --          --         --        --      4,805 s, failed top_routing.rst
top, ring 8                 drc             --        --          --         --        2       222 windows     top_routing.rst
top, ring 12, seeds         placement       -223.0    -3,039.2    +11.6      --        --      34,783 cells    top_routing.rst
top, ring 12, seeds         clock tree      -132.2    -25,830.5   -39.5      --        --      --              top_routing.rst
top, ring 12, seeds         global route    -135.1    -1,446.7    -38.9      0         --      58 slews        top_routing.rst
top, ring 12, seeds         detailed route  -104.1    --          -42.6      --        0       4,783 s, 12 th  top_routing.rst
top, ring 13, flag seeds    placement       -230.9    -3,902.7    +11.6      --        --      stopped         top_routing.rst
top, ring 14, stat stage    placement       -96.3     -820.1      +11.6      --        --      --              top_routing.rst
top, ring 14, stat stage    clock tree      -72.9     -2,087.5    -38.5      --        --      --              top_routing.rst
top, ring 14, stat stage    global route    -53.0     -4,047.6    --         0         --      172 slews       top_routing.rst
top, ring 15, AXI clk ref   placement       +0.4      0           +11.6      --        --      34,709 cells    top_routing.rst
top, ring 15, AXI clk ref   clock tree      -17.9     -1,810.7    -22.7      --        --      --              top_routing.rst
top, ring 15, AXI clk ref   global route    -54.9     -10,716.7   -136.1     0         --      73 slews        top_routing.rst
top, ring 15, AXI clk ref   detailed route  -82.6     -2,266.4    -44.6      --        0       2,410 s, 12 th  top_routing.rst
top, ring 15, AXI clk ref   signoff         -82.5     -2,265      -44.9      --        0       SIGNOFF FAIL    top_routing.rst
bank, ring 15 build         signoff         -1.5      --          +2.8       --        0       SIGNOFF OPEN    top_routing.rst
bank, queue and row index   synthesis       --        --          --         --        --      39,628 cells    bank_closure.rst
bank, queue and row index   placement       +0.9      0           +2.3       --        --      58.0% of core   bank_closure.rst
bank, queue gates at mean   clock tree      -0.0      -0.0        +7.3       --        --      --              bank_closure.rst
bank, queue gates at mean   global route    -14.0     -188.7      +8.9       0         --      --              bank_closure.rst
bank, queue gates 25 ps on  clock tree      -3.2      -3.2        +7.3       --        --      62.1% of core   bank_closure.rst
bank, queue gates 25 ps on  global route    +1.4      0           +7.2       0         --      62.4% of core   bank_closure.rst
bank, queue gates 25 ps on  detailed route  -1.7      -1.7        +2.8       --        0       62.4% of core   bank_closure.rst
bank, queue gates 25 ps on  signoff         -1.5      --          +2.8       --        0       62.4% of core   bank_closure.rst
survivors, wrap preset      RTL             --        --          --         --        --      --              bench.rst
==========================  ==============  ========  ==========  =========  ========  ======  ==============  ==============================

The bank rows of placement before the last are for the depth-12 RTL with the
``res_ready`` limit of four; the depth-11 row is for the RTL with four tags and
times per request, and the last bank row and top run 7 for the committed RTL,
with one tag and one time per request. The top rows are for the depth-12 RTL
up to run 3. The rows of bank_closure.rst are for the bank RTL of that record,
with the queue's new write steering and the split row-index arithmetic.
