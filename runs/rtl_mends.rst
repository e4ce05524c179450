Four RTL mends after release 1.1
================================

Four faults of the RTL were found after release 1.1, three of them at the
ports on legal input and one in the APB block's reset path. This record gives
the tests that showed them, the mends, and the layouts and sign-off runs of both
levels, both revisions and both periods on the mended RTL, built by the same
scripts as the hold buffer recovery (``runs/hold_recovery.rst``).

Faults and tests
----------------

Each test was written from the interface document, run on the RTL before the
mend to see it fail, and run again after it. The three base runs are in the
bench's list (``tb/tb.mk``), the revision's in ``eco/bench.patch``.

====================== ========================================= ===============================================
test                   failure before the mend                   after the mend
====================== ========================================= ===============================================
``bready_hold``        0 of 9 reads answered while port 1 held   every read answered with BREADY held, then the
                       BREADY low over 8 writes; with 40         8 B in order; 32 writes issued of 37 accepted
                       writes, 0 of 24, and 35 writes issued     with 40 held
``read_depth``         at most 8 reads issued, of 1 or 4 beats   32, 16, 8 and 4 reads of 1, 4, 8 and 16 beats
``region_reset``       reads and writes to page P reach target   DECERR on every slice after rst_n low for 3,
                       t through the bounds from before rst_n    7, 16 and 40 cycles
``urgent_short_reads`` 20 grants in a row to other ports while   at most 1 in a row, no port passed over more
                       urgent port 5 waited                      than 12 times
``reset-crossing``     39 bits of ``u_apb`` take the assertion   one bit, STATUS's read flop, which feeds only
                       of ``rst_n`` on ``pclk``                  ``apb_prdata[0]``
====================== ========================================= ===============================================

* B queue. ``slice_out_queue`` held three write responses, and the response
  unpacker refused a fourth on the inbound link, where it stopped every later
  response to that slice and from the answering slice. A write part now
  reserves a B entry when it issues, the queue holds 32, and the unpacker takes
  every write response.
* Read-burst queue. ``u_bursts`` held 8 bursts, so a slice stopped issuing
  reads at 8. It holds 32, as many reads as the OTT and the 64-beat response
  region allow.
* Region bounds. The decoders' base and limit had no reset. Their clock gates
  now open on reset, and both clear to 0.
* APB reset path. The APB state machine and its clock gate read the status
  reset synchronizer, which clears as ``rst_n`` asserts, as data. A
  ``sync_2ff`` on ``pclk`` now stands between them. STATUS still reads the
  first synchronizer through its one read flop, because it must read 1 while
  ``rst_n`` is low. Sign-off's crossing check then listed ``rst_n`` into
  ``u_status_sync.stage1``, which ``signoff/artery_xbar*.toml`` name as a
  synchronizer.

Cost in the partition
---------------------

The B and read-burst queues add 707 registers to each slice. The synthesized
partition grows from 28,244 to 30,726 cells (9,216 to 9,923 registers, 5,590.6
to 5,968.3 um2 by synthesis's estimate), 180 um2 of it for the B queue and
197 um2 for the read-burst queue.

The outline stays at 72.576 x 145.26 um, the specification's cap of
10,543 um2. The floorplan now starts at 59.7% utilization, against 56.0% for
the netlist that sized it, so the target check's starting utilization (55.5%
to 58%) fails. After placement the partition fills 69.4% at 943 ps and 69.8% at
893 ps, within the floorplan check's 70%.

Layouts and sign-off
--------------------

Both levels were laid out from synthesis at each period at commit ce5c43e by
the same scripts as the recording runs of the hold buffer recovery, and the
revision was made on each new routed top by its script. The later commits
leave the RTL and the layout scripts as they were, but for the urgent-port
script (21956ee). Sign-off ran with ``--record`` through
``scripts/signoff_steps.sh``, one step at a time, in clones at dd566e7 (s35,
t56, g14, g15 and the grade's post steps), 21956ee (e51, g16 with that commit's
script, and the first 943 ps post steps) and a98ed30 (the rest).

===== ============ ======================================= ======== ======== ======== ==========
run   level        result                                  setup    hold     cells    power TT
===== ============ ======================================= ======== ======== ======== ==========
s35   partition    SIGNOFF PASS, 28 checks                 +20.4    +9.8     38,874   12.209 mW
t55   top          SIGNOFF FAIL, levels                    +23.8    +4.8     40,454   102.71 mW
e50   revision     SIGNOFF FAIL, electrical and levels     +8.7     +4.1     40,741   not kept
t56   top          SIGNOFF PASS, 29 checks                 +23.8    +4.8     40,454   102.71 mW
e51   revision     SIGNOFF PASS, 30 checks                 +22.1    +4.0     40,741   104.21 mW
g14   partition    893 ps: SIGNOFF PASS, 28 checks         +21.9    +0.0     38,161   12.277 mW
g15   top          893 ps: SIGNOFF PASS, 29 checks         +35.2    +5.9     41,253   103.55 mW
g16   revision     893 ps: SIGNOFF PASS, 30 checks         +20.6    +5.8     41,541   105.11 mW
===== ============ ======================================= ======== ======== ======== ==========

Setup is at SS and hold at FF, in ps. t55 and e50 started beside a second run
of the partition's sign-off (s35, after the new bench runs landed), which
empties its folder first, so their ``levels`` check found no partition run that
had judged the GDS::

  FAIL  levels       0 of 1 items passed, 0 s
          fail port_slice: no run of its own has judged this GDS; see 'signoff help levels'

t56 is t55's layout run again after s35. The revision e50 also failed slew::

  FAIL  electrical   9 of 13 items passed, 316 s
          fail slew/func/SS: 6 pins over; worst eco_urgent_settle_nor/A 0.4568 ns (at most 0.32), _28578_/A 0.4079 ns (at most 0.32)

The script had tied ``eco_urgent_settle_nor`` to ``core_reset_n``'s own output
net, and that flop then drove a long wire to the configuration bus's state
flops. The NOR now takes the reset copy nearest to it, as the urgent
register's next-value cells do, and the script stops when its report of the
changed top lists any slew, capacitance or fanout violation. e51 is that
script on t56's layout: 287 cells added, 0 moved, equivalent to the patched
RTL. At 893 ps the same script gave 288 added and 0 moved (g16); its first
revision there had no slew violation and was not signed off.

The revision's hold miss of run e49 (-5.6 ps on a path the change adds) did
not recur: on the new base that path holds, and ``signoff/pending`` is empty.

Post steps
----------

======================= ===================================== =====================================
step                    943 ps                                893 ps
======================= ===================================== =====================================
flat timing, base       +20.7 / +1.2 ps; allocator 137.5 ps;  +20.4 / +9.2 ps; allocator 136.5 ps;
                        link 21.1 ps                          link 16.8 ps
flat timing, revision   +17.5 / +2.2 ps; allocator 64.5 ps    +19.9 / +8.2 ps; allocator 70.7 ps
allocator loop          73.0 ps of 80 used in flat timing,    65.8 ps used in flat timing, 75.4 in
                        81.4 in the flow's extraction         the flow's extraction
target check            base 14 passed, revision 15 (287      the same; revision 288 cells
                        cells), 1 failed (utilization)
hold census             partition 2,905 (348 scan), top 917   partition 2,618 (198 scan), top
                        (366 scan)                            1,047 (317 scan)
scan shift, xcheck      pass, both revisions                  pass, both revisions
revision mutants, proof pass                                  pass
own cases               pass (after a98ed30)                  pass
======================= ===================================== =====================================

The own-cases step failed once at 943 ps: the scan shift case broke the placed
partition by the chain report that the clock tree stage rewrites, closed a
loop in chain 2 and read only unknowns. It now breaks the routed netlist,
which the report describes (commit a98ed30), and passes.

Pictures: ``img/port_slice_rtl_mends.png`` (s35, routed partition) and
``img/artery_xbar_eco_rtl_mends.png`` (e51, the change's cells in red).

Not run
-------

No release run was made. The sign-off
bench holds its limit of twelve runs, so the new bench runs are the project's
(``make bench``, ``make eco-bench``) and not sign-off's.
