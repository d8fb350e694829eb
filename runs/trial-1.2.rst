trial-1.2: the data return stage through the clock tree and hold repair
========================================================================

This trial takes the release 1.2 RTL through synthesis, placement, the clock
tree with the early taps and timing repair, in the flow mode at SS for setup
and at SS and FF for hold, and stops before routing (commit 555ec6b, whose RTL
is that of dd9da93). A placed design has ideal clocks and no hold repair, so
the hold classes can only be seen here (design review DR-29). ``make
tree-report`` writes the reports below from ``build/backend/7_cts.odb``.
Timing is on placement parasitics.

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

Setup at SS in the functional mode, one path for each of the ten worst
endpoints (``tree_worst.rpt``)::

       slack  startpoint                          endpoint
         9.2  upd_data[45]                        u_resp.credit_ok_q/D
        11.0  upd_data[45]                        u_conflict.wbb_ready_q/D
        13.1  upd_data[45]                        u_dirty.slot_index_q[1]/D
        14.6  upd_data[45]                        u_queue.ready_q/D
        24.2  upd_data[45]                        u_resp.used_q[2]/D
        27.8  u_conflict.go_index_q[2]/QN         u_dirty.slot_index_q[0]/D
        30.2  u_resp.state_write_set[0]/QN        g_way[0].u_way.u_bank1.u_macro/addr_in[6]
        34.6  upd_data[45]                        u_resp.used_q[1]/D
        38.1  upd_data[45]                        u_queue.count_q[1]/D
        38.4  upd_data[45]                        u_queue.count_q[4]/D

The class from ``cdat_beat`` is gone. The worst path from each data return
input now ends at the input stage or at the WBB ready register:

================ ====================================== ==========
Input            Endpoint                                Slack (ps)
================ ====================================== ==========
``cdat_valid``   ``u_dirty.u_return.stage_data[9]``      +57.7
``cdat_kind``    ``u_conflict.wbb_ready_q``              +198.4
``cdat_index``   ``u_dirty.u_return.stage_index[3]``     +225.5
``cdat_beat``    ``u_dirty.u_return.stage_beat``         +218.6
``cdat_data``    ``u_dirty.u_return.stage_data[214]``    +214.6
``d2h_dat_ready`` ``u_dirty.u_output.head_data[53]``     +65.5
================ ====================================== ==========

The worst class is now the decision-cycle compare from ``upd_data`` (590 ps
budget), which is not among the ten worst paths of release 1.0's sign-off (run
signoff-fifth). The worst hold at FF is +6.8 ps, on a scan hop.

Clock taps
----------

Mean early arrival at FF and late arrival at SS of the clock pins
(``tree_taps.rpt``):

=========================== ====== ========== ==========
Group                       Pins   FF (ps)    SS (ps)
=========================== ====== ========== ==========
other registers             6,926  209.8      413.6
data return group           1,082  189.4      348.6
tag macros (16)             16     188.6-193.9 355.2-384.3
staging macro               1      181.7      333.5
write-back macro            1      160.9      307.9
=========================== ====== ========== ==========

The group is 20.4 ps ahead of the other registers at FF, on its target of 19 ps.
At SS it is 65 ps ahead, more than the 35 ps of a tree segment, because its
sub-tree has three levels of its own and its tap is higher in the tree. The
staging macro is only 8 ps ahead of the group at FF, because the group's tap
was chosen after it and loads the same part of the tree.

Hold cells by class
-------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) follows each hold buffer
forward to its endpoints and back to its start points and counts it once, in
the first class that applies: data return (a path from a ``cdat_`` pin or from
a register of the data return group), SRAM inputs, other ports, scan, other.
The reset ports, ``scan_mode`` and ``scan_en`` count as other, because no hold
check starts at them in either mode. For release 1.0 the group is the skid and
D2H Data registers.

============ ================= ================= ============
Class        Release 1.0, tree Release 1.0, final Trial, tree
============ ================= ================= ============
data return  2,649             3,036             465
SRAM inputs  202               289               0
other ports  685               848               1,031
scan         184               354               221
other        81                285               132
total        3,801             4,812             1,849
============ ================= ================= ============

Release 1.2's targets are at most 600 on data return and SRAM inputs together
and at most 2,200 in all. At the stage of the tree the trial has 465 and 1,849.
Release 1.0 grew by 1,011 buffers from this stage to its final database, most
of them in the repair round after routing, so the trial is not yet clear of
the total target. Of the 465 data return buffers, 216 are on the stage's data
inputs and 123 on the ``d2h_dat_`` outputs: both ends of the group want a
different advance (below).

``make`` on the same commit then routed the block and ran the repair round
after routing, to GDS and the hand-off views, with the routed netlist proved
equal to the RTL. That database is not signed off, and its figures only show
how far the trial is from step 2's targets:

============ ============================
Class        After routing and repair
============ ============================
data return  567
SRAM inputs  0
other ports  1,744
scan         251
other        243
total        2,805
============ ============================

Data return and SRAM inputs stay under 600, but the total is 605 over 2,200.
Almost all of the 956 new buffers come from the repair at global route, where
the router pads every endpoint that meets hold by a narrow margin against
coupling and variation (1,446 endpoints, 960 buffers; release 1.0's run padded
1,717 endpoints with 1,061). This time 713 of them sit on paths from other
input ports (1,031 to 1,744), against 163 in release 1.0, so more port paths
now end just above the margin. The flow's own report after the round reads
+16.7 ps of setup and +2.8 ps of hold in the core clock.

Taps that were tried
--------------------

Hold buffers at the stage of the tree, for each form of the taps. The first
nine ran on the RTL before the keep rules of design review G-1; the RTL
changes placement, so the same form moves by a few hundred buffers between
the two RTLs (1,813 against 1,472 for the score form).

==== ======================================================= =========== ====== ==============
Form Taps                                                    Return+SRAM Total  Setup, flow (ps)
==== ======================================================= =========== ====== ==============
1    group's leaves moved up one level of the built tree     563 + 30    1,721  +4.4
2    group's leaves moved up to a latency target             677 + 1     1,976  not kept
3    group sub-tree, root moved up while late, SS targets    2,023 + 2   2,937  not kept
4    as 3, stage and skid register only                      314 + 1     1,559  not kept
5    as 3, FF targets                                        561 + 0     1,924  -28.6
6    score of the misses at FF and SS                        432 + 0     1,813  +14.7
7    pin latency built as skew by the tree builder           not read    2,528  -7.9
8    as 6, buffers placed by the tap's driver                not read    2,567  -27.2
9    as 6, release 1.2 RTL                                   808 + 4     2,281  not kept
10   lowest tap and delay buffers, one pass                  913 + 2     2,477  +1.8
11   as 10, against the other registers, macros then group
     chosen again on the final tree                          465 + 0     1,849  +18.3
==== ======================================================= =========== ====== ==============

Release 1.0 at the same stage: 2,851 and 3,801, flow setup +2.6 ps. The flow
setup column is the core clock's worst setup in the flow mode, with its 10 ps
repair margin; the flow mode's scan enable paths are left out.

What decided each step:

- Moving leaves of the built tree (forms 1 and 2) did not make the group
  early. The tree's leaves lie at different depths, so one level up gave some
  of the group's leaves 8 ps and others nothing, and the added loads slowed the
  nets that they were hung on.
- A sub-tree of its own (form 3 on) keeps the group together within a few
  picoseconds. With targets at SS alone, the group and the output entries
  were 46 ps early at SS, the ``d2h_dat_`` outputs took 662 buffers, and the
  data macros were behind the group, which took 1,191 on their write data.
- Targets at FF alone (form 5) picked a tap ahead of the spine for the
  write-back macro: on time at FF, but 190 ps early at SS, because the tap's
  300 um of wire is the same at both corners while the tree's cells are not.
  Setup into that macro failed by 28.6 ps.
- The tree builder's own latency-as-skew option (form 7) left the group at
  the mean (tools/README.rst).
- A delay buffer after the lowest early enough tap (forms 10 and 11) lands
  within 3 ps of the FF target. The targets must be taken against the
  registers outside the group, and every tap chosen again once all of them
  load the tree, because each tap slows the nets that it hangs on.

The window of the data return group
-----------------------------------

With the output entries at the mean (form 4), the ``d2h_dat_`` outputs kept
28.3 ps of hold at FF before repair, and the stage's ``cdat_`` inputs missed by
3 ps with the group 6 ps early. So the stage wants about 17 ps of advance at FF
and the output entries at most about 23 ps. Form 11 puts the whole group 20 ps
ahead of the other registers, but the port budgets count from one register
near the mean of all registers at each corner, and the two ends of the group
still took 216 and 123 buffers. Step 2 will try the stage and skid register
further ahead than the output entries, with the padding that this moves onto
the hop between them counted, and the data macros chosen after the group.

Not run
-------

The trial stops before routing, so it has no extracted parasitics, no
crosstalk and no router figures, and the repair round after routing has not
run. The shift mode was repaired for hold but is not in the reports above. The
setup figures of forms 2 to 4 and 9 were overwritten by the next form and are
not kept.
