Order lists of the manager-side table: a unit bench for mutant 94
===================================================================

Sign-off's mutant check of the 1.12 GHz grade's top and revision (run g10)
let one control mutant survive the locked bench::

  survivor 94 (control): .../rtl/slice/slice_manager_ott.v:153: 'append_list == list[3:0]' stuck at 1,
  in the logic of u_slice2.u_manager_ott.list_tail

With that term held at 1 in the tail's logic alone, a response that pops one
order list in the cycle in which a request is allocated to another list also
moves the popped list's tail to the new entry. The next append to the popped
list then links behind the wrong entry, and that list later pops an entry of
another destination: a write response returns the wrong ID, and a read
response reads another read's ring base. At 943 ps sign-off drew the same
mutant and its ``resets`` run caught it (t39 and e46). The bars were met in
all four runs.

The locked bench on an RTL copy of the mutant
---------------------------------------------

``tests/cases/manager_ott/list_tail_stuck.patch`` writes the mutant into the
RTL as one extra assignment with the same effect on ``list_tail``. The
project's build of the locked bench (Verilator) ran its runs on copies of the
tree, in this session, at both periods:

======================================== ===================================== =============================
copy                                     runs that failed (MISMATCH)           runs that passed
======================================== ===================================== =============================
base tree, mutant in every slice         random seeds 1 to 3, ordering,        workload, latency, errors,
                                         stress, resets (893 and 943 ps)       tables, ahb_apb, turns
base tree, mutant in slice 2 only        stress (893 and 943 ps)               the other eleven
revision's tree, mutant in slice 2 only  stress (893 and 943 ps)               random seeds 1 to 3, ordering,
                                                                               resets, urgent_mix seed 1,
                                                                               urgent_workload
======================================== ===================================== =============================

In slice 2 alone, only the stress run catches the mutant in this RTL form, and
the resets run does not; sign-off's runs of its own form of the same mutant
were caught by resets at 943 ps and by no run at 893 ps (its log of mutant 94
in the grade's revision ends with ``urgent_mix`` and ``BENCH PASS``). Where
the two forms differ was not found. Either way the locked bench reaches this
logic in one run at most, and which one depends on the clock period: that is
the weakness that the unit bench below addresses.

The unit bench
--------------

``tests/unit/manager_ott_lists_tb.sv`` drives ``slice_manager_ott`` alone
through two of the slice's FIFOs, with writes and reads to three destinations
so that six lists grow several entries deep, and retires outstanding requests
at random, often in the cycle of an allocation to another list. A model keeps
each list in issue order and checks at each response that the list pops the
entry the model holds at its head, that a write's B carries the ID of the
oldest write to that destination, that a read's ``lookup_base`` is the ring
base of the oldest read from it, and at each allocation that the entry given
out is not outstanding. ``make ott-lists`` runs it on the RTL; ``make
ott-lists-case`` runs it on the copy with the patch above, which must fail
with a MISMATCH line. Both run in CI and in the own-cases step of ``make
signoff`` and ``make signoff-1g12`` (commit e2a6d96).

Results in the simulator, seed 1, 20,000 cycles (build/manager_ott_lists)::

  RTL:   20000 cycles, 9189 allocations, 6071 write and 3087 read responses,
         3415 of them beside an allocation to another list, 0 mismatches
         LISTS PASS
  case:  MISMATCH cycle 49: list 1 pops entry 0, its oldest is entry 1
         MISMATCH cycle 49: lookup_base 52 for destination 0, its oldest read starts at 62
         20000 cycles, 111 allocations, 67 write and 44 read responses, ..., 149 mismatches
         LISTS FAIL

What the unit bench leaves out: decode errors (the table's local responses),
split writes whose responses merge into one B (every part is marked last),
reads split into several parts (every part is a first part), error response
codes, and more than three destinations; it runs one seed. Those stay with the
locked bench.
