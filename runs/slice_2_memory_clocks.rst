.. ============================================================================
.. slice_2_memory_clocks.rst : memory clock pins on the register tree
.. ============================================================================

==========================================
Run S5 to S7: memory clocks on the tree
==========================================

The clock pins of the 16 banks and of the ping-pong buffer are taken off
their nets before the clock tree is built, so that the tree builder does not
give them a macro tree of their own, and are joined to the register tree
afterwards. The banks' clock pins sit at the top corner of each bank, 30 to
150 um from the nearest row of the slice, since the pin channels carry no
rows. Three ways of joining them were tried.

In S5 each pin took the leaf net of the nearest register of its former net.
Five to six banks then hung on each of three leaf nets, and those nets ran
over 100 um to the far banks. The timing report read:

::

  777.7 source latency u_banks.g_bank[15].u_ram.u_macro/clk ^
 -243.9 target latency u_banks.s8_high[12]$_DFF_P_/CLK ^
  538.9 setup skew

In S6 each pin got a buffer of its own, beside the nearest leaf buffer and
of the same size (BUFx8). The far banks were still clocked 170 ps after
their registers, by the wire alone:

::

  907.8 ^ clkbuf_5_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
  956.3 ^ memory_clock_buffer_6/Y (BUFx8_ASAP7_75t_L)
 1086.5 ^ u_banks.g_bank[15].u_ram.u_macro/clk   (slew 328.8 ps)

In S7 a BUFx16f drove each pin from beside the nearest leaf buffer, fed from
the lowest level of the tree above that leaf at which the memory is clocked
no later than 10 ps after the registers' mean arrival at SS. The memories
then arrived at 225 to 267 ps against a mean of 263 ps. But the BUFx16f's
inputs and their wires loaded the upper nets of the tree, driven by BUFx4
cells, and every register under them was clocked late: a register that
starts a path into the MAC lanes arrived at 414 ps, and that path was the
worst after global routing (-4.2 ps).

The flow now uses two buffers a pin. A BUFx4 stands beside the driver of the
tree net that it taps, so the tree gains one small input and no wire, and
drives a BUFx16f beside the nearest leaf buffer, which drives the wire to the
pin. The tap is chosen as in S7. In the final run (S11) the memories arrive
at 248 to 280 ps against a target of 282 ps, and the tree's registers lie
within 276.7 to 283.2 ps.

The figures below are at the end of the clock tree stage, after its repair,
at SS for setup and FF for hold.

=================================  ==========  ==========  ==========  ==========
Figure                             S5          S6          S7          S11
=================================  ==========  ==========  ==========  ==========
Latest memory clock (SS)           778 ps      445 ps      267 ps      280 ps
Setup WNS (SS)                     -418.0 ps   -50.7 ps    +5.3 ps     +14.6 ps
Setup TNS (SS)                     -324.0 ns   -1.9 ns     0           0
Hold WNS (FF)                      +0.1 ps     +4.3 ps     +4.9 ps     +6.7 ps
Standard-cell area (um2)           6,160       5,712       5,676       5,443
=================================  ==========  ==========  ==========  ==========

The search for the tap measures the memory's arrival with placement
estimates. Its arrival after routing was not compared with the estimate
beyond the sign-off clock check of run S11.
