Top global route 19: channels closed to M3 and M5 (stopped by a crash)
=======================================================================

Commit ba336b9, top-groute-18's scripts with M3 and M5 closed in the channels and side margins north
of the row, up to 2 um into the banks, and the fabric input pins over bank 3's east half.
``make brodick_rmc-groute THREADS=6`` from the floorplan stage.

.. code-block:: text

   groute: balance pass 3, registers from 669.1 to 735.5 ps, mean 710.4 ps, tap means within 22.2 ps
   groute: balance pass 3, ways from their aims (ps): u_bank0 +5.3, u_bank1 -2.1, u_bank2 +12.5, u_bank3 +7.7, core_clk_out +11.2
   Signal 11 received        (in the delay lines' first pass, right after legalizing)

The registers' mean came 161 ps earlier than in top-groute-18. The stage then stopped with a
segmentation fault in the step that sizes the AXI and reference delay lines, in a pass where both
lines, laid at 28 and 24 buffers, had to shorten. The cause is not found. The stage now only
lengthens the lines and the tree stage lays 12 each; no run has tried that yet.
