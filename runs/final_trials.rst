Final revision on the frozen floorplan
======================================

The final revision's bank and steer were synthesized from the patched RTL and laid out on the base
revision's floorplan databases: outline, rows, pins, taps, supply grid and SRAM places copied from
the base's floorplan DEF (``flow/eco/1_floorplan.tcl``), and the base's own stage scripts after
that. The top followed on the final partitions' views. These runs decided whether the frozen
floorplan can take the final revision, before the rest of it was signed off.

Bank
----

The final loop adds a three-bit load shadow per source, an issued mark per entry, a request mask
from the registered cancel and a grant shadow beside the grant-to-tag mux. ``ld_cancel`` is
registered and applied in the next cycle, so nothing of the cancel enters the grant-to-compare
segment. After placement the loop itself kept about 40 ps (worst flop-to-flop path
``cancel_q`` to request, select, grant, ``gnt_shadow`` and an own-grant shadow flop, +39.8 ps
in the trial placement), and the bank was limited by its load-tag input budget, as the base is.

The first run on the frozen floorplan met timing after placement (+9.5 ps) but missed after
detailed route:

::

    Startpoint: ld_tag[12] (input port clocked by clk)
    Endpoint: g_entry[1].u_entry.load_mask[0]$_DFF_P_
        810.00 1027.94 v input external delay
      ... XNOR2, AND4, NAND3, NAND2: the dispatch slot's load-tag match
        26.60 1187.86 ^ _34568_/Y (AND2x4_ASAP7_75t_SL)
        20.86 1209.15 ^ rebuffer5870/Y (BUFx12f_ASAP7_75t_SL)   fanout 11
        31.95 1245.49 ^ _34969_/Y (AO332x1_ASAP7_75t_SL)
                                -12.68   slack (VIOLATED)

The entry write matches each dispatch-bus source with the load tags of the cycle, and in the
final revision that match sets both the new entry's ready bit and its load shadow. The slot's
match therefore drives twice the base's load, across every entry, and repair could not buy it
back within the 25% SLVT share (24.8% after global route). Flat timing of the routed base strip
gives the load tags 111.8 ps to spare at the banks' comparators at SS, because the bank's
budget of 810 ps was set before the top was routed. The final revision's constraints move 30 ps
of that into the bank (780 ps); the final top is then held to the shorter budget by its own
sign-off against the bank's timing view and by flat timing.

Steer
-----

The steer keeps a two-bit shadow with every ready bit that it holds (stage 2, the release
register and the head window), drops registered grants under a cancel at its boundary register,
and keeps the load tags of the last two cycles beside the scoreboard. Each of the sixteen
scoreboard reads compares its tag with those four, 64 comparisons in all. A first version that
marked the recent tags in a 256-bit vector cost about 900 cells and missed synthesis by 225 ps,
so the comparisons stayed. The worst path after placement is the base's own (``credit`` into
stage 2's bank choice); the new shadow flops first appear at +60.1 ps.

Results
-------

``make flow-isq_bank-final flow-isq_steer-final flow-isq_top-final`` at SS, against the base's
current layouts (runs 4 to 9 of the runs table):

==================================  ============  ===========  ============  ===========  ============
figure                              bank base     bank final   steer base    steer final  top final
==================================  ============  ===========  ============  ===========  ============
synthesized cells                   17,607        18,713       30,681        32,487       3,215
utilization at the floorplan        49.5%         53.2%        53.8%         55.7%        (outline)
placed WNS / TNS (ps)               +20.9 / 0     +20.0 / 0    +49.6 / 0     +56.5 / 0    +105.5 / 0
routed WNS / TNS (ps)               +10.1 / 0     +7.5 / 0     +12.4 / 0     +11.2 / 0    +41.4 / 0
hold at FF after routing (ps)       +13.0         +12.6        +11.9         +13.3        +15.6
SLVT share after routing            23.7%         24.9%        11.6%         16.6%        0.4%
cell area after routing (um2)       3,049.7       3,284.6      5,414.6       5,624.5      (33,925.9)
==================================  ============  ===========  ============  ===========  ============

The first bank run, with the base's 810 ps load-tag budget, routed at -12.7 ps and -408.6 ps of
TNS (run 10 of the runs table). The top's cell area counts the partitions' outlines.

Flat timing of the final strip (``make check-flat-final``): setup +38.7 ps and hold +34.3 ps at
SS, hold +12.6 ps at FF, register arrival spread 39.6 ps and register pair figure 77.1 ps at SS.

The bank lands at 53.2% of its frozen core, as the specification expects (about 53%), and the
steer at 55.7%, two points above its base. Neither needed a change of outline, pins, grid or SRAM
places. The bank's load-tag budget is the one interface figure that changed, inside the block.

Not run at this point: the sign-off command on the final levels, which followed once the
testbench passed on the final RTL.
