Routing the top against sign-off's extraction
=============================================

Runs t15 to t18 took ``artery_xbar`` from placement to GDS on the partition
routed at the 56% outline, and judged each layout with ``signoff run --only
timing`` (t15) or ``--only timing,logic,layout`` (t17, t18) and with flat
timing.

Hold repair at global routing
-----------------------------

At global routing the top's mean clock arrival read 505 ps at SS, against 448
ps at the clock tree stage and 429 ps after extraction of the routed layout,
while the slices' clock pins hardly moved. Hold repair there inserted 8,622
buffers, stopped at its buffer limit, and left 50,363 cells (t15). Sign-off
found setup and hold met on that layout, but 52 pins over the slew limit:

::

  fail slew/func/SS: 52 pins over; worst load_slew19512/A 0.4611 ns (at most 0.32),
       u_slice1/cfg_wdata[2] 0.4479 ns (at most 0.3198)

Those nets run along the spine and over the slices. Global routing foretold
290 ps on the worst of them, and detailed routing brought 460 ps. Timing repair
at global routing also resized drivers of nets that met the limit narrowly.

The global-route stage now repairs setup alone. A stage after detailed routing
(``repair_routed.tcl``) extracts the wires, sizes up the drivers of pins over
300 ps, repairs hold and then setup on the extracted wires, and routes the
touched nets again. Its first version padded the AXI inputs for hold, and
sign-off then read setup -17.0 ps at ``p4_s_axi_wvalid`` (t17): the flow's
extraction puts the top's mean clock arrival about 65 ps earlier than
sign-off's (460 against 525 ps at SS), and the port delays count from it.
Paths from the ports are now left out of that hold repair, and setup is
repaired there with 25 ps in hand.

Two tries did not stay. Repairing slew with the test ports free already at
placement gave a clock tree of 13 levels with the top's registers at 635 ps,
and a second slew repair with 10% margins after timing repair at global
routing lengthened the link paths by 270 ps. Both were taken back.

Other findings
--------------

- Ten scan enable pins of a slice slewed 355 ps: the layout timer gives a net
  under case analysis no real slew, so slew repair now frees ``scan_en`` and
  ``test_mode`` while it runs.
- A link bit into the spine slewed 326 ps behind the slice's BUFx2 output
  buffer; the slice's outputs now get BUFx4.
- The flat timing script found the allocator's endpoints at +61.4 ps at SS
  in t15. Repair now sees the 80 ps reserve as setup uncertainty on those
  registers, in the flow's session only.
- Chain 36 (the ``pclk`` registers) had its ports timed against ``clk``, which
  read as a crossing and as a hold miss of -16.9 ps in flat timing.
- The top's sign-off configuration lacked ``[[inserted]]`` and the crossing
  list; equivalence, the RTL comparison and crossings failed on that alone.

Results
-------

=============================== ========= ========= ========= =========
figure                          t15       t16       t17       t18
=============================== ========= ========= ========= =========
cells                           50,363    41,829    45,907    42,531
flow setup after routing        +20.7 ps  +24.0 ps  +42.7 ps  +17.6 ps
flow hold after routing         +5.3 ps   -3.3 ps   +5.1 ps   +4.7 ps
sign-off setup, func SS         met       not run   -17.0 ps  met
sign-off hold                   met       not run   met       met
sign-off slew misses            52        not run   1         0
flat setup / hold               n/a       n/a       -17.4 /   +25.1 /
                                                    -16.9 ps  +4.0 ps
allocator, flat at SS           +61.4 ps  n/a       +142.5 ps +128.2 ps
=============================== ========= ========= ========= =========

On t18 the checks timing, logic and layout of sign-off pass but for the
placement check, which stops inside the legality check (listed in
``signoff/pending`` as a tool fault). The router leaves no marker, the top's
static IR drop passes its 2% share, and flat timing passes in both modes at SS
and FF with the links' clock arrivals within 25.9 ps of each other.
