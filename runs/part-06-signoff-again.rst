.. ----------------------------------------------------------------------
.. part-06-signoff-again.rst    Partition signed off for the top
.. ----------------------------------------------------------------------

============================================
Run part-06: partition sign-off for the top
============================================

The top's sign-off accepts a hardened block only with a passing run of
the block on the same GDS and RTL. After run part-05 the GDS writer still
put time stamps into the file, so every rebuild gave a new GDS, and the
testbench changed (the accumulator model waits for the first core reset
to end). The GDS is now written without time stamps (commit 0f42ddd), and
the layout of commit edac014 is the same as that of run part-05, DEF and
GDS byte for byte on a rebuild.

The whole sign-off run passed again (SIGNOFF PASS, 28 checks with the
record check, 6 jobs, 8.5 minutes), with the same figures as run part-05.
Its summary is in runs/signoff/lgt_part.txt.

The sign-off command's power report gives each SRAM 0.176 mW from its
view (0.129 mW leakage and 0.045 mW of pin switching, the placeholder
clock-pin energy being removed from the view), and adds the 1.5 mW of the
specification to each, 13.4 mW for the eight. The partition's 26.1 mW
are 14.1 mW from its instances and 12.0 mW so added (review finding R7).
