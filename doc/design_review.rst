Design review
=============

Each finding below is a concrete case that the first plan failed. The plan
was changed for every finding except DR-11 and DR-16. R2-1 to R2-6 came from a
second pass over the changed plan, and M-1 from the message model. ECO-1 was
found in the released RTL, ECO-2 to ECO-4 are the places where the same kind
of race was looked for and cannot occur, and E-2 to E-5 and F-2 to F-5 came
from two reviews of the rule that release 1.1 adds for it. DR-18 to DR-29
are the review of the release 1.2 plan, G-1 to G-7 a review of the release
1.2 specification and plan before the RTL, M-2 the write-back model of
release 1.2, T-1 to T-3 the revised testbench on the release 1.2 RTL, and
L-1 to L-5 the layout of release 1.2. DR-19 and DR-21 from the plan's review
were taken up in that layout. DR-31 to DR-33 are the review of the release 1.3
plan (area recovery on the frozen outline), RV-4 a finding on release 1.3's
records, DR-34 to DR-36 the review of the release 1.4 plan (a 900 MHz
grade of the same block), DR-37 to DR-40 the review of the release 1.5
plan (spare cells for metal-only changes), and DR-41 to DR-44 the review of
the release 1.5.1 and 1.6 plans (equivalence with the spare cells, and the
first metal-only change). RV-5 to RV-8 are findings on release 1.5's sign-off
and records, taken up in release 1.5.1. The fixes
are in the design plan and in the Interface document. Tests are testbench runs
(``+test=NAME``), the message and pipeline models, and flow runs, named as in
their run records. A run marked "to be run" has not run yet, and a directed test
marked "to be written" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - GO-E for a PRB entry and SnpInv of the same line arrive together. The
       cache posts the GO on ``prb_`` two cycles later, so the snoop answers
       RspIHitI and the device then fills the line in E.
     - high
     - The block monitors H2D Rsp itself, in link order with H2D Req, and
       applies a GO of the snoop's cycle first.
     - ``+test=conflicts`` (GO in the snoop's cycle and the next three),
       message model
   * - DR-02
     - A WBB entry that a snoop matched is freed in R and reallocated to
       another line in D. The notice marks the new line's write-back bogus, so
       its data is lost and the old line is delivered twice.
     - high
     - A matched entry is pinned until its rows are read, its free is refused
       meanwhile, a change before the decision replays the snoop, the cache
       sends good write-pull data only after its free is accepted, and the pull
       carries the line address.
     - ``+test=conflicts`` (free and reallocation in each cycle from R to the
       pull handshake), pipeline model (replay)
   * - DR-03
     - SnpInv decides RspIHitSE on an E line while the cache upgrades it to M
       just after the replay window. The host believes the device has no copy
       while the cache holds M. With ``pull_ready`` low, an S to I response
       also leaves while the core still reads S.
     - high
     - A state change takes effect at its ``upd_`` handshake, and stores to E
       wait for the upgrade's handshake. Any update to the set before the
       decision replays the snoop, a state-changing response waits for its pull
       handshake, and ``upd_ready`` is low meanwhile.
     - ``+test=conflicts`` (upgrade in every cycle of a snoop, pull back
       pressure), message model, pipeline model
   * - DR-04
     - A dirty eviction is accepted on ``upd_`` while its WBB allocate waits
       behind other frees. A snoop sees I everywhere and misses the WBB, so
       RspIHitI goes out while the only current copy is leaving.
     - high
     - The cache posts the WBB allocate no later than the eviction, and in a
       shared cycle the allocate is applied first.
     - ``+test=conflicts`` (allocate and eviction in one cycle, snoops
       around it, the cache model orders the eviction after its allocate),
       message model
   * - DR-05
     - The pull named only set and way. The cache refills that way with
       another line before accepting the pull, and returns the wrong line under
       the snoop's UQID.
     - high
     - The pull carries the line address. On a mismatch the cache serves the
       line from its write-back copy and ignores the next state. For SnpCur,
       whose response does not wait for the pull, the host holds the line
       until the data has arrived.
     - ``+test=conflicts`` (victim and refill around a SnpData or SnpCur data
       pull with ``pull_ready`` low), message model, pipeline model
   * - DR-06
     - The last eviction beat lands in the cycle in which a snoop parks on its
       incomplete entry. No later event comes, so the snoop waits for ever.
     - high
     - A parked snoop checks the current state of what it waits on every cycle,
       the park cycle included.
     - ``+test=conflicts`` (last beat and PRB free in each cycle around the
       park), pipeline model (liveness)
   * - DR-07
     - One collision sends a write-back line through the single-port staging
       macro. From then on every beat needs a staging write and read, and a
       burst runs at one line per four cycles.
     - medium
     - Write-back lines go straight to the D2H Data register, staging holds
       only pulled lines, macro reads win, and a skid register holds a
       blocked data return beat.
     - ``+test=workload`` (``dirty_rate_permille``), ``+test=dirty``
   * - DR-08
     - Reset asserts during a cycle with ``h2d_req_valid`` and
       ``h2d_req_ready`` high. The ready flop resets only at the next edge, so
       the link counts a beat that the queue drops.
     - high
     - Every ready output is ANDed with the synchronized reset. With R2-5 and
       R2-6 the whole agent resets together, so a beat taken before the block
       enters reset is lost with the rest of its state.
     - ``+test=resets`` (core reset at five offsets in the cycle, in
       mid-traffic)
   * - DR-09
     - Staging slots are busy when core reset asserts. The slot table's clock
       gate stays shut during reset, the busy bits survive, and after some
       resets every dirty snoop parks for ever.
     - high
     - The synchronized reset is ORed into every functional clock-gate enable.
     - ``+test=resets`` (every staging slot busy at reset, then 40 dirty
       snoops), four-state reset simulation
   * - DR-10
     - An upset flips a state bit of a mirror entry for an M line. The snoop
       treats the way with bad parity as a miss and answers RspIHitI, and the
       host reads stale memory.
     - high
     - The snoop parks, a repair pull per failing way asks the cache for the
       true entry, the written repair releases the snoop, and the error is
       logged.
     - ``+test=parity`` (injection on every way, tag and state bits)
   * - DR-11
     - The PRB depth is set to reach an instance count, which adds cells only
       for size.
     - medium
     - Not adopted. The requirements name the depth and its range as the
       parameter to set after trial synthesis, and every entry serves an
       outstanding request. The choice is bounded by the broadcast timing.
     - run synth-first (count and slack estimate at 32, 40 and 48), run
       place-pins (WNS +78.0 ps at depth 48, no broadcast path among the
       twenty worst, all above +94 ps)
   * - DR-12
     - The macro row with 14 um way channels was 370 um long, equal to the core
       width at the high cell estimate, so a smaller core could not hold it.
     - medium
     - Way channels are 8 um of pin escape under a hard blockage, with the
       compare logic in the band. The row is about 314 um.
     - floorplan check in CI, first placement at depth 40 (utilization
       54.3%)
   * - DR-13
     - With the clock root at the west edge, paths between the middle and the
       west end share little clock, and 200 to 250 ps unshared costs 28 to
       36 ps instead of 20.
     - medium
     - A buffered M6 spine runs to a root in the middle. The built tree's OCV
       figure replaces the estimate.
     - Run signoff-first. The worst setup path at SS shares the spine and
       three tree levels (195 ps of 327 ps), and its unshared launch and
       capture delays are 132 and 105 ps, inside the estimate.
   * - DR-14
     - ``scan_en`` was constant in both modes, so a weak enable tree across
       7,500 pins was never timed.
     - medium
     - ``shift`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free with an
       input delay.
     - Run signoff-second. Sign-off times ``shift`` at three corners, and a
       timing query shows the ``scan_en`` tree reaching every SE pin and
       clock gate (setup 6.99 ns, hold +23.7 ps at SS).
   * - DR-15
     - The whole 2% IR budget was spent inside the block, leaving nothing for
       the NIC grid above it.
     - medium
     - The grid is sized for 1.5% inside the block. The limit stays at the
       specification's 2%.
     - run signoff-second (0.57% or 4.0 mV static drop, against 1.5% inside
       the block)
   * - DR-16
     - The slow-corner hold check carries the aging derate on its capture
       clock, about 8 ps at 200 ps unshared.
     - low
     - Accepted. OpenSTA has no derate limited to setup, and the fast corner
       has no aging.
     - constraints comment at the derate, run signoff-second (hold +18.4 ps
       at SS and +8.1 ps at FF in func)
   * - DR-17
     - The port budgets were quoted before uncertainty and register overhead.
     - low
     - The plan derives every port budget after both.
     - design plan, Timing budget
   * - R2-1
     - A cache update waits behind a state-changing pull with ``upd_ready``
       low, and is accepted after the pull has taken the line, so the mirror
       ends in a state the host no longer allows.
     - high
     - The cache accepts pulls while an update waits, and at the pull
       handshake withdraws or recomputes a waiting update for the pulled line.
     - ``+test=conflicts`` (upgrade under pull back pressure),
       ``+test=ordering``, message model
   * - R2-2
     - A WBB allocate is accepted while a state-changing pull waits. The stale
       dirty copy stays in the WBB and later snoops return it.
     - high
     - ``wbb_ready`` is held low with ``upd_ready`` while such a pull waits,
       and the same recomputation applies to a waiting WBB allocate.
     - ``+test=ordering``, ``+test=dirty``, message model
   * - R2-3
     - Keeping H2D Rsp in link order behind a stalled snoop can deadlock,
       because the snoop waits on a GO that sits behind it.
     - high
     - One-way order. A snoop never passes an earlier H2D Rsp, and an H2D Rsp
       may pass a stalled H2D Req, at the block and at the cache.
     - Message model (order property with the passing rule). The
       deadlock needs three lines and is outside the model. ``+test=full``
       sends a GO-WritePull while a queue full of parked snoops holds
       ``h2d_req_ready`` low, and a later snoop to the line answers RspIHitI.
   * - R2-4
     - An AHB-Lite write in the first cycle after fabric reset is accepted
       while the synchronizer still holds the slave, and ends OKAY without
       effect.
     - medium
     - Address phases are captured in flops without reset, and a phase
       accepted during reset ends with a two-cycle ERROR after release.
     - ``+test=resets`` (write in the first cycle after release, transfers
       cut in each cycle), ``+test=ahb``
   * - R2-5
     - An asynchronously asserted reset reaches synchronous-reset flops, clock
       gates and live neighbours between clock edges.
     - high
     - Assertion is synchronized as well as release. The ready gating is a
       clocked, timed path, and the scan bypass is a fixed cell.
     - ``+test=resets``, sign-off crossing check (run signoff-third)
   * - R2-6
     - A core reset empties the mirror while the cache may still hold dirty
       lines, so later snoops answer RspIHitI for them.
     - high
     - ``core_rst_n`` resets the whole agent, link layer and cache included,
       and the cache comes up empty.
     - ``+test=resets``
   * - M-1
     - A dirty line's WBB allocate is accepted and its eviction waits on
       ``upd_``. A snoop takes the line from the WBB while the mirror still
       shows M. A later SnpInv falls through to the mirror and answers
       RspIFwdM with a data pull for a line the host already owns.
     - high
     - Response table row 4. A taken or PULLED WBB hit answers RspIHitI
       ahead of the mirror, and the cache stops using the way's copy at the
       WBB allocate.
     - Message model, ``+test=opcodes`` (row 4 after the eviction),
       ``+test=conflicts`` (a WBB line taken while its eviction waits on
       ``upd_``, a second snoop answers RspIHitI with no pull, the eviction
       accepted in each of eight cycles around it) and ``+test=full`` (every
       WBB entry taken and PULLED).
   * - ECO-1
     - Reads win the write-back memory. Beat 1 of a dirty eviction of WBB
       entry i is taken while up to four row 3 lines are read, so it waits in
       the skid register. The cache has GO-WritePull for i and frees it, the
       free is accepted because i is not pinned, and i is allocated for a
       dirty line Y. The skid beat then writes row 2i+1 with the old line, and
       its report sets beat 1 of Y's entry after the allocate cleared it. Y's
       beat 0 arrives, a snoop to Y decides on row 3 and the host gets the old
       line's second chunk.
     - high
     - Release 1.1 holds ``wbb_ready`` low for every request from the second
       cycle after such a beat's handshake until ``cdat_ready`` rises again
       (interface, Handshakes). The change is an ECO of the routed database.
     - ``+test=skid_race`` (fails on release 1.0), ``+test=skid_clean``,
       write-back model (finds the race on release 1.0's rule), run eco-1.1
   * - ECO-2
     - A pulled beat waits in the skid register while its staging slot is
       freed and named again for another line.
     - none
     - No change. A slot is freed only when chunk 1 of its line leaves D2H
       Data, and chunk 1 cannot leave before both beats of the line were
       fetched, so a waiting pulled beat always belongs to the slot's current
       line (interface, Pulls and data).
     - ``+test=skid_pulled`` (passes on release 1.0 and 1.1)
   * - ECO-3
     - A core reset is asserted while an eviction beat waits in the skid
       register, and the entry is allocated again after the reset.
     - none
     - No change. The synchronized reset clears the skid register, the beat
       reports and the WBB copy, and the cache comes up empty (interface,
       Resets).
     - ``+test=skid_reset`` (passes on release 1.0 and 1.1)
   * - ECO-4
     - An eviction beat is written at once and the free of its entry comes in
       the next cycle, followed by an allocate.
     - none
     - No change. The beat is reported in the cycle after its write, and an
       allocate reaches the WBB copy two cycles after its handshake at the
       earliest, so the report lands on the old allocation.
     - ``+test=skid_direct`` (passes on release 1.0 and 1.1)
   * - E-2
     - The cache allocates WBB entry i again without a free, in the cycle of
       beat 1's handshake. The allocate is accepted whatever the ready rule,
       because ready for that cycle was set in the cycle before, and the
       beat's report then sets a bit of the new entry.
     - medium
     - New cache obligation: allocate a WBB entry only while it is free.
     - The testbench's cache model asserts the obligation in every run. The
       conflicts case of an allocate that replaces a valid entry stays,
       excused from the check, because the interface still gives its outcome
       when no beat of the entry waits, and it is the case that shows the
       busy term of the row 3 take (mutant 28 survives without it).
   * - E-3
     - A hold from the beat's handshake cycle would add a path from the
       ``cdat_`` pins, which carry the thinnest setup margin, into
       ``wbb_ready`` and a low cycle after every eviction beat.
     - low
     - The hold comes from the registered skid state alone.
     - Run eco-1.1 (slack of the ready register 24.4 ps before, 16.1 ps
       after, in the router's own timing)
   * - E-4
     - A rule stated through internal events (the beat's write and report)
       cannot be checked at the ports.
     - low
     - The interface states the hold through ``cdat_ready``: from C+2 up to
       the first cycle after C with ``cdat_ready`` high.
     - Port check in every run of the patched testbench, a failure with
       ``+eco_rule=1``
   * - E-5
     - A write to a data memory while its output holds a read for the D2H
       Data register would corrupt the waiting chunk if the memory did not
       keep its output on a write. The hold makes such writes more frequent.
     - low
     - The plan states the output hold as a requirement on both data
       memories.
     - The testbench's memory models keep the output on a write. A directed
       case for it is to be written.
   * - F-2
     - The hold starts at C+2. Safety in C+1 rests on E-2, and safety in C on
       the fact that a beat goes to the skid register only during a
       write-back read, when a row 3 pin already limits ``wbb_ready``.
     - medium
     - Both are stated, the second in the RTL at the ready register.
     - E-2's assertion, ``+test=skid_direct``, ``+test=skid_race`` (free
       offered in C+1 and C+2). The cycle C rule is not checked by a test,
       because the ports do not show the write-back memory.
   * - F-3
     - Across a core reset the port statement of the hold is not exact:
       ``cdat_ready`` and ``wbb_ready`` rise together after the mirror clear.
     - low
     - The interface says that a core reset ends the hold.
     - ``+test=skid_reset``
   * - F-4
     - With four row 3 lines the skid register holds a beat for at most eight
       cycles, too short for a clean allocate and free to come between, so a
       test at that size passes on release 1.0.
     - low
     - The race test fills enough lines to hold the beat nine cycles or more,
       and fails if no round does.
     - ``+test=skid_race`` (figure ``skid_hold_max_cycles``)
   * - F-5
     - The hold stalls every WBB allocate and free, for 62 cycles at most.
     - low
     - The bound is stated in the interface. Notices, ``upd_`` and ``prb_``
       are not held.
     - ``+test=skid_longest`` (figure ``skid_hold_longest_cycles``)
   * - DR-18
     - One early-clock amount cannot serve setup at SS and hold at FF: a
       segment is about 35 ps at SS and 19 ps at FF, and removing it also
       removes common-path credit.
     - high
     - Each tap is chosen by timing it at both corners.
     - Run trial-1.2 (each tap with its arrival at FF and SS)
   * - DR-19
     - The hold cell with the most delay per area at FF, HB4xp67, passes the
       100 ps transition limit at SS on an SRAM pin and its wire.
     - high
     - The kit's hold buffers are freed for hold repair alone and kept to one
       register data pin or another delay cell; anything else, a memory pin
       included, gets a BUFx2.
     - ``make check-hold-cells`` (``check-hold-cells-bad`` fails), the
       sign-off's electrical check
   * - DR-21
     - Timing goals equal to release 1.0's figures fail on routing noise.
     - medium
     - The repair margins are derived from the goals and from the spread
       between the layout's extraction and sign-off's (plan, Hold repair),
       and setup is aimed at 25 ps.
     - Run layout-1.2, the goals of the sign-off configuration
   * - DR-22
     - A WBB free and re-allocate can overtake an eviction beat that waits in
       the skid register.
     - high
     - Release 1.1's hold, extended to the input stage in release 1.2.
     - ECO-1 and its tests, ``model/writeback.m``
   * - DR-23
     - An input stage at the mean latency moves the port hold padding from the
       memory pins to its own 264 inputs.
     - high
     - The stage is clocked about one segment ahead of the mean.
     - Run trial-1.2 (hold cells by class)
   * - DR-24
     - ``d2h_dat_ready`` reaches the data memories' inputs, so they cannot be
       clocked ahead.
     - high
     - A second D2H Data output entry, with room counted from registers.
     - Run trial-1.2 (no port path ends at a memory pin)
   * - DR-27
     - With the stage, an eviction beat handshaken in C sits in the stage in
       C+1, and a ``wbb_ready`` formed from the stage and skid registers
       starts a cycle late. A free of the entry accepted in C and an
       allocate accepted in C+1 then let the beat's report set a beat bit of
       the new line.
     - high
     - The hold for C+1 is formed from the handshake at the pins, and the
       interface lets the free come in C (G-3, M-2).
     - ``make model-races`` (skid-only and late holds find the stale row),
       ``+test=hold_handshake`` (fails on both wrong holds, in the hold check
       and in the data), ``+test=hold_first``
   * - DR-28
     - An early stage moves the register half of the data return padding into
       its hops to the skid and D2H Data registers.
     - medium
     - The stage, the skid register and the output entries are clocked
       early, and the data return class counts every buffer on a path from a
       ``cdat_`` pin or from the group. The trial gave the output entries a
       tap of their own, less early than the stage's, because their outputs
       leave with 0 ps of minimum delay.
     - Run trial-1.2 (class table)
   * - DR-29
     - A placed trial has ideal clocks and no hold repair, so it cannot show
       the hold classes move.
     - low
     - The trial runs through clock tree synthesis and hold repair with the
       planned taps.
     - Run trial-1.2
   * - G-1
     - A pulled line whose beat 0 reaches the stage while the last chunk of a
       write-back line waits at the memory output goes to its staging slot,
       is read back a cycle later, and D2H Data stays idle for one cycle, so
       the line costs three cycles.
     - medium
     - A pulled beat of the line being sent waits in the skid register or
       the stage instead of its slot while at most two of the three output
       places are taken, and the room rule is stated as three places.
     - ``+test=pulled_behind_writeback`` (figure
       ``pulled_behind_writeback_idle``, fails on a copy without the keep
       rule)
   * - G-2
     - When the skid register holds an older beat, an eviction beat may wait
       in the stage, and the end of its hold is not visible at the ports.
     - medium
     - The interface gives what the ports show (C+1 and C+2 always, the skid
       case exactly) and says when the end is internal. The bench checks that
       and relies on data checks for the rest.
     - Bench hold check, ``+test=hold_stage``
   * - G-3
     - The obligation "post the WBB free only after both beats" left open
       whether the free may come in the cycle of beat 1's handshake.
     - medium
     - The free may come in that cycle, and the hold from the pins covers
       the allocate that follows.
     - Write-back model (M-2), ``+test=hold_handshake``; the bench's cache
       posts the free in the handshake cycle in random traffic
   * - G-4
     - The stage-to-memory hold figure left out the uncertainty and the
       derates.
     - medium
     - The plan gives the full sum, and the data macros are clocked a
       segment ahead of the group.
     - Run trial-1.2 (SRAM input class)
   * - G-5
     - Figures of the clock schedule table did not add up (setup room, the
       memory derate, the release's buffer count).
     - low
     - Restated from the constraints and from the class script on the release
       database.
     - Run trial-1.2
   * - G-6
     - The units table's flop total was stale after the new modules.
     - low
     - Recounted from the synthesized netlist (8,080 flops).
     - ``make synth``
   * - G-7
     - The plan put the stage in the data channels, which carry a soft
       placement blockage.
     - low
     - The plan says where the placer puts the group.
     - Run trial-1.2 (placement of the group)
   * - M-2
     - With the free only in a cycle after beat 1's handshake, the write-back
       model finds no stale row with a hold from the skid register alone or
       from the stage and skid registers, because a row 3 pin refuses a new
       request while the memory is read. The interface now allows the free
       in the handshake cycle (G-3), and with it both rules fail.
     - high
     - The hold includes the handshake term, and the model lets the cache
       post the free in the handshake cycle.
     - ``make model`` (release 1.2 rule passes), ``make model-races``
       (release 1.0, skid-only and late holds each find the stale row),
       run model-1.2
   * - T-1
     - When a line's last chunk went to the output entries from the skid
       register or the stage, the next line made its first staging read a
       cycle later, and D2H Data was idle for a cycle with the next chunk in
       the block (15 cycles in two runs).
     - medium
     - The next line reads its chunk 0 in the cycle in which the line ahead
       leaves, and the interface states when D2H Data may be idle.
     - The bench's idle check in every run, ``+test=pulled_behind_writeback``
       (figures ``pulled_behind_writeback_idle`` and ``_other_idle``)
   * - T-2
     - The skid register kept a pulled beat of the line being sent until the
       output had room, however long the link stalled, so ``cdat_ready``
       stayed low for up to 464 cycles and eviction beats waited on D2H
       back-pressure.
     - medium
     - The beat waits only while at most two of the three output places are
       taken, and goes to its slot otherwise.
     - ``+test=d2h_stall`` (figure ``d2h_stall_skid_cycles``)
   * - T-3
     - A beat in the skid register matched the line being sent by index and
       beat alone, so a write-back line of the same index held a pulled beat
       back for a cycle.
     - low
     - The match also asks for a pulled line.
     - ``+test=pulled_behind_writeback`` (the rule of a pulled beat ahead of
       its line)
   * - L-1
     - The trial's taps hung the group roots and the memory clock buffers on
       the root net over 113 to 154 um of wire. Routed, the clock slew there
       read 80 to 85 ps, and the stage stood 62.0 ps ahead of the mean at SS
       against the 58.8 ps window.
     - high
     - Each tap has a limit at SS as well as its advance at FF, and a far tap
       feeds its buffer through BUFx12f repeaters every 60 um.
     - Run layout-1.2 (sign-off clocks check, 62.0 ps of port skew), run
       signoff-1.2
   * - L-2
     - The tap walk took a memory's clock buffer for a tree leaf, so the
       stage's tap climbed a memory's delay chain.
     - medium
     - A macro is no tree leaf in the walk.
     - Run layout-1.2 (tap log)
   * - L-3
     - Hold repair with a positive margin also padded ends that met it
       narrowly: 954 buffers for 64 failing ends on the routed database.
     - medium
     - Each round pads only the ends under its margin.
     - Run layout-1.2 (hold cells by class, 2,316 then 1,162)
   * - L-4
     - The layout read the port budgets before its parasitics, so it took
       another register as the mean arrival's reference than sign-off does,
       and read a port setup path 19 ps better than sign-off.
     - medium
     - Every stage reads the constraints again after its parasitics.
     - Run layout-1.2 (``wbb_index[1]`` to ``u_resp.credit_ok_q``)
   * - L-5
     - The floorplan step sized the core from the larger netlist, so release
       1.2's die grew to 378.486 x 79.110 um and its pins moved, against the
       locked outline and the released abstract.
     - high
     - The core size is a setting, and every signal pin is copied from the
       released abstract.
     - The sign-off's goals (die area) and rebuilt (LEF) checks, run
       layout-1.2
   * - DR-31
     - A cap on the routed cell area of 6,108 um2 left nothing for the tree
       and hold cells to move with a new placement, which moved the hold
       count by 666 and 956 buffers in the release 1.2 trial.
     - medium
     - The area added after detailed placement is bounded at release 1.2's
       measured figure plus 40 um2, and ``cell_area_um2`` at 6,148 um2. The
       plan's 179 um2 compared a placed figure with taps against a routed
       one without; measured like for like from the DEFs it is 243.6 um2, so
       the bound is 283.6 um2.
     - ``make check-area-added`` (and its bad case), the goal
       ``cell_area_um2``, run area-1.3, run signoff-1.3
   * - DR-32
     - Lowering timing repair's aim moves the upsizing after the tree, and
       the lookup path's broadcast and compares are the critical class.
     - low
     - The aims stay the goal of 20 ps plus the 5 ps measured between the
       layout and sign-off on release 1.2; area is given back only above
       30 ps at placement and 35 ps in the routed round, and the lookup path
       keeps its delay mapping. The area table gives each class's worst
       slack and its area by slack.
     - ``make area-table``, run area-1.3 (trials T1 to T4 show the aim
       moving area after the tree)
   * - DR-33
     - A bound checked only after global placement cannot see placement's
       repair.
     - medium in the requirements' flow, not a fault here
     - The floorplan check reads the detailed placement DEF, in CI and in the
       full build alike.
     - The floorplan check in ``make ci`` and ``make signoff``
   * - RV-4
     - The area table read +32.0 ps on ``u_core_reset.reset_q`` to
       ``wbb_ready``, 5.5 ps under sign-off's worst, on a path that sign-off's
       setup report does not show.
     - medium
     - Sign-off times the path at +70.5 ps; its report lists five paths a
       group. The router's timer takes the early clock arrival at an output
       budget's reference pin and adds reconvergence credit, where sign-off's
       takes the arrival on the data's side. The table now sets each output
       budget against that arrival, and its check passes on release 1.3's
       build (+37.6 ps against +37.5 ps).
     - ``make area-table`` on release 1.3's build, commit 6e93920
   * - DR-34
     - Moving release 1.2's and 1.3's slacks by 65 ps puts the cache-side
       decisions, the reset-gated readies and the clock-gate enables at -39
       to -23 ps at 900 MHz, in four units, where the plan found only the
       conflict unit short.
     - high
     - A trial of release 1.3 at 1,111 ps through the tree gives the
       endpoint list by group, and each failing group gets its own remedy
       that keeps the port cycle. The trial found none failing (worst
       +26.4 ps, ``upd_data[44]`` to ``u_resp.credit_ok_q``), because repair
       aims at the period it is given. What it found short were the staging
       memory's tap and the area after placement, which the layout mends.
     - run trial-900, run closure-900, sign-off at 900 MHz (run signoff-1.4)
   * - DR-35
     - The 900 MHz power check would run the workload at the design file's
       1.176 ns, 5.9% from the SDC's period, so power and IR drop fail and
       the power goal is never measured.
     - medium
     - The 900 MHz configuration reads ``design_900.json``, equal to
       ``design.json`` but for ``core_clk``'s period and target of 1.111 ns.
     - the power figure of the 900 MHz sign-off (runs trial-900 and
       signoff-1.4)
   * - DR-36
     - The 850 MHz configuration kept release 1.3's goals of 6,148 um2 and
       82.58 mW, so a closure at 6,250 um2 and 82.8 mW would pass at 900 MHz
       and fail at 850 MHz.
     - medium
     - Both configurations list their goals in full, with ``cell_area_um2``
       at most 6,326.7 um2 and ``power_mw`` at most 82.98 mW at 850 MHz and
       87.8 mW at 900 MHz.
     - both sign-off runs' goal tables (run signoff-1.4)
   * - DR-37
     - The smallest spare drives reach the 100 ps limit at SS at about
       2.7 fF, 12 um of wire and a pin, and nothing can be resized in metal.
     - high
     - The gates are NAND2xp5, NOR2x1, INVx1, AOI22x1, OAI22x1 and XOR2xp5,
       with two BUFx2 for repeaters, and the spare check holds each gate's
       drive into 25 um and the heaviest spare input at SS. NOR2x1, INVx1,
       AOI22x1, OAI22x1 and BUFx2 pass; NAND2xp5 (117.2 ps, 18.6 um within
       the limit) and XOR2xp5 (143.8 ps, 12.7 um) do not, and stand in the
       pending list with the distance each carries.
     - the spare check on the routed database (``make check-spares``, run
       signoff-1.5), the rehearsal's transition figures (run rehearsal-1.5)
   * - DR-38
     - The sizing case puts a gate on the early read, which selects the
       staging memory's enable, write enable and address in the same cycle,
       on the path whose setup bounds that memory's tap at 900 MHz.
     - high
     - The sizing case is rehearsed metal-only on a copy of the release 1.5
       routed database and judged with the frozen check, setup and hold at
       both grades and the electrical checks. The tap stays where it is.
     - run rehearsal-1.5
   * - DR-39
     - CTRL[3] would need a new fabric write data flop, and the reach rule
       took a fabric spare 2 um from a core register as in reach.
     - medium
     - The sizing case takes CTRL[31], whose fabric write and read data
       flops exist. The reach rule is per clock, and two clusters on
       ``fab_clk`` stand at the west end beside the core ones.
     - the spare check's reach per clock (22.4 um on ``core_clk``, 9.8 um on
       ``fab_clk``, run signoff-1.5), run rehearsal-1.5
   * - DR-40
     - The band is 30.9 um high over the tag macros and 26.1 um over the data
       macros, so the cluster count and the reach arithmetic did not hold.
     - medium
     - The flow derives the columns of each region from the built geometry
       and the 25 um reach with 1.5 um of margin: 24 clusters in the band, 6
       in the stretch beside the tag pairs, 2 in each data channel and 2 on
       ``fab_clk``, 36 in all (71.4 um2, plan, Spare cells). The flow reads
       output budgets as sign-off does, which gives back 7.9 um2 after the
       tree on release 1.4 and none at placement (run outputs-1.5); the
       placed core is 55.81%, within the utilization check's 56%.
     - the area table and the utilization check of the release build (runs
       outputs-1.5 and signoff-1.5)
   * - DR-41
     - The plan stated the bit's effect for back-to-back lines from the
       memories, with an idle cycle and about 667 chunks per 1,000 cycles.
       The early read fires only where a line's last chunk leaves from the
       stage or the skid register. Between two write-back lines the ordinary
       fetch reads line 2's chunk 0 a cycle after line 1's chunk 1, so with
       the bit set D2H Data has no gap, the planned case cannot fail on
       release 1.5.1, and a goal near 667 fails. The bench only printed the
       dirty rate, so a mutant that always disables the early read would
       survive.
     - high
     - The effect is one idle cycle where a streamed line is followed by a
       line readable from a memory. The rate is given for a named pattern, a
       streamed pulled line alternating with a write-back line, at 800 with
       the bit set and 1,000 with it clear. That transition is tested with
       the bit set and clear, and the bench fails on a missed rate.
     - the patched testbench's directed cases (run bench-1.6), the goal
       ``bench_dirty_rate_bit_set_permille`` (run signoff-1.6: 800 at both
       grades)
   * - DR-42
     - The ahb run writes 0xFFFF_FFF8 to CTRL and expects it to read 0 ("CTRL
       unused bits"). With bit 31 defined it reads 0x8000_0000, and the run
       leaves the early read off for the rest of its cases, so the locked
       testbench fails on the patched RTL and no longer shows the bit-clear
       block unchanged. Software that writes ones to reserved bits would
       turn the early read off.
     - high
     - The testbench patch replaces that one expectation, named with its
       reason, and the other locked runs pass unchanged. A proof of the
       patched RTL against release 1.5.1's, with no CTRL write carrying bit
       31, shows the bit-clear block unchanged. The register map says that
       CTRL[30:3] must be written 0.
     - the patched bench (run bench-1.6), the bit-clear proof (run
       proofs-1.6: with Yosys and SBY, 23,212 of 23,212 points equal and
       CTRL[31] held at 0 by PDR, both bad forms failing; the equivalence
       checker left it undecided in four forms)
   * - DR-43
     - The used clock gate also clocks its cluster's second flop, which then
       loads 0 on every CTRL write and reset. A reference built less the used
       cells leaves that flop's clock undriven, so from a start of 1 and a
       CTRL write the final netlist gives 0 and the reference 1, and
       ``equiv`` fails. The spare check would pass that flop as the base left
       it, although it is no longer free, and without it a register at the
       west end of the lower band is about 39 um from a free core spare flop.
     - medium
     - The whole gate group counts as used. The reference holds every spare
       cell, with the change's connections replayed on release 1.5.1's
       reference, and ``rtl`` and our own proof compare with the patched RTL.
       The spare check marks the second flop used, measures the reach after
       the change on the free flops, and lists each register that it misses.
     - sign-off's ``equiv`` on the change with the replayed reference (run
       change-1.6, on the rehearsal's netlist first), the spare check with
       the used list and its bad inputs
   * - DR-44
     - The SDC is shared by the release 1.5.1 and 1.6 configurations, which
       one make runs. A list of used flops read from the build would take the
       bit's flop out of the one-period bound in release 1.5.1's sign-off as
       well, where that flop never clocks in func mode, and the scan input
       behind it would be unconstrained (as in run spares-1.5, item 2).
     - low
     - The SDC picks the spare flops whose clock gate enable is still on its
       cluster's tie net, so each database decides for itself.
     - ``constrained`` in both releases' sign-off (runs signoff-1.5.1 and
       signoff-1.6 pass)
   * - RV-5
     - Sign-off's equivalence left 29 spare flops undecided at both grades
       (runs signoff-1.5 and release-1.5), and the pending row put the fault
       on the command. It compared the routed netlist with the synthesized
       netlist, which lacks the 72 spare flops that the spare stage adds.
     - high
     - A stage writes the netlist right after the spare stage, with the
       clusters and the layout's names, and both configurations take it as
       the reference. Nothing in the layout moves.
     - the spared-netlist stage and ``equiv`` in run signoff-1.5.1 (8,153 of
       8,153 registers at both grades)
   * - RV-6
     - The rehearsal's record said that its netlist had been compared with the
       RTL outside the project, with no committed script, make target or
       failing case behind it.
     - medium
     - The record says that this comparison cannot be reproduced from the
       project and stands for nothing. The change's functional proof is
       sign-off's own, in release 1.6.
     - run rehearsal-1.5 (its record)
   * - RV-7
     - Sign-off's timer holds an unused spare gate's output at 0 in shift
       mode and leaves the hops into and out of the spare flops untimed, so
       their hold rested on the layout's scan hop report alone (run
       spares-1.5, item 3).
     - medium
     - ``check-scan-hops`` holds every shift hop of the routed database at
       FF to the hold goal of +5.9 ps and names the spare hops.
     - ``check-scan-hops`` in ``make checks``, and its bad bound of 10 ps,
       which must fail on the spare hops
   * - RV-8
     - The hand-off spare list gave each cell's master, place and clock, but
       not how far its output reaches, so a change could not be planned from
       the hand-off alone.
     - low
     - The list gives, for each master, the wire that it drives within
       100 ps at SS into the heaviest spare data input.
     - the ``drives_um`` column of ``spare_cells.txt``
