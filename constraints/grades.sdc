# ----------------------------------------------------------------------
# grades.sdc    Speed grades: the clk period and the partition budgets
# ----------------------------------------------------------------------

# Times in ps. The one place where a grade's numbers are set: both levels'
# constraints read them from here (Tile Specification, section 13;
# Partition Port Budgets, sections 3 to 6 for 1g5 and 9 for 1g6). The
# low-power base 1g6_lp keeps the budgets of 1g6.
#
# The grade is lgt_grade, which a grade's own constraint file sets ahead
# of the level's (constraints/grade_1g6.sdc), or else LGT_GRADE from the
# environment of the build; without either it is the 1.5 GHz grade.

if {![info exists lgt_grade]} {
  if {[info exists ::env(LGT_GRADE)] && $::env(LGT_GRADE) ne ""} {
    set lgt_grade $::env(LGT_GRADE)
  } else {
    set lgt_grade 1g5
  }
}

# Per grade:
#   period        clk period
#   code_own_in   code_in slot 0, captured by the code register
#   code_pass_in  code_in slots 1 to 3, passed through
#   code_out      code_out, passed to the next partition
#   psum_own_out  psum_out slot 0, from the sum register
#   psum_in       psum_in, passed through
#   psum_pass_out psum_out slots 1 to 3
#   bus_in        act_in, bld_in and the scan ports, registered buses
#   bus_out       act_out, bld_out and scan_out
#   data_in_min   least input delay of code_in, psum_in, act_in and bld_in,
#                 which registers drive, directly or through partitions
#   port_driver   a partition's output buffer, which drives the next
#                 partition's code, sum, activation and build inputs
set lgt_grades {
  1g5 {period 666.7 code_own_in 430 code_pass_in 320 code_out 217
       psum_own_out 430 psum_in 437 psum_pass_out 100 bus_in 367 bus_out 280
       data_in_min 0 port_driver BUFx8_ASAP7_75t_SL}
  1g6 {period 625.0 code_own_in 430 code_pass_in 320 code_out 175
       psum_own_out 430 psum_in 395 psum_pass_out 100 bus_in 347 bus_out 258
       data_in_min 15 port_driver BUFx8_ASAP7_75t_SL}
  1g6_lp {period 625.0 code_own_in 430 code_pass_in 320 code_out 175
       psum_own_out 430 psum_in 395 psum_pass_out 100 bus_in 347 bus_out 258
       data_in_min 15 port_driver BUFx4f_ASAP7_75t_L}
}

if {![dict exists $lgt_grades $lgt_grade]} {
  error "grades.sdc: no grade $lgt_grade"
}
array unset lgt
array set lgt [dict get $lgt_grades $lgt_grade]
