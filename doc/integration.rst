Integration notes
=================

These notes are for the NIC top that places ``otoro_srg``. The block is one
hard macro of 374.004 x 78.300 um with its supply on M9 and every signal pin
on M4 to M7. What the ports do, and what the link layer and the cache must do
at them, is in the interface specification (sections Ports, Handshakes and
Obligations of the link layer and the cache).

Hand-off views
--------------

``make`` (or ``make handoff``) writes the views into ``build/handoff/`` from
the final routed database and committed files only:

========================== ==================================================== ============================================
File                       Contents                                             Made by
========================== ==================================================== ============================================
otoro_srg.odb              routed database after the repair round               the ECO stage
otoro_srg.def              routed DEF of the same database                      the ECO stage
otoro_srg.gds              layout, the fakeram macros as empty cells            GDS merge of the DEF with the kit's cells
otoro_srg.lef              abstract: outline, pins, supply pins, obstructions    abstract writer, SS session  
otoro_srg_SS.lib           timing model at SS 0.63 V 100 C                      timing model writer, a session of its own
otoro_srg_TT.lib           timing model at the typical corner                   timing model writer, a session of its own
otoro_srg_FF.lib           timing model at the fast corner                      timing model writer, a session of its own
otoro_srg_view_SS.sdc      constraints the SS model was written from            written in the SS model's session
otoro_srg_view_TT.sdc      constraints the TT model was written from            written in the TT model's session
otoro_srg_view_FF.sdc      constraints the FF model was written from            written in the FF model's session
otoro_srg_850_func.sdc     standalone constraints, 850 MHz, functional mode     write_sdc after the block's SDC, slow role
otoro_srg_850_shift.sdc    standalone constraints, 850 MHz, shift mode          write_sdc after the block's SDC, slow role
otoro_srg_900_func.sdc     standalone constraints, 900 MHz, functional mode     write_sdc after the block's SDC, slow role
otoro_srg_900_shift.sdc    standalone constraints, 900 MHz, shift mode          write_sdc after the block's SDC, slow role
otoro_srg.v                scan-inserted netlist, with fill and decap cells     netlist writer, SS session
otoro_srg.spef             parasitics of the routed block (one set of RC rules) extraction with the kit's rules, SS session
scan_chains.txt            the eight chains, scan_in to scan_out, cell by cell  the scan restitch stage
clock_layers.rpt           every non-leaf clock net with its wire on each layer project's clock layer report
spare_cells.txt            every spare cell with its master, place and clock    project's spare list
========================== ==================================================== ============================================

The standalone SDC files read with nothing but the netlist and the
libraries. They hold the clocks, uncertainties, derates, case analysis,
driving cells, loads, port budgets and exceptions of their mode as the
routed database saw them. The port budgets count from the clock arrival at
one register clock pin, named by ``-reference_pin``, which lies at the mean
arrival of the block's registers. The derates are those of the slow corner
(late cell derate 1.092 with the aging). At the fast and typical corners the
late cell derate is 1.05.

Each grade's files differ only in the core period and the one-period bounds
of the crossings and reset pins that follow it. The shift mode files of the
two grades are the same but for their title line, because shift runs at
100 MHz in both.

The view SDC files are the functional mode at 900 MHz without
``set_driving_cell``, because the model would otherwise count the slow
library's driver into every arc.

The abstract writer puts a comment line with its own name and version at the
top of the LEF, and the hand-off stage drops it, so the LEF changes only with
the layout.

Released abstract
-----------------

``handoff/otoro_srg.lef`` in the repository is the block's released
abstract, the LEF that the hand-off stage wrote for release 1.1 (commit
78f2dcd, ``build/eco/handoff/otoro_srg.lef``) without its first comment line.
It is byte-equal in every other line to release 1.0's. It is generated, not
edited, and a later release is held to it until the NIC top accepts a new
one.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with one functional ECO (interface,
Handshakes). On a checkout of its commit, ``make eco`` writes its views into
``build/eco/handoff/``, with the same file names and the same writers as
above, from release 1.0's routed database as ``make`` rebuilds it. What the NIC top sees change:

================== ==========================================================
View               Change from release 1.0
================== ==========================================================
ports              ``wbb_ready`` is low in more cycles: from the second cycle
                   after an eviction beat goes to the skid register until
                   ``cdat_ready`` is high again, 62 cycles at most. The cache
                   must also allocate a WBB entry only while it is free.
LEF                none (compared byte for byte with release 1.0's by
                   ``make eco-checks``)
netlist and GDS    one two-input NOR replaced by a three-input NOR in its
                   place, one NOR2 added, six nets routed again
timing models      setup arcs of ``upd_data``, ``upd_valid``, ``wbb_valid``
                   and ``wbb_index`` up to 8.4 ps longer at SS and 5.4 ps at
                   FF, and the hold arc of ``wbb_valid`` up to 6.6 ps shorter,
                   because these ports reach the WBB ready register through
                   the new gate; every other arc within 0.5 ps
scan chains        none, the ECO adds no register
SPEF and SDC       the new nets; the constraints are unchanged
================== ==========================================================

Release 1.2
-----------

Release 1.2 is a new layout of the block on release 1.0's outline, pins and
power grid, with the data return input stage and a second D2H Data output
entry (interface, Data return). ``make`` writes its views into
``build/handoff/`` with the file names and writers above. What the NIC top
sees change from release 1.1:

================== ==========================================================
View               Change from release 1.1
================== ==========================================================
``cdat_``          every beat is registered in an input stage, so a beat that
                   waits enters the skid register two cycles after its
                   handshake and ``cdat_ready`` falls a cycle later than
                   before; ``cdat_ready`` still means that the skid register
                   is empty
``wbb_ready``      an eviction beat holds it low from the cycle after its
                   handshake up to the cycle after its write, 64 cycles at
                   most; the cache may post a WBB free in the cycle of the
                   entry's second beat
``d2h_dat_``       a pulled beat is sent two cycles after its handshake at the
                   earliest, one cycle later than before; lines keep their
                   order, and D2H Data is idle only while the next chunk
                   has not reached the block
LEF                none: the floorplan copies every pin from the released
                   abstract, and sign-off holds the built LEF byte for byte
                   to ``handoff/otoro_srg.lef`` (check rebuilt)
timing models      new, from the new layout; every port within the model
                   check's 5 ps of the block (table below)
insertion delay    the registers' mean arrival moves by a few picoseconds
                   (Clocks); the memories are now clocked ahead of it
scan chains        longer, with 541 more registers
netlist, GDS, SPEF the whole layout is new
================== ==========================================================

The memories' clocks arrive ahead of the registers' mean, on the layout's
timing of the routed block with sign-off's parasitics (FF early, SS late with
the aging derate). The NIC top needs these only to read the block's own
timing, because every memory path stays inside it:

================================= ================ ================
Clock pins                        FF (ps)          SS (ps)
================================= ================ ================
registers, mean                   184.1            365.7
input stage and skid register     165.2            319.5
write-back macro                  139.4            267.7
staging macro                     146.6            279.2
tag macros                        163.8 to 187.2   317.5 to 360.2
================================= ================ ================

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's RTL on the same outline, pins,
power grid and LEF, with less cell area (run area-1.3). What the NIC top sees
change from release 1.2:

================== ==========================================================
View               Change from release 1.2
================== ==========================================================
ports and protocol none: the RTL is release 1.2's
LEF                none: sign-off holds the built LEF byte for byte to
                   ``handoff/otoro_srg.lef`` (check rebuilt)
timing models      new, from the new layout; every port within the model
                   check's 5 ps of the block (table below)
insertion delay    the registers' mean arrival is 9 ps later at SS and 6 ps
                   at FF (Clocks)
scan chains        the same 8 chains and 8,074 flops, stitched again by place
netlist, GDS, SPEF the whole layout is new
================== ==========================================================

The memories' clocks against the registers' mean, on the layout's timing of
the routed block with sign-off's parasitics (FF early, SS late with the aging
derate):

================================= ================ ================
Clock pins                        FF (ps)          SS (ps)
================================= ================ ================
registers, mean                   189.6            375.1
input stage and skid register     168.0            324.2
D2H Data output entries           178.8            347.5
write-back and staging macros     148.8 to 154.7   286.6 to 295.8
tag macros                        169.4 to 197.8   326.6 to 382.7
================================= ================ ================

Worst slack of each port group in ps, counted from the clock ports, on the
layout of release 1.3 (run signoff-1.3, ``make check-models``). Block and
model differ by 4.2 ps at most at SS and 0.4 ps at FF, and every port lies
within the 5 ps bound.

============== ====== ============ ============ ============ ============
Group          Corner Setup block  Setup model  Hold block   Hold model
============== ====== ============ ============ ============ ============
``h2d_``       SS     -68.6        -72.5        -292.0       -292.2
``d2h_rsp_``   SS     +133.1       +130.6       -283.3       -283.5
``d2h_dat_``   SS     +141.9       +139.7       -279.0       -279.2
``upd_``       SS     -251.2       -255.4       -294.3       -294.4
``prb_``       SS     -244.3       -248.4       -274.6       -274.7
``wbb_``       SS     -295.7       -299.5       -279.3       -279.5
``cdat_``      SS     -264.1       -267.9       -284.4       -284.4
``pull_``      SS     -67.3        -70.2        -277.4       -277.6
``ahb_``       SS     +630.4       +629.7       -307.9       -308.0
``h2d_``       FF     +251.8       +251.4       -179.1       -179.3
``d2h_rsp_``   FF     +371.0       +370.6       -175.9       -176.0
``d2h_dat_``   FF     +376.3       +375.9       -173.8       -173.9
``upd_``       FF     +97.7        +97.3        -178.8       -178.8
``prb_``       FF     +101.5       +101.1       -172.9       -173.0
``wbb_``       FF     +72.8        +72.7        -175.5       -175.6
``cdat_``      FF     +89.8        +89.5        -178.2       -178.3
``pull_``      FF     +207.4       +207.0       -172.2       -172.3
``ahb_``       FF     +892.0       +891.7       -172.1       -172.1
============== ====== ============ ============ ============ ============

Release 1.4
-----------

Release 1.4 is a new layout of release 1.2's RTL, built at 1,111 ps and
signed off at both core clock grades, 850 MHz and 900 MHz (runs trial-900,
closure-900 and signoff-1.4). One database, one LEF and one set of timing
models serve both grades. The NIC top reads the standalone SDC of its grade:

========== ================================ ===============================
Grade      Functional mode                  Shift mode
========== ================================ ===============================
850 MHz    ``otoro_srg_850_func.sdc``       ``otoro_srg_850_shift.sdc``
900 MHz    ``otoro_srg_900_func.sdc``       ``otoro_srg_900_shift.sdc``
========== ================================ ===============================

What the NIC top sees change from release 1.3:

================== ==========================================================
View               Change from release 1.3
================== ==========================================================
ports and protocol none: the RTL is release 1.2's
LEF                none: sign-off holds the built LEF byte for byte to
                   ``handoff/otoro_srg.lef`` (check rebuilt), at both grades
SDC                one standalone file for each grade and mode, in place of
                   one for each mode
timing models      new, from the new layout, written with the 900 MHz
                   constraints; the arcs do not depend on the period, so
                   both grades use them. Every port is within the model
                   check's 5 ps of the block (table below)
insertion delay    the registers' mean arrival is 9 ps earlier at SS and
                   4 ps at FF (table below)
scan chains        the same 8 chains and 8,074 flops, stitched again by place
netlist, GDS, SPEF the whole layout is new
================== ==========================================================

The memories' clocks against the registers' mean, on the layout's timing of
the routed block with sign-off's parasitics (FF early, SS late with the aging
derate, ``make tree-report`` with ``TREE_SPEF_DIR``):

================================= ================ ================
Clock pins                        FF (ps)          SS (ps)
================================= ================ ================
registers, mean                   185.2            365.8
input stage and skid register     166.7            321.1
D2H Data output entries           174.6            338.5
write-back and staging macros     138.1 to 164.5   264.2 to 314.0
tag macros                        161.2 to 175.5   306.1 to 344.5
================================= ================ ================

Worst slack of each port group in ps at 900 MHz, counted from the clock
ports, on the layout of release 1.4 (``make check-models``). At 850 MHz every
setup figure on the core clock is 65 ps higher, ``ahb_`` on the fabric clock
stays, and hold is unchanged. Block and model differ by
4.6 ps at most at SS and 0.4 ps at FF, and every port lies within the 5 ps
bound.

============== ====== ============ ============ ============ ============
Group          Corner Setup block  Setup model  Hold block   Hold model
============== ====== ============ ============ ============ ============
``h2d_``       SS     -154.2       -158.8       -273.9       -274.0
``d2h_rsp_``   SS     +45.2        +42.8        -275.5       -275.7
``d2h_dat_``   SS     +78.4        +76.1        -280.0       -280.1
``upd_``       SS     -186.9       -191.3       -281.5       -281.6
``prb_``       SS     -178.3       -182.7       -265.5       -265.5
``wbb_``       SS     -198.2       -202.8       -280.9       -281.1
``cdat_``      SS     -213.5       -218.0       -279.7       -279.6
``pull_``      SS     -101.0       -103.4       -277.2       -277.3
``ahb_``       SS     +631.0       +630.3       -299.8       -299.8
``h2d_``       FF     +147.3       +147.2       -174.3       -174.4
``d2h_rsp_``   FF     +296.7       +296.3       -168.1       -168.2
``d2h_dat_``   FF     +311.6       +311.5       -174.2       -174.2
``upd_``       FF     +72.1        +71.8        -174.4       -174.5
``prb_``       FF     +76.7        +76.6        -164.9       -165.0
``wbb_``       FF     +68.3        +67.9        -174.3       -174.3
``cdat_``      FF     +58.8        +58.6        -174.5       -174.4
``pull_``      FF     +157.4       +157.1       -171.9       -172.0
``ahb_``       FF     +892.4       +892.2       -169.7       -169.7
============== ====== ============ ============ ============ ============

Release 1.5
-----------

Release 1.5 adds spare cells to release 1.4's layout, so that a later change
to the function can be made in the metal and via layers alone. The RTL, the
ports, the LEF and both grades stay release 1.4's.

There are 36 spare clusters, 24 in two rows across the band above the macro
row, six in the stretch between the last tag pair and the write-back data
channel, two in each data channel and two on ``fab_clk`` at the west end
(plan, Spare cells). A cluster is 15 cells in 7.3 um of one row:

=================== ================ ======= =========================================
Cells               Master           Count   Connection
=================== ================ ======= =========================================
clock gate          ICGx1            1       CLK on its clock's tree, ENA tied low,
                                             SE on ``scan_en``
flops               SDFHx1           2       CLK on the gate's output, D tied low,
                                             SE on ``scan_en``, SI and QN in a chain
gates               NAND2xp5         2       inputs tied low, output open
\                   NOR2x1           2
\                   INVx1            2
\                   AOI22x1          1
\                   OAI22x1          1
\                   XOR2xp5          1
repeaters           BUFx2            2       input tied low, output open
tie cell            TIELOx1          1       drives the cluster's tie net
=================== ================ ======= =========================================

``build/handoff/spare_cells.txt`` lists every spare cell with its master,
place, cluster and clock. A metal-only change lifts the inputs that it uses
off the cluster's tie net (``spare_<cluster>_tie_lo``), wires them and the
outputs in metal, and leaves every cell, tap and filler where it is. A spare
flop needs its gate's enable on a signal, which then clocks it in functional
mode, and keeps its place in the chain. Every register has a spare flop of
its own clock within 25 um. The ``NAND2xp5`` and ``XOR2xp5`` drive 18.6 and
12.7 um and one input within the 100 ps limit at SS, so a longer wire needs a
``BUFx2`` behind them.

What the NIC top sees change from release 1.4:

================== ==========================================================
View               Change from release 1.4
================== ==========================================================
ports and protocol none: the RTL is release 1.2's
LEF                none: sign-off holds the built LEF byte for byte to
                   ``handoff/otoro_srg.lef`` (check rebuilt), at both grades
SDC                the functional files bound the scan inputs behind the
                   spare flops by one core period from the spare flops'
                   outputs, because the spare gates hold those flops there
timing models      new, from the new layout (table below)
scan chains        the same 8 chains with the 72 spare flops among them:
                   8,146 flops, 73 of them on ``fab_clk`` at the head of
                   chain 7 (Test protocol)
spare cells        new list, ``spare_cells.txt``
netlist, GDS, SPEF the whole layout is new
================== ==========================================================

Worst slack of each port group in ps at 900 MHz, counted from the clock
ports, on the layout of release 1.5 (``make check-models``). Block and model
differ by 4.0 ps at most at SS and 0.4 ps at FF. The ready outputs keep less
of their budget than in release 1.4 (``h2d_req_ready`` -290.8 ps here against
-154.2 ps), and +84.8 ps in sign-off's reading at 900 MHz against +213.3 ps.
The layout now reads output budgets as sign-off does and repairs those paths
less, which alone took 39 to 69 ps from the readies on release 1.4's netlist,
and the placement around the spare clusters took the rest (run outputs-1.5).

============== ====== ============ ============ ============ ============
Group          Corner Setup block  Setup model  Hold block   Hold model
============== ====== ============ ============ ============ ============
``h2d_``       SS     -290.8       -294.6       -280.8       -280.9
``d2h_rsp_``   SS     +32.8        +30.2        -286.9       -287.0
``d2h_dat_``   SS     +48.0        +45.7        -274.3       -274.4
``upd_``       SS     -254.9       -258.9       -274.4       -274.6
``prb_``       SS     -216.4       -220.0       -251.7       -251.9
``wbb_``       SS     -214.5       -218.2       -269.0       -269.1
``cdat_``      SS     -244.3       -248.1       -287.6       -287.5
``pull_``      SS     -77.9        -80.5        -289.9       -290.0
``ahb_``       SS     +632.3       +631.6       -308.4       -308.4
``h2d_``       FF     +100.2       +100.0       -179.3       -179.4
``d2h_rsp_``   FF     +288.4       +288.0       -179.3       -179.4
``d2h_dat_``   FF     +295.5       +295.1       -171.0       -171.0
``upd_``       FF     +62.8        +62.4        -179.2       -179.3
``prb_``       FF     +78.6        +78.5        -164.6       -164.7
``wbb_``       FF     +80.9        +80.5        -171.7       -171.7
``cdat_``      FF     +69.5        +69.2        -179.4       -179.4
``pull_``      FF     +170.2       +169.9       -178.2       -178.3
``ahb_``       FF     +891.0       +890.8       -173.6       -173.7
============== ====== ============ ============ ============ ============

Release 1.5.1
-------------

Release 1.5.1 is release 1.5's layout, with a reference for sign-off's
equivalence that holds the spare cells (plan, Release 1.5.1). The layout, the
LEF and the views are release 1.5's. The spare list gains the column
``drives_um``, the wire that each master drives within the 100 ps limit at SS
into the heaviest spare data input, so that a change can be planned from the
hand-off alone:

============== ============
Master         drives_um
============== ============
BUFx2          88.0
ICGx1          40.9
SDFHx1 (flop)  37.3
INVx1          32.8
NOR2x1         32.8
AOI22x1        29.2
OAI22x1        27.8
NAND2xp5       18.6
XOR2xp5        12.7
============== ============

A longer wire takes one or more spare ``BUFx2`` as repeaters.

Release 1.6
-----------

Release 1.6 adds one control bit, CTRL[31] EARLY_READ_DIS, which turns off
the early read of the next line on D2H Data (interface, Registers and Data
return and D2H Data). It lets the NIC's software take the newest part of the
data return out of use in the field. The change is made in the metal and via
layers of release 1.5.1 alone, from its spare cells, with every cell, tap and
filler where the base put it (plan, Release 1.6). With the bit clear, its
reset value, the block behaves as release 1.5.1.

Software sets or clears the bit by a read-modify-write of CTRL that keeps
bits 2:0 and writes bits 30:3 as 0:

::

    ctrl = read32(SRG_BASE + 0x00) & 0x7;          /* keep bits 2:0 */
    write32(SRG_BASE + 0x00, ctrl | 0x80000000);   /* set EARLY_READ_DIS */
    write32(SRG_BASE + 0x00, ctrl);                /* clear it */

The write can be made at any time, with snoops and lines in flight, and
nothing needs to be quiesced. It takes effect from the next line transition
on D2H Data, and no chunk is lost, repeated or reordered. With the bit set,
each pulled line streamed past the staging memory and followed by a line
from a memory costs one idle D2H Data cycle, so D2H Data loses at most one
cycle in five. A streamed pulled line alternating with a write-back line
runs at 800 chunks per 1,000 cycles with the bit set and at 1,000 with it
clear. Software that writes ones to CTRL's unused bits must stop doing so,
because bit 31 would then turn the early read off.

What the NIC top sees change from release 1.5.1:

================== ==========================================================
View               Change from release 1.5.1
================== ==========================================================
ports and pins     none
registers          CTRL[31] is EARLY_READ_DIS, and CTRL[30:3] must be
                   written 0
LEF                none: sign-off holds the built LEF byte for byte to
                   ``handoff/otoro_srg.lef``, at both grades
port budgets       none
SDC                the same constraints. The two flops behind the used
                   clock gate leave the one-period bound on spare flop
                   outputs, because they now clock in functional mode
timing models      written again from the changed database
scan chains        the same 8 chains and 8,146 flops, the bit's flop in the
                   place that release 1.5 stitched
spare cells        the list marks the used cells, the whole gate group of
                   the used clock gate included
netlist, GDS, SPEF the change's cells connected in metal, and only the nets
                   whose pins changed routed again. No cell is added,
                   removed, resized or moved
================== ==========================================================

The views of release 1.6 are in ``build/eco/handoff/``, with the file names
and writers of the base, written from the changed database: the netlist,
DEF, GDS and SPEF, the timing models of each corner, the standalone SDC of
each grade and mode, the LEF, the scan chain file, the clock layer report of
the changed DEF and the spare list with the used cells marked.
The change is drawn on twelve mask layers, M2 to M7 and V1 to V6, which
``changed_layers.txt`` of the hand-off lists with the shapes added and
removed; M1, M8, M9, V7 to V9 and every base layer are release 1.5.1's.

The RTL and testbench changes of release 1.6 are patches that the build
applies to copies, so the base still rebuilds from the same commit. The
next full base release merges them into ``rtl/`` and ``tb/``, and its new
layout then holds the bit in cells of its own.

Timing models
-------------

Each model was written in a session with only its own corner loaded, so the
fast view carries fast delays. The models carry the clock insertion delay
inside their arcs. The SRAMs have typical views only, so every arc through
them is an estimate.

The models' clock-to-output arcs carry no derate, while their setup and hold
arcs already contain the block's. The top must give the block instance the
block's cell derates (1.092 late at SS, 1.05 late at TT and FF, 0.95 early)
and no check derate. Without them the outputs read about 40 ps optimistic at
SS. The reset pins are bounded inside the block by ``set_max_delay
-ignore_clock_latency``, which the model cannot carry, so the model's reset
slack reads about 270 ps optimistic at SS. The top must bound the reset
wires itself.

``make check-models`` places the SS and FF models as the only instance of a
generated top and times it in the open timer with the block's SDC in
functional mode. The routed block is timed at the same corner with
parasitics extracted by the kit's rules. Both count the budgets from the
clock ports, because the model's arcs start at its clock pin and contain the
tree. Every port and port group must agree within 5 ps in setup and in hold,
which is above what the model's table interpolation and lumped pin load
leave and below the smallest port hold slack of the block. A check found on
one side only fails. The check fails on its bad input, a fast model whose
hold arc of ``upd_valid`` is shifted by 10 ps.

Worst slack of each port group in ps, counted from the clock ports, on the
layout of release 1.2 (commit 6f2500c). The group figures of block and model
differ by 3.1 ps at most
at SS and 0.4 ps at FF, and every port lies within the 5 ps bound.

============== ====== ============ ============ ============ ============
Group          Corner Setup block  Setup model  Hold block   Hold model
============== ====== ============ ============ ============ ============
``h2d_``       SS     -117.2       -120.3       -286.3       -286.5
``d2h_rsp_``   SS     +133.4       +131.1       -282.9       -283.1
``d2h_dat_``   SS     +143.0       +140.9       -267.1       -267.3
``upd_``       SS     -197.1       -199.7       -279.5       -279.5
``prb_``       SS     -168.1       -170.7       -286.7       -286.9
``wbb_``       SS     -160.1       -162.5       -287.2       -287.4
``cdat_``      SS     -216.5       -219.5       -275.9       -275.9
``pull_``      SS     -36.7        -39.0        -271.1       -271.3
``ahb_``       SS     +627.8       +627.0       -313.1       -313.2
``h2d_``       FF     +224.7       +224.3       -173.7       -173.8
``d2h_rsp_``   FF     +371.5       +371.1       -173.6       -173.7
``d2h_dat_``   FF     +377.4       +377.0       -168.2       -168.3
``upd_``       FF     +140.8       +140.4       -173.5       -173.4
``prb_``       FF     +151.4       +151.0       -170.4       -170.6
``wbb_``       FF     +153.4       +153.1       -172.8       -172.9
``cdat_``      FF     +121.6       +121.2       -173.7       -173.7
``pull_``      FF     +227.4       +227.0       -167.2       -167.3
``ahb_``       FF     +890.3       +890.1       -174.9       -174.9
============== ====== ============ ============ ============ ============

The slacks in the table count from the clock ports, so input hold reads
negative by about the insertion delay. To read them against the signed-off
budgets, add the reference register's arrival to input delays and subtract
it from output delays.

Abstract
--------

``make check-abstract`` compares ``otoro_srg.lef`` with the routed DEF once
a build. It compares the outline against the die, every signal pin by name,
direction, layer and rectangle, with each pin on one edge, the M9 supply
pins against the DEF's supply pins and wiring, and the obstructions, which
must cover M1 to M8 everywhere but on the pins. It fails on its bad input, a
LEF with one pin moved two tracks. The LEF obstructs M1 to M9 over the whole
outline, so signal pins are reached from outside the edge only, and the top
routes no M9 over the block except on the supply pins.

Placement and pins
------------------

============ ========================== ====== ====== ====== ======
Edge         Interfaces                 M4     M5     M6     M7
============ ========================== ====== ====== ====== ======
North        link layer                 \-     233    \-     152
South        cache                      \-     273    \-     200
West         control, clocks, resets,   62     \-     46     \-
             scan
============ ========================== ====== ====== ====== ======

- The link layer sits on the north long edge. ``h2d_``, ``d2h_rsp_`` pins lie
  above the middle of the strip, ``d2h_dat_`` pins above the data macros at
  the east end.
- The cache sits on the south long edge. ``cdat_`` pins lie in the two data
  macro channels at the east end, with the low half of ``cdat_data`` and the
  handshake at the write-back macro. ``upd_``, ``prb_``, ``wbb_`` and
  ``pull_`` lie between the last tag macro pair and the write-back channel.
- ``ahb_``, both clocks, both resets and ``scan_`` lie on the west short edge,
  above the macro row.

The LEF holds the coordinates. Every port is registered in the block and
sees one BUFx4 (LVT) at the pin. The budgets below were signed off with that
driver on every input and 5 fF on every output, counted from the mean clock
arrival at the block's registers:

============================================ ============ ============
Interface                                    Input (ps)   Output (ps)
============================================ ============ ============
``h2d_``, ``d2h_``                           470          470
``upd_``, ``prb_``, ``wbb_``, ``pull_``      590          590
``cdat_``                                    640          590
``ahb_`` (``fab_clk``)                       1,375        1,250
============================================ ============ ============

Power
-----

The M9 straps are the supply pins: 51 of VDD and 52 of VSS, 1.6 um wide at a
7.2 um pitch, running north to south across the whole block. The NIC grid
must land on every one of them. Below them each cell rail carries an M8
strap of its own net, 0.22 um wide, over the logic band only, which joins
the M9 straps through the via stacks. The M8 straps lie under the LEF's
obstruction and are not pins. The macro row keeps its stacks from M4 to M9.

The specification allows 2% static drop on each rail in all. The block is
sized for 1.5% and measured 0.57% (4.0 mV) with the workload's activity and
the specification's SRAM powers (run signoff-fifth), with the worst point
in a tag macro. The NIC top's own grid must keep its drop to the block's
straps within 0.5% (3.5 mV at 0.7 V). Current density was not judged,
because the kit gives no limits.

Clocks
------

``core_clk`` (850 MHz) and ``fab_clk`` (400 MHz) are asynchronous, and the
top needs no skew between them in functional mode. The top balances its
tree to the block's insertion delay, the mean clock arrival at the block's
registers from its clock pin:

========= ============== ==============
Corner    ``core_clk``   ``fab_clk``
========= ============== ==============
SS        342.0 ps       357.9 ps
TT        252.8 ps       253.9 ps
FF        206.2 ps       197.3 ps
========= ============== ==============

These are the mean arrivals that sign-off measured on the released layout,
release 1.6, which keeps release 1.5's clock trees and placement, the same
under the 850 MHz and the 900 MHz configuration (run checks-1.6).

Resets
------

============ ==================== ========================================
Reset        Minimum length       Order
============ ==================== ========================================
core_rst_n   16 core_clk cycles   together with the link layer and the
                                  cache, which come up empty
fab_rst_n    8 fab_clk cycles     alone or with the fabric
============ ==================== ========================================

Both resets are asserted and released asynchronously at the pins and
synchronized inside. ``core_rst_n`` resets the whole CXL.cache agent, so the
link layer, the cache and this block go into reset together. ``fab_rst_n``
may be pulsed alone at any time, and the core keeps snooping. No order is
required between them.

Test protocol
-------------

The block has full scan in eight chains. Every flop is on a chain except the
six flops of the two reset synchronizers. Each chain runs from its
``scan_in`` pin to its ``scan_out`` pin on the west edge:

======= ============= ============== ======= =========
Chain   Input         Output         Cells   Inverts
======= ============= ============== ======= =========
0       scan_in[0]    scan_out[0]    1,018   no
1       scan_in[1]    scan_out[1]    1,018   no
2       scan_in[2]    scan_out[2]    1,018   no
3       scan_in[3]    scan_out[3]    1,018   no
4       scan_in[4]    scan_out[4]    1,018   no
5       scan_in[5]    scan_out[5]    1,018   no
6       scan_in[6]    scan_out[6]    1,019   yes
7       scan_in[7]    scan_out[7]    1,020   yes
======= ============= ============== ======= =========

Chain 7 counts 1,019 flops and the lockup latch. The counts are release
1.5's, whose chains hold the 72 spare flops.

Each scan flop shifts through its inverting output, so a chain of an odd
number of flops inverts. Chain 7 holds the 73 ``fab_clk`` flops first, then
a lockup latch (``scan_lockup_7``, DLLx1, transparent while ``fab_clk`` is
low), then ``core_clk`` flops.

============== ======================= ===================================
Signal         Shift                   Capture
============== ======================= ===================================
``scan_mode``  1                       1
``scan_en``    1                       0
``core_rst_n`` 1                       1, or pulsed to test the resets
``fab_rst_n``  1                       1, or pulsed to test the resets
``core_clk``   10 ns, tester waveform  one pulse, the same waveform
``fab_clk``    10 ns, tester waveform  one pulse, the same waveform
============== ======================= ===================================

Both clocks come from the tester with one waveform (10 ns, rising at 0). The
block delays ``fab_clk`` inside to the mean latency of ``core_clk``, so chain
7 crosses from the fabric flops to the core flops through its lockup latch.
``scan_mode`` bypasses the reset synchronizers, so the reset pins reach the
logic directly, and holds every clock gate open while ``scan_en`` is 1. The
shift mode is signed off with ``scan_en`` timed from the pin with a quarter
of the shift period on each side.

Capture tests the logic between the flops, the ports and the clock gates.
It leaves out the SRAMs, which are not wrapped, and their read and write
paths are observed only through the flops around them. It also leaves out
the reset synchronizers, which ``scan_mode`` bypasses.

``make check-scan`` shifts a pattern through every chain of the hand-off
netlist (``build/handoff/otoro_srg.v``) with the hand-off chain file, and
checks that each pattern comes out after exactly the chain's length with the
chain's inversion.

Estimates
---------

The SRAMs have typical views only. Every timing arc through them, the
static drop and the power rest on those views and on the specification's
SRAM powers, and are estimates. So is the split of the drop between the
block and the top.
