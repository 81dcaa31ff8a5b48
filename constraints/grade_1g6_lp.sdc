# ----------------------------------------------------------------------
# grade_1g6_lp.sdc    Selects the 1.6 GHz low-power base
# ----------------------------------------------------------------------

# Read ahead of a level's own constraints, which then take the grade's
# period and budgets from constraints/grades.sdc.
set lgt_grade 1g6_lp
