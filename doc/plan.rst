Artery-XBAR implementation plan
===============================

Artery-XBAR is the nine-port fabric switch of the camera and video SoC. Ports 0
to 7 are port slices, eight placements of one hard partition (``port_slice``).
Each slice turns one AXI4 subordinate port (``s_axi``, driven by an outside
manager) and one AXI4 manager port (``m_axi``, driving an outside subordinate)
into one link to the crossbar. Port 8 is an AHB-Lite bridge at the top level
(``artery_xbar``). The top holds the nine link input ports, the allocator, the
crossbar data path, the bridge, the APB register block and the reset
synchronizers. The fabric clock ``clk`` runs at 1.06 GHz (943 ps) in ASAP7.

What is seen at the block's ports and registers is specified in
the interface document (``doc/interface.rst``). This document describes the implementation: the link
protocol, flow control, the pipeline, clocking and the floorplan.

.. contents::
   :local:
   :depth: 1


Levels and sizes
----------------

=============== ============================= ============ ============ ===============
level           instances                     estimate     plan         ``cells`` limit
=============== ============================= ============ ============ ===============
``port_slice``  ``u_slice0`` to ``u_slice7``  22,000       37,000       44,000
``artery_xbar`` top, own cells                17,000       42,500       34,000
whole design    eight partitions and the top  193,000      338,600
=============== ============================= ============ ============ ===============

The estimate and plan count placed standard cells, without taps, fill and
decaps, and the ``cells`` limit counts synthesized cells, buffers and ties
aside. The whole design also holds 32 register-file macros, four in each
partition.

The region count ``REGIONS`` (8 to 24) is the sizing parameter. It is set in
``rtl/artery_config.vh`` from the first synthesis and the growth seen at the
first placement, to bring the placed total nearest the estimate of 193,000
cells. At 8 regions the placed total came to 338,637 cells, because the
registers that the specified function needs (about 9,500 a partition) take an
inverter and, with an enable, a multiplexer cell each in ASAP7. The planned
sizes above are therefore the measured ones of the first complete layout, with
the function unchanged and nothing added: about 37,000 placed cells a
partition and 42,500 at the top, 8 x 37,000 + 42,500 = 338,500, rounded to
338,600. The estimate of 193,000 stays in the table for reference. The target
check holds the placed total to this plan within 15%, so that growth from
repair or the ECO is still caught. The counts behind the choice are recorded in
``runs/``.


Link protocol
-------------

Every port meets the crossbar over one link. Each direction carries
``valid``, ``ready``, ``phase[2:0]`` and ``data[63:0]``. The phase codes are
those of "SNP: A New On-Chip Communication Protocol for SoC", Table 1.

===== ====== ======== ==========================================
code  phase  class    contents
===== ====== ======== ==========================================
000   IDLE   none     never presented with ``valid`` high
001   RP     response response header
010   RD     response read data beat
011   SP     either   special phase, class in ``data[63]``
100   CO     request  control header
101   WA     request  write address header
110   WD     request  write data beat
111   RA     request  read address header
===== ====== ======== ==========================================

Sub-transactions follow the sequencing rule of the SNP paper (Section 3,
Tables 2 and 3). A write request is {WA}-{CO}-[WD]+, a write response is RP, a
read request is {RA}-CO, and a read response is {RP}-[RD]+. Braces mark a phase
that restoration may omit.

Header fields
~~~~~~~~~~~~~

The header phases WA, RA, CO and RP carry the routing fields at fixed
positions, so that the crossbar decodes them without state.

=============== ==========================================================
bits            field
=============== ==========================================================
``data[63:60]`` destination port (0 to 8)
``data[59:56]`` source port (0 to 8)
``data[55:48]`` beats minus one (0 to 15)
``data[47:40]`` zero
=============== ==========================================================

WA and RA carry the address in ``data[39:0]``. CO and RP carry the fields
below, with every other bit zero.

=============== ============== ==============
bits            CO             RP
=============== ============== ==============
``data[7:0]``   AXI ID         AXI ID
``data[9:8]``   ``size[1:0]``  response code
``data[10]``    ``size[2]``    zero
``data[12:11]`` burst type     zero
``data[13]``    lock           zero
``data[17:14]`` cache          zero
``data[20:18]`` protection     zero
``data[24:21]`` QoS            zero
``data[25]``    write flag     write flag
=============== ============== ==============

The beat count of a write response is that of the write part it answers, so
that the allocator can return its credits. An SP carries ``data[63]`` as its
class (0 request, 1 response) and ``data[62:61]`` as its kind.

======= ========= ========================================================
kind    class     meaning
======= ========= ========================================================
00      request   byte strobes ``data[7:0]`` for the next WD only
01      response  response code ``data[1:0]`` for the next RD and the
                  later beats of the same read response, until another
                  SP of this kind
10      either    source marker, source port in ``data[59:56]``
======= ========= ========================================================

SP is never a beat. A WD that is not preceded by a strobe SP has all strobes
set. The RP of a read response, restored or sent, sets the code of its first
beat. A response-code SP changes the code for the following beats of the same
sub-transaction only. The packer sends one before every beat whose code differs
from the previous beat's.

Restoration
~~~~~~~~~~~

The packer of each slice keeps, for each peer, the next write address, the
next read address and the last write control. The unpacker keeps the same state
for each source, and also the last read RP of each source. The packer's state
changes when a sub-transaction's phases are loaded into its link register,
because a loaded phase is never withdrawn and the next sub-transaction is
compared in the cycle in which the last phase of the previous one is taken.
Waiting for the link to take the phase would compare the next one against
stale state, and back-to-back bursts would lose their restoration. The
unpacker's state, and the crossbar's routes and last sources, change only when
a phase is taken, never on an offer that is refused.
After a sub-transaction of address ``a``, ``n`` beats and size ``s`` to peer
``p``, the next address of that kind is ``a + (n << s)`` (40 bits, wrapping) if
the burst was INCR, and is invalid otherwise.

The packer omits:

* WA when the burst is INCR and its address equals the peer's valid next write
  address;
* RA when the burst is INCR and its address equals the peer's valid next read
  address;
* the CO of a write when every CO field and the beat count equal the peer's
  last write control, and the write can be sent with no header at all (below).
  A write with WA omitted but CO present is routed by its CO. A write whose WA
  is sent also sends its CO, although the SNP paper's Table 3 would allow WA
  followed by WD.
* the RP of a read response when its ID, code and beat count equal those of the
  previous response-class sub-transaction's RP on the link, and that one was a
  read response to the same peer. The code compared is the RP's, not that of a
  later response-code SP.

The CO of a read request and the RP of a write response are never omitted.
Restoration is tracked per kind, so reads and writes between one pair of ports
can interleave without losing address restoration, but a read request between
two writes still makes the second write carry its CO.
A write request goes with no header at all only when the previous request-class
sub-transaction on the link was a write to the same peer with the same beat
count, and a read response only when the previous response-class
sub-transaction was a read response to the same peer with the same beat count.
Otherwise the crossbar would route it with the wrong destination or count, or
lock the output for the wrong number of beats. Nothing is omitted on a link to
or from port 8.

Routing of headerless sub-transactions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link input port keeps, for each class, the destination, the beat count and
the kind of the last sub-transaction, taken when the head of its queue is
granted, not when it enters the queue. A headerless one is routed with them.
A strobe SP at a sub-transaction boundary is the first phase of a headerless
write and is routed, and preceded by a marker, like a WD. A request that the
allocator refuses leaves the output's pointer, lock and last source unchanged. Each
output keeps, for each class, the source of the last sub-transaction that it
carried. When the allocator grants a headerless first phase from input ``i`` to
an output whose last source for that class is not ``i``, the output first
carries an SP source marker of that class for one cycle. The unpacker takes
the source of a headerless sub-transaction from the last header or marker of
its class on its own link.

Long bursts
~~~~~~~~~~~

Fabric bursts are at most 16 beats. The source slice splits an AXI4 INCR burst
of more than 16 beats into parts of 16 beats and a last part of the rest. Part
``k`` starts at the address of beat ``16k`` of the original burst. The
destination sees every part as a burst of its own with the same ID. The source
merges the responses: the B response carries the first code other than OKAY
among the parts, else OKAY, and the R beats come back in order with RLAST on
the last beat of the last part.


Link timing and flow control
----------------------------

The sender keeps one register for each class and presents one of them. When
both hold a phase it presents them in turn. The receiver derives ``ready`` from
the class of the phase presented (the phase code, and ``data[63]`` for an SP)
and from a registered room flag per class, so a request refused for want of room
never holds up a response. When the presented phase is refused, the sender may
present the other class in the next cycle. This holds in both directions:
``lo_*`` from a slice to the top and ``li_*`` from the top to a slice.

Because ``ready`` depends on the phase presented, it makes a round trip across
the partition boundary within one cycle. The round trip is budgeted in the flow
documents: ``li_ready`` leaves a slice within 165 ps of ``li_phase`` arriving,
and ``lo_ready`` reaches a slice 450 ps after the clock edge. Neither is inside
the allocator loop. The top keeps a two-entry output queue per class with a
registered room flag, so the allocator never waits for ``li_ready``, and
``lo_ready`` only decides which class register of the slice is refilled.

Every response sinks:

* a slice sends a read request only after it has reserved the response's beats
  in its inbound buffer, an entry in its manager-side OTT and, for a burst's
  first part, one of the 32 entries of its read-burst queue;
* a slice sends a write request only with an OTT entry and one of the 32
  entries of its B queue, which it keeps until the B transfer on ``s_axi``, so
  a write response is taken off the link even while BREADY is low;
* the bridge has one transfer outstanding;
* a write request leaves the source slice only when all beats of its part are
  in the outbound buffer.

Requests are granted only into room. For each output 0 to 7 the allocator keeps
three credit counts.

=============== ======= =========================================== ==================
count           reset   deducted at the grant of                    returned at
=============== ======= =========================================== ==================
``ott``         32      every request, 1                            its response, 1
``req_beats``   64      a write, its beats                          its write response
``rsp_beats``   64      a read, its beats                           its read response
=============== ======= =========================================== ==================

A credit returns when the last phase of the destination's response is taken
into the destination's own input port. The return is registered, so a grant can
use it from the second cycle after that phase was taken. A grant deducts its
credits in the cycle after it, from registered counts, and the allocator never
sees a count that the grant of the cycle before has not yet reduced. A slice frees the matching OTT entry and buffer space no later than
the cycle in which that phase is taken.

The allocator's round-robin turn is chosen anew in every cycle. It stops at
the first input, counted from the pointer, that requests the output in that
cycle. If the credits or the output queue's room do not cover that request,
nothing is granted to the output in that cycle, and the pointer stays. A
request that arrives between the pointer and a stalled input can be granted
first, but the pointer then moves past it, so a short request can never starve
a long one. Responses have their own arbiter and are never held back by
credits.


Units and pipeline
------------------

Slice
~~~~~

============================ ==================================================
unit                         job
============================ ==================================================
AXI4 subordinate interface   AW, W and AR registers, burst splitting, B and R
                             return in AXI order per ID
address decoders             ``REGIONS`` regions at 4 KB granularity, one
                             table and one comparator set each for AW and AR
manager-side OTT             ``fakeregfile_32x46``: ID, destination, length and
                             return order of each outstanding request
outbound burst buffer        ``fakeregfile_128x64``: s_axi write data (request
                             region) and m_axi read data (response region)
packer                       picks the next phase, compares with the per-peer
                             state and omits phases, in one cycle
unpacker                     rebuilds omitted phases from the per-source state
inbound burst buffer         ``fakeregfile_128x64``: write data for m_axi W
                             (request region) and read data for s_axi R
                             (response region)
subordinate-side OTT         ``fakeregfile_32x46``: source, ID, length and order
                             of each request issued on m_axi
AXI4 manager interface       AW, W and AR to the outside subordinate, B and R back
============================ ==================================================

Each buffer has a request region and a response region of 64 entries. The write
strobes of the request regions are kept in 64x8 register arrays, and the read
response codes of both response regions in 64x2 register arrays. Read data from
``m_axi`` R is written into slots reserved for its request, found by the oldest
outstanding read with that RID, because an outside subordinate may interleave
the beats of different IDs. A read response is sent in the order in which its
read was issued on ``m_axi``, and it may start before its last beat has arrived.
Its output then stays locked until the last beat has come. Write responses are
sent in the order of the writes on ``m_axi``.

The parts of a split read take their reservations one after the other, and no
later AR takes a reservation before its last part has one. Otherwise reads to a
slow target could fill the inbound response region while a long read on s_axi R
waits for room for its next part. On ``m_axi`` WVALID never waits for AWREADY.
AW is presented no later than the first W beat of its write. The
outbound buffer's one write port is shared by s_axi W and m_axi R. When both
have a beat waiting they take turns, so a full-rate read stream can never lock
out the slice's own write data. The inbound buffer's one read port is shared by
m_axi W and s_axi R in the same way, and so is its one write port by the write
and read data that arrive on the link.

Top
~~~

==================== ===========================================================
unit                 job
==================== ===========================================================
link input ports     nine, each with a two-entry request queue and a two-entry
                     response queue, and the class, destination, beats and last
                     phase of each head
allocator            per output and class: round-robin pointer, lock, last
                     source, source marker; per output: credits; after a grant
                     the pointer moves to the input after the winner
crossbar data path   selection per output and class into a two-entry output
                     queue per class, whose registered room flag the
                     allocator reads, so that the slice's ready bits stay out
                     of the grant loop
AHB-Lite bridge      port 8, with its own copy of the region table
APB register block   APB4 subordinate on ``pclk``, handshake synchronizer
configuration bus    clk-domain broadcast of region writes to the eight slices;
                     a slice applies a write within two cycles of ``cfg_we``,
                     and the APB side is acknowledged three cycles after it
reset synchronizers  ``rst_n`` in ``clk``, ``presetn`` in ``pclk``
==================== ===========================================================

The link input ports sit beside the allocator at the centre of the spine. The
slices drive ``lo_*`` from registers and take ``li_*`` into registers. For each
output and class, request, grant, lock and pointer update happen in one cycle,
and the granted phase moves into the output register in the same cycle. The lock
clears as the last phase moves, so the next grant follows with no bubble. The
base design keeps at least 80 ps of setup slack at the slow corner on the
allocator's endpoints, the reserve for the urgent-port change.

Latency
~~~~~~~

Latency counts from the cycle of the last handshake that completes a request at
the source's ``s_axi`` (AR, or the last W beat of a write whose AW has been
accepted) to the cycle in which ARVALID or AWVALID rises at the destination's
``m_axi``, and from the first R or B handshake at ``m_axi`` to the first RVALID
or BVALID at the source's ``s_axi``. The uncontended values are fixed by the
reference model and the RTL keeps to them exactly.

=================== ======== =========================================================
path                cycles   stages
=================== ======== =========================================================
read request        8        s_axi register, decode, packer and link register (RA),
                             link register (CO), input port, output register,
                             destination link register, unpacker, m_axi register
write request       8        the last beat enters the outbound buffer while the
                             write's headers are packed, then as a read
read response       10       m_axi R register, outbound buffer write and read,
                             packer, input port, output register, link register,
                             inbound buffer write and read, s_axi R register
write response      8        m_axi B register, subordinate-side OTT, packer, input
                             port, output register, link register, unpacker, s_axi B
=================== ======== =========================================================

The values hold for a request whose address phase is sent. One whose address is
restored takes one cycle less, because the CO is then the first phase. A write
with no header at all takes 8 cycles, because its first phase is a data beat
read from the outbound buffer. A source marker at the output adds one cycle. The limit is 12 cycles for every path.

Throughput
~~~~~~~~~~

Back-to-back sequential 8-beat bursts between one pair of ports take 8 cycles
per burst, one link phase per cycle. Writes go as WD phases alone and reads come
back as RD phases alone, because restoration removes every header but the CO of
each read request, which uses the other direction. Without restoration a write
needs WA, CO and 8 WD, so 10 cycles. At 1.06 GHz and 8 bytes a beat this is
8.5 GB/s per port and direction. The figure is for one kind of traffic at a
time between the pair. When reads and writes between the same pair run at once,
the read COs and the write RPs share the links with the data and a burst takes
9 to 10 cycles.

The figure assumes an outside subordinate whose first R beat follows the AR
handshake by at most 16 cycles, with the beats of a burst back to back. The
response region of 64 beats then holds the eight bursts that are in flight over
the round trip of about 40 cycles. A read latency above about 30 cycles lowers
the rate, but nothing hangs.


Clocks, resets and modes
------------------------

========= ======== ========== ========= ==============================================
clock     port     ``func``   ``shift`` logic
========= ======== ========== ========= ==============================================
``clk``   ``clk``  0.943 ns   10 ns     everything but the APB interface
``pclk``  ``pclk`` 10 ns      10 ns     APB interface, asynchronous to ``clk``
========= ======== ========== ========= ==============================================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, clock gates are open through their test enable, and the
reset synchronizers are bypassed.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
reset synchronizer in their own domain. ASAP7 has no scan flip-flop with an
asynchronous reset, so every register outside the synchronizers takes a
synchronous reset or none. The slices take the synchronized fabric reset on
their ``rst_n`` pin and register it once before use. The pin also gates every
AXI valid and ready output of the slice, so that they fall as soon as ``rst_n``
asserts. When the reset ends, those outputs come from registers that the
registered reset still holds at zero for one cycle, so the gate never passes a
rising edge from the reset pin. The bridge gates ``ahb_hreadyout`` the same
way.

The registers of the reset synchronizers use flip-flops with an asynchronous
reset and are left out of the scan chains. In ``shift`` and in any scan test
``test_mode`` bypasses them.

The APB side is held in reset until the second rising edge of ``pclk`` after
``presetn`` rises. Until then ``apb_pready`` is low and an access waits. STATUS
bit 0 is set while ``rst_n`` is low and falls at the second rising edge of
``pclk`` after ``rst_n`` rises.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Only the APB register block crosses between ``pclk`` and ``clk``. It uses a
four-phase handshake. The APB side holds the address, data and direction in
registers, then raises a request. The ``clk`` side synchronizes the request,
performs the access, captures read data in a register and raises an
acknowledge. The APB side synchronizes the acknowledge, completes the access,
and lowers the request, and the ``clk`` side then lowers the acknowledge. The
held address and data are not reset by ``presetn``, so a write that is crossing
when ``presetn`` asserts is applied whole or not at all.

After its own reset the ``clk`` side performs no request until it has
restarted with the APB side. It holds a restart signal high from its reset,
waits for the APB side's restart acknowledge to be low and then high while the
request is low, and then lowers the restart and takes requests. The APB side
holds the acknowledge low while it sees the fabric reset and while ``presetn``
holds it in reset, and raises no request while the acknowledge is low or it
sees the restart. It ends an access in flight with PSLVERR when it sees the
reset or the restart. The acknowledge therefore falls after every fabric reset
before the ``clk`` side can arm, and it falls at the same edge as the APB side
drops a request raised before the reset, so that request is never performed
after it. Pulses of ``rst_n`` that come close together only repeat the wait.
The ``clk`` side keeps its captured read data through its reset.

The restart ends at most 9 ``pclk`` cycles after ``rst_n`` rises. The APB side
stops seeing the reset at the fourth ``pclk`` edge after the rise (the fifth
where the release of its synchronizer resolves late), and raises the
acknowledge at the next edge. The ``clk`` side, out of reset within four
``clk`` cycles of the rise, lowers the restart within four ``clk`` cycles of the
acknowledge, and that passes two ``pclk`` flops. A waiting access raises its
request at the next edge, the ninth at the latest, and completes four ``pclk``
cycles later, as it would without a reset. Where ``presetn`` rises later, the
APB side leaves its reset at the second or third edge after it and raises the
acknowledge at the next, and the request follows three edges later.

On the APB side a reset synchronizer of ``rst_n`` in ``pclk`` asserts at once.
The state machine and the held registers' clock gate read it only after two
more flops on ``pclk``, because its assertion is asynchronous to ``pclk``, and
then complete a waiting access with PSLVERR. That view comes two or three
``pclk`` edges late, so one more flop samples the synchronizer at every edge.
STATUS reads that flop, and a ``clk``-side access that completes while it is
set ends with PSLVERR and read data 0, so every access that is waiting as
``rst_n`` asserts ends with PSLVERR. The flop feeds only the output ports,
which the requester samples a whole ``pclk`` cycle later.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan covers every register but the synchronizers' first stages and the
reset synchronizers. ``scan_in``
and ``scan_out`` have one bit per chain. Each slice has four ``clk`` chains. The
top has four ``clk`` chains of its own and one ``pclk`` chain. ASAP7's scan
flip-flop has only QN, so chains invert. Chains are stitched by placement and
put in the order of the clock tree once it is built: each chain keeps its
flops and takes them leaf by leaf, from the latest clock arrival at the fast
corner to the earliest, so that a shift path joins two flops on one clock leaf
or goes from a later leaf to an earlier one. No chain ends on a
synchronizer's first stage. Clock gates, synchronizers and
SRAMs stand behind wrappers (``rtl/lib``).

Hold repair
~~~~~~~~~~~

Hold is repaired from the clock tree on, at the slow and the fast corner, with
10 ps kept in hand on top of the 8 ps hold uncertainty. Near zero slack,
sign-off reads hold at FF up to 5.3 ps short of the flow on scan inputs and up
to 16.9 ps short on functional paths at the top (run t54), so the margin stays
(``runs/hold_recovery.rst``).
At the top, hold repair may use the library's hold cells, ``HB1xp67`` to
``HB4xp67``, which the flow otherwise bars with every fractional drive; they
are freed for the hold repair call alone and come in only as new cells. The
partition's hold repair uses whole-drive buffers, because hold cells on its
input paths cost the partition 7 to 10 ps of sign-off setup and the link loop
through the top far more. The top leaves the hold of its output ports, and of
every input but the scan and AHB-Lite inputs, to sign-off: its port budgets
count from the mean clock arrival, which sign-off places about 40 ps earlier
at FF than the flow does.


Memories
--------

=========================== ========== ======= =============================
macro                       per slice  total   use
=========================== ========== ======= =============================
``fakeregfile_128x64`` 1R1W 2          16      burst buffers
``fakeregfile_32x46`` 1R1W  2          16      OTTs
=========================== ========== ======= =============================

The kit's simulation models of these macros have the wrong ports, so the
project writes its own (``rtl/mem``). Reads are synchronous: ``rdata_out``
follows the rising edge of ``rclk`` at which ``ren_in`` is high, 218 ps later
in the kit's Liberty. Their Liberty is typical only, so sign-off derates them by
10%, and figures that rest on them are estimates. The kit's Liberty charges
about 5.7 mW a macro in clock energy, where the specification assumes 1.5 mW
and 0.6 mW. The flow therefore writes a run-time view of each without internal
power, and sign-off adds the assumed figures.


Floorplan
---------

Each slice is a 2:1 rectangle with its long axis north-south, sized at 56%
utilization from its first synthesis with the macros counted. The outer short
edge carries the 644 AXI pins of ``s_axi_*`` and ``m_axi_*`` on M3 and M5. The
short edge facing the spine carries the 191 pins of ``lo_*``, ``li_*``,
``cfg_*``, ``port_id``, ``clk``, ``rst_n`` and scan. The burst buffers stand
upright in the middle band with their pins toward the logic, and the OTTs sit in
the outer band clear of the AXI pins. The partition routes on M1 to M5 and has
its supply pins on M5.

The top has two rows of four slices, north and south of an east-west spine. The
north slices are placed as drawn and the south slices mirrored, so that every
link edge faces the spine. Plain channels between slices are at most 10 um
wide. The spine holds the input ports, the allocator and the crossbar at its
centre, with the bridge and the APB block at its west end where ``ahb_*`` and
``apb_*`` enter. The top routes signals on M1 to M7 and power on M8 and M9. The
sizes and budgets are derived in the flow document (``doc/flow.rst``).

The 3% static IR-drop limit is shared between the levels because their drops
add. The partition keeps 1% from its M5 pins to its cells, and the top keeps 2%
from the SoC's feed points to the partitions' pins and its own cells. The top's
analysis charges every slice instance with the power of its own run.


RTL freeze
----------

The RTL is frozen as of commit 7842e89, which set the region count to 8. The
first layouts of both levels, their sign-off runs, the model checks and the
testbench have called for no change to it since. From the freeze on, an RTL
change needs a reason from a sign-off report, a review finding or a failing
test, which its commit names. The urgent-port change below is not an RTL change
of the base revision: it is a patch that the ECO applies to a copy.

Release 1.1 changes the RTL twice, for the 1.12 GHz grade, and both changes
are in the 943 ps build as well (``runs/grade_1g12_close.rst``):

* the bridge's region lookup compares each bound by a tree instead of a chain
  and selects the lowest-numbered hit by a tree: the release run's worst top
  path (the flow's report, +29.4 ps at 943 ps, -6.1 ps at 893 ps) ran through
  the chain. The cycle behaviour is unchanged; ``make region-lookup-equiv``
  proves the table equal to its release 1.0.1 form;
* the round robin's winner (``rr_winner`` in ``class_arbiter.v``) is kept as
  nets of its own through synthesis: at 893 ps synthesis folded it into the
  read-slot and lock logic, and the urgent-port change, which finds the
  winner on the routed netlist, stopped (runs g2 and g6). The attribute
  changes no function.


ECO revision
------------

The urgent-port change ships as a second revision on the routed top. The
``URGENT`` register at 0x00C becomes read-write on the ``clk`` side, with the
urgent port ``u`` in bits 3:0 and the enable in bit 4. Its reset, its errors and
the time at which a write takes effect are specified in the interface document.
The allocator applies a write in one ``clk`` cycle, to every output at once,
and takes no override in that cycle. Only the request class is affected.
Responses keep their own arbiter.

Each request-class arbiter of outputs 0 to 7 already holds the source of its
latest grant as a one-hot register (``last_source``, cleared by ``rst_n``),
which the marker rule reads. The history bit ``h[o]`` is that register's bit
for ``u``: it is 1 when the latest request-class grant of ``o`` went to the port
now held in bits 3:0. At every request-class grant, with the enable set or
clear, ``h[o]`` therefore becomes 1 if the winner is ``u`` and 0 otherwise.
Because the bit is decoded and not stored, a write that changes bits 3:0 gives
at once the history of the new urgent port, and a write of bit 4 alone leaves
the history as it is.

The urgent rule is evaluated in every cycle in which the request class of ``o``
can take a grant, that is, every cycle in which its lock is clear. The lock
clears as the last locked phase moves, so the grant that follows a
sub-transaction with no bubble is made in such a cycle. A boundary of ``o`` is
such a cycle in which a request-class grant is made, and the previous boundary
is the previous grant. Idle cycles, and cycles stopped on credits or on
output-queue room, leave ``h[o]`` and the pointer unchanged.

At a boundary of ``o`` with the enable set, ``u`` requesting ``o`` and ``h[o]``
clear, ``u`` takes the turn in place of the round-robin choice. An override
grant leaves the pointer. A round-robin grant moves the pointer past the winner,
also when the winner is ``u``. As in the base revision, the turn is chosen anew
in every cycle, here from the current requests, the pointer, ``h[o]`` and
``URGENT``. If the credits or the room do not cover the chosen request, nothing
is granted to ``o`` in that cycle, and the pointer and ``h[o]`` keep their
values. With bit 4 clear the grants are those of the base revision cycle for
cycle.

While ``URGENT`` is not written, these bounds hold for every output ``o``:

* while another input requests ``o``, ``u`` wins at most two boundaries of
  ``o`` in a row;
* while ``u`` requests ``o``, no two boundaries in a row go to other inputs;
* any requesting input other than ``u`` is granted within 16 grants of ``o``
  (8 in the base revision).

The change adds 6 flops, ``URGENT`` bits 4:0 and ``urgent_settle``, and about
100 gates. The requirements' estimate of about 14 flops counts a stored history
bit for each output. Here the history comes from the last-source register that
each arbiter already keeps, which holds the same fact and also stays right
across a change of ``u``. Output 8 takes no request-class traffic, because no
region can target port 8, so it has no request-class arbiter and no override.
The new flops join existing clock leaves and the top's scan chains 32 to 35.
Which chain each one joins is decided by the layout ECO and reported with it.

A write of ``URGENT`` also sets ``urgent_settle`` for one cycle, and the
override is held off at every output while it is set, that is in the first
cycle of the new value, whether the value changed or not. No register then
loads a value that depends on ``URGENT`` before the second ``clk`` edge after a
write, so the revision's constraints give the paths from the five ``URGENT``
flops two cycles (a multicycle path of 2 for setup and 1 for hold), except on
their own hold loop. The assertion ``urgent_settled`` in the class arbiter
fails on an override in a cycle in which its ``URGENT`` inputs have just
changed.

The override is applied after the round robin's winner, so the round robin
keeps its own path and the winner passes one more gate, an ``AO32``
multiplexer, on its way to the queues and the arbiter's registers. The turn
that steers the multiplexer takes three gate levels from the request terms and
from ``last_source``, and two from ``urgent_settle``. From ``URGENT`` the
decode adds an inverter and an ``OR4``, and in one cycle these six levels, the
multiplexer included, missed setup by 62 ps at SS on the routed top. With the
two cycles, the multiplexer and its wires still take about 85 ps on the paths
into the queues' head-control registers, whose slack in the base is +63 ps at
SS, so the layout ECO also gives about 40 cells on those paths a faster
threshold voltage in place. The allocator's own endpoints keep about 27 ps of
the 80 ps reserve.


Speed grade 1.12 GHz
--------------------

The SoC's faster bin needs the same block at a fabric clock of 893 ps
(1.12 GHz, 8.96 GB/s per port per direction), as a second implementation of
the same RTL beside the release at 943 ps, which stays as it is. Everything
above holds unchanged except the fabric period: 893 ps at SS (0.63 V,
100 C) with hold at FF, 28 ps setup and 8 ps hold uncertainty, 5% OCV, APB at
100 MHz asynchronous, scan shift at 100 MHz, both modes. The SoC's port delays
do not scale (425 ps on AXI4, 380 ps on AHB-Lite, 5 ns on APB), so the
internal share of every port path shrinks by 50 ps. Outlines, layers, the SLVT
cap of 32% of cells, the static IR drop of 3% per rail, 8 cycles per burst, at
most 12 cycles of latency and the 32 macros are those of the release; the
function stays cycle-exact to the reference model with no added stage, and
the urgent-port revision is built on the grade's routed base by the same
script, within 300 cells added or moved, with the partitions and the clock
tree frozen. The limits are ``signoff/port_slice_1g12.limits.toml`` and
``signoff/artery_xbar_1g12.limits.toml``.

The grade's constraints are the release's, by mode, with the fabric period
set for 893 ps and every exception and its reason unchanged. They are not
kept as files of their own: ``make grade-1g12-src`` copies the source tree
into ``build/1g12/src`` and sets the period there (``scripts/grade_tree.py``),
and the copy's make builds the grade in ``build/1g12/build``
(``make grade-1g12-layout``). Its sign-off configurations,
``signoff/*_1g12.toml``, read the copy and that build, and
``make grade-1g12-early`` runs sign-off's early checks on them.

What changed in the implementation for the grade, layout by layout
(``runs/grade_1g12_first_look.rst``, ``runs/grade_1g12_close.rst``):

* the partition's link budgets, derived from the top's use of the link's two
  handshake loops in the first layout (g1): 330 ps in on ``li_*`` and 380 ps
  out on ``li_ready``, 20 ps less each than at 943 ps, which leaves the
  partition 155 ps for its part of the ``li`` loop; the AXI4, AHB-Lite, APB,
  scan and configuration budgets are the release's, since the SoC's delays do
  not scale and the top's broadcast is registered (``doc/flow.rst``, section
  Budgets);
* two RTL changes, also in the 943 ps build (section RTL freeze): the
  bridge's region lookup as trees, which took its path from -6.1 to +91.3 ps
  at the grade's routed top, and the round robin's winner kept through
  synthesis, without which the urgent-port change found no winner nets at
  893 ps;
* one setting of the top's flow (``doc/flow_top.rst``, section Flow): the
  repair's price of speed at 20% of area for 1% of the period, at which the
  top met at every stage where at the repair's own price it missed by
  17.4 ps. Release 1.1 also repaired the AXI4 inputs' hold after routing;
  release 1.2 does not, since sign-off reads their hold at +14.3 ps at FF
  without it (``runs/hold_recovery.rst``). The partition's flow is the
  release's;
* SLVT budgets per level, which the target check holds: 12% of the
  partition's cells and 20% of the top's (10% and 16% at 943 ps), within the
  specification's 32%. The repair takes SLVT where a path needs it; no cell is
  swapped by rule.

The grade's recording run (``make signoff-1g12`` at commit 03cda37, run g10)
gave SIGNOFF PASS at 893 ps for the partition (setup +18.1 ps, hold +9.0 ps),
the top (+14.6 ps, +6.5 ps at FF) and the urgent-port revision (+13.6 ps,
+5.9 ps; 288 cells added, none moved); flat timing of both revisions meets
(setup +5.2 ps, hold +6.0 and +5.5 ps at FF) and the revision uses 78.4 ps of
the allocator's 80 ps reserve. SLVT is 9.0% of the partition's cells and
17.3% of the top's, 10.1% of the block's. Release 1.1 (commit 765afcb) gave
the same figures from a clean clone under the release bars (run g11, beside
s22, t40 and e47 at 943 ps; ``runs/release_1_1.rst``).
