Otoro-SRG design plan
=====================

Otoro-SRG answers host snoops for the device cache of a CXL Type-1 SmartNIC.
The NIC carries one instance, which serves a 256 KB, 8-way cache of 64-byte
lines (512 sets). The block is built in ASAP7 for a ten-year grade, with the
core clock at 850 MHz, or at 900 MHz in the faster grade, and the control port
on a 400 MHz fabric clock, asynchronous to it. What is seen at its ports and registers is specified in
the interface document, and this plan covers how the block is built.

We implement it as one flat level, ``otoro_srg``, with no hardened partition.
At about 45,000 placed cells a flat sign-off run fits the machine, and the
critical path, the snoop address broadcast to every buffer entry, touches
every unit, so a partition edge would cut it. Because there is a single
level, no flat-timing script across a hierarchy is needed and the whole IR
budget of the block is its own (the NIC top's share is given in the
integration notes).

Function and data flow
----------------------

A snoop enters from the link layer on the north edge and is written into a
16-entry queue. The oldest entry that is ready issues to the mirror bank of
its set, which reads all eight ways at once, and in the same cycle the snoop
address is compared with every PRB and WBB entry. The response unit then
picks the D2H Resp opcode and the next state from the response table of the
interface document, writes a changed state back into the mirror, and asks the
cache for what it must know or send on the pull port. The response leaves on
D2H Resp from an output register on the north edge.

Dirty data has two sources. A line that a snoop takes from a write-back
buffer entry is read from the write-back data macro, where the cache wrote it
as two eviction beats. A line held in the cache arrays is pulled, comes back
on the 256-bit data return port, is registered in an input stage and goes on
to the D2H Data output, or into a staging slot when the output is busy. Both
leave on D2H Data in two chunks.

The cache keeps the block's copies current. It posts every fill, eviction,
state change and repair of its tags on the update port, and every allocate
and free of its PRB and WBB entries on their own ports. The block watches H2D
Rsp itself, so that a GO or a GO-WritePull is seen in link order with the
snoops.

Units
-----

Flop counts are those of the synthesized netlist at ``PRB_DEPTH`` = 48.

.. list-table::
   :header-rows: 1
   :widths: 22 8 52 18

   * - Module
     - Clock
     - Contents
     - Flops
   * - ``otoro_srg``
     - both
     - top level, instances and wiring
     - 0
   * - ``srg_snoop_queue``
     - core
     - 16 entries of {opcode, line address, UQID}, park reason and key,
       age matrix, issue select
     - 1,182
   * - ``srg_mirror_ctl``
     - core
     - update port and its two-entry queue, bank arbitration, mirror clear,
       parity injection
     - 104
   * - ``srg_tag_way`` (x8)
     - core
     - one way of both banks (two ``srg_sram_256x34``), registered tag
       compare, state and parity check
     - 8 x 4
   * - ``srg_conflict``
     - core
     - PRB (``PRB_DEPTH`` entries) and WBB (32 entries) copies, snoop
       address copies, per-entry comparators, registered hit vectors, H2D
       Rsp monitor, ``prb_ready`` and ``wbb_ready``
     - 4,024
   * - ``srg_resp``
     - core
     - stage R and D registers, response table, replay and park decision,
       repair register, pull output, D2H Resp output and queue
     - 443
   * - ``srg_dirty_data``
     - core
     - write-back and staging macros, slot table, write-back read queue,
       line order and fetch
     - 861
   * - ``srg_data_return``
     - core
     - data return input stage and skid register, their memory writes and
       the eviction hold of ``wbb_ready``
     - 530
   * - ``srg_d2h_output``
     - core
     - the two D2H Data output entries
     - 552
   * - ``srg_regs``
     - core
     - CTRL, counters, parity log, core side of the register handshake
     - 277
   * - ``srg_ahb_slave``
     - fabric
     - AHB-Lite slave, address phase capture, fabric side of the register
       handshake
     - 69
   * - ``srg_reset_sync`` (x2)
     - each
     - reset synchronizer with scan bypass
     - 2 x 3
   * - ``srg_sram_256x34``, ``srg_sram_64x256``, ``srg_clock_gate``,
       ``srg_sync``
     -
     - wrappers for the macros, the integrated clock gate and the two-flop
       synchronizer
     -

The total is 8,080 flops, 541 more than release 1.1's 7,539 for the input
stage and the second output entry. The PRB holds 1,920 address flops and the
WBB 1,280, so the two copies are about 40% of the flops.

The counters, the parity log and the enables live in the core domain because
their events come at up to one per core cycle. The AHB-Lite slave reaches them
through a four-phase request and acknowledge handshake, with address, write
flag and write data held stable while the request is up and the read data held
while the acknowledge is up.

Snoop pipeline
--------------

============ ========================= ============================================
Stage        Cycle after H2D handshake Work
============ ========================= ============================================
A            0                         H2D beat written into a free queue entry.
                                       PRB, WBB and H2D Rsp changes are
                                       registered at their ports and reach the
                                       copies one cycle later.
I            1                         The oldest ready, unparked entry whose bank
                                       is free issues. Row address and chip
                                       enable go to the eight macros of its bank,
                                       and the stage R register and the snoop
                                       address copies are loaded.
R            2                         Macro read, per-way compare and parity
                                       check. Snoop address compared with every
                                       PRB and WBB entry. All results registered.
D            3                         Response table, replay and park checks.
                                       Response, mirror write and pull
                                       registered, queue entry freed or parked.
O            4                         D2H Resp valid. Next-state write (whole
                                       34-bit word) to the bank.
============ ========================= ============================================

A clean snoop shows D2H Resp valid four cycles after its handshake, inside the
six-cycle limit. A response that waits for its pull leaves in the cycle after
the pull handshake, so in cycle 5 at best. We hold the spare cycles for a
register stage on the macro address or on the broadcast, if placement needs
one.

Queue and issue:

- Age is kept in a matrix of 120 pair flops. A replayed entry keeps its age.
- The queue sees which banks are busy from registers before it issues, so a
  read never meets the clear, a next-state write or an update that has
  waited. A snoop blocked on one bank lets the oldest ready entry of the
  other bank go.
- Issue needs one of five credits. An issued snoop holds its credit until
  D2H Resp takes its response or until it parks or replays, so a decision
  always finds room in the D2H Resp output register and its five-entry
  queue. Five credits keep one snoop a cycle going when every response waits
  a cycle for its pull.
- An entry is freed when its decision registers a response, and
  ``h2d_req_ready`` is registered from the count of entries free in the next
  cycle. Reserved opcodes are accepted but never written.

Banks and updates:

- Each bank does one access per cycle, in this priority: the mirror clear, a
  snoop next-state write (stage O), a cache update that has waited one cycle,
  a snoop read, a new cache update.
- Updates wait in a two-entry queue, so ``upd_ready`` stays high while the
  head waits a cycle for its bank.

Replay, park and release:

- A snoop replays from its queue entry, with no response registered, on the
  stale-lookup and busy-resource causes listed in the interface document. A
  stale lookup is seen from the update queue, the bank writes and the event
  registers of the PRB and WBB copies during stages R and D.
- A snoop parks only on rows 1, 2 and 5 of the response table and on a data
  pull with no free staging slot. A parked entry keeps a reason and a key (the
  WBB entry, PRB entry or set) and is released by current state, read every
  cycle: the WBB entry no longer waiting for beats, the PRB entry no longer in
  GO, or a free staging slot. A repair park is released when an update to its
  set is written to the mirror, one or two cycles after its handshake, and an
  update that lands before the park makes the snoop replay instead.
- One repair register sends one op 3 pull per failing way, lowest way first,
  ahead of new decisions. A second parity error replays while the repair
  pulls of the first are not yet all in the pull output register and its
  skid entry.

Pulls and D2H Resp:

- The pull output is a register and one skid entry. Pulls leave in decision
  order, and a decision that needs a pull with both places full replays
  (there is no pull queue).
- While any WBB entry is pinned, ``wbb_ready`` is computed from the request
  seen in the previous cycle, because a registered ready cannot refuse a
  request that it has not seen.

Throughput: the queue issues one snoop per cycle. A snoop whose next-state
write takes its bank, or whose bank is being written by the cache, costs one
cycle. A dirty line costs two cycles of D2H Data, one per chunk. Parks and
replays cost nothing to the other snoops, which issue around them.

Broadcast
---------

The snoop address goes from stage I to 80 comparators at depth 48 (48 PRB and
32 WBB entries). It is registered in five copies at the end of stage I: three
copies feed 16 PRB entries each and two copies feed 16 WBB entries each. Each
bit of a copy then drives 16 comparator inputs, which a short buffer tree
carries under the 100 ps transition limit, and each copy is placed among its
entries. Every entry registers its own hit bit, and stage D reduces the hit
vectors.

Memories
--------

============== ================ ===== ==================================================
Use            Macro            Count Organisation
============== ================ ===== ==================================================
Mirror tags    fakeram7_256x34  16    two banks (even and odd sets) of eight ways, one
                                      macro per way and bank, 256 rows
Write-back     fakeram7_64x256  1     32 lines, rows 2i and 2i+1 for WBB entry i,
data                                  written by evictions, read by snoops on row 3
Staging        fakeram7_64x256  1     32 slots, rows 2s and 2s+1, written by pulled
                                      lines, read towards D2H Data
============== ================ ===== ==================================================

The macros are single port, so each does one access per cycle. A line taken
from the write-back macro is read into the D2H Data output, and three such
lines can wait in a queue behind the line moving into the output, whichever
kind that line is; a row 3 decision that finds three waiting replays. A
pulled beat goes from the input stage to the output when the output has room
and no older line or macro read is ahead of it, and to its staging slot
otherwise. On both data macros reads win over
writes, and a one-beat skid register holds a data return beat that loses, so
a stream of dirty snoops keeps D2H Data busy at one chunk per cycle. The staging slot
table offers the lowest free slot and holds it until chunk 1 of its line has
left.

The macro output holds the last row read until the next read, and serves as
the read stage register, so a write to the same macro while a read waits for
room in the D2H Data output must leave the output unchanged. The testbench's models
of both data macros behave so. The kit's abstract and Liberty say nothing about
the output on a write, so this is a requirement on the memories that we cannot
check against the kit.

From release 1.1 on, an eviction beat that waits in the skid register holds
``wbb_ready`` low up to the cycle after it has been written, so that its
report cannot reach a later allocation of its WBB entry (interface,
Handshakes). From release 1.2 the hold starts in the cycle after the beat's
handshake and covers the input stage too.

Data return stage
-----------------

At release 1.0 the data return pins went straight to the write data of both
64x256 macros, to the skid register and to the D2H Data register. The port
arrives at 0 ps of minimum input delay from the mean register clock, and the
macros ask for 50 ps of hold, so hold repair put two or three buffers on each
of the 512 write data pins and one or two on each register input that the port
reached. The project's hold class script (run trial-1.2) counts 3,036 of the
4,812 hold buffers of the release database on paths from ``cdat_`` or from the
skid and D2H Data registers, and 289 more on other paths into the memories.
``cdat_beat`` also fanned out into the dirty data registers, the block's
worst setup path (+8.5 ps at SS), and
``d2h_dat_ready`` reached ``ce``, ``we``, ``addr`` and the write data select
of both data macros, so they could not be clocked ahead of the registers.
Release 1.2 changes the RTL for these reasons after the freeze.

The data return now has three parts:

- The input stage registers every beat (valid, kind, index, beat and 256
  data bits) at the pins, so no port path ends at a memory pin.
  ``cdat_ready`` stays a register, high while the skid register is empty,
  and a stage beat can always move to an empty skid register, so the stage
  never blocks a beat that is taken.
- The skid register holds a beat that loses its memory, as before, and takes
  it only from the stage and only while empty.
- The D2H Data output has two entries and counts its room, and the read in
  flight, from registers alone, so ``d2h_dat_ready`` reaches only the
  entries' load enables and the slot table. The macro output remains the
  third place, which keeps one chunk a cycle with a three-cycle loop from a
  transfer to the next read's data.
- A pulled beat of the line being sent is kept out of the staging memory
  while at most two of the three places are taken, so that the line does not
  pay a staging write and read (design review G-1), and the next line reads
  its chunk 0 in the cycle in which the line ahead leaves from the stage or
  the skid register (T-1).

The placer puts the input stage and the skid register in the band over the
data macros and at the top of their channels, near the ``cdat_`` pins, and the
output entries in the band below the ``d2h_dat_`` pins (run trial-1.2). The
channels keep their soft blockage. The stage adds one cycle to a pulled line on its way to
D2H Data and none to a write-back line. The snoop rate (one a cycle), the
D2H Data rate (two cycles a line) and the clean-response latency (4 cycles,
at most 6) do not change.

The eviction hold of ``wbb_ready`` is formed from three terms of the cycle
before: an eviction beat handshaken at the pins, one in the stage and one in
the skid register. The first covers the cycle after the handshake, in which
release 1.1 relied on a row 3 pin refusing a new request (design review F-2).

Clock schedule
~~~~~~~~~~~~~~

The input stage and the skid register (530 registers) hang on one early tap
and the two output entries (552) on another. The data macros and the tag
macros each have a clock buffer of their own on a tap chosen the same way. A
tree segment is about 19 ps at FF and 35 ps at SS, and an advance made by
leaving segments out grows two to two and a half times from FF to SS, more
than the tree's own latency (1.95 times), because part of the tap's path is
wire. Each tap is therefore held to two figures: an advance at FF, where hold
is decided, and a limit at SS, where the port register window (59 ps of the
mean at every corner) or the setup into the macro pins binds.

The schedule as built (commit 6f2500c, routed, on sign-off's parasitics,
against the mean of all registers):

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 12 24

   * - Clock pins
     - Tap
     - FF (ps)
     - SS (ps)
     - Held to
   * - input stage and skid register
     - root net and feed
     - 18.9 ahead
     - 46.2 ahead
     - 25 ps at FF at most, 52 ps at SS over the other registers at most
   * - output entries
     - root net, feed, three delay buffers
     - 7.3 ahead
     - 19.6 ahead
     - 9 ps at FF, 25 ps at SS at most
   * - write-back macro
     - root net and feed
     - 44.7 ahead
     - 98.0 ahead
     - 45 ps at FF, setup into the macro at SS at least 20 ps
   * - staging macro
     - root net and feed
     - 37.5 ahead
     - 86.5 ahead
     - as the write-back macro; the root is as far as the walk goes
   * - tag macros
     - nets above their nearest leaves, up to four delay buffers
     - 3.1 behind to 20.3 ahead
     - 5.5 to 48.2 ahead
     - 19 ps at FF, setup into the macro at SS at least 20 ps

SS figures here are the layout's, with the slow corner's aging on cell
delays. Sign-off reads the clock arrivals without it, about 8% less, and
measured 43.2 ps of port skew at SS (run signoff-1.2).

The taps are found by a walk. Each early group gets a sub-tree of its own,
built by the tree builder under one root buffer at the group's centre, so
the main tree sees one load more. The walk starts at the net above the
nearest leaf of the main tree and climbs towards the root until the advance
at FF reaches its target or the advance at SS reaches its limit. Where the
tap's driver stands more than 60 um from the buffer that it feeds, a row of
BUFx12f repeaters, one for each 60 um, carries the clock from beside the
driver, so that no tree net carries a long branch. Delay buffers (BUFx4f)
beside the fed buffer then bring both figures inside their bounds. The walk
stops at the root of the built tree. Every tap slows the nets that it hangs
on, so the taps are chosen again once all of them load the tree, the groups
last. The port budget reference is the register nearest the mean arrival at
every corner.

The stage takes the largest advance that the walk offers inside the window:
the root net itself, 16 ps ahead at FF and 41 ps at SS at the tree, with no
net between it and the stage's leaves giving more than 15 ps at FF. The
``cdat_`` pins would need about 21 ps at FF to meet the repair's margin
without a hold buffer, and take 142 hold cells, each on one data pin of the
stage. The output entries stay close to the mean, so that the ``d2h_dat_``
outputs, which leave with 0 ps of minimum delay, need no padding at SS, and
the hop from the stage to the entries loses 12 ps of hold at FF, which the mux
between them covers.

An earlier form of the taps, run trial-1.2's, aimed at FF alone and hung the
group roots and the memory clock buffers on the root net over 113 to 154 um
of wire. Routed, those wires read 80 to 85 ps of clock slew (limit 60 ps), the
stage was 62.0 ps ahead of the mean at SS and the sign-off clocks check
failed on 243 of 3,230 port registers (run layout-1.2).

Paths of the schedule, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Setup (SS)
     - Hold (FF)
   * - ``cdat_`` pins to the stage
     - 476 ps budget less the group's advance, for wire and a buffer
     - 19 ps of advance and one hold cell on 142 data pins, as above
   * - stage and skid register to the data macro pins
     - one period less a segment, 35 ps of uncertainty, about 65 ps of
       clock to output and 60 ps of macro setup (55 ps derated): about
       980 ps for a mux and 40 um of wire
     - launch one segment after the capture, against 55 ps of derated
       macro hold and 10 ps of uncertainty: clock to output and the mux
       (about 40 ps) cover it
   * - data macro output to the output entries
     - one period plus a segment, for the macro's read and a mux
     - ample, from the macro's read
   * - stage to skid register and output entries
     - one period, for a mux
     - same tap for the skid register; the entries 12 ps behind, which the
       mux covers
   * - output entries to ``d2h_dat_`` pins
     - 606 ps budget plus the advance
     - bounds the advance at SS, as above
   * - ``d2h_dat_ready`` to the entries' load enables
     - 646 ps budget less the advance, for a buffer tree to 552 enables
     - 0 ps input against an early clock
   * - ``cdat_valid`` and ``cdat_kind`` to the ``wbb_ready`` register
     - 476 ps budget, for two gates and about 100 um of wire
     - mean clock, so the repair margin of port paths applies

Hold repair
~~~~~~~~~~~

Hold is repaired three times: after the tree on placement wires, not on
global routes, and on the routed wires. The release keeps release 1.0's hold
figures, at least +5.9 ps at FF and +8.7 ps at SS in both modes, as sign-off
reads them.

The routed round sets the margin. On the routed trial database, each end's
hold slack on the layout's extraction was compared with the same end on
sign-off's parasitics (``scripts/hold_spread.tcl``). Sign-off read at most
2.5 ps less at FF (one end in 20 read 1.2 ps less or more) and at most
1.5 ps less at SS. The routed round therefore pads every end under 8.5 ps
(5.9 + 2.5), and the slow corner asks 2 ps more (8.7 + 1.5, rounded up). The
round touches only the ends under the margin. Without that restriction the
router padded 954 buffers for 64 failing ends (run layout-1.2).

The tree round pads to 5 ps. Routing moves hold up, so after it only 53 ends
were under 9 ps at FF. Global routes get no hold repair. On one database,
with and without it, sign-off read the same hold at FF (+10.9 ps) and
+24.4 against +25.5 ps at SS, and the round cost 282 buffers (2,598 against
2,316). The router's estimate on global routes pads ends that meet hold once
routed.

The hold cell is the cell with the most delay per area at FF whose output
stays under the 100 ps transition limit at SS on its load
(``scripts/hold_cell_table.py``, 10 ps input slew, 1.44 fF at FF):

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Cell
     - Area (um2)
     - FF delay (ps)
     - ps per um2
     - SS output, 1.44 fF
     - SS output, 5.76 fF
   * - BUFx2_ASAP7_75t_L
     - 0.073
     - 12.4
     - 170
     - 13.9
     - 37.8
   * - HB1xp67_ASAP7_75t_L
     - 0.058
     - 15.3
     - 262
     - 30.2
     - 103.7
   * - HB2xp67_ASAP7_75t_L
     - 0.073
     - 22.0
     - 302
     - 33.1
     - 105.5
   * - HB3xp67_ASAP7_75t_L
     - 0.088
     - 29.5
     - 337
     - 36.6
     - 108.2
   * - HB4xp67_ASAP7_75t_L
     - 0.102
     - 37.8
     - 370
     - 40.1
     - 111.5

The HB cells give twice BUFx2's delay per area, but pass 100 ps at SS
beyond about 5 fF. The don't-use list keeps barring them (``*xp*``) and the
flow frees them for each hold repair alone. After each round, a hold cell that
drives anything but one register data or scan input, or another hold or delay
buffer, becomes a BUFx2 and its ends are repaired again, so that no HB cell
drives a memory pin or a wire to several loads (design review DR-19).
``make checks`` holds the final database to that rule, and bounds the hold
buffers by class: at most 600 on the data return and SRAM inputs together,
at most 2,200 in all.

Clocks
------

========== ================================= ========= ================= ================
Clock      Frequency                         Period    Setup uncertainty Hold uncertainty
========== ================================= ========= ================= ================
core_clk   850 MHz                           1.176 ns  35 ps             10 ps
core_clk   900 MHz, the faster grade         1.111 ns  35 ps             10 ps
fab_clk    400 MHz, asynchronous to core_clk 2.500 ns  75 ps             10 ps
========== ================================= ========= ================= ================

Release 1.4 signs one database off at both core clock grades. The SDC takes
the core period from ``CORE_PERIOD_PS``, which each grade's sign-off modes
set, and the crossing and reset bounds of one period follow it. Synthesis and
layout build at 1,111 ps, so that the block meets the 850 MHz grade with
65 ps more on every path. The port budgets stay in picoseconds, so every
register-to-port path loses the same 65 ps at 900 MHz, and the port register
window is 55.6 ps there.

The two domains meet only in the register handshake and in the core "up"
status, which is high while the core is out of reset (the mirror clear does
not lower it). The request, acknowledge and status bits cross through
two-flop synchronizers (``srg_sync``). These have no reset, so they keep
sampling through a reset of the receiving side and are true at its release.
The address, write flag and data of a request, and the read data of an
acknowledge, are held stable while the handshake bit is up and are sampled
only after synchronization. The constraints bound every crossing to one core
period with ``set_max_delay -ignore_clock_latency`` and drop its hold check.

At depth 48 there are 136 integrated clock gates:

============================== =====
Gated group                    Gates
============================== =====
queue entries                  16
PRB entries                    48
WBB entries                    32
staging slots                  32
counters                       7
AHB-Lite read data register    1
============================== =====

Each enable is the group's write enable ORed with the synchronized reset, so
gated flops reset too, and the test enable is ``scan_en``.

Resets
------

Both resets are active low. Each is synchronized in its own domain on
assertion and on release by ``srg_reset_sync``: two synchronizer flops and a
registered output, none with reset and all kept off the scan chains. In
``scan_mode`` the pin bypasses the synchronizer through an instantiated
AO22x1 cell. Synthesis built the bypass multiplexer with a consensus term,
which lets the raw pin through while ``scan_mode`` is 0 and defeats the case
analysis of the crossing check, so the cell is fixed in the RTL.

Functional flops use synchronous reset from the synchronizer output, because
ASAP7 has no scan flop with an asynchronous reset. Only data-path registers
have no reset: D2H Data and its UQID, the skid data, the slot UQIDs, the queue
contents, the handshake address and write data and the register read data.
The AHB-Lite address phase capture flops have none by design, so that a phase
accepted during reset is answered with ERROR. Every ready output is its flop
ANDed with the inverted synchronizer output, which is an ordinary clocked
path. Assertion is synchronized too, so the reset never reaches a
synchronous-reset flop, a clock gate or a neighbour's input without a clock
edge.

``core_rst_n`` resets the whole CXL.cache agent: the link layer, the cache and
this block. The cache comes up empty, which matches the mirror after its
clear. ``fab_rst_n`` resets the AHB-Lite slave and the fabric side of the
handshake alone.

============ ================= =================================================
Reset        Minimum length    Reason for the length
============ ================= =================================================
core_rst_n   16 core_clk       3 to 4 cycles through the synchronizer, one for the
             (18.8 ns)         synchronous reset to act, and at least 3 fab_clk
                               cycles (7.5 ns) of core "up" low so that the
                               fabric side sees it, with margin
fab_rst_n    8 fab_clk         3 to 4 cycles through the synchronizer, one for the
             (20 ns)           reset to act, and time for the core side to see
                               the request fall and drop its acknowledge (about
                               4 core cycles)
============ ================= =================================================

A core reset alone clears the queue, the buffer copies, the data path and the
registers, and then the mirror, writing the all-zero word to all 16 macros in
parallel for 256 cycles. The core side of the register handshake is armed only
once it has seen the request low after the reset, so a request left from
before the reset is never carried out.

A fabric reset alone keeps all core state and the register values. The
address phase capture flops keep following the bus, so a phase accepted during
reset, or in the cycles after release while the synchronizer still holds the
slave, is held with ``ahb_hreadyout`` low and answered with ERROR after
release. The handshake restarts from idle and waits for the acknowledge to
fall before it raises a new request. A request already sent when the reset cut
its transfer can still be served by the core, which is why such a transfer may
have been performed although it ends with ERROR.

Modes and scan
--------------

========= ============= =========== ==========================================
Mode      ``scan_mode`` ``scan_en`` Clocks
========= ============= =========== ==========================================
func      0             0           core_clk 1.176 ns, fab_clk 2.500 ns
shift     1             free        both 10 ns (100 MHz), same waveform
========= ============= =========== ==========================================

In ``shift`` the enable has an input delay, so its buffer tree and the change
from shift to capture are timed and held to the transition limit. The layout
repairs in a flow mode that equals ``func``, and adds ``shift`` at both
corners once the clock tree is built, so the enable tree is timed at 10 ns
there and never at the functional clock.

Full scan uses eight chains of near equal length. At depth 48 the 7,533 flops
outside the reset synchronizers give about 940 per chain, and the first
placement at depth 40 stitched 897 to 898 per chain. The chains are stitched
by placement after the first global placement, with ``scan_in[7:0]`` and
``scan_out[7:0]`` on the west edge. The fabric flops form the head of chain 7,
which crosses into the core domain through one lockup latch. The reset
synchronizer flops stay off the chains and are bypassed in ``scan_mode``. The
macros are not on a chain. A shift simulation through every chain checks the
stitching.

Floorplan
---------

The outline is a rectangle of 5:1 at 52% utilization, counting standard
cells, taps and macros over the core area. The floorplan step computes it from
the synthesized netlist, and it is frozen at RTL freeze. At depth 48:

============================================== ==========
Item                                           um2
============================================== ==========
standard cells (synthesis of the current RTL)  4,339
growth of every flop to its scan twin          550
port buffers                                   98
taps                                           134
macros, 16 x 375 (8.93 x 42.0 um) and
2 x 1,556 (33.25 x 46.8 um)                    9,113
total                                          14,234
core at 52%                                    27,369
============================================== ==========

The core is then 370 x 74 um. Placement adds repair buffers, and the
utilization check read 54.3% on the first placement at depth 40, inside its
band of 50% to 56%.

All 18 macros sit in one row along the south edge, unrotated, flush with the
south core edge:

- The tag macros form eight pairs, one per way. Bank 0 is mirrored (MY) and
  bank 1 is at R0, so both sets of pins face a shared 8 um channel. The
  channel holds only pin escape wiring under a hard placement blockage, and
  the way's compare logic sits in the band just above it. The pairs abut from
  the west core edge: 8 x (2 x 8.93 + 8) = 207 um.
- The two data macros (R0) follow to the east, each with a 20 um channel on
  its pin side (2 x 53.25 = 106.5 um). The channels carry a soft blockage,
  because with a partial one the legalizer rejects the taps that the rows in
  the channel need. The staging macro ends flush with the east core edge.
- The row is about 314 um long, so a core down to 320 um still holds it, and
  any extra width goes to the gap before the first data channel.

The band above the macro row is about 27 um high over the data macros and
32 um over the tag macros. It holds the queue, scheduler, conflict buffers and
response unit in the middle, the control unit at the west end and the D2H Data
register above the data macros. Signals cross the macro row on M5 to M7,
which the macros leave free (their obstructions are M1 to M4).

Pins follow the data flow:

========================================== ====== ==============================
Interface                                  Edge   Place
========================================== ====== ==============================
``h2d_``, ``d2h_rsp_``                     north  above the queue and response
                                                  unit
``d2h_dat_``                               north  above the data macros
``cdat_``                                  south  in the data macro channels
``upd_``, ``prb_``, ``wbb_``, ``pull_``    south  between the last tag pair and
                                                  the write-back channel
``ahb_``, clocks, resets, ``scan_``        west   above the macro row
========================================== ====== ==============================

The cache pins first sat under the tag macros, and the decision-cycle compare
from ``upd_data`` then missed by up to 19 ps at placement. On the free stretch
beside the tag pairs they lie directly below the queue and the buffer copies,
and that path keeps more than 80 ps (run place-pins).

The north edge holds 385 pins and the south edge 468, most of them the two
256-bit buses, which fit at two tracks per pin on M5 and M7 within their
channels. Signals route on M2 to M7 and supply on M8 and M9.

Spare cells
-----------

From release 1.5 the base layers carry spare cells, so that a later change to
the function can be made in the metal and via layers alone. A spare cluster
holds:

- an ``ICGx1`` on its clock's tree, with its enable tied low and its test
  enable on ``scan_en``, so that its two flops shift in scan mode and hold in
  functional mode;
- two ``SDFHx1`` behind that gate, with D tied low, in the scan chains;
- two ``NAND2xp5``, two ``NOR2x1``, two ``INVx1``, one ``AOI22x1``, one
  ``OAI22x1``, one ``XOR2xp5`` and two ``BUFx2``;
- one ``TIELOx1`` that holds every spare input.

That is 15 cells in 7.344 um of one row (1.983 um2). Spare outputs stay open,
apart from the flops' scan path. A change lifts a spare input off its tie net
and connects it in metal.

Every register must have a spare flop of its own clock within 25 um
(Manhattan, between cell centres), and every spare gate must drive that
distance and one more input within the 100 ps transition limit at SS. A
region W wide and H high with clusters in r rows and c columns leaves a
register at most W/2c across and H/2r up or down from a cluster. We keep
1.5 um for where the flops sit in their cluster and where a cluster steps
round a tap, so the columns are the fewest with W/2c + H/2r within 23.5 um:

================================= =============== ==== ======= ========
Region                            W x H (um)      Rows Columns Clusters
================================= =============== ==== ======= ========
band above the macro row          369.7 x 30.9    2    12      24
stretch beside the tag pairs      55.8 x 43.1     2    3       6
write-back data channel           20.0 x 46.8     2    1       2
staging data channel              20.0 x 46.8     2    1       2
west end, ``fab_clk``             beside the AHB  2    1       2
                                  pins
total                                                          36
================================= =============== ==== ======= ========

The stretch takes six clusters rather than four, because two columns leave
14.0 + 10.8 um there, over the 23.5 um. The 36 clusters hold 540 cells and
71.4 um2, 0.26 points of the core. They are placed before global placement,
in the free stretch of the rows within three rows of each grid point, and
fixed. The gates and tie cells and their tie nets are kept from every repair,
and the flops and gates, whose masters are barred from repair, keep theirs.
The flops join the eight chains, which stay balanced.

The spare check measures the reach on the built layout: 22.4 um for
``core_clk`` and 9.8 um for ``fab_clk`` (run signoff-1.5). Into 25 um of wire at
0.173 fF/um and the heaviest spare input (1.163 fF) at SS, NOR2x1, INVx1,
AOI22x1, OAI22x1 and BUFx2 stay within 100 ps. NAND2xp5 (117 ps) and
XOR2xp5 (144 ps) carry only 18.6 and 12.7 um, so a change places them near
their load or repeats their output with a spare ``BUFx2``.

In functional mode the spare gates hold their flops, so the scan inputs behind
the spare flops see no launch there. The SDC bounds those inputs by one core
period from the spare flops' outputs, and shift mode times them with the
flops clocked.

Power grid
----------

Standard-cell rails are M1 and M2 followpins. The grid is M9 (vertical)
straps, 1.6 um at a 7.2 um pitch, with via stacks from M9 down to the M2
rails and to the macros' M4 supply pins. Over the logic band each rail
carries an M8 strap of its own net, 0.22 um wide, which holds only that
net's stack pads and joins the M9 straps through them, and extra stacks a
quarter pitch east of each M9 strap shorten the longest run of rail between
stacks from 7.2 to 5.4 um. Signals own M2 to M7 apart from those stacks, and
M1 holds the cell pins. The M9 straps are the block's supply pins, where the
NIC top connects.

Two earlier forms of the M8 straps failed. Wide straps over the cell rows
crossed the other net's stacks at every M9 strap, and the grid generator left
the rows between them unconnected. Straps over the macro row ran parallel to
the macros' M4 pins, most vias between them were dropped, and the drop into
the macros rose from 0.24% to 3.27% (run place-pins). The straps on every
rail halved the drop at the cells (run pdn-m8). The block's worst drop stays
in the tag macros.

The specification's limit is 2% static IR drop on each rail. The NIC grid's
own drop adds to ours, so we size the grid for 1.5% inside the block and leave
0.5% to the NIC top. The load is 16 x 1.5 mW + 2 x 3 mW = 30 mW in the macros
plus about 25 mW in standard cells, so about 80 mA at 0.7 V. Sign-off's
power from the workload run's activity came to 81.4 mW at the typical corner,
73.6 mW of it in the macros as their Liberty and the specification's figures
state it, and the static drop to 0.57% (run signoff-third). The 10.5 mV budget is split
into about 2 mV in the rails, 2 mV in the via stacks and 6 mV in the M9
straps, with margin left. The M9 straps are 1.6 um wide at a 7.2 um pitch. A
rail fed from both ends by stacks 7.2 um apart, with M1 and M2 in parallel
(about 28 ohm per um), drops about 0.2 mV, so the straps set the figure.

Clock tree
----------

``core_clk`` enters on the west edge and runs on a buffered M6 spine to a root
near the middle of the strip, so the spine is common to every path and
on-chip variation counts only below it. Every clock net above the leaf level
(spine, trunk and branch nets between clock buffers and clock gates) is
routed on M6 and M7 only, with M6 along the strip and M7 branches down into
the band and the data channels. Leaf nets, which reach register and macro
clock pins, use the lower layers. The flow assigns the layer range to each
non-leaf net after the tree is built, and a report lists every non-leaf clock
net with its wire on each layer. Any wire of such a net off M6 and M7 that
is neither a via nor pin access is an exception, however short, and the
report fails on one. ``fab_clk`` gets its own small tree at the
west end under the same rule.

Registers on port paths must stay within 5% of the period of the mean clock
arrival (59 ps for ``core_clk``). Clock transition is held to 60 ps.

Timing budget
-------------

The slow corner is SS, 0.63 V, 100 C, with late derates of 1.092 on cells
(5% OCV times 4% aging) and 1.05 on nets, and 0.95 early on both. The macros
take a further 10%. Each picosecond of clock delay below the common spine
then costs 1.092 - 0.95 = 0.142 ps. With the root in the middle, the longest
unshared clock path is about 140 ps, about 20 ps of pessimism. In the built
tree the worst setup path shares the spine and three tree levels (195 ps of
327 ps), and its unshared launch and capture delays are 132 and 105 ps (run
signoff-first).

A core register to register path has:

================================ =========
Item                             ps
================================ =========
period                           1,176
setup uncertainty                -35
clock OCV below the spine        -20
clock to Q (derated)             -65
setup                            -25
logic and wire                   1,031
================================ =========

Per stage, at the slow corner, as estimated before placement:

.. list-table::
   :header-rows: 1
   :widths: 8 56 18 18

   * - Stage
     - Path
     - Estimate (ps)
     - Budget (ps)
   * - A
     - ``h2d_req_data`` pin, buffer tree to 16 entries, entry write enable
     - 150
     - 646 (port)
   * - I
     - age select over 16 entries, 16-to-1 row address, drive to the 8
       macros of a bank over up to 150 um, macro setup 55
     - 450
     - 1,061
   * - R
     - macro clock to output 249 (218 typical), wire to the band, 31-bit
       compare, 34-bit parity, register
     - 430
     - 1,086
   * - R
     - snoop address copy to 16 entries: short buffer tree under 100 ps
       transition, about 60 um of wire, 40-bit compare, register
     - 300
     - 1,031
   * - D
     - 80 hit bits, 32-to-1 WBB attribute select, table, slot, replay check,
       fan-out to the response, pull and mirror write registers
     - 450
     - 1,031
   * - O
     - bank arbitration, write data and address to 8 macros, macro setup
     - 300
     - 1,061

Synthesis estimates 11 ps of slack at depth 48 in run ``synth-first`` and
4 ps for the current RTL at depth 48, with buffer trees and the clock tree
counted. The broadcast is the path at risk. It is short in logic but needs
buffer trees under the 100 ps transition limit, and its wires compete with the
M6 and M7 clock trunks in the north-south direction. The PRB and WBB entries
must be placed within about 60 um of their snoop address copy. Placed timing
at the slow corner, with scan flops, clock gates, OCV and uncertainty in, had
to be no worse than -59 ps (5% of the period) before the first full run. It
read +78.0 ps (run place-pins), and the routed block signs off with +36.2 ps,
on the path from ``cdat_beat`` into the D2H Data register (run signoff-third).
No broadcast path is among the worst.

Port budgets count from the mean clock arrival at the registers, so insertion
delay is not in them. After the outside delay, the uncertainty and 25 ps of
setup (inputs) or 65 ps of clock to output (outputs):

=============================================== ======= ======== ==========
Interface                                       Outside Inside   Direction
=============================================== ======= ======== ==========
``h2d_`` inputs, ``d2h_`` readies               470     646      in
``h2d_req_ready``, ``d2h_`` outputs             470     606      out
``upd_``, ``prb_``, ``wbb_`` inputs, pull_ready 590     526      in
``cdat_`` inputs                                640     476      in
readies to the cache, ``pull_`` outputs         590     486      out
``ahb_`` inputs                                 1,375   1,025    in
``ahb_`` outputs                                1,250   1,110    out
=============================================== ======= ======== ==========

Every port is driven by a BUFx4 (LVT) and loaded with 5 fF, and every port
goes to or comes from a register (the readies through one AND gate), so these
budgets hold wire and one or two buffers each. The crossing bound is one core
period.

Hold is checked at SS and FF with 10 ps uncertainty. The fast corner has no
aging. OpenSTA cannot limit a derate to setup checks, so the slow-corner hold
check also carries the aging on its capture clock, which costs about 8 ps at
200 ps of unshared clock. We accept that pessimism.

SLVT is held to 32% of the cells, LVT is free. Synthesis of the current RTL
uses 2.4% SLVT, and the first placement 5.6%. Transition limits are 100 ps on
data and 60 ps on clock nets at every corner.

Size and PRB depth
------------------

Run ``synth-first`` synthesized the block at three depths:

=========== ======== ======================
PRB_DEPTH   Cells    Slack estimate (ps)
=========== ======== ======================
32          24,807   9
40          25,903   14
48          27,082   11
=========== ======== ======================

Each PRB entry costs about 142 cells: 40 address flops, valid and phase bits,
a 40-bit comparator, its registered hit bit, its share of the hit and event
logic, and its clock gate. The synthesis of the current RTL at depth 48 gives
27,240 cells, 7,539 flops and 136 clock gates in 4,339 um2.

The first placement, at depth 40 and before the clock tree, held 34,705 cells
(1.34 times the synthesized count, the rest mostly repair and port buffers),
1,837 taps and 18 macros, 36,560 instances in all. Every depth lands well
below the 48,000 instances of the requirements, so we set ``PRB_DEPTH`` to 48,
the nearest. At depth 48 the placement held 37,654 instances before the
clock tree (run place-pins). The tree adds about 700 buffers. Hold repair
added about 7,000 more while the scan chains joined flops on different clock
leaves (run signoff-second, 45,446 placed cells). With the chains stitched
again by clock leaf after the tree (run scan-restitch), the routed block
holds 42,364 placed cells with taps, 4,812 of them hold buffers, and 18
macros (run signoff-fourth). We take that as the corrected size, against the
48,000 of the requirements' estimate.

No logic is added to reach a size. If the broadcast at depth 48 misses the
59 ps placement margin, we step back to the largest depth that meets it. The
PRB index stays 6 bits at every depth, and the snoop rate does not depend on
the depth.

RTL freeze
----------

The RTL is frozen at commit 921fd62, whose RTL files have not changed since
they were added. The sign-off runs that followed found faults only in the
layout scripts. The outline is frozen with it:

=================== ==========================================
Item                Figure
=================== ==========================================
Die                 374.004 x 78.300 um, 29,284.5 um2
Core                369.684 x 73.980 um, 27,349.2 um2, 5.00:1
Core offset         2.16 um on every side
Utilization         52.0% floorplan, 54.4% placed, 57.5% routed
=================== ==========================================

From here on, a change to the RTL needs a reason from a report, a review or
a failing test, named in its commit. Release 1.1 changed it by an ECO for the skid
register race (design review ECO-1). Release 1.2 changes it for the hold
buffer classes and the worst setup paths of run signoff-fifth (Data return
stage), with the outline kept. Its netlist is 2.3% larger, and sized at 52%
the floorplan step drew a die of 378.486 x 79.110 um, which the first
sign-off run of release 1.2 failed on the outline goal and the abstract
(run layout-1.2). The flow therefore takes the core size from the settings
(``core_size``) and every signal pin, shape for shape, from the released
abstract, so the release 1.2 floorplan is 53.2% full and the placed core
55.8%, above the 3-point band around 52% that the floorplan check applies to
the detailed placement DEF. The floorplan check holds both the frozen core
size and that band.

Release 1.3 keeps the RTL and recovers area in the layout alone (run
area-1.3). The placed bound of 55.0% is 219 um2 under release 1.2's placed
cells. We get 68 um2 of it, and the routed goal of 6,148 um2, as follows:

- The flow mode holds ``scan_en`` at 0, as ``func`` does. The layout times
  the scan_en tree in its shift scenes once the tree is built.
- Global placement keeps none of its repairs, and scan_en gets a clustered
  tree of its own before electrical repair (settings, Placement).
- Area is given back only on paths with time in hand: above 30 ps at
  placement, the routed round's 25 ps aim and 5 ps for the tree, and above
  35 ps in the routed round, its aim and 10 ps for legalization and the
  nets routed again. The aims themselves stay the goal of +20 ps plus the
  5 ps measured between the layout and sign-off on release 1.2.

The placed core is 55.52%, 0.52 points over the bound. Placement's timing
repair of the lookup path (318 um2) and its electrical repair under the
100 ps limit at SS (363 um2) take what is left, and moving them past
placement added more area after the tree in every trial.

Release 1.4 keeps release 1.3's RTL and closes it at 900 MHz in the layout.
The trial at 1,111 ps (run trial-900) met setup with +26.4 ps, because the
repair steps aim at the period that they are given, so none of the RTL
remedies for the cache-side decisions, the reset-gated readies and the clock
gate enables was needed. It did pad the staging memory's 256 write data pins
with 495 hold cells: the memory's tap gave up its advance to a setup floor
judged before the repair after the tree. That floor is now -25 ps at the
tree, which the repair raises to about +24 ps, and hold repair ends with no
hold cell on a heavy load (run closure-900). The placed core is 55.57%.

Release 1.5 keeps release 1.4's RTL, constraints, outline, pins, grid and
LEF, and adds the spare clusters (Spare cells above). The layout's timer now
reads output budgets with a reference pin as sign-off reads them, against the
late clock arrival at that pin for setup and the early one for hold, where it
took the early arrival with reconvergence credit and read the outputs 20 to
39 ps short (run outputs-1.5). The outputs keep more than 100 ps at 900 MHz
either way, so that gives back only 7.9 um2 after the tree, and none at
placement, where the clocks are still ideal. The placed core is 55.81%, with
the clusters' 0.26 points.

Release 1.5.1
-------------

Release 1.5 is not signed off. Sign-off's equivalence left the next state of
29 spare flops undecided at both grades (runs signoff-1.5 and release-1.5),
and the pending row put the fault on the command. The fault was in our
configuration. The command compares the final netlist with ``files.synth``
register by register, and where a back-end step changes the registers,
``files.synth`` must be the netlist after that step. We named the
synthesized netlist, which lacks the 72 spare flops that the spare stage
adds, so the final netlist held 72 registers with no counterpart in the
reference.

A stage now reads the spare stage's database and writes the netlist as it
stands there, before global placement: the synthesized cells with their scan
twins and the 36 clusters, under the names that the layout keeps. Both
configurations name it as ``files.synth``. The stage writes no database, so
nothing in the layout moves, and the routed DEF, GDS, netlist and LEF stay
release 1.5's. ``rtl`` still compares the final netlist with the RTL, and our
own proof of the routed netlist still runs. The pending row on equivalence
is removed.

Three more changes come with the release, and none of them moves the
layout:

- Sign-off's timer holds an unused spare gate's output at 0 in shift mode, so
  it leaves the hops into and out of the spare flops untimed (run
  spares-1.5). ``check-scan-hops`` in ``make checks`` stands in for it. It
  holds every shift hop of the routed database to the hold goals, +5.9 ps at
  FF and +8.7 ps at SS, on the layout's extraction and on sign-off's
  parasitics, and names the spare hops. Its bad inputs, a bound of 10 ps at
  FF and a written spare hop of +8.2 ps at SS, must fail on the spare hops.
- The SDC's one-period bound on spare flop outputs in the functional modes
  picks each spare flop by its clock gate's enable. A flop whose gate enable
  is on its cluster's tie net is bounded, and a flop whose gate a change has
  enabled is timed as an ordinary register. The base keeps all 72 flops
  under the bound, and one SDC serves release 1.5.1 and the changes built
  on it.
- The hand-off spare list gives the wire that each master drives within the
  transition limit (integration notes, Release 1.5.1), and the rehearsal's
  record says that its comparison made outside the project cannot be
  reproduced and stands for nothing.

Release 1.6
-----------

Release 1.6 adds EARLY_READ_DIS, CTRL[31] (interface, Registers), which turns
off the early read of the next line in the dirty data unit. It is a
metal-only change on release 1.5.1's routed database, made from its spare
cells. With the bit clear the block is release 1.5.1's, cycle for cycle.

Function
~~~~~~~~

The patched RTL gives the bit the register form of CTRL[2:0]. It loads on a
CTRL write from the fabric's write data, through the same qualified
crossing, and the core reset clears it synchronously, because a spare scan
flop has no reset pin. The dirty data unit's term becomes
``early_read && !early_read_dis``, and nothing else changes.

The RTL and testbench changes are patches in ``eco/``, which make applies to
copies in the build. ``rtl/`` and ``tb/`` stay release 1.5.1's, so the base
rebuilds from the same commit, and ``tb/`` stays equal to the locked
testbench. One locked case changes. The ahb run writes 0xFFFF_FFF8 to CTRL
and expects it to read 0 ("CTRL unused bits"), which fails now that bit 31
is defined, and would leave the early read off for the rest of the run. The
patch expects bit 31 to read back and clears it before the run goes on.
Every other locked run must pass unchanged on the patched RTL.

The patched testbench adds directed cases:

- the bit's reset value and read-back, with the unused bits still 0;
- a streamed line followed by a line from a memory, with the bit set (one
  idle cycle, the data intact) and clear (no idle cycle);
- the named pattern of the interface (a streamed pulled line alternating
  with a write-back line) with the bit set, for its rate;
- the bit set and cleared mid-line, under a stalled link and with both
  output entries full.

The bit-set cases fail on release 1.5.1's RTL. The bench fails, not only
prints, when the dirty rate misses 1,000 with the bit clear or 800 with it
set, and the bit-set rate is also a figure held by a goal. The mutant draw
runs on the patched RTL with the patched bench, and a survivor in the new
code gets a better test.

Layout
~~~~~~

The change follows the rehearsal's form (run rehearsal-1.5), on release
1.5.1's routed database:

- one core spare flop at the west end, beside the register block, holds the
  bit, and its cluster's clock gate is enabled by the CTRL write or the core
  reset;
- the read-back goes through the cluster's OAI22;
- four BUFx2 repeaters carry the bit east;
- a NAND2 in the dirty data unit takes the place of the inverted early read
  factor;
- the write data passes the cluster's second BUFx2 and its XOR before the
  flop's D, for hold in shift mode.

No cell is added, removed, resized or moved, the fill is untouched, and only
the nets whose pins change are routed again. Every net is found by query,
and its driver is checked before use, because a rebuild renames nets. The
used clock gate also clocks its cluster's second flop, which then loads 0 on
every CTRL write and reset, so the whole gate group counts as used. Both of
its flops leave the SDC's one-period bound through the database alone
(Release 1.5.1 above).

Proofs
~~~~~~

============================= ============================================
Proof                         Compares
============================= ============================================
sign-off ``equiv``            the final netlist with release 1.5.1's
                              reference, on which the change's connections
                              are replayed, so that the layout is shown to
                              be the intended netlist
sign-off ``rtl``              the final netlist with the patched RTL
our own proof                 the routed netlist with the patched RTL, with
                              registers free
bit-clear proof               release 1.5.1's RTL with the patched RTL,
                              after both resets and with ``ahb_hwdata[31]``
                              held at 0, so that no write carries bit 31: the
                              two RTLs register by register with CTRL[31] at
                              0, and CTRL[31] held at 0 after both resets when
                              no write carries bit 31 (``make bit-clear-open``,
                              with Yosys and SBY, since the equivalence
                              checker left it undecided in four forms)
gate-level simulation         the patched bench on both netlists, the
                              replayed reference and the routed one
============================= ============================================

The ``equiv`` pairing decides the form of the change, so it is tried on the
change's netlist before the rest is built.

Checks
~~~~~~

- The spare check reads the change's list of used cells. Every listed cell
  must be connected as the change says and every other spare cell as the base
  left it, with the second flop behind the used gate counted as used. The
  reach per clock is measured again on the free spare flops, and a register
  left beyond 25 um is listed with its figure as the base's state after the
  change. A bad input with a used cell missing from the list fails.
- A committed script compares the base GDS with the release's GDS layer by
  layer and lists the mask layers that changed, and the hand-off names them.
  It fails on a GDS with one cell moved.

Sign-off
~~~~~~~~

There are two configurations of the change, one for each grade. Each
includes its grade's locked limits and the shared include, from which
``[files]`` moves into each configuration. Each has ``[frozen]`` with release
1.5.1's routed database, built by the same make, as its start, keeping
``base_layers``, ``pins`` and ``outline``, and runs every check. The goals:

======================================= ===================================
Goal                                    Bound
======================================= ===================================
setup at SS, func                       at least +20 ps at 850 MHz and
                                        +10 ps at 900 MHz
hold at FF, func and shift              at least +5.9 ps
hold at SS, func and shift              at least +8.7 ps
snoop and dirty rates, bit clear        1,000 per 1,000 cycles
dirty rate, named pattern, bit set      800 per 1,000 cycles
``cell_area_um2``                       at most 6,365.614 um2, release
                                        1.5.1's 6,365.613 um2, since
                                        nothing is added
``power_mw``                            at most 83.2 mW at 850 MHz and
                                        88.0 mW at 900 MHz
LEF                                     byte-equal to the released abstract
die area                                unchanged
======================================= ===================================

Verification
------------

The testbench is written from the interface document, independently of the
RTL. It is self-checking against a reference model of the response table, the
buffer copies and the cache, and it has these runs (``+test=NAME``):

=========== ==================================================================
Run         Content
=========== ==================================================================
workload    mixed traffic for activity, the clean window
            (``snoop_rate_permille``) and the dirty window
            (``dirty_rate_permille``)
opcodes     every opcode against every mirror state, the buffer rows and the
            conflicts that fall through to the mirror, reserved opcodes
conflicts   conflicts in time: GO, WBB free and reallocation, E to M,
            allocate with eviction, victim and refill around a data pull and
            release events, each in every cycle around the snoop, then random
            conflicts on a few sets
dirty       dirty data under back pressure, every staging slot busy
ordering    random traffic with slow ports, then the cost of bank conflicts
            and mirror writes
full        a queue full of snoops parked on 48 PRB entries, each entry parked
            on its own, every WBB entry taken and PULLED, every staging slot,
            ignored requests
ahb         registers, errors, idle and back-to-back transfers, and pipelined
            transfers held through this block's and another slave's wait
            states, after an ERROR, and across fabric and core resets
resets      each reset alone in mid-traffic, at minimum length, together,
            from a random start, and in each cycle of a register transfer
parity      injected errors on every way, tag and state bits, PARITY_EN off
random      random traffic over all of the above
=========== ==================================================================

Directed cases run after one of the twelve runs (``+then=NAME``), because a
bench has twelve runs at most. Each starts from a core reset of the block and
of the bench's models, and fails when it did not reach the state that it is
written for. Release 1.1 added the six skid cases and release 1.2 the six
below them. C is the cycle of a beat's handshake on ``cdat_``.

======================= ======================================================
Case                    Content
======================= ======================================================
skid_race               beat 1 of an eviction waits in the skid register
                        behind eight row 3 lines while the cache frees and
                        allocates its entry again for a dirty line that is
                        then snooped (after dirty)
skid_clean              as skid_race, with a clean allocate and free of the
                        entry in between (after dirty)
skid_direct             a beat written from the stage in C+1 and the free
                        offered from C+1, which must be taken in C+3 (after
                        conflicts)
skid_longest            31 taken entries read back to back behind a waiting
                        beat, the longest hold (after full)
skid_reset              a core reset while a beat waits, then the entry
                        allocated again and snooped (after resets, seed 1)
skid_pulled             pulled beats that wait while their staging slots are
                        named again (after parity)
hold_first              beat 1 loses to a line read in the stage and enters
                        the skid register in C+2, the free is offered in C+1,
                        and the entry is allocated again for a dirty line that
                        is snooped across its beats (after opcodes)
hold_stage              both beats back to back during line reads, so beat 1
                        waits in the stage behind beat 0, and a one or two
                        cycle stall of D2H Data that lets beat 1 go on to the
                        skid register, with the same free, allocate and snoop
                        (after ordering)
stage_reset             a core reset with beat 0 in the skid register, beat 1
                        in the stage and four staging slots busy, then the
                        same entry and slots in use again (after random,
                        seed 5)
d2h_stall               write-back and pulled lines held behind a stalled
                        link, openings of one cycle, the release, and a stop
                        of the link with a pulled beat of a later line in the
                        skid register (after random, seed 6)
hold_handshake          the free posted with beat 1 and taken in C, the
                        allocate of a new dirty line offered from C+1, its
                        beats and a row 3 snoop with the data checked, in
                        eight rounds with beat 1 written at once and four in
                        which it loses to line reads (after opcodes)
pulled_behind_writeback one to five write-back lines and then two pulled lines
                        with ``d2h_dat_ready`` high, the pulled beats offered
                        one to four cycles after the pull and beat 1 one or
                        two cycles after beat 0, so that in some rounds beat
                        0 reaches the stage while the last write-back chunk
                        waits at the memory output (after resets, seed 2)
======================= ======================================================

The input stage of release 1.2 moves every beat one cycle later, so the
bench's view of the skid register and of the eviction hold follows the
interface document's new timing. Every rule that the release 1.1 bench
checked is kept, in its new form where the stage changes it, and seven rules
are checked for the first time. The bench measures the eviction hold from
its own view of the stage and the skid register, so a beat that may have
left the stage unseen, behind a skid beat for the other memory, holds only
C+1 and C+2.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Rule
     - Release 1.1
     - Release 1.2
   * - Skid register seen from ``cdat_ready``
     - A beat waits in the skid register when ``cdat_ready`` is low in C+1.
     - A beat is in the stage in C+1. It enters the skid register in C+2 when
       ``cdat_ready`` is high in C+1 and low in C+2, and waits in the stage
       when ``cdat_ready`` is low in C+1. A fall of ``cdat_ready`` without a
       beat in the stage fails.
   * - Eviction hold of ``wbb_ready``
     - No WBB transfer from C+2 to the first cycle after C with
       ``cdat_ready`` high, for a beat in the skid register.
     - No WBB transfer in C+1 and C+2. For a beat in the skid register the
       hold lasts to the first cycle after C+2 with ``cdat_ready`` high, and
       for a beat that waits in the stage behind another eviction beat to the
       cycle after its own write.
   * - Free after a beat written at once
     - A free offered in C+1 can be taken in C+1 (counted only).
     - A free offered with beat 1 is taken in C when nothing else holds
       ``wbb_ready``, and an allocate offered from C+1 is then taken in C+3.
       A free offered from C+1 is taken in C+3.
   * - Longest hold
     - ``cdat_ready`` low for 62 cycles at most.
     - The hold ends by C+64, because the hold admits no new line and 62
       reads at most can go ahead of the beat.
   * - First cycle after the clear
     - ``wbb_ready`` and ``cdat_ready`` rise together and take a transfer
       offered through the clear.
     - Unchanged.
   * - Core reset
     - Readies and valids low within five cycles, readies up 256 to 264
       cycles after release, a beat in the skid register lost.
     - Unchanged, and beats in the stage and both output entries are lost
       too, so no old chunk or beat shows after the clear.
   * - Handshakes, readies, responses and pulls
     - Payloads held until taken, readies as the interface document gives
       them, the response table, the pull and response order, the clean
       latency, repair pulls and staging slots.
     - Unchanged.
   * - D2H Data chunks
     - Chunk 0 and chunk 1 back to back, with the line's data.
     - Unchanged.
   * - Pulled chunk timing
     - Not checked.
     - A chunk is valid in C+2 at the earliest.
   * - D2H Data line order
     - Not checked.
     - First come first served. A pulled line counts from C+1 of its beat 0,
       a write-back line from its decision (known at the ports to within a
       window), and the pulled line goes first in a tie.
   * - Output entries
     - Not checked.
     - After a long stall a transfer is followed at once by the next chunk,
       and the release sends a chunk every cycle while lines wait
       (d2h_stall).
   * - D2H Data idle cycles
     - Not checked.
     - With ``d2h_dat_ready`` high, D2H Data is idle only while the next
       chunk in line order is not yet in the block. A pulled chunk is in the
       block from C+2 of its beat, and chunk 1 of a write-back line from the
       cycle after chunk 0. A cycle in which a write-back line may be next is
       not judged (every run).
   * - Skid register while D2H Data stops
     - Not checked.
     - A pulled beat of a line at least four chunks back leaves the skid
       register within eight cycles of a stop, because at most three chunks
       are read without a transfer (d2h_stall). A beat of the line being
       sent may stay through a stop while the memory output is free, as the
       interface allows: skid_pulled saw one stay 17 cycles on the RTL
       before the early read of commit 0aef8f5.
   * - Pulled line behind a write-back line
     - Not checked.
     - With ``d2h_dat_ready`` high, a pulled line whose beat 0 is taken two
       cycles before the write-back line's chunk 1 leaves follows it with no
       idle cycle, each chunk counting from two cycles after its beat
       (pulled_behind_writeback).
   * - Pulled beat ahead of its line
     - Not checked.
     - A beat of a pulled line with only write-back lines ahead of it enters
       the skid register no earlier than the cycle before the last of their
       chunks leaves. No staging read can take its memory before then, and
       only the line being sent keeps its beats (pulled_behind_writeback).
   * - WBB allocate only while free
     - The bench's cache model is held to it.
     - Unchanged.
   * - WBB free of a dirty entry
     - The bench's cache model posts it in a cycle after beat 1's
       handshake.
     - In about half of its dirty write-backs the cache model sends the GO
       first, leaves zero to four idle cycles between the beats and posts
       the free with beat 1. The bench fails a free offered before beat 1
       is taken.

Every run fails on a WBB transfer inside the hold, and
``+evict_hold_check=0`` only reports it. In the same way every run fails on
an idle D2H Data cycle with the next chunk in the block, and
``+dat_idle_check=0`` only reports it. Two copies of the RTL with a wrong
hold show what the cases reach (``tests/cases/hold_skid_only.patch`` forms the
hold from the skid register alone, ``tests/cases/hold_late.patch`` from the
stage and the skid register without the handshake):

======================= ============================== ==============================
Case                    skid register alone            stage and skid register
======================= ============================== ==============================
skid_direct             fails, free in C+1, 18 rounds  fails, free in C+1, 18 rounds
hold_first              fails, free in C+2, 8 of 12    passes
hold_stage              fails, free in the hold, 7     passes
                        of 12
hold_handshake          fails, allocate in C+1, data   fails, allocate in C+1, data
                        wrong in 8 of 12               wrong in 8 of 12
pulled_behind_writeback fails in its set-up, an        fails only on the three idle
                        allocate in the hold           cycles that the RTL has too
======================= ============================== ==============================

The results are the same before and after the last change of the keep rule.

hold_first cannot fail on the second copy. While line reads hold the
write-back memory some WBB entry is pinned by row 3, so ``wbb_ready`` rises in
C+1 only for a request that already waited in C, and the cache may not offer
the free before beat 1's handshake. From C+2 the stage term holds. With the
pin rule also removed, the free is taken in C+1 and the case fails. On both
copies the allocate still waits for the beat's write, so no snoop saw the old
line's data.

hold_handshake shows the stale row itself. In its eight rounds with beat 1
written at once, both copies take the free in C and the allocate in C+1, while
beat 1 is in the stage. The bench fails that allocate first, inside the hold
of beat 1 (run alone, ``WBB allocate of entry 16 taken in core cycle 297,
inside the hold of eviction beat 1 of entry 16 taken in cycle 296``). The
beat's report reaches the WBB copy with the allocate, so the new line has
beat 1 from the start, and the row 3 snoop decided after its beat 0 fails the
response table and the data check (``D2H Data chunk 1 of line 020056b8b5
(UQID 0) taken in core cycle 311 is wrong: it holds the previous line of its
WBB entry``). The RTL refuses the allocate in C+1 and C+2 and takes it in
C+3. The free cannot be taken in C in the four rounds with line reads. The
read that beats beat 1 in C+1 belongs to a row 3 line whose entry was pinned
in C-1, so ``wbb_ready`` in C rises only for a request that waited in C-1,
and the cache may not offer the free before C. The RTL takes the free when
the hold ends. The first copy takes it in C+1 or C+2, inside the hold, and
the second in C+1 in three rounds and after the hold in the fourth, all with
the data right. The case fails when fewer than six rounds take the free in C
(figure ``hold_handshake_rounds``, 8).

The runs' own traffic, before any directed case, also takes WBB transfers
inside the hold, in ten runs on the first copy and nine on the second. Most
of them are frees posted with beat 1 and taken inside the hold of their own
entry's beat 0 or beat 1.

The interface document says that with ``d2h_dat_ready`` held high D2H Data is
idle only while the next chunk in line order is not yet in the block, and the
bench checks the rule in this form: a cycle with ``d2h_dat_ready`` high and no
transfer fails when the next chunk in line order is in the block. A pulled chunk is in the block from C+2 of its beat,
as the interface document gives for its earliest transfer, and chunk 1 of a
write-back line from the cycle after chunk 0, because both of its rows are
in the write-back memory from the decision on. A cycle in which a write-back
line may be next is not judged, because the ports show its decision only as
a window and the interface document gives no time from the decision to its
chunk 0. Every run prints its idle cycles by class (idle cycles with
``d2h_dat_ready`` high, on the RTL of commit 0aef8f5 and on the copy without
the keep rule):

=================================== ================== ========== ======= =======================
Run                                 Waiting for a beat Not judged Failing Failing on keep_removed
=================================== ================== ========== ======= =======================
workload                            295                2          0       6
opcodes, hold_first, hold_handshake 10                 229        0       0
conflicts, skid_direct              192                483        0       5
dirty, skid_race, skid_clean        162                406        0       3
ordering, hold_stage                178                229        0       0
full, skid_longest                  26                 161        0       2
ahb                                 6                  0          0       0
resets, skid_reset                  77                 144        0       3
resets, pulled_behind_writeback     64                 161        0       19
parity, skid_pulled                 294                9          0       69
random, stage_reset                 285                67         0       8
random, d2h_stall                   205                28         0       9
=================================== ================== ========== ======= =======================

``tests/cases/keep_removed.patch`` sets ``stage_keep`` to 0, so a pulled beat of
the line being sent always goes to its staging slot, and nine runs fail on it.
pulled_behind_writeback counts its idle cycles in the eight rounds with beat 0
two cycles ahead of the last write-back chunk (figure
``pulled_behind_writeback_idle``) and in the other rounds (figure
``pulled_behind_writeback_other_idle``), both 0 on the RTL.

The check found 15 single idle cycles in two runs on the RTL before commit
0aef8f5. In each, a pulled line whose beat 0 had gone to its staging slot
followed a line whose last chunk went to the output entries from the skid
register. The waiting line became the line being sent in that cycle but made
its first staging read only in the next, so the output ran dry for a cycle
although beat 0 had been taken 4 to 21 cycles before. The RTL now reads the
next line's chunk 0 in the cycle in which the line ahead leaves from the skid
register or the stage, and no run has such a cycle.

The four-state reset simulation, the scan shift simulation through every
chain, the SLVT share and the utilization check are the project's own
scripts. The design review table lists the run that covers each finding.

The mutant check catches 27 of the 30 mutants drawn over all modules and 19
of the 20 in control logic (run signoff-third), the same on release 1.1's
patched RTL and testbench (run signoff-1.1), and the same on release 1.2's
RTL with this bench (``make ci`` on commit 44f7064, one more mutant proved
equivalent and one set aside by the check's own rule). On commit 36c2172 the
check set two aside and caught 28 of 30, with the same survivors less the
PULLED bit. Release 1.2's draws
included a skid register that never writes a pulled beat to its slot, which
only a stop of the link shows, so d2h_stall stops D2H Data with a pulled beat
of a later line in the skid register, and a keep rule that ignores the source
of the line being sent, which pulled_behind_writeback fails by the rule of
the pulled beat ahead of its line. Coverage is 100% of lines (737) and 99.4%
of branches (340 of 342). The two branches left are the last ``else`` of two
registers behind clock gates that open only for a load or a reset.

Four mutants survive, the same as in release 1.1, and we found no port
sequence that shows them:

- a GO-WritePull that sets the PULLED bit of a free WBB entry, and a PRB free
  that leaves the GO bit set: both bits are read only together with the
  entry's valid bit, and the next allocate clears them in the edge that sets
  it;
- the GO event register without its reset: it loads the H2D Rsp port every
  cycle, which is idle while the core is in reset, so it is 0 before any
  entry leaves reset;
- the AHB write data, address and direction registers loaded in every cycle.
  The core reads them only at the access, while the request is up or within
  two core cycles after a fabric reset drops it. They load from the captured
  address phase, which changes only while HREADY is high, and in both cases
  HREADY is this block's HREADYOUT, held low through its data phase. The next
  address phase already on the bus never reaches them, whether it waits
  behind this block's wait states, another slave's or an ERROR, and the
  pipelined sequences of the ahb run leave the mutant uncaught as well.

Protocol models
---------------

The message protocol and the pipeline's ordering and replay rules are
model-checked in two Murphi models, at the smallest size at which requests
collide. ``make model`` runs them outside CI, with four verifier threads and a
limit of 300 s each. Idle record fields are left undefined so that they do not
multiply the states.

=============== ========== ============ ================ ===========================
Model           States     Rules fired  Run time         Result
=============== ========== ============ ================ ===========================
``messages.m``  6,253,216  26,116,976   56 s             no error, both liveness
                                                         properties hold
``pipeline.m``  811,774    4,495,642    101 s            no error, liveness holds
``writeback.m`` 352,020    3,512,308    63 s             no error (release 1.2 rule)
=============== ========== ============ ================ ===========================

``make model`` takes about four minutes in all, with generation and
compilation. ``make model-races`` checks the write-back model with three wrong
holds of ``wbb_ready`` and passes only when the verifier reports the stale row
for each (run model-1.2):

=================================================== ================ =====================
Hold of ``wbb_ready``                               Target           Result
=================================================== ================ =====================
none (release 1.0)                                  model-race       stale row, about 10 s
eviction beat in the skid register (release 1.1)    model-race-skid  stale row, about 15 s
beat in the stage or skid register, no pin term     model-race-late  stale row, about 12 s
=================================================== ================ =====================

The state counts of a failing run vary from run to run, because the four
threads stop at the first error they meet.

The message model has two lines in one set and one way, one PRB entry, one WBB
entry, a one-entry snoop queue and one snoop in flight per line. Its agents
are the host home agent (with a peer cache and memory), the link, the block
and the device cache. Every receive step treats a message that its state does
not expect as an error. It checks ownership (single writer), data (every copy
and every write-back holds the latest store, and the host never takes stale
data), order (a snoop never passes an earlier H2D Rsp) and the consistency of
the mirror and buffer copies, with deadlock found by stuck detection and a
liveness property per line. It leaves out parity and repair pulls, staging
slot parks, GO with state I or Err, clean write-backs, more ways and sets,
D2H Resp back pressure and resets. For SnpCur its data check is weaker,
because a store may land while the snoop is open.

The pipeline model has one set and one way with two lines, a two-entry queue,
one PRB entry, one WBB entry and one staging slot, and each rule firing is one
core cycle. The environment offers an update, a buffer or host event, a pull
ready and a snoop in any cycle, within what the cache and the host may do. It
has the replay causes, the park reasons, the release by current state, the
ready flops and the stage O mirror write. It checks that every registered
response was decided on a lookup equal to the current copies, that no update
meets a next-state write, that the copies follow the cache, that a taken entry
is never freed and a pulled line is still in the cache, and that every snoop
is answered. It leaves out the second bank and conflicts between sets, the
exact bank priority, the D2H Data path, D2H Resp back pressure, parity, GO
with state I and two buffer events in one cycle.

The write-back model covers the D2H Data side of the WBB, which the pipeline
model leaves out, at the smallest size at which an eviction beat can wait long
enough: two WBB entries kept in full with a line tag in each row, three lines,
one write-back line being read and one queued, and snoops that take lines of
other entries, which only add reads that pin their own entry. It has the input
stage and the skid register as two entries, with reads winning the macro, the
skid register writing before the stage and the stage moving to an empty skid
register only, the beat report one cycle after the write, the registered
``wbb_`` port with ``wbb_ready`` as a register loaded from the previous cycle's
state and the pinned rule, and a cache that keeps its obligations (beats after
the allocate, the free after GO-WritePull and no earlier than the cycle of beat
1's handshake, an allocate only of a free entry). A line read may happen or
wait in any cycle, in place of the D2H Data output. Its invariant is that every
row that a row 3 read has still to fetch holds the line that the snoop decided
on. With release 1.0's rule it finds the case of design review ECO-1 in ten
cycles.

With the free only in a cycle after beat 1's handshake, a hold from the skid
register alone, or from the stage and skid register without the pin term,
passes too: a write-back read pins its entry, and while an entry is pinned a
free offered for the first time is refused, so the free comes a cycle later
and the allocate finds the beat held (design review M-2). With the free in the
handshake cycle, both fail in seven to ten cycles: the free is accepted in C,
the allocate in C+1 while the beat is in the stage, and the beat's report
reaches the copy together with the allocate. The release 1.2 rule, with the
pin term, passes. The model leaves out the D2H Data output entries, pulled
lines and the staging macro, the mirror, the PRB and state-changing pulls,
parks and the other table rows, the limit of the write-back queue,
core reset, D2H Resp, clean evictions and write-pull data, refused ``cdat_``
offers and the 64-cycle bound of the hold, and checks no liveness.

The models needed these decisions, which the interface document states:

1. The cache sends a D2H request no earlier than its PRB allocate handshake,
   so every GO finds its entry.
2. A snoop that needs a pull while the pull output is full replays, and the
   replay is counted.
3. A response is registered only on a lookup equal to the current copies. A
   park may rest on a stale lookup, because its release is checked every
   cycle.
4. ``upd_ready`` is low in the cycle of a next-state write. This follows from
   the pull rule, so no separate bank term is needed.
5. At a pull handshake the cache withdraws a waiting E to M update, and a
   state change or eviction of a line now I, and turns a waiting dirty WBB
   allocate into a clean one (line now S) or drops it (line now I). It also
   presents a waiting repair of the pulled way again with the way's new
   entry, a case that the models leave out with parity and repair pulls.
6. The cache sends DirtyEvict after its eviction update is accepted, frees the
   WBB entry only after GO-WritePull and no earlier than the cycle of its
   second beat, and sends write-pull data after the free, bogus exactly when
   the entry's notice was received.
7. The cache fills only a way that is I or holds the same line.
8. The host holds a line from its snoop until the snoop's response and data
   have arrived, and sends no GO or GO-WritePull for it meanwhile.
9. Parked snoops are released by current state, not by an event.

What the models found:

- Row 4 of the response table. Between a dirty line's WBB allocate and its
  eviction update, a snoop can take the line from the WBB while the mirror
  still shows it in M. A later snoop then fell through to the mirror and
  answered RspIFwdM with a data pull for a line the host already owned. A
  taken or PULLED WBB hit now answers RspIHitI ahead of the mirror, and the
  cache stops using the way's copy at the WBB allocate.
- A SnpCur on an M line answers before its data pull, so a host that sent
  GO-WritePull before the SnpCur data arrived could see the line leave the
  cache before the pull. Decision 8 rules this out. The legal form of the
  case, a way refilled while the SnpCur pull waits, is served from the
  cache's write-back copy, and both models reach it.
- Holding H2D Rsp strictly behind the snoops does not deadlock at this size
  (6,233,920 states), because the deadlock needs three lines. We keep the
  rule that an H2D Rsp may pass a stalled snoop.

Each rule was also seen to matter by a seeded copy of the model:

================================================ ========= ===================================
Rule removed                                     Model     Result
================================================ ========= ===================================
D2H Resp waits for its pull handshake            messages  single writer fails
PRB GO parks (answered as a miss instead)        messages  single writer fails
store to E only after the E to M update          messages  host reads stale data
WBB allocate no later than the eviction          messages  host takes stale memory
cache accepts pulls while its update waits       messages  deadlock
``wbb_ready`` low while a state pull waits       messages  mirror no longer follows the cache
snoop never passes an earlier GO                 messages  single writer fails
H2D Rsp may pass a stalled snoop                 messages  passes (three lines needed)
cache update is a replay cause                   pipeline  response on a stale lookup
``upd_ready`` low while a state pull waits       pipeline  state pull for a line not held
release by current state, beats replay           pipeline  snoop never answered
``wbb_ready`` low for a pinned entry             pipeline  passes
``upd_ready`` low for the stage O write          pipeline  passes (decision 4)
================================================ ========= ===================================

The pin on a taken WBB entry passes when removed because a host that keeps to
decision 8 never pulls a taken entry before its rows are read, and the replay
rule catches frees within a snoop's window. It stays as a guard against a host
that does not keep to decision 8, which neither model covers.
