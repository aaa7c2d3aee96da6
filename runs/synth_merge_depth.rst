First synthesis and the merge queue depth
=========================================

The first full synthesis of ``blida_tpe`` ran the stock flow's Yosys script on
the RTL at commit 483a80f with the settings of ``flow/config.mk``: hierarchical
synthesis (modules above 400 NAND2 equivalents kept), the ABC area script at a
10 ns clock, and the pads barred from mapping. Cells are counted in the
synthesized database, without pads and macros, and once more without the
buffers that ABC inserts, since the floorplan step removes those
(``REMOVE_ABC_BUFFERS``).

The counts of the two syntheses are given in the following table.

=============  ==========  ===============  ======  =====  ================
MERGE_DEPTH    Cells       Without buffers  Flops   Ties   Area (um2)
=============  ==========  ===============  ======  =====  ================
6 (RTL)        47,845      44,647           9,324   33     751,521
4 (trial)      45,119      42,138           8,796   33     710,398
=============  ==========  ===============  ======  =====  ================

One step of ``MERGE_DEPTH`` moves the count by 1,255 cells, not the planned
800, because every 64-bit queue entry also brings its input multiplexers (the
kit has no enable flip-flop). Each merge queue has 2,544 cells at depth 6 and
1,862 at depth 4. The design is 40% above the planned 32,000 cells at depth 6,
so the legal depth nearest to the plan is 4, which saves 2,509 cells and
41,000 um2. The largest units at depth 6 are the request FIFO of the
configuration bridge (3,949 cells), the crossbar (2,649), the merge queues
(2,544 each) and the delay lines (2,472 each).

The depth is set in ``rtl/blida_tpe.sv`` (``.MERGE_DEPTH (6)`` on ``u_core``),
which the flow cannot override, so the placed runs still use depth 6. The
floorplan was sized from the depth-6 area, which leaves the core about 8 um
larger a side than depth 4 needs.

The trial at depth 4 was synthesized from a private copy of the RTL with only
that value changed. Neither count includes scan, clock tree or repair cells.
