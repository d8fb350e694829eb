signoff-1.2: sign-off of release 1.2
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
06d5c8e, with ``build/`` linked to an empty folder. It built release 1.2 from
the RTL to the hand-off views, proved the routed netlist equal to the RTL,
ran the project checks and the sign-off of ``signoff/otoro_srg.toml`` with
the lock compared. It took 29 minutes at four threads. The flow's inputs are
those of commit 6f2500c, whose routed build gave the same slack figures in
its own partial sign-off (run layout-1.2).

The verdict::

    SIGNOFF PASS otoro_srg: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

The record check is not applicable in a run that writes the record; the run
wrote release 1.2's figures into runs/signoff.csv.

Goals
-----

=============================== ============== ============ ============
Goal                            Bound          Release 1.2  Release 1.1
=============================== ============== ============ ============
setup_slack_func_SS_ns          at least 0.020 0.025863     0.008751
hold_slack_func_FF_ns           at least       0.007729     0.005902
                                0.0059
hold_slack_shift_FF_ns          at least       0.007729     0.005902
                                0.0059
hold_slack_func_SS_ns           at least       0.008816     0.008701
                                0.0087
hold_slack_shift_SS_ns          at least       0.008816     0.008701
                                0.0087
bench_snoop_rate_permille       at least 1000  1000         1000
bench_dirty_rate_permille       at least 1000  1000         1000
die_area_um2                    29284 to 29285 29284.5      29284.5
=============================== ============== ============ ============

``rebuilt`` holds the built LEF equal to ``handoff/otoro_srg.lef``, the
released abstract::

    PASS  rebuilt      1 of 1 items passed, 0 s

Clocks
------

Port skew of ``core_clk``, the furthest port register from the mean, at each
corner (window 58.8 ps); the furthest is a stage data register at every
corner::

    port_skew/func/SS/core_clk: 0.043162 ns (at most 0.0588), mean 0.3332; 0 of 3229 port registers over
    port_skew/func/TT/core_clk: 0.029858 ns (at most 0.0588), mean 0.2451
    port_skew/func/FF/core_clk: 0.023525 ns (at most 0.0588), mean 0.1988

Clock slew 24.2 ps (limit 60 ps), clock skew 65.2 ps.

Project checks
--------------

All passed in the same run (``make checks``): the scan shift through the
eight chains of the hand-off netlist (8,074 flops), the four-state reset run,
the SLVT share, the utilization (55.8% placed, band 50% to 56%), the floorplan
check of the placed and routed DEF, the clock latency report, the non-leaf
clock layer report, the SS and FF timing models within 5 ps of the block
(3.1 and 0.4 ps at most by group), the abstract against the routed DEF, and
the three checks of the final database that release 1.2 adds:

=============== ================ ===================
Class           Hold cells       Release 1.0, final
=============== ================ ===================
data return     191              3,036
SRAM inputs     0                289
other ports     548              848
scan            205              354
other           119              285
total           1,063            4,812
=============== ================ ===================

::

    PASS hold cells: each of 616 hold buffers drives one register data pin or another delay cell
    PASS port paths: none of 566 input ports reaches a memory pin without a register

The hold cells are 616 HB cells (269 HB1xp67, 101 HB2xp67, 182 HB3xp67, 64
HB4xp67), 360 BUFx2, 79 BUFx4 and 8 others from repair.

Worst paths
-----------

From the sign-off's reports:

================ ============================ ====================================== ===========
Check            Start                        End                                    Slack (ps)
================ ============================ ====================================== ===========
setup, func, SS  ``upd_data[36]``             ``u_queue.write_slot_q[14]``           +25.9
setup, func, SS  ``upd_data[44]``             ``u_dirty.slot_index_q[0]``            +32.4
hold, FF         ``u_conflict.g_wbb[30]``     ``u_conflict.g_wbb[28].dirty_q`` (SI)  +7.7
                 ``.addr_q[35]``
hold, SS         ``wbb_index[2]``             ``u_conflict.wbb_event_index_q[2]``    +8.8
================ ============================ ====================================== ===========

The decision-cycle compare, ``upd_data`` into ``u_conflict.wbb_ready_q``,
was the worst path at the tree in run trial-1.2 (+5.0 ps on placement
parasitics). A scratch script that was not kept read it at +34.9 ps on the
sign-off's parasitics, and that figure has no kept source. The kept target
``make path-report PATH_FROM='upd_data*' PATH_TO='u_conflict.wbb_ready_q*/D'``,
run later on this build, reads +34.2 ps through ``upd_data[36]``, where the
sign-off's own setup report has the same path at +34.3 ps. The scratch script
took another reference register for the port budgets than sign-off. No RTL
change was needed for the path.

Figures beside release 1.1
--------------------------

===================== =============== ===============
Figure                Release 1.2     Release 1.1
===================== =============== ===============
placed cells          40,929          42,365
cell area             6,326.7 um2     6,382.6 um2
routed utilization    56.7%           56.9%
wire length           358,510 um      367,129 um
power (workload)      82.58 mW        81.85 mW
static IR drop        0.57%           0.57%
synthesized cells     29,023          28,260
registers             8,080           7,539
===================== =============== ===============

Mutants caught 27 of 30 (one other proved equivalent, one set aside) and 19
of 20 control mutants; coverage 100% of lines (737) and 99.4% of branches
(340 of 342).

Not run here: the release bars (run release-1.2).
