Restart handshake after close fabric resets
===========================================

The restart handshake of ``runs/reset_view_outline.rst`` left a gap when
``rst_n`` pulsed again during the restart that followed an earlier pulse, and
the interface's bound of eight ``pclk`` cycles on the restart held neither
there nor when ``presetn`` rose after ``rst_n``. This record gives the tests,
the mend, the flow changes that the new layouts needed, and the layouts and
sign-off runs of both levels, both revisions and both periods.

Tests and mend
--------------

Two bench runs were written from the interface before the mend.
``apb_restart_pulses`` gives ``rst_n`` a 60 ns pulse that falls 3.5 ns after a
``pclk`` edge and a second pulse of 0.4 ns or 0.943 ns that falls every 250 ps
from 14 to 36 ns after the first ends, and sets up a write of 0x0abcdef to
REGION_BASE of region 3 at the fourth, then the fifth ``pclk`` edge after the
second pulse. The write must complete with OKAY within the interface's bound
and be read back. ``apb_restart_bound`` asserts both resets together and
releases ``presetn`` 0 to 40 cycles after ``rst_n``, with a read or a write at
the first edge that the APB side takes, and pulses ``rst_n`` alone for 0.4, 4
and 60 ns with an access set up at every edge up to 12 after the rise.

======================================= ====================== ====================== ======================
run                                     before the mend        first change, not kept after the mend
======================================= ====================== ====================== ======================
``apb_restart_pulses``, 356 points      8 fail: PSLVERR about  156 hang, no PREADY    0 fail
                                        7 cycles after the
                                        rise, 0x130 reads 0
latest PREADY after the rise, pulses    14.1 cycles            not measured           12.0 cycles
latest PREADY after the later rise,     10.5 cycles            10.5 cycles            9.5 cycles
both resets
======================================= ====================== ====================== ======================

Before the mend the bus raised restart only after its reset and the APB side's
acknowledge followed restart. An acknowledge left high by the earlier restart
fell before the new restart had crossed, and in that gap the APB side raised
its request (second pulse 25.00 to 26.00 ns after the first ends). A first
change held the acknowledge low while the reset was seen and kept a pending
flag until the handshake ended. The seen reset falls for one ``pclk`` edge
between two close pulses, the acknowledge rose for that edge, and the bus
finished its restart on it while the APB side went on waiting, so 156 points
hung. It was not committed.

The bus now holds restart high from its reset and lowers it once the APB
side's acknowledge has been low and then high with the request low. The
acknowledge is low while the APB side sees the fabric reset or is in its own
reset. The interface and the plan give 9 ``pclk`` cycles after the later rise
of ``rst_n`` and ``presetn``, and PREADY by 15 cycles for an access set up in
that time. ``make bench`` passes 18 runs, and CI now runs them all.

A wider sweep of the same run was made once, outside the bench: second pulses
of 0.4, 0.943, 4 and 25 ns falling every 250 ps from 0.5 to 150 ns after the
first ends, with the write at the fourth, fifth and sixth edge (7,212 points).
None failed, and the latest PREADY came 12.0 cycles after the rise. The bench's
two checks of quiet outputs under ``rst_n`` now sample 1 ps after the ``clk``
edge, since a pulse that fell on the edge was judged before it reached the
outputs.

Flow
----

* The grade's copy of the tree keeps the files' times (9a36798). The copy of
  the last record gave every file a new time, and the next top layout wrote
  the partition's GDS again, which failed g18's ``levels`` check.
* At 893 ps the hold cells that the routed repair added after its late slew
  round drove their routed wires at up to 437.5 ps, and the revision's script
  stopped on its slew check. The round now repeats up to three times; the
  second put a ``BUFx4`` beside three hold cells and the third found none
  (4062b17).
* At 943 ps the routed repair stopped on cost at -0.4 ps into the enable of
  ``g_input[8]``'s request queue slot gates, and sign-off's timing of that
  layout read -12.9 ps::

    fail setup/func/SS: -0.012864 ns (at least 0), g_input[8].u_input.u_request_queue.not_full_q$_SDFF_PP0_/QN to g_input[8].u_input.u_request_queue.u_slot0_gate.u_icg/ENA; 2 of 17950 endpoints miss

  The gate is clocked 213 ps ahead of the flop that launches the path, and
  the path's four gates run through about 500 um of buffered wire between the
  bridge and the spine's east end. A raised repair price and the repair's
  finish changed nothing on that database. A gate whose enable reads under
  10 ps now gets one ``BUFx2`` ahead of its clock pin while that raises the
  setup slack and the enable keeps its hold margin, and hold is repaired
  after it (091df8b). Both slot gates took one (-0.4 to +44.9 ps and +0.4 to
  +40.3 ps in the flow), and sign-off's timing of the new layout read
  +28.5 ps setup and +8.0 ps hold. At 893 ps no gate qualifies, and a layout
  from the same scripts gave the same routed database byte for byte.

Layouts and sign-off
--------------------

Both levels were laid out from synthesis at each period by the scripts of
commit 091df8b, the revision was made on each new routed top by its script, and
sign-off ran with ``--record`` through ``scripts/signoff_steps.sh``. The
partitions are the same layouts as s36 and g17.

===== ============ ============================================ ======== ======== ======== ==========
run   level        result                                       setup    hold     cells    power TT
===== ============ ============================================ ======== ======== ======== ==========
s37   partition    SIGNOFF PASS, 28 checks                      +27.0    +10.6    38,469   11.878 mW
t59   top          SIGNOFF FAIL, levels only                    +28.5    +8.0     41,965   100.05 mW
e54   revision     SIGNOFF PASS, 30 checks                      +24.8    +8.0     +292     101.53 mW
s38   partition    SIGNOFF PASS, 28 checks                      +27.0    +10.6    38,469   11.878 mW
t60   top          SIGNOFF PASS, 29 checks                      +28.5    +8.0     41,965   100.05 mW
g20   partition    893 ps: SIGNOFF PASS, 28 checks              +12.0    +4.2     38,463   12.600 mW
g21   top          893 ps: SIGNOFF FAIL, levels only            +2.4     +9.0     41,413   not kept
g22   revision     893 ps: SIGNOFF PASS, 30 checks              +1.6     +9.0     +292     107.78 mW
g23   partition    893 ps: SIGNOFF PASS, 28 checks              +12.0    +4.2     38,463   12.600 mW
g24   top          893 ps: SIGNOFF PASS, 29 checks              +2.4     +9.0     41,413   106.21 mW
===== ============ ============================================ ======== ======== ======== ==========

Setup is at SS and hold the worst over the corners, in ps. s37 and g20 were
started before the restart change reached the top's RTL, which the partition's
bench also reads, and the top runs that followed failed ``levels``::

  FAIL  levels       0 of 1 items passed, 0 s
          fail port_slice: build/signoff/port_slice/report.json says PASS, but changed since: rtl/top/apb_regs.v, rtl/top/config_bus.v

The partition runs were repeated (s38, g23) and then the top runs (t60, g24)
on the same layouts. The revisions' ``levels`` check passed on the first runs.

At 943 ps static IR drop is 1.310% on VDD and 1.783% on VSS, flat timing reads
+22.9 / +8.0 ps (revision +22.6 / +8.0 ps), the allocator reserve +161.0 ps in
the base and +95.0 ps in the revision (66.0 ps used), link skew 29.2 ps, and
the target check passes 15 items (revision 16). The top has 1,276 hold
buffers (412 scan, 268 inputs, 446 partition pins, 150 logic). Mutants are
28 of 30 and 19 of 20 at the top, as before. Scan shift, the four-state
reset checks, the revision's mutants and proof, the allocator loop and the own
cases pass.

At 893 ps the top and its revision close thin (+2.4 and +1.6 ps of setup),
and static IR drop is 1.390% on VDD and 1.892% on VSS. The target check
passes, the allocator reserve has 66.4 ps used, and scan shift, reset checks,
the revision's mutants and proof and the own cases pass. Flat timing of both
levels fails::

  mode  corner setup_wns_ps setup_tns_ps hold_wns_ps allocator_ps link_skew_ps  verdict
  func  SS             -0.1         -0.1        26.2         98.1         15.0  FAIL
  func  FF            182.4          0.0       -16.7            -        -55.3  FAIL

The setup miss is on ``p4_s_axi_wvalid`` into ``u_slice4``'s W FIFO (revision
-2.5 ps), and the hold miss at FF on ``scan_in[33]`` into ``g_input[5]``'s
request queue (revision -15.4 ps), with the link check failing on
``u_slice2``, ``u_slice3`` and ``u_slice7``. Sign-off times the top against the
partition's Liberty view and passes. The miss stood in ``signoff/pending``
until the grade's top was laid out again (``clock_trunk.rst``).

Excerpts: ``excerpts/port_slice_s38.txt``, ``excerpts/artery_xbar_t59.txt``,
``excerpts/artery_xbar_t60.txt``, ``excerpts/artery_xbar_eco_e54.txt``,
``excerpts/port_slice_1g12_g23.txt``, ``excerpts/artery_xbar_1g12_g24.txt``,
``excerpts/artery_xbar_1g12_eco_g22.txt``, ``excerpts/flat_timing_t60_e54.txt``,
``excerpts/flat_timing_1g12_g22_g24.txt`` and ``excerpts/check_targets_t60.txt``.

Pictures: ``img/artery_xbar_final.png`` (t60) and
``img/artery_xbar_eco_restart.png`` (e54, the change's cells in red).

Not run
-------

* The 893 ps flat timing misses above were not mended in these runs; the
  grade's top and revision were laid out and signed off again for them
  (``clock_trunk.rst``, runs g25 and g26).
* ``make signoff`` and ``make signoff-1g12`` were not run as one command from
  a clean clone; the steps ran one by one on a build that kept its stages.
* The hand-off views (``make handoff``) were not rebuilt.
* The wider restart sweep was run once and is not part of the bench.
* The bench has no AXI or AHB-Lite traffic during the restart pulses, and the
  simulation has no metastability, so the bound's allowance for a late
  synchronizer is reasoned, not simulated.
