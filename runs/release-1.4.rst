release-1.4: the release runs of release 1.4
============================================

Release 1.4 is commit 0c90c34 (tag ``release-1.4``). Its flow, checks and RTL
are those of 7029da6, whose clean checkout was built and signed off in run
signoff-1.4; 0c90c34 adds the records, the README and the layout picture. A
clean checkout of 0c90c34, with ``build/`` linked to an empty folder, was
built with ``make all`` (15 minutes at four threads; synthesis, layout,
equivalence and hand-off views), and then ``signoff run
signoff/otoro_srg.toml --release`` and ``signoff run
signoff/otoro_srg_900.toml --release`` ran side by side on that build, each
with the lock compared, the goals judged, the built LEF compared with the
released one and the record compared against runs/signoff.csv. Each took 71
minutes, beside each other and a CI run on the same machine.

850 MHz::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 725 s
    PASS  clocks       16 of 16 items passed, 4276 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS otoro_srg: 30 passed; not applicable: frozen, antenna, levels,
    faults

900 MHz::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 728 s
    PASS  clocks       16 of 16 items passed, 4237 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS otoro_srg_900: 30 passed; not applicable: frozen, antenna,
    levels, faults

The figures of both runs equal run signoff-1.4's (the record check compares
them): setup +91.437 ps at 850 MHz and +26.437 ps at 900 MHz, hold +7.835 ps,
``cell_area_um2`` 6,284.7, power 82.72 mW and 85.641 mW, 44,046 timed
endpoints. The mutant check caught the same draw as in signoff-1.4, with
survivors 15, 21, 30 and 102. The pending list holds the floorplan check's
row, which no sign-off check reads.

Endpoint groups at 900 MHz
--------------------------

Worst setup endpoint of each group that run trial-900 listed, at SS in func,
from the 900 MHz release run's timing record (``timing/func/SS/sta.tsv``),
beside the trial's:

.. list-table::
   :header-rows: 1

   * - Group
     - trial-900 (ps)
     - release-1.4 (ps)
     - Worst path in release-1.4
   * - response unit's credit registers
     - +26.4
     - +31.0
     - ``wbb_index[4]`` to ``u_resp.credit_ok_q``
   * - queue ready
     - +28.9
     - +36.6
     - ``wbb_index[4]`` to ``u_queue.ready_q``
   * - dirty slot choice
     - +29.6
     - +31.3
     - ``upd_data[43]`` to ``u_dirty.slot_index_q[0]``
   * - WBB ready
     - +33.3
     - +26.4
     - ``upd_data[43]`` to ``u_conflict.wbb_ready_q``
   * - clock-gate enables
     - +34.4
     - +42.3
     - ``upd_data[43]`` to ``u_dirty.g_slot[19].u_gate.u_icg/ENA``
   * - queue write slot
     - +35.1
     - +45.6
     - ``upd_data[36]`` to ``u_queue.write_slot_q[14]``
   * - data return input stage
     - +40.8
     - +46.7
     - ``cdat_valid`` to ``u_dirty.u_return.stage_data[57]``
   * - reset-gated readies
     - +160.8 / +168.1
     - +165.9 / +150.4
     - ``u_core_reset.reset_q`` to ``wbb_ready`` / ``cdat_ready``

Not run in the release runs: the project's own checks (``make checks``),
which ran in run signoff-1.4 on the same commit's flow, and the rebuild of
releases 1.0 to 1.3 from their commits.
