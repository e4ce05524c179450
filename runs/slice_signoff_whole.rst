Whole sign-off run of the partition: SIGNOFF PASS
=================================================

``signoff run signoff/port_slice.toml -j 8 --record`` ran on the partition
built by the committed flow (run s10, 33 minutes on 8 cores), after the fixes
that run s8 called for: slew repair with the test ports free, BUFx4 output
buffers, the bench's reset-aware AHB manager and the ``tables`` run.

::

  PASS  slack        36 of 36 items passed   setup +20.4 ps (func, SS), hold +9.0 ps
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed   skew 31.7 ps, port registers 20.4 ps, slew 34.7 ps
  PASS  drc          3 of 3 items passed     24545 markers lie in 9 rules that stock blocks break too
  PASS  lvs          7 of 7 items passed
  PASS  power        3 of 3 items passed     11.6 mW, 4.8 mW of it in the register files
  PASS  ir           2 of 2 items passed     0.14 %
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed     29 of 30, 18 of 20
  SIGNOFF PASS port_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================== ============== ==============
figure                          s8             s10
=============================== ============== ==============
placed cells                    37,281         37,024
cell area                       6,500.5 um2    6,399.2 um2
utilization after routing       72.6%          71.6%
setup slack, func SS            +24.0 ps       +20.4 ps
hold slack, worst corner        +8.8 ps        +9.0 ps
slew misses                     10             0
gate-level runs passing         0 of 20        22 of 22
mutants, all / control          26/30, 12/20   29/30, 18/20
power                           11.9 mW        11.6 mW
IR drop                         0.16%          0.14%
=============================== ============== ==============

Three mutants survive. Mutant 24 (``take`` stuck at 1 in the packer's
``write_control_valid``) is equivalent: that flag is read only where the
address check already fails. Mutants 96 (the outbound buffer's port
alternation shifted by a cycle) and 104 (the packer's dual issue of a first
write) change only timing for which the specification gives no figure, so the
bench cannot judge them; both stay listed as weaknesses of the bench. Power
and IR drop rest on the register files' typical views and the specification's
1.5 mW and 0.6 mW a macro. The DRC deck ran on 36 of the die's 120 windows,
as the command draws them.
