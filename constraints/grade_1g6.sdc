# ----------------------------------------------------------------------
# grade_1g6.sdc    Selects the 1.6 GHz grade
# ----------------------------------------------------------------------

# Read ahead of a level's own constraints, which then take the grade's
# period and budgets from constraints/grades.sdc.
set lgt_grade 1g6
