.. ===========================================================================
.. place-1.rst : placed design before the clock tree
.. ===========================================================================

===================================
Run place-1: placement, ideal clock
===================================

The placement was made with the floorplan, scan and placement scripts of
commit f94abc8 (``make place reports``). The scan flip-flops are swapped
in after the floorplan and stitched by location into eight chains after
the first global placement. Timing is read in mode ``func`` at the slow
corner, with ideal clocks and placement parasitics, so hold and the clock
tree are not judged here.

.. table:: Placement against the synthesis estimate

   ==========================  ==================  ==================
   Figure                      Synthesis           place-1
   ==========================  ==================  ==================
   Setup WNS at SS             +5 ps (estimate)    +21.7 ps
   leaf_loop WNS at SS         not reported        +101.6 ps
   Cells                       54,401              62,020 instances
   Area with the macros        11,232 um2          12,544 um2
   Utilization of the core     53% (target)        54.8%
   ==========================  ==================  ==================

The instances count taps, port buffers and the buffers of placement
repair, and the placed area is 9,257 um2 of cells and taps beside the
3,287 um2 of the macros. The core is 178.79 x 127.98 um, and the bands sit at 49.6%
(west), 53.3% (decoder) and 44.4% (east). The worst path runs from the
leaf unit into the partial sums::

   slack  depth  from               to
    21.7     25  u_polar_decoder    u_polar_decoder    ...u_leaf.leaf_rank[5][1]/QN -> ...u_psum.psum[3][441]/D
    28.6     36  u_dmrs_search      u_dmrs_search      ...stage_next_im[0]/QN -> ...u_ring.ring_im[0][21]/D

The early sign-off passed its five checks on this placement (lock,
placement taps, exceptions, sdc and constrained). Hold, clock skew and
routability were left for the next stages.
