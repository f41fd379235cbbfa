# The 1 GHz grade of the partition: the core period at 1000 ps. Every other
# constraint, the port budgets' share of the period among them, is that of
# the 850 MHz grade.
set grade_period 1000
source flow/constraints/tce_bank.sdc
