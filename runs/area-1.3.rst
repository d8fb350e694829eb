area-1.3: where the area is, and what recovers it
=================================================

Release 1.2 fills the frozen core (27,349.2 um2) to 55.77% after detailed
placement, against the floorplan check's bound of 55.0% (3 points above the
52% target). We measured the area by class and unit with ``make area-table``
on release 1.0 and release 1.2, read the classes against sign-off's slack,
and tried each cause in turn. Every trial below is a full build of the flow
from synthesis, run from a scratch copy of the tree on top of commit eba4b3c
with the one change named, at four threads. Trials judged at placement were
not routed. The chosen changes are commits f8408c7 and 8ead7e6, whose sign-off
is run signoff-1.3.

Exact areas
-----------

Standard cells and taps from the DEFs, without macros, fill and decap
(``make area-table``; sign-off's ``cell_area_um2`` is the routed figure
without the 56.42 um2 of taps):

==================================== ============ ============
Figure                               Release 1.0  Release 1.2
==================================== ============ ============
placed (placed DEF)                  5,734.58     6,139.52
routed (routed DEF)                  6,438.78     6,383.12
added after detailed placement       704.20       243.60
sign-off ``cell_area_um2``           6,382.36     6,326.70
==================================== ============ ============

The plan put release 1.2's added area at about 179 um2, from a placed figure
with taps (rounded from 55.8%) against a routed figure without them. Like for
like it is 243.6 um2, so the bound on the area added after placement is
243.6 + 40 = 283.6 um2 (``make check-area-added``, which fails at a bound of
100 um2 on the same DEFs).

Classes
-------

Area in um2 from ``make area-table``, with the worst setup slack at SS in func
mode on sign-off's parasitics for release 1.2 (release 1.0's build has no
sign-off parasitics, so its slack was not run). A resize row is the change
of area of cells counted in another row.

================================================= ======= ======= ======= ======= ======= ========
Class                                             1.0     1.0     1.2     1.2     1.2     1.2
                                                  placed  routed  placed  routed  synth   slack ps
================================================= ======= ======= ======= ======= ======= ========
registers (as synthesized)                        2203.3  2203.3  2362.1  2362.1  2362.1  +25.7
scan growth (flop swap and lockup latch)          549.4   549.4   588.8   588.8   0       +25.7
clock gates                                       35.7    35.7    35.7    35.7    35.7    +45.3
logic                                             2015.9  2005.4  2161.6  2157.6  2222.6  +25.7
taps and endcaps                                  56.4    56.4    56.4    56.4    0       untimed
global placement repair: buffers and inverters    559.8   484.4   595.6   498.2   0       +25.7
global placement repair: resizes                  22.1    21.4    26.7    26.8    0       +25.7
port buffers                                      63.5    63.5    59.3    59.3    0       +32.5
detailed placement: electrical repair buffers     31.2    23.5    26.2    21.3    0       +79.6
detailed placement: timing repair buffers         110.1   96.1    117.5   98.8    0       +34.2
detailed placement: rebuilt logic                 60.4    53.4    59.7    55.5    0       +25.7
detailed placement: resizes                       26.7    33.6    50.0    49.9    0       +25.7
clock tree and its taps                           0       145.9   0       167.3   0       +64.4
hold cells                                        0       398.6   0       80.6    0       +90.0
repair after the tree: buffers and inverters      0       285.0   0       184.1   0       +25.7
repair after the tree: rebuilt logic              0       17.5    0       4.9     0       +25.7
repair after the tree: resizes                    0       -34.2   0       -64.3   0       +25.7
total                                             5734.6  6438.8  6139.5  6383.1  4620.4  +25.7
================================================= ======= ======= ======= ======= ======= ========

The classes that grew from release 1.0 to release 1.2 are the registers and
their scan growth (541 registers of the data return stage and the second
D2H Data entry), logic (the stage's muxes and the output entry), the clock
tree (the early taps and their feed buffers) and the global placement's
repair, which grows with the netlist. The hold cells and the repair after
the tree shrank, because the stage ended the data return hold padding.

Release 1.2's routed area by the worst slack of its cells (``make
area-table``, same run):

================================================= ======= ======= ======= ======= ========
Class                                             <50 ps  50-100  100-200 >=200   untimed
================================================= ======= ======= ======= ======= ========
registers                                         4.0     39.4    788.2   2119.2  0
logic                                             7.6     55.9    507.3   1615.0  0.1
global placement repair: buffers and inverters    1.8     5.1     75.6    344.7   71.0
repair after the tree: buffers and inverters      0.4     1.3     16.7    69.1    93.1
================================================= ======= ======= ======= ======= ========

Units: u_conflict (the 72 compares and their entries) holds 2,652 um2 routed
at +34.2 ps; the data return units have more slack (u_dirty.u_output
+121 ps, u_dirty.u_return +90 ps, u_dirty.u_staging +127 ps,
u_dirty.u_writeback +141 ps, u_regs +129 ps, the ways +84 to +154 ps).

Three things stand out:

- Global placement kept 777 um2 of timing-driven repair (+13.1% and +1.6% in
  its two passes), made while its cells still overlapped.
- The scan_en tree held 994 buffers, 16 levels deep with about eight pins a
  buffer (105 um2 placed), and the repairs after the tree added 93 um2 more
  to it. Sign-off's func mode does not time it (``untimed`` above): func
  holds scan_en at 0 and shift times it at 10 ns, but the flow mode timed it
  at the functional clock with 470 ps of input delay. After the tree 5,900
  scan enable pins missed in the flow mode by up to 132 ps.
- Most logic and most buffers sit on paths with over 200 ps in hand, but the
  logic is at its smallest sizes already (40 um2 of the synthesized cells lie
  above the smallest size of their function), so its slack cannot become
  area by resizing.

Where placement's area goes
---------------------------

With global placement keeping no repair (the trial placement breakdown, from
area prints between the steps of detailed placement, standard cells without
taps):

=============================== ======== =========================
Step                            um2      WNS after it (flow, ps)
=============================== ======== =========================
scan-stitched netlist           5,209.2  -67
port buffers                    +93.7    -586
scan_en tree                    +68.1    -586
electrical repair               +363.2   -366 (742 ends fail)
timing repair                   +317.8   +71
recovery above 30 ps            -36.7    +54
=============================== ======== =========================

The ends that fail before timing repair are the lookup path and its
neighbours: the tag macro read through the bank select into the way compare
(``g_way[*].u_way.hit`` and ``parity_error``, up to -366 ps), and the
queue's ``ready_q`` and ``count_q``. The electrical repair finds about 2,100
nets over the 100 ps limit at SS, where an x1 gate reaches 100 ps at about
8 fF. After repair no net reads over 70 ps, at placement or on sign-off's
parasitics, because timing repair then sizes up the same nets.

Trials
------

Placed and routed are standard cells without taps (um2); the placed share
counts taps and macros as the floorplan check does. Flow setup is the layout's
own worst setup slack after the routed round; sign-off slack comes from
``signoff run --only slack,electrical`` on the trial's build where it ran.

===== ================================================ ======== ======= ======== ======= ========== ===========
Trial Change                                           Placed   Share   Routed   Added   Flow setup Sign-off
===== ================================================ ======== ======= ======== ======= ========== ===========
0     release 1.2                                      6,083.1  55.77%  6,326.7  243.6   +25.0      +25.9
S1    synthesis at high effort                         6,054.7  55.67%  not run  -       -          -
P1    global placement keeps no repair                 6,045.8  55.63%  not run  -       -          -
P2    P1 and the scan_en tree                          6,035.8  55.60%  not run  -       -          -
P3    P2 and recovery above 30 ps at placement         5,984.9  55.41%  6,353.9  369.0   +21.5      not run
P4    P3 with BUFx2 port buffers                       5,977.2  55.38%  not run  -       -          -
P5    P3 at placement density 0.70 / 0.80              5,982.1  55.40%  not run  -       -          -
P6    P3 and trees for every net over 16 loads         6,001.2  55.47%  not run  -       -          -
C1    flow mode holds scan_en at 0                     6,077.6  55.75%  6,283.3  205.7   +29.7      not run
C2    C1 and P2                                        6,052.2  55.66%  6,246.2  194.0   +27.7      not run
C3    C1 and P3                                        6,015.4  55.52%  6,203.4  188.0   +47.1      +56.5
T1    C3, timing repair spends slack on area           6,011.4  55.51%  6,274.1  262.7   +20.3      not run
T2    C3, placement repairs failing paths alone        5,737.1  54.50%  6,334.4  597.3   +20.0      not run
T3    T2 aiming at 25 / 40 ps                          5,737.1  54.50%  6,319.9  582.8   +33.7      not run
T4    T3 (25 ps) and the tree repairs failing paths    5,737.1  54.50%  6,394.3  657.2   +7.2       not run
T5    C3 with global placement keeping its repair      6,050.7  55.65%  6,283.8  233.1   +2.4       not run
T6    C3, lower price of area at placement             6,015.4  55.52%  6,203.4  188.0   +47.1      not run
R1    C3, recovery above 25 ps at the tree and routed  6,015.4  55.52%  6,228.6  213.2   +25.4      not run
R2    R1, recovery above 25 ps at placement            6,014.9  55.52%  6,105.9  91.0    +3.7       not run
R3    C3, routed recovery above 25 ps, setup again     6,015.4  55.52%  6,203.4  188.0   +47.1      not run
R4    C3, routed recovery above 35 ps, setup again     6,015.4  55.52%  6,099.1  83.7    +33.7      +37.5
===== ================================================ ======== ======= ======== ======= ========== ===========

- S1: synthesis already trades its spare time for area, and at high effort
  its area fell by 2.5 um2 (4,617.9 against 4,620.4 um2). Synthesis maps the
  logic at the smallest sizes, so slack at the period gives nothing back
  there. Its register report (``-removed``, outside the kept script) names
  54 register bits that equal another one (40 of ``u_resp.read_addr_q``,
  nine of ``u_resp.state_write_set``, five of ``u_conflict.pulled_index_q``)
  and 28 unread AHB write data bits that no flop holds; merging the 54 would
  save about 20 um2, so the RTL was left as it is.
- P1 to P3: a placement on settled places repairs as well as global
  placement did, and the scan_en tree of 544 buffers (68 um2) replaces
  repair's 994. P3's routed area grew, because the tree and routed repairs
  spent their effort on 7,217 scan enable pins that the flow mode timed at
  the functional clock.
- P4 to P6: the port buffers, the density and trees for other high-fanout
  nets changed the placed area by 3 to 8 um2; trees for every net over 16
  loads, or over 32 and 64 loads in trial placements, saved electrical
  repair area that timing repair then spent again. None was kept.
- C1: holding scan_en at 0 in the flow mode, as sign-off's func mode does,
  removed the tree's phantom misses (commit f8408c7). The layout times the
  scan_en tree in its shift scenes at 10 ns.
- T1 to T4: a placement that repairs only failing paths leaves its 758
  failing ends at -327 ps, and the repairs after the tree then add 583 to
  657 um2 with less slack in the end; giving slack beyond the target to area
  or a lower price of area at placement changed nothing or moved area after
  the tree. A lower aim only moves the upsizing past placement.
- R1 to R4: recovery after the tree and at 25 ps in the routed round either
  undid itself or broke the aim (R2 ended at +3.7 ps with hold at +6.6 ps).
  Recovery above 35 ps in the routed round, with setup repaired again to its
  25 ps aim, gave back 104 um2 and kept 37.5 ps at sign-off (commit 8ead7e6).

The slack bounds: placement gives area back only on paths with more than
30 ps in hand (the routed round's aim of 25 ps, which is the goal of 20 ps
and the 5 ps between the layout's extraction and sign-off's measured on
release 1.2, plus 5 ps for the tree), and the routed round only above 35 ps
(its aim and 10 ps for the cells that legalization moves and the nets routed
again). The lookup path and its 72 compares keep their delay mapping; no
trial changed synthesis for them.

The placed bound
----------------

Release 1.3 places at 55.52%, 0.52 points (143 um2) over the bound, after
attempts at three causes: the placement's repairs (P1 to P6, C2), the timing
repair's aim and recovery (P3, T1 to T6, R1 to R4) and synthesis (S1, and
the register report). What limits it is placement's own repair of the
lookup path and of the slew limit: 363 um2 of electrical repair under the
100 ps limit at SS and 318 um2 of timing repair to bring 742 ends from
-366 ps to the aim. Moving either past placement costs more area after the
tree than it saves (T2 to T4). The floorplan check's miss stays listed in the
pending list with this figure.

Not run: sign-off on the trials other than C3 and R4, and the area table of
the trials (their builds have no sign-off parasitics).
