APB reset view and partition outline
====================================

Two faults remained after the four RTL mends of ``runs/rtl_mends.rst``. The
APB block saw a fabric reset two or three ``pclk`` edges late, so a short
``rst_n`` pulse could let a ``clk``-side write through after the reset, and a
waiting access could complete with OKAY. The 32-entry B and read-burst queues
made the partition start at 59.7% of its outline, outside the target check's
55.5% to 58%. This record gives the test, the mends, the new outline, and the
layouts and sign-off runs of both levels, both revisions and both periods.

APB access against a fabric reset
---------------------------------

The bench run ``apb_reset_sweep`` holds 0x0123456 in REGION_BASE of region 3,
then pulses ``rst_n`` low for 4 ns and for 60 ns at every whole ns from the
setup edge P0 to 10 ns past the completing edge of a read of 0x130 and of a
write of 0x0abcdef. An access that is waiting (``apb_pready`` low) as
``rst_n`` falls must end with PSLVERR, and 0x130 must read 0 after the reset.
It was written from the interface document and run on the RTL before the mend:

=============================== =============================================== ================
``rst_n`` falls after P0        before the mend                                 after the mend
=============================== =============================================== ================
0 to 14 ns, 4 ns, write         PSLVERR at P4 or P5, then 0x130 reads 0x0abcdef PSLVERR, reads 0
30 to 48 ns, both widths, read  OKAY at P6 with PRDATA 0                        PSLVERR
49 ns, both widths, read        OKAY at P6 with 0x0123456                       PSLVERR
30 to 49 ns, both widths, write OKAY at P6                                      PSLVERR
all 284 points                  95 fail                                         0 fail
=============================== =============================================== ================

The configuration bus now stays disarmed after its reset until the APB side
has answered a restart handshake, so a request that the APB side raised
before it saw the reset is dropped and never performed. The APB state machine
still reads the reset only through ``u_status_sync``. One flop,
``u_apb.status_sample``, samples the status reset synchronizer at every
``pclk`` edge; STATUS reads it, and a ``clk``-side access that completes while
it is set ends with PSLVERR and data 0. ``make reset-crossing`` reports it as
the one bit that takes the assertion and feeds only output ports. Sign-off's
crossing check first found it unlisted on run t57::

  FAIL  crossings    10 of 11 items passed, 92 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_apb.status_sample (pclk).

The four top configurations now list it as scheme ``other`` with its reason,
and the restart pair as a synchronizer handshake. t57 and its revision were
stopped there. ``make bench`` passes 16 runs and ``make eco-bench`` 35.

Partition outline
-----------------

At 72.576 x 145.26 um the partition started at 59.7% (59.9% at 893 ps). The
56% die for 6,019 um2 of cells and macros is 75.47 x 150.94 um. An exact 2:1
outline on the 0.432 um width grid and 0.27 um rows exists only every 2.16 um
of width: 75.6 x 151.2 um started at 55.0% (55.1% at 893 ps) in a first layout,
which was stopped, and 73.44 x 146.88 um would start at 58.4%. The outline is
74.736 x 149.58 um (173 steps by 554 rows, ratio 2.001, 11,179 um2 of the
specification's 11,431):

::

  floorplan: cells 5253.1 um2, macros 766.1 um2, core 10699.2 um2, utilization 56.3%
  floorplan: 56% of this netlist would need a die of 75.47 x 150.94 um

The top is 316.224 x 348.84 um (110,312 um2 of 112,553).

Top flow
--------

Three faults of the top flow showed on the larger top, and all three are
mended in scripts that both periods run:

* The routed repair's hold cells could drive their routed wires over Liberty's
  320 ps (893 ps: ``hold25768/Y`` at 347.2 ps in the final report), and the
  revision's script stopped on them. The stage now extracts once more after
  routing, sizes up drivers over 240 ps and puts a ``BUFx4`` beside each hold
  cell that still is (27e8a90).
* The port delays count from the register nearest the mean clock arrival,
  which the constraints pick when they are read. Every stage read them on the
  database alone and picked a bridge register about 100 ps ahead of the mean
  at SS. Sign-off of the 893 ps top laid out so (stopped once seen) failed
  setup on 85 input paths::

    fail setup/func/SS: -0.053216 ns (at least 0), ahb_hprot[3] to u_bridge.prot[3]$_DFF_P_/D; 85 of 17950 endpoints miss

  with +100 ps of hold to spare at FF on that path. Each stage now reads the
  constraints again once it has its parasitics (888477d); on one extraction
  the flow then read ``p5_s_axi_rready`` at -44.6 ps and sign-off at -51.6 ps.
* The 893 ps top then missed by 1.5 ps at ``u_slice2/s_axi_wvalid``. The
  routed repair now gives a slice whose AXI inputs read under 10 ps one more
  clock alignment buffer while its hold allows (42d7809): ``u_slice2`` took
  one, and sign-off's timing of that layout read +0.8 / +0.7 ps. At 943 ps no
  slice qualifies and the stage's database is the same byte for byte.

The revision's URGENT flops stand about 130 um from the decoders among the
arbiters, and at 893 ps that wire reached ``eco_port_n_3/A`` at 397.9 ps. The
script now puts a ``BUFx4`` halfway where the loads lie more than 60 um off
(0a05589): five buffers at each period.

Layouts and sign-off
--------------------

Both levels were laid out from synthesis at each period by the scripts of
commit 42d7809, and the revision was made on each new routed top by its
script. Sign-off ran with ``--record`` through ``scripts/signoff_steps.sh``.

===== ============ ======================================= ======== ======== ======== ==========
run   level        result                                  setup    hold     cells    power TT
===== ============ ======================================= ======== ======== ======== ==========
s36   partition    SIGNOFF PASS, 28 checks                 +27.0    +10.6    38,469   11.878 mW
t57   top          stopped: FAIL crossings                 \-       \-       \-       \-
t58   top          SIGNOFF PASS, 29 checks                 +26.6    +8.1     40,009   99.99 mW
e53   revision     SIGNOFF PASS, 30 checks                 +28.0    +7.9     +295     101.42 mW
g17   partition    893 ps: SIGNOFF PASS, 28 checks         +12.0    +4.2     38,463   12.600 mW
g18   top          893 ps: SIGNOFF FAIL, levels only       +3.8     +3.6     43,572   not kept
g19   revision     893 ps: SIGNOFF FAIL, levels only       +2.6     +2.1     +293     not kept
===== ============ ======================================= ======== ======== ======== ==========

Setup is at SS and hold the worst over the corners, in ps. At 943 ps static IR
drop is 1.310% on VDD and 1.783% on VSS (at most 2%), and the top's
mutants are 28 of 30 and 19 of 20 with the survivors 8, 17 and 93 of the
previous runs; the partition's survivor is 95, as before.

At 943 ps flat timing reads +22.9 / +4.5 ps (revision +27.4 / +3.6 ps), the
allocator reserve +142.6 ps in the base and +99.1 ps in the revision (43.5 ps
used), link skew 19.6 ps, and the target check passes 15 items (revision 16),
the partition's utilization at 56.3% among them. Scan shift, the four-state
reset check, the revision's mutants and proof, the allocator loop and the own
cases pass (the revision's ``late`` mutant patch and the proof's miter were
updated for the restart ports first).

At 893 ps the first top layout's sign-off was stopped on its setup failure, and
the first revision's sign-off missed by -0.31 ps setup and -0.54 ps hold,
which led to 42d7809's successors. On the final layout g18 and g19 pass every
check but ``levels``::

  FAIL  levels       0 of 1 items passed, 0 s
          fail port_slice: no run of its own has judged this GDS; see 'signoff help levels'

A later layout run of the grade's top wrote the partition's GDS again at
12:01 (the same layout), after g17 had judged the earlier file, so the grade
is not signed off on this layout. Its partition sign-off and then both top
runs must be repeated, and its post steps were not run. The grade was laid
out again with the restart change of ``runs/restart_handshake.rst`` and signed
off there.

Pictures: ``img/port_slice_outline.png`` (s36, routed partition),
``img/artery_xbar_final.png`` (t58) and ``img/artery_xbar_eco_reset_view.png``
(e53, the change's cells in red).

Not run
-------

No release run was made. The sign-off bench holds its limit of twelve runs,
so ``apb_reset_sweep`` runs in the project's bench only. The sweep drives
single pulses; two pulses a few ``pclk`` cycles apart are not exercised.
