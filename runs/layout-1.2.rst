layout-1.2: clock schedule and hold repair of release 1.2
=========================================================

These runs took the release 1.2 RTL (that of commit 0aef8f5, unchanged since)
from the trial's taps to the layout that release 1.2 signs off. Each form went
through the whole flow, and its routed database was read by sign-off's slack,
electrical and clocks checks alone (``signoff run --only``, each in its own
folder). Hold cells by class are from ``make hold-classes`` on the final
database, and the group arrivals from ``make tree-report`` with sign-off's
parasitics of the same database.

The trial's taps fail the clocks check
--------------------------------------

The trial's routed database (head 8257fe0, same RTL and flow as e32ccac)::

    FAIL  clocks       15 of 16 items passed, 982 s
        fail port_skew/func/SS/core_clk: 0.062013 ns (at most 0.0588),
        u_dirty.u_return.stage_data[43]$_DFFE_PP_/CLK at 0.2856, mean 0.3477;
        243 of 3230 port registers over

The port skew of ``core_clk`` at each corner, the furthest port register from
the mean arrival (window 58.8 ps):

.. list-table::
   :header-rows: 1

   * - Database
     - SS
     - TT
     - FF
   * - trial taps
     - 62.0 (fails, 243 registers over)
     - 41.1
     - 31.6
   * - repeaters, limit 42 ps at SS, no hold round on global routes
     - 35.1
     - 24.8
     - 19.6

Every furthest register is a stage data register. Slack passed, with setup +35.9 ps at SS (``wbb_index[0]`` to
``u_resp.credit_ok_q``) and hold +7.4 ps at FF, +16.0 ps at SS in func and
+4.8 ps at SS in shift (``scan_en`` to ``u_ahb.hrdata_q[28]/SE``), under
release 1.2's +8.7 ps. The stage was 30.5 ps ahead of the other registers at
FF and 75.3 ps at SS. Its tap was the root net, with one delay buffer placed
at the group's root, 113 um from the root net's driver. The two data macros
hung on the same net over 101 and 154 um. The layout's own report after
repair showed 77.6 to 85.2 ps of clock slew at those delay buffers, so the
electrical check would have failed as well (design review L-1).

Forms of the taps
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Form
     - Stage at the tree (FF, SS ahead of the others)
     - What decided it
   * - limit at SS (42 ps), delay buffers spread along the wire
     - 12.1 behind, 16.6 behind
     - a macro's clock buffer counted as a tree leaf, so the walk started in
       a memory's delay chain (L-2); a BUFx2 at the middle of a 113 um wire
       read 102 ps of slew. Stopped at the tree.
   * - BUFx12f repeaters from beside the tap's driver, one per 60 um, BUFx2
       delay buffers
     - 15.4, 34.6
     - slew under 34 ps at every tap; routed and signed off below
   * - the same with BUFx4f delay buffers and a limit of 52 ps
     - 17.2, 39.9
     - the largest advance inside the window; kept

With the repeaters, the walk for the stage read (layout's estimate, ps)::

    clknet_4_3_0   2.7 behind at FF,  5.1 ahead at SS
    clknet_2_2_0   6.1 behind,        0.0
    root net      25.9 ahead,        57.7 ahead
    root net and one delay buffer    17.8 ahead, 39.7 ahead

so no net below the root gives the stage an advance at all, and the root
without a delay buffer would put it about 64 ps ahead at SS once routed.

Hold repair
-----------

All forms below use the second or third tap form and free the HB cells for
hold repair. Sign-off figures are the worst slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Repair
     - Data return
     - SRAM
     - All hold cells
     - Setup SS
     - Hold FF
     - Hold SS
     - Port skew SS
   * - trial (release 1.2 head, for comparison)
     - 543
     - 7
     - 2,083
     - +35.9
     - +7.4
     - +4.8
     - 62.0 (fails)
   * - tree 5, global route 5, routed 8.5 (SS 10.5)
     - 843
     - 9
     - 2,598
     - +36.7
     - +10.9
     - +24.4
     - 34.3
   * - tree 5, none on global routes, routed 8.5 (SS 10.5)
     - 684
     - 9
     - 2,316
     - +36.4
     - +10.9
     - +25.5
     - 35.1
   * - as above, only the ends under the margin, limit 52 ps
     - 278
     - 0
     - 1,162
     - +10.7
     - +7.8
     - +11.7
     - not run
   * - as above, constraints read again after parasitics, setup aimed at
       25 ps
     - 180
     - 0
     - 969
     - +22.9
     - +7.7
     - +9.9
     - not run

The first two rows differ only in the hold round on global routes. It cost
282 cells and changed no sign-off hold figure at FF, so global routes get no
hold repair. In the second, the routed round found 64 ends under its margin and
inserted 954 buffers, because the router also pads ends that meet the margin
narrowly (L-3). Padding only the failing ends took the routed round to 168
buffers plus 32 after the HB cells on heavy loads became BUFx2.

The margin of the routed round comes from ``scripts/hold_spread.tcl`` on the
trial's routed database: against the layout's extraction, sign-off's
parasitics read each end's hold at most 2.5 ps lower at FF (8,952 ends within
30 ps; one in 20 lower by 1.2 ps or more) and at most 1.5 ps lower at SS. The
margins are derived in the plan (Hold repair).

The fourth row lost setup on ``wbb_index[1]`` into ``u_resp.credit_ok_q``:
+10.7 ps at sign-off, +29.6 ps in the layout's own timing on the same
parasitics. The port budget counts from the register nearest the mean clock
arrival. The layout read its constraints before its parasitics, took another
register for that reference and counted the input from 19.3 ps earlier than
sign-off (L-4). With the constraints read again after each parasitics step
and the routed round aiming setup at 25 ps, sign-off read +22.9 ps, on
``wbb_index[0]`` into ``u_queue.write_slot_q[15]``.

The data return class of the last row is 136 cells on the stage's data pins
(one each), the rest on the output entries and the slot table. The hold cells
are 623 HB cells (241 HB1, 181 HB2, 144 HB3, 57 HB4), 288 BUFx2 and 56
BUFx4.

What was not run: the clocks check on the last two rows (the last is run in
full by the sign-off run of the release), and a hold round on global routes
that pads only failing ends.
