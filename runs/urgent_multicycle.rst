The two-cycle paths from URGENT: bench check, mutants and proof
===============================================================

The urgent-port revision's functional SDC gives every path from the five
``URGENT`` flops two fabric cycles (``eco/constraints.patch``). The exception
lies inside one clock, and it rests on ``urgent_settle``: every write of
``URGENT`` sets it for one cycle, and the class arbiter takes no override in
that cycle. The revision's sign-off excepts 3,937 endpoints against the base's
701, since ``URGENT`` reaches every data register behind a grant. Up to release
1.0 only the RTL assertion ``urgent_settled`` watched that cycle, and sign-off's
mutant runs leave assertions out. This record gives the bench check that now
stands behind the exception, the mutants it catches and the proof.

The bench check
---------------

The revision's bench (``eco/bench.patch``) gains ``tb/urgent_load_monitor.sv``,
bound into the configuration bus: it records the clk edges at which the bus
loads ``URGENT`` (state ``ACCESS`` with a write of kind ``URGENT``) and fails
when the register does not hold the written value from that edge on. With the
monitor bound, ``judge_writes`` in ``tb/artery_tests.sv`` no longer searches
for the cycle in which a write reaches the allocator: it takes the recorded
load, holds the override off in the cycle after the edge and lets it act from
the next, as ``doc/interface.rst`` specifies, replays every output's grants in
the model and compares them with the grants seen at the ports. An access that
loads nothing must leave ``URGENT`` as it was (a write cut by presetn), and two
loads in one access fail. Each judged write prints ``URGENT load cycles from
the configuration bus``.

Sign-off's bench may not reach inside the design (its ``design`` check fails
on it: a first version that read the hierarchy from ``tb/artery_xbar_tb.sv``
failed ``bench/inside`` in a CI dry run), so the monitor is in the project's
Verilator build alone (``TB_MONITORS`` in the patched ``tb/tb.mk``) and not in
``designs/artery_xbar_eco.json``. Without it, ``judge_writes`` searches each
access for the cycle as release 1.0 did. The interface leaves that cycle open
between the access's start and end, and a grant in it may use the old value,
the new one or neither, so a bench that sees only the ports cannot pin it.

The new run ``urgent_settle_cycle`` writes ``URGENT`` 24 times while three
ports send 1-beat reads to output 6 and three others, a cycle later, to
output 0, so that the outputs choose every second cycle in turn; eight reads a
port stay within the outputs' read credits, which the model does not follow.
Its first write: ``URGENT 13 loaded for cycle 2274``, and the grant of cycle
2274 at output 6 goes to the round robin's port 1, the override's port 3 taking
cycle 2276. Sign-off runs at most twelve runs of a bench, so
``urgent_settle_cycle`` is also the first part of ``urgent_mix``, followed by a
fabric reset.

The offset between the monitor's count of the load edge and the model's count
of the cycle in which the override is held off is 1 (``URGENT_LOAD_TO_TURN``):
``urgent_settle_cycle`` fails with 0 (``port 1 ... granted at cycle 2274,
model 2276``) and with 2 (``port 1 ... granted at cycle 2667, model 2669``) on
the unmutated revision, and passes with 1, so the run fixes the cycle on both
sides. ``urgent_write_under_traffic``, whose 8-beat writes choose every tenth
cycle, passes with 1 and 2 and could not tell them apart.

Mutants
-------

``tests/cases/eco_settle`` holds two mutants of the patched tree, each with the
RTL assertion taken out as sign-off's mutant runs take it out:
``never_set.patch`` (``urgent_settle`` is never set) and ``late.patch`` (it is
set a cycle late, through one more flop). ``make eco-settle-mutants`` builds a
copy with no patch and one per mutant, runs ``urgent_settle_cycle`` and
``urgent_mix +seed=1`` on each, and needs the unmutated copy to pass and each
mutant to fail on a grant against the model; ``make eco-settle-mutants-case``
runs it on ``harmless.patch``, which only takes the assertion out, and needs
that copy reported as a survivor. ``make signoff`` runs both (step
``eco_mutants``). Their output when they were added:

::

  unmutated: passes +test=urgent_settle_cycle +test=urgent_mix +seed=1
  never_set: caught, +test=urgent_settle_cycle: MISMATCH cycle 2334: URGENT 13 written at its load cycle,
    output 6: port 1 #15  read src 1 id 3c addr 0040680f00 len 0 size 3 burst 1 granted at cycle 2276, model 2274
  late: caught, +test=urgent_settle_cycle: MISMATCH cycle 2334: URGENT 13 written at its load cycle,
    output 6: port 1 #15  read src 1 id 3c addr 0040680f00 len 0 size 3 burst 1 granted at cycle 2276, model 2274
  urgent_settle mutants: all 2 caught
  ...
  harmless: survived
  eco-settle-mutants-case pass

Over the revision's whole bench with the load cycles known (30 runs,
``make bench`` in a mutated copy), ``never_set`` fails
``urgent_write_under_traffic``, ``urgent_settle_cycle`` and ``urgent_mix``
(10 grants against the model in the last), and ``late`` fails the same three
(14 grants in ``urgent_mix``); every other run passes. The bench as released
at 1.0 passes all 29 of its runs on both mutants, which is the survivor that
release listed, and so does the searching bench with ``urgent_settle_cycle``
added (both runs pass on both mutants): sign-off's bench, and so sign-off's
mutant runs, still cannot catch them, and the project's own target and the
proof below stand behind the exception. With the assertion left in, both
mutants stop every run that writes ``URGENT`` under traffic at
``class_arbiter.v:80`` (``urgent_settled``), as before; the assertion stays in
the RTL.

The proof
---------

``make eco-urgent-proof`` proves that the revision equals a copy in which
every reader of ``URGENT`` sees an arbitrary value in the cycle after each
load and the written value from then on (``eco/proof``). The copy of the
configuration bus, ``config_bus_seen``, is written by ``eco/proof/seen_copy.py``
from the patched ``config_bus.v``; it takes the load cycle from the state
machine, not from ``urgent_settle``, so a revision that forgets
``urgent_settle`` differs from its copy. The miter
(``urgent_multicycle_miter.sv``) drives the revision's configuration bus and a
request-class arbiter, and the copy's, with the same inputs, every one free in
every cycle after three cycles of reset, and asserts that every arbiter output,
every configuration output and, while the acknowledge is high, the read-back
register are equal. ``URGENT`` leaves the configuration bus only towards the
read-back register and the eight request-class arbiters (``eco/rtl.patch``:
``urgent_port`` and ``urgent[4]`` in ``artery_xbar.v``, the arbiters' inputs in
``xbar_output.v``; the response arbiters take constants), and the arbiters are
one module whose other inputs are free here, so equal outputs mean that no
register takes a value that depends on ``URGENT`` before the second edge after
its load. An arbitrary value is stronger than the old one: it covers a value
still changing in that cycle. The RTL assertion is left out of the proof's
reading of the arbiter, since the reader takes no SVA.

SymbiYosys, ``abc pdr``, unbounded: ``DONE (PASS, rc=0)`` in about a second.
``make eco-urgent-proof-case`` runs the same proof on the revision with
``never_set.patch`` and needs it to fail; it does, with the first failed
assertions on ``select``, ``winner`` and ``take`` (``Assert failed in
urgent_multicycle_miter``, ``DONE (FAIL, rc=2)``), and on ``late.patch`` too.
A time-out, an error or no answer fails ``make eco-urgent-proof``.

``eco/constraints.patch`` names the bench check, the mutants' target and this
proof beside the exception.
