Timing audit of the top
=======================

Four checks of the top (sdc, clocks, constrained, exceptions) rest on one
timing audit, which stopped at the command's time-out in t19 and t20:

::

  error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Where the time goes
-------------------

The audit of t20 read the constraints in 7 minutes and then traced every port
on its own, before and after the exceptions. Its facts file holds all 5,413
ports of the first pass (2,731 inputs, 2,682 outputs) and 630 of the second
when it was stopped, 56 minutes after it began to trace. A session of the same
timer on t20's database and parasitics timed single port searches:

=================================== ============ ==================== =====================
constraints                         first update search from an input search to an output
=================================== ============ ==================== =====================
as written                          21 to 25 s   0.7 to 1.2 s         0 to 50 ms
without any exception               2.1 s        0.6 to 1.1 s         0 to 50 ms
without the clock-to-clock bounds   24 s         0.7 to 1.1 s         0 to 40 ms
without the reset exceptions        27 s         1.0 to 1.2 s         0 to 60 ms
=================================== ============ ==================== =====================

Over 300 consecutive input searches the time rose slowly, from 0.7 s to about
1.1 s, with the same number of tags. Each input costs about one search over
the whole top, outputs cost almost nothing, and no exception, case analysis or
port group stands out. The cost is the number of input ports (2,751 with the
clocks) times the size of the graph, which the project's data can't reduce
without dropping ports.

Setting
-------

At 1.1 s a search, two passes over 2,751 inputs take about 100 minutes, plus
the reading of the constraints and the other queries, about two hours in all.
``signoff/artery_xbar.toml`` sets ``patience = 10``, so the audit may take up
to 200 minutes, and the four ``tool:`` rows were removed. The whole run of the
top now takes about as long as the audit.
