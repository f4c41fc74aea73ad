.. ============================================================================
.. slice_3_scan_order.rst : scan chain order and global route overflow
.. ============================================================================

==========================================
Run S7 to S9: scan order and congestion
==========================================

The first global route of the slice (S7) did not converge and the flow
stopped there. The router reported:

::

  [WARNING GRT-9012] 21% of the die asks for more than detailed routing can
  fill, up to 137% near (83.2, 44.5) um.
  [WARNING GRT-1285] 5982 nets must cross the edge of the area from
  (85.5, 27.9) to (147.1, 131.7) um, but at these settings the router
  counts 5506 tracks across it.

The congestion map showed the whole central column between the bank rows
over capacity, with the horizontal layers over the banks on either side of
it full as well. The column holds the engine, and the overall demand was
only 38% of the resources, so the cells were not too many for the area: the
wires were too long. The placement log showed where the length came from.
The first global placement ended at 371,000 um of wire, and in S8 the same
cells stood at 519,000 um twenty iterations after the scan chains were
stitched.

The stitching orders the flops in a serpentine over horizontal bands, but
the script sorted the bands first and the position along them last, and
the last sort decides. Each chain ran in order of x across all bands, and
jumped up and down the slice between neighbours. S8 cut the bands to ten
rows, which changed nothing, since the sort was still by x alone. S9 sorted
by band last. The same ordering serves the top, which uses the same script.

=================================  ==========  ==========  ==========
Figure                             S7          S8          S9
=================================  ==========  ==========  ==========
Placed wire, plain HPWL (um)       636,626     631,452     472,220
Global route wire (um)             908,808     950,620     616,926
Die above routing capacity         20.6%       20.3%       0.3%
Tightest gcell                     137%        137%        108%
Overflow (tracks)                  39,328      41,935      1,561
Global route                       failed      failed      converged
=================================  ==========  ==========  ==========

After S9 the overflow stands on M6 over the inner banks, where every edge
still has free tracks, and detailed routing closed (run S10, S11). The S9
database was repaired on global routes to -4.2 ps at SS, the path being the
late register of run S7's clock tree. Its fill step failed for want of SLVT
and LVT fill cells, which the flow now lists for every threshold flavour.
