Flow and sign-off timing on one database
========================================

The top's repair after routing kept 10 ps of hold in hand, and sign-off still
read +1.5 ps on t21 where the flow read +9.6 ps. The flow's session was set up
as sign-off's is: one extraction with the kit's rules, written out and read into
each corner with ``read_spef -corner`` (commit bc7ab1e). That changed nothing
on t21, because the flow's extraction gives both corners the same parasitics
either way.

The two extractions were then compared in one session of the flow's timer on
t21's database, once with the flow's own parasitics and once with those of
sign-off's parasitics step on the same DEF:

=================================== ================= ==================
                                    flow parasitics   sign-off's
=================================== ================= ==================
setup at SS, worst endpoint         +4.3 ps           +6.3 ps
hold at FF, worst endpoint          +9.6 ps           +1.5 ps
sign-off's own run (t21)                              setup +25.8 ps,
                                                      hold +1.5 ps
=================================== ================= ==================

With sign-off's parasitics the flow's timer gives sign-off's hold exactly, on
the same path (``u_config.read_data[20]`` to ``g_input[0]...word0[45]/SI``).
The difference is in the extraction alone: sign-off's puts up to 7% more
capacitance on some clock trunk nets (``clknet_2_0_0_clk``: 31.3 against
29.2 fF) and delays the capture clock of that path by 9 ps more than the
launch. Giving the flow's extraction the cut resistances of the kit's RC
settings (``setResistance`` on each cut layer) left every net's resistance as
it was, so the router's extractor does not read them, and that change was
dropped.

The setup figures differ more because the flow's session holds the
allocator's 80 ps reserve on its registers, which sign-off does not.

The hold margin of 10 ps after routing covers the 8.1 ps difference, and
sign-off's hold passes at +1.5 ps. The flow keeps its own extraction; the
difference stands in the repair stage's comment with these figures.
