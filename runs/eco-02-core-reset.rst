.. ----------------------------------------------------------------------
.. eco-02-core-reset.rst    Release 1.1.1's ECO with the flags kept
.. ----------------------------------------------------------------------

=========================================================
Run eco-02: the ECO of release 1.1.1 on the top of 1.0
=========================================================

A core reset alone could lose the ERROR reports of rows delivered in the
last 40 ``hclk`` cycles before it. The core cleared its illegal-code and
saturation flags on ``core_reset``, and a reset that dropped the
snapshot acknowledge before the fabric side had copied a capture let the
first capture after it load the held flags again. The patches in
``eco/saturated`` now keep both flags over a core reset alone, clear them
only while the core sees both resets, and hold the handshake through a
core reset (Tile Specification, section 6.5). The same ECO stage as run
eco-01, ``make eco-tile``, brought the whole patch into the routed top of
release 1.0 again (tile GDS ``ff8502b3``, rebuilt byte for byte).

1. Cause and fix in the ECO stage
=================================

The first cone search stopped: ``u_snapshot.acknowledge_q`` is inferred
with an enable now and came out of synthesis as ``$_DFFE_PP_`` instead
of ``$_SDFF_PP0_``, an endpoint that the script could not match. Once
renamed, it still missed the illegal-code flag, whose cone has the same
leaves as before and only a new function, since the search compared
leaves alone. ``scripts/eco_cones.py`` now gives a register whose
inferred type changed its frozen name, and compares each unchanged
endpoint's cone by value over 256 patterns drawn from hashes of its
leaves' names. The ECO stage rewires the data pin of an existing
register whose cone changed and removes its old cone where nothing else
reads it. The search then found seven endpoints, as below.

::

  endpoints changed 7
    hrdata[1]                                   leaves differ      11 cells    9 leaves
    u_regfile.saturated_q$_SDFFE_PP0P_/D        new                 9 cells   10 leaves
    u_snapshot.acknowledge_q$_SDFF_PP0_/D       leaves differ       7 cells    4 leaves
    u_snapshot.held_saturated_q$_DFF_P_/D       new                 1 cells    1 leaves
    u_snapshot.illegal_pending_q$_DFFE_PP_/D    function differs   12 cells   12 leaves
    u_snapshot.request_q$_SDFF_PP0_/D           leaves differ       1 cells    2 leaves
    u_snapshot.saturated_pending_q$_DFFE_PP_/D  new               177 cells  198 leaves
  registers added   3
  registers rewired 3
  cells added       203
  cells only read by changed outputs 8
  nets estimate     479

No other endpoint of the tile changed by value, so the new synthesis of
the unchanged logic gave no false hit.

2. Results
==========

The configuration's goals were set from the search before sign-off: 207
cells added (203, the 3 registers and the buffer for ``hwdata[1]``), 8
removed, none moved or resized, at most 479 nets rerouted, and the eight
removed cells added to the frozen check's exceptions. The flow read
+8.6 ps of setup and +8.1 ps of hold with no router violation.

``signoff run signoff/lgt_tile_saturated.toml --record`` passed
(``runs/signoff/lgt_tile_saturated.txt``), after the partition's whole
run (``lgt_part``, SIGNOFF PASS, 29 checks, its GDS ``1a138bae`` as in
run part-07).

================================  ===============  ===============
Figure                            eco-01           eco-02
================================  ===============  ===============
Verdict                           PASS (30)        PASS (30)
Cells added, removed              195, 3           207, 8
Cells moved, resized              0, 0             0, 0
Nets rerouted, goal               at most 445      476, at most 479
Setup, slow                       +12.5 ps         +12.0 ps
Hold, fast                        +7.7 ps          +7.6 ps
Power, typical, workload          220.872 mW       220.873 mW
Static drop                       1.91%            1.914%
Cell area                         2,436.6 um2      2,437.1 um2
================================  ===============  ===============

The ECO's own checks passed (``make eco-own-checks``): flat timing of
both levels in both modes at both corners (setup +5.3 ps and hold
+7.9 ps between registers, ``hresetn`` into the snapshot request +10.3 ps
of hold at the fast corner), scan shift of the ECO's netlist, the
floorplan check, the flow gates, the four-state reset simulation,
equivalence of the ECO's netlist with the patched RTL (proved) and the
core-reset sweeps. Of their fault runs, the core-reset fault was run
here and failed as it must; the others ran in the release run (run
release-1.5).

3. Not run
==========

The tile's DRC windows were drawn by its sign-off run alone, as in run
eco-01.
