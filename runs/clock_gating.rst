Clock gates inferred in synthesis
=================================

The RTL instantiates 88 clock gates. Synthesis can turn the enables of the
other registers into gates of ``ICGx1_ASAP7_75t_R`` as well, in place of the
AO32 multiplexers that hold each register's value. The partition was built
both ways from the same RTL, through routing, with the flow otherwise alike.

Result
------

=================================== ============ ============
figure                              enable muxes clock gates
=================================== ============ ============
synthesized cells                   37,522       29,943
synthesized area                    6,339 um2    5,902 um2
clock gates                         88           1,244
AO32 cells                          8,886        3,469
registers                           9,704        9,704
cells at placement                  40,533       32,708
clock buffers                       859          1,771
clock latency at SS                 241-272 ps   270-290 ps
hold buffers (tree stage)           1,845        2,843
cells after routing                 44,121       38,454
utilization after routing           67.9 %       66.9 %
worst register-to-register slack    +23.5 ps     +32.7 ps
link path, li_phase to li_ready     -20.6 ps     -20.9 ps
router markers                      0            0
=================================== ============ ============

Slack is the flow's own reading on extracted wires at the slow corner. Both
runs carried the ``rst_n`` paths of the reset gate (see its record), which
stopped repair of the link path in both alike. Synthesis gated 5,934 bits
with 1,156 gates and left 355 bits in small sets on their multiplexers.

The equivalence check of the gated netlist against the RTL, with the hints of
the synthesis run, ended EQUIVALENT (exit 0).

Hazard and fix
--------------

The inferred gates come with their test enable (SE) tied low, which would
stop the clock of 5,934 flops during scan shift. The scan stage now joins the
SE pin of every gate that is tied low to ``scan_en``, as the RTL's own gates
are, and stops on a gate whose SE is on any other net. In functional mode
``scan_en`` is 0, so the comparison with the RTL is unchanged.

The gates are kept: 12.8 % fewer cells after routing, a point less
utilization and no loss of slack. Not checked: shift-mode simulation of the
chains through the new gates (the project's own scan shift test), and power,
which sign-off measures with the workload's activity.
