Runs
====

Each row is a run that decided something, with its record. Slack is in ps,
with ideal clocks through placement and with propagated clocks on extracted
parasitics at sign-off. Hold is the worst at the fast corner. Area is the
standard-cell area without taps and fill.

==========================  ========  ==========  =======  =======  =======  ========  =======  ========
Record                      RTL       Stage       WNS SS   TNS SS   Hold FF  Overflow  DRC      Area um2
==========================  ========  ==========  =======  =======  =======  ========  =======  ========
mte_pc_flow_checks          before    placement   +0.4     0        +15.1    not run   not run  2,868.4
                            f25d8c4
mte_pc_synthesis, depth 4   f25d8c4   synthesis                                                 2,012.3
mte_pc_synthesis, depth 5   f25d8c4   synthesis                                                 2,159.9
mte_pc_synthesis, depth 6   f25d8c4   synthesis                                                 2,313.9
mte_pc_scan_enable, chain   f25d8c4   placement   -3.1     -37.8    +15.2    0         not run  2,806.1
mte_pc_scan_enable, tree    f25d8c4   placement   +58.3    0        +15.1    0         not run  2,739.8
mte_pc_placement            f25d8c4   placement   +54.1    0        +15.0    0         not run  2,742.3
mte_synthesis, first        before    synthesis                                                 6,424.5
                            ae8918a
mte_synthesis, latest       fda6ef2   synthesis                                                 6,496.4
mte_placement, chain        7e6f1ab   placement   -149.1   -749039  failed   not run   not run  failed
mte_placement, held         7e6f1ab   placement   +0.7     0        +4.6     not run   not run  8,145.8
mte_placement, tree         7e6f1ab   placement   +0.2     0        +4.6     203374    not run  8,202.3
mte_placement, regions      fda6ef2   placement   -631.1   -22128   +4.1     339036    not run  8,816.1
mte_placement, channels     fda6ef2   placement   -209.5   -175475  +5.0     57136     not run  8,391.7
mte_placement, both         fda6ef2   placement   -7.5     -31.5    +4.9     293082    not run  8,259.1
mte_pc_backend, first pass  f25d8c4   sign-off    -7.8     -153.8   +5.6     0         0        3,240.6
mte_pc_backend, no margins  f25d8c4   sign-off    +0.1     0        +4.2     0         0        3,250.6
mte_pc_backend, margins     f25d8c4   sign-off    +17.3    0        +9.8     0         0        3,297.9
mte_placement, fanout       fda6ef2   placement   -148.1   -115957  +4.6     not run   not run  8,056.4
mte_placement, final        fda6ef2   placement   -135.1   -34025   +4.6     33956     not run  8,294.5
mte_placement, copies       fff1bdf   placement   +2.5     0        +4.9     51641     not run  8,477.0
mte_placement, ECC columns  fff1bdf   placement   -13.9    -13.9    +4.8     13609     not run  8,372.3
mte_placement, routed pc    fff1bdf   placement   -13.4    -13.4    +4.7     not run   not run  8,366.2
mte_pc_backend, rebuilt     f25d8c4   sign-off    +17.3    0        +9.8     0         0        3,297.9
mte_backend, tree           fff1bdf   clock tree  -273.8   -167369  -2.7     not run   not run  9,550.3
mte_backend, global route   fff1bdf   global rte  -641.8   -1.8e6   not run  6192      not run  9,550.3
mte_backend, gap 4.32 um    fff1bdf   placement   +12.3    0        +4.7     11983     not run  8,380.7
mte_backend, second tree    fff1bdf   clock tree  -46.1    -81.9    stopped  not run   not run  9,061.3
mte_backend, gap in flow    fff1bdf   placement   +1.8     0        +4.6     not run   not run  8,374.5
mte_backend, third tree     fff1bdf   clock tree  -74.0    -86.5    +4.9     not run   not run  9,365.2
mte_backend, third route    fff1bdf   global rte  not run  not run  not run  5025      not run  9,365.2
mte_backend, routed         fff1bdf   sign-off    -145.6   -3047    -142.1   0         0        9,636.7
mte_backend, fourth tree    fff1bdf   clock tree  -22.0    -3174    +5.4     not run   not run  9,389.8
mte_backend, fourth route   fff1bdf   global rte  -17.2    -2286    -93.6    0         not run  9,642.8
mte_backend, fourth routed  fff1bdf   final       -50.1    -3577    -114.3   0         0        9,642.8
mte_backend, fifth tree     fff1bdf   clock tree  -80.6    -777     +10.0    not run   not run  9,597.8
mte_backend, fifth route    fff1bdf   global rte  -88.8    -253     -81.5    2870      not run  9,883.0
mte_backend, fifth routed   fff1bdf   final       -155.6   -2404    -92.4    2870      1        9,883.0
mte_backend, sixth tree     fff1bdf   clock tree  -30.1    -1115    +9.8     not run   not run  9,732.1
mte_backend, sixth route    fff1bdf   global rte  -20.3    -36      -30.6    0         not run  10,030.4
mte_backend, seventh tree   fff1bdf   clock tree  +6.7     0        -39.1    not run   not run  10,017.3
mte_backend, seventh route  fff1bdf   global rte  -360.1   -10813   -15.0    2995      not run  10,387.4
mte_backend, 7th routed     fff1bdf   sign-off    -371.8   -16410   -28.6    2995      1        10,387.4
mte_backend, eighth route   fff1bdf   global rte  -220.0   -14026   -166.2   2059      not run  10,457.3
mte_pc_backend, new host    f25d8c4   sign-off    +17.3    0        +9.8     0         0        3,297.9
mte_backend, ninth tree     fff1bdf   clock tree  +6.7     0        -24.6    not run   not run  10,070.8
mte_backend, tied outputs   fff1bdf   placement   +5.6     0        +4.8     not run   not run  8,421.5
mte_backend, ninth route    fff1bdf   global rte  -186.7   -11415   -0.5     2124      not run  10,446.6
mte_backend, offset 40 ps   fff1bdf   clock tree  +6.7     0        -42.2    not run   not run  8,971.8
mte_backend, ninth route B  fff1bdf   global rte  -128.2   -1065    +8.8     1963      not run  10,260.8
mte_backend, 9th routed B   fff1bdf   final       -418.4   -7344    -17.0    1963      13       10,260.8
mte_backend, tenth route    fff1bdf   global rte  -145.8   -3438    +8.7     2218      not run  10,217.3
mte_backend, ECO chain B    fff1bdf   ECO         -2985.9  -146300  -0.3     not read  4        10,305.4
mte_backend, 10th routed    fff1bdf   sign-off    -330.2   -25970   -21.7    2218      8        10,217.3
mte_backend, ECO tenth      fff1bdf   ECO         -121.2   -1007    -8.3     2280      1        10,213.7
mte_backend, ECO signed     fff1bdf   sign-off    -121.2   -4961    -8.3     2280      1        10,213.7
mte_backend, ECO shift 2    fff1bdf   ECO         -140.7   -3943    -88.6    2553      3        10,282.1
mte_backend, 11th place     fff1bdf   placement   +2.2     0        +4.9     not run   not run  8,013.1
mte_backend, 11th route     fff1bdf   global rte  -33.6    -322     +8.7     0         not run  9,655.7
mte_backend, 11th routed    fff1bdf   sign-off    -90.0    -7782    -30.5    0         0        9,655.7
mte_backend, 11th ECO est.  fff1bdf   ECO rounds  +4.0     0        +5.0     not run   not run  9,775.7
mte_backend, 12th routed    fff1bdf   sign-off    -90.0    -7782    -30.5    0         0        9,655.7
mte_backend, 13th final     fff1bdf   sign-off    -62.5    -1080    -13.8    0         2        9,775.7
==========================  ========  ==========  =======  =======  =======  ========  =======  ========
