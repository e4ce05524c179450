make signoff from a clean checkout
==================================

Release 1.0.1, at commit 07f95f0
--------------------------------

``make signoff SIGNOFF_RELEASE=1`` ran once on a clean clone of 07f95f0, with
an empty ``build/`` and an empty home folder, on 15 cores (a CI dry run on the
same commit shared them for its first nine minutes). Its three sign-off runs
apply the release bars: nothing may be open, and the figures must match
``runs/signoff.csv``, which the run below recorded; the lock item compared the
clone with the locked limits and testbench. It took 3,790 s (1 h 3 min) and
ended ``18 passed, 0 failed``.

=============== ====== ======= ==================================================================
step            result time    figures
=============== ====== ======= ==================================================================
slice_layout    ok     85 s    synthesis and the partition's flow to GDS
top_layout      ok     265 s   t34: 42,809 cells; the flow's own hold at FF +4.6 ps
eco_layout      ok     87 s    e44: 290 cells added, 0 moved, routed clean, equivalent
slice_signoff   ok     1001 s  s19: SIGNOFF PASS, 29 checks with the record; setup +20.4, hold +9.0 ps
top_signoff     ok     2492 s  t34: SIGNOFF PASS, 30 checks; setup +16.6 ps, hold +6.3 ps
eco_signoff     ok     2355 s  e44: SIGNOFF PASS, 31 checks; setup +20.8 ps, hold +5.2 ps
flat_timing     ok     39 s    setup +19.7 ps, hold +6.4 ps at FF, allocator +128.9 ps, link 40.5 ps
eco_flat_timing ok     37 s    setup +18.8 ps, hold +5.2 ps at FF, allocator +50.1 ps, link 39.4 ps
allocator_loop  ok     6 s     trial +78.4, routed base +119.1, revision +31.9 ps; 78.8 ps used flat
targets         ok     2 s     13 pass: VDD 1.908%, VSS 1.748% over both levels; 339,001 cells
eco_targets     ok     2 s     13 pass: VDD 1.913%, VSS 1.752%; 339,291 cells
scan_shift      ok     6 s     37 chains of the routed netlists
eco_scan_shift  ok     3 s     the revision's chains
xcheck          ok     1 s     no control output unknown after reset
eco_xcheck      ok     1 s     the same on the revision
eco_mutants     ok     74 s    both urgent_settle mutants caught; the URGENT proof passes; both
                               cases fail as they must
own_cases       ok     36 s    every own check rejects its bad input
handoff         ok     5 s     both revisions' views with checksums
=============== ====== ======= ==================================================================

Every figure equals the recording run's (t33, e43, s18), as the record check
shows; the layouts repeat it cell for cell. Excerpts:
``runs/excerpts/port_slice_s19.txt``, ``artery_xbar_t34.txt``,
``artery_xbar_eco_e44.txt``, ``flat_timing_t34_e44.txt`` and
``check_targets_s19_t34_e44.txt``. The top's picture in ``runs/img`` was drawn
from this run's final DEF (``make top-picture-final``).

Release 1.0.1: the run that recorded it
---------------------------------------

Release 1.0.1 rebuilt the top (the AHB-Lite hold repair,
:doc:`top_ahb_hold`, and a comment in the functional SDC) and changed the
revision's bench (:doc:`urgent_multicycle`), so the sign-off figures were
recorded again before the release run. ``make signoff`` ran on the kept
``build/`` at commit 09e5cac, on 15 cores beside other work, and rebuilt what
those commits touch. Its revision sign-off failed the design check: that
version of the bench read the configuration bus from inside the design, which
sign-off's bench may not do (``fail bench/inside: 7 places where the bench
reaches inside the design``). The bench was changed (commit 598313b: the
monitor is bound in the project's own bench build only), and the revision's
layout, its sign-off with ``--record`` and the steps that read it
(``eco_flat_timing eco_targets handoff``) ran again; ``allocator_loop`` and
``eco_mutants`` were added to the steps after it and ran on the same build.

=============== ====== ======= ==================================================================
step            result time    figures
=============== ====== ======= ==================================================================
slice_signoff   ok     1133 s  s18: SIGNOFF PASS, 28 passed; setup +20.4, hold +9.0 ps (as s17)
top_layout      ok     --      t33: 42,809 cells, built before the run (flow hold -1.8 to +4.6 ps)
top_signoff     ok     2508 s  t33: SIGNOFF PASS, 29 passed; setup +16.6 ps, hold +6.3 ps
eco_signoff     ok     --      e43: SIGNOFF PASS, 30 passed; setup +20.8 ps, hold +5.2 ps;
                               290 added, 0 moved (run again alone, 51 min)
flat_timing     ok     42 s    setup +19.7 ps, hold +6.4 ps at FF, allocator +128.9 ps, link 40.5 ps
eco_flat_timing ok     --      setup +18.8 ps, hold +5.2 ps at FF, allocator +50.1 ps, link 39.4 ps
allocator_loop  ok     7 s     the change used 78.8 ps of the 80 ps reserve in flat timing
targets         ok     2 s     13 pass: VDD 1.908%, VSS 1.748%; 339,001 cells, +0.1%
eco_targets     ok     2 s     13 pass: VDD 1.913%, VSS 1.752%; 339,291 cells, +0.2%
eco_mutants     ok     82 s    both urgent_settle mutants caught, proof passes, both cases fail
=============== ====== ======= ==================================================================

The other steps (layouts of the partition, scan shift, reset checks, own
cases, hand-off) passed as before.

Release 1.0, at commit 4327af7
------------------------------

``make signoff SIGNOFF_RELEASE=1`` ran once on a clean clone of 4327af7, with an
empty ``build/`` and an empty home folder, on 15 cores (a CI dry run shared
them for its first eleven minutes). Its three sign-off runs apply the release
bars: nothing may be open, and the figures must match ``runs/signoff.csv``,
which the run at e1ab872 wrote. It took 5,686 s (1 h 35 min) and ended
``16 passed, 0 failed``.

=============== ====== ======= ==================================================================
step            result time    figures
=============== ====== ======= ==================================================================
slice_layout    ok     119 s   synthesis and the partition's flow to GDS
top_layout      ok     334 s   t32: 42,748 cells
eco_layout      ok     137 s   e42: 290 cells added, 0 moved, routed clean, equivalent
slice_signoff   ok     1380 s  s17: SIGNOFF PASS, 29 checks with the record; setup +20.4, hold +9.0 ps
top_signoff     ok     3948 s  t32: SIGNOFF PASS, 30 checks; setup +21.7 ps, hold +6.3 ps
eco_signoff     ok     3682 s  e42: SIGNOFF PASS, 31 checks; setup +21.2 ps, hold +6.0 ps
flat_timing     ok     79 s    setup +19.9 ps, hold +6.4 ps at FF, allocator +128.9 ps, link 40.5 ps
eco_flat_timing ok     71 s    setup +18.7 ps, hold +6.0 ps at FF, allocator +53.4 ps
targets         ok     4 s     13 pass: VDD 1.908%, VSS 1.748% over both levels; 338,940 cells
eco_targets     ok     4 s     13 pass: VDD 1.913%, VSS 1.752%; 339,230 cells
scan_shift      ok     7 s     37 chains of the routed netlists
eco_scan_shift  ok     5 s     the revision's chains
xcheck          ok     1 s     no control output unknown after reset
eco_xcheck      ok     2 s     the same on the revision
own_cases       ok     57 s    every own check rejects its bad input
handoff         ok     9 s     both revisions' views with checksums
=============== ====== ======= ==================================================================

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS artery_xbar: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  mutants      2 of 2 items passed, 2600 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS artery_xbar_eco: 31 passed; not applicable: antenna, rebuilt, faults

The layouts repeat those of e1ab872 (t31 and e41) figure for figure, as the
record check shows. The revision's mutant check now catches 30 of 30 and 20 of
20 with ``test=urgent_mix`` and random seed 3 in its bench list (28 and 19 at
e1ab872). Excerpts: ``runs/excerpts/port_slice_s17.txt``,
``artery_xbar_t32.txt``, ``artery_xbar_eco_e42.txt``,
``flat_timing_t32_e42.txt`` and ``check_targets_s17_t32_e42.txt``.

.. image:: img/artery_xbar_final.png
   :width: 320
   :alt: routed top level t31 and t32, two rows of four partitions around the spine, wiring and straps not drawn

At commit e1ab872
-----------------

The second clean ``make signoff`` ran on a clean clone of e1ab872, on 15 cores
(for a while beside a partial rebuild in another build folder). It took 5,497 s
(1 h 32 min) and ended ``16 passed, 0 failed``. Its sign-off runs wrote
``runs/signoff.csv`` (``--record``).

=============== ====== ======= ==================================================================
step            result time    figures
=============== ====== ======= ==================================================================
slice_layout    ok     97 s    synthesis and the partition's flow to GDS
top_layout      ok     307 s   t31: 42,748 cells, 26 more hold buffers on the scan inputs
eco_layout      ok     115 s   e41: 290 cells added, 0 moved, routed clean, equivalent
slice_signoff   ok     1422 s  s16: SIGNOFF PASS, 28 checks; setup +20.4 ps, hold +9.0 ps
top_signoff     ok     3792 s  t31: SIGNOFF PASS, 29 checks; setup +21.7 ps, hold +6.3 ps
eco_signoff     ok     3578 s  e41: SIGNOFF PASS, 30 checks; setup +21.2 ps, hold +6.0 ps
flat_timing     ok     51 s    setup +19.9 ps, hold +6.4 ps at FF, allocator +128.9 ps, link 40.5 ps
eco_flat_timing ok     60 s    setup +18.7 ps, hold +6.0 ps at FF, allocator +53.4 ps
targets         ok     3 s     13 pass: VDD 1.908%, VSS 1.748% over both levels; 338,940 cells
eco_targets     ok     4 s     13 pass: VDD 1.913%, VSS 1.752%; 339,230 cells
scan_shift      ok     6 s     37 chains of the routed netlists
eco_scan_shift  ok     6 s     the revision's chains
xcheck          ok     1 s     no control output unknown after reset
eco_xcheck      ok     1 s     the same on the revision
own_cases       ok     55 s    every own check rejects its bad input
handoff         ok     7 s     both revisions' views with checksums
=============== ====== ======= ==================================================================

::

  SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS artery_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS artery_xbar_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

  mode  corner setup_wns_ps setup_tns_ps hold_wns_ps allocator_ps link_skew_ps  verdict
  func  SS             19.9          0.0        20.6        128.9         40.5  PASS
  func  FF            233.6          0.0         6.4            -        -20.6  PASS
  shift SS           4212.3          0.0        20.6            -         40.5  PASS
  shift FF           4607.9          0.0         6.4            -        -20.6  PASS

Excerpts: ``runs/excerpts/port_slice_s16.txt``, ``artery_xbar_t31.txt``,
``artery_xbar_eco_e41.txt``, ``flat_timing_t31_e41.txt`` and
``check_targets_s16_t31_e41.txt``. The revision's mutant check caught 28 of 30
and 19 of 20, above the bars, with the three survivors of e40; the bench
change that answers them (:doc:`eco_urgent_layout`, section The revision's
sign-off bench) came after this commit.

At commit ad5979c
-----------------

From commit ad5979c ``make signoff`` also builds and signs off the urgent-port
revision, and runs the steps that need nothing from each other side by side:
the partition's sign-off beside the top's layout and the revision's change, then
the sign-off runs of both top revisions together, then the checks on their
results. It ran once on a clean clone of ad5979c, with an empty ``build/`` and
an empty home folder, on 15 cores. A CI run (``.ci/run`` at f3a63d1) shared the
cores for its first ten minutes. It took 5,395 s (1 h 30 min) and ended
``14 passed, 2 failed``.

=============== ====== ======= ==================================================================
step            result time    figures
=============== ====== ======= ==================================================================
slice_layout    ok     105 s   synthesis and the partition's flow to GDS
top_layout      ok     285 s   the top's flow to GDS and the partition's abstracts (t30)
eco_layout      ok     84 s    e40: 290 cells added, 0 moved, routed clean, equivalent
slice_signoff   ok     1373 s  s15: SIGNOFF PASS, 28 checks; setup +20.4 ps, hold +9.0 ps
top_signoff     ok     3726 s  t30: SIGNOFF PASS, 29 checks; setup +21.7 ps, hold +1.7 ps
eco_signoff     ok     3573 s  e40: SIGNOFF PASS, 30 checks; setup +21.6 ps, hold +1.8 ps
flat_timing     FAIL   63 s    hold -2.9 ps at FF in both modes; setup +19.8 ps, allocator +129.0 ps
eco_flat_timing FAIL   48 s    hold -3.2 ps at FF; allocator +50.8 ps against the base's 80 ps
targets         ok     3 s     13 pass: VDD 1.908%, VSS 1.748% over both levels; 338,914 cells
eco_targets     ok     3 s     13 pass: VDD 1.913%, VSS 1.752%; 339,204 cells
scan_shift      ok     5 s     37 chains of the routed netlists
eco_scan_shift  ok     4 s     the revision's chains with its six new flops
xcheck          ok     1 s     no control output unknown after reset
eco_xcheck      ok     1 s     the same on the revision
own_cases       ok     55 s    every own check rejects its bad input
handoff         ok     7 s     both revisions' views with checksums
=============== ====== ======= ==================================================================

All three sign-off runs pass (``runs/excerpts/port_slice_s15.txt``,
``artery_xbar_t30.txt``, ``artery_xbar_eco_e40.txt``):

::

  SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS artery_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  frozen       6 of 6 items passed, 160 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS artery_xbar_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top t30 is the layout of t29, rebuilt to the same cell count (42,722).
Its clock check, which t28 failed on the bridge's port registers, passes with
the ``BUFx4`` delay buffers, and the timing audit ends within its patience
(sdc, clocks, constrained and exceptions at 3,713 to 3,721 s).

Flat timing failed at FF on one path in each revision
(``runs/excerpts/flat_timing_t30_e40.txt``):

::

  Startpoint: scan_in[33] (input port clocked by clk)
  Endpoint: g_input[2].u_input.u_request_queue.word1[46]$_DFF_P_
     1   14.2   27.0    6.5  258.5 v scan_in[33] (in)
     1    0.5    5.6   22.2  319.6 v hold11938/Y (BUFx2_ASAP7_75t_R)
                 4.8    0.0  331.3 v g_input[2]...word1[46]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                              -2.9   slack (VIOLATED)

The scan input's delay counts from the mean arrival of the built tree. Flat
timing takes that mean over the slices' registers too, and the input launched
4.6 ps later there than in the top's sign-off with the slice abstract, which
read this path at +1.7 ps. The top's routed repair left hold from every input
to sign-off, since its own extraction reads port paths short. From commit
bdbe407 it repairs hold from the scan inputs, which carry data only in shift
and have hundreds of ps of setup to spare, so that the short reading gives
them margin: 26 more hold buffers, and on the rebuilt top flat timing reads
hold +6.4 ps at FF in both modes (setup +19.9 ps, allocator +128.9 ps), with
sign-off's ``slack`` at +21.7 ps and +6.3 ps (``--only slack,parasitics``).

The revision's flat timing also held its allocator endpoints to the base's
80 ps reserve. The plan keeps that reserve in the base for the change, so the
revision is now timed with none (``FLAT_ALLOCATOR_RESERVE=0``, commit e1ab872)
and its figure shows what is left: the change took 78.2 ps of the base's
129.0 ps at SS in flat timing.

At commit 87486ad
-----------------

``make signoff`` ran once on a clean clone of commit 87486ad, with an empty
``build/`` and an empty home folder, on 15 cores beside other work. It took
11,239 s (3 h 7 min) and ended ``8 passed, 2 failed``.

=============== ========== ======= ==========================================================
step            result     time    figures
=============== ========== ======= ==========================================================
slice_layout    ok         266 s   synthesis and the partition's flow to GDS
slice_signoff   ok         2537 s  s11: SIGNOFF PASS, 28 checks; setup +20.4 ps, hold +9.0 ps
top_layout      ok         501 s   the top's flow to GDS and the partition's abstracts
top_signoff     FAIL       7718 s  t23: SIGNOFF FAIL, 27 checks pass; ir and clocks fail
flat_timing     ok         100 s   func SS setup +20.1 ps, FF hold +1.5 ps, allocator +131.9 ps
targets         FAIL       5 s     11 pass; VSS 0.129% + 3.059% = 3.188% against 3%
scan_shift      ok         13 s    37 chains of the routed netlists
xcheck          ok         1 s     no control output unknown after reset
own_cases       ok         88 s    every own check rejects its bad input
handoff         ok         10 s    base views with checksums
=============== ========== ======= ==========================================================

The partition's run repeats s10 exactly, with the outline goal added (28
checks). The top's run t23 is the first whole run whose timing audit ended
(``patience = 10``): sdc, constrained and exceptions pass, and the placement
check passes on the rows of the final stage. Two checks fail:

::

  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 3.0587 % (at most 2), 21.4 mV at u_slice6 (192.672, 76.95)
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.086873 ns (at most 0.04715), u_bridge.wdata[29]$_DFF_P_/CLK
             at 0.3955, mean 0.4824; 67 of 116 port registers over

VSS drop
~~~~~~~~

The partial run t21 had read 1.06% on VSS, but without the partitions' current,
because the partitions' own run was not there; with each slice charged with
its 11.6 mW the four-row stacks into the slices' M5 pins leave 3.06%. VDD drops
1.69%. The difference lies in the bumps: each south slice spans two columns of
VDD bumps (x = 167.3 and 221.3 um for u_slice6) and one of VSS (186.3 um), so
its VSS current crosses up to 40 um of M8 and M9 to reach a bump. M8 may be at
most 2 um wide, so the flow now draws the M8 straps over the slices at half
the M9 pitch (5.4 um), which doubles the straps and the stacks into the slices.

Port registers of the AHB-Lite bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays count from the mean clock arrival, and a register that meets a
port must be clocked within 5% of the period (47.15 ps) of it. The bridge sits
at the west edge beside the clock's entry, so its clock leaves arrive up to
87 ps early. The clock tree stage now puts buffers ahead of the clock pins of
the registers at the AHB-Lite ports, a leaf at a time, until their mean is
within 20 ps of the top's mean (``align_port_registers``).

Both changes rebuild the top from its floorplan; the next whole run judges
them.
