# The 1 GHz grade of the partition: the settings that differ from the 850 MHz
# grade's, each with its reason. The constraints file is the grade's own.
set sdc flow/constraints/tce_bank_1ghz.sdc
