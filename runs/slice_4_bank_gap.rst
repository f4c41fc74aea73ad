.. ============================================================================
.. slice_4_bank_gap.rst : router violations at the banks' clock pins
.. ============================================================================

==========================================
Run S10: banks' clock pins hemmed in
==========================================

The first detailed route of the slice (S10) ended with 12 violations left
after six rounds, all on M4 and all at y = 111.5 um, where the near row of
banks meets the far row:

::

  Violations left: 8 Metal Spacing on M4, 4 Short on M4.
    3 at ( 69.89 111.50 ) - ( 69.96 111.58 ): pins or wires hemmed in by
    obstructions or supply wires

The bank's clock pin lies at its top corner, 0.41 um below the edge of the
macro. The near row's banks abutted the far row's, so the router could reach
those eight pins only past the far banks' obstructions and supply rails.
Extraction then refused the layout for the two shorts.

The floorplan now leaves 1.08 um between the two rows. The rows' halo keeps
cells out of the gap, and the band along the spine edge gives up the same
height, 25.3 um being left of it.

=================================  ==========  ==========
Figure                             S10         S11
=================================  ==========  ==========
Violations after detailed route    12          0
Detailed route rounds              6           5
Routed wire (um)                   528,088     515,172
=================================  ==========  ==========

S10 was routed on the clock tree of run S7. S11 also has the final memory
clocks of run S11 (slice_2_memory_clocks.rst), so the wire is not compared
on the same netlist.
