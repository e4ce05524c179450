Equivalence of mutant 24 of the request packer
==============================================

Mutant 24 of the partition's mutant check holds ``take`` at 1 as the condition
of the update of ``u_request_packer.write_control_valid``. The mutated packer
sets a peer's flag for every write offered to that peer, taken or not. The flag
is read only in ``control_same``, which counts only together with
``address_omit``, and for a write that needs ``write_next_valid`` of the same
peer. The original sets ``write_next_valid`` only in a cycle in which it also
sets ``write_control_valid``, and the mutant sets the flag in those cycles too.
Both packers should therefore show the same outputs in every cycle after a
reset. The run below tried to prove this with the equivalence checker, and did
not succeed.

Command and result
------------------

``tools/mutant_equivalence.sh 24`` copies the packer, applies the mutation to
the copy (the flag moves to a block of its own whose condition is ``1'b1``),
synthesizes both, and runs three checks from the packer's synchronous reset,
with registers that the reset leaves alone powering up alike in both designs:
the original RTL against its netlist, the mutated RTL against its netlist, and
the two netlists against each other.

.. code-block:: text

   golden_rtl_netlist   EQUIVALENT (exit 0), 3 s
   mutant_rtl_netlist   EQUIVALENT (exit 0), 3 s
   netlists             INCONCLUSIVE (exit 2) after 1,604 s of a 1,800 s budget:
                        the search for a relation used up its share;
                        write_control_valid[0] differs under a pairing that
                        names do not give
   mutant 24: netlists has no answer, which is no pass

The script ends with exit 1. The same script on mutant 104, which is not
equivalent, passes the first two checks and stops at the third:

.. code-block:: text

   netlists             NOT-EQUIVALENT (exit 1) after 2 s, the designs differ at
                        step_data[0] in frame 4
   mutant 104: netlists not equivalent

Attempts
--------

============================================== ============================== ==========
check                                          setting                        result
============================================== ============================== ==========
original RTL against the mutated netlist       power-up of unreset registers  no answer,
                                               free in each design            8 min
original RTL against the mutated netlist       power-up alike                 no answer,
                                                                              2,083 s
netlist against netlist                        power-up alike, 3,000 s search no answer,
                                                                              2,869 s
netlist against netlist, with a written        register maps, and             inductive
relation                                       ``write_next_valid`` implies   step holds,
                                               the flag in each design        start open
============================================== ============================== ==========

The written relation gets as far as a proof of the inductive step (all 6,548
goals) but not of its start. The cause is the reset cycle itself: while
``reset`` is high the packer still evaluates ``control_same`` from the flag's
power-up value and loads ``control_pending``, ``data_left``, ``strobe_sent`` and
``address_pending``, which have no reset. A relation that pairs these registers
one to one does not hold right after the reset in every design of the chain,
and the checker does not accept them unpaired. A chain through an intermediate
design that reads a copy of the original flag during reset and the mutant's
flag after it was proved from the original, but its last link to the mutant
meets the same obstacle.

Not done
--------

Mutant 24 is therefore not shown to be equivalent, and it stays a survivor of
the mutant check (29 of 30 caught, above the bar of 26). The helper designs and
relations of the attempts above were run outside the repository and are not
kept.

Verdict of sign-off's mutant check
----------------------------------

From run s15 on, the partition's whole sign-off runs prove this mutant
equivalent themselves, and count it among the equivalent mutants instead of
the survivors. The mutant list of the release run s17 has this row:

.. code-block:: text

   24,all,equivalent,,"rtl/slice/slice_request_packer.v:138: u_request_packer.take
   stuck at 1 as the condition of 'end else if (take) begin', in the logic of
   u_request_packer.write_control_valid"

   PASS  mutants  100 % (at least 85), 30 of 30 caught (3 others proved equivalent)

The own proof above still has no answer. Mutant 24 therefore counts as
equivalent on the strength of sign-off's proof alone.
