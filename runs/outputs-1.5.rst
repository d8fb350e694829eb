outputs-1.5: output budgets timed as sign-off times them
========================================================

The SDC counts each port budget from the clock arrival at one register
clock pin, named by ``-reference_pin``. For an output, the layout's timer
took that pin's arrival from the early side and added reconvergence credit,
while sign-off's timer takes the side of the data, late for setup and early
for hold. At SS with the aging derate the early and late arrivals at the
reference pin of release 1.4 are 315.3 and 384.8 ps, so the layout read
every output 20 to 42 ps under sign-off and its repair worked on output paths
that sign-off finds in hand.

Fix
---

From commit 3bb1d54 the flow's timing session sets each output budget that
has a reference pin against the clock edge less that pin's arrival on the
side that the budget bounds, at the corner of the scene being read. A stage
reads the constraints again after its parasitics and before it repairs, so
every repair sees the sign-off form. The hand-off views and standalone SDC
files are written from the SDC as it stands, with the reference pin.

``make output-report`` prints both readings of each output group. On
release 1.4's routed database (commit 12a4fc9) with the parasitics of a
900 MHz sign-off run of it (``--only slack``), beside sign-off's own timing
of the same paths (``make path-report``, the area table's session, which
matched sign-off within 0.2 ps in release 1.4):

=================== ================ ================ ===============
Output              As the router    As sign-off      Sign-off's
                    read it (ps)     now (ps)         session (ps)
=================== ================ ================ ===============
``wbb_ready``       +126.8           +165.7           +166.1
``cdat_ready``      +111.3           +150.2           +150.6
``prb_ready``       +146.2           +185.1           +185.4
``h2d_req_ready``   +174.4           +213.3           +213.7
``d2h_rsp_valid``   +394.3           +428.2           +428.6
``pull_valid``      +262.1           +296.0           +296.4
=================== ================ ================ ===============

Area given back
---------------

To see the fix alone, release 1.4's checkout was built again from its
placed database with only the new timing session (``make layout`` in a
scratch copy of its build), and the area table of both builds compared
(``make area-table AREA_SIGNOFF_DIR=``, so without slack columns). Placement
does not move, because its clocks are ideal and its budgets carry no
reference pin. The repair after the tree and the routed round give back
7.9 um2:

=============================================== =========== ===========
Class, routed                                   Release 1.4 Fix alone
=============================================== =========== ===========
logic                                           2,140.77    2,139.37
detailed placement: electrical repair buffers   274.26      274.40
detailed placement: timing repair buffers       154.36      154.14
detailed placement: rebuilt logic               75.66       72.71
detailed placement: resizes                     61.92       62.18
hold cells                                      83.14       81.91
repair after the tree: buffers and inverters    162.87      163.12
repair after the tree: rebuilt logic            29.58       34.23
repair after the tree: resizes                  -5.48       -12.86
total (with taps)                               6,341.15    6,333.27
=============================================== =========== ===========

Every output path had over 100 ps at 900 MHz in either reading, so setup
repair never worked on them, and the area comes back through the recovery
steps, which may now take the paths to the ready outputs further. On the
same comparison the model check's setup at SS, counted from the clock ports,
fell by 39 ps on ``h2d_req_ready`` and by 46 to 69 ps on ``wbb_ready``,
``upd_ready``, ``prb_ready`` and ``cdat_ready``. In release 1.5, with the
spare clusters, ``h2d_req_ready`` keeps +84.8 ps in sign-off's reading at
900 MHz (release 1.4: +213.3 ps), the worst of the outputs (run
signoff-1.5).

The plan counted on this fix for most of the spare clusters' 67 um2. It
gives 7.9 um2, and none of it at placement, where the utilization check
reads. The placed core with the 36 clusters is 55.81%, inside the check's
56% without it.
