eco-race: the skid register race on release 1.0
================================================

Release 1.0 (commit 1e8c552) lets a WBB free and a new allocate of an entry
through while beat 1 of the entry's old line waits in the skid register. The
design review lists the case as ECO-1. This record shows it failing twice, in
the testbench and in the write-back model, on release 1.0's RTL and rules.

Directed case
-------------

``make eco-race-release`` applies eco/tb.patch to a copy of tb/ and runs it on
release 1.0's rtl/. ``+test=skid_race`` fills the write-back read queue with
eight row 3 lines while D2H Data is stalled, then opens D2H Data and hands
over beat 1 of WBB entry 16 in one of the next six cycles, so that it waits in
the skid register. GO-WritePull for the entry has already arrived. The cache
offers the free in C+1 or C+2, allocates the entry for a dirty line Y, sends
Y's beat 0, holds Y's beat 1 for 24 cycles and snoops Y (SnpData or SnpInv),
two cycles before beat 0 or zero or three cycles after it. The bench checks
the line that the host receives against Y's own data.

On release 1.0 every one of the 24 rounds fails, and so do 8 of the 16 rounds
of ``+test=skid_clean``, which puts a clean allocate and free of the entry in
between. The first round, from the log of this target::

    skid_race round 0: beat 1 in C = T+0, cdat_ready low for 14 cycles, free offered C+1
      taken C+2, allocate taken C+5, snoop -2, WBB transfer inside the hold, data wrong
    ERROR core cycle 556: pull op 0 way 0 state S for SnpData line 0200339079 UQID 8 fits
      no decision; candidates: park(row 2)
    ERROR core cycle 561: D2H Data chunk 1 of line 0200339079 (UQID 8) taken in core cycle
      560 is wrong: it holds the previous line of its WBB entry
    skid_race: free offered while the beat waits in 24 of 24 rounds, WBB transfer inside
      the hold in 24, data wrong in 24

The snoop to Y should have parked on row 2 until Y's beat 1, but the stale
report had already marked the entry complete. It answered RspIFwdM at once and
sent chunk 1 from row 33, which still held the old line. The twelve older runs
pass on release 1.0 with the patched testbench.

Write-back model
----------------

``make model-race`` checks model/writeback.m with release 1.0's rule. The
verifier reports the invariant "row 3 reads no stale row" after 97,665 states
(10 s at four threads). A one-thread run gives the shortest trace, ten
cycles, which matches the directed case:

============ =========================================================
Cycle        Event
============ =========================================================
0            allocate of entry 0 for line 0, while a snoop queues a
             write-back line of another entry
1            beat 0 of line 0 written, GO-WritePull for entry 0
2            beat 1 handshaken during a read, so it goes to the skid
             register
3 to 4       the cache offers the free, which is accepted in cycle 4
             because entry 0 is not pinned
5 to 6       the allocate of line 1 is offered and accepted; the skid
             beat writes row 1 with line 0 in the first cycle without
             a read
7            the allocate reaches the WBB copy in the cycle of the stale
             beat 1 report, so beat1 stays set; line 1's beat 0 arrives
9            a snoop to line 1 decides on row 3 with row 1 holding line 0
============ =========================================================

With release 1.1's rule the same model finds no error in 358,568 states
(62 s), see the plan's protocol models section.

Other places checked
--------------------

The same kind of race was looked for wherever a beat held in the skid
register updates state that a port transfer can free or allocate again:

- Pulled beats and staging slots (``+test=skid_pulled``, passes on release
  1.0). A slot is freed only when chunk 1 of its line leaves D2H Data, and
  chunk 1 cannot leave before both beats were fetched, so a waiting pulled beat
  always belongs to the slot's current line.
- Clean WBB entries (``+test=skid_clean``). A clean allocate on the entry is
  harmless in itself, because beat bits of a clean entry are never read, but a
  dirty allocate after it fails as above.
- Core reset with a beat in the skid register (``+test=skid_reset``, passes
  on release 1.0). The synchronized reset clears the skid register, the
  reports and the WBB copy, and the cache comes up empty.
- A beat written at once, with the free in the next cycle
  (``+test=skid_direct``, passes on release 1.0). The report comes one cycle
  after the write, before any allocate can reach the copy.

No RTL change was needed for these four. The two reviews of the rule found
the obligation that the cache allocates a WBB entry only while it is free
(design review E-2); the bench's conflicts case broke it and was changed.
