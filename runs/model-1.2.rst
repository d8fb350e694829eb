model-1.2: the write-back model with the input stage
====================================================

The write-back model (``model/writeback.m``) now has the data return input
stage and the skid register as two entries, and forms ``wbb_ready`` from the
previous cycle's state as the RTL does. A constant selects the hold of
``wbb_ready``. The plan's protocol models section says what the model covers and
leaves out.

Results
-------

Four verifier threads, ``make model`` and ``make model-races``:

====================================================== ========= ======= =========== ====
Hold of ``wbb_ready``                                  Result    States  Rules fired Time
====================================================== ========= ======= =========== ====
pins, stage and skid register (release 1.2)            no error  352,020 3,512,308   63 s
none (release 1.0, ``model-race``)                     stale row 113,764 515,847     9 s
skid register alone (release 1.1, ``model-race-skid``) stale row 172,037 824,942     15 s
stage and skid register (``model-race-late``)          stale row 103,004 634,615     12 s
====================================================== ========= ======= =========== ====

A failing run stops at the first error that any thread meets, so its counts vary
from run to run (74,000 to 191,000 states, 5 to 20 s).

The first cut of the model let the cache post a WBB free only in a cycle after
beat 1's handshake. Then the skid-only and late holds passed as well (452,436
and 361,308 states). A write-back read pins its entry, and while any entry is
pinned ``wbb_ready`` rises only for a request that waited in the previous cycle,
so a free offered for the first time in C+1 is refused, and the allocate that
follows finds the beat held. A scratch copy in which reads pin nothing failed
on the skid-only hold in nine cycles, with the sequence of design review DR-27.
The interface now lets the free come in the cycle of beat 1's handshake
(design review G-3), which a cache that sees ``cdat_ready`` at the start of the
cycle can do, and with that both wrong holds fail.

Counterexamples
---------------

Skid register alone (entry 0)::

    C1  allocate of line 0
    C2  beat 0 taken, GO-WritePull
    C3  beat 1 taken, free posted and accepted in the same cycle
    C4  allocate of line 1 accepted: ready is high, the beat is in the stage;
        the old beat 1 is written to row 1
    C5  the copy applies the allocate and the old beat's report together,
        so beat 1 is set for line 1; the new beat 0 is taken
    C6  new beat 1 taken; a read moves it to the skid register
    C8  a snoop takes entry 0 on row 3 for line 1 while row 1 holds line 0

Stage and skid register, no pin term::

    C5  beat 1 taken, free posted and accepted
    C6  allocate of line 1 accepted: the hold starts only from C6;
        the old beat 1 is written
    C7  the copy applies the allocate and the old report together
    C10 a snoop on row 3 queues line 1 with row 1 holding line 0

None (release 1.0)::

    C3  beat 1 taken, free posted; reads move beat 0 to the skid register
    C4  free accepted
    C6  allocate of line 0 accepted while the old beats are unwritten
    C7  the old reports set both beat bits of the new allocation
    C9  a snoop on row 3 queues line 0 with row 1 holding line 1

Each case is a directed test of the testbench (plan, Verification).
