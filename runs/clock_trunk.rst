Clock trunk of the 893 ps top
=============================

The layouts of ``runs/restart_handshake.rst`` gave SIGNOFF PASS for every level
and revision at both periods, but the project's flat timing of the 893 ps
grade failed at both revisions: setup at SS on ``p4_s_axi_wvalid`` into
``u_slice4`` (-0.1 ps, revision -2.5 ps), hold at FF on ``scan_in[33]`` into
``g_input[5]``'s request queue (-16.7 ps, revision -15.4 ps), and the link
check at FF on ``u_slice2``, ``u_slice3`` and ``u_slice7`` (up to 55.3 ps
against 44.7 ps). This record gives the cause, the change of the top's clock
tree step, and the 893 ps top and revision laid out and signed off again with
it. The partition (g23) and the whole 943 ps build (s38, t60, e54) stand.

Cause
-----

The flat misses had one source: the grade's top registers were clocked
157 ps later at SS than at 943 ps (mean 629.3 ps against 472.5 ps in the
clock tree step's ``cts.slices``), while the slices' own trees are the same at
both periods (``min_clock_tree_path`` 254 ps against 241 ps at SS). The clock
tree step then put eight ``BUFx2`` ahead of slices 2, 3, 6 and 7 and three or
four ahead of the others to bring their earliest registers within 25 ps of the
top's mean at SS. Those chains and the slices' trees are cells, which speed up
by about 40% from SS to FF; the top's longer tree was mostly wire, which
speeds up by about a third (top registers 629 ps at SS, 421 ps at FF). At FF
the slices therefore ran up to 55 ps ahead of the top's link registers, and
the mean of all registers, from which flat timing counts the port budgets,
came about 40 ps before the mean of the top's registers that the top's own
timing uses (flat timing's reference register at 358.6 ps early, against a
mean of 420.9 ps in the tree step). That took the hold margin of ``scan_in[33]``. At SS the long clock
paths, derated by 5% either way, took the last picosecond from
``p4_s_axi_wvalid``: its launch register was clocked 661.9 ps late and its
capture register in ``u_slice4`` 565.3 ps early.

The flat setup path showed where the latency came from: its launch clock
took 108.8 ps from ``clkbuf_0_clk`` to ``clkbuf_1_0__f_clk`` and 115.2 ps on
to ``clkbuf_2_0_0_clk``, wire included, where the 943 ps tree's first trunk
buffer takes 35.3 ps from the root. In the routed database that buffer stood
at x = 243.2 um, the east edge of the centre region, while its driver sits at
21.2 um and five of its nine sinks at 21 to 73 um. The tree builder puts a buffer whose
sinks lie in one region into that region's group. This buffer serves sinks in
both regions and outside them, so it joined no group, and legalizing pushed it
out of the fence to the nearer edge from where the builder had put it, here
the east one. The point of least wire lies just west of the centre region at
72.7 um; the buffer stood 171 um from it, with 341 um more wire. The 943 ps
tree's same buffer stands at 71.8 um.

=============================== ==================== ====================
the 893 ps top's tree step      before               after
=============================== ==================== ====================
``clkbuf_1_0__f_clk``           243.2, 173.3 um      72.1, 174.0 um
top registers' mean, SS / FF    628.1 / 420.2 ps     492.6 / 306.0 ps
buffers ahead of slices 0 to 7  4 3 8 8 4 3 8 8      4 3 1 1 4 3 1 1
=============================== ==================== ====================

The figures are the tree step's own, right after the tree and then after the
slices' alignment, in a session on the placed database of the grade's top.

Change
------

Right after the tree, each trunk buffer outside the groups (one that drives
other buffers of the tree) moves to the point of least wire to its driver and
sinks, or where that point lies inside a fence, to the fence's side with less
wire, if the move saves more than the cluster diameter of 40 um
(``clock_trunk_detour``; ac243c3, ``doc/flow_top.rst``, section Clock tree).
Legalizing then keeps it outside the fences. At 893 ps the step moves
``clkbuf_1_0__f_clk`` and saves 340.6 um. At 943 ps the same buffer stands
10.6 um off its best place and nothing moves: a layout of the 943 ps top and
revision with the new scripts gave every stage's database, the DEFs and the
netlists byte for byte as before, and GDS that differ in their write dates (a
second GDS of the top from the same DEF equals the first once the dates are
masked). t60 and e54 therefore judge the present 943 ps layout.

Pictures of the trunk at the end of the tree step, before and after the
change, drawn by ``flow/artery_xbar/picture_clock.py`` (``make
top-picture-clock`` draws the routed top's): ``img/artery_xbar_1g12_trunk_before.png``
and ``img/artery_xbar_1g12_trunk_after.png``. The trunk buffers are red, the
buffers that drive the slices orange, the fences grey. Their DEFs came from
the tree step's script of commit 25e2899 and of ac243c3, each run to the end
of the tree and written out, on the grade's placed database.

Layouts and sign-off
--------------------

The grade's top was laid out again by the scripts of ac243c3 (its stages
before the tree run the same commands as before; at 943 ps they gave the same
databases byte for byte), the revision made on the new
routed top by its script, and sign-off run with ``--record`` through
``scripts/signoff_steps.sh``, the top and the revision side by side. The
partition's layout and its sign-off g23 are unchanged (same GDS, started after
the last RTL change), and both top runs passed ``levels`` against it.

===== ============ ============================================ ======== ======== ======== ==========
run   level        result                                       setup    hold     cells    power TT
===== ============ ============================================ ======== ======== ======== ==========
g25   top          893 ps: SIGNOFF PASS, 29 checks              +17.1    +8.8     40,661   106.15 mW
g26   revision     893 ps: SIGNOFF PASS, 30 checks              +1.8     +9.0     +292     107.68 mW
===== ============ ============================================ ======== ======== ======== ==========

Setup is at SS and hold the worst over the corners, in ps. Against g24 and
g22 the top has 752 cells fewer and 68.8 um2 less cell area, setup is 14.7 ps
better and hold 0.2 ps worse; the revision's setup is 0.2 ps better. The top's
flow read +11.1 / +1.9 ps after its routed repair (+3.4 / -9.9 ps before the
change). Before these runs, sign-off's parasitics, slack and corners checks
alone ran on each layout and gave the same slacks.

Flat timing now passes at both revisions::

  mode  corner setup_wns_ps setup_tns_ps hold_wns_ps allocator_ps link_skew_ps  verdict
  func  SS             13.5          0.0        26.2        126.5         12.9  PASS
  func  FF            194.5          0.0         7.2            -        -35.7  PASS

and for the revision +1.3 ps setup, +6.2 ps hold and 37.1 ps of link skew.
``scan_in[33]`` holds by +7.2 ps at FF (-16.7 ps before) and
``p4_s_axi_wvalid`` no longer leads the setup list. The revision's worst flat
path is the change's own, into ``g_input[7]``'s head-control registers
(+1.3 ps; sign-off +1.8 ps).

The allocator's endpoints keep 126.5 ps in the base's flat timing (98.1 ps
before), and the revision 37.9 ps. The change thus uses 88.6 ps, more than
the 80 ps that the base reserves for it (66.4 ps on the earlier layout); the
base's larger slack covers it. The flow's extraction read the revision at
-15.2 ps after its script (the script's report +20.0 ps on the allocator's
endpoints), where sign-off reads +1.8 ps (flat timing +1.3 ps).

Static IR drop is 1.390% on VDD and 1.891% on VSS (revision 1.393% and
1.924%), the port registers' skew 38.5 ps at FF (limit 44.65 ps; revision
39.9 ps), and the target check passes 15 items (revision 16), with 348,365
cells in the design (+2.9% on the plan) and 9.7% SLVT (top 15.6%). The top
has 1,164 hold buffers: 314 on scan shifts, 138 at inputs, 24 at outputs, 543
at partition pins and 145 between registers. Mutants are 28 of 30 and 19 of
20 at the top; the survivors lie at ``region_table.v:121``,
``slice_out_queue.v:81`` and ``slice_manager_ott.v:155``, as listed in
``doc/integration.rst``.
Scan shift of every chain, the four-state reset checks, the revision's
mutants and proof, the hold census and correlation, the allocator loop and
the own cases pass.

The hand-off views were collected again from these layouts (``make handoff
handoff-urgent`` and ``make grade-1g12-handoff``). ``make ci`` on a clean
clone of commit 019ac99 with an empty home folder gave 17 passed, 0 failed in
14 min 39 s.

Run g27 is one ``make signoff-1g12`` on a clean clone of commit d501d67, with
an empty ``build/`` and an empty home folder: 21 passed, 0 failed in 1 h
34 min. It rebuilt the partition, the top and the revision from synthesis;
the partition's and both tops' final DEFs equal those of g23, g25 and g26 byte
for byte, the three sign-off runs give SIGNOFF PASS with the same figures
(partition +12.0 / +4.2 ps, 6,846.3 um2, 12.6 mW; top +17.1 / +8.8 ps;
revision +1.8 / +9.0 ps, 292 added), flat timing gives the same figures, and
the target checks, scan shift, reset checks, the revision's mutants, the
allocator loop, the own cases and the hand-off pass.

Excerpts: ``excerpts/artery_xbar_1g12_g25.txt``,
``excerpts/artery_xbar_1g12_eco_g26.txt``,
``excerpts/flat_timing_1g12_g25_g26.txt``,
``excerpts/check_targets_1g12_g25.txt`` and
``excerpts/make_signoff_1g12_g27.txt``. Picture: ``img/artery_xbar_1g12_final.png``
(g25).

Not run
-------

* The 943 ps runs were not repeated, and ``make signoff`` was not run from a
  clean clone; the layouts that s38, t60 and e54 judge are unchanged, as above.
* The trunk step moves only trunk buffers. The leaf buffers that drive the
  slices' clock pins also stand outside the groups, and legalizing left two of
  them at 943 ps 47 um past their slice's pin on the far side of the centre
  region; they were left as they are, since the alignment buffers follow them.
