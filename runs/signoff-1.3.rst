signoff-1.3: sign-off of release 1.3
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
8ead7e6, with ``build/`` linked to an empty folder. It built release 1.3 from
the RTL to the hand-off views, proved the routed netlist equal to the RTL,
ran the project checks and the sign-off of ``signoff/otoro_srg.toml`` with
the lock compared. It took 26 minutes at four threads. The layout is that of
trial R4 in run area-1.3: its placed and routed DEFs are byte-equal to the
trial's.

The verdict::

    SIGNOFF PASS otoro_srg: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

The record check is not applicable in a run that writes the record; the run
wrote release 1.3's figures into runs/signoff.csv. The pending list held one
row, the floorplan check's (below); sign-off reads no check of its own under
it.

Goals
-----

=============================== ============== ============ ============
Goal                            Bound          Release 1.3  Release 1.2
=============================== ============== ============ ============
setup_slack_func_SS_ns          at least 0.020 0.0375       0.025863
hold_slack_func_FF_ns           at least       0.007587     0.007729
                                0.0059
hold_slack_shift_FF_ns          at least       0.007587     0.007729
                                0.0059
hold_slack_func_SS_ns           at least       0.010241     0.008816
                                0.0087
hold_slack_shift_SS_ns          at least       0.010241     0.008816
                                0.0087
bench_snoop_rate_permille       at least 1000  1000         1000
bench_dirty_rate_permille       at least 1000  1000         1000
die_area_um2                    29284 to 29285 29284.5      29284.5
cell_area_um2                   at most 6148   6099.1       6326.7
power_mw                        at most 82.58  82.48        82.58
=============================== ============== ============ ============

``rebuilt`` holds the built LEF equal to ``handoff/otoro_srg.lef``, the
released abstract::

    PASS  rebuilt      1 of 1 items passed, 0 s

Worst paths
-----------

================ ==================== ========================================= ==========
Check            Start                End                                       Slack (ps)
================ ==================== ========================================= ==========
setup, SS func   ``upd_data[45]``     ``u_conflict.wbb_ready_q``                +37.5
hold, FF         ``h2d_req_data[29]`` ``u_queue.g_entry[0].entry_addr_q[26]``   +7.6
hold, SS         ``upd_data[43]``     ``u_mirror.head_set_q[7]``                +10.2
================ ==================== ========================================= ==========

Shift mode: setup +4,468 ps at SS, hold as in func mode.

Clocks
------

Port skew of ``core_clk`` at each corner (window 58.8 ps); the furthest port
register is a stage data register at every corner::

    port_skew/func/SS/core_clk: 0.047509 ns (at most 0.0588), mean 0.3421; 0 of 3229 port registers over
    port_skew/func/TT/core_clk: 0.033097 ns (at most 0.0588), mean 0.2519
    port_skew/func/FF/core_clk: 0.025919 ns (at most 0.0588), mean 0.2046

Clock slew 23.4 ps (limit 60 ps), clock skew 65.5 ps. Static IR drop 0.57%
(4.0 mV).

Project checks
--------------

Every project check passed but the floorplan check's utilization bound,
which fails as listed in the pending list::

    FAIL floorplan: utilization 55.52% is not within 3 points of 52% (listed as pending: floorplan-utilization)
    42908 passed, 0 failed, 1 failed and listed as pending
    PASS scan shift: 8 chains, 8074 flops, each pattern out after exactly its chain length
    PASS utilization: 55.5% within 50 to 56% (target 52%)
    PASS model check SS: every group and port within 5.0 ps of the block
    PASS model check FF: every group and port within 5.0 ps of the block
    PASS hold cells: each of 618 hold buffers drives one register data pin or another delay cell
    PASS port paths: none of 566 input ports reaches a memory pin without a register
    PASS area added: 83.8 um2 after detailed placement, at most 283.6 um2

The routed floorplan check, the reset run, the SLVT share, the clock layer
report, the clock latency report and the abstract check passed as well.
Hold buffers by class (bounds 600 on data return and SRAM inputs, 2,200 in
all):

============ ============ ============
Class        Release 1.3  Release 1.2
============ ============ ============
data return  141          191
SRAM inputs  0            0
other ports  491          548
scan         270          205
other        55           119
total        957          1,063
============ ============ ============

Area
----

``make area-table`` on this build (area in um2, standard cells and taps):

================================================= ======= ======= ========
Class                                             placed  routed  slack ps
================================================= ======= ======= ========
registers and scan growth                         2951.0  2951.0  +32.0
clock gates                                       35.7    35.7    +42.1
logic                                             2153.7  2140.3  +32.0
taps and endcaps                                  56.4    56.4    untimed
port buffers                                      74.8    74.8    +32.0
detailed placement: scan enable tree              116.5   116.5   untimed
detailed placement: electrical repair buffers     285.4   272.0   +32.0
detailed placement: timing repair buffers         260.9   254.4   +38.2
detailed placement: rebuilt logic                 84.4    75.1    +37.6
detailed placement: resizes                       53.0    52.1    +32.0
clock tree and its taps                           0       163.6   +32.0
hold cells                                        0       71.6    +71.2
repair after the tree: buffers, rebuilt logic     0       42.1    +37.6
repair after the tree: resizes                    0       -150.0  +32.0
total                                             6071.8  6155.5  +32.0
================================================= ======= ======= ========

Of the scan enable tree's 544 buffers, 483 stay through placement's
repairs, sized up to 116.5 um2 by electrical repair; the repair after the
tree sizes them down again to 70.4 um2 (the table keeps that change in the
resize row after the tree).

The area table's own check fails on this build: its worst cell slack,
+32.0 ps on the path from ``u_core_reset.reset_q`` through the ready gating
to the output ``wbb_ready``, lies 5.5 ps under sign-off's worst setup
slack of +37.5 ps, beyond the table's 0.5 ps bound. Sign-off's setup report
does not show that path, and the reason was not found in this run, so the
table's slack column rests on a timing session that does not match
sign-off's on that one path. The miss is listed in the README.
