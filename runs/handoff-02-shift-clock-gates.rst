.. ----------------------------------------------------------------------
.. handoff-02-shift-clock-gates.rst    Shift read-back through clock gates
.. ----------------------------------------------------------------------

===================================================
Run handoff-02: shift read-back through clock gates
===================================================

The hand-off set's shift constraints were read back by the open timer
with the registers behind the clock gates untimed, and the read-back
was allowed 10 ps in shift for that reason. The cause lies in the kit's
Liberty arcs together with the timer's rule for conditional arcs, not in
the constraints, as given below. The hand-off shift files now hold ``scan_en`` in
a form that the timer handles, every register is timed, and the
read-back agrees with sign-off within 2 ps in both modes.

Cause
=====

The kit's clock gate (``ICGx2_ASAP7_75t_L``, the only one in the design)
has three CLK to GCLK arcs: an unconditional one with a rising and a
falling edge, and two falling-only arcs with the conditions
``ENA + !ENA SE`` and ``!ENA !SE``. OpenSTA 3.1.0, in ``sta`` and in
OpenROAD alike, disables the unconditional arc as soon as the condition
of a sibling arc is true under case analysis. With SE held at 1 the
first condition is true for any ENA, so the only rising arc is disabled
and no rising clock edge reaches GCLK. ``report_disabled_edges`` gives::

  u_icg CLK GCLK constant SE=1
  u_icg CLK GCLK when: !ENA*!SE constant SE=1

The committed shift constraints and the generated ones both hold the
``scan_en`` port at 1, which reaches every gate's SE pin. The sign-off
command reads the kit's sequential Liberty through copies in its report
folder (``liberty/``) from which the condition of that falling arc is
removed, so its timer keeps the rising arc. This was seen by comparing
those copies with the kit's files, and explains why sign-off times the
gated registers with the same constraints.

Smallest case
=============

One ``ICGx2_ASAP7_75t_L`` drives the clock of one ``SDFHx1_ASAP7_75t_L``,
whose SE pin shares ``scan_en`` with the gate (``tests/cases/timer``).
``make handoff-timer-case`` reads it in a plain ``sta`` session with the
kit's slow Liberty, once with the port held as the committed constraints
hold it and once in the hand-off form:

::

  timer case icg_shift_pins.sdc: flop timed, rising clock at u_flop/CLK 12.1 ps
  timer case icg_shift_port.sdc: flop NOT TIMED, rising clock at u_flop/CLK none
  handoff-timer-case: a gated flop is not timed

The target fails, and will fail until the timer keeps the rising arc.
The same case with ENA held at 1 and SE free loses the rising arc too,
and with ENA held at 0 and SE free the timer takes GCLK as constant 0,
although SE can still open the gate. Neither occurs in the design.

Fix
===

``scripts/handoff_sdc.tcl`` replaces ``set_case_analysis 1 [get_ports
scan_en]`` of a shift file by two generated groups. The first holds
every load of the ``scan_en`` buffer tree at the value that 1 on the
port gives it through buffers and inverters, except the clock gates' SE
pins. The second disables the CLK to SE setup and hold checks of those
gates by name, which the constant would also disable. The loads are
3,124 in the partition (3,115 scan flops and 9 SRAM enable gates) and
3,814 in the tile (3,806 scan flops and 8 partitions), and the gates 25
and 22. The committed constraints are unchanged.

With SE free, the gate's ENA checks under the condition ``!SE`` are
active beside the unconditional ones. Their tables are the same at all
three corners of ``ICGx2_ASAP7_75t_L``, so no slack moves. The gate's
minimum pulse width under ``!ENA !SE`` and its falling ``!ENA !SE`` arc
are also active. Neither enters a compared slack.

``scripts/handoff_check.tcl`` now also counts the register clock pins
that no rising clock edge reaches, and ``scripts/handoff_compare.py``
fails on any. The shift tolerance is removed, so 2 ps holds in both
modes. ``make handoff-check-fault`` must now see all 48 slacks differ
after the 15 ps shift, 12 in each level and mode.

Results
=======

The layouts are those of the release 1.0 build. The sign-off reports
are those of the sign-off runs made alongside this run (partition
SIGNOFF PASS, tile SIGNOFF FAIL on the checks ``levels`` and ``record``,
whose timing items are unaffected). Before is the read-back of the
hand-off constraints as the unchanged generator writes them, after is
that of the fixed generator, both by ``make handoff-check`` with the
sign-off command's extraction. Registers without a clock are counted by
the read-back itself. Differences are read-back minus sign-off, in ps.

=========  =====  =======  ===========  ==========  ==========  ===========
Level      Mode   Corner   Worst check  Before      After       Untimed
                           that moved   (ps)        (ps)        before/after
=========  =====  =======  ===========  ==========  ==========  ===========
lgt_part   shift  slow     hold         +9.6        -0.0        2,828 / 0
lgt_part   shift  typical  hold         +7.2        -0.0        2,828 / 0
lgt_part   shift  fast     hold         +4.8        -0.0        2,828 / 0
lgt_tile   shift  slow     hold         +4.0        -0.0        3,447 / 0
lgt_tile   shift  typical  hold         +3.8        -0.0        3,447 / 0
lgt_tile   shift  fast     hold         +2.8        -0.0        3,447 / 0
=========  =====  =======  ===========  ==========  ==========  ===========

The largest difference of each level, mode and corner after the fix is
given below, over setup, hold, output setup and output hold. The
functional files are the same before and after.

=========  =====  =======  ==========  =================
Level      Mode   Corner   Largest     Check
=========  =====  =======  ==========  =================
lgt_part   func   slow     +1.1        output setup
lgt_part   func   typical  -0.9        setup
lgt_part   func   fast     -0.1        setup
lgt_part   shift  slow     -1.2        setup
lgt_part   shift  typical  -0.9        setup
lgt_part   shift  fast     -0.1        setup
lgt_tile   func   slow     -0.9        output hold
lgt_tile   func   typical  -0.7        setup
lgt_tile   func   fast     -0.5        setup
lgt_tile   shift  slow     +1.0        output setup
lgt_tile   shift  typical  +0.7        output setup
lgt_tile   shift  fast     +0.5        output setup
=========  =====  =======  ==========  =================

::

  registers without a clock: lgt_part func/FF 0, ... lgt_tile shift/TT 0
  slacks in ps; tolerance 2 ps in both modes
  PASS: 48 slacks agree

The worst shift hold of the partition is now the gated path that
sign-off reports, ``g_engine[6].u_engine.lookup_q[12]`` to
``g_engine[7].u_engine.lookup_q[11]/SI`` (+25.0 ps at slow). The before
set read back through the new comparison fails on both counts:

::

  FAIL: lgt_part shift/FF: 2828 registers without a clock; lgt_part hold/shift/FF: +4.8 ps; ...

A plain ``sta`` session with each level's shift file at the slow and the
fast corner and the kit's Liberty finds every flop clocked (3,115 in the
partition, 3,824 in the tile), and ``check_setup
-unconstrained_endpoints`` reports no endpoint. With the files before the
fix it reported 4,068 and 6,027 unconstrained endpoints.

``make handoff-check-fault``::

  lgt_part func: 12 slacks differ
  lgt_part shift: 12 slacks differ
  lgt_tile func: 12 slacks differ
  lgt_tile shift: 12 slacks differ
  handoff-check-fault: the comparison failed as expected

Open and unchecked
==================

* The clock-gate case stays open, with ``make handoff-timer-case``
  failing on it while the Liberty's arcs and the timer's rule stay as
  they are. It is not part of ``make ci``.
* Flat timing (``make flat-timing``) reads the tile's generated shift
  file with the partitions flattened. The hold on the partitions'
  ``scan_en`` pins then reaches their clock gates, so in a flat session
  at the slow corner 22,624 of the 28,808 register clock pins have no
  clock (26,071 before the fix). The shift figures of run flat-01 were
  taken this way. Flat timing was not run again.
* ``make handoff`` stops on the tile's SIGNOFF FAIL verdict, so the set
  of this run was completed by hand as the target does it (sign-off's
  parasitics and the checksums), without FIGURES.txt.
* Other timers were not run on the hand-off form. The form gives the
  same constants and checks as the port held at 1 apart from the items
  listed under Fix.
