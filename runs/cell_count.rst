Cell count and region count
===========================

The region count ``REGIONS`` (8 to 24) was to be set from the first synthesis
and the growth seen at the first placement, so that the placed total of eight
partitions and the top's own cells comes nearest 193,000.

========================== ============ ============ ==========
level                      synthesized  placed       growth
========================== ============ ============ ==========
port_slice, REGIONS = 16   36,327       39,816       9.6%
artery_xbar, own cells     26,541       36,316       36.8%
========================== ============ ============ ==========

The top grows more because placement adds a buffer at each of its 2,700 ports
and repairs the long wires of the spine. At 16 regions the placed total is
8 x 39,816 + 36,316 = 354,844 cells, 1.84 times the target.

A second synthesis of the partition at 8 regions gave 35,657 cells against
36,237 at 16 on the same RTL, so each region costs about 73 cells. The region
table is not what makes the partition large. Its 9,500 registers are: the region
table (976 at 16 regions), the per-peer and per-source restoration state (about
1,900), the strobe and code arrays beside the buffers (about 1,400), the OTTs'
lookup registers (about 2,200) and the queues of the AXI and link interfaces
(about 2,000). In ASAP7 every register takes an inverter on its QN output and,
with an enable, an AO32 multiplexer, so the registers alone account for about
25,000 cells.

``REGIONS`` is therefore set to 8, the value that comes nearest the target, with
an estimated placed total of about 350,000 cells. The gap to 193,000 is a
property of the specified function, not of the region count, and stays open in
the targets table of the README.
