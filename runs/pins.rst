.. ===========================================================================
.. pins.rst : runs pins-0 and pins-1, the signal pin plan
.. ===========================================================================

======================
Runs pins-0 and pins-1
======================

Both runs took the netlist of the interleaver RTL (commit 23e3832), one
synthesis at eight threads, through floorplan, placement, clock tree and
global route with the same settings. They differ in the floorplan alone:

- pins-0: the 183 west and east signal pins left to the pin placer inside
  their edges, as in release 1.0 (flow scripts of commit 23e3832).
- pins-1: every signal pin placed by the floorplan stage in four groups,
  in bit order at a pitch of 0.192 um on M4, at the spans of the block
  specification, section 10.1, which were taken from the placement of
  pins-0 by ``scripts/pin_spans.tcl``.

A first plan (pins-a, with the west groups at 45.3 to 68.9 um and the
east group at 49.5 to 62.1 um) had been written before the spans were
derived; it gave 20.5 ps of setup and 12.9 ps of hold slack at global
route, with the worst port path at 31.2 ps (``m_axis_tready``), and was
replaced by the derived spans.

Figures
=======

Slack in ps from the flow's own reports: after the tree with placement
parasitics, and after global route with its parasitics. Hold buffers
are those that the tree stage and the global route stage inserted.

.. table:: Pin plan at placement and global route

   ====================================  ========  ========
   Figure                                pins-0    pins-1
   ====================================  ========  ========
   Setup WNS after the tree, SS          +13.0     +12.9
   Hold WNS after the tree, FF           +15.0     +15.0
   leaf_loop setup after the tree, SS    +63.8     +65.1
   Setup WNS at global route, SS         +32.1     +21.4
   Hold WNS at global route, FF          +13.3     +13.0
   leaf_loop setup at global route, SS   +64.1     +47.0
   Overflow of the first routes          930       1,134
   Overflow after the extra rounds       0         0
   Hold buffers, tree and global route   2,999     3,177
   Cells at global route                 69,437    69,529
   Utilization at global route           59.4%     59.5%
   ====================================  ========  ========

The worst setup path at global route in pins-1 runs from
``u_config.energy_threshold[0]`` to ``u_dmrs_search.u_energy.remainder[31]``,
a carry chain inside DMRS search with 53 ps of clock skew against it; no
port lies on it, and after the tree the two runs were equal on it.

.. table:: Worst port paths at global route (ps)

   ==========  ====  ========  ========  ========  ========
   Group       Dir   pins-0    pins-0    pins-1    pins-1
                     setup     hold      setup     hold
   ==========  ====  ========  ========  ========  ========
   tim_*       in    212.2     22.1      188.5     32.5
   drs_*       in    307.7     44.6      294.4     34.9
   drs_*       out   261.1     126.1     379.2     94.3
   s_axis_*    in    368.6     20.9      365.5     28.5
   s_axis_*    out   436.5     50.3      430.9     49.0
   m_axis_*    in    58.1      24.9      94.5      21.7
   m_axis_*    out   334.4     21.7      321.1     35.4
   ==========  ====  ========  ========  ========  ========

The port paths have at least 94 ps of setup slack and 21 ps of hold
slack in pins-1, so no span costs timing and none was moved. The plan
was taken into the flow, and the floorplan check holds every pin's edge,
layer, order, pitch and first position (124 items passed on pins-1). Its
spoiled copy fails on two swapped east pins, one DRS pin a track off its
pitch and the strobe group a track off its first position, besides its
earlier items.
