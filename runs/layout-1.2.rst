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

The data return class of that row is 136 cells on the stage's data pins
(one each), the rest on the output entries and the slot table. The hold cells
are 623 HB cells (241 HB1, 181 HB2, 144 HB3, 57 HB4), 288 BUFx2 and 56
BUFx4.

The released outline and pins
-----------------------------

All the layouts above were drawn on a die of 378.486 x 79.110 um, because the
floorplan step sizes the core at 52% of the netlist's area and release 1.2's
netlist is 2.3% larger than release 1.0's. The first ``make signoff`` of
release 1.2 (commit c8dff0c, the last form above) passed 27 checks and failed
two::

    FAIL  rebuilt      0 of 1 items passed, 0 s
        fail handoff/otoro_srg.lef: differs from build/handoff/otoro_srg.lef
    FAIL  goals        8 of 9 items passed, 0 s
        fail die_area_um2/max: 29942 (at most 29285)

The core size now comes from the settings. On the released outline the pin
placer put the pins on other layers and slots than release 1.0 did, and
``place_pin`` at a shape's centre rounded the 0.069 um west pins to 0.070 um
(411 lines of the LEF differed). The floorplan therefore copies each signal
pin's shape from the released abstract into the database, and the built LEF
is byte-equal to it. On that floorplan (53.2% full at the floorplan) the
same settings gave, before and after the fixes below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Larger die (c8dff0c)
     - Released outline (e02cbfb)
     - Buffers at the pins, scan_mode tree (6f2500c)
   * - stage ahead of the others at the tree, FF / SS (ps)
     - 17.2 / 39.9, one delay buffer
     - 17.2 / 45.3, root net
     - 15.8 / 41.3, root net
   * - hold cells, data return / SRAM / all
     - 180 / 0 / 969
     - 191 / 0 / 1,085
     - 191 / 0 / 1,063
   * - sign-off setup SS func (ps)
     - +22.9
     - +33.8
     - +25.9
   * - sign-off hold FF / SS (ps)
     - +7.7 / +9.9
     - +7.6 / +10.0
     - +7.7 / +8.8
   * - timing models, abstract, slew
     - pass, LEF differs
     - SS model fails on three ``cdat_data`` ports
     - pass

Two project checks then failed on that database. The SS timing model read
three ``cdat_data`` ports 5.3 to 5.8 ps off the block (bound 5 ps)::

    FAIL model check SS: group cdat_: cdat_data[202] hold slack -267.0 in the model, -272.4 in the block

Timing-driven global placement had hung each of those pins on a lone buffer
among the stage registers, 60 um from the pin across the data macro's
channel, and the model lumps that port wire. Marking every port buffer
don't-touch after ``buffer_ports`` did not reach these (the port already drove
a buffer, so none was added) and cost setup: +13.5 ps at SS. Moving such a lone input buffer beside its pin
before ``buffer_ports`` (142 inputs) brought every port within the bound (worst
group 3.2 ps at SS) with setup +26.5 ps, but sign-off still read one net of
the ``scan_mode`` tree, a BUFx2 on 60 um of wire, at 102 ps of slew::

    fail slew/func/SS: 1 pins over; worst _30233_/A 0.102 ns (at most 0.1)

``scan_mode`` is constant in every mode, and the layout read that pin at
43 ps, from an ideal start. A slew margin of 10% and the case-port repair in
the routed round changed nothing. The routed round now makes every BUFx2 of
that tree a BUFx4 (four cells), and the pin passes.

``make check-hold-classes-bad`` on the database of e02cbfb fails
as it should::

    Error: hold_classes.tcl, 211 all classes hold 1085 buffers, more than HOLD_MAX_TOTAL of 100

What was not run: the clocks check on the last two forms on the larger die,
and a hold round on global routes that pads only failing ends.
