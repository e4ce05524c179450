Protocol model check
====================

The link protocol of Artery-XBAR is checked with two small Murphi models before
the packer, unpacker and allocator RTL is trusted. The message model
(``model/link_messages.m``) follows whole phases between slices, input ports,
the allocator and the unpackers, and checks what every message does to the
state that receives it. The pipeline model (``model/pipeline.m``) follows the
packer and the allocator cycle by cycle, with their registers and tables, and
checks that the one-cycle compare, grant and lock rules of the plan give the
same result as the message model. Both are explicit-state models for rumur.

``make model`` builds each model with rumur, compiles the generated verifier
with ``gcc -O2 -mcx16`` on two threads and runs it, in ``build/model/``. It
fails when either model reports an error, finds no verdict, or runs past five
minutes. ``make model-broken`` builds each deliberately broken variant and
fails unless every one of them reports its expected error. Neither target runs
in CI. rumur is the Debian package ``rumur`` (``apt-get install rumur``), and
the targets stop with a message when it is missing.


Message model
-------------

========================== ==================================================
part                       state kept
========================== ==================================================
manager side of a slice    outstanding requests in issue order (ID, target,
                           kind, beats), one ID to one target at a time
packer                     one sub-transaction per class, next write address,
                           next read address and last write control per peer,
                           last request-class and response-class
                           sub-transaction on its link
input port                 two-entry request queue and two-entry response
                           queue, last destination, beats and kind per class,
                           beats still to pass of the current sub-transaction
allocator                  per output and class: lock, round-robin pointer,
                           last source; per output: ``ott``, ``req_beats``
                           and ``rsp_beats`` credits
unpacker                   per class: sub-transaction being rebuilt, last
                           source from a header or marker; per source: next
                           write and read address, last write control, last
                           read RP; response code of the last kind 01 SP
subordinate side           OTT entries and inbound write beats, answered in
                           order per source and ID, in any order otherwise
========================== ==================================================

Three ports are modelled. Port 0 writes to port 1 and reads from and writes to
port 2, and port 1 reads from and writes to port 2. Requests therefore meet at
output 2, responses meet at output 0, and the link of port 1 carries both
classes. A port sends ready for a class when its input queue of that class has
room. The unpacker accepts every phase, and a request that arrives without an
OTT entry or buffer room is an error, so the credits are checked rather than
assumed. Credits are one OTT entry and two beats per output, and every burst is
one or two beats.

Every phase carries, as a ghost that no rule of the protocol reads, the
sub-transaction that its sender meant. A phase that the receiving state does
not expect is an error: a headerless first phase with no route or after a
sub-transaction of the other kind, a WA or RA inside a sub-transaction, an RP
or CO out of place, a marker inside a sub-transaction, or an omitted header
with nothing to restore.

To stay under five minutes, port 0 issues two requests and port 1 one, each
manager has one request outstanding, every request uses ID 0, the address space
has two burst positions, single-beat writes carry partial strobes and
two-beat writes full ones, reads are INCR, and write responses are OKAY. These
limits leave out longer histories of one pair (for example write, read, write
on one link), several IDs, FIXED reads, port 8, self-targeted requests, long
bursts and their splitting, and resets.

Pipeline model
--------------

The pipeline model has two sources and two outputs, writes only, and one
``clock`` rule per cycle. Its environment gives each source a new request
when that source's request buffer is empty, and returns the credits of a
completed write to its output in any later cycle. Within a cycle every stage
reads the registers as they stood at the start of it.

============== ============================================================
stage          behaviour in one cycle
============== ============================================================
packer         when the link register is empty or accepted in this cycle,
               loads the next phase; at the first phase of a sub-transaction
               it compares with its per-peer state (next write address, last
               write control, last request on the link)
link           accepts the register when the input queue had room at the
               start of the cycle
input port     two-entry queue; route of a headerless head from the last
               destination and beats, taken when the head is granted
allocator      per output: turn from the pointer stops at the first input
               whose head is a first phase for it; grants if ``ott`` and
               ``req_beats`` cover it, deducts them and moves the pointer
               past it, else grants nothing and keeps the pointer; a
               headerless grant from another input than the last source
               puts a marker in the output register instead of the phase
lock           the locked input's head moves each cycle, and the lock
               clears as the last beat moves, so the next grant comes in
               the next cycle
destination    rebuilds the write from the output register and checks it
============== ============================================================

Source 0 issues three writes and source 1 two, all INCR, and source 1 writes
only to address 0 of output 0. Each output has two OTT credits and two beat
credits. Reads, the response class and its arbiter, strobes, and the
alternation of the two classes on a link are left out here, because the
message model holds them.

Checks
------

=================== =======================================================
check               how
=================== =======================================================
ownership           a request reaches the port that it names and is
                    attributed to its own source; a response reaches the
                    manager that asked, is attributed to the port that was
                    asked, and answers the oldest outstanding request of its
                    ID
data                address, burst type, beats, ID, strobes, and the code of
                    every read beat, as rebuilt by the unpacker, equal what
                    the sender meant
order               per source and ID through the oldest-request match;
                    per class through the restoration state, which is wrong
                    after any reordering of one source's sub-transactions
room                granted requests never exceed the destination's OTT
                    entries or inbound beats
deadlock            every run is bounded, so a state with no rule enabled
                    before every request is answered is reported as a
                    deadlock; each request is therefore answered on every
                    path, not only on some
starvation          a first phase waiting at an output is passed by at most
                    one grant to another input
=================== =======================================================

Results
-------

========================== ============ ========== =============================
model and variant          states       seconds    result
========================== ============ ========== =============================
message, as specified      1,007,355    48         no error
pipeline, as specified     1,145,914    38         no error
========================== ============ ========== =============================

The figures are for one run of ``make model`` on two threads. Each broken
variant below stops at its first error. They run on one thread, so that the
search order, and with it the first error, is the same in every run.

=========== ============================================== ================================================================
variant     change                                         reported error
=========== ============================================== ================================================================
message 1   RP omitted after a write response to the peer  headerless first phase after a sub-transaction of the other kind
message 2   no source markers                              write control omitted with none to restore
message 3   kind 01 SP code kept past its read response    response code differs
message 4   write responses return no beat credits         deadlock
pipeline 1  packer state written as the link accepts       restored address differs
pipeline 2  turn passes over a request short of credits    request overtaken more than once
pipeline 3  refused request takes the output's last source write attributed to the wrong source
pipeline 4  route taken as a header enters the input queue write header omitted with none to restore
=========== ============================================== ================================================================

Decisions and findings
----------------------

The specification as written fails in the pipeline model (variant 1). The
packer compares in the cycle in which it loads the link register, and to keep
8 cycles per burst it loads the first phase of the next sub-transaction in the
cycle in which the last phase of the previous one is accepted. If the packer's
state changes only when the link accepts a phase, that compare sees the state
from before the previous sub-transaction. Three single-beat INCR writes to one
peer at X, X+8 and X+8 then send the third with no header, and the peer
restores X+16. The models therefore write the packer's state as a phase enters
the link register. The register holds that phase until it is accepted and never
withdraws it, so a refused offer changes nothing that will not be sent. The
unpacker's state still changes when a phase is accepted on ``li``. With the
literal rule and no forwarding, every back-to-back burst would also resend WA,
so the 8-cycle figure would fail too.

The remaining points are readings that the models had to choose, and the
specification should state them.

* The response code of a kind 01 SP holds until the end of its read
  response. Every read response starts from its RP code, sent or restored.
  The phrase "until another SP of this kind" read literally carries the code
  into the second beat of the next read response (message variant 3).
* The RP compare for omission uses the RP code of the previous read
  response, not a code that an SP set on a later beat.
* The CO of a write is omitted only when WA is omitted too. The plan's "can be
  sent with no header at all" allows this reading, while Table 3 of "SNP: A New
  On-Chip Communication Protocol for SoC" (Section 3.2) would also allow WA
  followed by WD.
* A request-class SP of kind 00 at a sub-transaction boundary is the first
  phase of a headerless write. The input port routes it by the last
  destination and the output puts the marker ahead of it.
* The input port takes the last destination, beats and kind of a class when
  the first phase of a sub-transaction is granted, never when a header enters
  the queue (pipeline variant 4).
* A request that its credits do not cover leaves the pointer, the lock and the
  output's last source unchanged (pipeline variant 3).
* The marker takes the output register for one cycle, and the granted first
  phase moves in the next cycle, under the lock.
* A manager that sends one ID to a second target waits until the first has
  been answered. The link keeps order only between one pair of ports.

Bench scenarios
---------------

Each counterexample gives one directed test for the testbench. Addresses are
in 8-byte beats of INCR bursts with equal control unless stated.

#. Stale compare. Slice A writes three single-beat bursts to slice B, at X,
   X+8 and X+8, back to back, with B's link free. The third write must reach
   B's ``m_axi`` at X+8 with its own data.
#. RP after a write response. A writes one beat to B and then reads one beat
   from B with the same ID, both answered OKAY. B's read data must reach A with
   RLAST on the one beat, and B's next response to another port must be routed
   correctly.
#. Source marker. A and C each write to B, then A writes again to B at its next
   address with the same control. B's ``m_axi`` must see the last write with
   A's ID ``{A, id}`` and A's address, and its B response must reach A.
#. Response code scope. A reads two 2-beat bursts from B with one ID. B answers
   the first with OKAY then SLVERR and the second with OKAY on both beats. A's
   ``s_axi`` must see OKAY on both beats of the second burst.
#. Credit return of writes. A writes to B until B's ``req_beats`` credits have
   been used several times over. Every write must complete, which fails if a
   write response returns no beat credits.
#. Stop at turn. With B's request credits short of a 16-beat write from A, C
   sends single-beat writes to B. After A's write reaches the turn, at most one
   write of C may be granted before it.
#. Refused headerless request. A writes to B, C writes to B, and A's next write
   to B, which goes with no header, meets B's credits used up. When the credits
   return, B's ``m_axi`` must see that write with A's ID and address.
#. Route at the head. A sends a headerless write to B that waits for B's
   credits and, behind it in the input queue, a write with a header to D. The
   first must reach B and the second D.

The testbench's ``ordering`` run holds scenarios 1 to 5 and a combined form of
7 and 8 as directed cases. Scenario 6 is not a directed case. The stress run's
case of four ports keeping short writes waiting while a 16-beat write waits
for the same target checks that the long write is granted within a bound, but
not the stricter rule that at most one short write passes it.
