First synthesis and the bank size
=================================

Each level was synthesized alone at SS (LVT first, RVT and SLVT mixed) with the
first complete RTL. The figures are the synthesis tool's own report, with its
estimate of the layout for the slack.

=====================  ======  =========  ======  ==========
level                  cells   registers  SLVT    slack (ps)
=====================  ======  =========  ======  ==========
isq_bank, ENTRIES=20   14,913  2,024      14.7%   -24
isq_bank, ENTRIES=24   17,546  2,454      14.1%   -45
isq_steer              30,289  3,065      7.2%    -445
isq_top (blocks out)   3,156   945        0.3%    +5
=====================  ======  =========  ======  ==========

The plan sets ``ENTRIES`` to the value of 16 to 24 whose bank comes nearest
22,000 cells. At 20 entries the bank was 14,913 cells, so ``ENTRIES`` was set to 24. It is still
about 4,500 cells short of the estimate. The cells are larger than the plan's
0.11 um2 (about 0.15 um2, wide AND-OR cells and flops), so the bank's area of
2,473 um2 is close to the plan's 2,420 um2. Nothing was padded.

The steer is 30,289 cells against the 18,000 estimate, which the review had
put nearer 24,000. The sixteen scoreboard read ports, the eight producer-table
read ports and the six-candidate steering logic account for it. The top is
3,156 cells against 10,000, because its port buffers, repeaters and hold
buffers come in the layout.

The bank's worst paths at synthesis were its port budgets (``ld_tag`` to the
ready bits, ``alloc_valid`` to the entry write), not the wakeup-select loop,
which closed at 849 ps flop to flop against 1,064 ps required.
