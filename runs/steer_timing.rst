Steer timing after layout
=========================

The first full pass took the steer to detailed route at -313.5 ps of setup
slack at SS, with synthesis already reporting -412 ps. Three groups of paths
missed, read from the detailed-route database:

* Register to register, -286 ps: ``oldest_q`` selected the stage-2 group out of
  three group buffers, and its 28- and 21-load nets fed every tag compare, the
  producer-bank forwarding, the classification and the placement. About 430 ps
  were spent before the first compare. The path ended in an adder chain into
  ``u_wbuf.count_q``.
* From ``cfg_bank_enable`` and ``cfg_steer_mode``, -320 ps: the CTRL bits arrive
  850 ps into the cycle from the register port, and steering used them
  directly.
* From ``credit``, -168 ps, and to ``alloc_uop``, -94 ps.

::

  Startpoint: oldest_q[0]$_SDFFE_PP0P_
  Endpoint: u_wbuf.count_q[7]$_SDFF_PP0_
     9  100.4  262.8 v oldest_q[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
    28   35.7  374.8 ^ rebuffer8646/Y (BUFx6f_ASAP7_75t_SL)
    21   67.7  590.8 ^ rebuffer3160/Y (INVx2_ASAP7_75t_SL)
     1   37.4 1094.0 v _43597_/CON (FAx1_ASAP7_75t_L)
              -286.3   slack (VIOLATED)

Fixes, in the RTL of the steer:

* The stage-2 tags, ports and slot now load registers of their own
  (``s2_src_q``, ``s2_dst_q``, ``s2_dst_valid_q``, ``s2_ports_q``, ``s2_slot_q``)
  as the group moves. Only the payload stays behind the buffer select. This
  costs 112 flops.
* The waiting buffer forms ``count_q + d - 2`` and ``tail_q + w`` for every
  ``d`` and ``w`` ahead, and the late write and release counts only select. The
  room check does the same.
* CTRL enters steering through a register. A write therefore takes effect in
  steering one clk cycle after the core-side register takes it, which the
  interface specification now states. The model and the vectors needed no
  change, since CTRL only switches while the steer is idle or where the result
  does not depend on the cycle.

The ``alloc_uop`` outputs needed no change of their own. Their flops had been
pulled north towards the group buffers, and now sit within 12 um of the pins.

====================================  =================  ==================
figure (SS setup)                     before             after
====================================  =================  ==================
synthesis slack                       -412.0 ps          -41.2 ps
synthesis cells / registers           30,217 / 3,065     30,681 / 3,182
placement WNS / TNS                   -310.1 / -127,868  +49.6 / 0 ps
global route WNS / TNS                -320.2 / -171,052  +5.5 / 0 ps
global route overflow (gcell edges)   115                5
detailed route WNS / TNS              -313.5 / -178,871  +12.4 / 0 ps
utilization after global route        58.59%             58.82%
====================================  =================  ==================

The figures come from ``make flow-isq_steer`` on the old and the new RTL. The
"after" column includes the power-grid and SRAM-clock changes recorded in
Steer power grid and SRAM clocks, which moved setup by a few ps only. All
twelve bench runs pass on the new RTL. The new steer was also run against the
old one in a scratch harness, with the old one seeing CTRL a cycle later: 16
seeds of 100,000 cycles showed no difference on any valid bus slot or other
output. That harness is not part of the repository.

Open: the worst paths keep about 12 ps. They end at the bound port of group
slot 3 (``alloc_port_q[5]``) and start at the stage-2 tags and the credit
inputs.
