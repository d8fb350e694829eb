trial-900: release 1.3 at 1,111 ps
==================================

This trial builds release 1.3's RTL and flow (8ead7e6) with the core period
at 1,111 ps (commit 36afd04, which only takes the period from a variable of
the SDC and builds at the faster grade's). ``make cts`` took it through the
clock tree and its repair, and ``make route`` then routed it and ran the repair
round after routing. Sign-off judged the routed database with the 900 MHz
configuration (``--only slack,clocks,electrical``, then ``power,ir`` and
``placement``, each into its own folder) and with the 850 MHz one (``--only
slack``). ``make area-table`` read it with the slack of the 900 MHz run. The
figures are those of this build alone, which is not signed off.

Endpoints by group
------------------

No endpoint fails at 900 MHz. The worst setup slack at SS in func is +26.4 ps,
against the +10 ps goal, and every group that the plan expected to fail keeps
+26 ps or more. Worst endpoint of each group at SS, from sign-off's timing
record (``timing/func/SS/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst path
     - Slack (ps)
   * - response unit's credit registers
     - 14
     - ``upd_data[44]`` to ``u_resp.credit_ok_q``
     - +26.4
   * - queue ready
     - 2
     - ``upd_data[44]`` to ``u_queue.ready_q``
     - +28.9
   * - dirty slot choice
     - 12
     - ``upd_data[39]`` to ``u_dirty.slot_avail_q``
     - +29.6
   * - WBB ready
     - 2
     - ``upd_data[44]`` to ``u_conflict.wbb_ready_q``
     - +33.3
   * - clock-gate enables
     - 143
     - ``upd_data[44]`` to ``u_dirty.g_slot[28].u_gate.u_icg/ENA``
     - +34.4
   * - queue write slot
     - 32
     - ``wbb_index[4]`` to ``u_queue.write_slot_q[8]``
     - +35.1
   * - data return input stage
     - 265
     - ``cdat_valid`` to ``u_dirty.u_return.stage_data[52]``
     - +40.8
   * - reset-gated readies
     - 2
     - ``u_core_reset.reset_q`` to ``wbb_ready`` / ``cdat_ready``
     - +160.8 / +168.1

The plan moved release 1.2's and 1.3's slacks by the 65 ps of the shorter
period. The repair steps, however, aim at the period that they are given, and
at 1,111 ps they took the cache-side decisions to +22.0 ps (``upd_data[44]``
to ``u_conflict.wbb_ready_q``) after the tree and to +26.4 ps once routed.
The reset-gated readies read +32.0 ps in release 1.3's area table only because
of the way the router times output budgets (fixed in 6e93920). Sign-off had
them at +70.5 ps at 850 MHz, and the flow now repairs them further, because it
still times them that way. At 850 MHz the same database reads +91.4 ps.

Port skew, clocks and power
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial at 900 MHz
     - Goal
   * - Port skew at SS / TT / FF
     - 39.4 / 27.7 / 22.4 ps
     - 55.6 ps (5% of 1,111 ps)
   * - Clock slew
     - 22.5 ps
     - 60 ps
   * - Hold at FF / SS
     - +6.4 / +18.2 ps
     - +5.9 / +8.7 ps
   * - Power at the workload
     - 85.66 mW
     - 87.8 mW
   * - Static IR drop
     - 0.59%
     - 2% (1.5% in the block)
   * - ``cell_area_um2``
     - 6,325.2 um2
     - 6,326.7 um2
   * - Area added after placement
     - 295.7 um2, **fails**
     - 283.6 um2
   * - Hold cells, data return and SRAM inputs / all
     - 767 / 1,596, **fails**
     - 600 / 2,200
   * - Utilization, placed (floorplan check) / routed
     - 55.57% / 56.7%
     - 56% (utilization check)

Area
----

``make area-table`` (placed and routed, um2), beside release 1.3's run
area-1.3::

    class                                    trial placed  routed   release 1.3 routed
    hold cells                                   0.00      122.17       71.6
    repair after the tree: buffers               0.00      148.98       17.6
    clock tree and its taps                      0.00      171.26      163.6
    detailed placement: electrical repair      368.47      286.31      272.0
    detailed placement: timing repair          208.07      160.32      254.4
    total with taps                           6085.90     6381.64     6155.5

The table also reports 10 port buffers that hold repair gave a hold cell's
master (such as ``input45658``, an ``HB1xp67``), and ``make check-hold-cells``
fails on two hold cells that drive a buffer of the ``scan_mode`` tree, which
the routed round makes a ``BUFx4``.

Hold cells by class (``make check-hold-classes``)::

    class         buffers   share
    data return       767   48.1%
    SRAM inputs         0    0.0%
    other ports       521   32.6%
    scan              223   14.0%
    other              85    5.3%
    total            1596  100.0%

Of the 767 on the data return, 495 sit on the write data pins of the staging
memory (``wd_in``), from the input stage and the skid register. The tap of the
staging memory is chosen at the tree for 45 ps of advance at FF, but only as
far as setup into its data pins stays above the 20 ps floor. At 1,111 ps that
setup, from ``u_dirty.pending_read_ptr`` through the choice between stage and
skid data, left no advance at all (``7_1_tree.log``)::

    clock_macro_16 with 3 delay buffers: ahead by 8.4 ps at FF and 26.1 ps at SS, setup 4.3 ps
    clock_macro_16 with 4 delay buffers: ahead by -0.4 ps at FF and 7.9 ps at SS, setup 19.5 ps
    clock_macro_16 with 5 delay buffers: ahead by -9.1 ps at FF and -10.2 ps at SS, setup 34.8 ps

Once routed, the same setup reads +83.7 ps at SS in sign-off: the repair after
the tree gained about 49 ps on that path, which the tap choice did not count
on. The memory's 50 ps of hold then had to be padded on 256 pins.

Decision
--------

No RTL change: no group fails or comes within 16 ps of its goal, and the RTL
remedies of the plan would move nothing that sign-off misses. The work is the
staging memory's tap and the area after placement (runs closure-900).
