Whole sign-off runs of the top
==============================

``signoff run signoff/artery_xbar.toml --record`` ran twice on the routed top:
t19 on the layout of t18, started while the partition's own run was still
going, and t20 on the layout rebuilt after the grid fix below, once the
partition's run had passed. Each took about 85 minutes on 7 to 10 cores, most
of it in the DRC deck (217 of 1,085 windows) and in the timing audit.

t19
---

::

  PASS  slack        39 of 39 items passed     setup +23.2 ps (func, SS), hold +4.0 ps (FF)
  PASS  electrical, crossings, equiv, rtl, lvs, routing, grid, macros, power, ir
  PASS  bench, coverage, mutants, gatesim, design, structure, size, corners, parasitics
  FAIL  drc          fail rule/M6.W.2: 795 of 'Max. vertical width of M6 : 640nm'
                     at (120.10, 9.72) in artery_xbar ... stock blocks have none
  ERROR sdc, exceptions, clocks, constrained
                     error run: openroad had not finished after 60 minutes
  OPEN  placement    check_placement gave no verdict (listed as a tool fault)
  OPEN  levels       port_slice: no run of its own has judged this GDS

The M6 shapes are the landing pads of the stacks from the M8 straps down to
the slices' M5 supply pins: each stack took the strap's full 1.6 um on M6. The
stacks were limited to two rows of cuts (0.40 um). The levels item was open
only because the partition's run had not ended when the top's began. The
timing audit behind sdc, exceptions, clocks and constrained works port by
port, about 3 s for each of the top's 5,413 ports, and had reached 1,259 when
its time-out of 60 minutes ended it; at that rate it needs about four and a
half hours. The IR figure of this run (1.06%) left out the slices' current,
because their own run had not finished.

t20
---

::

  PASS  equiv, rtl, crossings, lvs, routing, grid, macros, power, bench, coverage,
        mutants, gatesim, design, structure, size, corners, parasitics
  FAIL  slack        hold/func/FF: -0.004369 ns, g_input[0]...word1[6]/QN to
                     g_input[1]...word0[1]/SI; 6 of 17924 endpoints miss
  FAIL  electrical   slew/func/SS: 1 pins over; worst load_slew19677/A 0.3216 ns (at most 0.32)
  FAIL  ir           drop/VSS: 3.1996 % (at most 2), 22.4 mV at u_slice6 (192.672, 76.95)
  PASS  drc          3 of 4 items passed (the M6 pads now within the rule)
  ERROR sdc, exceptions, clocks, constrained   openroad had not finished after 60 minutes
  OPEN  placement    check_placement gave no verdict (listed as a tool fault)
  SIGNOFF FAIL artery_xbar (not signed off): 20 passed; failed: ir, slack, clocks,
        electrical, sdc, constrained, exceptions, levels, record; open: placement

Levels and record failed only because their pending rows, written before the
partition's run passed and before the top's first record, still stood when the
run began; their own items passed. The top's power in this run is 98.2 mW, the
eight slices included.

With each slice now charged with its own run's 11.6 mW, the two-row stacks
into the slices' M5 pins dropped 22.4 mV on VSS. Four rows still keep the M6
pads at 0.40 um, inside the 0.64 um rule, and the top then drops 1.12% on VDD
and 1.06% on VSS (t21, ``--only ir``). The hold misses are scan shifts between
neighbouring queue registers, which the flow's extraction read with +4.9 ps;
the repair after routing now keeps 10 ps in hand, where 15 ps had cost 7,000
buffers and 26 ps of setup. The slew miss is a long spine net behind a BUFx12
that repair had sized up as far as the limit of 300 ps asked; that limit is now
280 ps.

=============================== ========== ========== ==========
figure                          t19        t20        t21
=============================== ========== ========== ==========
cells at the top                42,531     42,445     47,456
sign-off setup, func SS         +23.2 ps   +28.4 ps   +25.8 ps
sign-off hold, worst corner     +4.0 ps    -4.4 ps    +1.5 ps
slew misses                     0          1          0
M6.W.2 markers                  795        0          not run
IR drop, VDD                    no slices  1.94%      1.13%
IR drop, VSS                    no slices  3.20%      1.06%
=============================== ========== ========== ==========

The IR figures of t19 left out the slices, whose own run had not yet ended.

t21 is the rebuilt layout of the committed flow, judged only with ``--only
slack,electrical,ir``; no whole run has been made on it.
