Release 1.1, at commit 765afcb
==============================

Release 1.1 is the 943 ps build and the 1.12 GHz grade (893 ps) side by side.
Both release runs started from one clean clone of commit 765afcb, with an
empty ``build/`` (a link to an empty folder) and an empty home folder, on the
15-core, 47 GB machine, and applied the release bars: nothing may be open, and
every recorded figure must match ``runs/signoff.csv``, which the recording
runs at commit 03cda37 wrote (s21, t39, e46 and g10,
:doc:`grade_1g12_close`). The lock item compared the clone with the locked
limits and testbench in each sign-off run.

Four top-level sign-off runs at once do not fit in the machine's memory (run
t38), so the two pipelines were staggered: ``make signoff-1g12`` started 20 s
after ``make signoff``, and its main script was held (SIGSTOP) from the end of
its partition's layout, at 05:25:43, until both 943 ps top runs had ended, at
06:34:03. Its partition's sign-off and both top layouts ran during the hold;
its two top sign-off runs started when it was released. Holding the script
changes nothing that it builds or judges. Thread counts are those of the
Makefile and ``scripts/signoff_steps.sh`` (layout 8, partition sign-off 6,
each top sign-off 7).

``make signoff SIGNOFF_RELEASE=1`` (943 ps)
-------------------------------------------

Runs s22 (partition), t40 (top) and e47 (urgent-port revision). It took 4,516 s
(1 h 15 min) and ended ``18 passed, 0 failed``.

=============== ====== ======= ==================================================================
step            result time    figures
=============== ====== ======= ==================================================================
slice_layout    ok     73 s    synthesis and the partition's flow to GDS
top_layout      ok     418 s   t40: 50,444 cells, 13.0% SLVT; the flow's own setup +17.2 ps,
                               hold +9.4 ps
eco_layout      ok     69 s    e47: 292 cells added, 0 moved, routed clean, equivalent
slice_signoff   ok     1060 s  s22: SIGNOFF PASS, 29 passed with the record; setup +20.4, hold +9.0 ps
top_signoff     ok     3056 s  t40: SIGNOFF PASS, 30 passed; setup +29.6 ps, hold +4.8 ps, 98.2 mW
eco_signoff     ok     3006 s  e47: SIGNOFF PASS, 31 passed; setup +28.5 ps, hold +4.8 ps, 99.7 mW
flat_timing     ok     43 s    setup +8.3 ps, hold +4.8 ps at FF, allocator +159.8 ps, link 32.6 ps
eco_flat_timing ok     65 s    setup +7.1 ps, hold +4.8 ps at FF, allocator +98.4 ps, link 31.5 ps
allocator_loop  ok     11 s    the change used 61.4 ps of the 80 ps reserve in flat timing
targets         ok     4 s     15 pass: VDD 1.910%, VSS 1.749% over both levels; 346,636 cells
eco_targets     ok     2 s     15 pass: VDD 1.915%, VSS 1.753%; 346,928 cells
scan_shift      ok     7 s     37 chains of the routed netlists
eco_scan_shift  ok     4 s     the revision's 37 chains
xcheck          ok     1 s     no control output unknown after reset
eco_xcheck      ok     2 s     the same on the revision
eco_mutants     ok     112 s   both urgent_settle mutants caught; the URGENT proof passes; both
                               cases fail as they must
own_cases       ok     65 s    every own check rejects its bad input
handoff         ok     11 s    both revisions' views
=============== ====== ======= ==================================================================

``make signoff-1g12 SIGNOFF_RELEASE=1`` (893 ps)
------------------------------------------------

Run g11 (partition, top and revision of the grade). It took 7,399 s from start
to end (2 h 3 min), of which its main script stood held for 68 min, and ended
``19 passed, 0 failed``.

=============== ====== ======= ==================================================================
step            result time    figures
=============== ====== ======= ==================================================================
grade_src       ok     0 s     the grade's copy of the tree in build/1g12/src
slice_layout    ok     67 s    synthesis and the partition's flow to GDS at 893 ps
top_layout      ok     435 s   45,323 cells, 17.3% SLVT; the flow's own setup +28.9 ps, hold +2.1 ps
eco_layout      ok     92 s    288 cells added, 0 moved, routed clean, equivalent
slice_signoff   ok     1141 s  SIGNOFF PASS, 29 passed with the record; setup +18.1, hold +9.0 ps
top_signoff     ok     3004 s  SIGNOFF PASS, 30 passed; setup +14.6 ps, hold +6.5 ps, 102.5 mW
eco_signoff     ok     2715 s  SIGNOFF PASS, 31 passed; setup +13.6 ps, hold +5.9 ps, 104.1 mW
flat_timing     ok     37 s    setup +5.2 ps, hold +6.0 ps at FF, allocator +196.3 ps, link 18.6 ps
eco_flat_timing ok     37 s    setup +5.2 ps, hold +5.5 ps at FF, allocator +117.9 ps, link 17.7 ps
allocator_loop  ok     7 s     the change used 78.4 ps of the 80 ps reserve in flat timing
targets         ok     2 s     15 pass: VDD 1.986%, VSS 1.823% over both levels; 342,827 cells,
                               SLVT 10.1% (partition 9.0%, top 17.3%)
eco_targets     ok     2 s     15 pass: VDD 1.992%, VSS 1.827%; 343,115 cells
scan_shift      ok     5 s     37 chains of the routed netlists
eco_scan_shift  ok     4 s     the revision's 37 chains
xcheck          ok     1 s     no control output unknown after reset
eco_xcheck      ok     1 s     the same on the revision
eco_mutants     ok     77 s    both urgent_settle mutants caught; the URGENT proof passes; both
                               cases fail as they must
own_cases       ok     41 s    every own check rejects its bad input
handoff         ok     5 s     both revisions' views of the grade
=============== ====== ======= ==================================================================

What the runs show
------------------

Every sign-off figure equals the recording run's, as each run's record item
shows (``PASS record``: 16, 17 and 18 items at each period), and every figure
of the project's own checks equals the recording runs' too: flat timing, the
allocator table and the target checks are line for line those of 03cda37, and
the grade's routed top drew the same picture byte for byte
(``runs/img/artery_xbar_1g12_final.png``). The layouts repeat exactly at the
pinned thread counts.

Sign-off's mutant runs met their bars in all six runs. Survivor 8
(``region_table.v:121``) stood in all four top runs; survivor 94
(``slice_manager_ott.v:153``) in the grade's top and revision, as in g10. The
region lookup's equivalence case rejects the first; the unit bench of the
order lists, which came after this commit (:doc:`manager_ott_lists`), rejects
an RTL copy of the second. Neither changes what the release runs built.

Excerpts: ``runs/excerpts/port_slice_s22.txt``, ``artery_xbar_t40.txt``,
``artery_xbar_eco_e47.txt``, ``flat_timing_t40_e47.txt``,
``check_targets_s22_t40_e47.txt``, and for the grade ``*_1g12_g11.txt``
(partition, top, revision, flat timing, targets). The 943 ps top's picture,
``runs/img/artery_xbar_final.png``, was drawn from t40's final DEF (``make
top-picture-final`` in the release clone).
