trial-1.2: the data return stage through the clock tree and hold repair
========================================================================

This trial takes the release 1.2 RTL through synthesis, placement, the clock
tree with the early taps and timing repair, in the flow mode at SS for setup
and at SS and FF for hold (commit e32ccac, whose RTL is that of 0aef8f5). A
placed design has ideal clocks and no hold repair, so the hold classes can only
be seen here (design review DR-29). ``make tree-report`` writes the reports
below from ``build/backend/7_cts.odb``, on placement parasitics. ``make`` then
routed the same database and ran the repair round after routing, to GDS and
the hand-off views, with the routed netlist proved equal to the RTL. That
database is not signed off, and its figures only show how far the trial is
from release 1.2's targets.

Port paths into the memories
----------------------------

``make check-port-paths`` follows the cone of every input port, clocks, resets
and scan controls aside, through combinational cells to the first register or
memory pin::

    PASS port paths: none of 566 input ports reaches a memory pin without a register

On release 1.0's database at the same stage it fails, as it should::

    265 input ports reach 1062 memory pins without a register, such as
    cdat_beat at u_dirty.u_writeback.u_macro/addr_in[0]

The 265 are the ``cdat_`` pins and ``d2h_dat_ready``. ``make
check-port-paths-bad`` hangs one write data pin of a data macro on
``cdat_data[0]`` in a copy of the database and checks that the script fails.

Worst paths
-----------

Setup at SS in the functional mode at the tree, one path for each of the ten
worst endpoints (``tree_worst.rpt``)::

       slack  startpoint                          endpoint
         5.0  upd_data[42]                        u_conflict.wbb_ready_q/D
        17.9  wbb_index[0]                        u_resp.credit_ok_q/D
        24.1  upd_data[42]                        u_dirty.slot_index_q[1]/D
        29.4  upd_data[40]                        u_dirty.slot_index_q[0]/D
        33.4  wbb_index[0]                        u_resp.used_q[1]/D
        36.3  wbb_index[0]                        u_resp.used_q[2]/D
        37.2  wbb_index[0]                        u_queue.write_slot_q[15]/D
        38.7  wbb_index[0]                        u_queue.ready_q/D
        42.1  u_core_reset.reset_q/QN             cdat_ready
        43.2  wbb_index[0]                        u_queue.write_slot_q[10]/D

The class from ``cdat_beat`` is gone. The worst path from each data return
input now ends at the input stage, at the output entries or at the WBB ready
register:

.. list-table::
   :header-rows: 1

   * - Input
     - Endpoint
     - Slack (ps)
   * - ``cdat_valid``
     - ``u_dirty.u_return.stage_data[14]``
     - +64.0
   * - ``cdat_kind``
     - ``u_conflict.wbb_ready_q``
     - +205.3
   * - ``cdat_index``
     - ``u_dirty.u_return.stage_index[2]``
     - +233.4
   * - ``cdat_beat``
     - ``u_dirty.u_return.stage_beat``
     - +240.5
   * - ``cdat_data``
     - ``u_dirty.u_return.stage_data[104]``
     - +197.3
   * - ``d2h_dat_ready``
     - ``u_dirty.u_output.head_data[59]``
     - +113.3

The worst class is now the decision-cycle compare from the cache ports
(``upd_data``, ``wbb_index``, 590 ps budget), which is not among the ten
worst paths of release 1.0's sign-off (run signoff-fifth). The flow's report
after the repair round reads +23.2 ps of setup and +2.5 ps of hold in the core
clock. The worst hold at FF at the tree is +7.1 ps, on a scan hop.

Clock taps
----------

Mean early arrival at FF and late arrival at SS of the clock pins
(``tree_taps.rpt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - FF (ps)
     - SS (ps)
   * - other registers
     - 6,926
     - 208.4
     - 404.6
   * - input stage and skid register
     - 530
     - 186.5
     - 341.6
   * - D2H Data output entries
     - 552
     - 196.3
     - 359.7
   * - tag macros
     - 16
     - 185.4 to 193.7
     - 356.0 to 379.4
   * - staging macro
     - 1
     - 167.7
     - 302.4
   * - write-back macro
     - 1
     - 163.5
     - 296.7

The stage is 21.9 ps ahead of the other registers at FF and the output
entries 12.1 ps, against targets of 25 and 6: each tap moves the others, and
the last choice is within one delay buffer of its target. At SS the stage is
63 ps ahead, nearly two tree segments, because its sub-tree has three levels
of its own.

Hold cells by class
-------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) follows each hold buffer
forward to its endpoints and back to its start points and counts it once, in
the first class that applies: data return (a path from a ``cdat_`` pin or from
a register of the data return group), SRAM inputs, other ports, scan, other.
The reset ports, ``scan_mode`` and ``scan_en`` count as other, because no hold
check starts at them in either mode. For release 1.0 the group is the skid and
D2H Data registers.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0, tree
     - Release 1.0, final
     - Trial, tree
     - Trial, after routing
   * - data return
     - 2,649
     - 3,036
     - 188
     - 543
   * - SRAM inputs
     - 202
     - 289
     - 7
     - 7
   * - other ports
     - 685
     - 848
     - 760
     - 960
   * - scan
     - 184
     - 354
     - 238
     - 391
   * - other
     - 81
     - 285
     - 93
     - 182
   * - total
     - 3,801
     - 4,812
     - 1,286
     - 2,083

Release 1.2's targets are at most 600 on data return and SRAM inputs together,
and at most 2,200 in all. After routing the trial has 550 and 2,083, inside
both. The figures move a lot with the RTL, though: the same taps on the RTL of
02ab152, one change earlier, gave 591 and 2,749 after routing (form 14 below),
so step 2 must meet the targets with margin. Almost all of the buffers added
after the tree come from the repair at global route, where the router pads
every endpoint that meets hold by a narrow margin against coupling and
variation (1,557 endpoints, 796 buffers; tools/README.rst). Global routing
ended with no overflow and detailed routing with no violation.

Taps that were tried
--------------------

Hold buffers at the tree, and after routing where it was run, for each form of
the taps. Forms 1 to 9 ran on the RTL before the keep rules of design review
G-1, and the RTL moves placement, so one form can differ by a few hundred
buffers between two RTLs. The setup column is the core clock's worst setup in
the flow mode at the tree, with its 10 ps repair margin.

.. list-table::
   :header-rows: 1

   * - Form
     - Taps
     - Return + SRAM
     - Total
     - Setup (ps)
   * - 1
     - the group's leaves moved up one level of the built tree
     - 563 + 30
     - 1,721
     - +4.4
   * - 2
     - the group's leaves moved up to a latency target
     - 677 + 1
     - 1,976
     - not kept
   * - 3
     - a sub-tree of the group, its root moved up while late, SS targets
     - 2,023 + 2
     - 2,937
     - not kept
   * - 4
     - as 3, stage and skid register only
     - 314 + 1
     - 1,559
     - not kept
   * - 5
     - as 3, FF targets
     - 561 + 0
     - 1,924
     - -28.6
   * - 6
     - a score of the misses at FF and SS
     - 432 + 0
     - 1,813
     - +14.7
   * - 7
     - pin latency built as skew by the tree builder
     - not read
     - 2,528
     - -7.9
   * - 8
     - as 6, buffers placed by the tap's driver
     - not read
     - 2,567
     - -27.2
   * - 9
     - as 6, RTL of dd9da93
     - 808 + 4
     - 2,281
     - not kept
   * - 10
     - the lowest tap early enough and delay buffers, one pass
     - 913 + 2
     - 2,477
     - +1.8
   * - 11
     - as 10, against the other registers, macros then group chosen again
     - 465 + 0 (routed 567 + 0)
     - 1,849 (routed 2,805)
     - +18.3
   * - 12
     - as 11, RTL of 02ab152
     - 1,621 + 0
     - 2,898
     - -5.2
   * - 13
     - as 12, taps kept below the tree's root, group chosen until its advance
       holds
     - 526 + 0 (routed 1,178 + 0)
     - 1,811 (routed 2,839)
     - +13.6
   * - 14
     - as 13, the output entries on a tap of their own
     - 305 + 0 (routed 591 + 0)
     - 1,807 (routed 2,749)
     - -36.1 (routed +15.3)
   * - 15
     - as 14, RTL of 0aef8f5 (the figures of this record)
     - 188 + 7 (routed 543 + 7)
     - 1,286 (routed 2,083)
     - +5.4 (routed +23.2)

Release 1.0 at the same stage: 2,851 and 3,801, setup +2.6 ps.

What decided each step:

- Moving leaves of the built tree (forms 1 and 2) did not make the group
  early. The tree's leaves lie at different depths, so one level up gave some
  of the group's leaves 8 ps and others nothing, and the added loads slowed the
  nets that they were hung on.
- A sub-tree of its own (form 3 on) keeps a group together within a few
  picoseconds. With targets at SS alone, the group was 46 ps early at SS, the
  ``d2h_dat_`` outputs took 662 buffers, and the data macros were behind the
  group, which took 1,191 on their write data.
- Targets at FF alone (form 5) picked a tap ahead of the spine for the
  write-back macro: on time at FF, but 190 ps early at SS, because the tap's
  300 um of wire is the same at both corners while the tree's cells are not.
  Setup into that macro failed by 28.6 ps.
- The tree builder's own latency-as-skew option (form 7) left the group at
  the mean (tools/README.rst).
- A delay buffer after the lowest tap that is early enough (form 10 on) lands
  within 3 ps of the FF target, but each tap slows the nets that it hangs on.
  In form 12 the group's tap moved onto the spine, slowed every register below
  it by 18 ps after its target had been taken, and the group ended 40 ps
  ahead. Form 13 keeps taps below the tree's root and chooses again against
  the new mean.
- With one tap 19 ps ahead (form 13), routing and its repair left 554 buffers
  on the ``d2h_dat_`` outputs and 402 on the stage's inputs: the window below
  is too narrow for one tap. Form 14 splits it.

The window of the data return group
-----------------------------------

With the output entries at the mean (form 4), the ``d2h_dat_`` outputs kept
28.3 ps of hold at FF before repair, and the stage's ``cdat_`` inputs missed by
3 ps with the group 6 ps early. So the stage wants about 17 ps of advance at FF
and the output entries at most about 23 ps, and the repair after routing pads
anything left within a few picoseconds of its margin. Two taps, 25 and 6 ps
ahead, bring the routed data return class to 591 and 543 on the last two
RTLs.

Not run
-------

The trial is not signed off: the routed database has had no sign-off
extraction, timing, DRC or power run. The shift mode was repaired for hold
but is not in the reports above. The setup figures of forms 2 to 4 and 9 were
overwritten by the next form and are not kept, and forms 1 to 10 were not
routed. Only form 15 ran on the RTL at the head of this work.
