Interface
=========

Otoro-SRG answers host snoops for the device cache. It takes SnpData, SnpInv
and SnpCur from the CXL.cache link layer, looks the line up in its mirror of
the cache tags and in its copies of the device's pending-request buffer (PRB)
and write-back buffer (WBB), and returns a D2H Resp. When the host asks for a
dirty line, the block also sends the line on D2H Data in two 32-byte chunks,
either from its write-back data memory or after pulling it from the cache.
The link layer sits on the north edge, the cache on the south edge, and a
32-bit AHB-Lite control port on the fabric clock on the west edge.

The message and response names are those of the Compute Express Link
Specification, CXL.cache (sections "H2D Request", "H2D Response",
"D2H Response" and "D2H Data" of the wire description, and "Host to Device
Requests", "Device to Host Response" and "Host to Device Response" of the
transaction description).

The parameter ``PRB_DEPTH`` is the number of PRB entries (32 to 48, set to 48
in this design). Every other size below is fixed.

Ports
-----

Every input goes to a flop or through a short decode into a flop, and every
output comes from a flop. The exceptions are the set of an arriving update and
the index of an arriving WBB change, which are compared in the same cycle with
the snoop being decided, so that a transfer accepted in the decision cycle
makes the snoop replay. That path has the 590 ps budget of the cache inputs. A
ready output is also forced low by the synchronized reset of its domain (see
Resets). Signals are active high unless the name ends in ``_n``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ====== ==============================================
Port           Dir   Width Clock  Meaning
============== ===== ===== ====== ==============================================
core_clk       in    1            core clock, 850 MHz (900 MHz grade)
fab_clk        in    1            fabric clock, 400 MHz, asynchronous to core_clk
core_rst_n     in    1     async  core reset, active low
fab_rst_n      in    1     async  fabric reset, active low
scan_en        in    1            scan shift enable, also the clock-gate test
                                  enable, 0 in functional operation
scan_mode      in    1            bypasses the reset synchronizers, 0 in
                                  functional operation
scan_in        in    8            scan chain inputs
scan_out       out   8            scan chain outputs
============== ===== ===== ====== ==============================================

The scan chains are stitched in layout. In RTL ``scan_in`` is not read and
``scan_out`` is tied to 0, and in a netlist ``scan_out`` shows the last flop of
each chain, so the testbench must not check ``scan_out``.

Link layer (north edge)
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===== =============================================
Port             Dir   Width Clock Meaning
================ ===== ===== ===== =============================================
h2d_req_valid    in    1     core  H2D Req beat offered
h2d_req_ready    out   1     core  the snoop queue takes the beat
h2d_req_data     in    64    core  H2D Req fields (below)
h2d_rsp_valid    in    1     core  H2D Rsp message seen on the link (no ready,
                                   the block takes every message)
h2d_rsp_opcode   in    4     core  H2D Rsp opcode
h2d_rsp_data     in    12    core  RspData, of which only [3:0] (the GO cache
                                   state) is read
h2d_rsp_cqid     in    12    core  CQID of the device request answered
d2h_rsp_valid    out   1     core  D2H Resp offered
d2h_rsp_ready    in    1     core  the link takes the response
d2h_rsp_opcode   out   5     core  D2H Resp opcode
d2h_rsp_uqid     out   12    core  UQID of the snoop
d2h_dat_valid    out   1     core  D2H Data chunk offered
d2h_dat_ready    in    1     core  the link takes the chunk
d2h_dat_uqid     out   12    core  UQID of the snoop
d2h_dat_chunk    out   1     core  0 for bytes 0 to 31, 1 for bytes 32 to 63
d2h_dat_data     out   256   core  line data, byte 0 in bits 7:0
================ ===== ===== ===== =============================================

D2H Data has no Bogus bit on this port. The block sends only snoop data, which
is never bogus, and the cache sets the Bogus bit of write-pull data.

Cache (south edge)
~~~~~~~~~~~~~~~~~~

================ ===== ===== ===== =============================================
Port             Dir   Width Clock Meaning
================ ===== ===== ===== =============================================
upd_valid        in    1     core  mirror update offered
upd_ready        out   1     core  the block takes the update
upd_data         in    48    core  update fields (below)
prb_valid        in    1     core  PRB change offered
prb_ready        out   1     core  the block takes the change
prb_op           in    1     core  0 allocate, 1 free
prb_index        in    6     core  PRB entry, 0 to PRB_DEPTH-1
prb_addr         in    40    core  line address, read on allocate only
wbb_valid        in    1     core  WBB change offered
wbb_ready        out   1     core  the block takes the change
wbb_op           in    1     core  0 allocate, 1 free
wbb_index        in    5     core  WBB entry, 0 to 31
wbb_addr         in    40    core  line address, read on allocate only
wbb_dirty        in    1     core  on allocate, 1 for a dirty line whose two
                                   eviction beats follow on cdat\_
cdat_valid       in    1     core  data beat offered
cdat_ready       out   1     core  the block takes the beat
cdat_kind        in    1     core  0 pulled line, 1 eviction
cdat_index       in    5     core  staging slot (kind 0) or WBB entry (kind 1)
cdat_beat        in    1     core  0 for bytes 0 to 31, 1 for bytes 32 to 63
cdat_data        in    256   core  beat data, byte 0 in bits 7:0
pull_valid       out   1     core  pull offered to the cache
pull_ready       in    1     core  the cache takes the pull
pull_op          out   2     core  0 WBB notice, 1 state change, 2 data,
                                   3 repair
pull_addr        out   40    core  line address (for a repair, the set in
                                   [8:0] and 0 above)
pull_way         out   3     core  way (ops 1, 2 and 3)
pull_state       out   2     core  next cache state (ops 1 and 2)
pull_slot        out   5     core  staging slot for the line (op 2)
pull_wbb_taken   out   1     core  1 on a WBB notice: the snoop took the line
                                   of entry pull_wbb_index
pull_wbb_index   out   5     core  WBB entry (op 0)
================ ===== ===== ===== =============================================

A pull field that its op does not use has no meaning, and the cache ignores
it. ``pull_wbb_taken`` is 1 on every op 0 pull and 0 on the other ops.

Control (west edge)
~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===== =============================================
Port             Dir   Width Clock Meaning
================ ===== ===== ===== =============================================
ahb_hsel         in    1     fab   slave select
ahb_haddr        in    12    fab   byte address
ahb_htrans       in    2     fab   transfer type
ahb_hwrite       in    1     fab   1 write, 0 read
ahb_hsize        in    3     fab   transfer size, only 3'b010 (word) is legal
ahb_hwdata       in    32    fab   write data
ahb_hready       in    1     fab   previous transfer done on the bus
ahb_hreadyout    out   1     fab   this slave's transfer done
ahb_hrdata       out   32    fab   read data
ahb_hresp        out   1     fab   0 OKAY, 1 ERROR
================ ===== ===== ===== =============================================

Fields and encodings
--------------------

Addresses
~~~~~~~~~

The block works on line addresses, physical address bits 45:6, written
A[39:0] below. The cache has 512 sets of 8 ways.

========== =========== ================================================
Field      Bits of A   Use
========== =========== ================================================
set        A[8:0]      cache set (physical address bits 14:6)
bank       A[0]        mirror bank (even or odd sets)
row        A[8:1]      row within the bank
tag        A[39:9]     31-bit tag
========== =========== ================================================

A mirror entry is 34 bits, {parity, state[1:0], tag[30:0]}, with even parity
over all 34 bits (the XOR of all 34 bits is 0). The all-zero word is a valid
entry in state I. States are encoded I 2'b00, S 2'b01, E 2'b10, M 2'b11, on
``upd_data`` and ``pull_state`` alike.

H2D Req
~~~~~~~

============ ========= ===================================================
Bits         Field     Meaning
============ ========= ===================================================
[2:0]        opcode    SnpData 3'b001, SnpInv 3'b010, SnpCur 3'b011
[42:3]       address   line address A[39:0]
[54:43]      uqid      UQID, returned on D2H Resp and D2H Data
[63:55]      reserved  ignored
============ ========= ===================================================

Any other opcode is accepted, gets no response and adds one to PROTO_COUNT.

H2D Rsp
~~~~~~~

The opcodes are those of the Compute Express Link Specification, CXL.cache,
"Host to Device Response", and the GO cache state is the low four bits of
RspData as given in "H2D Response".

=================== ======= ===========================================
Message             Opcode  Effect on the block
=================== ======= ===========================================
WritePull           4'b0001 none
GO                  4'b0100 PRB entry to phase GO, or WBB entry to
                            PULLED (below)
GO_WritePull        4'b0101 WBB entry to PULLED
ExtCmp              4'b0110 none
GO_WritePull_Drop   4'b1000 WBB entry to PULLED
Fast_GO_WritePull   4'b1101 WBB entry to PULLED
GO_ERR_WritePull    4'b1111 WBB entry to PULLED
=================== ======= ===========================================

GO cache states in ``h2d_rsp_data[3:0]``: I 4'b0011, S 4'b0001, E 4'b0010,
M 4'b0110, Err 4'b0100.

- A GO whose CQID (0 to PRB_DEPTH-1) names an allocated PRB entry, with state
  S, E or M, moves that entry to phase GO. A fill will follow before the free.
- A GO with state I or Err on a PRB entry changes nothing, because no fill
  follows.
- Any of the five GO messages above whose CQID is 64 to 95 and names an
  allocated WBB entry (entry CQID-64) moves that entry to phase PULLED. The
  host has then ordered the write-back, and its data goes to the host from the
  cache.
- Every other message, and a message for a free entry, is ignored.

D2H Resp
~~~~~~~~

=========== ========= ===============================================
Response    Opcode    Meaning
=========== ========= ===============================================
RspIHitI    5'b00100  no copy
RspVHitV    5'b00110  valid copy kept
RspIHitSE   5'b00101  S or E copy, now I
RspSHitSE   5'b00001  S or E copy, now S
RspSFwdM    5'b00111  M copy forwarded, now S
RspIFwdM    5'b01111  M copy forwarded, now I
RspVFwdV    5'b10110  M copy forwarded, kept
=========== ========= ===============================================

Mirror update
~~~~~~~~~~~~~

========= ====== ========================================================
Bits      Field  Meaning
========= ====== ========================================================
[1:0]     state  new MESI state
[32:2]    tag    tag of the line
[35:33]   way    way
[44:36]   set    set
[47:45]   op     fill 3'b001, evict 3'b010, state change 3'b011,
                 repair 3'b100
========= ====== ========================================================

Every accepted update with a defined op writes the whole entry {parity,
state, tag} at (set, way). An evict writes state I whatever its state field
holds. Other op codes are accepted, change nothing and add one to
PROTO_COUNT.

Handshakes
----------

Every valid and ready pair transfers on a rising clock edge at which both are
high. The sender keeps valid and every payload bit stable from the cycle it
raises valid until the transfer, with one exception on ``upd_`` and ``wbb_``
given under Pulls. A receiver may raise or drop ready at any time, so a sender
never waits for ready before raising valid. The block's readies are flops and
follow these rules:

================= ==========================================================
Ready             High when
================= ==========================================================
h2d_req_ready     at least one queue entry will be free in the next cycle.
                  An entry is freed in the cycle in which its decision
                  registers a response, not when D2H Resp takes the
                  response. A beat with a reserved opcode takes no entry.
upd_ready         the two-entry update queue will have room, and no
                  state-changing pull is pending (see Pulls). The second
                  entry keeps ready high while the head waits a cycle for
                  its bank.
prb_ready         always, once the core is out of reset and the mirror
                  clear is done
wbb_ready         no state-changing pull is pending, no eviction beat holds
                  it (below) and no WBB entry is pinned. While an entry is pinned, ready rises only for a
                  request that was already waiting in the previous cycle,
                  touches no pinned entry and did not meet a pull handshake
                  in that cycle, so such a transfer takes at least two
                  cycles. A free of a pinned entry is never accepted.
cdat_ready        the block's one-beat skid register is empty
================= ==========================================================

The hold of ``upd_ready`` and ``wbb_ready`` starts at a decision that would
change the line's state, before its replay check, so both can be low for one
cycle at a decision that then replays.

Every beat taken on ``cdat_`` is registered in the block's input stage and
handled in the next cycle (see Data return and D2H Data). A beat that cannot
be written or sent then moves to the skid register, which it enters two
cycles after its handshake, or waits in the stage while the skid register is
full. A skid register that has been emptied stays empty for at least one
cycle, so ``cdat_ready`` is high for at least one cycle between two beats
that wait there.

An eviction beat (``cdat_kind`` 1) taken in cycle C holds ``wbb_ready`` low for
every request from C+1 up to and including the cycle after the one in which
the beat is written to the write-back memory. The hold in C+1 is formed from
the handshake at the pins, because ``wbb_ready`` for C+1 is loaded in C. A
pulled beat does not hold ``wbb_ready``, and a core reset ends the hold.
Without the hold, the beat's report could set a beat bit of a later
allocation of its entry, and a snoop could then send the old line's chunk.

At the ports the hold shows as follows:

- It always covers C+1 and C+2, because the beat is written in C+1 at the
  earliest.
- When ``cdat_ready`` is high in C+1 and low in C+2, the beat has entered
  the skid register, and the hold lasts up to and including the first cycle
  after C+2 in which ``cdat_ready`` is high.
- When ``cdat_ready`` is low in C+1, the skid register holds an older beat,
  and the beat may wait in the stage behind it. The end of its hold then
  depends on the memory's reads and is not visible at the ports.

The hold lasts as long as the write-back reads that go ahead of the beat.
While it lasts no allocate is accepted, so only the 31 other entries can be
taken on row 3 and read, two rows each, and the hold ends within 64 cycles.

- The two beats of a line are consecutive transfers on ``cdat_``, beat 0 first,
  and no beat of another line comes between them. Valid may be low for some
  cycles between the two beats.
- H2D Rsp has no ready. PRB, WBB and H2D Rsp changes are registered at the
  port and reach the block's copies one cycle after the handshake. A snoop
  written in the same cycle as a GO is compared two cycles later at the
  earliest, so it sees the GO.

Every ready output is low while its domain is in reset, and the core-domain
readies stay low until the mirror clear is done.

Snoop responses
---------------

Each snoop with a defined opcode gets exactly one D2H Resp with its UQID, and
one line on D2H Data when the response forwards data. The response follows the
snoop rules of the Compute Express Link Specification, CXL.cache ("Host to
Device Requests", "Device to Host Response"), and its handling of conflicts
with the device's requests follows the same specification's
"Device/Host Snoop-GO-Data Assumptions", "Device/Host Snoop/WritePull
Assumptions" and "Snoop Responses and Data Transfer on CXL.cache Evicts".

The block decides in this order, and the first row that holds applies. A
mirror hit is a way of the set whose tag equals the snoop's and whose state is
not I. A PRB hit is an allocated entry with an equal address (phase ALLOC or
GO). A WBB hit is an allocated entry with an equal address, and its
attributes are whether it is dirty, whether both eviction beats have arrived,
whether a snoop has taken it and whether it is PULLED.

.. list-table::
   :header-rows: 1
   :widths: 4 30 12 12 12 12 18 24

   * - Row
     - Condition
     - SnpData
     - SnpInv
     - SnpCur
     - Next state
     - Data
     - Pull and release
   * - 1
     - parity error on any way of the set (PARITY_EN = 1)
     - park
     - park
     - park
     - unchanged
     - none
     - logged in PERR_LOG and PERR_COUNT, one repair pull per failing way,
       released once an update to the set has been written
   * - 2
     - WBB hit, dirty, not taken, not PULLED, beats incomplete
     - park
     - park
     - park
     - unchanged
     - none
     - released when both beats have arrived
   * - 3
     - WBB hit, dirty, not taken, not PULLED, beats complete
     - RspIFwdM
     - RspIFwdM
     - RspIFwdM
     - unchanged
     - write-back memory, entry's line
     - entry taken and pinned, WBB notice pull, and the response waits
       for the notice's handshake
   * - 4
     - WBB hit, taken or PULLED
     - RspIHitI
     - RspIHitI
     - RspIHitI
     - unchanged
     - none
     - none
   * - 5
     - PRB hit in phase GO
     - park
     - park
     - park
     - unchanged
     - none
     - released when the entry leaves phase GO (free or new allocate)
   * - 6
     - mirror hit M
     - RspSFwdM
     - RspIFwdM
     - RspVFwdV
     - S, I, M
     - pulled line
     - data pull with a staging slot and the next state, or a park while
       no slot is free (released when one frees)
   * - 7
     - mirror hit E
     - RspSHitSE
     - RspIHitSE
     - RspVHitV
     - S, I, E
     - none
     - state change pull for SnpData and SnpInv
   * - 8
     - mirror hit S
     - RspSHitSE
     - RspIHitSE
     - RspVHitV
     - S, I, S
     - none
     - state change pull for SnpInv
   * - 9
     - anything else
     - RspIHitI
     - RspIHitI
     - RspIHitI
     - unchanged
     - none
     - none

Notes on the table:

- A PRB hit in phase ALLOC, and a WBB hit on a clean entry that is not
  PULLED, change nothing, and rows 6 to 9 decide from the mirror. Before its
  GO, a device request has not changed the line's state (Snoop-GO-Data
  Assumptions).
- Row 4 hides the mirror. The cache stops using a way's copy of a line at the
  line's WBB allocate, and the mirror may still show the line until the
  eviction update is accepted. A taken entry's data has already gone to the
  host, and a PULLED entry's data goes on the write pull, so forwarding the
  way's copy would send stale data.
- Next state lists SnpData, SnpInv and SnpCur in that order. A next state that
  differs from the current one is written into the mirror (tag unchanged, new
  state, new parity) one cycle after the decision.
- The D2H Resp of a snoop that changes the line's state, or of a row 3 snoop,
  waits for the handshake of its pull and is valid from the cycle after that
  handshake at the earliest. A SnpCur on an M line needs a data pull but no
  mirror write, and its response does not wait for the pull.
- With PARITY_EN = 0, parity is not checked and row 1 never applies. With
  several failing ways, the repair pulls go out lowest way first and
  PERR_LOG takes the lowest one.
- A parked snoop stays in the queue and checks what it waits on in every
  cycle, the cycle it parks included. When released it is issued again and
  decided from the start of the table.
- A repair park is released once an update to the set has been written to
  the mirror, one or two cycles after its handshake. An update accepted
  before the park makes the snoop replay instead, so no release is missed.

Buffers and the H2D Rsp monitor
-------------------------------

The block keeps a copy of the PRB and the WBB. Each entry holds a line
address and phase bits.

============ ===================== =========================================
Event        PRB entry             WBB entry
============ ===================== =========================================
allocate     valid, phase ALLOC,   valid, dirty from wbb_dirty, no beats,
             address               not taken, not PULLED, address
GO (H2D Rsp) phase GO (S, E, M)    PULLED
beat         none                  beat bit set (eviction, cdat_kind 1)
snoop row 3  none                  taken and pinned
free         invalid               invalid (refused while pinned)
============ ===================== =========================================

An allocate of an entry that is already valid replaces it, and a free of a
free entry changes nothing. For the WBB such an allocate breaks an obligation of
the cache, and an eviction beat of the old line may then set a beat bit of the
new one. A ``prb_index`` of PRB_DEPTH or more is accepted,
changes nothing and counts in PROTO_COUNT.

A pinned WBB entry is unpinned once the second row of its line (row 2i+1) has
been read from the write-back memory and its WBB notice has been accepted.
It is unpinned from the cycle after the later of the two, so ``wbb_ready`` in
that cycle no longer follows the pin rule of Handshakes for it. The
eviction beats of entry i are held in rows 2i and 2i+1 of the write-back
memory until the entry is allocated again.

Pulls and data
--------------

Pulls leave in the order the snoops were decided, through an output register
with one skid entry. One snoop sends at most one pull, apart from repair pulls.
A snoop that finds a parity error sends one repair pull per failing way,
lowest way first, ahead of the pulls of later decisions.

=== =============== ========================================================
Op  Name            What the cache must do
=== =============== ========================================================
0   WBB notice      Record that the line of WBB entry ``pull_wbb_index``
                    has gone to the host with a snoop response. Its later
                    write-pull data is sent with Bogus set.
1   state change    If way ``pull_way`` of the set still holds
                    ``pull_addr``, set it to ``pull_state`` (S or I) at the
                    handshake. Otherwise ignore the pull.
2   data            Return the line on ``cdat_`` with kind 0 and index
                    ``pull_slot``, beat 0 then beat 1, as it was at the
                    handshake, and set the way to ``pull_state`` at the
                    handshake. If the way no longer holds ``pull_addr``,
                    return the line from the cache's write-back copy and
                    ignore ``pull_state``.
3   repair          Post the true entry of set ``pull_addr[8:0]``, way
                    ``pull_way`` on ``upd_`` with op repair.
=== =============== ========================================================

A state-changing pull is op 1, or op 2 with ``pull_state`` other than M. It is
pending from the snoop's decision until its handshake. While one is pending,
``upd_ready`` and ``wbb_ready`` are low. Every mirror write of a snoop comes
with such a pull from the same decision, so ``upd_ready`` is low in the cycle
of the write.

The cache accepts pulls while it has an update or a WBB change waiting for
ready, and never makes ``pull_ready`` wait for ``upd_ready`` or
``wbb_ready``. At the handshake of a pull for line X, it recomputes what waits
on ``upd_`` and ``wbb_`` for X:

- A waiting E to M update of X is withdrawn, because X is now S or I.
- A waiting state change of X of any other kind, such as E to S, is withdrawn
  when X is now I.
- A waiting eviction of X is withdrawn when X is now I.
- A waiting dirty WBB allocate of X becomes a clean one when X is now S, and
  is withdrawn, with its eviction, when X is now I.
- A waiting repair of the way that held X is presented again, from the cycle
  after the handshake, with the way's entry as the pull left it. This holds
  for each repair that waits for the way, however many repair pulls named it.

The block cannot tell that a waiting request has gone stale, so only the
cache can make these changes. This recomputation at a pull handshake for
the line is the only case in which ``upd_valid`` or ``wbb_valid`` may fall
without a transfer, or a waiting ``upd_`` or ``wbb_`` payload may change.

Data return and D2H Data
~~~~~~~~~~~~~~~~~~~~~~~~

Every beat taken on ``cdat_`` is registered in a one-beat input stage and
handled in the next cycle. There a pulled beat goes to the D2H Data output
when its line is the one being sent, it is the beat that the line needs next,
and the output has room, and is written to its staging slot otherwise. An
eviction beat is written to row 2i or 2i+1 of the write-back memory for WBB
entry i. Reads of either memory win over writes to it, and the skid register
writes before the stage, so a beat that loses moves to the skid register, or
waits in the stage while the skid register is full. Beats for one memory are
written in the order they were taken.

Data of a pulled line goes out on D2H Data with the snoop's UQID. Lines taken
from the write-back memory and pulled lines share the D2H Data output and
leave first come first served, one line at a time, chunk 0 first and the two
chunks as consecutive transfers. A write-back line counts from its decision,
and a pulled line from the cycle after the handshake of its beat 0, when the
beat is in the stage. When both arrive in one cycle, the pulled line goes
first. Three write-back lines can wait behind the line moving into the D2H
Data output, whichever kind that line is, and a row 3 decision that finds
three waiting replays.

The D2H Data output has two entries. ``d2h_dat_valid`` and the payload come
from the first, and the second moves up when the first is taken. The two
entries and the output of the memory last read are three places for chunks.
A chunk is read from a memory only while at most two of the three places
are taken, and a chunk goes from the stage or the skid register to the
entries only while no read is in flight and at most one entry is taken. A
transfer in the same cycle is not counted, so ``d2h_dat_ready`` reaches no
memory input. A pulled beat of the line being sent, or beat 0 of a line that
starts in its cycle, that cannot go to the entries in its cycle waits in the
skid register or the stage instead of its staging slot while at most two of
the three places are taken, so that the line does not pay a staging write
and read. When a line's last chunk goes to the entries from the stage or the
skid register, the next line in order reads its chunk 0 in the same cycle
(the early read).

The early read happens only where a streamed line, a pulled line whose last
chunk passes the staging memory, is followed by a line that is readable from
a memory: a write-back line, or a pulled line whose chunk 0 is in its slot.
Lines read from the memories need no early read. The ordinary fetch reads
the next line's chunk 0 in the cycle after the last chunk's read, so they
keep one chunk a cycle.

With ``d2h_dat_ready`` held high and EARLY_READ_DIS clear, D2H Data is idle
in a cycle only while the next chunk in line order is not yet in the block.
A chunk of a pulled line is in the block from the second cycle after its
beat's handshake, and chunk 1 of a write-back line from the cycle after its
chunk 0 is taken. A beat handshaken on ``cdat_`` in cycle C is therefore sent
on D2H Data in C+2 at the earliest.

While CTRL.EARLY_READ_DIS is 1 the block makes no early read, and the next
line's chunk 0 waits for the ordinary fetch a cycle later. Each streamed line
that is followed by a line from a memory then leaves one idle D2H Data cycle,
although the next chunk is in the block. Every other transition, and the
data, UQID and order of every chunk, stay as with the bit clear. The bit
costs at most one cycle in five, because an idle cycle needs the two chunks
of a streamed line before it and the two chunks of a line from a memory
after it. A streamed pulled line alternating with a write-back line, with
``d2h_dat_ready`` held high, reaches that bound:

================== ===============================================
EARLY_READ_DIS     D2H Data chunks per 1,000 core cycles
================== ===============================================
0                  1,000
1                  800 (four chunks in five cycles)
================== ===============================================

The bit can be written at any time, with lines in flight. The write reaches
the core through the register crossing at no fixed phase to the data return,
so the new value takes effect from the next line transition (the cycle in
which a line's last chunk goes to the entries), where it decides whether
that transition makes an early read. A change never loses,
repeats or reorders a chunk. Its only effect is whether an idle cycle
appears where a streamed line is followed by a line from a memory.

There are 32 staging slots. A data pull names the lowest free slot in
``pull_slot``. The slot is held from the decision until chunk 1 of its line
has left on D2H Data, and can be named again from the second cycle after that
transfer.

Where requests meet
-------------------

Each snoop is decided in one cycle (its decision cycle), at least three cycles
after its H2D handshake and before its D2H Resp is valid. A response is
registered only when the snoop's lookup equals the current mirror, PRB and WBB
copies, so the response is the table applied to the state left by every
transfer accepted before that cycle, and by none accepted later. Otherwise the
snoop replays. No response is registered, the entry returns to ready with its
age kept, and REPLAY_COUNT counts one. A snoop replays when one of these
happens between its issue and its decision:

- An update to its set waits in the block's update queue, is written, or is
  accepted, the decision cycle included.
- A snoop next-state write goes to its set.
- A PRB or WBB entry that it matched is allocated, freed or changes phase
  (GO, beat, taken, PULLED).
- An allocate arrives with its line address.
- A WBB transfer for the entry that it would take on row 3 arrives in the
  decision cycle.

It also replays when its decision needs a resource that is busy: a pull with
no room in the pull output, a row 3 line while three write-back lines wait,
or a parity error while the repair pulls of another snoop are not yet all in
the pull output register and its skid entry.

A snoop parks only on the table's park rows. A park may rest on a stale
lookup, because the release is checked against the current state every
cycle. After the decision, the pull rule orders the snoop ahead of every later
update and WBB change of the line. The testbench checks a response against the
state at some cycle between three cycles after the handshake and the cycle
before D2H Resp valid.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Snoop and an H2D Rsp that the link delivered earlier or in the same
       cycle
     - The H2D Rsp is applied first. A snoop never passes an earlier H2D Rsp.
       A GO with S, E or M on the snoop's PRB entry parks it (row 5). A
       GO-WritePull on its WBB entry makes the entry PULLED (row 4).
   * - Snoop and a later H2D Rsp for the same line
     - Does not occur (host obligations below). If it comes before the
       decision, the snoop replays. After the decision, the response stands.
   * - H2D Rsp while ``h2d_req_ready`` is low
     - The H2D Rsp is applied. It may pass a stalled H2D Req, at the block
       and at the cache.
   * - Snoop and a fill on ``upd_``
     - Order free up to the decision (replay). A fill behind a GO is seen by
       the snoop after the PRB free releases it.
   * - Fill and PRB free in one cycle
     - The fill is applied first.
   * - Snoop and an eviction with its WBB allocate
     - Order free up to the decision. From the allocate on, rows 2 to 4 apply
       ahead of the mirror.
   * - WBB allocate and eviction in one cycle
     - The allocate is applied first.
   * - Snoop and an E to M update
     - An update accepted before the decision is seen (row 6). After a
       SnpData or SnpInv decision on E, ``upd_ready`` is low until the state
       pull's handshake, and the cache withdraws the upgrade at that
       handshake. After a SnpCur decision the update is simply later.
   * - Snoop and a repair
     - A repair written to the set releases a snoop parked on row 1, and the
       snoop is decided again. A repair accepted before the park or the
       decision makes the snoop replay.
   * - Snoop and a PRB allocate or free
     - A change on an entry that the snoop matched, or an allocate with the
       snoop's address, before the decision makes it replay. A free or new
       allocate of the entry releases a snoop parked on row 5.
   * - Snoop and a WBB allocate, free, beat, taken or PULLED change
     - As for the PRB, on any of these events. The last eviction beat releases
       a snoop parked on row 2.
   * - Snoop and a WBB free after the decision on row 3
     - The entry is pinned, and its free is accepted only after its second
       row is read and its notice is accepted.
   * - WBB free or allocate and an eviction beat taken on ``cdat_``
     - No WBB change of any entry is accepted from the cycle after the beat's
       handshake C up to and including the cycle after it is written. A free
       of the beat's entry may be accepted in C itself, but the allocate that
       follows comes after the beat has been written and reported, so a snoop
       never sees a beat of an earlier allocation of the entry.
   * - Pull and an eviction or refill of its way
     - Before the handshake of a state-changing pull no update or WBB change is
       accepted. For a SnpCur data pull, the cache may evict and refill the
       way, and then serves the line from its write-back copy (the pull
       carries the line address).
   * - Pull and a waiting update, repair or WBB change for the line
     - The cache takes the pull and recomputes the waiting request (Pulls and
       data): a state change or eviction that the pull makes wrong is
       withdrawn, a dirty WBB allocate becomes clean or is withdrawn, and a
       repair of the pulled way is presented again with the way's new
       entry.
   * - Two snoops to one line
     - Does not occur, because the host keeps at most one snoop per line
       outstanding (CXL.cache, "Multiple Snoops to the Same Address").
   * - Snoops to different lines
     - The oldest ready snoop whose bank is free issues first, and responses
       leave on D2H Resp in decision order. Their order against the H2D Req
       order is free.
   * - Two snoops and the last free staging slot
     - One decision is made per cycle, so the earlier decision takes it and
       the other parks until a slot frees.
   * - Pulled line, write-back line and D2H Data output
     - First come first served, as above. A pulled beat that finds the
       output busy, or another line ahead, goes to its staging slot.
   * - Pulled line and eviction on ``cdat_``
     - The cache chooses the order, line by line.
   * - Cache update and snoop on one mirror bank
     - Each bank does one access a cycle, in this order: the clear, a
       snoop's next-state write, an update that has waited a cycle, a snoop
       read, a new update. A snoop that would lose its bank is not issued,
       and the oldest ready snoop of the other bank goes instead. The outcome
       is unchanged.
   * - Counter write and a counted event in one core cycle
     - The counter is cleared and the event counted, so it reads 1.
   * - PERR_LOG clear and a parity error in one core cycle
     - The log is cleared and takes the new error.

Obligations of the host, the link layer and the cache
-----------------------------------------------------

The host must hold a line from its snoop until the snoop's response and data
have both arrived, and send no GO or GO-WritePull for that line meanwhile. A
SnpCur on an M line answers before its data pull, and without this rule the
line could leave the cache through a write-back before the pull reaches it.

The link layer must:

- Present each H2D Rsp to the block in the cycle it presents it to the cache,
  and never after an H2D Req that it received later (CXL.cache, "Channel
  Ordering").
- Keep delivering H2D Rsp while ``h2d_req_ready`` is low.
- Send at most one snoop per line until its response and data have been taken
  ("Multiple Snoops to the Same Address").

The cache must:

- Give each device request a CQID equal to its PRB index (0 to PRB_DEPTH-1),
  or 64 plus its WBB index for an eviction, and send the request to the link
  no earlier than the handshake of its PRB or WBB allocate.
- Post a fill on ``upd_`` before the PRB free of its request, and a WBB
  allocate no later than the mirror eviction of the line.
- Fill only a way that is I or holds the same line, evicting a victim first,
  and hold each line in at most one way.
- Stop using the way's copy of a line at the line's WBB allocate, so that the
  WBB entry alone holds the device's copy from then on.
- Allocate a WBB entry only while it is free, that is, after core reset or
  once its free has been accepted.
- Send DirtyEvict after its eviction update has been accepted, send both
  beats of a dirty eviction after its WBB allocate, and post the WBB free only
  after the entry's GO-WritePull (any of the five GO messages) and, for a
  dirty entry, no earlier than the cycle in which its second beat is taken.
- Treat a state change as taking effect at its ``upd_`` handshake, and store
  to an E line only after its E to M update has been accepted.
- Send write-pull data only after the WBB free of the entry has been accepted,
  with Bogus set exactly when the entry's WBB notice was received.
- Keep the mirror's view by posting every fill, eviction and state change on
  ``upd_``.
- Follow the pull rules above, including the recomputation of every waiting
  update, repair and WBB change of a line at a pull handshake for that line,
  and answer every data pull with two beats and every repair pull with a
  repair update that carries the way's entry as it is when the update is
  accepted.
- Come up empty after a core reset.

Resets
------

``core_rst_n`` resets the whole CXL.cache agent: the link layer, the cache and
this block. ``fab_rst_n`` resets the fabric side of the control port alone.
Both are synchronized in their domain on assertion and on release, through
a three-flop synchronizer. The synchronized reset follows the pin on the third
or fourth clock edge after it changes, and the ready outputs fall with the
synchronized reset. In ``scan_mode`` the pins reach the logic directly.

============ ==================== =========================================
Reset        Minimum length       What it resets
============ ==================== =========================================
core_rst_n   16 core_clk cycles   queue, mirror (cleared after release),
                                  PRB and WBB copies, pulls, data path,
                                  registers and counters
fab_rst_n    8 fab_clk cycles     AHB-Lite slave and the fabric side of the
                                  register handshake, with the core state
                                  kept
============ ==================== =========================================

Core reset:

- Within five core_clk cycles of ``core_rst_n`` falling, every core ready
  output and every core valid output, ``d2h_dat_valid`` included, is low. A
  transfer accepted before then is lost with the rest of the agent's state,
  beats in the input stage, the skid register and the D2H Data output
  included. A valid that falls without a transfer is allowed here, because
  the link layer and the cache are in reset too.
- After release, the block clears every mirror entry to I (256 cycles, all
  macros in parallel). The core readies rise and STATUS.MIRROR_READY is set
  256 to 264 core_clk cycles after ``core_rst_n`` rises.
- H2D Rsp is ignored during reset and the clear.
- While the core is in reset, every AHB-Lite transfer of legal size ends with
  ERROR and is not performed, and so does a transfer whose handshake the core
  reset cuts. The fabric side learns that the core is back through a
  synchronizer, a few fab_clk cycles after the core leaves reset, and
  registers are accessible during the clear. A request left over from before
  the core reset is never carried out.

Fabric reset:

- The core keeps snooping. Register values are kept.
- ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY while no transfer is
  pending.
- The slave captures every address phase in flops without reset. An address
  phase accepted while the slave is in reset, including the cycles after
  ``fab_rst_n`` rises in which the synchronizer still holds it, is not
  performed. Its data phase holds ``ahb_hreadyout`` low and ends, after
  release, with a two-cycle ERROR.
- A transfer whose data phase the reset cuts, with the bus master not reset,
  also ends with a two-cycle ERROR after release, but its request may already
  have reached the core, so a write may have been performed. The handshake
  restarts from idle, and no acknowledge from before the reset completes a
  later transfer.
- A reset that cuts the first cycle of an ERROR response restarts it.
  ``ahb_hresp`` returns to OKAY with ``ahb_hreadyout`` low until the release,
  and a new two-cycle ERROR follows.

Apart from that last case, a transfer that ends OKAY has been performed and
one that ends ERROR has not.

Registers
---------

The registers are reached by AHB-Lite on ``fab_clk`` and live in the core
domain, behind a request and acknowledge handshake. A transfer is a
non-sequential or sequential ``ahb_htrans`` with ``ahb_hsel`` and
``ahb_hready`` high. Idle and busy transfers, and cycles without ``ahb_hsel``,
get a zero-wait OKAY.

- Access is by word only. An ``ahb_hsize`` other than 3'b010, or
  ``ahb_haddr[1:0]`` other than 0, ends at once with a two-cycle ERROR and
  changes nothing. So does any transfer while the core is in reset.
- A word address outside the map reads 0 and ignores writes, with OKAY,
  after the wait states of a register access.
- A write to STATUS changes nothing and ends with OKAY.
- With fab_clk at 400 MHz and core_clk at 850 or 900 MHz, a register read or
  write ends five or six fab_clk cycles after its address phase (four or five
  wait states), depending on the phase of the two clocks. A transfer that
  follows another waits in addition until the previous acknowledge has
  fallen. Every transfer ends
  within 24 fab_clk cycles of its address phase.
- Counters are 32 bits, wrap, and count only while COUNT_EN is 1. Each counts
  at most one per core cycle. Writing any value to a counter clears it.

========= ============== ======= ======= ======================================
Offset    Name           Access  Reset   Contents
========= ============== ======= ======= ======================================
0x00      CTRL           RW      0x3     [0] PARITY_EN, [1] COUNT_EN,
                                         [2] PERR_INJECT, [30:3] reserved,
                                         [31] EARLY_READ_DIS
0x04      STATUS         RO      \-      [0] MIRROR_READY, [1] PERR_VALID,
                                         [12:8] queue occupancy (0 to 16)
0x08      SNOOP_COUNT    RW, WC  0       responses registered (one per snoop
                                         with a defined opcode)
0x0C      DATA_COUNT     RW, WC  0       responses registered on rows 3 and 6
0x10      CONFLICT_COUNT RW, WC  0       responses registered while the
                                         snoop matched any PRB or WBB entry,
                                         in any phase
0x14      PARK_COUNT     RW, WC  0       parks (a snoop can park more than
                                         once)
0x18      REPLAY_COUNT   RW, WC  0       replays, for a stale lookup or a
                                         busy resource
0x1C      PERR_COUNT     RW, WC  0       parks on row 1
0x20      PERR_LOG       RW1C    0       [31] valid, [11:3] set, [2:0] lowest
                                         failing way of the first row 1 park
                                         since the last clear
0x24      PROTO_COUNT    RW, WC  0       core cycles with an ignored request
                                         (reserved H2D Req opcode or update
                                         op, PRB index out of range)
========= ============== ======= ======= ======================================

WC means that a write of any value clears the counter. Unused bits read 0.
CTRL[30:3] are reserved and must be written 0. EARLY_READ_DIS (reset 0, from
release 1.6) turns the early read of the next line off while it is 1 (Data
return and D2H Data). Like bits 2:0 it is cleared by the core reset and kept
through a fabric reset.
Writing 1 to bit 31 clears the whole of PERR_LOG. STATUS.PERR_VALID equals
PERR_LOG[31]. Several ignored requests in one core cycle add one to
PROTO_COUNT.

PERR_INJECT is for error-injection tests. While it is 1, every mirror write
from ``upd_`` stores the inverted parity bit, and snoop next-state writes and
the clear store correct parity. It must be cleared before the cache answers
the repair pull, because a repair written with it set is stored with a bad
parity again and the snoop parks again.

Latency and throughput
----------------------

A clean snoop (no park, replay or bank conflict, pulls and D2H Resp ready)
has ``d2h_rsp_valid`` high in the fourth cycle after its H2D handshake. A
response that waits for its pull is valid from the cycle after the pull
handshake, so in the fifth cycle at the earliest. The testbench requires at
most six for a clean snoop.

At most five snoops are between issue and the D2H Resp handshake. With
``d2h_rsp_ready`` held low the block stops issuing after five responses, and
then takes snoops until its 16 queue entries are full.

The block accepts one snoop per cycle while the link offers a clean snoop
every cycle and D2H Resp is always ready. A mirror write or a bank conflict
costs one cycle, and a dirty line two cycles of D2H Data. The workload run
prints the first two figures below, and a directed case with EARLY_READ_DIS
set the third:

====================================== ====================================
Figure                                 Definition and bar
====================================== ====================================
FIGURE snoop_rate_permille N           snoops accepted per 1,000 core
                                       cycles over a window of at least
                                       4,096 cycles of clean snoops offered
                                       every cycle, which must be 1,000
FIGURE dirty_rate_permille N           D2H Data chunks per 1,000 core
                                       cycles over a window of at least
                                       1,024 cycles of dirty snoops, D2H
                                       Data always ready and the cache
                                       returning pulled lines at once,
                                       planned at 1,000
FIGURE dirty_rate_bit_set_permille N   D2H Data chunks per 1,000 core
                                       cycles over a window of streamed
                                       pulled lines alternating with
                                       write-back lines, D2H Data always
                                       ready and EARLY_READ_DIS 1, which
                                       must be 800
====================================== ====================================
