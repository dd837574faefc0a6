Runs
====

Each run that decided something has a record beside this table. Slacks are
at the slow corner for setup and the fast corner for hold (run a01's hold at
the slow corner), in ps, with ideal clocks before the clock tree. Areas are the core of the tile and the die of the array.

====== ======= ================= ============= ======== ========= ========== ===== ================
run    level   stage reached     setup WNS     TNS      hold WNS  overflow   DRC   area (um2)
====== ======= ================= ============= ======== ========= ========== ===== ================
t01    tile    synthesis         not timed     -        -         -          -     3,328 cell area
t02    tile    detailed place    -49.2         -9,259   -0.3      0          -     8,518 (L=3)
t03    tile    detailed place    -32.1         -328.9   -0.3      0          -     6,059
a01    array   detailed place    -64.6         -64.6    +35.6     -          -     104,134
t04    tile    global route      -43.4         -13,588  +7.3      0          -     6,059
a02    array   global route      -45.8         -45.8    +10.2     0          -     104,134
t05    tile    routed, ECO       +5.6          0        +7.3      0          0     6,259
a03    array   routed, sign-off  +132.0        0        -11.5     0          0     107,020
a04    array   routed, sign-off  +131.9        0        -3.5      0          0     107,020
s01    tile    routed, sign-off  +5.6          0        +7.3      0          0     6,259
s01    array   routed, sign-off  +131.9        0        -3.5      0          0     107,020
a05    array   clock tree        not repaired  -        -3.9      -          -     107,020
a06    array   clock tree        +30.6         0        +10.0     -          -     107,020
a07    array   detailed route    stopped       -        -         0          36    107,020
a09    array   routed, sign-off  +135.2        0        +10.8     0          0     107,020
c04    tile    views check       -             -        -         -          -     6,259
t06    tile    routed, slack     +5.5          0        +6.8      0          0     6,259
a10    array   routed, slack     +149.6        0        +7.2      0          0     107,020
s02    tile    routed, sign-off  +5.5          0        +6.8      0          0     6,259
s02    array   routed, sign-off  +149.6        0        +7.2      0          0     107,020
c05    array   views check       -             -        -         -          -     107,020
c06    both    views check       -             -        -         -          -     -
r1     tile    routed, sign-off  +5.5          0        +6.8      0          0     6,259
r1     array   routed, sign-off  +136.3        0        +2.1      0          0     107,020
r2     tile    routed, sign-off  +5.5          0        +6.8      0          0     6,259
r2     array   routed, sign-off  +136.3        0        +2.1      0          0     107,020
e1     tile    ECO, sign-off     +5.1          0        +6.7      0          0     6,259
====== ======= ================= ============= ======== ========= ========== ===== ================
