.. ---------------------------------------------------------------------------
.. 006_tile_hold_margin.rst
.. Hold margin of the tile's repair
.. ---------------------------------------------------------------------------

=========================================
Run 006: hold margin of the tile
=========================================

Timing is repaired after the tree with the slow and fast libraries of cells
and SRAMs loaded together. Hold is repaired with the scan enable and the test
mode free, so that shift paths are repaired as well, and the constraints are
then read again. The SRAM inputs need about 1 ns of delay each (1.05 ns of
hold at the slow corner), which the repair builds from delay cells in each
channel.

With a hold margin of 0.10 ns the tile met hold on the estimates, but fell
short once the routed tile was extracted, at input ports whose capture
register lies later than the mean clock arrival::

    Startpoint: stat_in_valid (input port clocked by core_clk)
    Endpoint: stat_in_valid_pin$_DFF_PP0_
                     -0.20    0.30 v input external delay
         0.16    0.50 v hold5871/X (sg13g2_dlygate4sd1_1)
                              -0.04   slack (VIOLATED)

A margin of 0.20 ns after the tree, and of 0.10 ns again on the global
routes, leaves hold met on the extracted tile. The hold cells take 6.5% of
the cell area, inside the 10% target. The outputs limit the margin: a
register that drives a port must reach the pin within 2.26 ns of the mean
clock at the slow corner and no sooner than 0.40 ns after it at the fast
corner, and a margin of 0.20 ns on the global routes as well put the
``flow_data`` outputs 0.06 ns over the setup budget.

=====================================  ===========  ===========
Figure, routed and extracted           Margin 0.10  Margin 0.20
=====================================  ===========  ===========
Setup WNS, slow (ns)                   +0.15        +0.10
Hold WNS, fast (ns)                    -0.04        +0.08
Hold cells after the tree (um2)        5,792        23,161
Hold cells, share of cell area         1.7%         6.6%
Cell area (um2)                        332,462      351,132
=====================================  ===========  ===========
