Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who had only the requirements and the plan. Each row is a fault shown with a
failing case, the fix now in the specification, and the test or run that covers
it. Rows R1 to R20 come from the review of the first plan, rows R21 to R26 from a
second review of the plan, rows from N1 on from the review of the
specification after the link and allocator changes of rows R21 to R24, and rows
E1 to E7 from the review of the ECO revision's rules. Rows V1 to V6 are faults
of the specification that verification found later: four mutants that survived
sign-off's mutant check, a timing exception of the top and a bench check. Rows
V7 to V12 are faults of the RTL that were seen at the ports, or follow from it,
after release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 40-beat INCR write split 16+16+8 sent its 8-beat part without headers,
       and the crossbar and the destination restored 16 beats.
     - serious
     - The beat count is part of the compared control and response, and a
       headerless sub-transaction needs the same beat count as the previous one
       of its class on the link.
     - bench ``test=errors``; message model
   * - R2
     - Two equal sequential reads omitted both RA and CO, so the second read had
       no phase at all.
     - serious
     - The CO of a read request is never omitted (SNP paper, Table 3).
     - message model; bench ``test=workload``
   * - R3
     - A cut-through write locked an output while its manager built the W data
       from a read queued behind it.
     - serious
     - A write part leaves the source only with all its beats in the outbound
       buffer.
     - bench scoreboard in every run: no m_axi AW before all W beats of its part were taken at s_axi
   * - R4
     - With a full-rate read from A, B's own requests never reached the link.
     - serious
     - One link register per class, presented alternately.
     - bench ``test=stress``
   * - R5
     - A refused request held the write responses that would have freed its
       credits.
     - serious
     - Per-class queues at the top's input ports and class-based ready.
     - message model; bench ``test=stress``
   * - R6
     - Restoration state changed on a refused offer, so the retry restored an
       older address.
     - moderate
     - State changes only on an accepted phase.
     - pipeline model
   * - R7
     - An RP did not say whether it answered a write or a read.
     - moderate
     - RP carries a write flag and the beat count.
     - message model
   * - R8
     - Strobe phases took buffer entries and overflowed a region credited for
       the beats only.
     - moderate
     - 64x8 strobe arrays beside the request regions; SP is never a beat.
     - bench ``test=random``
   * - R9
     - The throughput figure depended on an unstated subordinate latency.
     - moderate
     - The specification states 16 cycles, and the workload uses it.
     - bench ``test=workload`` (16-cycle read latency)
   * - R10
     - A read error on the last beat could not be carried once RP had left.
     - serious
     - An SP before an RD carries a changed code; 64x2 code array.
     - bench ``test=errors``
   * - R11
     - Two ports used ID 7 for exclusive sequences and shared one monitor.
     - serious
     - m_axi IDs are 12 bits with the source port on top.
     - bench ``test=ordering``
   * - R12
     - The late urgent-port change had no timing reserve in the allocator loop.
     - serious
     - 80 ps of setup slack kept at SS on the allocator endpoints; the field
       sits on the clk side.
     - allocator endpoints in the top's placement report, +126.4 ps (run t13); the
       project's own check script is listed open
   * - R13
     - The first AHB-Lite transfer after a fabric reset was lost.
     - moderate
     - The bridge drives ``ahb_hresetn`` from the synchronized fabric reset.
     - bench ``test=resets``
   * - R14
     - A region with target 9 hung its manager.
     - moderate
     - Targets are 0 to 7; other targets are refused with PSLVERR.
     - bench ``test=ahb_apb``
   * - R15
     - Scan ports did not match separate clk and pclk chains.
     - minor
     - One scan bit per chain; no chain ends on a synchronizer's first stage.
     - floorplan and scan check
   * - R16
     - The allocator loop ran 120 um out to the slices and back.
     - serious
     - Input ports beside the allocator at the spine centre; slices register
       ``lo_*`` and ``li_*``.
     - timing at placement
   * - R17
     - The burst buffers did not fit an east-west partition.
     - serious
     - Slices stand north-south; buffers upright in the middle band.
     - floorplan and scan check
   * - R18
     - Columns of slices put 2,512 AXI pins on one edge.
     - moderate
     - An east-west spine with a row of four slices on each side.
     - top floorplan
   * - R19
     - The kit's macro power model was 4 to 10 times the assumed figure.
     - moderate
     - Run-time macro views without internal power; sign-off adds 1.5 mW and
       0.6 mW.
     - the flow's run-time views; sign-off still reads the kit's view, listed
       open
   * - R20
     - REGIONS would have been tuned on the synthesized count, not the placed one.
     - minor
     - Set from the first synthesis and the growth at the first placement.
     - ``runs/``
   * - R21
     - A and B write to each other until all request credits are used. A fifth
       write's next phase sits in A's one link register with ready low, and A's
       write responses cannot leave. B is in the same state, and both hang.
     - serious
     - One link register per class in the slice, class-based ready at the top,
       and the sender may switch class after a refusal. The same holds from the
       top to the slices.
     - bench ``test=stress``; message model
   * - R22
     - B answers A an 8-beat read, a 4-beat write and an 8-beat read with the
       same ID. The third RP matched the last read RP and was omitted, and the
       crossbar counted 4 beats from the write's RP.
     - serious
     - A response goes without RP only when the previous response on the link
       was a read response to the same peer with the same beat count, and a
       write likewise.
     - bench ``test=stress``; message model
   * - R23
     - Four-beat writes from four ports kept output B's credits below what a
       16-beat write from A needed, so A was never granted.
     - serious
     - The round-robin turn stops at a request that lacks credits until it is
       granted.
     - bench ``test=stress``; pipeline model
   * - R24
     - Requests granted to slice B waited in its single link register, and the
       response to B's own outside bridge could not enter behind them.
     - serious
     - Per-class output registers at the top and per-class queues in the
       slice, so a waiting request never holds a response.
     - bench ``test=stress``
   * - R25
     - The top's IR analysis saw the slices as abstracts with no current.
     - moderate
     - Sign-off charges each slice instance with its own run's power, fed at
       the SoC's bump points.
     - whole run t20 (top 98.2 mW with the slices, VSS 3.20%, listed open);
       partial run t21 (1.13% and 1.06%)
   * - R26
     - A full-rate read stream through B's outbound buffer took every write
       slot, and B's own write never entered.
     - moderate
     - The shared write port alternates between R and W beats when both wait.
     - bench ``test=stress``
   * - N1
     - The class-based ready went from the top's output register to the far
       slice and back into the grant enable within one cycle, with no budget
       for the 80 to 150 ps of wire.
     - serious
     - The top keeps a two-entry output queue per class with a registered room
       flag, so ``li_ready`` is out of the grant loop. The remaining round trip
       is budgeted at both levels (165 ps through the slice for ``li_ready``,
       ``lo_ready`` at 450 ps) and placed beside the slices' link pins. Two
       registered ready bits per class were specified as the fallback and not
       needed: at placement the round trip has +104 ps at the top and
       ``li_phase`` to ``li_ready`` +47 ps in the slice.
     - timing at placement of both levels; bench ``test=workload``
   * - N2
     - A slice held WVALID until AWREADY, and a subordinate that waits for
       WVALID before AWREADY hung output D's write credits.
     - serious
     - WVALID never waits for AWREADY; AWVALID rises no later than WVALID.
     - bench subordinate that holds AWREADY until WVALID, in ``test=random`` and
       ``test=stress``
   * - N3
     - A 256-beat read followed by four 16-beat reads to a slow target filled
       the inbound response region between the long read's parts.
     - moderate
     - The parts of a split read take their reservations one after the other.
     - bench ``test=errors`` (a 256-beat read, then four 16-beat reads to a slow
       target)
   * - N4
     - Reads and writes at once between one pair take 10 cycles per burst.
     - moderate
     - None in the design. The figure is stated for one kind of traffic at a
       time, which is how the requirement's burst test reads.
     - bench ``test=workload``
   * - N5
     - A response-code SP stayed in force into the next read response.
     - moderate
     - The SP's code lasts to the end of its sub-transaction only.
     - bench ``test=errors``
   * - N6
     - A mid-burst error code was lost when the outbound response waited.
     - moderate
     - A 64x2 code array beside the outbound response region too.
     - bench ``test=errors``
   * - N7
     - Interleaved R beats of two IDs were sent to the wrong source.
     - moderate
     - Slots reserved per request, found by the oldest read with that RID;
       responses sent in AR issue order.
     - bench ``test=random``
   * - N8
     - The latency table did not hold with RA sent or a source marker.
     - moderate
     - The table states its conditions and the extra cycle of each.
     - bench ``test=latency``
   * - N9
     - AXI valid and ready stayed high for two edges after ``rst_n`` asserted.
     - moderate
     - Each is gated by the slice's ``rst_n`` pin.
     - bench monitor in every run, and ``test=resets``
   * - N10
     - An APB access in the first cycles after ``presetn`` had no defined
       outcome.
     - moderate
     - ``apb_pready`` is low until the second ``pclk`` edge after the reset;
       the STATUS window is stated.
     - bench ``test=resets``
   * - N11
     - The plan had no floorplan, pin plan or IR split; the two levels could
       add to 4.8% drop.
     - moderate
     - Floorplan section and derivation; 1% in the slice and 2% at the top.
     - floorplan check; sign-off ir of the partition (0.67%); the top's IR run
       is listed open
   * - N12
     - The ECO's class, history and pointer rules were open.
     - moderate
     - Specified in the plan: request class, eight history bits, the pointer
       stays on an urgent win.
     - not built yet: the ECO revision is listed open
   * - N13
     - The reset synchronizer needs an asynchronous clear, which no scan cell
       has.
     - minor
     - Reset synchronizers are left out of scan and bypassed by ``test_mode``.
     - floorplan check (no chain ends on a synchronizer); scan shift simulation
   * - M1
     - Model check: with the packer's state updated only when the link takes a
       phase, three 1-beat writes A to B at X, X+8 and X+8 sent the third with
       no header, and B restored X+16.
     - serious
     - The packer's state changes when a phase is loaded into its link
       register, which never withdraws it; the unpacker's when it is taken.
     - pipeline model and its broken variant 1; bench ``test=ordering`` (the
       stale-compare case)
   * - M2
     - Model check: a strobe SP at a sub-transaction boundary was not taken as
       the start of a headerless write and was attributed to the wrong source.
     - moderate
     - The strobe SP is the first phase of a headerless write, routed and
       marked like a WD.
     - message model; bench ``test=random``
   * - M3
     - Model check: an input port that took its route when a header entered
       the queue restored a write with none to restore.
     - moderate
     - Routes are taken when the head is granted.
     - pipeline model and its broken variant 4
   * - M4
     - Model check: a refused request that changed the output's last source
       sent a later write without its marker.
     - moderate
     - A refusal leaves pointer, lock and last source unchanged.
     - pipeline model and its broken variant 3
   * - E1
     - Port 3 won output 0 by override, then ``URGENT`` was changed to port 5.
       The history bit still held port 3's win, so ports 5 and 6 arriving
       together got 6 first, although 5 had not won the previous boundary.
     - serious
     - The history bit of an output is decoded from the source of its latest
       request-class grant, which the arbiter already keeps, for the port now
       in bits 3:0. It therefore records whether that port won the previous
       boundary, with the enable set or clear, and stays right when bits 3:0
       change.
     - ECO bench ``test=urgent_port_change`` (5 first) and
       ``test=urgent_same_value`` (5 before 3); passes on the patched RTL (``make eco-bench``)
   * - E2
     - With ``URGENT`` = 0x13 and ports 3 and 5 waiting on output 0, port 3
       won by override and again by round robin, against the plan's claim that
       it never wins two in a row. Reading "any other grant" as any round-robin
       grant let it win three in a row.
     - serious
     - An override leaves the pointer, and a round-robin grant moves it past
       the winner, also past the urgent port. The claim is replaced by three
       bounds that hold while ``URGENT`` is unchanged: at most two urgent wins
       in a row while another input waits, never two grants in a row to others
       while the urgent port waits, and every other input granted within 16
       grants (8 in the base revision).
     - ECO bench ``test=urgent_share_two`` (3 3 5 3 3 5) and
       ``test=urgent_share_three`` (3 3 5 3 6), and the bounds asserted in the
       random test with ``URGENT`` enabled; passes on the patched RTL (``make eco-bench``)
   * - E3
     - The boundary was undefined. Read as "lock register clear" it seemed to
       exclude the no-bubble grant after a burst, so the override never applied
       under back-to-back traffic. Counting idle cycles as boundaries let a port
       win again after 1000 idle cycles.
     - serious
     - The rule is evaluated in every cycle in which the request class can
       take a grant, which includes the grant that follows a burst with no
       bubble. A boundary is such a cycle with a grant. Idle cycles and cycles
       stopped on credits or room leave the history bit and the pointer.
     - ECO bench ``test=urgent_back_to_back`` and ``test=urgent_after_idle``
       (5, then 3); passes on the patched RTL (``make eco-bench``)
   * - E4
     - The turn stopped at port 5's 16-beat write for want of credits. Whether
       the urgent port 7, arriving later with a 1-beat write, was granted at
       once or waited behind 5 was not stated, for the base turn either.
     - serious
     - The turn is chosen anew in every cycle, in both revisions. If the
       credits or the room do not cover the chosen request, nothing is granted
       in that cycle and the pointer and history bit keep their values.
     - ECO bench ``test=urgent_credit_stall`` (7 before 5, then bit 4 cleared
       during a stalled override); passes on the patched RTL (``make eco-bench``)
   * - E5
     - An ``URGENT`` write under saturated traffic crosses for 20 to 60
       ``clk`` cycles, and nothing said which grants use the new value.
     - moderate
     - The allocator applies the write in one cycle to every output and takes
       no override in that cycle. Grants after the APB access completes use
       the new value, grants before ``apb_psel`` rises the old one, and grants
       in between either, or neither in the cycle of the write, never a mix of
       two writes.
     - ECO bench ``test=urgent_write_under_traffic``, with the assertion
       ``urgent_settled`` in every run; passes on the patched RTL
       (``make eco-bench``)
   * - E6
     - The interface document still had ``URGENT`` read-only, with no PSLVERR
       case, bits 31:5 or reset rule, and its "order is free" row passed a
       design with the override removed.
     - serious
     - The interface document has an ECO subsection for ``URGENT``, ECO rows in
       the reset table and a "where requests meet" row with the bounds of E2.
     - ECO bench ``test=urgent_register`` and ``test=urgent_resets``, and the
       row asserted in the random test; passes on the patched RTL (``make eco-bench``)
   * - E7
     - The plan added 13 flops against the 14 of the requirements with no
       reason, and did not say where they join the scan chains.
     - moderate
     - The history comes from the last-source register of each arbiter, so
       the change adds only 6 flops, the 5 of ``URGENT`` and ``urgent_settle``.
       Output 8 has no request-class arbiter, because no region can target
       port 8. The flops join chains 32 to 35, and the layout ECO reports
       which chain each joins.
     - ECO bench ``test=urgent_port8`` passes on the patched RTL; the layout
       change adds the 5 ``URGENT`` flops to chain 32 and ``urgent_settle``
       to chain 35 (chains 32 to 35 hold 1,776, 1,771, 1,771 and 1,772 flops,
       run e38); the ECO sign-off and its scan shift are not run yet
   * - V1
     - Nothing gave the time of the first WVALID at the target. A packer that
       sent the control header of a write with a restored address a cycle
       ahead of its first data beat, instead of with it, delayed WVALID by a
       cycle and passed every bench run.
     - moderate
     - The latency table gives the first WVALID for each header case (11, 10
       and 10 cycles), and says when an address is restored and when a write
       goes with no header.
     - bench ``test=latency``, every header case between two pairs of ports;
       ``test=read_then_write``, a restored write one to nine cycles behind a read
   * - V2
     - Nothing said how the slice's own write data and the read data it
       returns share the outbound buffer's read port. A slice that gave read
       data the other parity of cycles passed every bench run.
     - moderate
     - The interface document gives the turn by the edge count from the fabric
       reset, and the first RVALID that follows for a read answered beside a
       write, with the RP and without.
     - bench ``test=latency``, reads beside a write at both turns
   * - V3
     - The top's false path from the slices' ``rst_n`` pin through their output
       gates needs those outputs low in the first cycle after the pin rises,
       but the interface document let them rise at the second edge after
       ``rst_n``, the edge at which the slices leave reset.
     - moderate
     - The slices leave reset at edge 2 and their AXI valid and ready outputs
       stay low until at least edge 3. The slice ports section says the
       same of the slice's own pin.
     - bench check ``slice_reset_quiet`` in every run
   * - V4
     - The bench failed on an unknown BRESP or RRESP while the valid was low,
       which nothing in the specification asked for.
     - minor
     - B and R hold their last transfer while the valid is low. ID, code and
       RLAST read 0 after a fabric reset, and RDATA is undefined until the
       first R.
     - bench manager agents in every run; four-state reset check
   * - V5
     - Nothing said how write data and read data arriving on a link share the
       inbound buffer's one write port. A buffer that always gave read data the
       port held a write back for 629 cycles beside a read stream and passed
       every bench run.
     - moderate
     - The interface document gives the turn (write data first after a fabric
       reset, passed in every cycle in which both wait) and bounds the first
       WVALID of a write beside a read stream by the 12-cycle limit.
     - bench ``test=inbound_turns``
   * - V6
     - Nothing said which of a write response and a read response that are
       ready in one cycle leaves a slice first. A packer that passed the turn
       also in cycles with a read response alone passed every bench run.
     - minor
     - The interface document gives the turn, write response first after a
       fabric reset and passed in every cycle in which both wait.
     - bench ``test=response_turns``
   * - V7
     - A manager held BREADY low over four write responses. The slice's B
       queue held three, so the fourth stayed on its inbound link, and every
       later response to that slice and from the answering slice waited behind
       it, another manager's read data included.
     - serious
     - A write part reserves one of the 32 entries of the B queue when it
       issues, so every write response is taken off the link. While BREADY is
       low the slice stops issuing writes at 32 and its reads go on.
     - bench ``test=bready_hold`` (8 writes, then 40, with BREADY low)
   * - V8
     - A slice issued at most 8 reads, whatever their length, because its
       read-burst queue held 8. In the ECO revision the urgent port then
       stopped requesting 2-beat reads and 20 grants in a row went to others.
     - serious
     - The read-burst queue holds 32, so a slice keeps 32, 16, 8 or 4 reads of
       1, 4, 8 or 16 beats outstanding.
     - bench ``test=read_depth``; ECO bench ``test=urgent_short_reads``
   * - V9
     - After a fabric reset, a region whose control alone was written again
       decoded with its old base and limit in every slice, although both read
       0.
     - moderate
     - The decoders' base and limit clear under reset, as the control does.
     - bench ``test=region_reset`` (rst_n low for 3, 7, 16 and 40 cycles)
   * - V10
     - The APB state machine, its read data and the held registers' clock gate
       took the status synchronizer's output as data, which falls as soon as
       ``rst_n`` asserts. Flops that resolved the edge differently could leave
       the crossing request high, and the next ``clk``-side access then hung
       the APB bus until ``presetn``.
     - serious
     - A ``sync_2ff`` on ``pclk`` follows the status synchronizer, and the
       state machine and the gate read its output. STATUS reads the first
       synchronizer through one flop.
     - ``make reset-crossing`` and its bad copy; the STATUS flop
       ``u_apb.status_sample`` is the one bit that takes the edge, and it
       feeds only the ports
   * - V11
     - With the state machine two ``pclk`` edges behind ``rst_n``, a short
       fabric reset ended before the APB side saw it. A ``clk``-side write
       raised in that time was performed after the reset and answered with
       PSLVERR, and an acknowledge already on its way completed an access
       that was waiting as ``rst_n`` fell with OKAY and cleared read data.
     - serious
     - The configuration bus stays disarmed after its reset until the APB
       side answers its restart. A flop that samples the status synchronizer
       at every edge turns a ``clk``-side completion into PSLVERR while it is
       set, and the read data are kept through the reset.
     - bench ``test=apb_reset_sweep`` (``rst_n`` falling at every ns across a
       read and a write, for 4 and 60 ns)
   * - V12
     - A second ``rst_n`` pulse during the restart that followed the first
       let the APB side stop waiting before the restart after it had begun.
       A write set up once the reset was no longer seen completed with
       PSLVERR and was not applied, and the stated bound of eight ``pclk``
       cycles held neither there nor when ``presetn`` rose after ``rst_n``.
     - serious
     - The restart stays high from the bus's reset until the APB side's
       acknowledge has been low and then high. The acknowledge is low while
       the APB side sees the fabric reset or is in its own reset. The bound
       is 9 ``pclk`` cycles after the later of the two rises.
     - bench ``test=apb_restart_pulses`` (two pulses, the second falling
       every 250 ps from 14 to 36 ns after the first ends) and
       ``test=apb_restart_bound`` (``presetn`` released 0 to 40 cycles after
       ``rst_n``, and single pulses)
