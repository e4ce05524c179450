Artery-XBAR interface
=====================

This document specifies what is seen at the ports and registers of
``artery_xbar``, fully enough to verify the block from them. The ports of the
``port_slice`` partition follow at the end, for integration.


Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ======= ===================================================
port              dir   width   description
================= ===== ======= ===================================================
``clk``           in    1       fabric clock, 943 ps
``rst_n``         in    1       fabric reset, active low, asynchronous assertion
``pclk``          in    1       APB clock, 10 ns, asynchronous to ``clk``
``presetn``       in    1       APB reset, active low, asynchronous assertion
``scan_en``       in    1       scan shift enable, 0 in functional use
``test_mode``     in    1       test mode, 0 in functional use
``scan_in``       in    37      one bit per scan chain
``scan_out``      out   37      one bit per scan chain
================= ===== ======= ===================================================

Chains 4k to 4k+3 run through slice k (k = 0 to 7), chains 32 to 35 through the
top's ``clk`` registers, and chain 36 through its ``pclk`` registers.

AXI4 ports
~~~~~~~~~~

Each slice k (0 to 7) has an AXI4 subordinate port ``pk_s_axi_*``, driven by an
outside manager, and an AXI4 manager port ``pk_m_axi_*``, driving an outside
subordinate. Both have 40-bit addresses, 64-bit data and no user or region
signals. The subordinate port has 8-bit IDs and the manager port 12-bit IDs.

==================================== ===== ================================
signal (``s_axi`` / ``m_axi``)       width notes
==================================== ===== ================================
``awid``, ``bid``, ``arid``, ``rid`` 8/12
``awaddr``, ``araddr``               40
``awlen``, ``arlen``                 8     1 to 256 beats
``awsize``, ``arsize``               3     up to 8 bytes
``awburst``, ``arburst``             2     FIXED, INCR, WRAP
``awlock``, ``arlock``               1     exclusive access
``awcache``, ``arcache``             4
``awprot``, ``arprot``               3
``awqos``, ``arqos``                 4
``awvalid``, ``awready``             1
``wdata``                            64
``wstrb``                            8
``wlast``, ``wvalid``, ``wready``    1
``bresp``                            2
``bvalid``, ``bready``               1
``rdata``                            64
``rresp``                            2
``rlast``, ``rvalid``, ``rready``    1
``arvalid``, ``arready``             1
==================================== ===== ================================

A slice keeps at most 32 requests from its ``s_axi`` outstanding at the
targets, reads and writes together, and each part of a split burst counts as
one. Its reads are also held to 64 beats in flight, so it keeps 32, 16, 8 or 4
reads of 1, 4, 8 or 16 beats outstanding. It also holds at most 32 write parts
from their issue to the B transfer on ``s_axi``, so while BREADY is low it stops
issuing writes at 32 and its reads go on.

AHB-Lite port
~~~~~~~~~~~~~

The bridge is an AHB-Lite subordinate for the legacy control cluster, and a
source of fabric requests (port 8).

================= ===== ======= ===================================================
port              dir   width   description
================= ===== ======= ===================================================
``ahb_hsel``      in    1
``ahb_haddr``     in    32      placed in the 40-bit space by ``AHB_UPPER``
``ahb_htrans``    in    2
``ahb_hwrite``    in    1
``ahb_hsize``     in    3       byte, halfword or word
``ahb_hburst``    in    3       ignored, every beat is a transfer of its own
``ahb_hprot``     in    4
``ahb_hmastlock`` in    1       ignored
``ahb_hwdata``    in    32
``ahb_hready``    in    1
``ahb_hreadyout`` out   1
``ahb_hresp``     out   1
``ahb_hrdata``    out   32
``ahb_hresetn``   out   1       reset to the cluster, the synchronized fabric reset
================= ===== ======= ===================================================

APB port
~~~~~~~~

================= ===== ======= ===================================================
port              dir   width   description
================= ===== ======= ===================================================
``apb_psel``      in    1
``apb_penable``   in    1
``apb_pwrite``    in    1
``apb_paddr``     in    12
``apb_pwdata``    in    32
``apb_pstrb``     in    4       ignored, registers are written whole
``apb_pprot``     in    3       ignored
``apb_pready``    out   1
``apb_prdata``    out   32
``apb_pslverr``   out   1
================= ===== ======= ===================================================


Registers
---------

The registers sit on the APB port. Addresses are byte offsets of 32-bit
registers. Registers on the ``pclk`` side answer with no wait state. Registers
on the ``clk`` side cross through a handshake synchronizer and answer after
several ``pclk`` cycles.

======= ================= ====== ==== =================================================
offset  name              access side description
======= ================= ====== ==== =================================================
0x000   ``ID``            RO     pclk 0x41585842
0x004   ``STATUS``        RO     pclk bit 0: fabric reset seen in ``pclk`` (1 while
                                      ``rst_n`` is asserted and shortly after)
0x008   ``AHB_UPPER``     RW     clk  bits 7:0 are address bits 39:32 of every AHB
                                      transfer; reset 0
0x00C   ``URGENT``        RO     clk  reserved, reads 0, writes are ignored (the
                                      ECO revision's layout is in the plan)
0x010   ``SCRATCH``       RW     pclk 32 bits, reset 0, kept through ``rst_n``
0x100   ``REGION_BASE``   RW     clk  region r at 0x100 + 16r: bits 27:0 are
                                      address bits 39:12 of the first 4 KB page
0x104   ``REGION_LIMIT``  RW     clk  bits 27:0 are address bits 39:12 of the last
                                      4 KB page, inclusive
0x108   ``REGION_CTRL``   RW     clk  bit 0 enable, bits 7:4 target port
======= ================= ====== ==== =================================================

Regions are numbered 0 to ``REGIONS`` - 1 (8 in this build). Unused bits read
as 0 and every ``clk``-side register resets to 0 under ``rst_n``.

An access completes with PSLVERR, and changes nothing, in these cases:

* an offset that the table does not list, or a region numbered ``REGIONS`` or
  above;
* a write of ``REGION_CTRL`` whose target field is 8 or more;
* a write to ``ID`` or ``STATUS``;
* an access to a ``clk``-side register while the fabric reset is seen (STATUS
  bit 0 is 1, and two more ``pclk`` cycles after it falls), or one that is
  waiting (``apb_pready`` still low) when ``rst_n`` asserts, however short the
  reset.

After a fabric reset the ``clk`` side takes no access until it has restarted
with the APB side. That ends at most 9 ``pclk`` cycles after ``rst_n`` rises,
or after ``presetn`` rises where that is later, however many pulses of
``rst_n`` came before. A ``clk``-side access set up in that time waits, and
PREADY is sampled high at most 15 ``pclk`` cycles after that rise.

A ``clk``-side write has taken effect in every decoder when the APB access
completes. An address handshake at any port after that uses the new value. A
request whose address handshake comes before the access completes uses the old
or the new value. Base, limit and control are separate writes, so software
disables a region before it changes it.

ECO revision
~~~~~~~~~~~~

The ECO revision differs from the base revision in ``URGENT`` alone. Every
other register is as above.

======= ================= ====== ==== =================================================
offset  name              access side description
======= ================= ====== ==== =================================================
0x00C   ``URGENT``        RW     clk  bits 3:0 urgent port ``u``, bit 4 enable; reset 0
                                      under ``rst_n``, kept through ``presetn``; bits
                                      31:5 are ignored on a write and read as 0
======= ================= ====== ==== =================================================

A read returns the register. ``apb_pstrb`` is ignored, as for every register.
A write of ``URGENT`` whose bits 3:0 exceed 8 completes with PSLVERR and changes
nothing, whatever bit 4 holds.

With the enable set, a request from ``u`` takes the next request-class grant
of any output that it requests, unless ``u`` won the previous request-class
grant of that output. Whether ``u`` won it is read from the source of that
grant, which the output keeps, so it holds with the enable set or clear and
follows a write that changes bits 3:0 at once. The outcome at the ports is
given in "Where requests meet".

An ``URGENT`` write is applied by the allocator in one ``clk`` cycle, to every
output at once. In that cycle no output takes an override grant, so a grant
made in it is the round-robin grant, as with the enable clear. From the next
cycle on the new value is used. This holds for every write that is applied,
also one of the value already held. A grant after the APB access completes uses
the new value, and a grant before ``apb_psel`` rises uses the old one. A grant
in between uses the old value, the new value, or neither in the cycle of the
write, and never the port of one write with the enable of another.


Address decoding
----------------

Every slice and the bridge decode with the same table. An address hits region
r when the region is enabled and ``BASE`` <= address[39:12] <= ``LIMIT``. The
lowest-numbered region that hits gives the target port. An address that hits
no region is a miss. Decoding is done once for each burst, at its address
handshake. An AXI4 burst never crosses a 4 KB boundary, so every beat goes to
the same target.


AXI4 behaviour
--------------

Requests
~~~~~~~~

A request from slice s to target t appears on ``pt_m_axi`` with ID
``{s[3:0], id[7:0]}`` (source 8 for the bridge) and with address, size, burst,
lock, cache, protection and QoS unchanged. A request may target its own slice.

An INCR burst of more than 16 beats is issued on ``m_axi`` as parts of 16 beats
and a last part of the rest. Part k starts at the address of beat 16k of the
original burst and has the same ID and attributes. FIXED and WRAP bursts are at
most 16 beats and are never split.

W beats are accepted only for a write whose AW has been accepted. A write is
issued on ``m_axi`` only once all the W beats of its part have been accepted at
``s_axi``. On ``m_axi`` AWVALID rises no later than the first WVALID, and WVALID
never waits for AWREADY, so a subordinate may wait for either.

Responses
~~~~~~~~~

Responses to one ID come back on ``s_axi`` in the order of its requests, reads
and writes separately, as AXI4 orders them.
Responses to different IDs may come back in any order, and read bursts are
never interleaved with each other on ``s_axi`` R.

* A miss is answered by the slice itself with DECERR: a write takes all its W
  beats and gets one B with DECERR, and a read gets ``arlen`` + 1 beats of zero
  data with DECERR. These keep their place in the order of their ID.
* The B response of a split write carries the first code other than OKAY among
  its parts, else OKAY. The R beats of a split read come back in order, each
  with its own code, with RLAST only on the last beat.
* Every other response code, EXOKAY included, is passed on as the outside
  subordinate gave it. Exclusive access works per manager port because the
  ``m_axi`` ID holds the source port.

While BVALID is low, BID and BRESP hold the values of the port's last B
transfer, and they read 0 from a fabric reset until the first B after it.
Likewise, while RVALID is low, RID, RRESP, RLAST and RDATA hold the values of
the last R transfer. From a fabric reset until the first R after it, RID, RRESP
and RLAST read 0 and RDATA is undefined. This holds from edge 3 after the reset,
with edges numbered as in Resets.

Ready signals
~~~~~~~~~~~~~

BREADY is high on every ``m_axi`` port when the slice is out of reset. RREADY is
high too, except that it is low in at most one of two cycles, and only while a
W beat that the slice has accepted waits for the outbound buffer's write port.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================= =============================================
case                                          outcome
============================================= =============================================
two managers write one address                each write is issued on the target's m_axi
                                              as a whole burst; their order there is free
two managers' requests to one subordinate     the order between sources on m_axi is free;
                                              each source's own requests keep their order
                                              per ID
same ID, same source, one target              issued and answered in request order
same ID, same source, two targets             answered in request order; the second is
                                              issued no earlier than it was requested and
                                              may wait for the first to complete
exclusive read and write from two ports       each port is a separate exclusive master at
                                              the subordinate; EXOKAY or OKAY as it says
region reprogrammed under traffic             see Registers: old or new target, never a
                                              mix of both within one burst
APB access during a fabric reset              PSLVERR; STATUS bit 0 reads 1; ``SCRATCH``,
                                              ``ID`` and ``STATUS`` still answer OKAY
AHB transfer and AXI request to one address   the order between them at the target is free
ECO revision, ``URGENT`` enabled for port u   while u and other sources keep writes (or
                                              reads) waiting for one subordinate and
                                              ``URGENT`` is not written, no two requests
                                              in a row on its m_axi come from sources
                                              other than u, at most two in a row come from
                                              u, and every waiting source is issued within
                                              16 requests (8 in the base revision); the
                                              order is otherwise free
============================================= =============================================


AHB-Lite behaviour
------------------

Each NONSEQ or SEQ transfer of a byte, halfword or word becomes one fabric
request of one beat, with ID 0, the transfer's size, burst INCR, lock 0, QoS 0
and the address ``{AHB_UPPER[7:0], ahb_haddr}``. Its data use byte lanes
``ahb_haddr[2:0]`` of the 64-bit bus.
Cache is ``{2'b00, hprot[3], hprot[2]}`` and protection ``{~hprot[0], 1'b0,
hprot[1]}``. IDLE and BUSY transfers get a zero-wait OKAY. The bridge has one
transfer outstanding. It holds HREADYOUT low in the data phase until the fabric
answers, for a write too. A DECERR or SLVERR answer, an address that misses
every region, or a transfer wider than a word gets the two-cycle AHB-Lite ERROR
response. ``ahb_hresetn``
follows the synchronized fabric reset, so the cluster is in reset whenever the
bridge is.


Resets
------

================ ===================================================================
reset alone      effect
================ ===================================================================
``rst_n``        all ``clk`` state clears: links idle, OTTs and buffers empty,
                 credits full, every region register 0, ``AHB_UPPER`` 0, and
                 ``ahb_hresetn`` asserted. No AXI ready rises and no AXI valid is
                 driven until the reset ends. APB accesses to ``clk``-side
                 registers complete with PSLVERR. ``pclk``-side registers keep
                 their values.
``presetn``      the APB interface and its synchronizer clear, and ``SCRATCH``
                 returns to 0. The region table and the fabric keep running. A
                 write that is crossing when ``presetn`` asserts is applied whole
                 or not at all.
``rst_n``, ECO   in the ECO revision, ``URGENT`` and the source of each output's
                 latest grant also clear, so the grants are those of the base
                 revision until ``URGENT`` is written.
``presetn``, ECO in the ECO revision, ``URGENT`` and the sources of the latest
                 grants keep their values, and the urgent rule keeps running.
================ ===================================================================

Every AXI valid and ready output falls as soon as ``rst_n`` asserts, and
``ahb_hreadyout`` with them. Rising edges of ``clk`` are numbered from the first
one after ``rst_n`` rises, which is edge 1. The slices leave reset at edge 2,
and ``ahb_hresetn`` rises at edge 3. The
AXI valid and ready outputs stay low until at least edge 3, and
``ahb_hreadyout`` until at least edge 2. An AXI request whose valid is raised in
the first cycle after a reset ends waits, with its valid held, until the
slice's ready rises, within eight cycles of ``rst_n`` rising. Responses to
requests that were outstanding when ``rst_n`` asserted are lost with the reset.

STATUS bit 0 is 1 while ``rst_n`` is low and until the second rising edge of
``pclk`` after it rises. The APB side is held in reset until the second rising
edge of ``pclk`` after ``presetn`` rises, and ``apb_pready`` is low until then,
so an access begun in that window waits.


Performance
-----------

Latency is counted from the cycle of the handshake that completes a request at
the source (AR, or the last W beat) to the cycle in which ARVALID, AWVALID or
the first WVALID rises at the target, and from the first R or B handshake at
the target to the first RVALID or BVALID at the source. The uncontended values
depend on the headers that the request takes on the link. Headers to and from
the bridge (port 8) are never omitted. For the bridge, latency counts from the
AHB address phase to ARVALID or AWVALID at the target, and from the R or B
handshake at the target to the cycle in which ``ahb_hreadyout`` rises.

=============== ============= ================ ========= =========
path            address sent  address restored no header limit
=============== ============= ================ ========= =========
read request    8 cycles      7 cycles                   12 cycles
write request   8 cycles      7 cycles         8 cycles  12 cycles
first WVALID    11 cycles     10 cycles        10 cycles 12 cycles
read response   10 cycles     10 cycles                  12 cycles
write response  8 cycles      8 cycles         8 cycles  12 cycles
bridge request  7 cycles                                 12 cycles
bridge response 6 or 7 cycles                            12 cycles
=============== ============= ================ ========= =========

An INCR burst, or a part of a split one, has its address restored when the
previous burst of its kind from the same source to the same target was INCR too
and the new one starts at that burst's address plus its length in bytes. Every
other request, the first between two ports included, sends its address. A write
goes with no header at all when its address is restored, its ID, length and
attributes equal those of the previous write from the source to that target,
and the source's previous request on the link was that write (a miss does not
count). A read always sends its control header. The values hold when no other
source has used the output for that class in between, and a change of source at
the output adds one cycle to a write with no header and to a read response
whose RP is omitted. Uncontended, the W beats of a part reach the target's
``m_axi`` in consecutive cycles while WREADY is high, and the R beats of a burst
reach the source's ``s_axi`` in consecutive cycles while RREADY is high.

Back-to-back sequential 8-beat INCR bursts of 64-bit beats from one source to
one target, with one ID and equal attributes, take 8 cycles per burst in each
direction, for reads alone or writes alone. For reads this holds while the target's first R beat follows its AR
handshake by at most 16 cycles and the beats of a burst come back to back, and
for writes while its B follows the last W beat by at most 16 cycles. A slice
that targets itself takes 9 cycles a burst, because its one link also carries
the write responses or the reads' control headers. For the same reason the
beats of its split bursts can be a cycle apart.

Each W beat whose strobes are not all set, and each R beat whose code differs
from the previous beat's, takes one more link cycle, and a first W beat with
partial strobes can delay the first WVALID by one cycle. The figures above
assume full strobes and one code per burst.

Read data beside write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outbound buffer of a slice has one read port. It is shared by the write
data that the slice sends on from its own ``s_axi`` and the read data that it
returns from its ``m_axi``. When both have a beat waiting, read data are read at
the odd-numbered edges of ``clk`` from edge 5 on and write data at the
even-numbered ones, with edges numbered as in Resets from the last fabric
reset. Either side is read at every edge while the other has nothing waiting.

This shows at the ports for a read whose first R beat is taken at the target
while the target's slice sends a write part of its own whose W beats it had all
accepted before. The first RVALID at the source then follows the first R
handshake at the target by the cycles below.

============================ ========== =========
first R handshake at target  RP omitted RP sent
============================ ========== =========
at an odd-numbered edge      10 cycles  11 cycles
at an even-numbered edge     11 cycles  12 cycles
============================ ========== =========

The RP of a read response is omitted when the previous response that the
answering slice sent on its link was a read response to the same source slice,
with the same ID, the same beat count and the same code on its first beat.

The inbound buffer of a slice has one write port. It is shared by the write
data that arrive on the link for the slice's ``m_axi`` and the read data that
arrive for its ``s_axi``. When both have a beat in one cycle they take turns,
write data first after a fabric reset, and the turn passes in every cycle in
which both are waiting. While read data arrive in every cycle, the link to the
slice carries a write's phases and the read data in turn, so AWVALID can come
one cycle and the first WVALID two cycles later than in the latency table.

The responses that a slice returns from its ``m_axi`` leave on its link through
one packer. When a write response and a read response are both ready to leave
in one cycle, they take turns in the same way, the write response first after
a fabric reset, and the turn passes in every cycle in which both are waiting.


Slice ports
-----------

These are the ports of ``port_slice``. At the top, the ``s_axi_*`` and
``m_axi_*`` ports of slice k are wired to ``pk_s_axi_*`` and ``pk_m_axi_*``.

================= ===== ======= ===================================================
port              dir   width   description
================= ===== ======= ===================================================
``clk``           in    1
``rst_n``         in    1       synchronized fabric reset, synchronous in the slice
``port_id``       in    3       slice number, tied at the top
``s_axi_*``       both          AXI4 subordinate, 8-bit IDs
``m_axi_*``       both          AXI4 manager, 12-bit IDs
``lo_valid``      out   1       link to the crossbar
``lo_ready``      in    1
``lo_phase``      out   3
``lo_data``       out   64
``li_valid``      in    1       link from the crossbar
``li_ready``      out   1
``li_phase``      in    3
``li_data``       in    64
``cfg_we``        in    1       configuration write, one cycle
``cfg_addr``      in    7       region number (bits 6:2) and register (bits 1:0:
                                0 base, 1 limit, 2 control)
``cfg_wdata``     in    28      register value, in the layout of the APB register
``scan_en``       in    1
``test_mode``     in    1
``scan_in``       in    4
``scan_out``      out   4
================= ===== ======= ===================================================

``lo_ready`` is a function of ``lo_phase`` and ``lo_data[63]`` and of registers
in the top, and ``li_ready`` likewise of ``li_phase`` and ``li_data[63]`` and of
registers in the slice. Every other output of either level comes from a
register, except that each AXI valid and ready output of a slice is gated by its
``rst_n`` pin. Such an output is low while the pin is low and in the first cycle
after the pin rises, because the registers behind the gate are then still held
by the slice's registered copy of the reset.
