.. ----------------------------------------------------------------------
.. part-03-signoff.rst    First sign-off of the partition
.. ----------------------------------------------------------------------

============================================
Run part-03: first sign-off of the partition
============================================

The sign-off command ran on the routed partition of run part-02 in three
parts: the logic, timing, layout and deck groups, then the failing items
again after configuration fixes, then the function group.

The first pass failed four checks. Three were configuration faults and one
is a design miss.

- ``equiv`` and ``rtl`` compared the scan outputs and the scan muxes. The
  configuration now declares scan as logic inserted in layout, with
  ``scan_en`` held at 0.
- ``sdc`` found no port budgets for the partition. They are now in its
  configuration, from the Partition Port Budgets.
- ``ir`` read 1.79% on VDD and 1.28% on VSS, at a total power of 91.1 mW.
  The kit's SRAM view charges its placeholder clock energy on both clock
  pins (review finding R7). The run-time copy of the view without it
  brought the power to 26.5 mW, with 1.5 mW added to each SRAM.

After the fixes, ``equiv``, ``rtl`` and ``sdc`` passed and ``ir`` still
failed:

.. code-block:: text

   fail drop/VDD: 1.0804 % (at most 1), 7.56 mV at clkbuf_memory_7 (57.996, 95.85)
   fail drop/VSS: 1.1983 % (at most 1), 8.39 mV at clkbuf_memory_6 (44.064, 95.58)

The worst points lie at the north edge over the north SRAM band, where
the thin M5 stripes (0.12 um at 5.184 um) carry the current to the
nearest M6 pin stripe. The grid is strengthened in the next partition run.

The function group passed: lock, design, the ten bench runs (with
``bench_rows_per_kcycle`` 1000 and ``bench_latency_cycles`` 8), coverage,
mutants and gate simulation on the synthesized and final netlists. Four
control mutants survived in the builder lane, within the bars; each gets
a better test.

These checks passed in the first pass and were not repeated: placement,
grid, size, structure, LVS, macros, parasitics, electrical, slack,
corners, crossings, routing, power, exceptions, clocks, constrained and
DRC (36 of 70 windows, 18,881 markers of the 11 rules that stock blocks
also break). Antenna is not applicable on this kit.
