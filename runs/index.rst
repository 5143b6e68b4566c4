==========
Run table
==========

Each row is a run that decided something. Slack is at the slow corner for
setup and the fast corner for hold, in ps, with scan flip-flops, clock gates,
5% derates and uncertainty in. A dash means the stage did not produce the
figure. The last column gives the title of the run's record. Global route
rows of the top are read after the stage's repair, except the first one
and the scratch runs of the closure round, which are read before it.

.. table:: Runs

   ========================  ============  ======  ==========  =====  ========  ===  ==========  ====================================
   Run                       Stage         WNS     TNS         Hold   Overflow  DRC  Area (um2)  Record
   ========================  ============  ======  ==========  =====  ========  ===  ==========  ====================================
   alp_part synth, EVAL 6    synthesis     \-      \-          \-     \-        \-   7,086       evaluator interval at synthesis
   alp_part synth, EVAL 8    synthesis     \-      \-          \-     \-        \-   6,021       evaluator interval at synthesis
   alp_part synth, EVAL 10   synthesis     \-      \-          \-     \-        \-   5,939       evaluator interval at synthesis
   alp_part synth, EVAL 12   synthesis     \-      \-          \-     \-        \-   5,805       evaluator interval at synthesis
   alp_part place            placement     +127.9  0           -4.7   0         \-   6,295       first placement of alp_part
   alp_part place, pins      placement     +62.3   0           \-     \-        \-   6,281       top placement on the partition views
   pessac_alp place          placement     -413.6  -58,619.0   +7.1   \-        \-   121,617     top placement on the partition views
   pessac_alp global route   global route  -584.9  -117,098.4  +8.4   7,568     \-   121,617     top placement on the partition views
   pessac_alp place, scan    placement     -102.2  -355.4      +6.4   \-        \-   122,147     top placement on the partition views
   pessac_alp repaired       placement     -1.9    -1.9        +6.4   \-        \-   122,149     top placement on the partition views
   alp_part global route     global route  +14.9   0           \-     0         \-   \-          first routed partition and sign-off
   alp_part final            final         +3.5    0           +5.1   \-        0    \-          first routed partition and sign-off
   alp_part sign-off         sign-off      +18.7   0           +10.0  \-        0    5,467       first routed partition and sign-off
   pessac_alp tree           clock tree    -195.1  -1,485.7    +8.8   \-        \-   \-          top clock tree and global route
   pessac_alp tree, means    clock tree    -90.3   -725.2      +8.5   \-        \-   \-          top clock tree and global route
   pessac_alp place, centre  placement     -0.7    \-          \-     \-        \-   \-          top clock tree and global route
   pessac_alp tree, centre   clock tree    -79.0   -636.5      +9.5   \-        \-   \-          top clock tree and global route
   pessac_alp global route   global route  -221.4  \-          -47.6  0         \-   \-          top clock tree and global route
   alp_part final, tree 2    final         +28.9   0           +4.4   \-        0    \-          first routed partition and sign-off
   alp_part sign-off 2       sign-off      +19.7   0           +9.1   \-        0    5,449       first routed partition and sign-off
   pessac_alp place, routed  placement     -0.6    -0.6        +3.5   \-        \-   \-          top route, GDS and sign-off
   pessac_alp tree, shared   clock tree    -76.3   -467.7      +9.5   \-        \-   \-          top route, GDS and sign-off
   pessac_alp tree, split    clock tree    -72.0   -338.1      +8.4   \-        \-   \-          top route, GDS and sign-off
   pessac_alp GR, M7 top     global route  -213.1  -16,352.9   -1.7   0         \-   \-          top route, GDS and sign-off
   pessac_alp GR, M8 named   global route  -60.5   -344.1      +10.0  4         \-   \-          top route, GDS and sign-off
   pessac_alp detailed       detail route  \-      \-          \-     \-        0    \-          top route, GDS and sign-off
   pessac_alp final          final         -220.4  -17,049.3   -43.5  \-        \-   122,714     top route, GDS and sign-off
   pessac_alp flat timing    flat timing   -219.8  -29,053.2   -44.1  \-        \-   \-          top route, GDS and sign-off
   pessac_alp sign-off       sign-off      -219.8  \-          -44.1  \-        0    6,999       top route, GDS and sign-off
   alp_part sign-off 3       sign-off      +19.7   0           +9.1   \-        0    5,449       top closure, first round
   pessac_alp GR, M7 via     global route  -121.0  \-          -13.0  0         \-   \-          top closure, first round
   pessac_alp GR, rows shut  global route  -103.4  \-          -19.7  0         \-   \-          top closure, first round
   pessac_alp place, again   placement     -0.7    -0.9        +13.7  \-        \-   \-          top closure, first round
   pessac_alp tree, again    clock tree    -71.6   -336.0      +9.5   \-        \-   \-          top closure, first round
   pessac_alp GR, again      global route  -47.6   -145.3      +10.0  0         \-   \-          top closure, first round
   pessac_alp GR, obstruct   global route  -110.9  \-          -13.4  0         \-   \-          top closure, first round
   pessac_alp routed, again  detail route  \-      \-          \-     \-        6    \-          top closure, first round
   pessac_alp final, again   final         -79.1   -899.3      -7.1   \-        \-   \-          top closure, first round
   pessac_alp flat, again    flat timing   -186.4  -5,178.4    -6.4   \-        \-   \-          top closure, first round
   pessac_alp checks, again  sign-off      -79.1   \-          -6.4   \-        \-   6,582       top closure, first round
   alp_part tree, 945 split  clock tree    -68.1   -587.6      \-     \-        \-   \-          top closure, second round
   alp_part GR, 945 split    global route  -71.9   -71.9       \-     0         \-   \-          top closure, second round
   alp_part tree, C1         clock tree    -85.5   \-          \-     \-        \-   \-          top closure, second round
   alp_part tree, C2         clock tree    -7.0    -516.4      \-     \-        \-   \-          top closure, second round
   alp_part GR, C2           global route  -13.7   -13.7       \-     0         \-   \-          top closure, second round
   alp_part tree, C2, 3 buf  clock tree    met     \-          \-     \-        \-   6,569       top closure, second round
   alp_part GR, C2, 3 buf    global route  +2.9    0           \-     0         \-   6,915       top closure, second round
   pessac_alp scratch place  placement     +5.3    0           +13.6  \-        \-   \-          top closure, second round
   pessac_alp scratch tree   clock tree    -26.4   -104.7      +10.0  \-        \-   \-          top closure, second round
   pessac_alp scratch GR     global route  -16.2   -18.2       +8.5   0         \-   \-          top closure, second round
   pessac_alp scratch GR 2   global route  -56.8   -108.8      \-     12        \-   \-          top closure, second round
   alp_part final, C2        final         +34.0   0           \-     \-        0    \-          top closure, second round
   alp_part sign-off 4       sign-off      +21.0   0           +7.5   \-        0    5,449       top closure, second round
   pessac_alp GR, round 2    global route  +3.9    0           +1.9   0         \-   \-          top closure, second round
   pessac_alp routed, rd 3   detail route  \-      \-          \-     \-        0    \-          top closure, third round
   pessac_alp ECO, reroute   ECO           -52.4   -74.0       -11.6  \-        \-   \-          top closure, third round
   pessac_alp ECO, swaps     ECO           +7.6    0           +2.7   \-        \-   \-          top closure, third round
   pessac_alp final, rd 3    final         +7.6    0           +3.6   \-        \-   \-          top closure, third round
   pessac_alp flat, rd 3     flat timing   -105.3  -111.6      -1.9   \-        \-   \-          top closure, third round
   pessac_alp flat, cover    flat timing   -105.3  -111.6      -1.9   \-        \-   \-          top closure, third round
   pessac_alp sign-off rd 3  sign-off      +7.6    \-          +3.8   \-        0    6,575       top closure, third round
   alp_part reduced final    final         +16.9   0           +6.8   \-        0    \-          top closure, third round
   alp_part red. sign-off    sign-off      +15.2   0           +6.8   \-        0    5,434.5     top closure, third round
   pessac_alp reduced GR     global route  \-      \-          \-     stopped   \-   \-          top closure, third round
   pessac_alp reduced tree   clock tree    -560.9  -424,330.7  -359   \-        \-   \-          reduced top global route
   pessac_alp red. place 2   placement     +9.8    0           +6.5   \-        \-   \-          reduced top global route
   pessac_alp red. tree 2    clock tree    -25.3   -52.1       +9.8   \-        \-   \-          reduced top global route
   pessac_alp red. GR 2      global route  -70.7   -178.5      +8.1   0         \-   \-          reduced top global route
   pessac_alp red. GR 3      global route  -12.3   -12.3       +8.1   0         \-   \-          reduced top global route
   pessac_alp ECO, routed    final         +15.5   0           -3.2   \-        0    \-          top closure, fourth round
   pessac_alp ECO, slew 1    trim          -163.9  -651.0      +1.4   \-        0    \-          top closure, fourth round
   pessac_alp trim           final         +15.5   0           +5.0   \-        0    \-          top closure, fourth round
   pessac_alp flat, rd 4     flat timing   -105.6  -111.6      +5.0   \-        \-   \-          top closure, fourth round
   alp_part reduced, chains  detail route  \-      \-          \-     \-        \-   \-          top closure, fourth round
   pessac_alp sign-off rd 4  sign-off      +11.8   \-          +5.0   \-        0    6,591       top closure, fourth round
   pessac_alp ECO, slew 2    ECO           \-      \-          \-     \-        \-   \-          top closure, fifth round
   alp_part reduced, rd 5    final         +9.5    0           \-     \-        0    \-          top closure, fifth round
   alp_part red. sign-off 2  sign-off      +11.1   \-          +5.9   \-        \-   5,446.8     top closure, fifth round
   alp_part reduced, 7 thr   final         +9.5    0           +5.9   \-        0    \-          top closure, sixth round
   alp_part red. sign-off 3  sign-off      +11.1   \-          +5.9   \-        0    5,446.8     top closure, sixth round
   pessac_alp place, rd 6    placement     +5.1    0           +13.6  \-        \-   122,013     top closure, sixth round
   pessac_alp tree, rd 6     clock tree    -16.1   -25.9       +10.0  \-        \-   \-          top closure, sixth round
   pessac_alp GR, rd 6       global route  -2.0    -2.0        +9.2   0         \-   \-          top closure, sixth round
   pessac_alp routed, rd 6   detail route  \-      \-          \-     \-        0    \-          top closure, sixth round
   pessac_alp ECO, rd 6      ECO           \-      \-          \-     \-        \-   \-          top closure, sixth round
   pessac_alp ECO, rd 7      ECO           +9.9    0           +1.2   \-        0    \-          top closure, seventh round
   pessac_alp trim, rd 7     final         +9.9    0           +10.0  \-        0    \-          top closure, seventh round
   pessac_alp flat, rd 7     flat timing   -39.4   -92.5       +7.5   \-        \-   \-          top closure, seventh round
   pessac_alp sign-off rd 7  sign-off      -8.8    \-          +10.0  \-        0    6,743.1     top closure, seventh round
   pessac_alp ECO, margin    ECO           \-      \-          \-     \-        \-   \-          top closure, seventh round
   pessac_alp ECO, M7 NDR    ECO           \-      \-          \-     \-        \-   \-          top closure, seventh round
   pessac_alp red. GR 4      global route  \-      \-          \-     \-        \-   \-          top closure, seventh round
   pessac_alp red. GR 5      global route  -46.1   -140.1      -5.9   0         \-   \-          top closure, seventh round
   pessac_alp red. routed 5  detail route  \-      \-          \-     \-        0    \-          top closure, seventh round
   pessac_alp red. final 5   final         -55.2   -131.3      -9.6   \-        0    \-          top closure, seventh round
   pessac_alp tree, rd 8     clock tree    -19.9   -33.9       +9.9   \-        \-   \-          top closure, eighth round
   pessac_alp GR, rd 8       global route  -16.2   -16.2       -4.7   0         \-   \-          top closure, eighth round
   pessac_alp routed, rd 8   detail route  \-      \-          \-     \-        0    \-          top closure, eighth round
   pessac_alp ECO, rd 8      ECO           +30.6   0           +10.0  \-        \-   \-          top closure, eighth round
   pessac_alp final, rd 8    final         +5.7    0           -5.2   \-        0    \-          top closure, eighth round
   pessac_alp checks, rd 8   sign-off      +18.6   \-          -18.5  \-        \-   \-          top closure, eighth round
   pessac_alp red. tree 6    clock tree    -20.9   -44.2       +9.9   \-        \-   \-          top closure, eighth round
   pessac_alp red. GR 6      global route  +2.6    0           -6.2   0         \-   \-          top closure, eighth round
   pessac_alp red. final 6   final         +5.5    0           -8.0   \-        0    \-          top closure, eighth round
   pessac_alp red. checks 6  sign-off      +6.0    \-          -4.7   \-        \-   \-          top closure, eighth round
   alp_part place, rd 9      placement     +86.6   0           \-     \-        \-   \-          evaluator specials, every level laid again
   alp_part GR, rd 9         global route  +8.1    0           \-     0         \-   \-          evaluator specials, every level laid again
   alp_part final, rd 9      final         +15.1   0           \-     \-        0    \-          evaluator specials, every level laid again
   alp_part sign-off 5       sign-off      +13.8   0           +8.4   \-        0    5,431.3     evaluator specials, every level laid again
   alp_part red. final 7     final         +13.7   \-          \-     \-        0    \-          evaluator specials, every level laid again
   alp_part red. checks 7    sign-off      \-      \-          \-     \-        \-   \-          evaluator specials, every level laid again
   pessac_alp tree, rd 9     clock tree    -22.0   -43.9       +9.9   \-        \-   \-          evaluator specials, every level laid again
   pessac_alp GR, rd 9       global route  +2.1    0           -3.7   0         \-   \-          evaluator specials, every level laid again
   pessac_alp routed, rd 9   detail route  \-      \-          \-     \-        0    \-          evaluator specials, every level laid again
   pessac_alp ECO, rd 9      ECO           +36.0   0           +10.0  \-        \-   \-          evaluator specials, every level laid again
   pessac_alp final, rd 9    final         -9.2    -9.2        -2.1   \-        0    \-          evaluator specials, every level laid again
   pessac_alp flat, rd 9     flat timing   -25.3   -57.3       -2.4   \-        \-   \-          evaluator specials, every level laid again
   pessac_alp checks, rd 9   sign-off      -12.9   \-          -2.4   \-        \-   \-          evaluator specials, every level laid again
   alp_part red. final 8     final         +12.2   0           +13.0  \-        0    \-          evaluator specials, every level laid again
   alp_part red. sign-off 8  sign-off      +13.8   0           +13.0  \-        0    5,433.2     evaluator specials, every level laid again
   pessac_alp ECO, rd 10     ECO           +32.4   0           +15.0  \-        \-   \-          evaluator specials, every level laid again
   pessac_alp final, rd 10   final         +12.8   0           -9.0   \-        0    \-          evaluator specials, every level laid again
   pessac_alp checks, rd 10  sign-off      +18.7   \-          -8.1   \-        0    6,917.0     evaluator specials, every level laid again
   pessac_alp flat, rd 10    flat timing   -1.8    \-          -8.1   \-        \-   \-          evaluator specials, every level laid again
   pessac_alp red. GR 7      global route  +12.3   0           +9.3   0         \-   \-          evaluator specials, every level laid again
   pessac_alp red. ECO 7     ECO           +41.3   0           +14.0  \-        \-   \-          evaluator specials, every level laid again
   pessac_alp fix, rd 11     ECO           +16.0   0           +10.4  \-        \-   \-          evaluator specials, every level laid again
   pessac_alp final, rd 11   final         +14.9   0           +3.6   \-        0    \-          evaluator specials, every level laid again
   pessac_alp checks, rd 11  sign-off      +14.9   \-          +7.6   \-        0    6,928.4     evaluator specials, every level laid again
   pessac_alp fix, rd 12     ECO           +16.0   0           +10.4  \-        \-   \-          evaluator specials, every level laid again
   pessac_alp final, rd 12   final         -2.4    -2.4        +2.7   \-        0    \-          evaluator specials, every level laid again
   pessac_alp retrim, rd 12  ECO           +18.7   0           +10.0  \-        \-   \-          evaluator specials, every level laid again
   pessac_alp final, rd 13   final         +18.7   0           +10.0  \-        0    \-          evaluator specials, every level laid again
   pessac_alp flat, rd 13    flat timing   +5.1    \-          +8.4   \-        \-   \-          evaluator specials, every level laid again
   pessac_alp checks, rd 13  sign-off      +21.2   \-          +11.9  \-        0    6,980.3     evaluator specials, every level laid again
   pessac_alp red. ECO 8     ECO           +41.3   0           +14.0  0         \-   \-          evaluator specials, every level laid again
   pessac_alp red. fix 8     ECO           +27.2   0           +10.4  0         \-   \-          evaluator specials, every level laid again
   pessac_alp red. final 8   final         +21.8   0           +11.6  \-        0    \-          evaluator specials, every level laid again
   pessac_alp red. flat 8    flat timing   +6.5    \-          +10.7  \-        \-   \-          evaluator specials, every level laid again
   pessac_alp red. checks 8  sign-off      +21.8   \-          +11.8  \-        0    6,914.1     evaluator specials, every level laid again
   pessac_alp red. fix 9     ECO           +27.2   0           +10.4  0         \-   \-          evaluator specials, every level laid again
   pessac_alp red. final 9   final         +17.3   0           +11.8  \-        0    \-          evaluator specials, every level laid again
   pessac_alp red. flat 9    flat timing   +12.8   \-          +11.8  \-        \-   \-          evaluator specials, every level laid again
   pessac_alp red. checks 9  sign-off      +18.2   \-          +11.8  \-        0    6,920.3     evaluator specials, every level laid again
   pessac_alp red. tree 10   clock tree    -19.0   -35.4       +9.8   \-        \-   \-          evaluator specials, every level laid again
   pessac_alp red. GR 10     global route  +0.9    0           -1.6   0         \-   \-          evaluator specials, every level laid again
   pessac_alp red. ECO 10    ECO           +33.5   0           +13.8  0         \-   \-          evaluator specials, every level laid again
   pessac_alp red. ECO 11    ECO           +33.5   0           +10.1  0         \-   \-          evaluator specials, every level laid again
   ========================  ============  ======  ==========  =====  ========  ===  ==========  ====================================
