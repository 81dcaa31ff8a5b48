.. ----------------------------------------------------------------------
.. flat-01-every-class.rst    Flat timing judged in every class
.. ----------------------------------------------------------------------

==========================================
Run flat-01: flat timing in every class
==========================================

Flat timing reads the top's final netlist and parasitics with the
partition's in each of its eight instances, one timer session a mode and
corner. Until this run its port paths were shown and not judged, because
the port budgets counted from a mean clock arrival that took in the
partitions' registers. The constraints now come from ``make handoff-sdc``,
which measures the top's own reference (the register clock pin nearest
the mean arrival of the top's registers, with the partitions as timing
views) on the final layout and writes it as numbers, so flat timing and
the top's timing hold the ports to the same budgets (commit 6f5f31c).
Every class is judged, and the check fails on negative slack in any.

The results below are for the layouts of commit 5793837 (runs part-07
and tile-05), from ``make flat-timing`` in the build of commit 14ba3ea,
slacks in ps with 5% derates and the limits' clock uncertainty.

Functional mode:

=============  ==========  ==========  ==========  ==========
Class          Setup slow  Setup fast  Hold slow   Hold fast
=============  ==========  ==========  ==========  ==========
registers            +5.3      +227.8       +26.1        +7.9
top_to_part         +66.2      +331.8      +153.3       +70.6
part_to_top        +223.3      +403.0       +84.1       +41.1
part_to_part       +142.8      +368.9      +225.1      +104.5
from_ports           +7.9       +97.8       +43.1       +11.6
to_ports            +77.1      +235.7      +107.0       +49.2
=============  ==========  ==========  ==========  ==========

Shift mode:

=============  ==========  ==========  ==========  ==========
Class          Setup slow  Setup fast  Hold slow   Hold fast
=============  ==========  ==========  ==========  ==========
registers         +4338.6     +4561.1       +26.1        +7.9
top_to_part       +4399.5     +4665.1      +153.3       +70.6
part_to_top       +4556.6     +4736.3       +84.1       +41.1
part_to_part      +4476.0     +4702.2      +225.1      +104.5
from_ports        +3417.0     +3702.3       +39.2       +10.4
to_ports          +3620.9     +3789.3      +105.0       +46.5
=============  ==========  ==========  ==========  ==========

The worst path of each class at the binding corner of the functional mode
is listed below, setup at slow:

* registers (+5.3 ps): ``u_part_w0/g_lane[4].u_lane.digit_neg_q[2]$_DFF_P_/QN`` to ``u_part_w0/g_lane[4].u_lane.wdata_q[19]$_DFF_P_/D``
* top_to_part (+66.2 ps): ``u_sequencer.valid_q[0]$_SDFF_PP0_/QN`` to ``u_part_e2/row_valid_q[1]$_DFF_P_/D``
* part_to_top (+223.3 ps): ``u_part_e3/u_tree.sum_q[55]$_DFF_P_/QN`` to ``u_reduce.east_q[307]$_DFF_P_/D``
* part_to_part (+142.8 ps): ``u_part_e0/act_q[27]$_DFF_P_/QN`` to ``u_part_e1/act_q[27]$_DFF_P_/D``
* from_ports (+7.9 ps): ``wc_data[77]`` to ``u_code_input.codes_q[78]$_DFF_P_/D``
* to_ports (+77.1 ps): ``u_core_reset_sync.reset_q[1]$_DFF_P_/QN`` to ``ps_valid``

and hold at fast:

* registers (+7.9 ps): ``u_part_e0/g_engine[6].u_engine.lookup_q[12]$_DFF_P_/QN`` to ``u_part_e0/g_engine[7].u_engine.lookup_q[11]$_DFF_P_/SI``
* top_to_part (+70.6 ps): ``u_act_input.east_q[10]$_DFF_P_/QN`` to ``u_part_e0/act_q[10]$_DFF_P_/D``
* part_to_top (+41.1 ps): ``u_part_e0/u_tree.sum_q[80]$_DFF_P_/QN`` to ``u_reduce.east_q[80]$_DFF_P_/D``
* part_to_part (+104.5 ps): ``u_part_w1/act_q[8]$_DFF_P_/QN`` to ``u_part_w2/act_q[8]$_DFF_P_/D``
* from_ports (+11.6 ps): ``act_data[243]`` to ``u_act_input.east_q[115]$_DFF_P_/D``
* to_ports (+49.2 ps): ``u_out_queue.head_data_q[84]$_DFF_P_/QN`` to ``ps_data[84]``

The worst port path is a weight-code input at +7.9 ps, against +10.6 ps
for the same path in the top's sign-off, which reads the partitions as
views and its own extraction. The flat run uses the flow's extraction of
both levels. Every loaded driver has parasitics (293 drivers without
loads have none).

``make flat-timing-fault`` runs the functional mode at slow twice: at a
clk period of 500 ps it must fail between registers, and with every clk
port budget 200 ps tighter it must fail on a port path. Both fail:

::

  FAIL: setup registers -161.4 ps, setup top_to_part -100.5 ps, setup part_to_part -23.9 ps, ...
  FAIL: setup from_ports -192.1 ps, setup to_ports -122.9 ps
