First whole sign-off run of the partition
=========================================

``signoff run signoff/port_slice.toml --record`` ran on the routed partition
with the outline re-derived at 56% (72.576 x 145.26 um), the AXI inputs held
30 ps inside their budget and the run-time register file views named to
sign-off (run s8, 40 minutes on 6 cores). It is the first run at this level
with every check, the function checks included.

::

  PASS  slack        setup +24.0 ps (func, SS), hold +8.8 ps (func, FF)
  PASS  clocks       skew 25.0 ps, port registers 14.2 ps, clock pin slew 35.7 ps
  PASS  drc, lvs, routing, placement, grid, macros, equiv, rtl, crossings, structure
  PASS  power        11.9 mW, of which 4.8 mW in the register files
  PASS  ir           0.16% (VDD and VSS fed at their 33 pin shapes on M5)
  PASS  bench, coverage, design, size, sdc, constrained, exceptions, corners
  FAIL  electrical   slew/func/SS: 10 pins over; worst rebuffer4568/A 0.3546 ns (at most 0.32)
  FAIL  gatesim      fails from seed2, ones: MISMATCH cycle 0: bridge HREADYOUT 1 HRESP 1
                     with no transfer in its data phase
  FAIL  mutants      control: 60 % (at least 70), 12 of 20 caught
  FAIL  record       nothing fails under the pending row port_slice:record

Electrical
----------

The ten pins are the inputs of nine INVx4 cells that one INVx1 drives, in the
tree of ``scan_en``. The flow's timer gives a net under case analysis no real
slew, and ``scan_en`` is held in both modes, so neither the clock tree stage
nor global routing saw the 355 ps. The flow now repairs slew and load with
``scan_en`` and ``test_mode`` free and holds them again afterwards
(``repair_slew_and_load`` in ``flow/common/procs.tcl``).

Gate-level simulation
---------------------

A netlist starts from any state, and from the second random start and from
all ones the bridge's ``ahb_hresetn`` output was high at the first clock edge,
before the fabric reset had acted. The bench's AHB manager judged HREADYOUT
and HRESP from that edge. It now judges the bridge only once it has seen
``ahb_hresetn`` low. The RTL runs were not affected, because their registers
start at zero.

Mutants
-------

Eight control mutants and four of the wider draw survive, most in the
manager-side transaction table (per-ID lists, the free-entry search, the
merge compare), one in the packer's dual issue, one in the subordinate-side
lookup and one in the outbound buffer's port alternation. The bench is being
extended with cases that reach them; no RTL is changed for this.

=============================== ============== ==============
figure                          s7 (partial)   s8 (whole)
=============================== ============== ==============
die                             76.9 x 153.9   72.6 x 145.3
utilization after routing       63.4%          72.6%
placed cells                    36,140         37,281
setup slack, func SS            +50.6 ps       +24.0 ps
hold slack, worst corner        +8.8 ps        +8.8 ps
power                           34.6 mW        11.9 mW
register files' power           27.6 mW        4.8 mW
IR drop                         0.67%          0.16%
=============================== ============== ==============

The power now takes the specification's 1.5 mW and 0.6 mW for each register
file, because the run-time views carry no internal power. The IR figure rests
on that estimate too.
