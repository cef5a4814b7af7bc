Release 1.0.1
=============

Release 1.0.1 signs off both revisions at every level. Its layouts are those of release 1.0,
rebuilt from synthesis in a clean checkout with byte-identical DEFs. What changed is the steer's
locked power limit, which no longer adds a power of 0.0 mW to the SRAMs. The sign-off command had
stopped its power and IR checks on that value at run time, so release 1.0 left the steer and the
top open and measured the top's drop without the steer's current. Now the steer counts its eight
SRAMs at their Liberty view's power (39.8 mW of the steer's 51.9 mW in the workload), and the top
counts each partition with the power of its own run.

We expected the top's drop to rise from 1.00% to about 1.7% with the steer's current. It came
out at 1.62% in both revisions, on VSS at an input buffer of the dispatch pins on the north
edge, so the grid that both revisions share needed no change.

============  ============  ============  ============  ============
level         power (mW)    before (mW)   IR drop (%)   before (%)
============  ============  ============  ============  ============
steer         51.9          63.9 (a)      0.84          0.84 (a)
steer final   52.7          64.7 (a)      0.74          0.74 (a)
top           84.3          32.4 (b)      1.62          1.00 (b)
top final     87.8          35.1 (b)      1.62          1.04 (b)
============  ============  ============  ============  ============

(a) Release 1.0's stand-in runs, with 1.5 mW per SRAM added. (b) Release 1.0's top, which
counted no power for the steer.

The figures come from ``make -k signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
``fcfcd3a`` (run 13). The same checkout and build then ran ``make -k signoff
SIGNOFF_FLAGS=--release`` on the release commit, and the lines below are taken from that run's
output and reports (the verdicts, the drop items and the project's own checks). Nothing failed, and
``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS isq_bank: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isq_steer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS isq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS isq_bank_final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isq_steer_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS isq_top_final: 31 passed; not applicable: antenna, rebuilt, faults

   isq_bank ir drop/VDD 0.31229 % (at most 1), 2.19 mV at input3138 (49.491, 73.71)
   isq_bank ir drop/VSS 0.25843 % (at most 1), 1.81 mV at _26028_ (4.86, 38.34)
   isq_steer ir drop/VDD 0.53457 % (at most 1), 3.74 mV at clkbuf_sram_u_wbuf_g_ram_0_u_ram_u_low (8.802, 121.23)
   isq_steer ir drop/VSS 0.84086 % (at most 1), 5.89 mV at clkbuf_sram_u_wbuf_g_ram_0_u_ram_u_low (8.802, 120.96)
   isq_top ir drop/VDD 1.1767 % (at most 2), 8.24 mV at clkbuf_leaf_1_clk (1.674, 373.41)
   isq_top ir drop/VSS 1.6206 % (at most 2), 11.3 mV at input2515 (41.715, 480.06)
   isq_bank_final ir drop/VDD 0.35543 % (at most 1), 2.49 mV at input3435 (44.928, 73.71)
   isq_bank_final ir drop/VSS 0.27343 % (at most 1), 1.91 mV at clkbuf_leaf_15_clk (4.158, 57.24)
   isq_steer_final ir drop/VDD 0.51571 % (at most 1), 3.61 mV at clkbuf_sram_u_wbuf_g_ram_0_u_ram_u_low (8.802, 121.23)
   isq_steer_final ir drop/VSS 0.73643 % (at most 1), 5.16 mV at clkbuf_sram_u_wbuf_g_ram_0_u_ram_u_low (8.802, 120.96)
   isq_top_final ir drop/VDD 1.1947 % (at most 2), 8.36 mV at clkbuf_leaf_1_clk (2.106, 356.13)
   isq_top_final ir drop/VSS 1.6219 % (at most 2), 11.4 mV at input2411 (52.515, 480.06)

   strip       24644 SLVT of 127528 cells   19.3%  ok  (isq_top + 4 x isq_bank + 1 x isq_steer)
   PASS SS setup_wns_ps 12.4 (>= 0)
   PASS SS hold_wns_ps 31.2 (>= 0)
   PASS SS skew_spread_ps 41.0 (<= 100)
   PASS SS skew_pair_register_ps 77.4 (<= 100)
   PASS FF hold_wns_ps 13.0 (>= 0)
   PASS FF skew_spread_ps 34.3 (<= 100)
   PASS FF skew_pair_register_ps 54.3 (<= 100)
   flat timing PASS
   floorplan check of isq_bank: PASS
   RESET_X PASS isq_bank netlist
   SCAN PASS isq_bank: 4 chains
   floorplan check of isq_steer: PASS
   RESET_X PASS isq_steer netlist
   SCAN PASS isq_steer: 4 chains
   floorplan check of isq_top: PASS
   RESET_X PASS isq_top netlist
   SCAN PASS isq_top: 5 chains
   strip       29184 SLVT of 136398 cells   21.4%  ok  (isq_top + 4 x isq_bank + 1 x isq_steer)
   PASS SS setup_wns_ps 38.7 (>= 0)
   PASS SS hold_wns_ps 34.3 (>= 0)
   PASS SS skew_spread_ps 39.6 (<= 100)
   PASS SS skew_pair_register_ps 77.1 (<= 100)
   PASS FF hold_wns_ps 12.6 (>= 0)
   PASS FF skew_spread_ps 28.6 (<= 100)
   PASS FF skew_pair_register_ps 49.0 (<= 100)
   flat timing PASS
   floorplan check of isq_bank: PASS
   RESET_X PASS isq_bank netlist
   SCAN PASS isq_bank: 4 chains
   floorplan check of isq_steer: PASS
   RESET_X PASS isq_steer netlist
   SCAN PASS isq_steer: 4 chains
   floorplan check of isq_top: PASS
   RESET_X PASS isq_top netlist
   SCAN PASS isq_top: 5 chains
