closure-900: the staging memory's tap and the area after placement
==================================================================

Run trial-900 met setup at 900 MHz and failed two of the project's checks:
the data return and SRAM inputs held 767 hold cells (bound 600), and the area
added after detailed placement was 295.7 um2 (bound 283.6 um2). Its routed
``cell_area_um2`` of 6,325.2 um2 was 1.5 um2 under the goal. Each attempt
below was built from the same synthesis and placement inputs with ``make
route`` in a scratch checkout, and judged with ``--only slack,placement`` of
the 900 MHz configuration and the project's checks.

Cause
-----

495 of the 767 hold cells sat on the staging memory's write data pins. The
tree clocks the data memories ahead of the registers, so that the memories'
50 ps of hold needs no padding, but only as far as setup into their data pins
stays above a floor of 20 ps at the tree. At 1,111 ps the path from
``u_dirty.pending_read_ptr`` through the stage or skid choice to ``wd_in``
kept the staging memory 9.1 ps behind the registers' mean at FF, against 45 ps
ahead. The repair after the tree raised that setup from 34.8 ps at the tree
to 83.7 ps in sign-off, so the floor, judged before that repair, gave up the
advance for nothing. The hold cells are also most of what the area after
placement grew by (hold cells 122.2 um2 against release 1.3's 71.6 um2).

Attempts
--------

1. The floor at -25 ps at the tree, which leaves about 24 ps once the repair
   has run. The staging memory was 17.1 ps ahead at FF and 44.2 ps at SS.
   Both checks passed, and setup into the memory read +90.1 ps. Two hold
   cells then drove a ``BUFx4``: hold repair swaps a hold cell on a heavy
   load for a ``BUFx2`` and repairs the ends behind it once more, and that
   second repair hung a new ``BUFx4`` on a hold cell
   (``hold62091`` to ``hold62092``, from ``h2d_req_data[41]``), so ``make
   check-hold-cells`` failed. The area table failed as well, on nine port
   buffers that hold repair had given a hold cell's master (such as
   ``input45605``).
2. As 1, with the setup aims taken from the 900 MHz goal of +10 ps instead of
   +20 ps: the routed round at 15 ps, recovery above 25 ps routed and 20 ps
   at placement. Placement gave back 5 um2 and the repair after the tree took
   24 um2 more, with 154 more hold cells, so the aims stay.
3. As 1, with hold repair repeating the swap and the repair until no hold cell
   drives more than a light load (commit 8622bfa), and the area table
   counting the resized port buffers among the resizes (commit 7029da6). The
   swap took 208, then 3, then 0 cells at the tree, and ``make
   check-hold-cells`` passes on 800 hold cells. This is release 1.4's flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-900
     - 1: floor
     - 2: floor and aims
     - 3: floor and hold swap
   * - Setup at SS, 900 MHz (ps)
     - +26.4
     - +26.9
     - +28.2
     - +26.4
   * - Hold at FF / SS (ps)
     - +6.4 / +18.2
     - +7.5 / +10.2
     - +7.1 / +13.5
     - +7.8 / +14.8
   * - Staging memory ahead at FF / SS (ps)
     - -9.1 / -10.2
     - +17.1 / +44.2
     - +10.5 / +31.5
     - +17.1 / +44.2
   * - Hold cells, data return / all
     - 767 / 1,596
     - 338 / 1,120
     - 475 / 1,274
     - 334 / 1,128
   * - Area added after placement (um2)
     - 295.7
     - 236.0
     - 259.8
     - 255.3
   * - ``cell_area_um2``
     - 6,325.2
     - 6,265.5
     - 6,284.2
     - 6,284.7
   * - ``make check-hold-cells``
     - fails
     - fails
     - passes
     - passes

Not run on attempts 1 to 3: the power, clocks, DRC and LVS checks; those ran
on the release build (run signoff-1.4). The placed utilization is 55.57% in
attempts 1 and 3, whose placement is the trial's, and 55.56% in attempt 2.
