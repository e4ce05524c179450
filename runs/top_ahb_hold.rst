Hold from the AHB-Lite inputs, repaired in the top's flow
=========================================================

Release 1.0's top (run t32) ended its own flow with a hold miss at FF in
``reports/final.summary``, on a path that sign-off read as met:

::

  Startpoint: ahb_hready (input port clocked by clk)
  Endpoint: u_bridge.u_address_gate.u_icg (rising clock gating-check end-point clocked by clk)
  Corner: ff
   224.6  224.6   clock network delay (propagated)
     0.5  225.1 v ahb_hready (in)
    12.0  237.1 v input3234/Y (BUFx2_ASAP7_75t_R)
    17.5  254.6 v _27848_/Y (AND4x1_ASAP7_75t_R)
     0.5  255.2 v u_bridge.u_address_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
   263.9  263.9   clock network delay (propagated)
          256.9   data required time
   -1.8   slack (VIOLATED)

The gate's clock arrives 39 ps after the mean arrival from which the port
delays count, through the port-register clock buffers, and the path from the
port is one buffer and one AND4. The routed repair stage
(``flow/artery_xbar/repair_routed.tcl``) leaves hold from the ports to
sign-off, because the flow's extraction and sign-off's place the mean arrival
differently (:doc:`top_extraction_correlation`); the scan inputs were already
the exception. The AHB-Lite inputs are now an exception too: their hold is
repaired in that stage, and the repair keeps setup, so it goes only as far as
their setup allows. Nothing else in the flow changed; the stages up to
routing gave the same figures as t32 (``runs.txt``: global route ``wns -5.0
ps tns -7.4 ps hold -41.3 ps``, route ``violations 0``), and the sign-off
SDC changed only in a comment (the checks behind the presetn false path).

============================= =================== ===================
the top's flow, FF            t32 (release 1.0)   t33 (1.0.1 record)
============================= =================== ===================
worst hold, final             -1.8 ps             +4.6 ps
worst hold path               ahb_hready into     p5_m_axi_rdata[43]
                              the address gate    into u_slice5
worst setup, final            +29.4 ps            +29.2 ps
cells                         42,748              42,809
nets routed again in repair   1,064               1,202
============================= =================== ===================

With the repair, every hold path from an AHB-Lite input reads at least
+4.6 ps in the flow, since the worst hold path of the whole top is now a
partition input.

Sign-off of the rebuilt top (t33, the run that recorded release 1.0.1,
:doc:`make_signoff_clean`) and flat timing on it:

================================== =========== ===========
sign-off and flat timing           t32         t33
================================== =========== ===========
sign-off hold, worst (FF)          +6.3 ps     +6.3 ps
sign-off setup, worst (SS)         +21.7 ps    +16.6 ps
flat timing hold (FF)              +6.4 ps     +6.4 ps
flat timing setup (SS)             +19.9 ps    +19.7 ps
cell area                          6,183.7 um2 6,189.3 um2
================================== =========== ===========

Sign-off's worst hold is on another path than the AHB-Lite inputs in both
runs. Its worst setup path in t33 is ``p6_s_axi_rready`` into ``u_slice6``, a
port path with no AHB-Lite cell on it; the repair stage routed 1,202 nets again
against 1,064 in t32, and what moved this path by 5.1 ps was not traced. None
of the paths in sign-off's setup report at SS starts at an AHB-Lite input.
